# ============================================================================
# top10.ys
# Top mutant 10, held cfg_data[30] of lane 4 set
# ============================================================================

mgmt:
design -reset
read_verilog -formal -I build/equiv/top10/release build/equiv/top10/release/top_mgmt.v
hierarchy -top top_mgmt
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/top10/rtl build/equiv/top10/rtl/top_mgmt.v
hierarchy -top top_mgmt
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_mgmt.v
hierarchy -top equiv_env_mgmt
script tests/equiv/common.ys model
write_rtlil build/equiv/top10/mgmt.il

# The remaining runs decide together. The lane keeps to the link model
# (contract), top_cordic ends each run once (cordic), and the top sends a
# header only to an idle lane out of reset (idle), which takes it at once,
# so only data words are held. Bit 30 of a data word changes nothing at the
# lane (flip). They run on the gated RTL, where CI survivor 9 is the same
# change on lane 6.

contract:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_contract.v
hierarchy -top equiv_env_contract
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/top10/contract.il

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
write_rtlil build/equiv/top10/cordic.il

# in_head, the host buffer's read word, is left free, which covers every
# buffer content and drops the buffer from the model
idle:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_seq.v rtl/top_mgmt.v
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cordic.v tests/equiv/env_link_facts.v tests/equiv/env_link.v
hierarchy -top equiv_env_link -chparam CHECK 1
proc
cutpoint top_mgmt/w:in_head
script tests/equiv/common.ys side
script tests/equiv/common.ys probes
script tests/equiv/common.ys model
write_rtlil build/equiv/top10/idle.il

flip_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v tests/equiv/env_flip.v
hierarchy -top equiv_link_plain
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v tests/equiv/env_flip.v
hierarchy -top equiv_link_flip
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_flip.v
hierarchy -top equiv_env_flip
script tests/equiv/common.ys model
write_rtlil build/equiv/top10/flip_tm0.il
