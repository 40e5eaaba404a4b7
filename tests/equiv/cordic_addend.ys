# ============================================================================
# cordic_addend.ys
# Planted, y_addend held in HALF
# ============================================================================

# A trace must pass a whole estimate of some 280 cycles, so the search
# is guided by the inputs of one estimate (equiv_env_carry, PRIME).

cordicprime_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/cordic_addend/rtl build/equiv/cordic_addend/rtl/rxfe_clock_gate.v build/equiv/cordic_addend/rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_carry.v
hierarchy -top equiv_env_carry -chparam PRIME 18
script tests/equiv/common.ys carry_probes
script tests/equiv/common.ys model
write_rtlil build/equiv/cordic_addend/cordicprime_tm0.il
