.. ============================================================================
.. r24_target_once.rst
.. TARGET taken once for each estimate, build R45
.. ============================================================================

=============================================
TARGET Taken Once for Each Estimate, Build R45
=============================================

1 Fault
=======

Release 1.2's ``top_cordic`` formed the divider's numerator from the live
``target`` input and loaded it at the end of each of the two square-root
phases, once for t1 and once for t2, 54 cycles apart. A TARGET write that
took effect between the two loads gave a whitening matrix whose two
eigen-directions were scaled to different targets. FLAT_FLOOR (``top_est``,
first cycle of DIVIDE) and EIG_FLOOR (``top_cordic``, CHECK) were each read
in one cycle of an estimate, and the window code comes with the lane's sums.

2 Fix
=====

``top_cordic`` loads ``target_held`` (10 flops on the adder's gated clock)
with TARGET in the cycle of ``start``, together with the sums, and the
numerator takes ``target_held`` (c90dd8a). Every value that one estimate
uses is now taken once. The interface specification gives the rule in its
table of section 8 (9b12fdc).

Synthesis of the top at c90dd8a gave 5,113 flops, among them the 10 of
``u_cordic.target_held``. The scan swap report reads 5,111 swapped and 0
kept.

3 Testbench run
===============

The top's extra bench ``rxfe_mutant_tb`` has a test ``target_write``
(1b32708) with three runs. All eight lanes take the same clock, resets and
words, with correlated I and Q of unequal power, so every lane has the same
sums in a round and the lanes are estimated one after another. TARGET is
100 at each window end and is written to 180 at an offset that moves by 18
cycles a round. The three runs start 331 cycles apart, so together they
step over one 325-cycle estimate in 6-cycle steps, 19 checked rounds each.
Every lane's WHITEN_ACTIVE must equal lane 0's or lane 7's, lane 0's and
lane 7's must differ, the change must come once in lane order, and lane
7's matrix must be lane 0's scaled by 180/100 within 3 LSB.

The table below gives the runs under the sign-off's coverage check, on the
mended RTL and on a copy with release 1.2's ``top_cordic.v`` (49ef4a9).

=====  ==========  ===========  ==============  ====================
Seed   Offsets     Mended RTL   Release 1.2     Mixed matrices seen
=====  ==========  ===========  ==============  ====================
5      700-1024    BENCH PASS   BENCH FAIL      3 of 19 (lane 2)
6      1031-1355   BENCH PASS   BENCH FAIL      3 of 19 (lane 3)
7      1362-1686   BENCH PASS   BENCH FAIL      3 of 19 (lane 4)
=====  ==========  ===========  ==============  ====================

One of the failures on release 1.2's RTL (seed 5, round 5, offset 772):

    ERROR cycle 81613: round 5 offset 772 (lanes ooxnnnnn): lane 2 holds
    (214 -120 -120 385), neither lane 0's nor lane 7's

Lane 0 held (172 -39 -39 228) and lane 7 (310 -71 -71 411). Each run takes
3 to 4 s. The main bench is locked and unchanged, and passed 24 of 24 on
the mended RTL (``make sim-top``).

The weaknesses of the test are these. The offsets were chosen by probing
the simulation, so a change of the sequencer's or the CORDIC's timing can
move the sweep off the 54 cycles between the two loads, and the test would
then pass without catching the fault. Only TARGET is written, only from
100 to 180, and FLAT_FLOOR and EIG_FLOOR are not written during an
estimate. A window of fewer than about 6 cycles can fall between two
steps.

4 Mutants and equivalence runs
==============================

The top's mutant check on the mended RTL, before ``target_write`` was
added, drew the same survivors as release 1.2's S40: 9, 14 and 28 of all
mutants and 94 and 96 of the control draw. The sign-off now names control
survivor 96 after ``top_cordic.v:290``. ``scripts/mutant_equiv.sh``
takes top_cordic's new line numbers (9d12310) and gave, with two jobs:

    EQUIV control 96 PROVEN top_cordic, every input free: PROVEN dprove
    EQUIV ci 14 registers PROVEN ... top_cordic, every gate (test_mode 0): PROVEN dprove
    EQUIV planted cordic_addend DIFFERS top_cordic, one estimate (test_mode 0): DIFFERS w11,w22,clamp at step 562 (sim replay)
    EQUIV planted cordic_early FAILS top_cordic done: FAILS done_unasked at step 156
    MUTANT_EQUIV PASS

5 Build R45
===========

R45 was the build of c90dd8a in a fresh clone with an empty build folder.
The build cache of R44 was not on the machine, so the top was built again
from synthesis, and the lane as well. The lane's stages, the top's
synthesis and the top's placement ran as ``make lane-gds lane-views``,
``make top-synth`` and ``make top-place`` side by side, and ``make
signoff`` then ran in the same folder, in which those stages were up to
date by content. The clone was brought to 1b32708 before the sign-off
runs, whose changes since c90dd8a touch no input of the layout.

``make top-place`` stopped after writing the placed database, at its
strict constraint check in shift: 3,501 endpoints behind clock gates held
open by SE (and the scan inputs and ports that they feed) are reported as
unconstrained, because the top's check lacks the allowance that the lane's
check has had since debd05f. ``make signoff`` does not run that check, and
the sign-off times those registers. The item is listed in
``signoff/pending``.

R45 reached the first round of the top's routed repair. The machine it ran
on was then replaced, which ended the run and took its build folder, so
its lane sign-off, which had ended SIGNOFF PASS, is not counted here and
no figure below rests on it. Its top stages up to the routed repair equal
R46's, below, in every figure that both logs give.

6 Build R46
===========

R46 is ``make signoff`` at 9d12310 in a fresh clone with an empty build
folder, started at 20:22, with ``make top-synth`` beside it from the same
minute. The commits since c90dd8a touch no input of the layout.

The lane reached GDS at 20:56 and its sign-off S42 gave SIGNOFF PASS with
26 checks passed. Its 15 figures equal release 1.2's in
``runs/signoff.csv``. The top's synthesis gave 32,205 cells and 5,113
flops, the 10 of ``u_cordic.target_held`` among them. The table below
gives the top's stages.

====================  =========  ========  ===========  =================
Stage                 WNS (ps)   Overflow  Cells        Other
====================  =========  ========  ===========  =================
placement             -21.4      0.0993    33,501       4,647.0 um2
clock tree, repaired  +11.6                35,509       1,419 hold
                                                        buffers, 103.4 um2
global route          +4.4                 35,569       63 repair cells
detailed route                             36,317       4,975.2 um2, 1
                                                        router violation
swap ECO              +8.0                 36,317       126 swaps, from
                                                        -56.4 ps
====================  =========  ========  ===========  =================

Detailed routing (17 rounds of the router's up to 24, 21:37 to 23:20, 98
min) left one short, between ``net5374`` and VDD on M3 at (234.81,
105.82). The stage's reroute of that net (``flow/droute_fix.tcl``, 23:20
to 23:35) left it in violation, and the routed repair, whose route rounds
route the touched nets again and check the result, started from there at
23:37. The swap ECO's figures are its own report on the routed database.

The routed repair's first round (find and edits 23:37 to 23:44) found 168
items. On extracted parasitics, clk_core skew at SS was 103.1 ps (482.2 to
585.3 ps), and the round gave 125 clock cells another flavour (59 leaf
buffers and 66 clock gates; 99 to R, 26 to SLVT), against 22 in R44's first
round. Setup was +8.4 ps with 11 endpoints listed and +12.3 ps after one
resize. The round added 18 hold buffers (the worst found was -2.4 ps at
FF on ``u_acc2.u_ram_b.u_mem/wdata_in[30]``), made 3 slew drivers
stronger and added 39 split buffers and 5 repeaters: 72 cells, 124 nets
routed again.

Its route left the same two violations in attempt 1 (23:44 to 00:49),
attempt 2 (00:49 to 01:20) and attempt 3 (01:20 to 01:49): a metal spacing
fault between ``net5366`` and VSS and a short between ``net5374`` and VDD,
both on M3 at x = 234.7 to 234.8 um, y = 105.8 to 106.1 um. The short is
the one that detailed routing and its reroute had left. The database read
there shows the cause. There the rails of M1 and M2 meet the M5 straps of
VSS (x = 234.60 to 234.72 um, rail at y = 106.11 um) and of VDD (x =
234.79 to 234.91 um, rail at y = 105.84 um), and each meeting holds a
stack of vias that takes M3 and M4. The M1 pin ``_44954_/B`` (OR5x1,
``net5366``, x = 234.65 um) lies under the VSS stack, and ``_44950_/C``
(OR5x1, ``net5374``, x = 234.76 um) in the gap between the two stacks, so
the router finds no clean way up from them. The flow does not keep pins
out from under a strap pair's via stacks, and that is a weakness of the
flow that this build showed.

Attempt 4, which destroys every signal wire of the round's pre-route
database and routes again along the guides, started at 01:49 and ended
unfinished when the session stopped at 02:05. R46 did not reach the final
database, so no sign-off of the top, flat timing or project check ran on
it.

7 Routed repair: strap pairs and skew
=====================================

Two changes to the routed repair (``flow/eco_repair.tcl``,
``flow/route_cuts.tcl``) came from R46 and R47.

- Cells under a strap pair (20b50e7). The apply part reads the route
  stage's report, and a route attempt after one that left violations reads
  that attempt's report. For each fault between a signal net and a supply
  net, every cell with a signal pin inside an M5 strap pair's band (the
  pair's x range and 0.05 um each side) within 0.3 um of the fault moves
  to the nearest free sites, within 10 um and four rows, where none of its
  signal pins lies in any strap band; its nets are routed again. The
  stage stops if no such sites are found or a moved cell's pin is still
  in a band.
- Skew search (d6edd4c). When clk_core skew at SS on extracted parasitics
  is over 75 ps and no sink's own driver can step its flavour, the skew
  part tries one flavour step each way at every clock cell on the chains
  of the sinks within 3 ps of either end of the spread. It takes the step
  that brings the spread within 75 ps with the fewest sinks below it, or
  else the one that narrows the spread most, up to six steps. Flavour
  steps keep the footprint, so no net is routed again.

The repair's detailed route now runs at ``ECO_REPAIR_THREADS`` (12, the
main route's count), which is part of the stage's stamp.

8 Build R47
===========

R47 is ``make signoff`` at 20b50e7 in R46's folder, started at 02:53. The
stages up to detailed routing are R46's by content. The swap ECO and the
routed repair ran again, and the lane's sign-off ran again as S43:
SIGNOFF PASS, 26 checks passed, ``runs/signoff.csv`` unchanged.

The repair's first round found the same 168 items as R46's. Its apply
part moved six cells off the strap pair at x = 234.6 to 234.9 um:

    place5375 moved off a strap pair from (234.630 105.300) to (236.628 105.030) R0
    _43239_ moved off a strap pair from (234.144 105.840) to (232.254 105.840) MX
    _43258_ moved off a strap pair from (234.198 105.300) to (231.822 105.300) MX
    _44950_ moved off a strap pair from (234.576 105.840) to (236.628 105.840) MX
    _44954_ moved off a strap pair from (234.522 105.570) to (236.898 105.570) R0
    u_cordic.y\[35\]$_DFFE_PP_ moved off a strap pair from (233.604 106.110) to (236.628 106.110) R0

With 72 cells added, 150 nets were routed again (124 in R46). The route
(03:00 to 03:53, 8 threads) ended at attempt 1 with no violation.

The second round found 11 items: hold at FF down to -1.1 ps
(``u_lane4/scan_in[1]``), setup at SS down to -0.5 ps
(``u_acc3.u_ram_a.u_mem/wdata_in[32]``), one slew item, and clk_core skew
of 84.9 ps at SS (490.8 to 575.7 ps), over the top clock check's 80 ps.
The 18 drivers of the sinks outside the 75 ps band were all at R (early)
or SLVT (late) after round 1, so the flavour step changed none. R47 was
stopped in round 2's route at 04:08.

Trials on round 2's database and parasitics, in a scratch session: a
weaker drive at the early drivers (BUFx12f to BUFx10, ICGx4 to ICGx3) and
a stronger one at the late drivers (ICGx4 to ICGx5) gave 90.4 ps (486.8
to 577.2 ps). One flavour step at cells on the chains of the two ends
gave, among others, 74.2 ps with ``clkbuf_5_16__f_clk_regs`` from L to
SLVT (203 sinks below), 72.1 ps with ``clkbuf_1_0_0_clk_regs`` from L to R
(the half of the tree with the early sinks), 76.8 and 77.5 ps with the
branch buffers above the early leaves at R. The skew search of section 7
takes the first of these.

9 Build R48
===========

R48 is ``make signoff`` at d6edd4c in R46's folder, started at 04:20. The
stages up to detailed routing are R46's by content; the swap ECO, the
routed repair and every later stage ran again, and the lane's sign-off ran
again beside them as S44: SIGNOFF PASS, 26 checks passed,
``runs/signoff.csv`` unchanged.

The repair's first round found the same 168 items and moved the same six
cells as R47's, and its route (04:27 to 05:15, 12 threads) ended with no
violation at attempt 1; the round's database equals R47's in cell count
and area (36,389 cells, 4,984.2 um2). The later rounds:

- Round 2 (12 items, the skew step among them): clk_core skew 84.9 ps at
  SS, and the skew search took ``clkbuf_5_16__f_clk_regs`` from L to SLVT (203 sinks
  below, 74.2 ps). Setup then read -8.3 ps and +12.2 ps after 4 resizes;
  7 hold buffers, 1 slew driver, 24 nets routed again, no violation at
  attempt 1 (to 05:51).
- Round 3 (7 items): clk_core skew 74.2 ps on the new extraction, setup
  -0.7 ps (``mgmt_out_data[0]``), +11.3 ps after 9 resizes, 27 nets
  routed again, no violation at attempt 1 (to 06:27).
- Round 4 found nothing.

The final database (06:33) has 36,396 cells and 4,984.8 um2 of cells,
setup +11.9 ps at SS; GDS at 06:35. Figures of the project checks in the
same ``make signoff`` (all passed, status 0):

=========================  ==================  =====================
Check                      R48                 Limit or target
=========================  ==================  =====================
top clock, clk_core skew   74.2 ps at SS       80 ps
top clock, insertion       490.8 to 564.9 ps   600 ps
flat setup, func SS        +11.9 ps            0
flat hold, func FF         +4.5 ps             +3 ps
flat clk_core skew         74.2 (SS), 73.1     100 ps
                           (TT), 76.8 ps (FF)
top hold buffers           2,209, 161.0 um2,   10%, at most 214.1 um2
                           3.23%
top SLVT share             7.2%                32%
scan shift, both levels    SCAN PASS
=========================  ==================  =====================

The top's sign-off S45 (07:00 to 08:20, 8 jobs) gave SIGNOFF PASS with 28
checks passed (not applicable: lock, frozen, antenna, rebuilt, faults,
record), and ``make signoff`` ended with exit 0. Its figures, written to
``runs/signoff.csv``: setup +11.864 ps, hold +4.530 ps, power 177.998 mW
(an estimate on the typical-only SRAM view, goal 181.3 mW), 4,984.83 um2
of cells, 32,205 synthesized cells, 24,659 timed endpoints, 408,073 um of
wire. The mutant check passed (2 of 2 items, 90.0% by the main bench
alone in the all-mutant draw, survivors 9 and 14 named). Main is signed
off on R48. R48 is not a build from an empty folder in one run: its
stages up to detailed routing are R46's, which ran from an empty folder
at 9d12310, and no layout input changed between 9d12310 and d6edd4c
before the routed repair.
