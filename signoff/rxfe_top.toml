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

# A scan input in functional mode is held by case analysis through scan_en,
# but the timer still sees a path; it gets the management budget.
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.445]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties the chain outputs low"
