# ============================================================================
# ci14.ys
# CI survivor 14, SRAM read gate open in function mode
# ============================================================================

# The sign-off inverts test_mode in the one scan_en | test_mode of
# rxfe_top, which feeds all 118 top gates. The ram and acc runs open only
# u_ram_a's read gate, the accall run every gate of top_acc.

ram_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/models/fakeregfile_32x46.v rtl/rxfe_ram_32x46.v
hierarchy -top rxfe_ram_32x46
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14/ram build/equiv/ci14/ram/rxfe_clock_gate.v build/equiv/ci14/ram/fakeregfile_32x46.v build/equiv/ci14/ram/rxfe_ram_32x46.v
hierarchy -top rxfe_ram_32x46
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_ram.v
hierarchy -top equiv_env_ram -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14/ram_tm0.il

acc_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/models/fakeregfile_32x46.v rtl/rxfe_ram_32x46.v rtl/top_acc.v
hierarchy -top top_acc
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14/acc build/equiv/ci14/acc/rxfe_clock_gate.v build/equiv/ci14/acc/fakeregfile_32x46.v build/equiv/ci14/acc/rxfe_ram_32x46.v build/equiv/ci14/acc/top_acc.v
hierarchy -top top_acc
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_acc.v
hierarchy -top equiv_env_acc -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14/acc_tm0.il

accall_tm0:
design -reset
read_verilog -formal -I rtl rtl/rxfe_clock_gate.v rtl/models/fakeregfile_32x46.v rtl/rxfe_ram_32x46.v rtl/top_acc.v
hierarchy -top top_acc
script tests/equiv/common.ys side
rename -top gold
design -stash gold
read_verilog -formal -I build/equiv/ci14/all build/equiv/ci14/all/rxfe_clock_gate.v build/equiv/ci14/all/fakeregfile_32x46.v build/equiv/ci14/all/rxfe_ram_32x46.v build/equiv/ci14/all/top_acc.v
hierarchy -top top_acc
script tests/equiv/common.ys side
rename -top gate
design -stash gate
script tests/equiv/common.ys miter
read_verilog -formal tests/equiv/env_reset.v tests/equiv/env_acc.v
hierarchy -top equiv_env_acc -chparam TEST_MODE 0
script tests/equiv/common.ys model
write_rtlil build/equiv/ci14/accall_tm0.il
