# ============================================================================
# cordic_early.ys
# Planted, top_cordic raises done after SUMS
# ============================================================================

cordic:
design -reset
read_verilog -formal -I build/equiv/cordic_early/rtl build/equiv/cordic_early/rtl/rxfe_clock_gate.v build/equiv/cordic_early/rtl/top_cordic.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_cordic.v
hierarchy -top equiv_env_cordic
proc
cutpoint top_cordic/w:eig_small
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/cordic_early/cordic.il
