.. ============================================================================
.. r15_mutants_scan_adc.rst
.. Tests for surviving mutants and ADC toggling in shift
.. ============================================================================

=============================================
Surviving Mutants and ADC Inputs in Shift
=============================================

1 Top survivors
===============

The top draw of S05 caught 26 of 30 mutants and 17 of 20 in control logic,
with survivors 6, 10, 27, 30, 94, 108 and 113 (record r04). Each was looked
at again, and the bench gained checks where a port can see the change. The
RTL and the draw were not changed. The table below gives the outcome.

=======  ====================================================  ==============================
Mutant   Change                                                Outcome
=======  ====================================================  ==============================
6        ``lane_clk.v:59``, lane 7 clk_half phase set at       timing only at the top ports
         release
113      ``lane_clk.v:33``, lane 7 core_release stuck at 0     timing only at the top ports;
                                                               the lane bench catches its kind
10       ``top_mgmt.v:615``, lane 4 cfg_data[30] held at 1     equivalent at the top ports
27       ``lane_cfg.v:137``, lane 7 packet_op[2] stuck at 0    equivalent at the top ports;
                                                               the lane bench catches its kind
94       ``lane_clk.v:100``, lane 0 test_mode out of the       equivalent at the top ports;
         clk_half reset                                        the lane bench catches its kind
108      ``lane_stat.v:47``, lane 2 q_history reset value      equivalent (never read)
30       ``lane_stat.v:217``, lane 0 capture_i[1] inverted     survives, not explained
=======  ====================================================  ==============================

Mutants 6 and 113 move the clk_core cycle on which a product reaches
``top_acc`` by 0 or 2 cycles, and leave its value, order and flags as they
were. The top holds each product for two cycles, so no top port changes,
and the specification gives no latency that a port could check.

Mutant 10 sets bit 30 of a held configuration word. A held word matters
only as a header, and the top never holds a header, since the host and the
sequencer both wait for the last response word, one register after the
lane is back in its header state. Mutant 27 changes only ops with bit 2
set, which the top answers itself and never forwards. Mutant 94 matters
only while the core reset is asserted in test mode, and at the top the
lane's core reset comes from the top's synchronizer, which test_mode holds
released.

Mutant 108 changes the reset value of ``q_history``, which is read only as
Q(2w - k) with k at most w/4, so never before its first write. A copy of
``lane_stat.v`` with every reset value at -1 passed the lane bench, which
compares every lag product with its definition. The statement in record
r04 that this mutant changes products of the first window does not hold.

For mutant 30 the bench now reads lane 0's lag curve through rule 1.
After window 1, lane 0 takes code 1 and then code 2, so its windows 2 and 3
hold a half and a quarter of window 1's curve, and FLAT_FLOOR is set once
above window 2's spread and once at window 3's. The ``workload`` run
reports::

    lane 0: window 2 FLAT_FLOOR 2890621, ESTIMATE 000b0000, bench model 000b0000
    lane 0: window 3 FLAT_FLOOR 1445310, ESTIMATE 0001ffd5, bench model 0001ffd5

A scratch copy of the RTL in which lane 0 alone takes ``capture_i ^ 2``
failed this run three times, but the mutant, as the mutant check applies
it, gave the same estimate words as the design. Its netlist was not read,
so why it survives is not known, and it stays a survivor.

2 Lane bench
============

A bench at the lane's own ports (``tb/rxfe_lane_tb.v``, an extra bench of
the lane's sign-off configuration, two seeds, about 0.3 s) rebuilds the
samples from the equalizer words and checks every lag product, its lag,
first and bank flags, the clk_half phase of ``stat_toggle``, the window
sums, ops 0 and 4 to 15, failed 16-word requests, a core reset in
mid-traffic and a core reset in test mode. It caught lane mutants 9 and 31.
Each planted change below is a scratch copy of one RTL file.

==================================================  =====================
Planted change                                      Lane bench
==================================================  =====================
i_history[8] not cleared by the core reset          fails, product 0
capture_first inverted                              fails, first flag
clk_half mux clk_core input tied high               fails in test mode
half_rst_n without test_mode                        fails in test mode
packet_op[2] stuck at 0                             fails, response header
core_release tied low                               fails, clk_half phase
phase set to 1 at release                           passes (timing only)
q_history reset to -1                               passes (never read)
==================================================  =====================

The top bench also gained a step after a core reset with the ADC resets
held, in which every lane gets a set with all taps non-zero before its
first word (a copy that resets history[2] to -1 failed in all eight lanes),
and 16-word requests that every lane must refuse with status 2.

3 Figures
=========

The mutant checks of the sign-off runs give the figures below.

======================  ==========  ==========  =====
Draw                    before      after       bar
======================  ==========  ==========  =====
Top, all modules        26 of 30    26 of 30    26
Top, control logic      17 of 20    17 of 20    14
Lane, all modules       26 of 30    28 of 30    26
Lane, control logic     17 of 20    17 of 20    14
======================  ==========  ==========  =====

The lane figures come from S04 and S06, the top figures from S05 and the
helper run ``mutants-top`` on the new bench (1,181 s). An extra bench does
not count at a release, where the lane's own draw by the top bench alone
gives 86.7% and 85.0%. The lane survivors are 6, 21, 97, 107 and 110. Lane
21 (FIR history reset value) survived the new reset step, and lane 97
(``capture_first`` inverted) left all 21,709 ``stat_first`` values
unchanged at the lane's ports although a scratch copy with that change
failed at the first product. Neither 21, 97 nor 107 was traced further.

4 ADC inputs in shift
=====================

The scan shift simulation shifts every pattern twice, with all ADC data
inputs held low and then toggled at random on every shift cycle, and fails
a chain whose output differs between the two passes once the chains are
full (finding R15). ``make scan-shift-fault`` now also runs a copy of the
lane netlist in which one scan input takes ``adc_data[0]`` through an XOR,
which must fail. On the netlists of runs R21 and R22 the lane passed (2
chains of 1,302) and the top passed (16 chains of 1,620 or 1,621), and the
planted copies failed on their chain (lane chain 1, top chain 3). The
figures on runs R23 and R24 are in record r13.
