.. ============================================================================
.. r23_gated_survivors.rst
.. Equivalence runs of the gated draw's survivors
.. ============================================================================

==============================================
Equivalence Runs of the Gated Draw's Survivors
==============================================

1 Survivors
===========

The CI run at cad85bb drew the top's mutants from the gated RTL, which is
unchanged up to ca2cd6f, and three of them survived. The changes below are
read from that run's mutated netlist.

========  ==========================================  =======================
Survivor  Change in the mutated netlist               Release 1.0.1
========  ==========================================  =======================
9         bit 30 of lane 6's link word                top 10, the same bit of
          (``cfg_data[222]``) set on every edge of    lane 4 on every edge
          the link's gated clock without a load       without a load
          (``top_mgmt.v:816``)                        (``top_mgmt.v:615``)
14        ``test_mode`` inverted in rxfe_top's one    none
          ``scan_en | test_mode``
          (``rxfe_top.v:105``)
28        lane 7's ``packet_op[2]`` read as 0         top 27
          (``lane_cfg.v:137``)
========  ==========================================  =======================

The draw names survivor 14 after ``u_acc0.u_ram_a.u_gate_read.test_enable``,
but in the netlist the inverted net feeds the enable of every top gate, 118
of its 214 latches (the 32 SRAM gates and the 86 register-group gates). With
the gates in, survivor 9 sets the bit only on edges where the link's gate is
open, which top_mgmt opens while the host forwards to that lane or the
sequencer's queue head is for it.

2 Runs
======

``scripts/mutant_equiv.sh`` gained the runs below. Survivor 14 runs as
``ci14``, since its number belongs to the cad85bb draw. Its copies of the
RTL open one gate or all four by the line edit that the script uses for
every mutant. Top 27 and top 10 keep their release 1.0.1 runs and add runs
on the gated RTL, marked ``+`` in the script, which decide together.

A miter whose two sides each keep a register file, or a link's packet state
that no port shows for many cycles, does not close under sat's induction.
ABC proves these runs instead, with ``dprove``, which first proves the
registers of both sides equal, or with ``pdr`` after ABC's register merging
and retiming. Either one runs before bmc3, and a run that neither proves nor
fails is UNDECIDED as before.

The top's link runs replace each lane by a model of its link. The model
frames the words that a lane takes (a write header brings count + 1 data
words, any other header none) and gives each complete packet one response,
a header word and the words that top_mgmt's ``response_tail`` reads from
it. Within the model ``cfg_ready`` and ``rsp_valid`` are free, and so is
every response word. A lane run proves that lane_cfg keeps to the model
whatever the top sends, and a top_cordic run proves that ``done`` comes only
between a ``start`` and the ``done`` that ends that run. The top's runs
also prove a set of link invariants, which tie the words that the host or
the sequencer still has to load onto a link to the model's count, and the
top's response count to the model's. Without them pdr had not closed after
12 minutes.

3 Assumptions
=============

The assumptions of the earlier record (Equivalence Runs of Surviving
Mutants, section 2) hold, with the changes below.

=====================  =====================================================
Input                  Model
=====================  =====================================================
``scan_en``,           0 in every new run
``test_mode``
core reset             at least 2 cycles in the property runs, which covers
                       the 16 cycles of the interface specification, section
                       7.1, since these runs check safety alone
lanes at the top       the link model, with ``rsp_ready`` high as rxfe_top
                       ties it
top_cordic ``done``    only during a run in the top's runs, with
                       ``eig_small`` free in the top_cordic run
host buffer            ``in_head`` free in the top's runs, which covers
                       every buffer content
other top modules      free, including top_cordic's reject, clamp and
                       weights
register file          a read of the word written on the same edge is X in
                       the model, and both sides read it as 0
=====================  =====================================================

4 Results
=========

``scripts/mutant_equiv.sh`` ran with two jobs in three parts and printed
the lines below. Top 27 and top 10 ran at ca18e0c in 10 minutes 49
seconds, and at ef24966 the planted cases with survivor 14 took 3 minutes
9 seconds and the earlier survivors 3 minutes 12 seconds. Between the two
commits only the planted link cases changed. The earlier survivors give
the lines of the earlier record unchanged. The runs were made in a clone
of ca2cd6f whose commits carry the same RTL, scripts and tests as ca18e0c
and ef24966 of main.

::

    EQUIV top 27 PROVEN lane_cfg (test_mode 0): DIFFERS rsp_data at step 42; rxfe_lane (test_mode 0): DIFFERS rsp_data at step 44 (sim replay); lane_cfg link model: PROVEN pdr; top_cordic done: PROVEN pdr; top_seq and top_mgmt, header ops: PROVEN pdr; lane_cfg, header op bit 2 at 0 (test_mode 0): PROVEN dprove
    EQUIV top 10 PROVEN top_mgmt: DIFFERS cfg_data at step 2; lane_cfg link model: PROVEN pdr; top_cordic done: PROVEN pdr; top_seq and top_mgmt, headers to idle lanes: PROVEN pdr; lane_cfg, bit 30 of data words (test_mode 0): PROVEN pdr
    MUTANT_EQUIV PASS

    EQUIV lane 23 DIFFERS rxfe_lane (test_mode 0): DIFFERS stat_toggle at step 76
    EQUIV planted seq_op4 FAILS top_seq and top_mgmt, header ops: FAILS header_op at step 14
    EQUIV planted host_early FAILS top_seq and top_mgmt, headers to idle lanes: FAILS header_idle at step 24
    EQUIV planted lane_any FAILS lane_cfg link model: FAILS header_wait at step 10
    EQUIV planted lane_early FAILS lane_cfg link model: FAILS idle_answer at step 18
    EQUIV planted cordic_early FAILS top_cordic done: FAILS done_unasked at step 156
    EQUIV ci 14 PROVEN rxfe_ram_32x46 (test_mode 0): PROVEN dprove; top_acc (test_mode 0): PROVEN dprove; top_acc, every gate (test_mode 0): PROVEN dprove
    MUTANT_EQUIV PASS

    EQUIV top 6 DIFFERS lane_clk (test_mode 0): DIFFERS half_phase at step 38; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    EQUIV top 94 DIFFERS lane_clk (test_mode 0): PROVEN induction length 9; lane_clk (test_mode 1): DIFFERS half_rst_n at step 1; rxfe_lane (test_mode 1): DIFFERS stat_toggle,stat_first at step 44
    EQUIV top 108 DIFFERS lane_stat: DIFFERS stat_prod at step 302 (sim replay); rxfe_lane (test_mode 0): DIFFERS stat_prod at step 372 (sim replay)
    EQUIV top 113 DIFFERS lane_clk (test_mode 0): DIFFERS clk_half,half_phase at step 38; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    EQUIV lane 6 DIFFERS rxfe_clock_gate (test_mode 0): PROVEN induction length 1; rxfe_clock_gate (test_mode 1): DIFFERS gclk at step 2; lane_cfg (test_mode 1): DIFFERS fir_i_coef at step 8; rxfe_lane (test_mode 1): DIFFERS rsp_data at step 10
    EQUIV lane 110 DIFFERS lane_stat: DIFFERS stat_toggle,stat_first at step 49; rxfe_lane (test_mode 0): DIFFERS stat_toggle,stat_first at step 72
    MUTANT_EQUIV PASS

The runs and their times are below. A step is half a clk_core period.

====================================================  ========  ==========
Run                                                   Verdict   Proof time
====================================================  ========  ==========
rxfe_ram_32x46, read gate open                        PROVEN    under 1 s
top_acc, u_ram_a's read gate open                     PROVEN    39 s
top_acc, all four gates open                          PROVEN    67 s
lane_cfg link model                                   PROVEN    3 s
top_cordic done                                       PROVEN    1 s
top_seq and top_mgmt, header ops                      PROVEN    400 s
top_seq and top_mgmt, headers to idle lanes           PROVEN    459 s
lane_cfg, header op bit 2 at 0 (top 27)               PROVEN    120 s
lane_cfg, bit 30 of data words (top 10)               PROVEN    37 s
====================================================  ========  ==========

5 Survivors
===========

5.1 Survivor 14
---------------

An open read gate adds read clock edges only in cycles where ``ren`` is
low, and fakeregfile_32x46 holds ``rdata_out`` on such an edge. The wrapper
and top_acc are therefore equivalent with one gate open or all four, and
since every ``u_accN`` is the same top_acc on the same ``test_enable``, this
covers the 32 SRAM gates that the inverted net reaches.

It does not cover the 86 register-group gates. An open gate makes the
registers that the gate table marks as loaded (Top Clock Gates, section 2)
take their input on every edge. These are ``rsp_data_q``, ``word_q``,
``word``, ``high_diff``, ``remainder`` and ``status_clear_mask``. Whether
those loads reach a port needs runs of top_mgmt, top_seq, top_est and
top_cordic, with the lane's rule that ``rsp_data`` changes only while
``rsp_valid`` stays high, and none was made. Survivor 14 is proven for its
SRAM part alone.

5.2 Top 27, CI survivor 28
--------------------------

The lane takes a header in the fields below. Bit 30 is op bit 2.

========  ========  =====================================================
Bits      Field     Source at the top
========  ========  =====================================================
31:28     op        1, 2 or 3 from top_seq, or the host's op, forwarded
                    only when ``request_error`` is false
27:24     target    ``{0, lane}`` from top_seq, or the host's target
23:20     count     data words less one, for a write
19:8      unused    0 from top_seq, not read in a header
7:0       address   first register
========  ========  =====================================================

The header run proves that every word that a lane takes as a header has op
1 to 3, from the sequencer and from the host alike. The lane run with op
bit 2 at 0 in every header proves the mutant equivalent to the original at
all of lane_cfg's ports. With the link model and top_cordic runs, no port of
the top can show top 27 or survivor 28. The lane bench catches it with ops
4 to 15 (record r15), which the top's draw does not count.

5.3 Top 10, CI survivor 9
-------------------------

The lane alone does not take every header in its first cycle. lane_cfg
drops ``cfg_ready`` on the edge that takes a header and raises it only when
the response is out, so a header sent in that time waits. In the planted
trace the link keeps a second header on the lane right after it took the
first, and that header waits while the lane decodes the first.

lane_cfg does take at once every header that meets it idle and a cycle out
of reset (link model run), and the top sends a header only to such a lane
(idle-lane run). So a word stays on a link over an edge only as a data
word, and the run with bit 30 changed in any data word finds no difference
at lane_cfg's ports.

Top 10 and survivor 9 change only the hold value of bit 30 of one link
register, and every load writes the whole word, so the lane meets the
changed bit only in a word held over an edge. Neither can be caught at the
top's ports, and no host request sequence makes a top test see them.

5.4 Sequencer framing
---------------------

In an earlier form of the header run, with top_cordic's ``done`` free,
bmc3 found a trace on lane 5 at step 58. ``done`` came before the sum
read's response and start_burst queued the FIR_I header. The late response
then ended FIR_I as ``next_packet``, so top_seq loaded the FIR_Q header over
FIR_I's data words and the lane would have taken a data word as a header.
top_seq starts a packet without checking ``request_valid`` and relies on
top_cordic's ``done`` following its ``start``, which only the top_cordic
run shows.

6 Checks of the check
=====================

Each planted case must fail its run, or the script fails. Lane mutant 23
still comes out DIFFERS. The new cases are below, and each failed as the
lines of section 4 show.

================  =====================================================
Case              Change
================  =====================================================
``seq_op4``       top_seq sends its sum read with op 4 (``top_seq.v:283``)
``host_early``    a host request leaves HOST_RESPONSE without the lane's
                  response (``top_mgmt.v:621``)
``lane_any``      the lane must take a header at any time after its first
                  cycle out of reset
``lane_early``    lane_cfg answers a write one data word early
                  (``lane_cfg.v:191``)
``cordic_early``  top_cordic raises ``done`` after SUMS
                  (``top_cordic.v:472``)
================  =====================================================

Before the planted link cases were built without the invariants,
``seq_op4`` and ``host_early`` came out UNDECIDED and the script failed.

A run that cannot decide still fails the script. With ``--frames 20
--steps 2 top94`` the lines of the earlier record (section 5) come out
again, and with ``--frames 20 --seconds 120 top10`` the idle-lane run gives
``UNDECIDED nothing found in 20 frames, pdr open``. Both end in
``MUTANT_EQUIV FAIL`` with exit status 1.

7 Not checked
=============

* The 86 register-group gates of survivor 14, and a power check of its
  SRAM gates, the only place where the mutant shows.
* Release 1.0.1's top_mgmt and top_seq under the link runs. The runs are on
  the gated RTL, and release 1.0.1 differs there at least in the gates, the
  buffers held as vectors and the refusal of lane writes, which release 1.2
  lifts for a manual lane.
* The SRAM macro itself on a read clock edge with ``ren`` low. The runs
  rest on the behavioral model, which holds its read data.
* Any port of the top other than the lane links in the link runs. top_est,
  top_acc and the sequencer's bank reads are free there.

8 Register-group gates of survivor 14
=====================================

8.1 Runs
--------

``scripts/mutant_equiv.sh`` gained the entry ``ci14_registers``. Its copy
of the RTL inverts the test enable of every gate instance in top_mgmt,
top_seq, top_est and top_cordic. These are the 86 register-group gates of
the gate table (Top Clock Gates, section 2), and with ``scan_en`` and
``test_mode`` at 0 every one of them is open. The script refuses the copy
if one of the 32 instance lines has moved or a gate in these units is left
unedited. The runs keep the core reset of the other top runs, at least 16
cycles, and the gold side is the unchanged RTL.

Each unit runs first at its own ports with every input free. Where that
run differs, a second run adds only what the unit on the other side of the
port gives or reads. The runs marked ``+`` in the script decide the entry
together.

==============  ==========  ===============================================
Run             Unit        Environment
==============  ==========  ===============================================
``mgmtall``     top_mgmt    every input free
``mgmtlane``    top_mgmt    lane response rule, ``status_clear_mask``
                            compared only where top_seq reads it
``seqall``      top_seq     every input free
``seqread``     top_seq     ``est_word`` compared only while
                            ``est_word_valid`` is high, and any
                            ``status_clear_mask`` on the gate side where
                            top_seq does not read it
``estword``     top_est     any ``word`` on the gate side while
                            ``word_valid`` is low
``cordicall``   top_cordic  every input free
==============  ==========  ===============================================

8.2 Constraints
---------------

The constraints below are the only ones added, and each comes from the RTL
of the neighbouring unit.

========================  =================================================
Constraint                Source in the RTL
========================  =================================================
lane response rule        lane_cfg drives ``rsp_valid`` and ``rsp_data``
                          from flops on ``clk`` and loads ``rsp_data`` only
                          on an edge that leaves ``rsp_valid`` high. Its
                          ``rsp_data`` has no reset and starts at 0, as
                          every flop of these runs does.
mask read window          top_seq reads ``status_clear_mask`` only while
                          ``control_written`` or ``status_clear`` is high.
word read window          top_est loads ``word`` into ``word_q`` only on an
                          edge with ``word_valid`` high.
========================  =================================================

The two windows do not restrict top_mgmt or top_seq. The run of the unit
that reads the port takes any value outside the window on its gate side,
so each pair of runs covers whatever the open gate of the writing unit
puts there.

8.3 Results
-----------

``scripts/mutant_equiv.sh --jobs 2 ci14`` and ``scripts/mutant_equiv.sh
--jobs 2 --seconds 240 ci14_registers`` ran side by side and printed the
lines below, in a clone whose RTL, scripts and tests equal those of b2b277a
of main. The first took 126 seconds and the second 610 seconds. With
the default of 900 seconds the undecided top_est run alone would need
about 30 minutes, longer than a job may take on the shared machine.

::

    EQUIV ci 14 PROVEN rxfe_ram_32x46 (test_mode 0): PROVEN dprove; top_acc (test_mode 0): PROVEN dprove; top_acc, every gate (test_mode 0): PROVEN dprove
    MUTANT_EQUIV PASS

    EQUIV ci 14 registers UNDECIDED top_mgmt, every gate (test_mode 0): DIFFERS seq_rsp_data at step 2; top_mgmt, lane response rule (test_mode 0): PROVEN dprove; top_seq, every gate (test_mode 0): DIFFERS est_word at step 2; top_seq, words as read (test_mode 0): PROVEN dprove; top_est, any word while not valid (test_mode 0): UNDECIDED nothing found in 75 frames, dprove open; top_cordic, every gate (test_mode 0): PROVEN dprove
    MUTANT_EQUIV FAIL

=============================  ==========  ==================  ========
Run                            Verdict     Trace               Time
=============================  ==========  ==================  ========
top_mgmt, every gate           DIFFERS     step 2              14 s
top_mgmt, lane response rule   PROVEN                          76 s
top_seq, every gate            DIFFERS     step 2              4 s
top_seq, words as read         PROVEN                          7 s
top_est, any word              UNDECIDED   none in 75 frames   495 s
top_cordic, every gate         PROVEN                          14 s
=============================  ==========  ==================  ========

These runs use ``dprove`` without its interpolation step. With it, the
top_mgmt lane run spent 280 seconds in interpolation, left the miter open,
and was then proven by pdr in 15 seconds.

8.4 Units
---------

top_mgmt differs at its own ports only on inputs that no lane gives. In
the trace lane 0 changes ``rsp_data`` while its ``rsp_valid`` stays low,
and the open gate of ``rsp_data_q`` puts the new word on ``seq_rsp_data``
in the second step of the reset. The open gate of ``status_clear_mask``
also passes every host word to that port. Under the lane response rule,
with the mask compared where top_seq reads it, top_mgmt is proven
equivalent at all its other ports.

top_seq differs at ``est_word`` in step 2, because ``word`` takes the bank
word on every edge while ``est_word_valid`` is low. With ``est_word``
compared where top_est reads it, and with any mask outside top_seq's own
reads, top_seq is proven equivalent at every other port, including
``seq_req_data``, ``reg_rdata`` and the cordic sums.

top_cordic keeps a write condition behind each of its three gates and is
proven equivalent with every input free.

top_est is not decided. Its open gates make ``word_q``, ``high_diff`` and
``remainder`` load on every edge. The RTL reads ``word_q`` only with
``valid_q`` high, ``high_diff`` only in CURVE, which top_est enters only
from NEAR on the edge that loads ``high_diff``, and ``remainder`` only in
DIVIDE, which it enters only from CURVE. Each of these is a condition on
the state rather than an equality of the two sides, so signal
correspondence cannot merge the registers and leaves them to pdr.

Trial runs outside the script narrowed this down. With one loaded gate of
top_est open at a time, the ``word_q`` gate was proven in 7 seconds and the
``high_diff`` gate in 3. The ``remainder`` gate alone was still open after
120 seconds of dprove, and pdr after ABC's register merging was stopped at
frame 18 after 460 seconds, as was pdr with phase abstraction at frame 4.
On the full run, pdr reached frame 24 in 460 seconds and k-induction (ABC
``ind``) was stopped at 36 frames. A first estimate needs about 120 steps
from reset, so the 75 frames of bmc3 in the script do not reach a single
``done``, and neither did 95 frames of bmc3 alone in 800 seconds.

8.5 Status
----------

Survivor 14 is proven invisible for its 32 SRAM gates and for the 77
register-group gates of top_mgmt, top_seq and top_cordic, given that
top_est is equivalent with its 9 gates open. That last run is open, so
the register-group part of survivor 14 is not proven. Section 9 closes it.

8.6 Not checked
---------------

* top_est with its ``remainder`` gate open. The entry prints UNDECIDED and
  the script fails until that run closes.
* rxfe_top as a whole. The runs compose only through the ports between
  the units, each read window being covered by the run of the unit that
  reads it.
* Power and clock activity of the open gates, the one place where the
  register-group part of survivor 14 is certain to show.

9 Read-window facts of top_est
==============================

9.1 Facts
---------

The entry ``ci14_registers`` now runs top_est as ``estfacts`` in place of
``estword``. The miter, the gate side's free word while ``word_valid`` is
low and the core reset of at least 16 cycles are those of section 8.2, and
no input constraint was added. The trigger of ``estfacts`` also rises on
any step where one of the checks below is broken, so a proof covers the
checks and the ports together. The checks read the registers of both sides
through probes tied to the flattened miter. They are lemmas that the run
proves, and nothing assumes them.

Each check below is broken on a step where the registers it names differ.

==============  =========================================================
Check           Registers equal on both sides
==============  =========================================================
``control``     ``state``, ``count``, ``start_q`` and ``valid_q``
``data``        ``ymin``, ``ymax``, ``low_diff``, ``curve``,
                ``negative``, ``quotient`` and ``flat``
``word_q``      ``word_q`` while ``valid_q`` is high
``high_diff``   ``high_diff`` in CURVE
``remainder``   ``remainder`` in DIVIDE
==============  =========================================================

The output registers are compared as ports. The last three checks follow
the reads of section 8.4. top_est enters CURVE only on the edge that loads
``high_diff`` from ``word_q`` and ``ymin`` with ``valid_q`` high. It
enters DIVIDE only from CURVE, whose edge loads ``remainder`` on both
sides from ``low_diff`` and ``high_diff``, or from DIVIDE, whose edge
shifts equal remainders against equal curves. With the checks in its
trigger the miter is inductive, and sat's temporal induction proves it
with a length of one step (section 9.5).

9.2 Planted case
----------------

The planted case ``remainder_hold`` takes the copy of top_est that
``ci14_registers`` makes, with all 9 gates open, and changes its remainder
register alone. The changes are below.

=================  ====================================================
Line               Change
=================  ====================================================
``top_est.v:172``  the remainder gate is enabled by ``high_take`` or
                   DIVIDE, in place of CURVE or DIVIDE
``top_est.v:228``  ``remainder`` loads on ``high_take``, the edge into
                   CURVE, in place of the edge out of it
``top_est.v:229``  the load takes ``near_diff`` in place of
                   ``high_diff``, which loads on the same edge
=================  ====================================================

With its gate closed, the copy holds the value through CURVE, and DIVIDE
reads the remainder that the RTL reads (trial 4 of section 9.5). With the
gate open, the CURVE edge shifts it once more, so DIVIDE reads it one edge
after it was valid. The case has the two runs below, and it fails only if
both fail.

================  =====================================================
Run               Model
================  =====================================================
``estprime``      the miter of the ports alone, on a guided trace
``estfacts``      the survivor's run with its checks
================  =====================================================

The guided trace releases the reset after 16 cycles, raises ``start`` in
cycle 18 alone, holds ``word_valid`` high and ``flat_floor`` at 0. Its 32
scan words fall to 0 at lag 16 and rise again, and the solver sets only
the three words that follow. A curve then reaches SKEW at step 124, deeper
than bmc3 gets on the plain miter without guidance (trial 8). A guided run
can report a trace but never a proof.

9.3 Script
----------

Two rules of ``scripts/mutant_equiv.sh`` changed. A planted case now
fails only if each of its runs reports DIFFERS or FAILS, where before
only the verdict of its entry counted, which a passing first run could
leave unseen. A survivor whose entry reports FAILS now fails the script,
since a broken check of its own proof shows nothing at a port. Before,
such an entry passed like one that DIFFERS. No survivor of section 4
reports FAILS. The model build of ``estfacts`` stops if any wire is left
undriven, since a probe that misses its register would only weaken the
checks.

9.4 Results
-----------

The commands below ran one after the other, with the RTL, scripts and
tests of the commit that adds this section.

::

    nice -n 10 scripts/mutant_equiv.sh --jobs 2 ci14_registers
    nice -n 10 scripts/mutant_equiv.sh --jobs 2 --planted ci14
    nice -n 10 scripts/mutant_equiv.sh --jobs 2

Their times and exit statuses are below.

====================  ===========  ===========
Command               Time         Exit status
====================  ===========  ===========
``ci14_registers``    2 min 26 s   0
``--planted ci14``    3 min 8 s    0
every survivor        13 min 55 s  0
====================  ===========  ===========

The first two printed the lines below.

::

    EQUIV ci 14 registers PROVEN top_mgmt, every gate (test_mode 0): DIFFERS seq_rsp_data at step 2; top_mgmt, lane response rule (test_mode 0): PROVEN dprove; top_seq, every gate (test_mode 0): DIFFERS est_word at step 2; top_seq, words as read (test_mode 0): PROVEN dprove; top_est, read-window facts (test_mode 0): PROVEN dprove; top_cordic, every gate (test_mode 0): PROVEN dprove
    MUTANT_EQUIV PASS

    EQUIV lane 23 DIFFERS rxfe_lane (test_mode 0): DIFFERS stat_toggle at step 76
    EQUIV planted seq_op4 FAILS top_seq and top_mgmt, header ops: FAILS header_op at step 14
    EQUIV planted host_early FAILS top_seq and top_mgmt, headers to idle lanes: FAILS header_idle at step 24
    EQUIV planted lane_any FAILS lane_cfg link model: FAILS header_wait at step 10
    EQUIV planted lane_early FAILS lane_cfg link model: FAILS idle_answer at step 18
    EQUIV planted cordic_early FAILS top_cordic done: FAILS done_unasked at step 156
    EQUIV planted remainder_hold FAILS top_est, guided curve (test_mode 0): DIFFERS skew at step 124; top_est, read-window facts (test_mode 0): FAILS remainder at step 108
    EQUIV ci 14 PROVEN rxfe_ram_32x46 (test_mode 0): PROVEN dprove; top_acc (test_mode 0): PROVEN dprove; top_acc, every gate (test_mode 0): PROVEN dprove
    MUTANT_EQUIV PASS

The run of every survivor printed the ``ci14_registers`` line above, the
lines of section 4 for the other survivors unchanged, and
``MUTANT_EQUIV PASS``.

The runs of the two entries are below. The times of ``ci14_registers``
are from the run of every survivor and those of ``remainder_hold`` from
the planted run, each from the model build to the verdict.

=================================  =========  =================  ======
Run                                Verdict    Trace              Time
=================================  =========  =================  ======
top_mgmt, every gate               DIFFERS    step 2             15 s
top_mgmt, lane response rule       PROVEN                        84 s
top_seq, every gate                DIFFERS    step 2             4 s
top_seq, words as read             PROVEN                        7 s
top_est, read-window facts         PROVEN                        24 s
top_cordic, every gate             PROVEN                        16 s
remainder_hold, guided curve       DIFFERS    ``skew``, step     39 s
                                              124
remainder_hold, read-window facts  FAILS      ``remainder``      100 s
                                              check, step 108
=================================  =========  =================  ======

dprove proved the top_est run in 21 seconds. In the planted run with
checks it found the miter not equivalent in 15 seconds, bmc3 then found
the same frame 107 in 50 seconds, and the replay in sat confirmed it. In
the guided trace the gold side ends with ``skew`` 0 and the gate side
with ``skew`` 1, both with ``reason`` 0.

9.5 Trials
----------

The trials below ran outside the script on the models that it builds.
Trials 1, 3 and 4 used ``sat -tempinduct -prove trigger 0
-set-init-zero`` with ``-maxsteps 8``, or 12 for trial 3.

=====  ==========================================  =================  ======
Trial  Model and prover                            Result             Time
=====  ==========================================  =================  ======
1      ``estfacts``, sat's temporal induction      PROVEN, length 1   3 s
2      ``estfacts``, ABC ``strash; pdr``           proved             24 s
3      ``estfacts`` with the remainder check       open at every      352 s
       moved to the unused state 7, sat's          length up to 12
       induction
4      ``remainder_hold``'s copy with its gates    PROVEN, length 3   14 s
       left closed, against the RTL, with the
       checks, sat's induction
5      the pair of trial 4 on the plain miter,     open when stopped  412 s
       ``dprove -j``
6      ``ci14_registers`` with the ``high_diff``   FAILS              128 s
       check widened to every state, the script    ``high_diff`` at
                                                   step 4, status 1
7      ``ci14_registers`` with ``--seconds 10``,   UNDECIDED in       149 s
       the script                                  top_mgmt's lane
                                                   run, status 1
8      ``remainder_hold``'s plain miter without    no trace in 99     840 s
       guidance, bmc3                              frames
=====  ==========================================  =================  ======

The remainder check carries the proof, since without it sat's induction
does not close up to length 12. The planted copy differs only through its
open gate, since with the gate closed it is proven equal to the RTL. The
widened check shows that a survivor's broken check fails the script.

ABC's ``ind`` reported ``Networks are equivalent`` on a first build of
``estfacts`` whose trigger was tied to 1 by a probe fault, while bmc3
found the trigger set in frame 0. The script does not use ``ind``.

9.6 Status
----------

With ``estfacts`` proven, every run marked ``+`` in ``ci14_registers`` is
proven and the entry prints PROVEN. Survivor 14 is proven invisible for
its 32 SRAM gates and its 86 register-group gates, at the ports of
top_acc, top_mgmt, top_seq, top_est and top_cordic, with the read windows
of section 8.2.

9.7 Not checked
---------------

* rxfe_top as a whole, as in section 8.6.
* Power and clock activity of the open gates.
* The planted run with checks fails on the remainder check at step 108,
  before any port differs. The port difference of the same copy is shown
  only on the guided trace.
* The checks and the proof rest on clk2fflogic's model of the gate
  latches, as every run of this record does.

10 Control survivor 96
======================

10.1 Mutant
-----------

The top's mutant check of S34 drew control mutant 96, and no bench caught
it. The sign-off names it after ``top_cordic.v:287`` as the case match of
``case (count[1:0])`` stuck at 0 in the logic of ``u_cordic.y_carry``. In
the mutated netlist the forced term is not a compare of ``count``. It is
the ``state == HALF`` select of y_carry's multiplexer for the state case,
which Yosys marks with the source of the HALF arm's body, the count case
that begins on line 287. The terms below are from the check's mutated
netlist (``mutated.v``).

=====================================  =======================================
Netlist term                           Meaning
=====================================  =======================================
``_09769_ = state == 11``              HALF select of y_carry's state case
``_01796_ = _09769_ & ~on[96]``        the same select under mutant 96
``_09675_``                            HALF arm's value, 0 when
                                       ``count[1:0]`` is 1, else y_carry
``_00764_``                            the arm of SUMS, TURN, VECTOR, SPLIT,
                                       ROTATE and FINAL, else y_carry
=====================================  =======================================

With the select at 0, y_carry takes the hold of the state case in all four
cycles of HALF, while the compare of ``count[1:0]`` with 1 is untouched. Of
those cycles only count 1 writes y_carry, with 0, so the mutant is the RTL
with ``y_carry <= y_carry`` on line 305. The entry's copy makes that change
and is refused if line 287 no longer holds the count case or line 305 the
write of 0.

10.2 y_carry on entry to HALF
-----------------------------

HALF is reached along one path. Only DIVIDE with ``second`` set enters it,
DIVIDE is entered only from ROOT, and ROOT from CHECK or from DIVIDE with
``second`` clear. CHECK is entered only from SPLIT and clears ``second`` as
it leaves. A start moves any state to SUMS and a reset moves it to IDLE,
which only a start leaves, so every entry into HALF follows SPLIT's two
cycles after the last start. The table below gives what each state on that
path does to y_carry.

=============  ======  =======================================================
State          Cycles  y_carry
=============  ======  =======================================================
SPLIT          2       count 0 takes ``clockwise``, which is 0 outside TURN,
                       VECTOR and ROTATE, and count 1 adds
CHECK          1       not written
ROOT           21      not written
DIVIDE         33      not written
ROOT, DIVIDE   54      not written, second pass
HALF           4       count 1 writes 0, the mutant holds
=============  ======  =======================================================

The adder gate is closed from CHECK to DIVIDE in function mode. In test
mode it is open, but the state case has no arm there that writes y_carry.
y_carry is therefore 0 whenever HALF begins, and the RTL writes at count 1
the value that the mutant keeps. y_carry has no reset, and its value after
power-up is overwritten in SPLIT before any HALF. The two designs have the
same next state in every reachable state, so no port of top_cordic can
show the mutant, and top_cordic reaches the top's ports only through its
own.

10.3 Runs
---------

``scripts/mutant_equiv.sh`` gained the entry ``ctl96`` with one run,
``cordicfree``. It compares the RTL (gold) with the mutated copy (gate) in
a miter of top_cordic whose inputs are all free in every step, the core
reset and the test enable included. One run thus covers function mode,
test mode and a high ``scan_en``. No constraint from a neighbouring unit
is added.

Signal correspondence does not close the miter alone. Its candidate that
the two copies of y_carry are equal fails its induction step at count 1 of
HALF in any state where y_carry is 1, which no reachable state has, and
every register fed by ``y_sum`` then fails with it. The environment therefore
adds ``check_carry_clear``, which fires if the gold side's y_carry is 1 at
count 1 of SPLIT or in CHECK, ROOT, DIVIDE or HALF. The check is in the
trigger with the miter, so PROVEN covers both and assumes nothing. dprove
runs with phase abstraction and without interpolation and pdr (``dprove
-a -j -p``).

The planted case ``cordic_addend`` applies the same mutation to the
neighbouring register of the same cycle. The HALF select of y_addend's
logic is held at 0, written as ``y_addend <= y_addend`` on line 304, so
y_addend keeps SPLIT's term S in place of the first quotient, which HALF
loads at count 1. A port sees this only at the weights of a whole
estimate, 562 steps after the first edge. Its run (``cordicprime``) is guided by parameter
``PRIME`` of the same environment, which releases the reset after 16
cycles, raises start on cycle 18 alone and holds the inputs below.

===============  ==============
Input            Value
===============  ==============
``sum_ii``       0xc0000000
``sum_qq``       0x80000000
``sum_iq``       0x10000000
``code``         0
``target``       512
``eig_floor``    0
``test_enable``  0
===============  ==============

10.4 Results
------------

At 374cfae, ``nice -n 10 scripts/mutant_equiv.sh --jobs 2 ctl96 --planted``
ran in 2 minutes 34 seconds and printed the lines below.

::

    EQUIV control 96 PROVEN top_cordic, every input free: PROVEN dprove
    EQUIV lane 23 DIFFERS rxfe_lane (test_mode 0): DIFFERS stat_toggle at step 76
    EQUIV planted seq_op4 FAILS top_seq and top_mgmt, header ops: FAILS header_op at step 14
    EQUIV planted host_early FAILS top_seq and top_mgmt, headers to idle lanes: FAILS header_idle at step 24
    EQUIV planted lane_any FAILS lane_cfg link model: FAILS header_wait at step 10
    EQUIV planted lane_early FAILS lane_cfg link model: FAILS idle_answer at step 18
    EQUIV planted cordic_early FAILS top_cordic done: FAILS done_unasked at step 156
    EQUIV planted cordic_addend DIFFERS top_cordic, one estimate (test_mode 0): DIFFERS w11,w22,clamp at step 562 (sim replay)
    MUTANT_EQUIV PASS

The two new runs took the times below.

=================  ================  =======  ====================  ====
Entry              top_cordic run    Verdict  Trace                 Time
=================  ================  =======  ====================  ====
``ctl96``          every input free  PROVEN                         14 s
``cordic_addend``  one estimate      DIFFERS  step 562, sim replay  93 s
=================  ================  =======  ====================  ====

dprove took 7 seconds of the first run. In the second it reported the
miter not equivalent after 85 seconds, bmc3 found the trace in frame 561
in under a second, and the simulator replayed it. At the OUTPUT edge the
RTL gives ``w11`` 0x129, ``w22`` 0x16c and ``clamp`` 0, and the planted
copy gives 0x7ff, 0x7ff and 1.

A run that cannot finish still fails. ``nice -n 10 scripts/mutant_equiv.sh
--jobs 1 --seconds 4 --frames 20 ctl96`` printed ``EQUIV control 96
UNDECIDED top_cordic, every input free: UNDECIDED AIGER export failed`` and
``MUTANT_EQUIV FAIL`` with exit status 1 after 5 seconds.

10.5 Trials
-----------

Runs outside the script, on the same miter, chose the check and the
recipe. Each is listed below with its outcome and time. The first two were
stopped at the time shown, and the others ended by themselves.

=============================  =====================  =======================
Model                          Engine                 Outcome
=============================  =====================  =======================
miter, test mode 0             dprove                 open after 300 s
miter, test mode 0             scorr and pdr          open at frame 61, 330 s
miter, test mode 0             ``dprove -a -j -p``    open at depth 4, 68 s
miter, test mode 1             ``dprove -a -j -p``    open at depth 4, 61 s
miter and check, test mode 0   dprove                 PROVEN at depth 4, 55 s
miter and check, test mode 1   ``dprove -j -p``       open at depth 4, 83 s
miter and check, test mode 1   ``dprove -j -p -F 8``  open at depth 8, 266 s
miter and check, test mode 0   ``dprove -a -j -p``    PROVEN at depth 1, 9 s
miter and check, test mode 1   ``dprove -a -j -p``    PROVEN at depth 1, 6 s
miter and check, inputs free   ``dprove -j -p``       PROVEN at depth 4, 86 s
gold side's check, both modes  ``scorr -F 4``         PROVEN in both
=============================  =====================  =======================

An earlier form of the entry ran test mode 0 and 1 as two runs without
phase abstraction. The script printed ``UNDECIDED nothing found in 149
frames, dprove open`` for test mode 1 and ``MUTANT_EQUIV FAIL`` after 18
minutes.

The planted case could not be searched unguided. With every input free,
bmc3 had reached frame 182, near the step of CHECK, when it was stopped
after 11 minutes. With only the reset and start fixed, it reached frame 561
in 54 seconds and left that frame undecided for the remaining 787 seconds
of a 14-minute limit.

10.6 Status
-----------

Control survivor 96 is proven invisible at every port of top_cordic for
every input sequence, in function mode and in test mode, and therefore at
the top's ports. No test of the top can catch it, and no bench was
changed.

10.7 Not checked
----------------

* The unguided search for the planted case. The guided run shows that the
  model and its compare reach the weights from count 1 of HALF, not that
  bmc3 would find the trace with the sums free. dprove's verdict on the planted
  miter was "not equivalent", not PROVEN.
* Power-up values other than 0. The model starts every register of both
  sides at 0.
* A formal comparison of the mutated netlist with the entry's RTL copy.
  The change was read from the netlist terms of section 10.1.
