.. ============================================================================
.. r19_release_101.rst
.. Routed repair route, release 1.0.1 and the ECO on its top
.. ============================================================================

==================================================
Routed Repair Route, Release 1.0.1 and the ECO
==================================================

1 Route of the routed repair
============================

Record r17 left release 1.0.1 at R33's top, whose routed repair stopped in
detailed routing with DRT-1231 on ``u_est.ymax[4]/SE``. The cause was a
wire that the main route had cut without extension on a gcell line inside
the pin (net7053). The repair's apply part now also routes again every net
whose wire ends so inside one of its own pins (commit 738146c). The
detailed route moved into a part of its own, run by
``flow/eco_repair_route.sh``, which routes the round's pre-route database
and, when the router stops with DRT-1231 or DRT-0206, destroys the wires of
the pins and nets that the router names and routes again from the same
database. A route that ends with violations writes its database, and the
next attempt routes the nets that the violations name again from it; the
fourth attempt destroys every signal wire and keeps the guides (aec30e7).
The parsing of the two stops was tried on the logs of R33's scratch
reproduction (``pin u_est.ymax\[4\]$_DFFE_PP_/SE`` and ``net eq1_data[19]``).
In R34 and R35 the first attempt routed clean; the retry after a stop ran
in R36 (section 3). The route from a database with violations has not run
on this design.

R34 continued R33's folder with these commits: the swap stage ran again
(the same 51 cells), and the first round of the repair found the same 21
items and listed four nets cut on a gcell line::

    5_3_eco_repair: net7053 is cut on a gcell line at u_est.ymax\[4\]$_DFFE_PP_/SE at (179.550 93.645), routed again
    5_3_eco_repair: 69 cells added, 121 nets routed again

The route passed the point where R33 had stopped. DRT-0206 on
``eq1_data[19]``, which the scratch copy of record r17 met after routing
only net7053 again at 4 threads, did not occur. The violations fell to 44
by the router's iteration 5 and stayed there through iteration 7; its
first stubborn-tile iteration (15 minutes) removed all of them::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
        Completing 100% with 0 violations.

The route took 42 minutes on the shared machine. A second round found
nothing, and the finish stage read +0.1 ps of setup and +27.8 ps of hold
at SS on the flow's extraction. The worst path runs from
``u_acc2.write_forward`` to ``u_acc2.u_ram_b.u_mem/wdata_in[36]``, where
the repair's hold buffer ``hold_eco_010055`` (BUFx2, 44.8 ps at SS) fixed
-7.6 ps of hold at FF. The SRAM's timing rests on its typical-only view,
so these figures are estimates.

2 Release 1.0.1 from an empty folder
====================================

R35 is ``make signoff`` in a fresh clone of aec30e7, with ``build/`` linked
to an empty folder and the default of 4 threads (12 for the top's main
detailed route, 8 for the lane's and for the routed repair). It started at
09:27. Each stage ran once. The lane's databases, netlists, DEF and GDS
came out equal to R33's, and so to R23's, and the top's final DEF and
netlist are byte for byte those of R34. Wall times by level and stage,
from the stage logs, on a machine shared with R34 and the ECO:

=====================================  ==========  ==========
Stage                                  Lane        Top
=====================================  ==========  ==========
Synthesis                              2 min       2 min
Floorplan, power grid, placement       7 min       17 min
Clock tree and hold at three corners   1 min       7 min
Global route and hold at three corners 8 min       23 min
Detailed route                         16 min      36 min
Swap ECO                               1 min       2 min
Routed repair (two rounds)             n/a         48 min
Finish and GDS                         1 min       2 min
Level total                            36 min      2 h 17 min
=====================================  ==========  ==========

The lane's views took 3 minutes before the top began. The top's routed
repair found the same 21 items as R33 and R34, added 69 cells, routed 121
nets again (four of them cut on a gcell line) and routed clean at the
first attempt; its second round found nothing.

3 Sign-off runs and project checks of R35
=========================================

``make signoff`` ran the lane's sign-off beside the top's build and the
top's sign-off beside the project checks. The release runs were started by
hand in the same clone, with the locked limits beside it:

====  =====================================  =========  ==========================================
Run   Command                                Level      Verdict
====  =====================================  =========  ==========================================
S16   ``make signoff``                       lane       SIGNOFF PASS, 27 passed
S17   ``signoff run ... --release``          lane       SIGNOFF PASS, 28 passed, nothing open
S18   ``make signoff``                       top        SIGNOFF PASS, 29 passed
S19   ``signoff run ... --release``          top        SIGNOFF FAIL, 29 passed, record failed
====  =====================================  =========  ==========================================

S16 and S17 give the figures of S11 (setup +18.6 ps, hold +5.7 ps, die
6,533 um2, 14.81 mW, IR drop 0.44%). S18, with lane views that carry the
pin limits, passed electrical with 13 of 13 items and gave setup +0.07 ps
at SS, hold +3.2 ps, die 84,520 um2, 256.65 mW (estimate) and wire length
410,970 um. S19 started beside S18, before S18 had written release 1.0.1's
figures to ``signoff.csv``, so its record check compared them with release
1.0's::

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 4.1097e+05, recorded as 3.978e+05 (within 7.96e+03)

Every other check of S19 passed. It was not run again, since release 1.0.1
failed in the project checks below.

The project checks passed (four-state reset, scan shift of both levels,
final-database checks with hold buffers at 4.26% of the top's cell area,
clock reports, ADC window, hold table, views and their planted faults)
except flat timing, which missed hold at FF in both modes::

    func   FF          ports         156.1         -1.8           0.0        0/7     53,301        0      707    FAIL
    shift  FF           pins         865.2         -1.8           0.0        0/7     53,397        0      506    FAIL

The seven endpoints are ``eq3_data`` registers of the top fed by lane 3's
``eq_data`` outputs (worst ``eq3_data[3]``, -1.77 ps). With the lane views
the top reads +3.56 ps on the same path, so flat timing reads it 5.3 ps
worse, and the routed repair's hold finder, which acts below 3 ps, left
it. Release 1.0 had +5.1 ps flat; the floorplan's band blockages and the
new repair moved these registers and their routes. ``make signoff`` ended
with an error after 4 h 33 min (09:27 to 14:01), so release 1.0.1 is not
signed off and not tagged.

The repair's hold finder now keeps 9 ps at FF on paths that start at a
lane pin and 3 ps elsewhere (4aec40d); on R35's top that selects 22
endpoints, all ``eq3_data`` but one ``u_mgmt.rsp_data_q`` input. R36
rebuilt the top's swap stage and routed repair from R34's route with this
commit. Its first round found 46 items, added 94 cells (33 hold buffers)
and routed 171 nets again. The route's first attempt stopped at the end
of the router's iteration 5 on the net of record r17's scratch copy::

    INSTTERM: (INST/CELL/TERM/NET) port_buffer_eq1_data_19 BUFx4f_ASAP7_75t_R Y eq1_data[19]
    [ERROR DRT-0206] checkConnectivity error.
    5_3_eco_repair: round 1 attempt 1: the router stopped on net eq1_data[19]
    5_3_eco_repair: eq1_data[19] routed again after the router stopped on net eq1_data[19]
    5_3_eco_repair: round 1 routed at attempt 2

So the retry of ``flow/eco_repair_route.sh`` has now run once on this
design, and routed clean. The second round found seven more lane-fed
``eq3_data`` endpoints between 7.2 and 8.9 ps and one scan input at
2.9 ps, and its route was still running when this record was written; R36
has no finish stage, flat timing or sign-off yet.

4 The release 1.1 ECO on release 1.0.1's top
============================================

The ECO ran in R34's folder, whose top equals R35's, at commits f8c009d
and d21c86e (``make eco1-gds``). The first repair round stopped once with
RSZ-0074 (``found route to 1 pins, expected 12`` on ``_00113_``, a net
whose global routes loaded from the routed database reached only one
pin); buffering in ``repair_timing`` builds its trees from those routes,
so the second round now only sizes cells (d21c86e).

=================================  ============  ============  ============
Figure                             Start         Round 1       Round 2 and
                                                               routed repair
=================================  ============  ============  ============
Setup at SS, extracted             +0.1 ps       -38.0 ps      +10.3 ps
Hold at SS, extracted              +27.8 ps      +26.7 ps      +26.8 ps
Hold at FF, extracted              n/a           +2.4 ps       +2.5 ps
Cone cells copied                                301
Cells added                                      315           3
Released cells removed                           239           0
Cells resized                                    20            46
Nets routed again                                731           135 and 5
Router violations                                0             0
=================================  ============  ============  ============

The start's +0.1 ps is the finish stage's figure of R35; the first
round's placement repair (10 ps margin) also resized ``place6538`` on the
released worst path, which is why the ECO ends above the start. The nine
flops went into chain 3 (327 flops), with their own chain report. The
routed repair of the released flow found one hold endpoint at FF
(``u_mgmt.in_data_q[28]``, +2.5 ps), added its delay buffer and routed
clean. ``scripts/eco_frozen.py`` wrote the frozen table from the ECO's
start and final databases: 239 removed cells, 10 resized cells placed
again, 9 added registers, no unchanged cell moved. The ECO's sign-off
(``signoff/rxfe_top_eco1.toml``, from the patched copy of the tree, run
S20 at 40bfe40) passed frozen (249 placement changes and 9 clock-tree
changes allowed by the table, and nothing else changed), equiv against the
patched synthesis, rtl against the patched RTL, slack (42 of 42),
electrical, lvs, drc, grid, ir, power, clocks, crossings, coverage and the
patched bench (24 of 24). It failed gatesim: the new ``control`` and
``lane_manual`` runs from random initial states (seeds 2 and 3) printed
over 50 MB, because the bench patch left ``queue_count`` uncleared until
the first queue was read. The patch now clears it (22ea421, the RTL bench
passed 24 of 24 with it); gatesim was not run again. S20 ended SIGNOFF
FAIL with 27 checks passed (setup +10.3 ps, hold +3.2 ps, mutants passed).
Besides gatesim, three checks failed: goals, since the frozen figure
``cells_moved`` (10) counts the resized cells that the ECO placed again,
against the plan's goal of 0 for unchanged cells, while cells added,
removed and resized met theirs; levels, because no sign-off run of the
lane lies in the patched copy's build folder; and record, because
``signoff.csv`` has no row for ``rxfe_top_eco1`` yet (a first run with
``--record`` writes it). Its power figure (138.17 mW against the
release's 256.65 mW) was not examined. The ECO's scan shift on its
own chain report passed (chain 3, 1,629 cells from ``scan_in[3]``), as did
the four-state reset simulation of the patched RTL and the final-database
checks of the ECO'd top; its flat timing was not run.

5 Not done
==========

- Release 1.0.1 is not signed off: flat hold at FF -1.8 ps (section 3).
  The fix is committed but not yet built, and there is no tag ``v1.0.1``.
- The top's release run S19 failed only its record check and was not
  run again.
- The integration notes still carry release 1.0's figures; the top's
  hand-off views of R35 (with pin limits) were written and checked by
  ``make signoff`` but their figures were not copied into them.
- Release 1.1: the ECO's gatesim after the bench fix, its flat timing,
  its views and the release are not done. The ECO ran on a top that
  changes with the hold fix, so it must run again on that top, with a
  frozen table written again.
