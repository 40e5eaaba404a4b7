.. ============================================================================
.. r14_flat_timing.rst
.. Flat timing of every endpoint of both modes
.. ============================================================================

=====================================
Flat Timing of Both Modes
=====================================

1 Untimed shift endpoints
=========================

The lane's clock gates take ``scan_en | test_mode`` as their test enable.
With shift's constants set on the ports, every lane gate had SE held at 1,
OpenSTA passed no rising edge through it, and the registers behind the 12
gates of each lane had no clock (finding R16). check_setup listed 2,592
unconstrained lane endpoints in every flat shift session.

The flat session now takes over ``set_case_analysis`` on test_mode and
scan_en while the SDC is read. In shift it sets the constants on the
select pins of every clock mux (17 flat) and on the SE pin of every scan
flop (25,924 flat), at the values that the ports give them, and leaves the
ports and the 96 clock gates free. A session stops if a gate enable is
still held at 1. In func no gate enable comes out at 1, so the constants
stay on the ports.

Every session now counts its endpoints (output ports and pins with a setup
or recovery check) and fails on any untimed one, on any check_setup line,
and on an ADC register input without a hold check. Four level sessions
time the lane alone and the top alone with the lane view, in each mode at
SS, and the summary holds the flat count against eight lanes and the top,
less the lanes' 115 output ports and the top's 496 lane-view pins, which
are endpoints only at their own level.

The same idea now serves the lane flow's own shift constraint check. On
run R23 chain 0 ends behind a clock gate, and with the constants on the
ports ``scan_out[0]`` was reported unconstrained, which stopped CI once
(commit debd05f). With the constants on the mux selects and SE pins the
check finds no unconstrained endpoint.

2 ADC inputs in shift
=====================

In shift the ADC registers take their scan input on scan_clk through the
lane's test mux (finding R15). The top's shift constraints now count
adcN_data from scan_clk like every other input. The overall mean of
scan_clk on the flat design is mostly the top's own registers, about 90 ps
ahead of the ADC registers, and with it an intermediate run on runs R21
and R22 missed shift hold at TT (-11.7 ps, 120 endpoints) and FF (-22.1
ps, 264). The flat session therefore counts each ADC bus from scan_clk at
the register it feeds that is nearest the bus's mean arrival, as the
lane's own shift constraints do (plan, section 6.2). The budget values of
3,000 ps and 0 ps stay, and no exception is written.

3 Insertion from the top's ports
================================

Insertion is taken midway between early and late at every register sink
from the top's clock port, over both levels. The clk_half dividers and the
16 SRAM clock pins have rows of their own and stay out of the skew. The
summary fails in func on clk_core above 600 ps, clk_half above 715 ps,
clk_adc above 350 ps and clk_core skew above 100 ps. scan_clk is reported
in shift and not judged.

4 Results
=========

The flat run on lane R23 and top R24 (``make flat-timing``, two sessions
at a time, two threads each) passed every session. The table below gives
its sessions.

=====  ======  =========  ========  ========  ==========  ========  =======
Mode   Corner  Constants  Setup     Hold      Violators   Endpoints Untimed
=====  ======  =========  ========  ========  ==========  ========  =======
func   SS      ports      +3.4 ps   +20.0 ps  0 / 0       53,301    0
func   TT      ports      +125.2    +12.2     0 / 0       53,301    0
func   FF      ports      +183.5    +5.1      0 / 0       53,301    0
shift  SS      pins       +844.0    +20.0     0 / 0       53,397    0
shift  TT      pins       +859.4    +12.2     0 / 0       53,397    0
shift  FF      pins       +865.2    +5.1      0 / 0       53,397    0
=====  ======  =========  ========  ========  ==========  ========  =======

The levels alone give 8 x (5,351 - 115) + (11,909 - 496) = 53,301
endpoints in func and 8 x (5,363 - 115) + 11,413 = 53,397 in shift, the
flat counts exactly. The summary ended ``flat timing: PASS``. The same
run on R23 and the repaired tops R25 and R27 passed again with the same
figures within 0.1 ps (func SS hold +20.0 to +20.1 ps, func FF setup
+183.6 ps, hold at FF +5.1 ps in both modes).

Insertion from the top's clock ports over the register sinks of both
levels is given below (min to max and skew, in ps). clk_adc now includes
the top's port buffer.

=====  ======  ================  ================  ================  ================
Mode   Corner  clk_core          clk_half          clk_adc           scan_clk
=====  ======  ================  ================  ================  ================
func   SS      477 to 537, 59.9  599 to 613, 14.4  149 to 161, 12.0  -
func   TT      352 to 407, 55.4  441 to 456, 15.6  106 to 113, 6.9   -
func   FF      281 to 339, 58.1  352 to 368, 16.0  82 to 88, 6.3     -
shift  SS      -                 -                 -                 478 to 587, 108.7
shift  TT      -                 -                 -                 352 to 445, 92.9
shift  FF      -                 -                 -                 281 to 366, 85.0
=====  ======  ================  ================  ================  ================

Before and after, on the same scripts' earlier figures (record r11 and the
runs R21 and R22 with the new scripts):

==============================  ===============  ===============  ==============
Figure                          R21 + R22, old   R21 + R22, new   R23 + R24
==============================  ===============  ===============  ==============
Untimed endpoints in shift      2,592            0                0
Shift hold, SS / TT / FF        -471 / -377 /    +16.1 / +5.6 /   +20.0 / +12.2 /
                                -324 ps          -2.0 ps          +5.1 ps
Func setup at SS                -2.3 ps          -2.3 ps          +3.4 ps
Func hold at FF                 -2.0 ps          -2.0 ps          +5.1 ps
clk_core skew across levels     54 to 68 ps      54 to 68 ps      55 to 60 ps
==============================  ===============  ===============  ==============

The functional misses of R21 and R22 were the top's own path at SS and two
lane hold paths at FF (``fir_q_coef[12]`` into ``u_fir.g_trib[1]``), which
the lane's 5 ps hold margin of run R23 and the top's equalizer region of
R24 removed.

``make flat-timing-fault`` passed: the clean set passes and each of the 11
planted faults fails on its line, among them the new ``untimed`` (5
untimed endpoints in shift SS), ``insertion`` (clk_adc at 362.5 ps),
``count`` (12 endpoints short of the levels) and ``level_untimed``. The lane
shift session run once with the constants left on the ports reported 460
untimed endpoints, and with the gate guard on it stopped on "12 clock gate
enables held at 1".

The level sessions run at SS only, and the endpoint census takes OpenSTA's
own endpoint list, so a check pin with no fan-in would not be counted.
