.. ============================================================================
.. r17_pin_limits_release.rst
.. Pin limits, surviving mutants and release 1.0.1
.. ============================================================================

===============================================
Pin Limits, Surviving Mutants and Release 1.0.1
===============================================

1 Pin limits in the views
=========================

The Liberty views written by ``write_timing_model`` carried no
``max_transition`` on any input pin and no ``max_capacitance`` on any
output pin, so the top's sign-off judged no slew at the eight lanes'
inputs and a chip's timer would judge none at ``rxfe_top``'s pins. The view
writers of both levels (``flow/top/lane_views.tcl`` for the lane,
``flow/views/top_views.tcl`` for the top) now source
``flow/views/pin_limits.tcl`` after ``write_timing_model``. For every input
it finds by bisection the largest slew at the pin for which every cell input
on the pin's net stays within its Liberty limit, and for every output the
largest outside load for which the driving cell and its net stay within
their slew and load limits, on the level's parasitics at the view's corner.
The derivation and the figures are in the integration notes, section 9.

On the lane of R23, the first run (about 40 s a corner) gave these limits:

==============================  ==========  ==========  ==========
Pins                            SS          TT          FF
==============================  ==========  ==========  ==========
data and control inputs         319 ps      319 ps      319 ps
``clk_core``                    275 ps      273 ps      271 ps
``cfg_data[19:12]`` (not read)  320 ps      320 ps      320 ps
outputs (BUFx2 LVT)             54.6 fF     84.8 fF     93.1 fF
==============================  ==========  ==========  ==========

``signoff run signoff/rxfe_top.toml --only electrical`` on the routed top
of R28, with a scratch copy of the configuration that named these views,
passed (``SIGNOFF PARTIAL ... 1 passed``), so R28 broke none of the new
limits. The routed repair's own finder, whose threshold is 300 ps, found
no lane pin either.

2 Register drivers in the routed repair
=======================================

The routed repair left four ``u_mgmt.rsp_data_q`` flops of R28 at 304 to
311 ps of slew at SS (SDFHx1 into far loads), since it left every register
driver alone. The repair's finder now takes a scan flop over 300 ps, and
the repair gives it the next SDFH size of at least twice the drive, with
no buffer behind it. On a copy of R28's routed database one round found
the four flops and made each an SDFHx2 (all four from SDFHx1_ASAP7_75t_L),
routed with no violation, in 620 s.

3 Surviving mutants
===================

The netlist that the mutant check simulates (``mutated.v`` in each run's
mutants folder) makes each mutant an XOR with one bit of a select word.
Reading it gave the real change of each survivor of record r15:

======== ==========================================  ==========================================
Mutant   Change as simulated                          Test that now catches it
======== ==========================================  ==========================================
top 30   lane 0 ``capture_i[1]`` inverted at the      top bench ``test_mode``: lane 0's window
         register output, which also feeds its own    in test mode must be rejected by rule 1
         hold mux
lane 97  ``capture_first`` inverted the same way      top bench ``test_mode``: lanes 1 to 7 must
                                                      be rejected by rule 2; lane bench checks
                                                      the flags of 72 test-mode products
lane 21  write enable of the reset clear of I         top bench ``adc_ppm``: a set with every
         ``history[2]`` inverted, so it clears on     tap non-zero is committed before the
         every idle cycle and never in reset          drift rounds
lane 107 ``words_left[3]`` flips on every cycle       lane bench (extra): reads with
         with ``rsp_valid`` high and ``rsp_ready``     ``rsp_ready`` low one cycle in three
         low
======== ==========================================  ==========================================

For 30 and 97, the hand-made copies of r15 inverted only the reader. The
mutant also inverts the register's hold input, so a held bit flips on every
clk_core edge. In functional RTL simulation the clk_half registers sample
after the clk_core update, when the bit has flipped back, so no port
changed. In test mode clk_half is clk_core and the inverted bit is seen.
The top ties ``rsp_ready`` high at every lane, so mutant 107 is seen only
at the lane's own ports, by the extra lane bench, which does not count at a
release. Each check failed on its mutant and passed on the design, in
scratch builds of the mutated netlists.

===========================  ===========  ===========  ======================
Draw                         Before       After        Survivors after
===========================  ===========  ===========  ======================
Top, all modules             26 of 30     27 of 30     6, 10, 27
Top, control logic           17 of 20     17 of 20     94, 108, 113
Lane, with the lane bench    28 of 30     29 of 30     6
Lane, control, lane bench    17 of 20     19 of 20     110
Lane, top bench alone        26 of 30     29 of 30     6
Lane, control, top bench     17 of 20     18 of 20     107, 110
===========================  ===========  ===========  ======================

These come from ``--only mutants`` runs on the working copy that became
commit b9fdd8d (top 1,758 s, lane 844 s), with ``--only gatesim`` passing
at both levels. Lane mutants 110 and 6 were not looked at.

4 Builds from an empty folder
=============================

Each build below ran ``make`` in a fresh clone of the commit named, with
``build/`` linked to an empty folder and the default of 4 threads (12 for
the top's detailed route, 8 for the lane's and for the routed repair).

R30, ``make signoff`` at 506d771 (02:49 to 04:04). The lane came out
equal to R23 (netlists, DEF and synthesis netlist byte for byte) after 32
minutes. The top stopped in global routing::

    M2   768535   171602   22.33%   1 / 0 / 5
    M4   716239   146708   20.48%   1 / 0 / 8
    M6   642547   170369   26.51%   1 / 0 / 5
    [ERROR GRT-0116] Global routing finished with congestion.

All 17 overflowing g-cells lay in one column at x 240 um, y 96 to 117 um,
in the 22 um band of the spine between ``u_acc2.u_ram_b`` and
``u_acc6.u_ram_b``, where the east-west buses pass between two SRAMs. The
placer had put 499 cells (69 um2) into that band, against 497 in R28,
whose route had passed with the same demand, so R28 had no margin there
either. The floorplan now puts a soft placement blockage over each of the
eight such bands (commit 1eb70f0). That commit also gave the bands a
global-routing region adjustment of a tenth, which multiplied the
horizontal resources of M2 to M4 about sixfold (GRT reported -494% of
reduction) and left 4,290 tracks of overflow across the die (R31, the top
rebuilt from an empty top folder at b9fdd8d); it was taken out again
(f58cc22). With the blockages alone the first global route had no
overflow, but the FF hold pass, which routes the repaired placement again,
stopped with GRT-0116 (R32, at f58cc22). The top's rows hold cells on 6%
of the core, so its global routes now hold back a fifth of M2 to M5 for
pin access instead of a quarter (3ef4f1f), and with that every global
route of the top passed with no overflow.

R33, the release build, started with ``make signoff`` at f58cc22 on an
empty folder at 04:43. At 05:11, while the lane was in detailed routing,
the clone moved to 3ef4f1f, which changes only the top's branch of
``flow/grt.tcl`` and ``flow/grt_hold.tcl``; the lane's global route then
ran again by content and gave the same database, so nothing after it ran
again. At 06:57 the run was stopped in the top's first round of routed
repair, because the swap stage had left +2.4 ps at SS and the stages after
it had taken 2.6 ps on R28. The swap margin of the top went from 3 to 8 ps
(665600e and 3c9c6b5; the first of the two also raised the lane's margin,
and its run was stopped 20 s in, before it wrote a database). ``make
signoff`` then ran again in the same folder at 3c9c6b5: the lane's swap
stage ran again by content and wrote the same database, and the top was
rebuilt from its swap stage, which now left +4.4 ps at SS with 51 cells
swapped (18 before).

The first round of the routed repair then found 21 items (8 hold
endpoints, among them three SRAM write-data pins of ``u_acc2.u_ram_b`` at
-7.6 to -4.4 ps and ``u_lane4/scan_in[1]`` at -3.7 ps at FF, and 13 slew
drivers, five of them SDFHx1 flops of ``u_mgmt.rsp_data_q`` and
``u_acc0``/``u_acc1.prod_in``). It made the five flops SDFHx2, split three
scan-enable wires into 32 groups and added 8 hold buffers, but its
detailed route stopped::

    [ERROR DRT-1231] Pin u_est.ymax\[4\]$_DFFE_PP_/SE does not have access point
    Error: eco_repair.tcl, 386 DRT-1231

A first guess, that a split buffer beside the flop had taken its access
points, led to commit 1c80efb, which routed again the signal nets of
every cell within a micron and a row of a changed cell (1,814 nets
instead of 117). A fourth invocation at 1c80efb stopped on the same pin.
The failing round was then reproduced on a scratch copy of its database,
up to ``global_route -end_incremental`` and a plain ``detailed_route``,
which stopped at the same point with the same violation counts. The flop
(SDFHx1, MX, at 179.334, 93.420 um) is unchanged, no new or resized cell
lies within 40 um of it, and its SE net (net7053, 68 loads from the BUFx24
wire7054) was not among the touched nets. The main route had left that
net's M2 wire cut without extension at x = 179.550 um, 5 nm inside the
pin's M2 bar::

    NEW M2 ( 178425 93645 ) ( 179550 * 0 )

The gcells are 0.570 um wide and the router's first iteration works in
boxes seven gcells wide, so x = 179.550 um is a box edge. The box on the
left takes the pin from the wire's end but holds none of its access
points (all at x 179.559 um or more), and stops. The repair's route is the
first route of the whole database since the main route, so it is the
first to meet this. Over the die, four nets end so on a gcell line inside
one of their pins (net7053, _02710_, _03863_, net9298). The neighbour
rip-up was taken out again. On the scratch copy, routing net7053 again
removed the DRT-1231, but the router then stopped in iteration 5 (163
violations left) with ``[ERROR DRT-0206] checkConnectivity error`` on
``port_buffer_eq1_data_19/Y`` (net ``eq1_data[19]``, ``1 pin not
visited``), a net that the repair had not touched. That was not examined,
and the fix is not yet in the flow. R33 has no routed top past the swap stage,
and release 1.0.1 was not signed off in this record.

5 Sign-off runs
===============

The lane's sign-off runs read the lane of R33, which equals R23:

====  ===================================  ==========  ======================================
Run   Command                              Commit      Verdict
====  ===================================  ==========  ======================================
S13   ``make signoff`` (first invocation)  3ef4f1f     SIGNOFF PASS, 26 passed; lock N/A
S15   ``signoff run ... --release``        3ef4f1f     SIGNOFF PASS, 28 passed, nothing open
====  ===================================  ==========  ======================================

S13 ran from the clone, where the locked limits are not beside the
checkout, so its lock check had nothing to compare. S15 ran with them
(``PASS lock 2 of 2``) and passed its record check against the figures
that S13 wrote. Its figures equal those of S11 on R23: setup +18.6 ps and
hold +5.7 ps, die 6,533 um2, 14.81 mW, IR drop 0.44%, clock-pin slew
23.2 ps, coverage 99.35% and 99.45% (top bench alone), mutants 29 of 30
and 18 of 20 in control logic (the lane bench is an extra bench and does
not count at a release; it gives 29 of 30 and 19 of 20). No top sign-off
run was made on R33.

6 Not done
==========

- Release 1.0.1 is not signed off, and there is no tag ``v1.0.1``. The
  top of R33 stops in the routed repair with DRT-1231, and neither
  ``make signoff`` past that point nor the top's release run was made. The
  next step is to route again, in the repair, every net whose wire ends
  without extension on a gcell line inside one of its own pins, and to
  build and sign off the top.
- The top's views with pin limits were written only in scratch sessions on
  R28 (section 1), and the top was not signed off with them.
- The build of R33 ran in four invocations at four commits, not as one
  ``make signoff``.

