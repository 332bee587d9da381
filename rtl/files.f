rtl/gts_pkg.sv
rtl/bletilla_gts.sv
rtl/gts_apb_regs.sv
rtl/gts_bank.sv
rtl/gts_bank_link.sv
rtl/gts_bank_state.sv
rtl/gts_clock_gate.sv
rtl/gts_config_sync.sv
rtl/gts_counters.sv
rtl/gts_crossbar.sv
rtl/gts_expiry_queue.sv
rtl/gts_expiry_tx.sv
rtl/gts_find_first.sv
rtl/gts_head_arbiter.sv
rtl/gts_ingress.sv
rtl/gts_lane_arbiter.sv
rtl/gts_lock_table.sv
rtl/gts_reset_pipe.sv
rtl/gts_reset_sync.sv
rtl/gts_shaper.sv
rtl/gts_sram_2p.sv
rtl/gts_sram_sp.sv
rtl/gts_sync.sv
rtl/gts_time.sv
rtl/gts_wheel.sv
rtl/gts_wheel_walker.sv
