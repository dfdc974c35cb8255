{
    "top": "hub",
    "files": [
        "build/eco/src/rtl/common/cdc_handshake.v",
        "build/eco/src/rtl/common/clock_gate.v",
        "build/eco/src/rtl/common/reset_sync.v",
        "build/eco/src/rtl/common/ring_node.v",
        "build/eco/src/rtl/common/sram_128x64.v",
        "build/eco/src/rtl/common/sync_2ff.v",
        "build/eco/src/rtl/bank/bank.v",
        "build/eco/src/rtl/bank/bank_check.v",
        "build/eco/src/rtl/bank/bank_decide.v",
        "build/eco/src/rtl/bank/bank_ecc_check.v",
        "build/eco/src/rtl/bank/bank_ecc_correct.v",
        "build/eco/src/rtl/bank/bank_ecc_encode.v",
        "build/eco/src/rtl/bank/bank_inject.v",
        "build/eco/src/rtl/bank/bank_input.v",
        "build/eco/src/rtl/bank/bank_registers.v",
        "build/eco/src/rtl/bank/bank_state.v",
        "build/eco/src/rtl/bank/bank_writeback.v",
        "build/eco/src/rtl/hub/hub.v",
        "build/eco/src/rtl/hub/hub_arbiter.v",
        "build/eco/src/rtl/hub/hub_capture.v",
        "build/eco/src/rtl/hub/hub_egress.v",
        "build/eco/src/rtl/hub/hub_epoch.v",
        "build/eco/src/rtl/hub/hub_evict.v",
        "build/eco/src/rtl/hub/hub_fill.v",
        "build/eco/src/rtl/hub/hub_inflight.v",
        "build/eco/src/rtl/hub/hub_ingress.v",
        "build/eco/src/rtl/hub/hub_merge.v",
        "build/eco/src/rtl/hub/hub_order.v",
        "build/eco/src/rtl/hub/hub_regs.v",
        "build/eco/src/rtl/hub/hub_station.v",
        "build/eco/src/rtl/hub/hub_steer.v",
        "build/eco/src/rtl/hub/hub_tracker.v"
    ],
    "inc": [
        "build/eco/src/rtl/common",
        "build/eco/src/rtl/bank",
        "build/eco/src/rtl/hub"
    ],
    "clocks": [
        {
            "port": "core_clk",
            "period_ns": 0.909,
            "target_ns": 0.909
        },
        {
            "port": "ring_clk",
            "period_ns": 8.0,
            "target_ns": 8.0
        }
    ],
    "reset": {
        "port": "core_rst_n",
        "active": "low",
        "sync": false
    },
    "more_resets": [
        {
            "port": "ring_rst_n",
            "active": "low",
            "sync": false
        }
    ],
    "bench": {
        "top": "hub_tb",
        "files": [
            "build/eco/src/tb/hub_ref.sv",
            "build/eco/src/tb/hub_mesh.sv",
            "build/eco/src/tb/hub_tb.sv"
        ],
        "inc": [
            "build/eco/src/rtl/common",
            "build/eco/src/rtl/bank",
            "build/eco/src/rtl/hub"
        ],
        "plusargs": [
            "+test=workload",
            "+test=latency,inject_any",
            "+test=syncs",
            "+test=evict",
            "+test=broadcast",
            "+test=core_reset",
            "+test=ring_reset",
            "+test=errors",
            "+test=race",
            "+test=bypass",
            "+test=random",
            "+test=registers"
        ],
        "seconds": 40
    },
    "spec": "doc/specification.rst",
    "model": "build/eco/src/tb/hub_ref.sv",
    "macros": [
        "fakeregfile_128x64",
        "bank"
    ],
    "platform": "asap7",
    "flow": {
        "config": "flow/hub/config.mk",
        "sdc": [
            "constraints/hub.sdc"
        ]
    },
    "goal": {
        "figure": null,
        "claimed": null
    },
    "lineage": {
        "kind": "own",
        "documents": []
    }
}
