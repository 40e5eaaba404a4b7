.. ============================================================================
.. r16_scan_enable_release.rst
.. Scan-enable slew at FF, repair rounds under make, and release 1.0
.. ============================================================================

==============================================
R28 Scan-Enable Slew and Release 1.0
==============================================

1 The miss and its cause
========================

After three attempts (record r13) the top's last open sign-off item was
slew at FF on the scan-enable tree. The tool's line on R27 was::

    fail slew/func/FF: 10 pins over; worst u_cordic.y[41]$_DFFE_PP_/SE 0.3269 ns (at most 0.32)

A session on the final database of R27 with the FF libraries and the
extracted parasitics read the ten pins on four nets, each driven by a
BUFx24 load buffer of the scan_en tree with 59 to 73 loads, nearly all
scan-enable pins, in
a box of about 30 x 13 um:

=============  ======  ==========================  ==================
Driver         Loads   Slew at the driver output   Worst load pin
=============  ======  ==========================  ==================
load_slew6567  59      23.0 ps                     325.8 ps
load_slew6528  73      23.3 ps                     310.5 ps
load_slew6561  66      22.5 ps                     304.1 ps
load_slew6551  64      19.5 ps                     304.4 ps
=============  ======  ==========================  ==================

Net net6566 behind load_slew6567 had 16.5 fF of wire and 58.3 to 72.3 fF
of pins. The cell gave 23 ps at its output and the wire's resistance gave
the rest, so a stronger driver, the fix of R26 and R27, could not move it.
The loads had to be split into short nets. The same session found a
BUFx8 driving ``u_lane3/scan_in[0]`` over 211 um (350 ps at FF), which
sign-off does not judge, since the lane view has no slew limit on its
pins.

2 Fix
=====

The routed repair stage (``flow/eco_repair.tcl``) now treats each driver
that extraction puts over 300 ps at SS or FF as follows:

- a buffer or inverter with more than 12 loads gets its loads split by
  location, halving the longer side of their box until a group has at
  most 12, and a BUFx6f at the centre of each group;
- a buffer or inverter with a load over 60 um away gets a BUFx6f half way
  to that load;
- any other buffer or inverter gets a cell of at least twice its drive;
- a register or logic driver is printed and left as it is, since a buffer
  behind it would lengthen a functional path. Four register outputs of
  ``u_mgmt.rsp_data_q`` read 304 to 311 ps at SS, under the limit.

The make rule now runs the stage in rounds on a copy of the swap ECO's
database: extract (in a session of its own, since extraction rewrites the
router's patch wires), find clock pins at TT, hold and slew at FF and slew
at SS, one corner a session, and repair at SS, until a round finds nothing
or after four repairs. R25 to R27 had needed hand-run rounds.

On R27, one round split the four nets into 32 groups and put a repeater
on the lane 3 scan input, and no pin then read over 300 ps at FF (a scratch run
of the working copy that became commit 709f5cb).

3 Run R28
=========

``make signoff`` from commit 709f5cb rebuilt the top from the swap ECO on
the routed database of R24, which it found unchanged; every earlier stage
of both levels was up to date by content. Round 1 found 35 items (four
clock pins over 57 ps at TT, two lane scan inputs within 3 ps of hold at
FF, and 29 slew items) and added 73 cells: 32 split buffers, 21 repeaters
(17 on long cfg_data and cfg_valid wires into lanes 0, 3, 4 and 7, four on
lane scan inputs), one clock-pin buffer, two hold buffers and 17 cells of
the design-rule repair on estimates. 133 nets were routed again with no
violation. Round 2 found nothing. The eco stage with both rounds took 26
minutes, finishing and GDS 2 more, and the final database has setup +8.3
ps at SS on the flow's own extraction. Cell area is 4,957.7 um2 (R27
4,950.5).

The pending row of the class was removed in commit 2f05047 (19:54),
before the first sign-off run of ``make signoff`` started (20:02), so that
a pass under it is not a stale row.

4 Sign-off
==========

``make signoff``, started at commit 709f5cb, ran its sign-off runs at commit
2f05047 on the databases
of R23 (lane) and R28 (top): S09 on the lane (20:02 to 20:36) and S10 on
the top (20:36 to 21:28), each with ``-j 8 --record``. Alongside them, on
the same databases, the release runs S11 (lane, 19:53 to 20:23) and S12
(top, 20:25 to 21:15) ran with ``--release -j 8`` in folders of their own.
S12 ran at commit 2f05047. S11 started at 709f5cb, 33 seconds before that
commit, when the pending list still held the top's row; the two commits
differ only in that row, which names no lane item. The working copy
differed from its commit only in the routed picture of the top. The
verdicts were::

    S09  SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    S10  SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    S11  SIGNOFF PASS rxfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    S12  SIGNOFF PASS rxfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs judge the record check too (the main figures within 2% of
``signoff.csv``, then holding S08's top figures); S09 and S10 wrote their
figures to ``signoff.csv`` instead. The electrical lines of S12 are::

    slew/func/SS: 0 pins over; worst _55029_/B 0.3102 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst u_acc6.first_in$_DFF_P_/SE 0.2843 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst u_acc6.first_in$_DFF_P_/SE 0.2991 ns (at most 0.32)
    port_buffers: 0 ports meet logic with no buffer or pad between

and shift gives the same. The lane's mutant figure is 28 of 30 in S09,
with the lane bench as an extra bench, and 26 of 30 in S11, where an extra
bench does not count and the top bench alone gives the draw (record r15);
the bar is 26. Lane coverage is 100% of lines and branches in S09 and
99.35% and 99.45% in S11 for the same reason.

5 Before and after
==================

================================  ==================  ==================
Figure (top)                      R27 (--only run)    R28 (S10, S12)
================================  ==================  ==================
Slew over 320 ps at FF            10 pins, 326.9 ps   0 pins, 299.1 ps
Slew at SS, worst                 311.1 ps            310.2 ps
Clock-pin slew at TT              51.0 ps             51.0 ps
Setup at SS                       +8.0 ps             +8.3 ps
Hold, worst (shift, FF)           +1.1 ps             +1.1 ps
Hold at FF, func                  +3.4 ps             +3.4 ps
Cell area                         4,950.5 um2         4,957.7 um2
Static IR drop, VDD               not run             1.18%
Power, bench workload             not run             256.5 mW
Verdict                           no whole run        SIGNOFF PASS
================================  ==================  ==================

The worst slew at FF is now on the scan-enable pin of
``u_acc6.first_in``, 20.9 ps under the limit. The worst slew at SS is
still at a load of a ``u_mgmt.rsp_data_q`` register output, which the
stage leaves alone, 9.8 ps under the limit. The hold margin of +1.1 ps in shift at FF
(``scan_in[1]`` into ``u_lane0/scan_in[1]``) is thin: the stage takes hold
endpoints within 3 ps in func at FF, and this one reads +3.4 ps there.

6 Project checks of make signoff
================================

After S10, ``make signoff`` ran the project's checks on R23 and R28, and
each passed, with every planted fault failing its check:

- four-state reset simulation: ``RESET_X PASS``;
- scan shift: lane 2 chains of 1,302 flops, top 16 chains of 1,620 or
  1,621, each ``SCAN PASS`` with the ADC inputs held low and then toggled
  on every shift cycle (Verilator, build 407 s for the top);
- flat timing: every endpoint timed (53,301 func, 53,397 shift), func
  setup +3.4 ps at SS, hold +5.1 ps at FF in both modes; insertion from
  the top's ports at SS clk_core 477 to 537 ps (skew 59.9), clk_half 599
  to 614, clk_adc 149 to 161; the same figures as on R27 (record r14);
- final-database checks: lane hold buffers 1.50%, SLVT 14.0%, utilization
  59.0%; top hold buffers 4.88%, SLVT 6.8% (see section 7 for the count);
- clock reports: lane clk_core 182.7 to 202.1 ps (skew 19.4), clk_half
  289.5 to 295.8, clk_adc 126.6 to 135.8; top clk_core 477.0 to 536.9 ps
  (skew 59.9);
- ADC data-to-clock mismatch at the lane pins: 6.1 ps at SS and 2.5 ps at
  FF against the 10 ps widening;
- hold-buffer table (section 10 of the integration notes) and the
  stand-alone SDC check of the views, whose six SDC files of the top
  gave the project SDC's slack within 0.001 ps.

``make signoff`` ended with exit 0 at 21:57, 2 hours 36 minutes after it
started. Its build folder was not empty: it held every stage of R23 and of
R24 up to detailed routing, which make found up to date by content, so the
run rebuilt the top from the swap ECO on. A make run of both levels on an
empty build folder was not made, so the top's synthesis, placement, clock
tree and routing were not run again for this release.

After the release, ``make lane-gds`` ran in a fresh clone of commit
547cb81 on an empty build folder (run R29, 27 minutes). Its synthesized
netlist, stage summaries, swap list, final netlist and DEF (less its date
and version lines) equal those of R23, and its GDS equals R23's record for
record apart from the dates of the library and its structures. The lane
of release 1.0 is thus rebuilt exactly from committed files at the pinned
thread counts. The top was not rebuilt so.

7 Release 1.0
=============

Both release runs, S11 and S12, ended SIGNOFF PASS with nothing open, on
the lane of R23 and the top of R28 (commits as in section 4). The signoff.csv
written by S09 and S10, this record, the README and the integration notes
were committed after them, and the annotated tag ``v1.0`` marks the commit
that gives release 1.0 in the README; from 2f05047 to the tag only
records, documents, the routed picture and one line of
``scripts/check_final.py`` change. That line makes the hold-buffer count
take the routed repair's delay buffers (``hold_eco_<N>``) too: ``make
signoff`` printed 3,320 top hold buffers (4.88%), and the count is 3,322
(242.2 um2, 4.88%) with them; ``make hold-table``, ``final-checks`` and
``final-checks-faults`` were run again after the change and pass, each
planted fault failing.

Left open or unchecked at release: the four register outputs of
``u_mgmt.rsp_data_q`` at 304 to 311 ps of slew at SS (limit 320), the hold
margin of +1.1 ps in shift at FF, the lane view's scan_in pins, on which
sign-off judges no slew, the top mutant 30 and lane mutants 21, 97 and 107
(record r15), and every figure that rests on the typical-only SRAM view
(timing through the SRAM pins, the 1,650 SRAM hold buffers, power and IR
drop), which are estimates.
