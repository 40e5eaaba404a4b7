# ============================================================================
# lane_any.ys
# Planted, lane must take a header at any time
# ============================================================================

# The top may send a header while the lane still owes a response.

contract:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/lane_cfg.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_contract.v
hierarchy -top equiv_env_contract -chparam ANY_TIME 1
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/lane_any/contract.il
