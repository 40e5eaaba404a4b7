.. ============================================================================
.. r21_mutant_equiv.rst
.. Equivalence runs of the surviving mutants
.. ============================================================================

=====================================
Equivalence Runs of Surviving Mutants
=====================================

1 Runs
======

Records r15 and r17 explained the mutants that survive the top draw (6,
10, 27, 94, 108, 113) and the lane draw (6, 110) but ran no proof.
``scripts/mutant_equiv.sh`` now compares each of them with the original
RTL. The change compared is the one the sign-off command simulates, read
from its mutated netlist (``mutated.v`` in the mutants folder of the top
and lane sign-off runs), and the script writes it back into a copy of the
RTL line under ``build/equiv/<mutant>/rtl``. The lane RTL equals that of
release 1.0.1. Mutant 10 runs on ``top_mgmt.v`` of release 1.0.1, because
the top's RTL now changes for clock gating. This clone carries no tag
``v1.0.1``, so the script takes the file from 2f12b59, after which only
records and scripts change up to the tag.

Each run puts the original (gold) and the mutant (gate) of one module into
``miter -equiv -flatten``, places the miter in an environment
(``tests/equiv/env_*.v``) that both sides share, and turns every clock,
derived clock and gate latch into logic on one global step
(``clk2fflogic``). The sections of ``tests/equiv/<mutant>.ys`` build one
such model per level and test_mode. ABC's ``bmc3`` searches the AIGER form
of the model for an input sequence that parts the outputs. Yosys's solver
alone took 5 minutes to reach step 18 of a lane model whose first
difference bmc3 found at step 72 in under a second. A sequence found is
replayed in ``sat -seq N -prove trigger 0 -set-init-zero`` with every
input pinned, so DIFFERS is a failed bounded
proof in Yosys. Where that replay needs more than 6 GB (the whole lane of
mutant 27 and the 300-step traces of mutant 108) it runs in Yosys's
simulator instead, and the line says ``sim replay``. Two sat replays of
10 and 17 GB were ended by the session's memory guard while the sign-off
of the ungated build ran. Without a sequence, ``sat -tempinduct -prove
trigger 0 -set-init-zero`` must close for PROVEN.

A mutant runs first at its own module. The enclosing rxfe_lane runs as
well where the module's differing port is internal to the lane, or where
the lane ties the module's inputs together (clk_half, half_phase and
half_rst_n of lane_stat, which are free at lane_stat's own level).

2 Assumptions
=============

The environment applies the conditions below and no others. Inputs not
named are free in every step.

==================  ==========================================================
Input               Model
==================  ==========================================================
``scan_en``         0, as the sign-off configuration holds it in functional
                    mode
``test_mode``       static; each run ties it to 0 or to 1
``clk_core``        toggles in every step, so one step is half a period
``clk_adc``         the same period, half a period from clk_core, which is one
                    phase of two asynchronous clocks (plan, section 6.1)
``clk_half``        lane_clk's divider; a clk_half register takes its input
                    as it was before the clk_core edge that raises clk_half,
                    as the hold checks between the two clocks guarantee
start               every register at 0
core reset          asserted from the first cycle for at least 16 clk_core
                    cycles (interface specification, section 7.1), released
                    in a cycle the solver picks, and not asserted again
ADC reset           the same, for at least 16 cycles of both clocks
                    (section 7.2), and asserted again only in the guided
                    lane run of mutant 108
==================  ==========================================================

The ADC clock never runs faster than clk_core in this model, so the
buffer's discards for a fast ADC are reached only through ``pair_vote``.
The two runs of mutant 108 are guided further (section 4.4) and can show
a difference but not prove its absence.

3 Results
=========

``scripts/mutant_equiv.sh`` ran on main at dc9c41c in 6 minutes 12
seconds with two jobs and printed these lines::

    EQUIV top 6 DIFFERS lane_clk (test_mode 0): DIFFERS half_phase at step 38; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    EQUIV top 10 DIFFERS top_mgmt: DIFFERS cfg_data at step 2
    EQUIV top 27 DIFFERS lane_cfg (test_mode 0): DIFFERS rsp_data at step 42; rxfe_lane (test_mode 0): DIFFERS rsp_data at step 44 (sim replay)
    EQUIV top 94 DIFFERS lane_clk (test_mode 0): PROVEN induction length 9; lane_clk (test_mode 1): DIFFERS half_rst_n at step 1; rxfe_lane (test_mode 1): DIFFERS stat_toggle,stat_first at step 44
    EQUIV top 108 DIFFERS lane_stat: DIFFERS stat_prod at step 302 (sim replay); rxfe_lane (test_mode 0): DIFFERS stat_prod at step 372 (sim replay)
    EQUIV top 113 DIFFERS lane_clk (test_mode 0): DIFFERS clk_half,half_phase at step 38; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    EQUIV lane 6 DIFFERS rxfe_clock_gate (test_mode 0): PROVEN induction length 1; rxfe_clock_gate (test_mode 1): DIFFERS gclk at step 2; lane_cfg (test_mode 1): DIFFERS fir_i_coef at step 8; rxfe_lane (test_mode 1): DIFFERS rsp_data at step 10
    EQUIV lane 110 DIFFERS lane_stat: DIFFERS stat_toggle,stat_first at step 49; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    MUTANT_EQUIV PASS

A step is half a clk_core period and the first rising edge is at step 2,
so step 2n is clk_core edge n. An input is taken on the edge after the
step that sets it, and a register output changes on its edge. The table
below gives the verdict of each mutant at the highest level run.

=========  ==================================  ==============  ===============================
Mutant     Change as simulated                 Verdict         First difference
=========  ==================================  ==============  ===============================
top 6      lane 7 ``phase`` set to 1 at        DIFFERS         rxfe_lane ``stat_toggle``,
           release (``lane_clk.v:59``)                         edge 36
top 10     lane 4 ``cfg_data[30]`` set on      DIFFERS         top_mgmt ``cfg_data[158]``,
           every cycle without a load                          edge 1
           (``top_mgmt.v:615``, release
           1.0.1)
top 27     lane 7 ``packet_op[2]`` read as 0   DIFFERS         rxfe_lane ``rsp_data[30]``,
           (``lane_cfg.v:137``)                                edge 22
top 94     lane 0 ``half_rst_n`` without       PROVEN with     rxfe_lane ``stat_toggle``,
           test_mode (``lane_clk.v:100``)      test_mode 0,    edge 22
                                               DIFFERS with 1
top 108    lane 2 ``q_history[31]`` cleared    DIFFERS         rxfe_lane ``stat_prod``,
           on every cycle without a word and                   edge 186
           kept through reset
           (``lane_stat.v:47``)
top 113    lane 7 ``core_release`` stuck at    DIFFERS         rxfe_lane ``stat_toggle``,
           0 (``lane_clk.v:33``)                               edge 36
lane 6     tap 1 I shadow gate without test    PROVEN with     rxfe_lane ``rsp_data``,
           enable (``rxfe_clock_gate.v:19``)   test_mode 0,    edge 5
                                               DIFFERS with 1
lane 110   ``capture_load`` on the other       DIFFERS         rxfe_lane ``stat_toggle``,
           clk_core edge (``lane_stat.v:204``)                 edge 36
=========  ==================================  ==============  ===============================

Every mutant is decided, and none is equivalent at the lane's ports in
both test modes. Each one therefore needs a test that reaches it, or, where
only the top draw counts it, an argument at the top that these runs do not
give.

4 Mutants
=========

4.1 Clock and statistics (top 6, top 113, lane 110)
---------------------------------------------------

All three show on the same trace: both resets released on edge 17, ADC
words of zero, no configuration and no votes. The first product leaves
the original on edge 36. Replaying the trace 8 edges further gives the
outcome below.

=========  ==========================================================
Mutant     clk_half ports against the original
=========  ==========================================================
top 6      every product 2 edges later, the first on edge 38
top 113    every product 1 edge later, on the other clk_core parity
lane 110   no product in the 8 edges
=========  ==========================================================

The capture registers of lane_stat must load on the clk_core edges where
clk_half falls. Mutant 6 inverts ``half_phase`` against the divider and
mutant 110 inverts it in ``capture_load`` alone, so both load on the edges
where clk_half rises. In hardware a clk_half register then takes the old
capture value, and a statistic word that becomes pending just before a
falling edge waits 2 cycles more (mutant 6) or is dropped with
``pending_full`` (mutant 110). Statistic words arrive every second cycle,
so one release timing decides the parity for the whole stream, and the
other parity hides both mutants. The RTL simulator is different again: a
clk_half register clocked on the same edge as a capture register sees its
new value, so in the bench the visible parity of mutant 6 is the other one.
Mutant 113 leaves the divider unaligned at release, against the rule of
the interface specification, section 4.2, that clk_half rises two cycles
after the release in every lane.

Better test: the lane bench runs with the ADC reset released in the cycle
of the core reset, as here, and one cycle later, which flips the parity of
the statistic words against clk_half, and with core resets of an even and
an odd length, which flips the divider's free-running phase at the
release. In every run it requires the first clk_half rise two cycles after
the release and one ``stat_toggle`` inversion for every statistic word at
a fixed latency (19 edges from the release to the first product here).
That catches all three in the simulator as well as in hardware. At the
top, mutants 6 and 113 move only the cycle on which ``top_acc`` takes a
product (record r15). In the losing parity lane 110 passes no product at
all, so a run in that parity would fail at the top as well.

4.2 Configuration link (top 27, top 10)
---------------------------------------

For mutant 27 the lane takes the header ``0x40000000`` (op 4, address 0)
on edge 20 after a release on edge 17 and answers on edge 22 with
``0xc0000200`` in the original and ``0x80000200`` in the mutant: bit 30 of
the response header carries ``packet_op[2]``. Only ops 4 to 7 and 12 to
15 set that bit. The top answers every op other than 1 to 3 itself
(``request_error`` in ``top_mgmt``) and the sequencer sends only those
three, so no top test reaches the mutant. The lane bench already sends ops
4 to 15 and catches it (record r15), but an extra bench does not count in
the top draw.

Mutant 10 sets bit 30 of lane 4's link word on the first edge on which
neither the host nor the sequencer loads it, which is edge 1, in the
reset. The top_mgmt run shows this on ``cfg_data[158]`` with
``cfg_valid`` low. The lane reads the bit only in a header that waits on
the link with ``cfg_ready`` low, because a data word uses bits 11 to 0.
Whether the top ever holds a header depends on the lanes and the
sequencer, which this run leaves free, so the argument of record r15 that
it never does remains unproven. A test exists only if it does. The
question needs a run of rxfe_top of release 1.0.1, beyond the limit of
these runs.

4.3 Test mode (top 94, lane 6)
------------------------------

With test_mode at 0 both mutants fold away: the mutated OR takes
``test_mode`` or ``scan_en | test_mode``, which are 0. The proofs closed at
induction length 9 (lane_clk) and 1 (rxfe_clock_gate).

With test_mode at 1, mutant 94 resets lane_stat's clk_half registers while
the lane's core reset input is low, which test_mode should override. The
lane trace releases the ADC reset on edge 17 and the core reset on edge
18, with ADC words of zero; the product that leaves the original on edge
22 is lost in the mutant. At the top the lane's core
reset comes from the top's synchronizer, which test_mode holds released,
so only the lane bench reaches it, and its core reset in test mode does
(record r15).

Mutant lane 6 takes the test enable away from the tap 1 I shadow gate. In test
mode the original's gates are open and every shadow register takes the
link word on every edge. The lane trace sends the read header
``0x10000001`` (op 1, address 0x01) on edge 2; the data word on edge 5
reads 1 (the header's low ten bits) in the original and 0 in the mutant.
Better test: the lane bench, in test mode with ``scan_en`` low, reads
every shadow tap after a link word and expects that word's low bits.

4.4 Q history (top 108)
-----------------------

Record r15 took mutant 108 for a changed reset value. As simulated, the
write enable of the reset clear of ``q_history[31]`` is inverted, as for
lane mutant 21 in record r17: the register is cleared on every cycle in
which no word arrives and kept through the reset. It is read only as lag
31 of the sweep, by the statistic word after 62 others, so a difference
needs some 150 edges and a gap in ``eb_valid`` just before that word.
Unguided, bmc3 reached 68 steps in 15 minutes, so both runs are guided
(parameter ``PRIME`` of the environment): the samples are a non-zero
count, the resets are released on edge 17, there is no configuration and
no vote, lane_stat's clk_half inputs come from a divider, and the solver
sets only ``raw_valid`` (lane_stat) or a second ADC reset (rxfe_lane) on
eight edges from edge 137 or 143 on.

In the lane_stat run the reset is released on edge 17, ``raw_valid`` is
low on edges 142 and 144, just before the statistic word of lag 31, and
that product leaves on edge 151 as ``0x0e1708e1`` in the original and 0
in the mutant. In the lane run both resets are released on edge 17 and
the solver applies a second ADC reset from edge 150 to edge 167. The
buffer empties while the lag count stands, the first statistic word after
the restart has lag 31, and its product leaves on edge 186 as ``0x0d9d2651`` in the original and 0 in
the mutant. An ADC reset of one lane is allowed at any time (interface
specification, section 7.2), so this is a trace of the lane's own ports.

Better test: the lane bench, and the top bench for lane 2, drops a word
from the buffer (a discard at a fill of one, a second ADC reset, or a
slower ADC clock) before lag 31 of the sweep and checks the next product of
that lag. The lane bench already compares every product with its
definition, so the gap alone would catch it.

5 Checks of the check
=====================

A mutant that the benches catch must come out DIFFERS. Lane mutant 23
(``lane_stat.v:304``, ``~stat_toggle`` stuck at 1 on an output register,
caught in the lane draw by the ``test=test_mode`` run) is the planted
case, run by ``scripts/mutant_equiv.sh --planted``::

    EQUIV lane 23 DIFFERS rxfe_lane (test_mode 0): DIFFERS stat_toggle at step 76
    MUTANT_EQUIV PASS

A run that cannot decide must fail the script. With the search cut to 20
frames and induction to 2 steps (``--frames 20 --steps 2 top94``), mutant
94 gives the lines below, and the script exits with status 1::

    EQUIV top 94 UNDECIDED lane_clk (test_mode 0): UNDECIDED no difference in 20 frames, induction open at 2; lane_clk (test_mode 1): DIFFERS half_rst_n at step 1; rxfe_lane (test_mode 1): UNDECIDED no difference in 20 frames, induction open at 2
    MUTANT_EQUIV FAIL

6 Not checked
=============

* The top's ports. The runs stop at rxfe_lane, and for mutant 10 at
  top_mgmt, so what record r15 says of the top for mutants 10, 27, 94
  and 113 still rests on its reasoning.
* An ADC clock faster than clk_core, and a core reset after the first.
* The RTL simulator's ordering of a clk_half edge after clk_core updates.
  The runs model the hardware, where a clk_half register takes the value
  from before the edge.
* The two guided runs of mutant 108 prove nothing beyond their trace.
