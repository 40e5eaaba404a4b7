.. ============================================================================
.. r04_bench_and_mutants.rst
.. Testbench under sign-off, and the mutant check
.. ============================================================================

================================
R04 Testbench and Mutant Check
================================

1 Runs
======

``make sim-top``, ``make sim-lane`` and ``make mutants`` ran the top-level
testbench under the sign-off command at commit fb2fafa (FIR_TAPS = 3), and
again after the window-1 check of commit 2065ec7, which gave the same
update_cycles and the mutant figures of section 3. The
lane is tested where it stands, in all eight copies, by the top's bench.

2 Bench
=======

All eight runs pass on both levels (20 of 20 items at the top, 12 of 12 at
the lane), in about 15 s of Verilator time together. The figures are below.

=====================  ======  =========  ============
Figure                 Value   Limit      Run
=====================  ======  =========  ============
update_cycles          2,606   8,192      workload
samples_per_cycle      2.0     2.0        workload
Latency, worst         13.0    16 cycles  adc_ppm
Lane restart           21      40 cycles  reset runs
=====================  ======  =========  ============

3 Mutants
=========

The first draw (FIR_TAPS = 5) caught 24 of 30 over all modules. Better
tests for survivors in the management and estimate paths raised this to 27
of 30. After FIR_TAPS was set to 3 the draw moved and caught 25 of 30 (bar
26). The survivors ``top_acc.v:76`` (``u_acc2.raddr_b[2]`` stuck at 1, the
read address of bank b) showed that the bench checked estimates only for
window 0, which accumulates in bank a. The lag products are taken on raw
samples, so the skew estimate of window 1 does not depend on the FIR set
that the first update commits in the middle of that window. The model now
writes the window-1 skew into each record (fields 27 to 29), and the
workload run clears AUTO before window 1 ends, reads ESTIMATE after the
window-1 update and compares it with the record. The new check was seen to
fail on a record whose field 28 was raised by one.

The check before and after that change is shown below.

===============  ======  ======  =========
Draw             Before  After   Bar
===============  ======  ======  =========
All modules      25/30   26/30   26 (85%)
Control logic    16/20   17/20   14 (70%)
===============  ======  ======  =========

The workload run grew from 34 us to 66 us of simulated time (2.5 s to
5.3 s), and all eight runs take about 15 s of Verilator time together.

The remaining survivors, and why the bench misses them:

- ``lane_clk.v:59`` and ``lane_clk.v:33`` in lane 7: the clk_half phase
  after reset. A lane one clk_half phase off still delivers every product,
  so no port shows it.
- ``top_mgmt.v:615`` (bit 30 of a sequencer header to lane 4) and
  ``lane_cfg.v:137`` (op bit 2 in lane 7). The top never forwards ops 4 to
  15 to a lane, and the lane decodes the op's low bits.
- ``lane_stat.v:217`` (``u_lane0.u_stat.capture_i[1]`` inverted). The lag
  curve is seen only through the interpolated skew, which this change moves
  by less than one step of 1/64 sample.
- ``lane_clk.v:100`` (``test_mode`` stuck at 0 in a reset gate): the bench
  does not run test mode.
- ``lane_stat.v:47`` (the reset value of the lag history in lane 2), which
  changes a few products of the first window after a reset by too little to
  move its estimate.
