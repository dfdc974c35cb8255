// TLB invalidation hub top level

module hub #(
  parameter INFLIGHT_DEPTH = 9,
  parameter EVICT_DEPTH = 36
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         mesh0_req_valid,
  input  wire [95:0]  mesh0_req_data,
  output wire         mesh0_req_credit,
  output wire         mesh0_ack_credit,
  output wire         mesh0_inv_valid,
  output wire [127:0] mesh0_inv_data,
  input  wire         mesh0_inv_credit,
  output wire         mesh0_cpl_valid,
  output wire [15:0]  mesh0_cpl_data,
  input  wire         mesh0_cpl_credit,

  input  wire         mesh1_req_valid,
  input  wire [95:0]  mesh1_req_data,
  output wire         mesh1_req_credit,
  output wire         mesh1_ack_credit,
  output wire         mesh1_inv_valid,
  output wire [127:0] mesh1_inv_data,
  input  wire         mesh1_inv_credit,
  output wire         mesh1_cpl_valid,
  output wire [15:0]  mesh1_cpl_data,
  input  wire         mesh1_cpl_credit,

  input  wire         mesh2_req_valid,
  input  wire [95:0]  mesh2_req_data,
  output wire         mesh2_req_credit,
  output wire         mesh2_ack_credit,
  output wire         mesh2_inv_valid,
  output wire [127:0] mesh2_inv_data,
  input  wire         mesh2_inv_credit,
  output wire         mesh2_cpl_valid,
  output wire [15:0]  mesh2_cpl_data,
  input  wire         mesh2_cpl_credit,

  input  wire         mesh3_req_valid,
  input  wire [95:0]  mesh3_req_data,
  output wire         mesh3_req_credit,
  output wire         mesh3_ack_credit,
  output wire         mesh3_inv_valid,
  output wire [127:0] mesh3_inv_data,
  input  wire         mesh3_inv_credit,
  output wire         mesh3_cpl_valid,
  output wire [15:0]  mesh3_cpl_data,
  input  wire         mesh3_cpl_credit,

  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam INDEX_WIDTH = (INFLIGHT_DEPTH > 16) ? 5 : ((INFLIGHT_DEPTH > 8) ? 4 : 3);
  localparam FILL_SLOTS = 10;
  localparam SELECT_WIDTH = (INFLIGHT_DEPTH > 16) ? INFLIGHT_DEPTH : 16;

  genvar p;
  genvar k;

  // Synchronize the resets
  wire core_reset_n;
  wire ring_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_reset_n)
  );

  // Carry the core reset to each bank through one register, as the stations do
  reg [7:0] bank_reset_n;

  always @(posedge core_clk) begin
    bank_reset_n <= {8{core_reset_n}};
  end

  assign scan_out = 4'b0000;

  // Gather the mesh ports
  wire [3:0]   mesh_req_valid = {mesh3_req_valid, mesh2_req_valid, mesh1_req_valid, mesh0_req_valid};
  wire [383:0] mesh_req_data = {mesh3_req_data, mesh2_req_data, mesh1_req_data, mesh0_req_data};
  wire [3:0]   mesh_inv_credit = {mesh3_inv_credit, mesh2_inv_credit, mesh1_inv_credit, mesh0_inv_credit};
  wire [3:0]   mesh_cpl_credit = {mesh3_cpl_credit, mesh2_cpl_credit, mesh1_cpl_credit, mesh0_cpl_credit};
  wire [3:0]   mesh_req_credit;
  wire [3:0]   mesh_ack_credit;
  wire [3:0]   mesh_inv_valid;
  wire [511:0] mesh_inv_data;
  wire [3:0]   mesh_cpl_valid;
  wire [63:0]  mesh_cpl_data;

  assign {mesh3_req_credit, mesh2_req_credit, mesh1_req_credit, mesh0_req_credit} = mesh_req_credit;
  assign {mesh3_ack_credit, mesh2_ack_credit, mesh1_ack_credit, mesh0_ack_credit} = mesh_ack_credit;
  assign {mesh3_inv_valid, mesh2_inv_valid, mesh1_inv_valid, mesh0_inv_valid} = mesh_inv_valid;
  assign {mesh3_inv_data, mesh2_inv_data, mesh1_inv_data, mesh0_inv_data} = mesh_inv_data;
  assign {mesh3_cpl_valid, mesh2_cpl_valid, mesh1_cpl_valid, mesh0_cpl_valid} = mesh_cpl_valid;
  assign {mesh3_cpl_data, mesh2_cpl_data, mesh1_cpl_data, mesh0_cpl_data} = mesh_cpl_data;

  // Core copies of the ring registers
  wire       filter;
  wire [9:0] seed;
  wire       flush_event;
  wire [7:0] generation;
  wire       broadcast = ~filter;

  // Ingress
  wire [3:0]   head_valid;
  wire [3:0]   head_is_fill;
  wire [3:0]   head_is_page;
  wire [3:0]   head_is_asid;
  wire [3:0]   head_is_vmid;
  wire [3:0]   head_is_all;
  wire [3:0]   head_is_sync;
  wire [11:0]  head_bank;
  wire [31:0]  head_bank_select;
  wire [191:0] head_request;
  wire [23:0]  head_agent;
  wire [63:0]  head_vmid;
  wire [63:0]  head_asid;
  wire [143:0] head_page;
  wire [31:0]  head_tag;
  wire [3:0]   issue;
  wire [3:0]   ack_valid;
  wire [23:0]  ack_agent;
  wire [15:0]  ack_sync_id;
  wire [55:0]  restarted;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_ingress
      hub_ingress #(
        .PORT (p)
      ) u_ingress (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .test_mode        (test_mode),
        .seed             (seed),
        .generation       (generation),
        .mesh_req_valid   (mesh_req_valid[p]),
        .mesh_req_data    (mesh_req_data[p * 96 +: 96]),
        .mesh_req_credit  (mesh_req_credit[p]),
        .mesh_ack_credit  (mesh_ack_credit[p]),
        .head_valid       (head_valid[p]),
        .head_is_fill     (head_is_fill[p]),
        .head_is_page     (head_is_page[p]),
        .head_is_asid     (head_is_asid[p]),
        .head_is_vmid     (head_is_vmid[p]),
        .head_is_all      (head_is_all[p]),
        .head_is_sync     (head_is_sync[p]),
        .head_bank        (head_bank[p * 3 +: 3]),
        .head_bank_select (head_bank_select[p * 8 +: 8]),
        .head_request     (head_request[p * 48 +: 48]),
        .head_agent       (head_agent[p * 6 +: 6]),
        .head_vmid        (head_vmid[p * 16 +: 16]),
        .head_asid        (head_asid[p * 16 +: 16]),
        .head_page        (head_page[p * 36 +: 36]),
        .head_tag         (head_tag[p * 8 +: 8]),
        .issue            (issue[p]),
        .ack_valid        (ack_valid[p]),
        .ack_agent        (ack_agent[p * 6 +: 6]),
        .ack_sync_id      (ack_sync_id[p * 4 +: 4]),
        .restarted        (restarted[p * 14 +: 14])
      );
    end
  endgenerate

  // Steering
  wire [3:0]             order_space;
  wire [3:0]             order_hold;
  wire [3:0]             fill_free_any;
  wire [15:0]            fill_free_index;
  wire [3:0]             evict_room;
  wire [3:0]             fill_capture_valid;
  wire [15:0]            fill_capture_slot;
  wire [3:0]             fill_capture_evict;
  wire [3:0]             fill_capture_evict_empty;
  wire                   inflight_free_any;
  wire [INDEX_WIDTH-1:0] inflight_free_index;
  wire                   tracker_free_any;
  wire [3:0]             tracker_free_index;
  wire                   switch_request;
  wire                   clear_request;
  wire                   clear_epoch;
  wire                   flush_request;
  wire                   switch_issued;
  wire                   clear_issued;
  wire                   flush_issued;
  wire [7:0]             launch_valid;
  wire [383:0]           launch_data;
  wire [3:0]             push;
  wire [11:0]            push_kind;
  wire [19:0]            push_id;
  wire [3:0]             fill_alloc;
  wire                   inflight_wanted;
  wire                   inflight_alloc;
  wire [3:0]             inflight_alloc_op;
  wire [15:0]            inflight_alloc_vmid;
  wire [15:0]            inflight_alloc_asid;
  wire [35:0]            inflight_alloc_page;
  wire                   inflight_alloc_lookup;
  wire                   inv_lane_valid;
  wire [2:0]             inv_lane_bank;
  wire [1:0]             inv_lane_port;
  wire [3:0]             fill_lane_valid;
  wire                   tracker_alloc;
  wire [5:0]             tracker_alloc_agent;
  wire [7:0]             tracker_alloc_tag;

  hub_steer #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_steer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .test_mode             (test_mode),
    .head_valid            (head_valid),
    .head_is_fill          (head_is_fill),
    .head_is_page          (head_is_page),
    .head_is_asid          (head_is_asid),
    .head_is_vmid          (head_is_vmid),
    .head_is_all           (head_is_all),
    .head_is_sync          (head_is_sync),
    .head_bank             (head_bank),
    .head_bank_select      (head_bank_select),
    .head_request          (head_request),
    .head_agent            (head_agent),
    .head_vmid             (head_vmid),
    .head_asid             (head_asid),
    .head_page             (head_page),
    .head_tag              (head_tag),
    .issue                 (issue),
    .order_space           (order_space),
    .order_hold            (order_hold),
    .fill_free_any         (fill_free_any),
    .fill_free_index       (fill_free_index),
    .evict_room            (evict_room),
    .fill_capture_valid    (fill_capture_valid),
    .fill_capture_evict    (fill_capture_evict),
    .inflight_free_any     (inflight_free_any),
    .inflight_free_index   (inflight_free_index),
    .tracker_free_any      (tracker_free_any),
    .tracker_free_index    (tracker_free_index),
    .switch_request        (switch_request),
    .clear_request         (clear_request),
    .clear_epoch           (clear_epoch),
    .flush_request         (flush_request),
    .switch_issued         (switch_issued),
    .clear_issued          (clear_issued),
    .flush_issued          (flush_issued),
    .launch_valid          (launch_valid),
    .launch_data           (launch_data),
    .push                  (push),
    .push_kind             (push_kind),
    .push_id               (push_id),
    .fill_alloc            (fill_alloc),
    .inflight_wanted       (inflight_wanted),
    .inflight_alloc        (inflight_alloc),
    .inflight_alloc_op     (inflight_alloc_op),
    .inflight_alloc_vmid   (inflight_alloc_vmid),
    .inflight_alloc_asid   (inflight_alloc_asid),
    .inflight_alloc_page   (inflight_alloc_page),
    .inflight_alloc_lookup (inflight_alloc_lookup),
    .inv_lane_valid        (inv_lane_valid),
    .inv_lane_bank         (inv_lane_bank),
    .inv_lane_port         (inv_lane_port),
    .fill_lane_valid       (fill_lane_valid),
    .tracker_alloc         (tracker_alloc),
    .tracker_alloc_agent   (tracker_alloc_agent),
    .tracker_alloc_tag     (tracker_alloc_tag)
  );

  // Stations and banks
  wire [7:0]   station_request_valid;
  wire [383:0] station_request_data;
  wire [7:0]   bank_response_valid;
  wire [767:0] bank_response_data;
  wire [7:0]   station_response_valid;
  wire [767:0] station_response_data;
  wire [7:0]   station_response_empty;
  wire [7:0]   station_response_evict;
  wire [8:0]   ring_chain_valid;
  wire [71:0]  ring_chain_data;

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_station
      hub_station u_station (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .test_mode          (test_mode),
        .request_in_valid   (launch_valid[k]),
        .request_in_data    (launch_data[k * 48 +: 48]),
        .request_out_valid  (station_request_valid[k]),
        .request_out_data   (station_request_data[k * 48 +: 48]),
        .response_in_valid  (bank_response_valid[k]),
        .response_in_data   (bank_response_data[k * 96 +: 96]),
        .response_out_valid (station_response_valid[k]),
        .response_out_data  (station_response_data[k * 96 +: 96]),
        .response_out_empty (station_response_empty[k]),
        .response_out_evict (station_response_evict[k])
      );
    end
  endgenerate

  bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[0]),
    .req_valid      (station_request_valid[0]),
    .req_data       (station_request_data[47:0]),
    .rsp_valid      (bank_response_valid[0]),
    .rsp_data       (bank_response_data[95:0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[0]),
    .ring_in_data   (ring_chain_data[7:0]),
    .ring_out_valid (ring_chain_valid[1]),
    .ring_out_data  (ring_chain_data[15:8]),
    .bank_id        (3'd0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[1]),
    .req_valid      (station_request_valid[1]),
    .req_data       (station_request_data[95:48]),
    .rsp_valid      (bank_response_valid[1]),
    .rsp_data       (bank_response_data[191:96]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[1]),
    .ring_in_data   (ring_chain_data[15:8]),
    .ring_out_valid (ring_chain_valid[2]),
    .ring_out_data  (ring_chain_data[23:16]),
    .bank_id        (3'd1),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[2]),
    .req_valid      (station_request_valid[2]),
    .req_data       (station_request_data[143:96]),
    .rsp_valid      (bank_response_valid[2]),
    .rsp_data       (bank_response_data[287:192]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[2]),
    .ring_in_data   (ring_chain_data[23:16]),
    .ring_out_valid (ring_chain_valid[3]),
    .ring_out_data  (ring_chain_data[31:24]),
    .bank_id        (3'd2),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[3]),
    .req_valid      (station_request_valid[3]),
    .req_data       (station_request_data[191:144]),
    .rsp_valid      (bank_response_valid[3]),
    .rsp_data       (bank_response_data[383:288]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[3]),
    .ring_in_data   (ring_chain_data[31:24]),
    .ring_out_valid (ring_chain_valid[4]),
    .ring_out_data  (ring_chain_data[39:32]),
    .bank_id        (3'd3),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank4 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[4]),
    .req_valid      (station_request_valid[4]),
    .req_data       (station_request_data[239:192]),
    .rsp_valid      (bank_response_valid[4]),
    .rsp_data       (bank_response_data[479:384]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[4]),
    .ring_in_data   (ring_chain_data[39:32]),
    .ring_out_valid (ring_chain_valid[5]),
    .ring_out_data  (ring_chain_data[47:40]),
    .bank_id        (3'd4),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank5 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[5]),
    .req_valid      (station_request_valid[5]),
    .req_data       (station_request_data[287:240]),
    .rsp_valid      (bank_response_valid[5]),
    .rsp_data       (bank_response_data[575:480]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[5]),
    .ring_in_data   (ring_chain_data[47:40]),
    .ring_out_valid (ring_chain_valid[6]),
    .ring_out_data  (ring_chain_data[55:48]),
    .bank_id        (3'd5),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank6 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[6]),
    .req_valid      (station_request_valid[6]),
    .req_data       (station_request_data[335:288]),
    .rsp_valid      (bank_response_valid[6]),
    .rsp_data       (bank_response_data[671:576]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[6]),
    .ring_in_data   (ring_chain_data[55:48]),
    .ring_out_valid (ring_chain_valid[7]),
    .ring_out_data  (ring_chain_data[63:56]),
    .bank_id        (3'd6),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  bank u_bank7 (
    .core_clk       (core_clk),
    .core_rst_n     (bank_reset_n[7]),
    .req_valid      (station_request_valid[7]),
    .req_data       (station_request_data[383:336]),
    .rsp_valid      (bank_response_valid[7]),
    .rsp_data       (bank_response_data[767:672]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_chain_valid[7]),
    .ring_in_data   (ring_chain_data[63:56]),
    .ring_out_valid (ring_chain_valid[8]),
    .ring_out_data  (ring_chain_data[71:64]),
    .bank_id        (3'd7),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (2'b00),
    .scan_out       ()
  );

  assign ring_out_valid = ring_chain_valid[8];
  assign ring_out_data = ring_chain_data[71:64];

  // Response capture
  wire [INFLIGHT_DEPTH-1:0] inv_arrive_select;
  wire [4*FILL_SLOTS-1:0] fill_capture_select;
  wire                   inv_capture_valid;
  wire [INDEX_WIDTH-1:0] inv_capture_id;
  wire [55:0]            inv_capture_targets;
  wire                   inv_capture_empty;
  wire [63:0]            fill_capture_vmid;
  wire [63:0]            fill_capture_asid;
  wire [223:0]           fill_capture_targets;
  wire [3:0]             shadow_ports0;
  wire [3:0]             shadow_ports1;
  wire [7:0]             switch_answers;
  wire [7:0]             clear_answers;
  wire [7:0]             flush_answers;

  hub_capture #(
    .DEPTH       (INFLIGHT_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH),
    .FILL_SLOTS  (FILL_SLOTS)
  ) u_capture (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .test_mode                (test_mode),
    .response_valid           (station_response_valid),
    .response_data            (station_response_data),
    .response_empty           (station_response_empty),
    .response_evict           (station_response_evict),
    .inv_lane_valid           (inv_lane_valid),
    .inv_lane_id              (inflight_free_index),
    .inv_lane_bank            (inv_lane_bank),
    .inv_lane_port            (inv_lane_port),
    .fill_lane_valid          (fill_lane_valid),
    .fill_lane_slot           (fill_free_index),
    .fill_lane_bank           (head_bank),
    .inv_arrive_select        (inv_arrive_select),
    .inv_capture_valid        (inv_capture_valid),
    .inv_capture_id           (inv_capture_id),
    .inv_capture_targets      (inv_capture_targets),
    .inv_capture_empty        (inv_capture_empty),
    .fill_capture_valid       (fill_capture_valid),
    .fill_capture_slot        (fill_capture_slot),
    .fill_capture_select      (fill_capture_select),
    .fill_capture_evict       (fill_capture_evict),
    .fill_capture_evict_empty (fill_capture_evict_empty),
    .fill_capture_vmid        (fill_capture_vmid),
    .fill_capture_asid        (fill_capture_asid),
    .fill_capture_targets     (fill_capture_targets),
    .shadow_ports0            (shadow_ports0),
    .shadow_ports1            (shadow_ports1),
    .switch_answers           (switch_answers),
    .clear_answers            (clear_answers),
    .flush_answers            (flush_answers)
  );

  // In-flight store
  wire [INFLIGHT_DEPTH-1:0] inflight_done;
  wire [INFLIGHT_DEPTH-1:0] inflight_empty;
  wire                      inflight_release_valid;
  wire [INDEX_WIDTH-1:0]    inflight_release_id;
  wire [INFLIGHT_DEPTH-1:0] inflight_read_select;
  wire                      inflight_read_bypass;
  wire [3:0]                read_op;
  wire [15:0]               read_vmid;
  wire [15:0]               read_asid;
  wire [35:0]               read_page;
  wire [55:0]               read_targets;
  wire                      read_all;
  wire [7:0]                inflight_count;

  hub_inflight #(
    .DEPTH       (INFLIGHT_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_inflight (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .alloc_wanted    (inflight_wanted),
    .alloc_valid     (inflight_alloc),
    .alloc_op        (inflight_alloc_op),
    .alloc_vmid      (inflight_alloc_vmid),
    .alloc_asid      (inflight_alloc_asid),
    .alloc_page      (inflight_alloc_page),
    .alloc_lookup    (inflight_alloc_lookup),
    .free_any        (inflight_free_any),
    .free_index      (inflight_free_index),
    .capture_valid   (inv_capture_valid),
    .capture_id      (inv_capture_id),
    .capture_targets (inv_capture_targets),
    .capture_empty   (inv_capture_empty),
    .done            (inflight_done),
    .empty           (inflight_empty),
    .release_valid   (inflight_release_valid),
    .release_id      (inflight_release_id),
    .read_select     (inflight_read_select),
    .read_bypass     (inflight_read_bypass),
    .read_op         (read_op),
    .read_vmid       (read_vmid),
    .read_asid       (read_asid),
    .read_page       (read_page),
    .read_targets    (read_targets),
    .read_all        (read_all),
    .count           (inflight_count)
  );

  // Eviction buffer
  wire [15:0]  evict_alloc_index;
  wire [3:0]   evict_leave_valid;
  wire [15:0]  evict_leave_index;
  wire [15:0]  evict_read_index;
  wire [63:0]  evict_read_vmid;
  wire [63:0]  evict_read_asid;
  wire [223:0] evict_read_targets;

  hub_evict #(
    .DEPTH (EVICT_DEPTH)
  ) u_evict (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .seed            (seed),
    .issue_fill      (fill_alloc),
    .room            (evict_room),
    .capture_valid   (fill_capture_valid),
    .capture_evict   (fill_capture_evict),
    .capture_vmid    (fill_capture_vmid),
    .capture_asid    (fill_capture_asid),
    .capture_targets (fill_capture_targets),
    .alloc_index     (evict_alloc_index),
    .leave_valid     (evict_leave_valid),
    .leave_index     (evict_leave_index),
    .read_index      (evict_read_index),
    .read_vmid       (evict_read_vmid),
    .read_asid       (evict_read_asid),
    .read_targets    (evict_read_targets)
  );

  // Fill slots, order queues and egress of each port
  wire [39:0]  fill_done;
  wire [39:0]  fill_evict;
  wire [3:0]   fill_release_valid;
  wire [15:0]  fill_release_slot;
  wire [15:0]  fill_read_slot;
  wire [23:0]  fill_read_agent;
  wire [31:0]  fill_read_tag;
  wire [3:0]   fill_read_evict;
  wire [3:0]   fill_read_evict_empty;
  wire [3:0]   hub_push;
  wire [3:0]   order_head_valid;
  wire [11:0]  order_head_kind;
  wire [19:0]  order_head_id;
  wire [4*SELECT_WIDTH-1:0] order_head_select;
  wire [3:0]   pop;
  wire [3:0]   inflight_request;
  wire [3:0]   inflight_bypass;
  wire [3:0]   inflight_grant;
  wire [3:0]   sync_request;
  wire [3:0]   sync_grant;
  wire [3:0]   syncdone_ready;
  wire [23:0]  syncdone_agent;
  wire [31:0]  syncdone_tag;
  wire [3:0]   syncdone_taken;
  wire [3:0]   sync_send_valid;
  wire [15:0]  sync_send_id;
  wire [223:0] sync_send_targets;
  wire [3:0]   sync_send_empty;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_port
      hub_fill #(
        .SLOTS (FILL_SLOTS)
      ) u_fill (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .test_mode           (test_mode),
        .alloc_valid         (fill_alloc[p]),
        .alloc_agent         (head_agent[p * 6 +: 6]),
        .alloc_tag           (head_tag[p * 8 +: 8]),
        .free_any            (fill_free_any[p]),
        .free_index          (fill_free_index[p * 4 +: 4]),
        .capture_valid       (fill_capture_valid[p]),
        .capture_slot        (fill_capture_slot[p * 4 +: 4]),
        .capture_evict       (fill_capture_evict[p]),
        .capture_evict_empty (fill_capture_evict_empty[p]),
        .capture_evict_index (evict_alloc_index[p * 4 +: 4]),
        .done                (fill_done[p * 10 +: 10]),
        .evict               (fill_evict[p * 10 +: 10]),
        .release_valid       (fill_release_valid[p]),
        .release_slot        (fill_release_slot[p * 4 +: 4]),
        .read_slot           (fill_read_slot[p * 4 +: 4]),
        .read_agent          (fill_read_agent[p * 6 +: 6]),
        .read_tag            (fill_read_tag[p * 8 +: 8]),
        .read_evict          (fill_read_evict[p]),
        .read_evict_empty    (fill_read_evict_empty[p]),
        .read_evict_index    (evict_read_index[p * 4 +: 4])
      );

      hub_order #(
        .SELECT_WIDTH (SELECT_WIDTH)
      ) u_order (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .test_mode   (test_mode),
        .push        (push[p]),
        .push_kind   (push_kind[p * 3 +: 3]),
        .push_id     (push_id[p * 5 +: 5]),
        .hub_push    (hub_push[p]),
        .space       (order_space[p]),
        .head_valid  (order_head_valid[p]),
        .head_kind   (order_head_kind[p * 3 +: 3]),
        .head_id     (order_head_id[p * 5 +: 5]),
        .head_select (order_head_select[p * SELECT_WIDTH +: SELECT_WIDTH]),
        .pop         (pop[p])
      );

      hub_egress #(
        .INFLIGHT_DEPTH (INFLIGHT_DEPTH),
        .FILL_SLOTS     (FILL_SLOTS),
        .PORT           (p),
        .SELECT_WIDTH   (SELECT_WIDTH)
      ) u_egress (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .test_mode             (test_mode),
        .broadcast             (broadcast),
        .generation            (generation),
        .head_valid            (order_head_valid[p]),
        .head_kind             (order_head_kind[p * 3 +: 3]),
        .head_id               (order_head_id[p * 5 +: 5]),
        .head_select           (order_head_select[p * SELECT_WIDTH +: SELECT_WIDTH]),
        .pop                   (pop[p]),
        .inflight_done         (inflight_done),
        .inflight_empty        (inflight_empty),
        .inv_capture_empty     (inv_capture_empty),
        .inv_arrive_select     (inv_arrive_select),
        .inflight_request      (inflight_request[p]),
        .inflight_bypass       (inflight_bypass[p]),
        .inflight_grant        (inflight_grant[p]),
        .sync_request          (sync_request[p]),
        .sync_grant            (sync_grant[p]),
        .fill_done             (fill_done[p * 10 +: 10]),
        .fill_evict            (fill_evict[p * 10 +: 10]),
        .fill_capture_select   (fill_capture_select[p * FILL_SLOTS +: FILL_SLOTS]),
        .fill_capture_evict    (fill_capture_evict[p]),
        .fill_release_valid    (fill_release_valid[p]),
        .fill_release_slot     (fill_release_slot[p * 4 +: 4]),
        .syncdone_ready        (syncdone_ready[p]),
        .syncdone_agent        (syncdone_agent[p * 6 +: 6]),
        .syncdone_tag          (syncdone_tag[p * 8 +: 8]),
        .syncdone_taken        (syncdone_taken[p]),
        .read_op               (read_op),
        .read_vmid             (read_vmid),
        .read_asid             (read_asid),
        .read_page             (read_page),
        .read_targets          (read_targets),
        .read_all              (read_all),
        .fill_read_slot        (fill_read_slot[p * 4 +: 4]),
        .fill_read_agent       (fill_read_agent[p * 6 +: 6]),
        .fill_read_tag         (fill_read_tag[p * 8 +: 8]),
        .fill_read_evict       (fill_read_evict[p]),
        .fill_read_evict_empty (fill_read_evict_empty[p]),
        .fill_read_evict_index (evict_read_index[p * 4 +: 4]),
        .evict_read_vmid       (evict_read_vmid[p * 16 +: 16]),
        .evict_read_asid       (evict_read_asid[p * 16 +: 16]),
        .evict_read_targets    (evict_read_targets[p * 56 +: 56]),
        .evict_leave_valid     (evict_leave_valid[p]),
        .evict_leave_index     (evict_leave_index[p * 4 +: 4]),
        .sync_send_valid       (sync_send_valid[p]),
        .sync_send_id          (sync_send_id[p * 4 +: 4]),
        .sync_send_targets     (sync_send_targets[p * 56 +: 56]),
        .sync_send_empty       (sync_send_empty[p]),
        .mesh_inv_credit       (mesh_inv_credit[p]),
        .mesh_cpl_credit       (mesh_cpl_credit[p]),
        .mesh_inv_valid        (mesh_inv_valid[p]),
        .mesh_inv_data         (mesh_inv_data[p * 128 +: 128]),
        .mesh_cpl_valid        (mesh_cpl_valid[p]),
        .mesh_cpl_data         (mesh_cpl_data[p * 16 +: 16])
      );
    end
  endgenerate

  // Shared read slots of the egress ports
  hub_merge #(
    .DEPTH       (INFLIGHT_DEPTH),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_merge (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .inflight_request (inflight_request),
    .inflight_bypass  (inflight_bypass),
    .head_id          (order_head_id),
    .inflight_grant   (inflight_grant),
    .sync_request     (sync_request),
    .sync_grant       (sync_grant),
    .release_valid    (inflight_release_valid),
    .release_id       (inflight_release_id),
    .read_select      (inflight_read_select),
    .read_bypass      (inflight_read_bypass)
  );

  // Sync tracker
  wire       restart_incomplete;
  wire [3:0] hub_complete;
  wire [7:0] tracker_count;

  hub_tracker u_tracker (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .alloc_valid        (tracker_alloc),
    .alloc_agent        (tracker_alloc_agent),
    .alloc_tag          (tracker_alloc_tag),
    .free_any           (tracker_free_any),
    .free_index         (tracker_free_index),
    .hub_busy_set       (hub_push),
    .sync_send_valid    (sync_send_valid),
    .sync_send_id       (sync_send_id),
    .sync_send_targets  (sync_send_targets),
    .sync_send_empty    (sync_send_empty),
    .ack_valid          (ack_valid),
    .restarted          (restarted),
    .ack_agent          (ack_agent),
    .ack_sync_id        (ack_sync_id),
    .syncdone_ready     (syncdone_ready),
    .syncdone_agent     (syncdone_agent),
    .syncdone_tag       (syncdone_tag),
    .syncdone_taken     (syncdone_taken),
    .hub_complete       (hub_complete),
    .restart_incomplete (restart_incomplete),
    .count              (tracker_count)
  );

  // Epoch and flush control
  wire flushing;
  wire closing;

  hub_epoch u_epoch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .shadow_ports0  (shadow_ports0),
    .shadow_ports1  (shadow_ports1),
    .switch_answers (switch_answers),
    .clear_answers  (clear_answers),
    .flush_answers  (flush_answers),
    .switch_request (switch_request),
    .clear_request  (clear_request),
    .clear_epoch    (clear_epoch),
    .flush_request  (flush_request),
    .switch_issued  (switch_issued),
    .clear_issued   (clear_issued),
    .flush_issued   (flush_issued),
    .order_space    (order_space),
    .order_hold     (order_hold),
    .hub_push       (hub_push),
    .hub_complete   (hub_complete),
    .flush_event    (flush_event),
    .flushing       (flushing),
    .closing        (closing)
  );

  // Ring node and top registers
  hub_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_chain_valid[0]),
    .ring_out_data  (ring_chain_data[7:0]),
    .status         ({closing, restart_incomplete, flushing, broadcast}),
    .inflight_count (inflight_count),
    .tracker_count  (tracker_count),
    .filter         (filter),
    .seed           (seed),
    .flush_event    (flush_event),
    .generation     (generation)
  );

endmodule
