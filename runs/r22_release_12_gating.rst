.. ============================================================================
.. r22_release_12_gating.rst
.. Release 1.2: fold, measurement and clock gates
.. ============================================================================

=====================================================
Record r22: Release 1.2 Fold, Measurement and Gating
=====================================================

1 Fold
======

Release 1.1's RTL, model and testbench patches were applied to ``rtl/``,
``model/``, ``tb/``, ``design.json`` and the vectors' notes (a57397c). The
patched ``tb/rxfe_tb.v`` equals the locked copy, and the four vector files
did not change. The ECO's stage, configuration, frozen table and patches
were removed from main; release 1.1 builds from tag ``v1.1``.

2 Measurement
=============

The breakdown of the plan's section 13.1 was made with
``scripts/power_breakdown.py`` on the power check of release 1.0.1's top
sign-off (S29, the same function less LANE_MANUAL), because the ungated
build of the folded RTL (R38) was still being routed when the measures
were chosen. The sign-off's 256.69 mW splits as below.

=============================================  =========
Part                                           mW (S29)
=============================================  =========
Lanes, 8 x 14.81 mW from the lane's own run    118.48
SRAMs, 16 x 1.2 mW assumed by the limits       19.20
SRAM Liberty view (clock pins 96.84 mW)        99.22
Top flops and latches (5,110)                  8.01
Top data logic                                 5.31
Top clock tree (leaves 3.92 mW)                6.44
Hold buffers                                   0.51
Total                                          256.69
=============================================  =========

The issue's premise that the top's own logic and clock draw about 119 mW
holds only with the SRAMs' Liberty power in it: the logic and clock of
the top draw 19.8 mW, and the SRAM view's clock pins 96.8 mW. The SRAM
clock pins are charged 1.345 pJ a edge whether their port is used or not,
while the workload enables a read or write port in 25% of the cycles on
average, so gating them is by far the largest measure (72.6 mW). Register
groups that hold in nearly every cycle (3,187 flops after synthesis, Q
under 0.01 toggles a cycle) give 2.7 mW at their Liberty clock-pin energy
alone. The plan's section 13.2 derives the target from these figures.

The ungated build R38 and its sign-off S31 are the reference for every
figure of the release (section 5).

3 Placement
===========

With the 32 SRAM gates in, the top's first global placement diverged
(GPL-0305, an infinite step after the overflow had stalled near 0.38 and
the wirelength had grown thirtyfold). The released netlist had diverged
too, at overflow 0.23 and 0.19, and was reverted by the placer to its
best snapshot. Placing the same netlist once without the eight soft
blockages over the spine bands, a global placement alone, reached the
target overflow of 0.1 at iteration 437 with no divergence. So the global
placer now runs without them, and they come back as hard blockages before
legalization. The check then counted 105 fixed taps and scan port buffers
under them as off their rows, so they are soft again once every cell is
legal (ce5e614).

4 Clock tree
============

The tree stage was developed on the gated netlist of 929a7f3 placed by
the new placement (run R39, a scratch folder). Each version was judged on
the arrival at every register clock pin, on placement parasitics at SS,
against the ungated build R38 at the same stage.

===  ===========================================  ===========  ==========  =======
No.  Gates joined                                 Ungated ps   Gated ps    SRAM ps
===  ===========================================  ===========  ==========  =======
R38  no gates (reference)                         531 to 579   none        603-633
1    own subtree, fed 1 or 2 levels above the     583 to 777   499 to 763  760-910
     nearest leaf, gates ICGx1
2    per cluster of 20, ICGx4 at the nearest      541 to 690   546 to 710  568-710
     leaf's feed net
3    tree with the gated flops, then a gate per   538 to 732   553 to 737  n/a
     leaf and gate (1,035 copies)
4    gates left to the tree builder as macro      549 to 637   533 to 674  596-650
     sinks (``-balance_levels``)
7    tree with the gated flops, then gates per    538 to 601   546 to 609  587-626
     feed net and cluster of 20 (325 copies)
===  ===========================================  ===========  ==========  =======

In versions 1 and 2 the tree was built without the gated flops, so its
nets did not reach their regions, and the gates joined higher up loaded
the upper nets: every flop came 50 to 100 ps later. The SRAM gates as
ICGx1 drove the SRAM clock pins (25 fF each) 160 ps late, and are ICGx4
from version 2 on. In version 4 the tree builder put a buffer below each
gate and balanced the gate's pin, not its flops; with those nets skipped
and the late gates moved up their driver chains, the gated flops reached
719 ps. Version 7 is committed (ce5e614): 86 gates and 325 copies, 93 leaf
buffers removed, the gated flops 12 ps after the ungated ones at the
median. The stage's clock check found 5,602 clock pins clocked, and with
``CTS_FAULT=gate_left_off`` it stopped with 270 pins unclocked (the 19
gates of ``u_cordic.u_gate_adder`` and its 251 flops), exit 1.

5 Builds and sign-off
=====================

R38 is ``make signoff`` of the ungated folded RTL at a57397c, in a fresh
clone with the lane of R37 copied in (its stages equal by content), from
23:49 to 04:45, exit 0. The top's routed repair took two rounds (15 items
and 21 cells, then nothing), against four in R37, and the top reached GDS
at about 02:20. Every project check passed. The lane's sign-off S30 and
the top's S31 ended SIGNOFF PASS (27 and 29 checks). Its figures, the
reference of release 1.2, are below.

================================  ==========================================
Figure                            R38 (S31, flat timing of its make signoff)
================================  ==========================================
Power on the workload             256.66 mW (SRAM view 99.22, flops 8.02,
                                  data logic 5.31, clock 5.96 mW)
Setup at SS                       top +12.9 ps; flat +12.9 ps
Hold                              top +3.1 ps; flat +1.5 ps (FF)
Hold buffers at the top           2,934, 214.1 um2, 4.34% of 4,931.0 um2
Clock skew, top clk_core          65.7 ps (S31); flat 65.0 ps, insertion
                                  481.2 to 546.1 ps at SS
Static IR drop                    1.09%
Mutants                           28 of 30, 16 of 20
================================  ==========================================

The flat hold of +1.5 ps at FF is below release 1.2's target of +3 ps;
the target is the gated build's.

R40 is ``make signoff`` of the gated RTL at ce5e614 in R39's folder, from
02:43. Its global placement converged at overflow 0.0996 with no
divergence. Its tree stage gave 86 gates and 265 copies, removed 78 leaf
buffers, found 5,542 clock pins clocked, and left setup at +13.2 ps on
placement parasitics. It added 2,359 hold buffers at that stage, against
1,885 in R38 (section 7). It was resumed at 32c564b from detailed routing,
which ended with 2 router violations and a repair pass. Its lane sign-off
(S32, 32c564b, the lane of R37 unchanged) gave SIGNOFF PASS with 27 checks
and 14.815 mW. R40 was stopped in the first round of the routed repair,
since R41 had overtaken it.

6 Tests
=======

The clock-gate testbench (``tb/rxfe_gate_tb.v``, an extra bench of the
top's configuration, five runs) drives only the ports. Each of five
broken copies of the RTL (slot 5's gate on slot 6's enable, a register
that lost its write condition, a reset term removed, a STATUS term
removed, a sequencer term of a lane link removed) failed the run aimed at
it, and the RTL of fac57e3 passed every run. The four-state reset bench
checks the enable and gated clock of all 118 gates after reset, and failed
with one enable forced to X.

The first CI run after the gates (929a7f3) failed the mutant check: 25 of
30 and 13 of 20. The prover could not map the host, response and queue
buffers written from per-slot gated clocks (``$mem_v2``), so no survivor
was tried for equivalence. With the buffers as flat vectors (fac57e3) the
check passed again. Record r21 holds the equivalence runs of the eight
survivors of release 1.0.1, all visible at a module or lane port; the
extra benches ``tb/rxfe_mutant_tb.v`` and ``tb/rxfe_lane_mutant_tb.v``
catch top 108 and lane 6 and 110 (top 94 and 113 at lane level only).
The lane 6 check rests on the gating rule that an open gate without a
write condition loads every edge, which the interface specification does
not state for the lane's shadows.

7 Hold buffers and scan order
=============================

R40's tree stage added 2,359 hold buffers (172.0 um2) against R38's 1,885
(137.5 um2), and its global route's FF pass 1,453 cells against 1,044. The
buffers of the tree stage were classed by the pins they finally drive.

=========================  =======  =======
Loads of the buffer        R38      R40
=========================  =======  =======
Scan inputs of flops       468      1,308
Data inputs of flops       32       57
Logic                      1,251    901
SRAM pins                  134      93
Total                      1,885    2,359
=========================  =======  =======

The scan chains are stitched after global placement, before the gates
take their flops. On R40's tree database at FF, scan inputs fed from a
flop on the same leaf had a median hold slack of 20 ps and none under
10 ps, while links between two gates on one feed net had 12.4 ps (445 of
1,480 under 10 ps) and links between feed nets 10.4 ps (282 of 577). The
gated flops were spread over 351 gates and copies, so 3,254 of the 5,101
links joined two leaves.

The tree stage now reorders each run of top flops leaf by leaf
(``scripts/scan_restitch.tcl``, 654a2d8). Applied to R40's tree database
it left 739 links between leaves, and the scan inputs under 10 ps at FF
fell from 1,048 to 261 (negative from 165 to 78). R41 is the gated build
with it, from R40's placement in a copy of R40's folder (654a2d8, then
f15beaf for the routed repair's margin of section 8).

================================  ==============  ==============  ==============
Tree stage and global route       R38 ungated     R40 gated       R41 reordered
================================  ==============  ==============  ==============
Links between leaves              n/a             3,254           739
Hold buffers, tree stage          1,885           2,359           1,453
Hold buffer area, tree stage      137.5 um2       172.0 um2       105.9 um2
Global route FF pass, cells       1,044           1,453           547
Setup after the tree (SS)         +11.2 ps        +13.2 ps        +11.8 ps
Setup after global route (SS)     +5.4 ps         +5.3 ps         +5.1 ps
================================  ==============  ==============  ==============

8 Flat hold
===========

R38's flat timing had two hold endpoints under +3 ps at FF, both lane 1's
response words into ``u_mgmt.rsp_data_q`` (bit 56 at +1.5 ps and bit 40 at
+2.5 ps). The top's sign-off read bit 56 at +9.5 ps, so flat timing read
the lane-launched path 8.0 ps worse than the lane's view, against 5.3 ps
on R35. The routed repair's hold margin for paths launched in a lane went
from 9 to 12 ps (f15beaf).

9 Gated build R41
=================

R41 continued from its global route to the routed repair in R40's folder
copy (``make top-gds`` at f15beaf). Detailed routing ended with no router
violation. The routed repair's rounds are listed below.

=====  =====  ==================================================  =======
Round  Items  Changes                                             Cells
=====  =====  ==================================================  =======
1      143    setup -38.0 ps at SS on extraction (109 endpoints,  83
              ``u_mgmt.in_read_slot``, ``cfg_data``), +10.7 ps
              after 10 resizes; 25 hold buffers; 5 scan-enable
              drivers split into 41 buffers
2      9      9 hold buffers, SRAM write data of ``u_acc0``       9
3      3      3 hold buffers, the same SRAM pins                  3
4      0      none                                                0
=====  =====  ==================================================  =======

The ``u_acc0`` SRAM write-data pins were not in round 1's list, and each
reroute moved a few of them by several picoseconds, so rounds 2 and 3 each
found a handful. Round 4 found nothing, and ``make top-gds`` ended with
exit 0 at 11:37: setup +10.8 ps at SS in the final report, 2,062 hold
buffers (150.3 um2, 3.02% of 4,978.5 um2) against R38's 2,934 (214.1 um2).
No sign-off run, flat timing or final check was made on it.

The sign-off command's power check alone was run on the routed database
of round 1 (``signoff run --only power``, in a scratch folder with the
lane's sign-off S32 beside it). This is not a sign-off run. The SRAM
figures rest on the typical-only SRAM view and the limits' assumed SRAM
power, so every figure below is an estimate.

================================  ==============  ==============
Part                              R38 (S31)       R41 round 1
================================  ==============  ==============
Lanes, 8 x 14.815 mW (S30, S32)   118.52          118.52
SRAMs, 16 x 1.2 mW (limits)       19.20           19.20
SRAM Liberty view                 99.22           26.59
Top cells                         19.72           13.76
Total (``power_mw``)              256.66          178.07
================================  ==============  ==============

The SRAM gates saved 72.63 mW against the derived 72.6 mW, and the
register-group gates with the scan order 5.96 mW against the derived
2.7 mW, whose derivation left out the leaf buffers' share.

10 Mutants of the gated RTL
===========================

The surviving-mutant bench got a run ``update_order`` (cad85bb): all eight
lanes take the same ADC clock, resets and words, so their windows end on
one cycle and the ESTIMATE done bits must rise in lane order, once with the
ADC resets released 8 cycles after the core reset and once 9. Top mutant 6
of release 1.0.1's draw (lane 7's ``phase`` set to 1 at the release) fails
it on the RTL and on the sign-off's mutated netlist, with both seeds. The
copy of the equivalence runs, which mutates the divider of every lane,
passes it, since every window then ends 2 cycles earlier together.

CI at cad85bb (clean clone, empty HOME, exit 0, 09:49 to 10:27) drew 27 of
30 and 18 of 20 on the gated RTL. Survivors 9 (``cfg_data[30]`` held at 1
in ``top_mgmt``, release 1.0.1's top 10) and 28 (``packet_op[2]`` held at 0
in lane 7, release 1.0.1's top 27) are as before. Survivor 14 inverts
``test_mode`` in the test enable of ``u_acc0.u_ram_a``'s read gate, which
then stays open in function mode: the SRAM's read clock runs every cycle
and the function is unchanged, so no port can show it, only the power.
No equivalence run was made of it.

11 Sign-off of R41
==================

``make signoff`` ran on R41's folder copy at ca2cd6f, where the top's
stages were done and only the sign-off, views and project checks ran. The
lane's S33 gave SIGNOFF PASS with 27 checks (lane GDS equal to R37's by
netlist). The top's S34 gave SIGNOFF FAIL on one check, ``electrical``:
six pins over the 320 ps slew limit at SS, up to 330.4 ps at
``_32347_/D``. The table below gives S34's figures with the project
checks of the same run.

================================  ==============  ==============  ==========
Figure                            Target          R41             Source
================================  ==============  ==============  ==========
Power, bench workload             181.3 mW        178.07 mW       S34
                                                  (estimate)
Setup at SS, top                  +4 ps           +5.2 ps         S34
Hold at FF, top                   +3 ps           +3.3 ps         S34
Slew at SS                        320 ps          330.4 ps        S34
Static IR drop                    1.5%            1.44%           S34
                                                  (estimate)
Setup at SS, flat                 +4 ps           -21.7 ps        flat
Hold at FF, flat, func            +3 ps           +3.3 ps         flat
Hold at FF, flat, shift           +3 ps           -1.5 ps         flat
clk_core skew across levels       100 ps          103.6 ps        flat
clk_core skew at the top          80 ps           81.1 ps         clock
                                                                  report
Hold-buffer area at the top       214.1 um2       150.3 um2       final
                                                                  checks
================================  ==============  ==============  ==========

Three causes were found, and each has its fix in the flow.

* The swap ECO took the next faster flavour for every cell on the paths
  of a failing endpoint, clock cells included. On R41 it gave SLVT to 21
  cells of the register tree (the 11 delay buffers, the port clock buffer,
  ``clkbuf_0_clk_regs`` and three subtree buffers) and to one gate copy.
  The top's registers were then clocked 40 ps ahead of R38's (median 464
  against 503 ps at SS in flat timing), while the lanes stayed where they
  were. That made the skew across levels and the flat setup miss on
  ``mgmt_out_ready``, whose input delay the flat run counts from a lane
  sink. The ECO now leaves every cell that drives a clock net alone
  (28e0983). Run on R41's routed database, the ECO then ends at -8.0 ps
  with 120 swaps, against -38.0 ps with 272 swaps before.
* The routed repair printed three logic drivers over 300 ps in every round
  (``_32346_`` AO32x1, ``_32447_`` and ``_32576_`` AO21x1) and left them,
  since only buffers, inverters and scan flops were sized. A logic driver
  now takes the next cell of its function with at least twice the drive
  (28e0983).
* In shift the lane's clk_half registers take the scan clock ahead of the
  divider. The lane's func view, whose clk_half arcs are measured through
  the divider, puts ``stat_prod[11]`` 26 ps later than a shift view does,
  so the routed repair's hold finder, which runs in func, never saw the
  five lane 2 statistic inputs of ``u_acc2`` that flat timing read under
  zero. The repair now also finds hold in shift at FF on lane-launched
  paths, on a shift view of the lane, with 18 ps (80354b9). On R41 the
  shift view read ``u_acc2.prod_in[11]`` at +14.1 ps and flat timing at
  -1.5 ps, and the finder lists 12 inputs from 13.7 to 17.9 ps.

The capture clock of those inputs is slow because of one route:
``clkbuf_5_17__f_clk_regs`` reaches ``clkbuf_leaf_190_clk_regs`` 23 um away
with 60.7 ps of wire delay and 184 ps of slew at FF, where the net's other
loads see a fraction of that. The route was not changed.

12 Build R42
============

R42 is ``make signoff`` in a fresh clone with an empty build folder. It
started at ca2cd6f and built the lane, its sign-off (SIGNOFF PASS, 26
checks, the lock check not applicable because the clone had no lock
beside it) and the top up to detailed routing. The top's routed database
has the same checksum as R41's. The run was stopped in the top's swap ECO
and started again at 80354b9, where the lane's swap ECO, its views and the
top's swap ECO and routed repair ran again by content. Its lane sign-off
gave SIGNOFF PASS with 27 checks, the lock check included. The swap ECO
ended at -8.0 ps with 120 swaps and no clock cell. The routed repair's
rounds are listed below.

=====  =====  ==================================================  =======
Round  Items  Changes                                             Cells
=====  =====  ==================================================  =======
1      92     setup -8.0 ps at SS on extraction, +10.3 ps after   122
              10 resizes; 64 hold buffers (41 func, 23 from the
              shift finder on ``u_acc2``'s lane 2 inputs); 6
              slew drivers sized (5 logic cells, R41's three
              among them), 41 split buffers
2      31     31 hold buffers (16 shift, 15 func)                 31
3      2      2 hold buffers                                      2
4      0      none                                                0
=====  =====  ==================================================  =======

R42 reached GDS at 17:26 with setup +10.5 ps at SS in the flow's final
report. The session that ran it ended during the top's sign-off, and the
rest of the ``signoff`` recipe (the views were already written) ran again
in the same folder at 43315f6, whose changes since 80354b9 touch only
records, the equivalence runs and the pending list: the top's sign-off
with ``make -k project-checks`` beside it. Section 14 gives the results.

13 Surviving mutants
====================

Record r23 gives equivalence and property runs of the three survivors of
CI's top draw at cad85bb. Top 27 and top 10 of release 1.0.1 (survivors 28
and 9) are proven to reach no port of the top, since every header that a
lane takes has op 1 to 3 and no header ever waits on a link. Survivor 14
inverts ``test_mode`` in the net that enables all 118 top gates, and it is
proven invisible for the 32 SRAM gates. Of the 86 register-group gates
that it also opens, the runs of top_mgmt, top_seq and top_cordic are
proven under read windows taken from the neighbouring units' RTL, and the
run of top_est is proven with invariants that relate the registers of its
two sides.

14 Sign-off of R42
==================

The top's S36 gave SIGNOFF PASS with 29 checks, the lane's S35 (section
12) SIGNOFF PASS with 27, and the lane's release run S37 SIGNOFF PASS with
28, nothing open. Two project checks failed: the top's clock report and,
against the +3 ps target, flat hold in shift at FF. The table below gives
R42's figures with R41's.

================================  ==============  ==============  ==============  ==========
Figure                            Target          R41             R42             Source
================================  ==============  ==============  ==============  ==========
Power, bench workload             181.3 mW        178.07 mW       178.03 mW       S34, S36
                                                  (estimate)      (estimate)
Setup at SS, top                  +4 ps           +5.2 ps         +5.8 ps         S34, S36
Hold at FF, top                   +3 ps           +3.3 ps         +3.2 ps         S34, S36
Slew at SS                        320 ps          330.4 ps        passed          S34, S36
Static IR drop                    1.5%            1.44%           1.44%           S34, S36
                                                  (estimate)      (estimate)
Setup at SS, flat                 +4 ps           -21.7 ps        +10.5 ps        flat
Hold at FF, flat, func            +3 ps           +3.3 ps         +3.2 ps         flat
Hold at FF, flat, shift           +3 ps           -1.5 ps         +2.1 ps         flat
clk_core skew across levels       100 ps          103.6 ps        87.0 ps         flat
clk_core skew at the top          80 ps           81.1 ps         87.0 ps         clock
                                                                                  report
Hold-buffer area at the top       214.1 um2       150.3 um2       154.7 um2       final
                                                                                  checks
================================  ==============  ==============  ==============  ==========

Both misses have a cause in the flow, and each has its fix.

* Flat hold in shift. The worst endpoints are the lane 2 statistic inputs
  of ``u_acc2`` again: ``prod_in[22]`` +2.1 ps, ``lag_in[1]`` +2.9 ps, every
  other endpoint at +3.2 ps or more. The routed repair's shift finder read
  them on the lane's shift view at +18.0 and +18.2 ps, just above its
  18 ps margin. On the view the lane's arc from ``clk_core`` to
  ``stat_prod[22]`` is 188.6 ps after the early derate, while flat timing
  takes 172.3 ps from the lane's clock pin to the same port, so the view
  reads these paths 15.2 to 16.0 ps kinder than flat timing (the 20 worst
  flat paths compared with the view on R42's final database). The 18 ps
  margin had been set from R41's single gap of 15.6 ps and left 2.4 ps,
  short of the target. The finder now keeps 20 ps (e3866a4).
* Skew at the top. The top's own sinks spread from 482.3 ps
  (``clkbuf_leaf_30_clk_regs``, 8 sinks) to 569.3 ps
  (``scan_lockup_3_lane`` on ``clkbuf_leaf_213_clk_regs``) at SS. On the
  placement estimate of clock wires the same routed database reads 70.4 ps
  (495.2 to 565.6 ps), and after the tree stage 68.6 ps. Extraction moves
  single leaves from 24 ps earlier (``clkbuf_leaf_39``) to 30 ps later
  (``clkbuf_leaf_190``, the slow route of section 11) than the estimate, and
  the tree, which is balanced on the estimate, cannot see it. The routed
  repair now reads clk_core skew at SS on each round's extraction and,
  above 75 ps, gives the cell that drives each sink earlier than the
  latest less 75 ps the next slower flavour, and the cell that drives each
  sink later than the earliest plus 75 ps the next faster one (99f45dc).
  Flavours share footprints and pins, so nothing is routed again. On R42's
  final database the finder lists 22 cells (17 to the R flavour, 5 to
  SLVT), and the clock report on that database with R42's parasitics gives
  74.8 ps (489.2 to 564.0 ps).

In S36 the clocks check read the port-register skew of clk_core at FF as
41.5 ps against its 44.4 ps limit, at ``u_mgmt.rsp_data_q[79]``, whose gate
copy ``u_mgmt.u_gate_rsp_link[2].u_icg_copy_148`` is one of the five cells
that the skew repair makes faster.

R43, ``make signoff`` in a copy of R42's folder at e3866a4, was stopped in
its first repair round once the skew miss was found. R44 is the same
folder at 99f45dc with both fixes, where only the top's swap ECO, routed
repair and later stages run again.

15 Build R44
============

R44 ran ``make signoff`` at 99f45dc in R43's folder, a copy of R42's, from
19:52. The lane and the top up to detailed routing were up to date by
content, and the lane's sign-off ran again beside the top's stages and
gave SIGNOFF PASS with 27 checks. The swap ECO ended at -8.0 ps with 120
swaps, as in R42. The routed repair's rounds are listed below.

=====  =====  ==================================================  =======
Round  Items  Changes                                             Cells
=====  =====  ==================================================  =======
1      118    22 clock cells to another flavour for skew (17 to   126
              R, 5 to SLVT), setup -8.1 ps at SS, +10.3 ps after
              10 resizes; 68 hold buffers (41 func, 27 from the
              shift finder); 6 slew drivers sized, 41 split
              buffers
2      30     30 hold buffers (19 shift, 11 func); skew 74.8 ps   30
3      3      3 hold buffers                                      3
4      0      none                                                0
=====  =====  ==================================================  =======

The wall times of these stages, with the lane's sign-off and a CI run
beside them for most of round 1, are shown below.

==============================  ===============  ========
Stage                           From the logs    Minutes
==============================  ===============  ========
Swap ECO                        19:51 to 19:53   2
Round 1, find and repair        19:53 to 19:59   6
Round 1, route, two attempts    19:59 to 21:22   83
Round 2, find, repair, route    21:22 to 21:44   22
Round 3, find, repair, route    21:44 to 22:07   23
Round 4, find                   22:07 to 22:12   5
Final report and GDS            22:12 to 22:15   3
==============================  ===============  ========

The first route of round 1 left one short between ``eq6_data[33]`` and
VSS on M4 at the east edge, a net that the round had not touched. The
second attempt routed that net again and ended clean. R44 reached GDS at
22:14 with setup +10.5 ps at SS in the flow's final report and 4,983.3
um2 of cells.

``make signoff`` ended with exit 0 at 23:46. Its lane sign-off S38 gave
SIGNOFF PASS with 27 checks, its top sign-off S40 SIGNOFF PASS with 29,
and every project check passed. The lane's release run S39 ran in the same
folder after S38 and gave SIGNOFF PASS with 28 checks, nothing open. The
table below gives R44's figures against the targets with R42's.

================================  ==============  ==============  ==============  ==========
Figure                            Target          R42             R44             Source
================================  ==============  ==============  ==============  ==========
Power, bench workload             181.3 mW        178.03 mW       178.04 mW       S36, S40
                                                  (estimate)      (estimate)
Setup at SS, top                  +4 ps           +5.8 ps         +6.8 ps         S36, S40
Hold at FF, top                   +3 ps           +3.2 ps         +3.2 ps         S36, S40
                                                                  (estimate)
Static IR drop, VDD               1.5%            1.44%           1.44%           S36, S40
                                                  (estimate)      (estimate)
Port-register skew at FF          44.4 ps         41.5 ps         37.3 ps         S36, S40
Setup at SS, flat                 +4 ps           +10.5 ps        +10.5 ps        flat
Hold at FF, flat, func            +3 ps           +3.2 ps         +3.2 ps         flat
Hold at FF, flat, shift           +3 ps           +2.1 ps         +3.2 ps         flat
clk_core skew across levels       100 ps          87.0 ps         74.8 ps         flat
clk_core skew at the top          80 ps           87.0 ps         74.8 ps         clock
                                                                                  report
Hold-buffer area at the top       214.1 um2       154.7 um2       155.0 um2       final
                                                                                  checks
================================  ==============  ==============  ==============  ==========

The worst top hold at FF lies on an SRAM write-data pin
(``u_acc6.write_first`` to ``u_acc6.u_ram_b.u_mem/wdata_in[15]``), so it
rests on the typical-only SRAM view and is an estimate. The worst flat hold
in shift, +3.2 ps, lies on the same SRAM pin, and the worst of the lane 2
statistic inputs of ``u_acc2`` among the 20 worst flat paths is
``prod_in[24]`` at +5.6 ps. S40's mutants are those of S36 (27 of 30 and 18 of 20,
survivors 9, 14 and 28 and control 94 and 96, all with runs in record
r23).

The top's release run S41 ran after S40 in the same folder, whose
``runs/signoff.csv`` then held S40's figures, and gave SIGNOFF PASS with
30 checks, nothing open, the record compared. With the lane's S39, both
levels of release 1.2 are signed off on R44 at 99f45dc.
