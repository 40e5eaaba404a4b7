.. ============================================================================
.. r20_release_101_hold.rst
.. The lane-path hold fix built, release 1.0.1 again, and the ECO on its top
.. ============================================================================

=====================================================
Lane-Path Hold Fix, Release 1.0.1 and the ECO Again
=====================================================

1 The hold fix built (R36)
==========================

Record r19 left R36 (R34's route, with the swap stage and routed repair
rebuilt at 4aec40d) in the route of its second repair round. Its rounds
were continued by hand in its folder with the commands of
``flow/route.mk`` (round 2's apply again, then ``flow/eco_repair_route.sh``
at 8 threads and the finders at 4, as make runs them), and the finish and
GDS stages then ran by ``make top-gds``:

=====  ============================================  =====  ============  ==========
Round  Items found                                   Cells  Route         Wall time
=====  ============================================  =====  ============  ==========
1      46 (hold at FF, slew at SS and FF)            94     attempt 2     1 h 34 min
2      7 ``eq3_data`` at 7.2 to 8.9 ps, one scan     7      attempt 1     about 50 min
       input at 2.9 ps
3      ``eq3_data[25]`` at 6.7 ps                    1      attempt 1     48 min
4      none
=====  ============================================  =====  ============  ==========

Each route runs the router's first two iterations over the whole die
(6 minutes each at 8 threads) and its pin access (4.5 minutes), so a
round costs about 45 minutes however few cells it adds. The finish stage
gave setup +0.1 ps at SS on the flow's extraction.

Flat timing (``make flat-timing``, the R23 lane with R36's top) passed
every session::

    mode   corner  constants  setup_wns_ps  hold_wns_ps  setup_tns_ps  violators  endpoints  untimed  seconds  result
    func   SS          ports           0.1         24.9           0.0        0/0     53,301        0      326    PASS
    func   TT          ports         104.1         14.1           0.0        0/0     53,301        0      330    PASS
    func   FF          ports         155.7          3.2           0.0        0/0     53,301        0      324    PASS
    shift  SS           pins         844.0         24.9           0.0        0/0     53,397        0      248    PASS
    shift  TT           pins         859.4         14.1           0.0        0/0     53,397        0      248    PASS
    shift  FF           pins         865.2          3.2           0.0        0/0     53,397        0      248    PASS

The seven ``eq3_data`` registers that missed by up to 1.8 ps on R35 now
pass, and flat hold at FF is +3.2 ps. Insertion from the top's ports at
SS: clk_core 461 to 535 ps (skew 74.0), clk_half 591 to 610, clk_adc 149
to 161. ``make adc-window top-clock-final hold-table final-checks`` on R36
passed: ADC mismatch 5.4 / 6.1 ps at SS and 1.1 to 1.2 / 2.5 ps at FF;
clk_core top sinks 461.2 to 535.2 ps (mean 486.7); hold buffers lane
1.50%, top 4.30% (2,920 buffers), all levels 1.91%; SLVT top 6.8%. R36's
top has the pins and die of release 1.0's top (the DEF's PINS sections
are equal).

2 Release 1.0.1 from an empty folder (R37)
==========================================

``make signoff`` no longer builds the release 1.1 ECO (2f12b59): release
1.0.1 is signed off without it, and the ECO has ``make signoff-eco1``.
R37 is ``make signoff`` in a fresh clone at 2f12b59 with build/ linked to
an empty folder, one invocation started at 16:25. Each stage ran once:

=====================================  ==========  ==========
Stage                                  End         Wall time
=====================================  ==========  ==========
Lane synthesis to GDS and views        16:56       31 min
Top synthesis                          16:58       2 min
Top floorplan, placement, scan         17:10       12 min
Top clock tree and hold passes         17:17       6 min
Top global route and hold passes       17:39       23 min
Top detailed route                     18:17       38 min
Top swap ECO                           18:19       2 min
Top routed repair, four rounds         20:59       2 h 39 min
Top finish and GDS                     21:04       5 min
Hand-off views of both levels          21:26       22 min
=====================================  ==========  ==========

The routed repair took the path of R36 exactly: round 1 stopped once with
DRT-0206 on ``eq1_data[19]`` and routed at its second attempt, rounds 2
and 3 added 7 and 1 hold buffers, and round 4 found nothing. R37's final
DEF and netlist equal R36's byte for byte (md5 ``d53b9eba...`` and
``65db3316...``), so R36's flat timing and checks stand for R37, and the
ECO of section 3 stands on release 1.0.1's top.

The lane's sign-off run S21 passed (SIGNOFF PASS, 27 checks). A lane
release run that carried ``--record`` was refused by the sign-off command
(``CI and releases compare figures with the record; write it in a run of
your own``), and the lane's release run S22, without it, passed with
nothing open (SIGNOFF PASS, 28 checks, 17:48 to 18:26). The top's
sign-off run S28 (with ``--record``) and its release run S29 started
together at 21:26 with the project checks, so S29's record check compared
with R35's committed figures (wire length 412,409 um against 410,967)::

    PASS  drc          3 of 3 items passed, 5456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

S28 ended SIGNOFF PASS with 29 checks (record not applicable, since it
wrote the figures). Both give setup +0.07 ps at SS (an SRAM write-data
path, an estimate), hold +3.2 ps at FF, die 84,520 um2, 256.69 mW
(estimate), IR drop 1.39%, clock-pin slew 42.8 ps at TT, worst slew
297.6 ps at SS, mutants 27 of 30 and 17 of 20. The project checks passed,
flat timing as on R36 (hold +3.2 ps at FF, setup +0.1 ps at SS). ``make
signoff`` ended with exit 0 at 22:58, after 6 h 33 min. Release 1.0.1 is
signed off and tagged ``v1.0.1``.

3 The ECO on R36's top
======================

The ECO ran again on R36's top (attempt 4 after the two of record r18 and
the one of record r19), in R36's folder at 5a0fbb0 (``make eco1-gds``,
18:24 to 18:51). Its legalization now keeps every start cell in place
(``flow/eco1/legalize.tcl``): a resized cell keeps its origin where its
new outline fits, and a resize that does not fit is taken back and its
cell held, after which the repair runs again. Tried first on the final
database of S20's ECO with its resized cells put back at their start
places, it took back 9 of 58 resizes and moved no start cell.

=================================  ============  ============  ============
Figure                             Start (R36)   Round 1       Round 2 and
                                                               routed repair
=================================  ============  ============  ============
Setup at SS, extracted             +0.1 ps       -51.6 ps      +5.7 ps
Hold at SS, extracted              +27.8 ps      +26.7 ps      +26.7 ps
Hold at FF, extracted              n/a           +3.2 ps       +3.2 ps
Cone cells copied                                301
Cells added                                      317           0
Released cells removed                           239           0
Resizes taken back                               5 of 20       2 of 35
Cells resized, kept in place                     24            34
Nets routed again                                751           111
Router violations                                0             0
=================================  ============  ============  ============

In round 1 the first repair pass ended at -31.6 ps once five resizes were
taken back (``place6538``, ``_49102_``, ``place4525``, ``_54291_`` and
``port_buffer_mgmt_out_ready``), and the second pass closed at +10.1 ps on
placement estimates. Round 2 repaired on extracted parasitics, took back
two resizes (``_30170_``, ``place6588``) and closed at +10.3 ps, which
extraction of the routed result read as +5.7 ps. The routed repair of the
released flow then found nothing. The nine flops went into chain 3 (327
flops). ``make eco1-frozen`` wrote the frozen table again (239 removed
cells, 9 added registers, no moved cell), committed in 715320a, and
``make eco1-frozen-check`` passed.

The ECO's project checks (``make eco1-checks``) passed: scan shift on the
ECO's chain report (chain 3 at 1,629 cells, every chain measured at its
length), four-state reset of the patched RTL, final-database checks (hold
buffers 4.29%, SLVT 6.9%) and flat timing of the ECO'd top with the R23
lane::

    func   SS          ports           4.2         24.6           0.0        0/0     53,319        0      326    PASS
    func   FF          ports         156.8          3.2           0.0        0/0     53,319        0      318    PASS
    shift  FF           pins         865.2          3.2           0.0        0/0     53,415        0      272    PASS

The ECO's views (``make eco1-views``) were written and their stand-alone
SDC check passed. Its sign-off run S24 (from the patched copy, with
``--record``, 19:39 to 20:36) passed 29 checks and failed one::

    PASS  frozen       7 of 7 items passed, 198 s
    PASS  slack        42 of 42 items passed, 1676 s
    PASS  gatesim      24 of 24 items passed, 1854 s
    PASS  mutants      2 of 2 items passed, 3426 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

Goals: 317 cells added (at most 350), 239 removed (300), 55 resized (60),
0 moved (0). Setup +5.7 ps at SS, hold +3.2 ps, power 256.73 mW
(estimate), IR drop 1.39%, mutants 28 of 30 and 16 of 20 in control. The
power figure of S20 (138 mW) had left out the lanes, because no lane run
stood in the patched copy; with one there, the lanes count with their
own run's power. The gatesim runs that printed over 50 MB in S20 pass
with the bench fix of 22ea421.

Levels failed because a lane run's inputs include the top's RTL, since the
lane is tested where it stands by the top's bench::

    fail rxfe_lane: build/signoff/rxfe_lane/report.json says PASS, but
         changed since: rtl/top_seq.v, rtl/top_mgmt.v, rtl/rxfe_top.v

So the lane's sign-off now runs inside the patched copy, on the released
lane, before the ECO's (8080c7d). S23, the lane run in R36's folder that
S24 read, is therefore of no use to the ECO. S25, the lane's run inside
the patched copy (20:37 to 21:13, with ``--record``), passed (SIGNOFF
PASS, 27 checks), and so did the lane's release run there, S27 (21:13 to
21:57, SIGNOFF PASS, 28 checks, nothing open).

The ECO's release run S26 started with S27 at 21:13 and was killed by the
kernel at 21:40, out of memory, while S28, S29, S27 and R37's flat timing
ran beside it::

    Out of memory: Killed process 5853 (python3) total-vm:13443532kB, anon-rss:7891568kB

Every check that it had finished by then passed (bench 24 of 24, macros,
coverage and those before them). It started again at 22:01 with a raised
OOM score, so that the kernel would end it before R37's runs, and ended
at 23:04 with nothing open::

    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rxfe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Its levels check read S27. Setup +5.7 ps at SS, hold +3.2 ps, worst slew
302.4 ps at SS, 256.73 mW, IR drop 1.39%, mutants 28 of 30 and 16 of 20.
S24 to S27 ran from the patched copy that make built at 715320a, in R36's
folder; S25 was started by hand with the command that 8080c7d gives
``make eco1-signoff``. Release 1.1 is signed off and tagged ``v1.1``.

4 Not done
==========

- No ``make signoff`` from an empty folder has run since the ECO joined it
  (20168d4). Release 1.1's ECO stages ran one by one in R36's folder,
  whose top equals R37's.
- The ECO's patched copy compares the locked limits only where a link to
  the lock's folder stands beside it, made by hand.
- A route retry from a database with violations has still not run on this
  design.
- Four sign-off runs and the flat timing side by side took 39 of 47 GB,
  and the kernel ended one of them. Two top-level runs at a time is the
  most that this machine holds.
