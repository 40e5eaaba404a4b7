# ============================================================================
# ctl96.ys
# Control mutant 96, y_carry held in HALF
# ============================================================================

# Every input of top_cordic is free, the core reset and the test enable in
# every step. The environment adds the gold side's carry check, which the
# proof must close along with the miter.

cordicfree:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ctl96/rtl build/equiv/ctl96/rtl/rxfe_clock_gate.v build/equiv/ctl96/rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_carry.v
hierarchy -top equiv_env_carry
script tests/equiv/common.ys carry_probes
script tests/equiv/common.ys model
write_rtlil build/equiv/ctl96/cordicfree.il
