# ============================================================================
# remainder_hold.ys
# Planted, top_est's remainder held by its gate through CURVE
# ============================================================================

# The gate side is ci14_registers' copy of top_est with remainder loaded on
# the edge into CURVE. With its gate closed that copy holds the value until
# DIVIDE, but the open gate shifts it once on the CURVE edge.

# A curve reaches SKEW too deep for an open search of the plain miter, so
# this run fixes every input but the three words after the scan.
estprime_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_coef_rom.v rtl/top_est.v tests/equiv/env_gates.v
hierarchy -top equiv_est_view
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/remainder_hold/rtl build/equiv/remainder_hold/rtl/rxfe_clock_gate.v build/equiv/remainder_hold/rtl/top_coef_rom.v build/equiv/remainder_hold/rtl/top_est.v tests/equiv/env_gates.v
hierarchy -top equiv_est_view -chparam OTHER 1
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_est_gates -chparam TEST_MODE 0 -chparam PRIME 18
script tests/equiv/common.ys model
write_rtlil build/equiv/remainder_hold/estprime_tm0.il

# The survivor's run with its read-window facts
estfacts_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_coef_rom.v rtl/top_est.v tests/equiv/env_gates.v
hierarchy -top equiv_est_view
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/remainder_hold/rtl build/equiv/remainder_hold/rtl/rxfe_clock_gate.v build/equiv/remainder_hold/rtl/top_coef_rom.v build/equiv/remainder_hold/rtl/top_est.v tests/equiv/env_gates.v
hierarchy -top equiv_est_view -chparam OTHER 1
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_est_facts.v tests/equiv/env_gates.v
hierarchy -top equiv_env_est_gates -chparam TEST_MODE 0 -chparam FACTS 1
script tests/equiv/common.ys side
script tests/equiv/common.ys est_probes
script tests/equiv/common.ys model
write_rtlil build/equiv/remainder_hold/estfacts_tm0.il
