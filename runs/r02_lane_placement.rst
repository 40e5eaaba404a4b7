.. ============================================================================
.. r02_lane_placement.rst
.. Lane outline and placement at SS
.. ============================================================================

==============================
R02 Lane Outline and Placement
==============================

1 Runs
======

``make lane`` took the lane from synthesis through floorplan, power grid,
scan swap and timing-driven placement, first at FIR_TAPS = 5 (commit
f092561) and then at FIR_TAPS = 3 (commit fb2fafa). The outline is derived
by ``flow/lane/floorplan.tcl`` from the synthesized area: the area times a
growth of 1.14 (1.032 measured from synthesis to placement, times 1.10 held
for the clock tree and hold buffers), over 0.58, at the plan's aspect ratio
of 106:84, with the width on a 0.432 um grid and the height on two rows.

2 Results
=========

The figures of both runs are listed below.

======================  ====================  ====================
Figure                  FIR_TAPS = 5          FIR_TAPS = 3
======================  ====================  ====================
Synthesized cells       32,072                27,175
Outline                 100.656 x 81.000 um   92.880 x 74.520 um
Core area               7,800 um2             6,596 um2
Placed cells            30,530                25,715
Placed cell area        4,064 um2             3,425 um2
Utilization, placed     52.1%                 51.9%
WNS / TNS               +19.1 ps / 0          +25.2 ps / 0
Global overflow         0.099                 0.099
Scan flops              2,854 SDFHx1          SDFHx1 throughout
======================  ====================  ====================

The worst paths of the second run start at ``rsp_ready`` and end in
``u_cfg.index`` and the ``rsp_data`` registers (+25 ps), because the
response sender uses the link's ready in the same cycle. The next are in
``lane_cfg`` (packet counters) and in ``lane_stat`` on clk_half.

The picture ``rxfe_lane_place.png`` shows the cells coloured by unit: the
elastic buffer at the south (ADC) edge, the FIR in the middle, and the
statistics, configuration and whitening at the north (spine) edge. The pins
alone pull the units into this order. No region guide is used.

3 Open
======

The 58% utilization target applies to the final cell area. At placement it
is 51.9%, and the check projects 57% with the 10% allowance for the tree
and hold buffers. That allowance is an assumption until the first clock
tree is built, after which the outline is to be corrected. The seven first
stages of ``rxfe_sync`` and the four ``rxfe_reset_sync`` flops stay plain
flops, so no chain can end on a synchronizer's first stage.
