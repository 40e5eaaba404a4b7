.. ============================================================================
.. integration.rst
.. Datasheet for chip integration of rxfe_top
.. ============================================================================

==============================
berkane-rxfe Integration Notes
==============================

1 Block
=======

``rxfe_top`` is a hard block in ASAP7 that corrects the I/Q skew and
imbalance of eight polarization lanes at a 1.125 GHz core clock
(888.889 ps). It holds eight copies of one hardened lane macro
(``rxfe_lane``, ``u_lane0`` to ``u_lane7``) in a south and a north row, the
spine logic between them and 16 SRAMs (``fakeregfile_32x46``). Its ports,
registers and packets are defined in the interface specification. This
sheet gives what a chip needs to place, supply, clock, time and test it.

The figures come from the routed lane of run R21 (sign-off run S04) and
the routed top of run R22 (sign-off run S05), as named in each table. The
top is being rebuilt with a buffer at every port and 2.97 um north and
south insets that hold cell rows, so every figure marked R22 or S05 changes
with the next top run. Figures marked R21 or S04 stay while the lane is
not rebuilt.

2 Operation
===========

The equalizer ports have no ready. The equalizer must take every word with
``eqN_valid`` high, and a low valid marks a hold of the lane's elastic
buffer. Lanes 2c and 2c+1 carry the two polarizations of channel c and
lose the same word numbers at a slip, so the equalizer can pair them by
counting valid words. The latency from an ADC port to the equalizer port
is at most 16 clk_core cycles and is the same in every lane from the
elastic-buffer read on.

The management link carries the packets of the interface specification,
section 5. The host may pause a packet or hold ``mgmt_out_ready`` low for
any time without delaying the coefficient updates. With AUTO set (the reset
state) the block owns the lane coefficients and refuses host writes to
them.

3 Outline and pins
==================

3.1 Outline
-----------

The outline and layers are listed below.

==============================  ==========================================  ======
Item                            Value                                       Run
==============================  ==========================================  ======
Die                             401.328 x 208.980 um, origin at south-west  R22
Core                            2.160 to 399.168 x 2.160 to 206.820 um      R22
Lane macro                      90.288 x 72.360 um                          R22
Lane rows                       lanes 0 to 3 R0 south, 4 to 7 MX north      R22
Lane pitch along x              102.240 um                                  R22
Routing and supply layers       M1 to M7                                    R22
Abstract (LEF)                  M1 to M7 blocked over the die, but M1 to    R22
                                M4 open over the PLL keep-out
==============================  ==========================================  ======

3.2 Pin map
-----------

Every signal pin sits on the die edge. The pins are listed below by edge,
layer and position along the edge. On the south and north edges N is the
lane (0 to 3 south, 4 to 7 north) and the x positions repeat every
102.240 um, so lane N's pins lie at the figures given plus 102.240 um times
(N mod 4).

=====  =====  =====================  =====================  ======
Edge   Layer  Ports                  Position (um)          Run
=====  =====  =====================  =====================  ======
west   M6     ``rst_core_n``         y 79.696               R22
west   M6     ``scan_clk``           y 81.040               R22
west   M6     ``scan_en``            y 82.448               R22
west   M6     ``scan_in[15:0]``      y 83.792 to 105.872    R22
west   M6     ``clk_core``           y 104.464              R22
west   M6     ``scan_out[15:0]``     y 107.216 to 127.952   R22
west   M6     ``test_mode``          y 129.296              R22
south  M5     ``adcN_data[31:0]``    x 9.084 to 12.060      R22
south  M5     ``rst_adcN_n``         x 28.284               R22
south  M5     ``clk_adcN``           x 29.244               R22
north  M5     as on the south edge   same x as lane N-4     R22
east   M4     ``eq0`` to ``eq3``     y 75.564 to 83.388     R22
east   M4/M6  ``mgmt_*``             y 113.004 to 130.956   R22
east   M4/M6  ``eq4`` to ``eq7``     y 110.412 to 133.456   R22
=====  =====  =====================  =====================  ======

Pins on M5 are 0.024 x 1.000 um, on M6 at the west edge 1.000 x 0.032 um,
and on the east edge 0.084 x 0.024 um (M4) or 0.069 x 0.032 um (M6). The
east-edge ports of one bus lie on both M4 and M6, in no bit order, so each
pin's position is read from the LEF.

3.3 PLL keep-out
----------------

The chip PLL sits at the middle of the west edge, in a keep-out from x 0 to
33.480 um and y 78.300 to 130.680 um (R22), a twelfth of the die width wide
and a quarter of its height tall. The block places no cells there and
leaves M1 to M4 free for the PLL, and its own wiring crosses the keep-out
on M5 to M7. The abstract blocks M5 to M7 over the keep-out and leaves M1
to M4 and the implant layers open there. ``clk_core``, ``rst_core_n`` and
the test ports enter on M6 within its span, and the block's clock root sits
at its east side. Chip routing crosses the rest of the block on M8 and M9.

4 Clocks
========

4.1 Clock ports
---------------

The clock ports are listed below.

=============  =====  ==========  ==========================================
Port           Mode   Period      Source and relation
=============  =====  ==========  ==========================================
``clk_core``   func   888.889 ps  chip PLL, west edge
``clk_adcN``   func   888.889 ps  forwarded with ADC bus N, any phase, within
                                  100 ppm of clk_core; lanes 2c and 2c+1 at
                                  one frequency
``scan_clk``   shift  10 ns       tester; clk_core and the ADC clocks stop
=============  =====  ==========  ==========================================

In shift the block's root mux puts ``scan_clk`` on the clk_core tree, and
each lane puts its clk_core pin on its clk_adc and clk_half roots. The shift
constraints still give each ``clk_adcN`` a 10 ns clock, because the lane's
timing view checks ``adc_data`` against its clk_adc pin.

4.2 Insertion delay
-------------------

The insertion delay that the block adds on each clock port is shown below,
from the port's edge to the clock pins of the registers. The lanes' share
is the arrival at the lane's clock pin in the top plus the lane's own mean
insertion. The arrivals at the lane pins were measured on the R22 database
with the R21 lane views, one corner a session. The limits are 600 ps for
clk_core, 715 ps for clk_half and 350 ps for clk_adc.

===========  ======================  =====================  =====================  =====================  ==========
Port         Sinks                   SS (ps)                TT (ps)                FF (ps)                Run
===========  ======================  =====================  =====================  =====================  ==========
clk_core     5,110 top sinks         484.3 to 551.8,        mean 375.6             mean 304.7             R22, S05
                                     mean 501.8
clk_core     lane clk_core pins      305.1 to 367.3         232.4 to 280.1         192.8 to 231.5         R22
clk_core     1,929 clk_core sinks    lane pin + mean 197.5  lane pin + mean 145.5  lane pin + mean 118.2  R21, S04
             per lane
clk_core     382 clk_half sinks      lane pin + mean 299.3  lane pin + mean 211.6  lane pin + mean 163.8  R21, S04
             per lane
clk_adcN     lane clk_adc pin        4.2 to 4.6             2.7 to 3.0             2.1 to 2.3             R22
clk_adcN     306 sinks per lane      lane pin + mean 122.0  lane pin + mean 87.7   lane pin + mean 68.6   R21, S04
scan_clk     top registers (shift)   mean 506.7             mean 378.9             mean 307.1             S05
===========  ======================  =====================  =====================  =====================  ==========

At SS the lane's own insertion runs from 190.2 to 209.6 ps on clk_core,
296.3 to 301.9 ps on clk_half and 119.6 to 126.2 ps on clk_adc (R21).

5 Port budgets
==============

5.1 Functional mode
-------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF. The project SDC counts each clk_core budget from the clock arrival
at the top register nearest the mean of all of them, and each ADC budget
from the ``clk_adcN`` port, since the ADC bus is source-synchronous. The
table below gives the budgets as written there, and the same budgets
counted from the edge at the clk_core port, as the stand-alone SDC of each
corner holds them (section 9). Both are input and output delays in the
sense of SDC, so a chip's constraints can take the second set as they
stand.

===========================  =====  ===================  ======================  ======================  ======================  ======
Ports                        Dir    SDC max / min (ps)   SS at port (ps)         TT at port (ps)         FF at port (ps)         Run
===========================  =====  ===================  ======================  ======================  ======================  ======
``adcN_data``                in     400 / 60             400.0 / 60.0            400.0 / 60.0            400.0 / 60.0            R22
``mgmt_in_data``,            in     445 / 0              986.2 / 462.3           849.3 / 346.8           772.2 / 282.3           R22
``mgmt_in_valid``,
``mgmt_out_ready``
``test_mode``, ``scan_en``   in     445 / 0              986.2 / 462.3           849.3 / 346.8           772.2 / 282.3           R22
``scan_in``                  in     200 / 0              741.2 / 462.3           604.3 / 346.8           527.2 / 282.3           R22
``eqN_data``,                out    400 / -20            -141.2 / -482.3         -4.3 / -366.8           72.8 / -302.3           R22
``eqN_valid``
``mgmt_in_ready``,           out    445 / 0              -96.2 / -462.3          40.7 / -346.8           117.8 / -282.3          R22
``mgmt_out_data``,
``mgmt_out_valid``
``scan_out``                 out    200 / 0              -341.2 / -462.3         -204.3 / -346.8         -127.2 / -282.3         R22
===========================  =====  ===================  ======================  ======================  ======================  ======

In functional mode ``scan_out[k]`` follows the last flop of its chain and
carries nothing, and ``scan_in[k]`` is not sampled. Both keep a nominal
200 ps outside the block and a hold check. The resets are bounded by
888.889 ps from the port to their synchronizers and have no hold check.

5.2 Shift mode
--------------

In shift every port, the ADC data included, has 3,000 ps each way against
the arrival of scan_clk at the top's registers, with 0 ps minimum.
Counted from the scan_clk port edge, this is shown below.

==========  ==================  ==================  ==================  ======
Ports       SS max / min (ps)   TT max / min (ps)   FF max / min (ps)   Run
==========  ==================  ==================  ==================  ======
inputs      3548.2 / 465.2      3408.8 / 349.0      3330.8 / 283.4      R22
outputs     2451.8 / -465.2     2591.2 / -349.0     2669.2 / -283.4     R22
==========  ==================  ==================  ==================  ======

6 Resets
========

Both resets are asynchronous and active low. Each is synchronized inside
the block into every clock that it reaches, and ``test_mode`` forces every
synchronized reset inactive. The ports and their minimum lengths are listed
below.

================  ====================================  ====================================
Port              Synchronized into                     Minimum length
================  ====================================  ====================================
``rst_core_n``    clk_core, in the top, then the same   16 clk_core cycles
                  register stages to every lane
``rst_adcN_n``    clk_adcN and clk_core in lane N       16 clk_adcN and 16 clk_core cycles
================  ====================================  ====================================

At power-up every clock must run while ``rst_core_n`` and all
``rst_adcN_n`` are asserted together, and they are released together, as
the four-state reset simulation does at the minimum length. The block then
accepts a management packet once ``mgmt_in_ready`` is high. An ADC reset
of one lane alone later is allowed and resets only that lane's elastic
buffer, but the two lanes of its channel then no longer discard the same
word numbers, and the equalizer must align the pair again.

7 Supplies and power
====================

The supply pins are listed below. Both rails run the height of the core on
M7, and the chip connects them from M8.

=======  =====  =====  ===========  ======================================  ======
Pin      Layer  Count  Width (um)   Position (um)                           Run
=======  =====  =====  ===========  ======================================  ======
``VDD``  M7     74     0.544        x 4.800 to 399.000 at 5.4 pitch,        R22
                                    y 2.151 to 206.829
``VSS``  M7     74     0.544        x 4.160 to 398.360 at 5.4 pitch,        R22
                                    y 2.151 to 206.829
=======  =====  =====  ===========  ======================================  ======

The static IR drop inside the block may take 1.5% of each rail in the
top's grid and another 1.5% in each lane's grid, counted from the M7 pins
with ideal supplies there. The measured drops are shown below.

=========================  ===========  ===========  ======
Grid                       VDD          VSS          Run
=========================  ===========  ===========  ======
Top, from its M7 pins      1.10% (7.72  1.05% (7.33  S05
                           mV)          mV)
Lane, from its M6 pins     0.49% (3.43  0.48% (3.38  S04
                           mV)          mV)
=========================  ===========  ===========  ======

The SRAM model has no power data, so each SRAM is taken as 1.2 mW (19.2 mW
for the 16). With that figure the block draws 253.0 mW at TT on the
bench's workload, 234.2 mW of it in the lanes and SRAMs (S05). Both the
power and the top's drop rest on the assumed SRAM figure (section 11).

8 Scan
======

The block has 16 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chain k runs through chain k mod 2 of lane k/2 (rounded down) and then
through a segment of top registers near that lane. Every flop is an SDFHx1, whose only output
is inverted, so ``scan_out[k]`` gives the bit that entered ``scan_in[k]``
as many scan_clk cycles earlier as the chain has flops, inverted when that
number is odd. Lockup latches (DLLx1) add no cycle. The chains are listed
below.

=============  ============  ==========  ===========  =============  =======  ======
Chains         Lane chain    Lane flops  Top flops    Flops in all   Latches  Run
=============  ============  ==========  ===========  =============  =======  ======
even           0             1,302       318          1,620          4        R21,
                                                                              R22
1, 3, 5, 7     1             1,302       318          1,620          1        R21,
                                                                              R22
9, 11, 13, 15  1             1,302       319          1,621          1        R21,
                                                                              R22
=============  ============  ==========  ===========  =============  =======  ======

Lane chain 0 runs through 8 clk_core flops, a latch, the clk_adc flops, a
latch, the clk_half flops, a latch and clk_core flops. Lane chain 1 holds
clk_core flops alone. Every top segment starts with a latch clocked by the
root net that also reaches its lane's clock pin. In shift ``test_mode`` and
``scan_en`` are high and every register shifts on scan_clk through its own
tree.

9 Hand-off views
================

``make views`` writes the views of both levels from their final databases
into ``build/views/rxfe_lane/`` and ``build/views/rxfe_top/``. The files of
each level are listed below.

==================================  ==========================================================
File                                Contents
==================================  ==========================================================
``rxfe_top.gds``                    layout, with the lanes' layout merged in
``rxfe_top.lef``                    abstract with pins and supply straps (section 3.1)
``rxfe_top.v``                      netlist of the top, lanes and SRAMs as cells
``rxfe_top_<corner>.lib``           timing view of the whole top, lanes inside
``rxfe_top_<corner>.spef``          parasitics of the top
``rxfe_top_<mode>_<corner>.sdc``    stand-alone constraints, func and shift
==================================  ==========================================================

The lane has the same set under ``rxfe_lane``. The corners are SS, TT and
FF.

Each Liberty view is written by ``write_timing_model`` in a session that
reads only its own corner, because with several corners loaded every view
gets the slow clock-to-output. The session reads the functional SDC without
``set_driving_cell``, whose delay the model would otherwise put into every
arc. The top's view is written on the lanes' views of the same corner, so
it models the whole top with its lanes inside. In both views the
asynchronous resets carry recovery and removal checks.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same values.

Each stand-alone SDC is written by ``write_sdc`` from the project SDC of
its mode, read with the routed parasitics at its corner. A budget that the
project SDC counts from a register's clock arrival is written as a number
counted from the clock port edge, with that corner's arrival, so the file
sources no script and names no register. Every file is then read by plain
``sta`` with the netlist, the Liberty files and the SPEF, must read without
an error or an unmatched object, and must give the setup and hold slack of
the project SDC within 0.1 ps, for the worst path, for each clock and at
every port. ``make views-faults`` removes a clock and renames a port to
show that the check fails. On R21 and R22 every one of the 12 files passed,
with at most 0.001 ps between the two.

10 Hold buffers
===============

Hold repair added the buffers shown below, by level and by the endpoint
class of the path that each buffer delays (``make hold-table`` writes the
table to ``build/checks/hold_buffers.txt``). Each share is of the level's
own cell area, the lane counted once and the top without its lanes.

=====  ===========  =======  ==========  =========  =========  ======
Level  Class        Buffers  Area (um2)  Share (%)  Limit (%)  Run
=====  ===========  =======  ==========  =========  =========  ======
lane   scan         136      9.9         0.27                  R21
lane   SRAM         0        0.0         0.00                  R21
lane   cross-clock  121      8.8         0.24                  R21
lane   other        234      17.1        0.47                  R21
lane   total        491      35.8        0.99       8          R21
top    scan         1,354    98.7        2.04                  R22
top    SRAM         1,439    104.9       2.17                  R22
top    cross-clock  0        0.0         0.00                  R22
top    other        291      21.3        0.44                  R22
top    total        3,084    224.9       4.65       10         R22
=====  ===========  =======  ==========  =========  =========  ======

A cross-clock buffer sits on a path whose launching and capturing
registers are in different clock domains. Over all levels, eight lanes and
the top, the 7,012 buffers take 511.2 um2 or 1.51% of 33,898.0 um2 of
cells.

11 Estimates
============

The SRAM has one typical Liberty view and no power data. The figures that
rest on it are estimates:

1. Every path through an SRAM pin, timed with the typical view and a 10%
   early and late derate at every corner, and every arc of the top's
   timing view that such a path forms.
2. The 1,439 hold buffers in front of the SRAMs, sized against that view.
3. The block's power and the top's IR drop, which take 1.2 mW for each
   SRAM.
