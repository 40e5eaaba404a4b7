# ============================================================================
# lane_early.ys
# Planted, lane answers a write one word early
# ============================================================================

contract:
design -reset
read_verilog -formal -I build/equiv/lane_early/rtl build/equiv/lane_early/rtl/rxfe_clock_gate.v build/equiv/lane_early/rtl/lane_cfg.v
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_lane_model.v tests/equiv/env_contract.v
hierarchy -top equiv_env_contract
script tests/equiv/common.ys side
script tests/equiv/common.ys model
write_rtlil build/equiv/lane_early/contract.il
