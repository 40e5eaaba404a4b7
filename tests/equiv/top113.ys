# ============================================================================
# top113.ys
# Top mutant 113, core_release stuck at 0
# ============================================================================

# The lane runs compare the clk_half ports alone, which drops the FIR,
# the whitening and the read path from the model. A difference there is
# a difference at the lane's ports.

clk_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_sync.v rtl/rxfe_reset_sync.v rtl/rxfe_clock_mux.v rtl/lane_clk.v
hierarchy -top lane_clk
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top113/rtl build/equiv/top113/rtl/rxfe_sync.v build/equiv/top113/rtl/rxfe_reset_sync.v build/equiv/top113/rtl/rxfe_clock_mux.v build/equiv/top113/rtl/lane_clk.v
hierarchy -top lane_clk
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_clk.v
hierarchy -top equiv_env_clk -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/top113/clk_tm0.il

lane_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_sync.v rtl/rxfe_reset_sync.v rtl/rxfe_clock_gate.v rtl/rxfe_clock_mux.v rtl/lane_clk.v rtl/lane_eb.v rtl/lane_fir.v rtl/lane_whiten.v rtl/lane_stat.v rtl/lane_cfg.v rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
delete -port rxfe_lane/w:eq_data rxfe_lane/w:eq_valid rxfe_lane/w:cfg_ready rxfe_lane/w:rsp_data rxfe_lane/w:rsp_valid rxfe_lane/w:slip_vote rxfe_lane/w:scan_out
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top113/rtl build/equiv/top113/rtl/rxfe_sync.v build/equiv/top113/rtl/rxfe_reset_sync.v build/equiv/top113/rtl/rxfe_clock_gate.v build/equiv/top113/rtl/rxfe_clock_mux.v build/equiv/top113/rtl/lane_clk.v build/equiv/top113/rtl/lane_eb.v build/equiv/top113/rtl/lane_fir.v build/equiv/top113/rtl/lane_whiten.v build/equiv/top113/rtl/lane_stat.v build/equiv/top113/rtl/lane_cfg.v build/equiv/top113/rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
delete -port rxfe_lane/w:eq_data rxfe_lane/w:eq_valid rxfe_lane/w:cfg_ready rxfe_lane/w:rsp_data rxfe_lane/w:rsp_valid rxfe_lane/w:slip_vote rxfe_lane/w:scan_out
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane.v
hierarchy -top equiv_env_lane -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/top113/lane_tm0.il
