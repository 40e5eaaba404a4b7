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
