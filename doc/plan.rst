.. ============================================================================
.. plan.rst
.. Design plan: architecture, clocking and floorplan
.. ============================================================================

==========================
berkane-rxfe Design Plan
==========================

1 Design
========

The block is the blind skew and I/Q-imbalance correction front end of a
four-channel DP-QPSK coherent receiver at 1.8 GBd, built in ASAP7 for a
1.125 GHz core clock (888.889 ps). Eight identical lanes each correct one
polarization. A lane takes one 32-bit word per ADC clock cycle (two complex
8-bit samples), passes it through an 8-entry elastic buffer into the core
clock, removes the I/Q skew with a fractional-delay FIR on each tributary,
removes the imbalance with a 2x2 whitening matrix and sends 40 bits with a
valid to the equalizer. The lane also measures its own statistics. The top
accumulates the lag statistics in SRAM, estimates skew and covariance once
per window, and writes new coefficients back to every lane within 8,192
cycles of the window end.

Skew estimation is open loop: the lag products are taken on raw samples at
the elastic-buffer output, so each estimate is absolute. The covariance is
taken on the FIR output, so the whitening matrix whitens the signal that it
is applied to. The ports, registers, packet formats, arithmetic and reset
behaviour are given in the interface specification, which this plan does
not repeat.

2 Levels and units
==================

The design has two levels. ``rxfe_lane`` is hardened once and placed eight
times (``u_lane0`` to ``u_lane7``). ``rxfe_top`` holds the spine logic, the
16 SRAMs and the eight lane macros. The sizing parameter is ``FIR_TAPS``
(3 to 7 accepted, 3 chosen), set in ``rtl/rxfe_defines.vh`` and never overridden at
instantiation.

The units and their first estimates are listed below.

==================  =====  ====================================================  ========
Unit                Level  Function                                              Cells
==================  =====  ====================================================  ========
``lane_eb``         lane   8 x 32 elastic buffer, Gray pointers, slip control    1,000
``lane_fir``        lane   polyphase fractional-delay FIR, two samples a cycle   12,000
``lane_whiten``     lane   2x2 matrix, 10-bit saturated output                   5,000
``lane_stat``       lane   statistic words, lag products, covariance sums        4,000
``lane_cfg``        lane   link receiver, register banks, commit, responses      2,500
``lane_clk``        lane   clk_half divider, test clock muxes, reset sync        200
``top_acc`` (x8)    top    two-cycle read-modify-write with forwarding           5,000
``top_est``         top    minimum search, interpolation, coefficient table      3,500
``top_cordic``      top    CORDIC eigen-decomposition, whitening matrix          4,000
``top_seq``         top    update sequencer, status registers                    1,500
``top_mgmt``        top    management link, lane links, top registers            2,000
``top_io``          top    equalizer retiming, reset distribution, clock root    1,000
==================  =====  ====================================================  ========

The estimates total 26,000 cells per lane and 17,000 at the top. The first
synthesis gave 27,175 lane cells at 3 taps, 32,072 at 5 and 37,925 at 7,
so ``FIR_TAPS`` is 3, the value nearest the estimate (record r01). The
FIR can then move each tributary by half a sample either way, so skews of
up to one sample are corrected and larger ones are clamped. The top
synthesizes to about 31,000 cells, mainly because of the management
buffers, the sequencer's status registers and the accumulators' pipeline
registers. Nothing was added or removed to move either count. The locked
``cells`` setting is twice each estimate (52,000 and 34,000), and the
sign-off size check allows 1.5 times that setting, so it bounds the
synthesized netlists at 78,000 and 51,000 cells. The estimates themselves
are the targets for ``FIR_TAPS``.

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers
``rxfe_ram_32x46``, ``rxfe_clock_gate``, ``rxfe_clock_mux``, ``rxfe_sync``
and ``rxfe_reset_sync``.

3 Lane datapath
===============

3.1 Elastic buffer thresholds
-----------------------------

The read side sees the write pointer through a two-stage synchronizer, so
the true fill runs two to three words above the synchronized fill F. Every
threshold is therefore set on F with those words counted, as shown below.

================  =========  ============  ===========================================
Rule              F          True fill     Reason
================  =========  ============  ===========================================
start reading     2          4 to 5        middle of the 8 entries
hold one cycle    0          2 to 3        never reads a word still being written
discard           3 or more  5 to 6        leaves 2 entries before an overwrite
================  =========  ============  ===========================================

The true fill thus stays between 2 and 6. At 100 ppm a slip is needed about
every 10,000 cycles. A discard waits for the next word number that is a
multiple of 16, at most 27 words after the vote, during which the fill
moves by far less than one word.

3.2 Latency
-----------

Every stage after the elastic-buffer read is fixed, so the latency from the
read to the output is equal in every lane. The budget is shown below at the
discard threshold, where a word waits longest.

=====================================================  ==========  ======
Stage                                                  Clock       Cycles
=====================================================  ==========  ======
ADC input register                                     clk_adc     1
Elastic buffer residence, at most                      both        6
FIR (multiply, two adder-tree stages, round)           clk_core    4
Whitening (multiply, add, round into the output)       clk_core    3
Top retiming register at the east edge                 clk_core    1
Total                                                                15
=====================================================  ==========  ======

The limit is 16 cycles. The FIR's own delay of (FIR_TAPS-1)/2 samples is a
property of the coefficients and is not counted.

3.3 Widths
----------

The widths follow from the 8-bit samples and the default window of 2^16
samples (16,384 statistic samples). A lag product is at most
(2^7)^2 x (2^7)^2 = 2^28, so it needs 29 bits unsigned. Each lag receives
16,384 / 32 = 512 products per window, so its accumulator needs 38 of its
40 bits. The FIR output is at most 2^9 in magnitude, so a square is at most
2^18 and a window sum at most 2^32, which needs 33 bits (signed for IQ) of
the 40-bit sum registers. The FIR product of an 8-bit sample and a 10-bit
coefficient needs 18 bits, and a sum of seven such products 21 bits.

4 Statistics and estimation
===========================

The statistics take one sample in four (every even-numbered valid word).
The lag index steps every two products and sweeps all 32 lags 256 times in
the default window, so each lag is averaged over the whole window and both
the SRAM read and the forwarding path of the accumulator are used. The
window counter and the lag counter run in clk_core where the word is
captured; the products, the sums and the statistic port registers run in
clk_half.

The true skew is the minimum of the I²Q² lag curve: for unit-power QPSK
with a turning carrier the mean at the true lag is 1/8, against 1/4 at
distant lags. The estimator therefore searches for the minimum and
interpolates a parabola through it and its neighbours. The whitening matrix
is g C^(-1/2), formed from the eigen-decomposition of the 2x2 covariance by
a vectoring CORDIC (angle and magnitude), a rotation CORDIC (cosine and
sine of the angle), a serial square root and a serial divider.

The update of one lane needs 35 SRAM reads, one 7-word read of the lane's
sums, the estimator and the CORDIC, and a burst of four packets (about 22
words). The plan allows 600 cycles per lane, 4,800 for eight, against the
limit of 8,192. The shortest window (2^14 samples, 8,192 cycles) is as long
as the deadline, so the bank that the estimator reads is never reused
before it has been read.

5 Memories
==========

The 16 SRAMs are ``fakeregfile_32x46`` (two-port 1R1W, 32 words of 46
bits, 6.08 x 16.8 um, all signal pins on the west edge on M4, one typical
Liberty view). Bits 39:0 hold the accumulator and bits 45:40 are written as
zero. The write mask is tied high. The kit's Verilog model has the wrong
ports, so the project uses its own model (``rtl/models/fakeregfile_32x46.v``)
behind ``rxfe_ram_32x46``. That model returns X for a read that meets a
write to the same address on the same edge, so a simulation shows that the
design never uses such data. Timing that touches an SRAM rests on the
typical-only view with a 10% derate and is an estimate.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed below.

==================  =====  =========================================  ==========  =========
Clock               Level  Source                                     Period      Insertion
==================  =====  =========================================  ==========  =========
``clk_core``        both   port ``clk_core`` (chip PLL, west edge)    888.889 ps  600 ps
``clk_half``        lane   divider on clk_core at the lane root       1777.778    715 ps
``clk_adc0..7``     both   port, forwarded with each ADC bus          888.889 ps  350 ps
``scan_clk``        both   top port; the lane's clk_core port         10 ns       none
==================  =====  =========================================  ==========  =========

Uncertainty is 27 ps for setup and 8 ps for hold on every clock, with 5%
OCV derates early and late on cells and nets and 10% on the SRAM. The ADC
clocks are asynchronous to clk_core and to each other, and every crossing
keeps a maximum-delay bound. clk_half is synchronous to clk_core and timed
both ways. Skew must stay within 80 ps for each clock in each partition and
within 100 ps for clk_core across the hierarchy.

6.2 Modes
---------

There are two modes, ``func`` and ``shift``. In shift, ``test_mode`` and
``scan_en`` are high, the top muxes ``scan_clk`` into the clk_core root and
each lane muxes its clk_core port into the clk_adc and clk_half roots, so
every register shifts on scan_clk through its own tree. Registers use
synchronous resets. Only the reset synchronizers have asynchronous ones,
and ``test_mode`` forces every synchronized reset inactive.

The ADC bus is source-synchronous, so its window of 60 to 400 ps counts
from clk_adcN at the top's port and from clk_adc at the lane's pin. The
lane holds a window 10 ps wider each way (50 to 410 ps) for the mismatch
and OCV of the top's port buffers on data and clock, which ``make
adc-window`` measures on the routed top at SS and FF. In shift the ADC
registers take their scan input on scan_clk, so adc_data counts from
scan_clk at every level, with no exception.

6.3 Reset lengths
-----------------

The core reset passes a two-stage synchronizer in the top and three
register stages to the lane logic, and the clk_half registers need two
clk_half edges (four clk_core cycles) while it is asserted. The ADC reset
passes a two-stage synchronizer into each clock, and the hand-over of
interface section 7.2 runs after the release on its own. A minimum of 16
cycles of each clock involved covers these with a margin of half.

6.4 Clock trees
---------------

In the lane, the tree builder builds the clk_core, clk_half and clk_adc
trees. The clk_half divider is then moved onto the clk_core root net behind
a BUFx4f of its own, so the clk_half sinks trail the clk_core sinks by the
divider, its buffer and the root mux alone. The tree builder also balances
the test inputs of the clk_adc and clk_half muxes against the clk_core
sinks with chains of delay buffers. Those inputs carry a clock only in
shift, so the chains are removed.

At the top, the clock mux stays fixed at the east side of the keep-out and
drives a BUFx12f root buffer beside it. The tree builder builds the
register tree with repeaters every 60 um and clusters of at most 20
registers within 30 um, and it delays the register tree to match the
lanes' clock pins plus the insertion delay that the lane view gives (about
200 ps at SS). The lanes' own branch is then replaced by an H-tree of
BUFx12f buffers along the middle of the spine: from the root buffer to the
spine's centre, to the middle of each half, and to each lane column, whose
buffer drives the south and north lane pins. Each lane pin sits behind seven
of the 12 trunk buffers on paths of equal length, with a repeater at most
every 60 um. The tree builder's own branch had two buffers with up to 130
um of wire each, and clocked the lanes 290 ps after the registers. The SRAM
clock pins are taken off the net before the tree, and each SRAM gets a
BUFx4f fed from the net one level above the leaf buffer that clocks the
registers nearest to it, so an SRAM is clocked about one leaf buffer ahead
of its registers.

7 Scan
======

Scan uses 16 top-level chains. Chain k runs from ``scan_in[k]`` through
chain k mod 2 of lane k/2, then through a segment of top registers, to
``scan_out[k]``. The lane's scan input keeps the net that the RTL gives it,
so the lane inputs of the netlist match the RTL. Flops are swapped to SDFHx1 at the floorplan by a project
script, because the stock scan replacement does not run on ASAP7, and
stitched by location after global placement by a second one. SDFHx1 has
only an inverted output, so every stage inverts the shifted data.

A lockup latch (DLLx1, transparent while its clock is low) follows the last
flop of every clock domain that hands over to another, and sits at the start
of every top segment, where the chain leaves a lane. It is clocked by the
launching domain's ungated root, and at a lane's exit by the root net that
also reaches the lane's clock pin. A lane chain ends on a flop, because a
latch there would launch on the falling edge into the lane's functional
output budget.

The chains inside a lane are shown in the table below. Both ends of each
lane chain are clk_core flops, so the scan ports meet the same budgets as
the other clk_core ports.

=====  ==========================================================
Chain  Order
=====  ==========================================================
0      8 clk_core flops, latch, clk_adc flops, latch, clk_half
       flops, latch, clk_core flops up to half the lane
1      the remaining clk_core flops
=====  ==========================================================

The top's flops are split into four columns by x, each column into a south
and a north half, and each half into two segments, so that each segment
starts near the lane it follows. Synchronizer first stages and the reset
synchronizers' asynchronous-reset flops stay out of the chains, so no chain
ends on a first stage.

8 Floorplan
===========

8.1 Die
-------

The die is a rectangle near 2:1. Lanes 0 to 3 form the south row (R0, ADC
pins on the die's south edge) and lanes 4 to 7 the north row (MX, ADC pins
north), west to east, with channels of at most 12 um between lanes. The
lanes stand 2.16 um from the west and east edges and 2.97 um from the
south and north edges. The deeper insets hold two rows of cells outside the
lanes' 2 um placement halo for the ADC port buffers. The spine between the rows holds the top logic and
the SRAMs. The chip PLL keep-out sits at the middle of the west edge, a
quarter of the die height tall and a twelfth of its width wide, with no
cells and M1 to M4 blocked, so the spine is at least a quarter of the die
height. clk_core, rst_core_n and the test ports enter on M6 within the
keep-out's span, where only M1 to M4 are blocked. The clock root and reset
synchronizer sit at the east side of the keep-out. Lanes 0 and 4 face the
keep-out over their west 40 um, and since all lanes are one macro, no lane
has a spine-side pin there.

Every switching port of the top has a buffer of the top at its pin. Each
ADC data bit, clk_adcN and rst_adcN_n gets a BUFx4f straight below or above
its lane pin, so data and clock of one bus pass the same cell and matched
wires. The lane's ADC pins stand 0.864 um apart for that. The east ports'
buffers sit at the east edge and the west ports' at the keep-out's east
side, in the band between the SRAMs of lanes 0 and 4. An equalizer output
has 888.9 - 400 - 27 = 461.9 ps from the clock edge to its port, less the
register's clock-to-output and the port buffer, so the equalizer output
registers are held in a 10 um region at the east edge of the spine.

Each lane's SRAM pair sits in the spine beside that lane's inner edge, the
two SRAMs mirrored (MY and R0) so their pins face the ``top_acc`` logic
between them. The estimator, CORDIC and sequencer sit in the middle of the
spine, and ``top_mgmt`` and the equalizer retiming registers at its east
end, next to their ports.

8.2 Lane outline
----------------

Lane utilization is the final cell area (scan, clock tree, hold and repair
buffers included, fill, decap and taps excluded) over the lane's core area,
held at 58% within 2 points. Scan adds about 25% to each flop (SDFHx1
against DFFHQNx1), and the tree and hold repair add about 3% more, so the
outline is sized from the synthesized area times the growth measured at the
first placement and tree. With a growth of 1.063 (1.032 from synthesis to
placement and 1.03 through the tree and hold repair at three corners) the
lane at 3 taps is 90.288 x 72.360 um and reaches 58.4% (run R21 of the run
table). The outline follows the synthesized area, so it grew from 89.856 x
71.820 um when synthesis began to keep every RTL register.

The spine must leave a band between the south and north SRAM rows for the
east-west buses. The SRAMs stand 16.8 um tall, 2.16 um from their lane, so
a 22 um band needs a spine of 2 x (2.16 + 16.8) + 22 = 59.9 um. With
channels of 12 um and the 2.97 um insets the die is then 401.328 x 210.600
um (84,520 um2 against the goal of 90,000, ratio 1.91) and the spine 59.94
um, 28.5% of the die height. With the 49.7 um spine of the
first floorplan (the minimum quarter of the die), the band was 11.8 um and
global routing overflowed on M2 to M6 beside the SRAMs (runs R17 and R18).

Inside a lane the data flows from the ADC edge to the spine edge: the
elastic buffer and the clk_adc domain sit at the outer edge, the FIR and whitening in the middle, and the statistics, the
configuration logic and the output registers at the spine edge.

8.3 Layers and power
--------------------

Lanes route on M1 to M6 and the top on M1 to M7, for signals, clocks and
supplies. The lane grid has M1 and M2 rails and M5 and M6 straps, with its
supply pins on M6. The top adds M7 straps over the lanes and the spine,
joined to the lanes' M6 pins in a macro grid. The static IR-drop limit of
3% per rail is shared out as 1.5% in the lane and 1.5% at the top. Each
SRAM is taken as 1.2 mW.

The top's M7 straps are its supply pins, at a pitch of 5.4 um, below the
SRAM width of 6.08 um, so that a VDD and a VSS strap cross every SRAM. Over
each SRAM, M5 straps at 0.54 um reach its M4 supply pins. At a 10.8 um M7
pitch an SRAM drew its current up to 5 um along the M6 straps, and the drop
was 2.2% (run S03).

9 Targets
=========

The targets are shown below with the owner of each measurement.

==============================================  ==========================  ======================
Target                                          Limit                       Measured by
==============================================  ==========================  ======================
Setup and hold, SS 0.63 V 100 C with OCV;       no negative slack, both     sign-off command
hold also at TT and FF                          modes
Hold buffers, share of cell area                8% per lane, 10% at top     project script
Skew                                            80 ps per clock per         project script
                                                partition, 100 ps
                                                clk_core across levels
Insertion delay                                 clk_core 600 ps, clk_half   project script
                                                715 ps, clk_adc 350 ps
SLVT cells                                      at most 32% of cells        project script
Static IR drop                                  1.5% lane, 1.5% top         sign-off command
Re-estimation of all lanes                      8,192 cycles after each     testbench figure
                                                window                      ``update_cycles``
Output rate                                     2 samples per lane per      testbench figure
                                                cycle                       ``samples_per_cycle``
Lane utilization                                58%                         project script
==============================================  ==========================  ======================

10 Known risks
==============

The known risks and their handling are these.

1. In shift, chains run from clk_adc registers into clk_core registers
   about 250 ps later in the tree. Chains are ordered by domain, with a
   lockup latch on the launching clock at every domain change and every
   partition crossing.
2. clk_half trails clk_core through its divider, and the top-to-lane and
   SRAM-pin paths are short. The divider takes its clock from the lane's
   clock root, so clk_half sinks trail clk_core sinks only by the divider
   delay. The SRAM clock pins take a branch about 40 ps earlier than the top
   registers, and hold is repaired with delay cells.
3. The accumulator's second cycle holds the forwarding mux, the 40-bit add
   and the write-port wire, and the ``top_acc`` logic sits between its two
   SRAMs.
4. The equalizer aligns polarizations by count, so the latency from the
   elastic-buffer read is the same constant in every lane, and the two
   lanes of a channel discard the same word numbers.

11 RTL freeze
=============

The RTL of release 1.0 was frozen at commit fb2fafa. Release 1.1 changed
``top_mgmt``, ``top_seq`` and ``rxfe_top`` for LANE_MANUAL, first as an ECO
and then folded into ``rtl/`` for release 1.2 (section 12). The release 1.2
changes to ``rtl/`` are the clock gates of section 13, whose reason is the
power measurement of section 13.1. Any other change to ``rtl/`` needs a
reason from a report, a review or a failing test, named in its commit.

12 Releases
===========

Release 1.0 and release 1.0.1 (the flat hold fix) build from tags
``v1.0`` and ``v1.0.1``. Release 1.1 added LANE_MANUAL to CONTROL
(interface specification, sections 4.7, 5.3, 6.2 and 8) as an ECO on the
routed top of release 1.0.1, with its own stage, sign-off configuration and
frozen table, and builds from tag ``v1.1``. Release 1.2 starts from release
1.1's function: the ECO's RTL, model and testbench changes are part of
``rtl/``, ``model/`` and ``tb/``, and the testbench and vectors are locked as
release 1.1 has them. Main builds release 1.2 through the full flow, and
the ECO stage is no longer part of it.

13 Release 1.2 power recovery
=============================

13.1 Measurement
----------------

The power check of the sign-off command gives one figure per instance of
the top (``power/instances.tsv``) from the workload's gate-level activity
at TT. The lanes count with the 14.81 mW of their own run, and each SRAM
with its Liberty view plus the 1.2 mW that the locked limits assume
(``power.macro_mw``). The top's own share of release 1.0.1's 256.69 mW
(sign-off run S29) was split by class with ``scripts/power_breakdown.py``
as shown below. The ungated build of release 1.2's folded RTL (run R38,
sign-off S31) gave 256.66 mW and the same classes within 0.1 mW, and it
is the reference for every figure of the release.

==========================  ======  ========  ===============================
Class                       Cells   mW (S29)  Note
==========================  ======  ========  ===============================
SRAM clock pins and pins    16      99.22     Liberty view, typical only
Flops and latches           5,110   8.01      register groups below
Data logic                  27,929  5.31      by the unit of the registers fed
Clock leaves                256     3.92      drive 5,110 flop clock pins
Clock branches              134     1.13
Hold buffers                2,920   0.51
SRAM clock branch           16      0.48
Clock trunk                 32      0.40      root, lane trunk, delay buffers
==========================  ======  ========  ===============================

The SRAM view charges 1.345 pJ to each edge of each clock pin, whether
the port is used or not, so the 32 clock pins draw 96.84 mW at 1.125 GHz.
The workload enables a read port in 18% to 32% of the cycles and a write
port as often, 25% on average. The flops' power is almost all clock-pin
energy: the Liberty view gives SDFHx1 0.761 fJ a cycle at the clock pin
(0.856 uW), and the leaf buffers add 0.767 uW a flop for their wire and
pins. Of the 5,110 flops, 3,269 in the groups of ``doc/gating.rst`` show
fewer than 0.01 Q toggles a cycle on the workload (most under 0.001),
while the accumulators' registers (1,104) show 0.07 to 0.16 and the
equalizer outputs (320) 0.24.

13.2 Measures
-------------

The measures and their expected savings on the workload are listed
below. Each saving is a lower bound from the Liberty energies and the
workload's activity of S29.

================================  =======================================  ==========
Measure                           Derivation                               Saving
================================  =======================================  ==========
SRAM clock gates (32)             each clock pin is clocked only in the    72.6 mW
                                  cycles that its port is enabled: 96.84
                                  mW x (1 - duty), with each pin's duty
                                  from the workload
Register-group gates (86)         3,187 flops (after synthesis) behind     2.7 mW
                                  gates that open in under 1% of the
                                  cycles, at the Liberty clock-pin energy
                                  alone (0.856 uW a flop); the leaf
                                  buffers' share (a further 2.4 mW) is
                                  not counted
Gates' own clock pins (118)       ICGx1 0.398 fJ a cycle at its clock pin  -0.05 mW
Sum                                                                        75.3 mW
================================  =======================================  ==========

The accumulators' registers are not gated: they load in about half the
cycles (a product arrives every other cycle), so a gate would save about
0.8 mW, and their write-data path into the SRAM is the top's worst setup
path. The equalizer outputs change in most cycles. The trunk's delay
buffers (0.10 mW) and the hold buffers (0.51 mW) are too small to pursue.

Most gated registers keep their write condition in the data path, so the
feedback muxes stay (``doc/gating.rst``, section 1). The locked testbench
writes and reads registers and runs an estimate window in test mode, where
``test_enable`` holds every gate open, and the registers must hold there.
Only registers that are read in the cycle after a write lose the mux. The
mux area that release 1.1's figures counted on (about 140 um2) therefore
stays, which keeps the hold-buffer share as before (section 13.4).

13.3 Clock tree
---------------

The tree builder counts a clock gate's clock pin as a macro sink, beside
the lane clock pins, and the lane trunk of section 6.4 would leave the gate
on a destroyed net. The top's tree stage therefore takes every gate's
clock pin off the clock net before the tree builder runs, as it does for
ungated SRAM pins, and joins the gates to the tree as shown below. On the
gated top (run R39) this gave 411 gates (86 of the netlist and 325
copies) and clocked the gated flops at 546 to 609 ps and the ungated ones
at 538 to 601 ps on placement parasitics at SS, against 531 to 579 ps on
the ungated build (R38). Gates joined afterwards to a tree built without
the gated flops, or left to the tree builder as macro sinks, clocked the
gated flops 50 to 100 ps late.

==================  =========================================================
Gate                Connection
==================  =========================================================
SRAM read or write  placed at the SRAM's clock pins in place of the SRAM
                    branch buffer, sized to drive its pin (ICGx4), and fed
                    from the net one level above the leaf buffer nearest
                    the SRAM, as the branch buffer was
Register group      its flops stay on the clock net while the tree is built,
                    so the tree builder clusters and balances them with the
                    other flops; they are then grouped by the net that
                    feeds their leaf buffers, in clusters of at most 20,
                    and each cluster moves to a gate of its own on that net
                    (the netlist's gate, then copies on the same enable),
                    sized like a leaf buffer (ICGx4) and placed at the
                    cluster; a leaf buffer left without flops is removed
==================  =========================================================

The SRAM branch takes only leaves with no gate above them. The stage then
traces every register, latch, gate, SRAM and lane clock pin back through
buffers, inverters and gates to the clock mux, and stops on any pin that
does not get there. With ``CTS_FAULT=gate_left_off`` the stage leaves one
gate off the tree, and the check must stop it.

The scan chains are stitched after global placement, by location, before
the gates take their flops. On the first gated build (R40) 3,254 of the
5,101 shift links then joined flops on different leaves, where the link
sees the skew of two leaves and the OCV of two gates, and the scan inputs
took 1,308 of the tree stage's 2,359 hold buffers (1,885 on the ungated
build). The tree stage therefore reorders each run of top flops between a
chain's lockup latch and its output leaf by leaf
(``scripts/scan_restitch.tcl``): leaves by nearest neighbour from the
run's entry, flops within a leaf the same way, the run's entry, length and
last flop unchanged, so the chain report of the placement stage and the
scan shift simulation still hold. On R41 it left 739 links between leaves
and the tree stage added 1,453 hold buffers (105.9 um2).

13.4 Targets
------------

The targets of release 1.2 are set against the ungated build (R38) and
shown below. The power goal is a ``[[goal]]`` of the top's sign-off
configuration, and the hold-buffer, skew and insertion figures come from
the project's own checks.

================================  ================================================
Figure                            Target
================================  ================================================
Block power on the workload       at most 181.3 mW: the ungated build's 256.66 mW
(``power_mw``)                    (S31) less the 75.3 mW of section 13.2, below
                                  the ceiling of 245 mW
Setup at SS with OCV, both modes  never negative; at least +4 ps at the top and
                                  in flat timing
Hold at SS, TT and FF             at least +3 ps at FF, at the top and in flat
                                  timing
Hold-buffer area at the top       no larger than the ungated build's (214.1 um2,
                                  4.34%, R38), and within the locked 10%
Clock skew and insertion          80 ps a domain, 100 ps across levels; 600, 715
                                  and 350 ps of insertion
Gating checks                     timed in both modes, no negative slack
Locked limits, ports, outline,    unchanged
floorplan, pins and budgets
================================  ================================================

The routed repair also repairs setup at SS on the extracted
parasitics of each round, by sizing only, wherever an endpoint is within
10 ps, as the release 1.1 ECO's second round did (+5.7 ps at its sign-off
from +0.07 ps). The hold finder of the routed repair reads every endpoint
under its margin. Paths launched in a lane keep 12 ps there (3 ps
elsewhere), since flat timing read such a path 8.0 ps worse than the top's
sign-off on R38 (+1.5 ps flat at FF against +9.5 ps at the top). Both
flat endpoints under +3 ps there were lane 1's response words into
``u_mgmt.rsp_data_q`` (+1.5 and +2.5 ps).

In shift the hold finder also reads the lane-launched paths at FF, on a
shift view of the lane, and keeps 20 ps there. The func view's clk_half
arcs run through the divider, which shift bypasses. The shift view's
early clock-to-output arc is still longer than the lane's fastest path,
and flat timing read the u_acc2 inputs from lane 2 15.2 to 16.0 ps worse
than the view on R42 (``u_acc2.prod_in[22]`` +18.0 ps on the view and
+2.1 ps flat), so 20 ps leaves the flat +3 ps. The swap ECO leaves every cell that drives a clock net in its
flavour. A faster clock cell moves its whole subtree, and on R41 the
register tree's delay buffers in SLVT clocked the top 40 ps ahead of the
lanes (record r22, section 11).
