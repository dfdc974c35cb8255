// Shared codes and field positions

// Ingress operations
`define OP_FILL          4'h1
`define OP_INV_PAGE      4'h2
`define OP_INV_ASID      4'h3
`define OP_INV_VMID      4'h4
`define OP_INV_ALL       4'h5
`define OP_SYNC          4'h6
`define OP_SYNC_ACK      4'h8
`define OP_RESTART_ACK   4'h9

// Invalidation channel operations beyond the forwarded ones
`define OP_EVICT         4'h7
`define OP_RESTART       4'hA

// Completion kinds
`define CPL_FILL_ACK     2'd0
`define CPL_SYNC_DONE    2'd1

// Bank request operations
`define BANK_FILL        3'd0
`define BANK_INV_PAGE    3'd1
`define BANK_INV_ASID    3'd2
`define BANK_SWITCH      3'd3
`define BANK_CLEAR       3'd4
`define BANK_FLUSH       3'd5

// Bank response kinds
`define RSP_FILL_DONE    3'd1
`define RSP_EVICT        3'd2
`define RSP_TARGETS      3'd3
`define RSP_SWITCH_DONE  3'd4
`define RSP_CLEAR_DONE   3'd5
`define RSP_FLUSH_DONE   3'd6

// Ingress message fields
`define REQ_OP           95:92
`define REQ_AGENT        91:86
`define REQ_VMID         85:70
`define REQ_ASID         69:54
`define REQ_PAGE         53:18
`define REQ_TAG          17:10

// Invalidation message fields
`define INV_OP           127:124
`define INV_VMID         123:108
`define INV_ASID         107:92
`define INV_PAGE         91:56
`define INV_TARGETS      55:0

// Bank request fields
`define BREQ_OP          47:45
`define BREQ_AGENT       44:39
`define BREQ_VMID        38:23
`define BREQ_ASID        22:7
`define BREQ_SET         6:0

// Bank response fields
`define BRSP_KIND        95:93
`define BRSP_SHADOW      92
`define BRSP_EPOCH       91
`define BRSP_ERROR       90
`define BRSP_HIT         89
`define BRSP_VMID        88:73
`define BRSP_ASID        72:57
`define BRSP_BITMAP      56:1
`define BRSP_BROADCAST   0
