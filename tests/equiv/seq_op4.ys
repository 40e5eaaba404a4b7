# ============================================================================
# seq_op4.ys
# Planted, top_seq sends its sum read as op 4
# ============================================================================

ops:
design -reset
read_verilog -formal -I build/equiv/seq_op4/rtl build/equiv/seq_op4/rtl/rxfe_clock_gate.v build/equiv/seq_op4/rtl/top_seq.v build/equiv/seq_op4/rtl/top_mgmt.v
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cordic.v tests/equiv/env_link_facts.v tests/equiv/env_link.v
hierarchy -top equiv_env_link -chparam CHECK 0 -chparam FACTS 0
proc
cutpoint top_mgmt/w:in_head
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/seq_op4/ops.il
