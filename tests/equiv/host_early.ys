# ============================================================================
# host_early.ys
# Planted, host request ends without its response
# ============================================================================

idle:
design -reset
read_verilog -formal -I build/equiv/host_early/rtl build/equiv/host_early/rtl/rxfe_clock_gate.v build/equiv/host_early/rtl/top_seq.v build/equiv/host_early/rtl/top_mgmt.v
read_verilog -formal -I rtl tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_cordic.v tests/equiv/env_link_facts.v tests/equiv/env_link.v
hierarchy -top equiv_env_link -chparam CHECK 1 -chparam FACTS 0
proc
cutpoint top_mgmt/w:in_head
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/host_early/idle.il
