# ============================================================================
# rxfe_top.toml
# Sign-off configuration of the top level
# ============================================================================
include = "signoff/rxfe_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rxfe_top/1_synth.v"
odb   = "build/rxfe_top/6_final.odb"
gds   = "build/rxfe_top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rxfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rxfe_top_shift.sdc"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "rxfe_lane"
lef  = "build/rxfe_lane/views/rxfe_lane.lef"
gds  = "build/rxfe_lane/6_final.gds"
lib  = { slow = "build/rxfe_lane/views/rxfe_lane_SS.lib", typical = "build/rxfe_lane/views/rxfe_lane_TT.lib", fast = "build/rxfe_lane/views/rxfe_lane_FF.lib" }

# In shift the ADC ports carry no data clock; the lane's timing view still
# checks adc_data against its clk_adc pin, so the shift constraints give
# each clk_adcN the scan period.
[[timing.clock]]
name      = ["clk_adc*"]
modes     = ["shift"]
period_ns = 10.0

# A scan input in functional mode carries nothing, since scan_en holds
# every flop on its functional input, but the timer still sees its path to
# a lane up to 360 um away. It keeps 200 ps outside the block.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.200]

# In functional mode a scan output follows the last flop of its chain's top
# segment and nothing samples it. It keeps a nominal 200 ps outside the
# block and its hold check.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.200]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, with lockup latches; each chain runs from its scan_in port through a lane into a segment of top flops, and the RTL ties the chain outputs low"


[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or enters a lane"

# ============================================================================
# Coverage exclusions
# ============================================================================
[[coverage.exclude]]
module = "top_mgmt"
text   = ["default: begin"]
reason = "host_state leaves reset as HOST_IDLE and moves only between its seven named codes, so the eighth code never occurs"

[[coverage.exclude]]
module = "top_seq"
text   = ["3'd5:    tap = (packet == PACKET_FIR_I)", "default: tap = (packet == PACKET_FIR_I)"]
reason = "with FIR_TAPS = 3, word_index restarts at 0 with every packet and stops at 3 after a FIR packet and at 4 after the whitening packet, so 5 to 7 occur only before the first reset; this no longer holds for 7 taps"

[[coverage.exclude]]
module = "top_est"
text   = ["count <= valid_q ? 5'd1 : 5'd0;"]
reason = "top_seq raises est_word_valid two cycles after est_start at the earliest and starts a lane only after the previous estimate is done, so valid_q is never high with start_q"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_io.u_reset_sync.stage1", "u_io.u_reset_sync.stage2"]
modes  = ["func"]
reason = "the core reset asserts asynchronously into its reset synchronizer, which releases it on clk_core"

[[crossing]]
scheme = "other"
from   = ["rst_adc*_n"]
to     = ["u_lane*.adc_rst_n"]
modes  = ["func"]
reason = "each ADC reset runs straight to its lane's adc_rst_n pin, whose reset synchronizers take it inside the lane (the lane's own crossings check)"

# ============================================================================
# Clock-gate testbench
# ============================================================================
[[extra_bench]]
top      = "rxfe_gate_tb"
files    = ["tb/rxfe_tb_lane.v", "tb/rxfe_gate_tb.v"]
inc      = ["rtl"]
plusargs = [
  "+test=buffers +seed=1",
  "+test=buffers +seed=2 +verilator+rand+reset+2 +verilator+seed+21",
  "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+22",
  "+test=test_mode +seed=4",
  "+test=round +seed=5",
]

# ============================================================================
# Surviving-mutant testbench
# ============================================================================
# flat_curve: lane 2 alone runs, from an ADC clock at 8/9 of clk_core, on
# samples of one magnitude; its window-0 lag curve must be rejected as flat.
# update_order: all eight lanes take the same clock, resets and words, so
# their windows end together and the ESTIMATE done bits must rise in lane
# order, with the ADC resets released 8 and 9 cycles after the core reset.
# target_write: TARGET moves from 100 to 180 while equal lanes are estimated,
# in 6-cycle steps over one estimate, and no lane may hold a mixed matrix.
[[extra_bench]]
top      = "rxfe_mutant_tb"
files    = ["tb/rxfe_mutant_tb.v"]
inc      = ["rtl"]
plusargs = [
  "+test=flat_curve +seed=1",
  "+test=flat_curve +seed=2 +verilator+rand+reset+2 +verilator+seed+31",
  "+test=update_order +seed=3",
  "+test=update_order +seed=4 +verilator+rand+reset+2 +verilator+seed+32",
  "+test=target_write +seed=5 +offset=700 +step=18 +rounds=19",
  "+test=target_write +seed=6 +offset=1031 +step=18 +rounds=19 +verilator+rand+reset+2 +verilator+seed+33",
  "+test=target_write +seed=7 +offset=1362 +step=18 +rounds=19",
]

# ============================================================================
# Release 1.2 power goal
# ============================================================================
# The ungated build's power (run R38, sign-off S31: 256.66 mW) less the
# 75.3 mW that the clock gates save by the plan's section 13.2; below the
# 245 mW ceiling of a tenth of the top's own share.
[[goal]]
figure = "power_mw"
max    = 181.3
