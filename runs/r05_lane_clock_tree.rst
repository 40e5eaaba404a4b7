.. ============================================================================
.. r05_lane_clock_tree.rst
.. First clock tree of the lane at SS
.. ============================================================================

===============================
R05 First Lane Clock Tree
===============================

1 Run
=====

``make lane-cts lane-clock-report`` built the lane's trees on the placed
database of run R03 (FIR_TAPS = 3), with BUFx12f buffers, sink clustering
and clock wires estimated on M5. The clk_half divider was moved onto the
clk_core root net, so clk_half sinks trail clk_core sinks only by the
divider and the test mux. Setup was repaired after the tree with the
constraints read again, then hold at SS. ``scripts/clock_report.tcl``
measured insertion and skew at the register clock pins at SS, and was seen
to fail with a clk_core limit of 100 ps.

2 Results
=========

The clock figures at SS, on placement parasitics, are listed below.

==========  =====  ========  =========  ========  ====  =========
Clock       Sinks  Min (ps)  Mean (ps)  Max (ps)  Skew  Insertion
                                                  (ps)  limit (ps)
==========  =====  ========  =========  ========  ====  =========
clk_core    1,859  209.0     219.9      229.4     20.3  600
clk_half    381    299.5     303.8      311.3     11.8  715
clk_adc     304    142.7     144.0      145.0     2.3   350
==========  =====  ========  =========  ========  ====  =========

The timing and area figures are listed below.

=============================  ==================================
Figure                         Value
=============================  ==================================
Setup WNS / TNS, SS            +10.8 ps / 0
Hold before repair, SS         -67.7 ps (33 endpoints)
Hold after repair, SS          +7.7 ps
Hold buffers                   91 cells, 6.6 um2 (0.19% of 3,512)
Utilization                    53.2% of 6,596 um2
=============================  ==================================

3 Open
======

The clk_core figures leave out the divider flop itself, which sits on the
root and is clocked 57 ps after the source. Counted as a sink, it makes
the clk_core skew 172 ps, so the divider's own clocking must be settled
before this figure is claimed against the 80 ps target. Hold was repaired
and checked at SS only, since the stage loads the SS views alone. The tree
builder needs the kept synchronizer flops and clock muxes released from
dont_touch while it runs, and sets it again afterwards. Utilization is 53.2%
against the 58% target, so the outline is to be corrected after routing.
