# ============================================================================
# lane06.ys
# Lane mutant 6, tap 1 I gate without test enable
# ============================================================================

gate_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v
hierarchy -top rxfe_clock_gate
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/lane06/gate build/equiv/lane06/gate/rxfe_clock_gate.v
hierarchy -top rxfe_clock_gate
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_gate.v
hierarchy -top equiv_env_gate -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/lane06/gate_tm0.il

gate_tm1:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v
hierarchy -top rxfe_clock_gate
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/lane06/gate build/equiv/lane06/gate/rxfe_clock_gate.v
hierarchy -top rxfe_clock_gate
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_gate.v
hierarchy -top equiv_env_gate -chparam TEST_MODE 1
script tests/equiv/common.ys model
write_rtlil build/equiv/lane06/gate_tm1.il

cfg_tm1:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/lane06/rtl build/equiv/lane06/rtl/rxfe_clock_gate.v build/equiv/lane06/rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cfg.v
hierarchy -top equiv_env_cfg -chparam TEST_MODE 1
script tests/equiv/common.ys model
write_rtlil build/equiv/lane06/cfg_tm1.il

lane_tm1:
design -reset
read_verilog -formal -I rtl rtl/rxfe_sync.v rtl/rxfe_reset_sync.v rtl/rxfe_clock_gate.v rtl/rxfe_clock_mux.v rtl/lane_clk.v rtl/lane_eb.v rtl/lane_fir.v rtl/lane_whiten.v rtl/lane_stat.v rtl/lane_cfg.v rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/lane06/rtl build/equiv/lane06/rtl/rxfe_sync.v build/equiv/lane06/rtl/rxfe_reset_sync.v build/equiv/lane06/rtl/rxfe_clock_gate.v build/equiv/lane06/rtl/rxfe_clock_mux.v build/equiv/lane06/rtl/lane_clk.v build/equiv/lane06/rtl/lane_eb.v build/equiv/lane06/rtl/lane_fir.v build/equiv/lane06/rtl/lane_whiten.v build/equiv/lane06/rtl/lane_stat.v build/equiv/lane06/rtl/lane_cfg.v build/equiv/lane06/rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane.v
hierarchy -top equiv_env_lane -chparam TEST_MODE 1
script tests/equiv/common.ys model
write_rtlil build/equiv/lane06/lane_tm1.il
