# ============================================================================
# ci14_registers.ys
# CI survivor 14, register-group gates open in function mode
# ============================================================================

# The gate side is the RTL copy with the test enable of every gate in
# top_mgmt, top_seq, top_est and top_cordic inverted, which with scan_en and
# test_mode at 0 opens all 86 gates.

mgmtall_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_mgmt.v
hierarchy -top top_mgmt
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_mgmt.v
hierarchy -top top_mgmt
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_mgmt_gates -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14_registers/mgmtall_tm0.il

# The lanes keep to lane_cfg's response rule, and status_clear_mask is
# compared only where top_seq reads it.
mgmtlane_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_mgmt.v tests/equiv/env_gates.v
hierarchy -top equiv_mgmt_view -chparam SEEN 1
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_mgmt.v tests/equiv/env_gates.v
hierarchy -top equiv_mgmt_view -chparam SEEN 1
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_mgmt_gates -chparam TEST_MODE 0 -chparam LANE_RULE 1
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14_registers/mgmtlane_tm0.il

seqall_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_seq.v tests/equiv/env_gates.v
hierarchy -top equiv_seq_view
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_seq.v tests/equiv/env_gates.v
hierarchy -top equiv_seq_view
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_seq_gates -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14_registers/seqall_tm0.il

# est_word is compared only while est_word_valid is high, and the gate side
# takes any status_clear_mask in the cycles that do not read it.
seqread_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_seq.v tests/equiv/env_gates.v
hierarchy -top equiv_seq_view -chparam SEEN 1
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_seq.v tests/equiv/env_gates.v
hierarchy -top equiv_seq_view -chparam SEEN 1 -chparam OTHER 1
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_seq_gates -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14_registers/seqread_tm0.il

# The gate side takes any word while word_valid is low, which covers the
# run with every input free. Its open gates leave word_q, high_diff and
# remainder equal to the gold side's only where the RTL reads them, so the
# run proves the read-window facts with the ports.
estfacts_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_coef_rom.v rtl/top_est.v tests/equiv/env_gates.v
hierarchy -top equiv_est_view
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_coef_rom.v build/equiv/ci14_registers/rtl/top_est.v tests/equiv/env_gates.v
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
write_rtlil build/equiv/ci14_registers/estfacts_tm0.il

cordicall_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14_registers/rtl build/equiv/ci14_registers/rtl/rxfe_clock_gate.v build/equiv/ci14_registers/rtl/top_cordic.v
hierarchy -top top_cordic
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_gates.v
hierarchy -top equiv_env_cordic_gates -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14_registers/cordicall_tm0.il
