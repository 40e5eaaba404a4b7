.. ============================================================================
.. r03_top_placement.rst
.. Top floorplan and placement at SS
.. ============================================================================

==============================
R03 Top Floorplan and Placement
==============================

1 Runs
======

``make top-place`` built the lane's abstract (LEF) and timing views from
the placed lane, each corner in its own session from a constraint file
without ``set_driving_cell``, then the top's floorplan, macro placement,
grid and placement. The first run used the FIR_TAPS = 5 lane (commit
b6741dd), the second the FIR_TAPS = 3 lane (commit fb2fafa).

2 Floorplan
===========

The die is derived from the lane outline. The spine must be at least a
quarter of the die height, so the height is (2 x 2.16 um inset + 2 x lane
height) x 4/3, rounded up to whole rows. The width for 2:1 would need
channels wider than 12 um, so it is capped at four lanes plus three 12 um
channels and the insets, on the 0.432 um grid. The figures are listed below.

======================  ====================  ====================
Figure                  FIR_TAPS = 5          FIR_TAPS = 3
======================  ====================  ====================
Die                     442.800 x 221.940 um  409.104 x 204.660 um
Aspect ratio            1.995                 1.999
Channels                11.952 um             11.088 um
Spine                   55.62 um              51.30 um
Keep-out (x0 y0 x1 y1)  0 83.16 36.94 138.78  0 76.68 34.13 127.98
Placed cells            31,719                31,926
WNS / TNS               +8.7 ps / 0           +6.5 ps / 0
Global overflow         0.100                 0.099
======================  ====================  ====================

3 Paths and fixes
=================

The worst paths end at the SRAM write-data pins in the accumulator's
second cycle (``u_acc3.write_forward`` to ``u_acc3.u_ram_a.u_mem``,
+6.5 ps), followed by ``mgmt_out_ready`` into ``u_mgmt.out_count``
(+16 ps), which uses the port in the same cycle.

Three faults of the first attempt were fixed in the scripts. The tap cells
left short rows between SRAM halos under a lane's edge, which broke the
grid check, so the rows are now cut 2 um around every macro and none lie
under the keep-out. The clock-root cells sat one row off in mirrored rows,
so they are now fixed east of the keep-out for global placement. The
``scan_en`` and ``test_mode`` nets are constant in both modes, so repair
left them unbuffered (198 ns of slew on 10,000 loads); their case analysis
is now lifted during that repair.

In shift, the lane's timing view checks ``adc_data`` against the lane's
clk_adc pin, which carried no clock, and 256 pins were unconstrained. The
shift constraints now put a scan-period clock on each ``clk_adcN``.
``write_timing_model`` also left out the outputs launched by clk_half, so
``flow/top/lane_views.tcl`` adds those arcs from the clk_core edge.

4 Open
======

The clock tree, hold repair, routing, IR drop and DRC were not run. Only
the SS lane view is used at the top, and the views come from the placed,
not the routed, lane. One slew of 340 ps against 320 ps remains on a net of
lane 0's ``cfg_data[13]``, which the RTL does not read.
