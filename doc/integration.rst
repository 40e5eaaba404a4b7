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

A figure that names run R36 comes from the routed top of release 1.0.1,
R36, which is the build of the lane-path hold fix and holds the lane of run
R23. Every other figure comes from release 1.0, whose databases are the
routed lane of R23 and the routed top of R28 (sign-off runs S11 and S12
with ``--release``, S09 and S10 of ``make signoff``), or from R24 or
earlier runs where a table names them. R28 is R24 with the routed repair.
Its floorplan, pins, clock tree and routing are R24's, with 73 cells added
on the routed database (one clock-pin buffer, two hold buffers, buffers
that split the scan-enable nets and repeaters on long wires into lanes),
so figures of R24 that those cells do not touch stand for R28 too.

R37, the build of release 1.0.1 from an empty folder, gave a top equal
to R36's byte for byte (final DEF and netlist), so R36's figures are
release 1.0.1's. R36 was placed, given its clock trees and routed anew. Its die, outline,
pins, PLL keep-out, port-buffer rows and supply straps are those of R24
(the pins, rows, keep-out and supply nets of its final DEF equal R28's),
and its clock trees have R24's roots, lane trunks and buffer levels.
Figures of R24 on these stand for R36 too.

A figure that names R44 or S40 comes from release 1.2, whose top adds
clock gates and was placed, given its clock trees and routed anew from
the same floorplan. Its die, pins, PLL keep-out, supply straps and lane
are release 1.0.1's. Release 1.2's power, IR drop and insertion delay are
given in sections 4.2 and 7, and every other figure of this sheet is
release 1.0.1's or earlier as named.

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
Die                             401.328 x 210.600 um, origin at south-west  R24
Core                            2.160 to 399.168 x 0.270 to 210.330 um      R24
Lane macro                      90.288 x 72.360 um                          R23
Lane rows                       lanes 0 to 3 R0 south at y 2.970, 4 to 7    R24
                                MX north at y 135.264
Lane pitch along x              102.240 um                                  R24
Port-buffer rows                two in each inset, y 0.270 to 0.810 and     R24
                                209.790 to 210.330
Routing and supply layers       M1 to M7                                    R24
Abstract (LEF)                  M1 to M7 blocked over the die, but M1 to    R24
                                M4 open over the PLL keep-out
==============================  ==========================================  ======

The lanes stand 2.160 um from the west and east edges, 2.970 um from the
south edge and 2.976 um from the north edge. The port-buffer rows lie
outside the lanes' 2 um placement halo.

3.2 Pin map
-----------

Every signal pin sits on the die edge, with a buffer of the top behind it
(section 3.4). The pins are listed below by edge, layer and the position of
their centres along the edge. On the south and north edges N is the lane
(0 to 3 south, 4 to 7 north) and the x positions repeat every 102.240 um,
so lane N's pins lie at the figures given plus 102.240 um times (N mod 4).

=====  =====  ==================================  =====================  ======
Edge   Layer  Ports                               Position (um)          Run
=====  =====  ==================================  =====================  ======
west   M6     ``rst_core_n``                      y 96.784               R24
west   M6     ``scan_clk``                        y 97.296               R24
west   M6     ``scan_en``                         y 97.744               R24
west   M6     ``scan_in[15:0]``                   y 98.192 to 105.808    R24
west   M6     ``clk_core``                        y 105.296              R24
west   M6     ``scan_out[15:0]``                  y 106.256 to 113.360   R24
west   M6     ``test_mode``                       y 113.808              R24
south  M5     ``adcN_data[15:0]``                 x 33.036 to 45.996     R24
south  M5     ``clk_adcN``                        x 46.860               R24
south  M5     ``rst_adcN_n``                      x 47.724               R24
south  M5     ``adcN_data[31:16]``                x 48.588 to 61.548     R24
north  M5     as on the south edge                same x as lane N-4     R24
east   M6     ``eq0_data`` to ``eq4_data``        y 101.968 to 114.704   R24
east   M4     ``eq7_data``                        y 105.132 to 107.004   R24
east   M4     ``eq6_data``                        y 107.052 to 108.924   R24
east   M4     ``eq5_data``                        y 108.972 to 110.844   R24
east   M4     ``mgmt_in_data``                    y 110.892 to 112.380   R24
east   M4     ``eq0_valid`` to ``eq7_valid``      y 112.428 to 112.764   R24
east   M4     ``mgmt_out_data``                   y 112.812 to 114.300   R24
east   M4     ``mgmt_in_ready``,                  y 114.348 to 114.492   R24
              ``mgmt_in_valid``,
              ``mgmt_out_ready``,
              ``mgmt_out_valid``
=====  =====  ==================================  =====================  ======

Every bus lies on one layer in bit order, bit 0 westmost or lowest. The ADC
pins stand 0.864 um apart, and the east pins 0.064 um apart on M6 and
0.048 um on M4, with the single management pins in the order listed. The
west pins have no common pitch, and ``clk_core`` sits between
``scan_in[14]`` and ``scan_in[15]``. Pins on M5 are 0.024 x 0.400 um, on
M6 at the west edge 1.000 x 0.032 um, and on the east edge 0.084 x
0.024 um (M4) or 0.069 x 0.032 um (M6).

3.3 PLL keep-out
----------------

The chip PLL sits at the middle of the west edge, in a keep-out from x 0 to
33.480 um and y 78.840 to 131.760 um (R24), a twelfth of the die width wide
and a quarter of its height tall. The block places no cells there and
leaves M1 to M4 free for the PLL, and its own wiring crosses the keep-out
on M5 to M7. The abstract blocks M5 to M7 over the keep-out and leaves M1
to M4 and the implant layers open there. ``clk_core``, ``rst_core_n`` and
the test ports enter on M6 within its span, and their port buffers and the
block's clock root sit at its east side. Chip routing crosses the rest of
the block on M8 and M9.

3.4 Port buffers
----------------

Every signal port has a buffer of the top at its pin (``port_buffer_`` and
the port's name), so no port meets logic directly. The buffers are listed
below. A row names R24 where R36 has the same cell at the same place. The
cells are RVT unless marked.

================================  ==================  ======================================  ======
Ports                             Cell                Placement                               Run
================================  ==================  ======================================  ======
``adcN_data``, ``clk_adcN``,      BUFx4f              inset row at y 0.270 (south) or         R24
``rst_adcN_n``                                        210.060 (north), under its pin, FIRM
``clk_core``                      BUFx4f (LVT)        x 35.262, beside its pin                R36
``rst_core_n``, ``scan_clk``,     BUFx4f              x 35.262, beside its pin                R24
``test_mode``
``scan_en``                       BUFx16f             x 35.262, beside its pin                R24
``scan_in``, ``scan_out``         BUFx4f              x 35.046, y 98.010 to 113.130           R24
``eqN_data``, ``eqN_valid``,      BUFx4f              x 381.132 to 388.692, y 98.820 to       R36
other ``mgmt_*``                                      119.880
``mgmt_out_ready``                BUFx6f (SLVT)       x 385.614, y 115.020                    R36
================================  ==================  ======================================  ======

The west and east buffers are PLACED, so repair may size and move them.
Hold repair put 121 BUFx2 hold buffers between the pin and its port buffer
on 37 inputs of R36: three or four on every bit of ``mgmt_in_data``, two on
``mgmt_in_valid`` and ``scan_in[1]``, and one on ``scan_in[0]``,
``scan_in[8]`` and ``scan_in[9]``. They count in the hold-buffer table
(section 10).

The ADC buffers are matched. Each ADC bus passes 34 BUFx4f of one row, one
for each data bit, ``clk_adcN`` and ``rst_adcN_n``. Each sits straight
below (south) or above (north) its pin, which stands at the x of its lane
pin. Data and clock therefore see the same cell and wires of equal length,
and they differ at the lane pin only by mismatch and OCV. The lane holds
its ADC window 10 ps wider each way than the top for that (section 5.1).
``make adc-window`` times every ADC data pin of every lane against its
lane's clk_adc pin, both from the same port edge, and takes how much later
the data arrives than the clock (setup side) and how much earlier (hold
side). The worst figures of R36, equal to those of R28 in release 1.0, are
shown below.

======  ====  ===============  ==============  ==============  ======
Corner  Pins  Setup side (ps)  Hold side (ps)  Widening (ps)   Run
======  ====  ===============  ==============  ==============  ======
SS      256   5.4              6.1             10.0            R36
FF      256   1.1 to 1.2       2.5             10.0            R36
======  ====  ===============  ==============  ==============  ======

Every lane passes at both corners. With the widening set to 0.1 ps the
check fails at FF on R28 (``make adc-window-fault``), as it must. This
planted fault was not run on R36.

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
from the port's edge to the clock pins of the registers, the port buffer
included. The lanes' share is the arrival at the lane's clock pin in the
top plus the lane's own mean insertion. The SS range and mean of the top
sinks come from the final clock report of R36. The other figures of the
top were not measured on R36 and are release 1.0's. The arrivals at the
lane pins and the top's TT and FF means were measured on the R24 database
with the R23 lane views, one corner a session, and the TT and FF means of
the top sinks in R28's sign-off (S12) equal R24's within 0.2 ps. The
limits are 600 ps for clk_core, 715 ps for clk_half and 350 ps for
clk_adc.

===========  ======================  =====================  =====================  =====================  ============
Port         Sinks                   SS (ps)                TT (ps)                FF (ps)                Run
===========  ======================  =====================  =====================  =====================  ============
clk_core     5,110 top sinks         461.2 to 535.2,        mean 369.8             mean 298.8             R36 (SS),
                                     mean 486.7                                                           R28 (TT, FF)
clk_core     lane clk_core pins      312.7 to 370.8         234.8 to 280.1         192.1 to 230.0         R24
clk_core     1,929 clk_core sinks    lane pin + mean 189.4  lane pin + mean 138.8  lane pin + mean 112.3  R23, S06
             per lane
clk_core     382 clk_half sinks      lane pin + mean 292.2  lane pin + mean 205.4  lane pin + mean 157.9  R23, S06
             per lane
clk_adcN     lane clk_adc pin        25.5 to 29.1           17.6 to 20.0           13.0 to 14.7           R24
clk_adcN     306 sinks per lane      lane pin + mean 129.7  lane pin + mean 93.2   lane pin + mean 73.0   R23, S06
scan_clk     top registers (shift)   mean 497.5             mean 370.3             mean 298.6             R28
===========  ======================  =====================  =====================  =====================  ============

At SS the lane's own insertion runs from 182.7 to 202.1 ps on clk_core,
289.5 to 295.8 ps on clk_half and 126.6 to 135.8 ps on clk_adc (R23). The
ADC clocks have no tree in the top, so their share is the port buffer and
its wires alone.

Flat timing of R36 reads the R23 lane inside R36's top and times every
register sink of both levels from the top's clock ports. The insertion it
gives in functional mode is shown below, and every clock stays within its
limit at every corner. At SS the clk_core skew is 74.0 ps, and the
earliest and latest clk_core sinks are both in the top.

===========  ======================  ================  ================  ================  ======
Clock        Register sinks          SS (ps)           TT (ps)           FF (ps)           Run
===========  ======================  ================  ================  ================  ======
clk_core     20,542 of both levels   461.2 to 535.2    342.6 to 406.4    275.6 to 339.9    R36
clk_half     3,056 in the lanes      590.9 to 610.2    438.7 to 455.2    353.1 to 368.6    R36
clk_adc      2,448 in the lanes      148.8 to 160.9    105.8 to 112.7    81.6 to 87.9      R36
===========  ======================  ================  ================  ================  ======

Release 1.2 adds clock gates to the top and moves its tree. Flat timing
of its build R44 gives the insertion shown below, with a clk_core skew of
74.8 ps at SS, and the top's clock report gives its 5,119 clk_core sinks
489.2 to 564.0 ps at SS (mean 522.2 ps). The lane is release 1.0.1's,
and its clk_half sinks move with the arrival at its clock pin. The same
run passed setup and hold at every corner in both modes, with 53,702
endpoints in functional mode and 54,181 in shift, none of them untimed,
+10.5 ps of setup at SS and +3.2 ps of hold at FF in both modes.

===========  ======================  ================  ================  ================  ======
Clock        Register sinks          SS (ps)           TT (ps)           FF (ps)           Run
===========  ======================  ================  ================  ================  ======
clk_core     20,551 of both levels   489.2 to 564.0    361.6 to 426.2    287.5 to 353.8    R44
clk_half     3,056 in the lanes      604.2 to 627.9    446.3 to 466.2    357.7 to 376.1    R44
clk_adc      2,448 in the lanes      148.8 to 160.9    105.8 to 112.7    81.6 to 87.9      R44
===========  ======================  ================  ================  ================  ======

The flat timing of R36 passed setup and hold at every corner in both modes,
with 53,301 endpoints in functional mode and 53,397 in shift, none of them
untimed. Its worst setup slack (+0.1 ps at SS) and worst hold slack
(+3.2 ps at FF) lie on SRAM write-data pins and are estimates (section 11).

5 Port budgets
==============

5.1 Functional mode
-------------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees
10 fF. The project SDC counts each clk_core budget from the clock arrival
at the top register nearest the mean of all of them, and each ADC budget
from the ``clk_adcN`` port, since the ADC bus is source-synchronous. The
lane counts the same ADC window from its own clk_adc pin and holds it
10 ps wider each way (50 to 410 ps), which covers the mismatch of the
port buffers on data and clock (section 3.4).

The table below gives the budgets as written in the project SDC, and the
same budgets counted from the edge at the clk_core port. Both are input
and output delays in the sense of SDC, so a chip's constraints can take the
second set as they stand. The second set adds the late (max) or early
(min) clock arrival of the reference register of R24 to each input budget
and subtracts it from each output budget. On R22 the same rule gives the
figures of its stand-alone SDC at SS, and the stand-alone SDC of each
corner (section 9) will hold these once it is written for R24. The
reference register's arrival was not measured on R36, so the figures at
the port in this section and in section 5.2 are release 1.0's.

===========================  =====  ===================  ======================  ======================  ======================  ======
Ports                        Dir    SDC max / min (ps)   SS at port (ps)         TT at port (ps)         FF at port (ps)         Run
===========================  =====  ===================  ======================  ======================  ======================  ======
``adcN_data``                in     400 / 60             400.0 / 60.0            400.0 / 60.0            400.0 / 60.0            R24
``mgmt_in_data``,            in     445 / 0              982.1 / 455.7           843.6 / 341.2           766.0 / 276.7           R24
``mgmt_in_valid``,
``mgmt_out_ready``
``test_mode``, ``scan_en``   in     445 / 0              982.1 / 455.7           843.6 / 341.2           766.0 / 276.7           R24
``scan_in``                  in     200 / 0              737.1 / 455.7           598.6 / 341.2           521.0 / 276.7           R24
``eqN_data``,                out    400 / -20            -137.1 / -475.7         1.4 / -361.2            79.0 / -296.7           R24
``eqN_valid``
``mgmt_in_ready``,           out    445 / 0              -92.1 / -455.7          46.4 / -341.2           124.0 / -276.7          R24
``mgmt_out_data``,
``mgmt_out_valid``
``scan_out``                 out    200 / 0              -337.1 / -455.7         -198.6 / -341.2         -121.0 / -276.7         R24
===========================  =====  ===================  ======================  ======================  ======================  ======

In functional mode ``scan_out[k]`` follows the last flop of its chain and
carries nothing, and ``scan_in[k]`` is not sampled. Both keep a nominal
200 ps outside the block and a hold check. The resets are bounded by
888.889 ps from the port to their synchronizers and have no hold check.

5.2 Shift mode
--------------

In shift every port has 3,000 ps each way against the arrival of scan_clk
at the top's registers, with 0 ps minimum. The ADC data inputs count from
scan_clk too, because the ADC registers take their scan input on scan_clk.
Counted from the scan_clk port edge with the reference register's arrival
of R24, the budgets are shown below.

==========  ==================  ==================  ==================  ======
Ports       SS max / min (ps)   TT max / min (ps)   FF max / min (ps)   Run
==========  ==================  ==================  ==================  ======
inputs      3540.4 / 454.9      3400.9 / 339.8      3322.4 / 275.0      R24
outputs     2459.6 / -454.9     2599.1 / -339.8     2677.6 / -275.0     R24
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
``VDD``  M7     74     0.544        x 4.800 to 399.000 at 5.4 pitch,        R24
                                    y 0.261 to 210.339
``VSS``  M7     74     0.544        x 4.160 to 398.360 at 5.4 pitch,        R24
                                    y 0.261 to 210.339
=======  =====  =====  ===========  ======================================  ======

The static IR drop inside the block may take 1.5% of each rail in the
top's grid and another 1.5% in each lane's grid, counted from the M7 pins
with ideal supplies there. The drops measured by the release runs are
shown below.

=========================  ===========  ===========  ======
Grid                       VDD          VSS          Run
=========================  ===========  ===========  ======
Top, from its M7 pins      1.39% (9.74  1.08% (7.57  S29
                           mV)          mV)
Top of release 1.2         1.44% (10.1  1.43% (9.98  S40
                           mV)          mV)
Lane, from its M6 pins     0.42% (2.96  0.44% (3.10  S11
                           mV)          mV)
=========================  ===========  ===========  ======

The SRAM model has no power data, so each SRAM is taken as 1.2 mW (19.2 mW
for the 16). The lane alone draws 14.81 mW at TT on the bench's workload
(S11, and S22 of release 1.0.1), and the block 256.69 mW with its lanes
and SRAMs (S29, release 1.0.1's release run on R37, whose top equals
R36's). Release 1.2 gates the top's registers and SRAM ports, and its
block draws 178.04 mW on the same workload (S40, on R44). Both the block's
power and the top's drop rest on the assumed SRAM figure and the SRAM
view (section 11), so they are estimates.

8 Scan
======

The block has 16 scan chains, each from ``scan_in[k]`` to ``scan_out[k]``.
Chain k runs through chain k mod 2 of lane k/2 (rounded down) and then
through a segment of top registers near that lane. Every flop is an SDFHx1, whose only output
is inverted, so ``scan_out[k]`` gives the bit that entered ``scan_in[k]``
as many scan_clk cycles earlier as the chain has flops, inverted when that
number is odd. Lockup latches (DLLx1) add no cycle. The chains are listed
below. The top's chain report of R36 gives the same top flops and latches.

=============  ============  ==========  ===========  =============  =======  ======
Chains         Lane chain    Lane flops  Top flops    Flops in all   Latches  Run
=============  ============  ==========  ===========  =============  =======  ======
even           0             1,302       318          1,620          4        R23,
                                                                              R24
1, 3, 5, 7     1             1,302       318          1,620          1        R23,
                                                                              R24
9, 11, 13, 15  1             1,302       319          1,621          1        R23,
                                                                              R24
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

Every input pin of a Liberty view carries a ``max_transition`` and every
output pin a ``max_capacitance``, each for the view's corner. An input's
limit is the largest slew at the pin for which every cell input on its net
inside the level stays within its own Liberty limit of 320 ps, after the
wire between them has degraded the slew. An output's limit is the largest
load outside the level for which the cell that drives the pin, and every
cell input on its net, stays within its slew and load limits. Both are
found by bisection in the session that writes the view, on the level's
extracted parasitics, after ``write_timing_model`` (``flow/views/pin_limits.tcl``),
and a comment at the head of the file says so. The lane's views of the
routed lane, which the top is built and signed off with, carry the same
limits, so the top's sign-off judges slew at every lane input and load at
every lane output. The limits are shown below. The lane's come from the
views of R23 (equal to R33's lane), the top's from a scratch session at SS
on the routed top of R28 in release 1.0, since the views of R36 have not
been written.

==============================  ============================  ==========  ==========  ==========
Pins                            Cell at the pin               SS          TT          FF
==============================  ============================  ==========  ==========  ==========
lane data and control inputs    BUFx2 (hold or input buffer)  319 ps      319 ps      319 ps
lane ``clk_core``               three clock-tree buffers      275 ps      273 ps      271 ps
lane ``cfg_data[19:12]``        none (not read)               320 ps      320 ps      320 ps
lane outputs                    BUFx2 (LVT output buffer)     54.6 fF     84.8 fF     93.1 fF
top ADC data, ``clk_adcN``,     BUFx4f port buffer            319 ps
``rst_adcN_n``
top ``clk_core``, ``scan_clk``  BUFx4f port buffer            316 to
``test_mode``, ``rst_core_n``                                 317 ps
top ``scan_in``, ``scan_en``    port buffer, hold buffers     314 to
                                                              317 ps
top ``mgmt_in_data``,           hold buffers before the       302 to
``mgmt_in_valid``,              port buffer                   316 ps
``mgmt_out_ready``
top outputs                     BUFx4f port buffer            88.0 to
                                                              88.2 fF
==============================  ============================  ==========  ==========  ==========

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
with at most 0.001 ps between the two. On R23 the six files of the lane
passed again within 0.001 ps, and so did the six files of the top on R24
and on R28 of release 1.0 (``make signoff``).

10 Hold buffers
===============

Hold repair added the buffers shown below, by level and by the endpoint
class of the path that each buffer delays (``make hold-table`` writes the
table to ``build/checks/hold_buffers.txt``). Each share is of the level's
own cell area, the lane counted once and the top without its lanes.

=====  ===========  =======  ==========  =========  =========  ======
Level  Class        Buffers  Area (um2)  Share (%)  Limit (%)  Run
=====  ===========  =======  ==========  =========  =========  ======
lane   scan         384      28.0        0.76                  R23
lane   SRAM         0        0.0         0.00                  R23
lane   cross-clock  137      10.0        0.27                  R23
lane   other        236      17.2        0.47                  R23
lane   total        757      55.2        1.50       8          R23
top    scan         1,221    89.0        1.80                  R36
top    SRAM         1,465    106.8       2.16                  R36
top    cross-clock  0        0.0         0.00                  R36
top    other        234      17.1        0.34                  R36
top    total        2,920    212.9       4.30       10         R36
=====  ===========  =======  ==========  =========  =========  ======

A cross-clock buffer sits on a path whose launching and capturing
registers are in different clock domains. Over all levels, eight lanes and
the top, the 8,976 buffers take 654.4 um2 or 1.91% of 34,282.9 um2 of
cells (R23 and R36). The count takes the buffers of ``repair_timing
-hold`` (``hold<N>``) and the delay buffers of the routed repair
(``hold_eco_<N>``). R36 has 2,879 of the first kind and 41 of the second.
The top of release 1.0 (R28) had 3,322 buffers (3,320 and two), which took
242.2 um2 or 4.88% of its cells. Up to commit 2f05047 the table missed the
second kind, and ``make signoff`` of release 1.0 printed 3,320.

11 Estimates
============

The SRAM has one typical Liberty view and no power data. The figures that
rest on it are estimates:

1. Every path through an SRAM pin, timed with the typical view and a 10%
   early and late derate at every corner, and every arc of the top's
   timing view that such a path forms.
2. The 1,465 hold buffers in front of the SRAMs in R36, sized against that
   view.
3. The block's power and the top's IR drop, which take 1.2 mW for each
   SRAM.

12 Release 1.1
==============

Release 1.1 changes registers only. CONTROL gains LANE_MANUAL[15:8], one
bit for each lane, reset to 0 (interface specification, sections 4.7 and
5.3). A host that writes CONTROL = 1, as for release 1.0, leaves every lane
automatic. The change is an ECO on the routed top of release 1.0.1: the
lanes, SRAMs, outline, pins, port budgets, supplies and scan ports stay as
released, and chain 3 of the top's scan chains grows from 318 to 327 flops
(the ECO's own chain report). Release 1.1 is signed off (release run S26
of the ECO's configuration). Its top has setup +5.7 ps at SS, hold +3.2 ps
at FF and 256.73 mW (estimate), and its views stand beside the release's
(``make eco1-views``, checked by the stand-alone SDC check). The other
figures of this document are release 1.0.1's. The ECO's views were not
measured for them.
