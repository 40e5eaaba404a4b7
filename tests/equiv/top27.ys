# ============================================================================
# top27.ys
# Top mutant 27, lane_cfg packet_op[2] stuck at 0
# ============================================================================

cfg_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top27/rtl build/equiv/top27/rtl/rxfe_clock_gate.v build/equiv/top27/rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cfg.v
hierarchy -top equiv_env_cfg -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/cfg_tm0.il

lane_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_sync.v rtl/rxfe_reset_sync.v rtl/rxfe_clock_gate.v rtl/rxfe_clock_mux.v rtl/lane_clk.v rtl/lane_eb.v rtl/lane_fir.v rtl/lane_whiten.v rtl/lane_stat.v rtl/lane_cfg.v rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top27/rtl build/equiv/top27/rtl/rxfe_sync.v build/equiv/top27/rtl/rxfe_reset_sync.v build/equiv/top27/rtl/rxfe_clock_gate.v build/equiv/top27/rtl/rxfe_clock_mux.v build/equiv/top27/rtl/lane_clk.v build/equiv/top27/rtl/lane_eb.v build/equiv/top27/rtl/lane_fir.v build/equiv/top27/rtl/lane_whiten.v build/equiv/top27/rtl/lane_stat.v build/equiv/top27/rtl/lane_cfg.v build/equiv/top27/rtl/rxfe_lane.v
hierarchy -top rxfe_lane
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane.v
hierarchy -top equiv_env_lane -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/lane_tm0.il

# The remaining runs decide together. The lane keeps to the link model
# (contract), top_cordic ends each run once (cordic), every header from the
# top has op 1 to 3 under both (ops), and with op bit 2 at 0 in every header
# the mutant is equivalent (cfgop).

contract:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_contract.v
hierarchy -top equiv_env_contract
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/contract.il

# eig_small is left free, which leaves only the state machine behind done
cordic:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_cordic.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_cordic.v
hierarchy -top equiv_env_cordic
proc
cutpoint top_cordic/w:eig_small
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/cordic.il

# in_head, the host buffer's read word, is left free, which covers every
# buffer content and drops the buffer from the model
ops:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_seq.v rtl/top_mgmt.v
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cordic.v tests/equiv/env_link_facts.v tests/equiv/env_link.v
hierarchy -top equiv_env_link -chparam CHECK 0
proc
cutpoint top_mgmt/w:in_head
script tests/equiv/common.ys side
script tests/equiv/common.ys probes
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/ops.il

cfgop_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top27/rtl build/equiv/top27/rtl/rxfe_clock_gate.v build/equiv/top27/rtl/lane_cfg.v
hierarchy -top lane_cfg
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cfg.v
hierarchy -top equiv_env_cfg -chparam TEST_MODE 0 -chparam HEADER_LOW 1
script tests/equiv/common.ys model
write_rtlil build/equiv/top27/cfgop_tm0.il
