# ============================================================================
# rxfe_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================
include = "signoff/rxfe_lane.limits.toml"
design = "designs/rxfe_lane.json"
patience = 2

[files]
synth = "build/rxfe_lane/1_synth.v"
odb   = "build/rxfe_lane/6_final.odb"
gds   = "build/rxfe_lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rxfe_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxfe_lane_shift.sdc"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, with lockup latches; the RTL ties the chain outputs low"

# The lane at its own ports: lag products and sums against their
# definition, ops that the top never forwards, and a core reset in test mode.
[[extra_bench]]
top      = "rxfe_lane_tb"
files    = ["tb/rxfe_lane_tb.v"]
inc      = ["rtl"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2 +verilator+seed+21"]

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or enters a lane"

[[allow]]
what   = "unread_input"
names  = ["cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]"]
reason = "bits 19 to 12 are zero in a header (interface specification, section 5.2) and lie above every lane register field in a data word"

# ============================================================================
# Port budgets
# ============================================================================
# Of the 888.889 ps period, 27 ps is uncertainty, 560 ps belongs to the top
# (wire across the spine and the top's register) and about 302 ps stays in
# the lane. The clk_half outputs are caught by the top on the next clk_core
# edge, so they keep the same 302 ps inside the lane.
# The ADC window counts from clk_adc at the pin, as at the top, and is
# 10 ps wider each way than the top's, for the mismatch and OCV of the top's
# port buffers on data and clock.
[[timing.port]]
name      = ["adc_data*"]
modes     = ["func"]
input_ns  = [0.050, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
against   = "pin"

[[timing.port]]
name      = ["cfg_data*", "cfg_valid", "rsp_ready", "pair_vote", "core_rst_n", "test_mode", "scan_en", "scan_in*"]
modes     = ["func"]
input_ns  = [0.020, 0.560]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = ["eq_data*", "eq_valid", "cfg_ready", "rsp_data*", "rsp_valid", "slip_vote", "scan_out*"]
modes     = ["func"]
output_ns = [-0.020, 0.560]
load_ff   = 10

[[timing.port]]
name      = ["stat_*"]
modes     = ["func"]
output_ns = [-0.020, 1.449]
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.u_sync_idle.d[0]", "u_eb.u_sync_pointer.d", "u_eb.u_sync_run.d[0]", "u_clk.u_core_rst_adc.d[0]"]
reason = "Gray write pointer, the hand-over flags and the core reset, each through a two-stage rxfe_sync (interface specification, sections 3.2 and 7.2)"

[[crossing]]
scheme = "reset"
from   = ["adc_rst_n"]
to     = ["u_clk.u_adc_rst_adc.stage1", "u_clk.u_adc_rst_adc.stage2", "u_clk.u_adc_rst_core.stage1", "u_clk.u_adc_rst_core.stage2"]
modes  = ["func"]
reason = "the ADC reset asserts asynchronously into its reset synchronizers in clk_adc and clk_core, which release it synchronously"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.buffer"]
to     = ["eb_data"]
reason = "buffer words are read only at entries that the synchronized write pointer shows written"

# ============================================================================
# Surviving-mutant testbench
# ============================================================================
# Statistic hand-off at both parities of the release and of the first
# statistic word, and the shadow registers and products in test mode.
[[extra_bench]]
top      = "rxfe_lane_mutant_tb"
files    = ["tb/rxfe_lane_mutant_tb.v"]
inc      = ["rtl"]
plusargs = [
  "+test=stat_phase +seed=1",
  "+test=stat_phase +seed=2 +verilator+rand+reset+2 +verilator+seed+21",
  "+test=test_mode +seed=3",
]
