{
    "top"         : "hub",
    "files"       : ["rtl/common/cdc_handshake.v","rtl/common/clock_gate.v","rtl/common/reset_sync.v","rtl/common/ring_node.v","rtl/common/sram_128x64.v","rtl/common/sync_2ff.v","rtl/bank/bank.v","rtl/bank/bank_check.v","rtl/bank/bank_decide.v","rtl/bank/bank_ecc_check.v","rtl/bank/bank_ecc_correct.v","rtl/bank/bank_ecc_encode.v","rtl/bank/bank_inject.v","rtl/bank/bank_input.v","rtl/bank/bank_registers.v","rtl/bank/bank_state.v","rtl/bank/bank_writeback.v","rtl/hub/hub.v","rtl/hub/hub_arbiter.v","rtl/hub/hub_capture.v","rtl/hub/hub_egress.v","rtl/hub/hub_epoch.v","rtl/hub/hub_evict.v","rtl/hub/hub_fill.v","rtl/hub/hub_inflight.v","rtl/hub/hub_ingress.v","rtl/hub/hub_merge.v","rtl/hub/hub_order.v","rtl/hub/hub_regs.v","rtl/hub/hub_station.v","rtl/hub/hub_steer.v","rtl/hub/hub_tracker.v"],
    "inc"         : ["rtl/common","rtl/bank","rtl/hub"],
    "clocks"      : [{
        "port"      : "core_clk",
        "period_ns" : 0.833,
        "target_ns" : 0.833
    },{
        "port"      : "ring_clk",
        "period_ns" : 8.0,
        "target_ns" : 8.0
    }],
    "reset"       : {
        "port"   : "core_rst_n",
        "active" : "low",
        "sync"   : false
    },
    "more_resets" : [{
        "port"   : "ring_rst_n",
        "active" : "low",
        "sync"   : false
    }],
    "bench"       : {
        "top"      : "hub_tb",
        "files"    : ["tb/hub_ref.sv","tb/hub_mesh.sv","tb/hub_tb.sv"],
        "inc"      : ["rtl/common","rtl/bank","rtl/hub"],
        "plusargs" : ["+test=workload +period_ns=0.833","+test=latency,inject_any +period_ns=0.833","+test=syncs,ports +period_ns=0.833","+test=evict,copies,eviction_rate +period_ns=0.833","+test=broadcast,replacement +period_ns=0.833","+test=core_reset,generations,reset_writes,copy_reset +period_ns=0.833","+test=ring_reset,poison +period_ns=0.833","+test=errors +period_ns=0.833","+test=race,flush +period_ns=0.833","+test=bypass,aliases +period_ns=0.833","+test=random,status +period_ns=0.833","+test=registers +period_ns=0.833"],
        "seconds"  : 40
    },
    "spec"        : "doc/specification.rst",
    "model"       : "tb/hub_ref.sv",
    "macros"      : ["fakeregfile_128x64","bank"],
    "platform"    : "asap7",
    "flow"        : {
        "config" : "flow/hub/config.mk",
        "sdc"    : ["constraints/hub.sdc"]
    },
    "goal"        : {
        "figure"  : null,
        "claimed" : null
    },
    "lineage"     : {
        "kind"      : "own",
        "documents" : []
    }
}
