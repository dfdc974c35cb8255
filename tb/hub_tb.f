+incdir+rtl/common
+incdir+rtl/bank
+incdir+rtl/hub
models/fakeregfile_128x64.v
tb/cells/AND2x2_ASAP7_75t_L.v
tb/cells/AO21x1_ASAP7_75t_L.v
tb/cells/ICGx1_ASAP7_75t_L.v
tb/cells/INVx1_ASAP7_75t_L.v
rtl/common/cdc_handshake.v
rtl/common/clock_gate.v
rtl/common/reset_sync.v
rtl/common/ring_node.v
rtl/common/sram_128x64.v
rtl/common/sync_2ff.v
rtl/bank/bank.v
rtl/bank/bank_check.v
rtl/bank/bank_decide.v
rtl/bank/bank_ecc_check.v
rtl/bank/bank_ecc_correct.v
rtl/bank/bank_ecc_encode.v
rtl/bank/bank_inject.v
rtl/bank/bank_input.v
rtl/bank/bank_registers.v
rtl/bank/bank_state.v
rtl/bank/bank_writeback.v
rtl/hub/hub.v
rtl/hub/hub_arbiter.v
rtl/hub/hub_capture.v
rtl/hub/hub_egress.v
rtl/hub/hub_epoch.v
rtl/hub/hub_evict.v
rtl/hub/hub_fill.v
rtl/hub/hub_inflight.v
rtl/hub/hub_ingress.v
rtl/hub/hub_merge.v
rtl/hub/hub_order.v
rtl/hub/hub_regs.v
rtl/hub/hub_station.v
rtl/hub/hub_steer.v
rtl/hub/hub_tracker.v
tb/hub_ref.sv
tb/hub_mesh.sv
tb/hub_tb.sv
