.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ============================================================================

=====================
Design Review Results
=====================

1 Scope
=======

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: budgets across boundaries and corners,
clock and power plans, the elastic buffer, the estimator and the management
link. A second reading of the plan added findings R10 to R14, and a review of
the plan's revisions after the first full pass added R15 to R17. Each finding
below held for the plan as it stood, and the design now carries the fix.
The specification of per-lane manual control for release 1.1 added R18 to
R22, whose fixes are in the release 1.1 patches (``eco/``) and the ECO
stage, and were folded into the RTL for release 1.2. The plan of release
1.2 (power recovery at the top) added R23 to R27.
The last column names the testbench run or flow check that covers the
finding. A run named there is one of the runs of the top-level testbench
(``tb/rxfe_tb.v``, selected by ``+test=``).

2 Findings
==========

The findings are listed below in order of discovery.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Elastic-buffer thresholds ignored the two or three words inside the
       pointer synchronizer. Reading started at a true fill of 6 to 7, the
       latency reached 17 cycles, and with the ADC 100 ppm fast a discard
       came only after unread words had been overwritten.
     - high
     - Thresholds act on the synchronized fill: start at 2, hold at 0,
       discard at 3 or more (interface specification, section 3.1). The
       latency table is stated at the discard threshold.
     - run ``adc_ppm``: latency within 16 cycles on every word, no word lost
       or repeated except at a counted slip
   * - R2
     - The clk_half divider was held by the core reset, so the clk_half
       registers never saw it. Window and lag counters kept their power-up
       values, and lags that were never written fresh fed stale SRAM words
       into the first estimate.
     - high
     - The divider runs during reset and is set to phase zero on the first
       cycle after it, so clk_half registers leave reset on one cycle in
       every lane. The minimum reset length covers two clk_half edges.
     - four-state reset simulation (``scripts/reset_x.sh``); run
       ``estimate``: first window after a minimum-length core reset in
       traffic equals the model's SUMS and ESTIMATE
   * - R3
     - A reset of one side of the elastic buffer cleared its Gray pointer in
       one step while the other side read it. The read side saw a fill of 9
       and sent words of the previous lap with the valid high.
     - high
     - Each reset is synchronized into both sides, and the sides hand the
       reset over so that neither pointer changes while the other side can
       see it (section 7.2).
     - runs ``reset_core``, ``reset_adc``, ``reset_both``: each reset alone
       and together, in traffic, at minimum length, over eight phase offsets
       of a pointer transfer, then an access in the first cycle
   * - R4
     - A host that held ``mgmt_out_ready`` low stalled a lane's response,
       and with it the sequencer's reads, so lanes missed the 8,192-cycle
       deadline. A host pausing in mid-packet held a lane link the same way.
     - high
     - ``top_mgmt`` takes a whole host packet before forwarding it and
       forwards a request only with room reserved for its whole response.
     - run ``estimate``: ready held low and a write paused in mid-packet
       across a window end, ten requests queued, update within 8,192 cycles
   * - R5
     - Degenerate statistics gave undefined coefficients: an idle input made
       every lag equal, and a singular covariance needed 1/sqrt(0).
     - medium
     - Rejection rules for a flat curve, an extreme at either end of the lag
       range, a curvature of the wrong sign and a small eigenvalue
       (section 4.6). The lane keeps its active coefficients.
     - run ``estimate``: idle, constant, I equal to Q, extreme at each end;
       model self-test
   * - R6
     - A host write landed between the sequencer's coefficient packets and
       its commit, so the commit applied a set that neither had written.
     - medium
     - With AUTO set, the sequencer owns the shadows and the commit, host
       writes to them are refused, and a sequencer burst is never split.
     - run ``estimate``: host shadow writes and a commit during the update
       refused with status 1; runs ``workload`` and ``estimate``: committed
       sets equal to the model's
   * - R7
     - The west-edge ports had no free layer beside lanes 0 and 4, and those
       lanes faced the PLL keep-out with spine-side pins.
     - medium
     - Clock, reset and test ports enter on M6 within the keep-out's span,
       where only M1 to M4 are blocked. Lanes are inset 2 um from the die
       edges and carry no spine-side pin in their west 40 um.
     - floorplan check (``scripts/check_floorplan.py``) on the placed top
   * - R8
     - The lane outline was sized from the synthesized area alone. Scan, the
       clock tree and repair would have taken the final utilization to 65 to
       75%.
     - medium
     - Utilization is the final cell area over the core area, held at 58%
       within 2 points. The outline is sized from the synthesized area
       times the growth measured at placement and after the clock tree.
     - floorplan check on the placed lane; utilization recorded per run
   * - R9
     - The locked cell setting was described as a ceiling, although the
       size check allows 1.5 times it.
     - low
     - The plan states what the size check bounds (78,000 and 51,000
       cells). The estimates remain the targets for ``FIR_TAPS``.
     - first synthesis cell counts in the run records
   * - R10
     - The lag search looked for the maximum of the I²Q² curve. For QPSK
       with a turning carrier the true lag is the minimum (1/8 against 1/4
       of the squared power at distant lags), so an interior noise maximum
       passed every rejection rule and a wrong skew was applied. A model
       written from the same plan agreed with it.
     - high
     - The estimator searches for the minimum, interpolates around it and
       requires a positive curvature (section 4.4).
     - model self-test (recovered skew against the true skew); run
       ``estimate``: recovered skew of QPSK lanes
   * - R11
     - Each lane discarded words on its own, although the equalizer pairs
       the two polarizations of a channel by count. With both ADC clocks
       fast and different phases, one lane's discard shifted the pairing for
       thousands of cycles. Latency checks per lane did not show it.
     - high
     - Discards happen only at word numbers that are multiples of 16, when
       either lane of the pair has voted for them ahead of time through the
       top (section 3.2). Holds stay independent, since the valid marks
       them.
     - run ``adc_ppm``: pair with both clocks fast and different phases
       loses the same word numbers
   * - R12
     - Each lag was held for 512 products in one slice of the window. The
       SRAM read was never needed, so a fault in it passed, and with a
       carrier offset the true lag was seen only for 0.9 us, where the
       constellation could hide the feature.
     - medium
     - Each lag is held for two products and all 32 lags are swept again
       and again, 256 times in the default window. The first-sample flag
       is set only in the first sweep, so both the SRAM read and the
       forwarding are used (sections 4.1 and 4.3).
     - run ``workload``: SUMS and estimates equal to the model, which
       models the sweep; accumulation exercises both the read and the
       forwarding
   * - R13
     - The read side left reset only after the synchronized write pointer
       had been stable for two cycles, but nothing stopped the write side.
       Released after the read side, with a late synchronizer, the pointer
       was never stable again and the lane stayed dark until another reset.
     - high
     - The write side holds its pointer at zero until it sees that the read
       side has left reset, through a synchronizer (section 7.2, steps 4
       and 5).
     - run ``reset_adc``: each ADC reset released at eight phase offsets,
       restart within 40 cycles (21 measured)
   * - R14
     - A commit swapped the shadow and active banks. After a host wrote only
       a FIR set, the commit brought back the previous whitening matrix and
       the previous values of unwritten taps.
     - medium
     - A commit copies the shadows into the active registers and leaves the
       shadows unchanged (section 3.6).
     - run ``datapath``: commit after writing one tap and after writing only
       the matrix

   * - R15
     - The planned shift exception on the ADC inputs could not be written.
       The top counted adcN_data in shift from the bare clk_adcN port edge,
       while the ADC registers shift on scan_clk through the top's trunk
       and the lane's test mux, and a port clocked by the 3 ns shift budget
       keeps its hold check at sign-off.
     - high
     - No exception. In shift the ADC data inputs count from scan_clk at
       every level (plan, section 12.3), and the scan shift simulation
       requires that toggling adc_data changes no chain output.
     - top sign-off S07 in shift at SS, TT and FF; flat timing in shift on
       runs R23 and R24; ``make scan-shift-fault`` (adc_data XOR planted
       into a scan input must fail)
   * - R16
     - Flat shift timing set its constants on the ports, so every lane
       clock gate held its test enable at 1, OpenSTA passed no rising edge
       through it, and 2,592 lane registers (324 a lane) were untimed.
     - high
     - The flat shift session sets its constants on the clock-mux selects
       and the scan flops' SE pins, leaves the clock-gate enables free,
       fails on any untimed endpoint and sets its endpoint count beside the
       levels' own (plan, section 12.5).
     - flat timing in shift at SS, TT and FF on runs R23 and R24, with no
       untimed endpoint and a count equal to the levels'
   * - R17
     - The lane counted its ADC window from the mean arrival at its ADC
       registers, 120 ps after its clk_adc pin at SS, while the top counts
       from the port edge, so a lane ECO could sign off alone and miss hold
       at the top.
     - medium
     - The window counts from clk_adc at the pin at both levels, and the
       lane's is 10 ps wider each way for the top's port buffers (plan,
       section 12.2).
     - lane sign-off S06 with the pin-referenced budget; top sign-off S07
       and flat timing at FF on the ADC inputs; ``make adc-window`` on run
       R24 at SS and FF
   * - R18
     - A per-lane enable field that reset to ones changed what a host
       written for release 1.0 sees. CONTROL read 0xFF01 after reset
       instead of 1, and a host that wrote CONTROL = 1 to restore AUTO
       cleared every lane's enable, so no lane was updated again.
     - high
     - The field is LANE_MANUAL (CONTROL bits 15:8), whose set bits take
       lanes out of automatic control, and it resets to 0. A write of 1
       leaves every lane automatic, and CONTROL reads 1 after reset
       (interface specification, sections 4.7 and 6.2).
     - patched testbench ``test=lane_manual``: CONTROL reads 1 after a
       core reset taken with CONTROL = 0xA501, and CONTROL = 0xFF01 and
       then 1 before window 3, every lane committed in that window;
       ``test=control``: a write of 1 with LANE_MANUAL bits set
   * - R19
     - With CONTROL sampled at the start of each lane's update, as AUTO
       is sampled in release 1.0, a host that took a lane out (or cleared
       AUTO) while the lane's estimate was being formed, and then wrote and
       committed the lane, was served at once. The burst that followed,
       decided on the old value, replaced the host's set.
     - high
     - The sequencer decides whether a lane is automatic in the cycle where
       its burst would start, from the value of CONTROL then. A started
       burst holds the lane link against later host requests, and every
       host request is decoded after the CONTROL writes ahead of it have
       taken effect, so the host's set is the last one written (sections
       4.7, 5.3 and 8).
     - patched testbench ``test=lane_manual``: lanes 1, 3, 5 and 7 made
       manual (round B0) or AUTO cleared (round B1) at offsets of -306 to
       +22 cycles from the expected estimate record, then written and
       committed, with the host's set active and ESTIMATE equal to the
       model
   * - R20
     - The scan shift simulation of the ECO (``scripts/scan_shift.sh
       top``) reads the released top's chain report
       (``build/rxfe_top/4_scan_chains.rpt``) unless another is named. The
       ECO adds flip-flops to the chains (LANE_MANUAL and the CONTROL
       write flag), so the run would shift the ECO's netlist against chain
       lengths and an order that it does not have.
     - medium
     - The ECO stage writes its own chain report beside its netlist, and
       the ECO's scan shift run names both (``--netlist`` and
       ``--report``).
     - the ECO's scan shift on the ECO's netlist and chain report, and the
       same run with ``--break-chain`` set, which must fail (not yet run)
   * - R21
     - Taking the new field's write data from the host buffer's read mux,
       as AUTO is taken in release 1.0, would add endpoints to the top's
       worst setup path, which runs from ``u_mgmt.in_read_slot`` through
       that mux (+8.3 ps at SS in release 1.0).
     - medium
     - LANE_MANUAL is loaded one cycle after the CONTROL write is decoded,
       from the registered copy of the written word that ``top_mgmt``
       keeps for STATUS (``status_clear_mask``), which still lands before
       the next host request is decoded. AUTO is loaded on the same edge
       from bit 0 of that copy, so the two fields change together
       (section 6.2).
     - the ECO's setup at SS on extracted parasitics (attempt 2 on the
       release 1.0 database, record r18); the ECO's sign-off is not yet run
   * - R22
     - The change was scoped to ``top_mgmt`` and ``top_seq``, but the lane
       bits reach the sequencer through ``rxfe_top``, which gains an
       nine-bit connection from ``u_mgmt`` to ``u_seq`` (LANE_MANUAL and
       the CONTROL write flag). A patch and a list of changed cells
       limited to the two modules left that connection out.
     - medium
     - The wiring in ``rxfe_top`` is part of the patch and of the ECO's
       changed cells.
     - the ECO's frozen check, with the changed cells naming the
       ``u_mgmt`` to ``u_seq`` connection and nothing else outside
       ``top_mgmt`` and ``top_seq`` (not yet run)
   * - R23
     - The released tree stage would leave every clock gate unclocked. The
       tree builder counts a gate's clock pin as a macro sink beside the
       lane clock pins, and the lane trunk then destroys the macro tree's
       buffers and nets, so each gate is left on a destroyed net. A gate's
       subtree could also feed an SRAM, since any buffer that drives a
       scan flop counts as a leaf.
     - high
     - The tree stage takes every gate's clock pin off the net before the
       tree builder, joins each SRAM gate where the SRAM branch buffer
       stood, lets the tree builder balance the gated flops with the
       others and then puts them behind gates (the netlist's and copies)
       on the nets that feed their leaves, takes the SRAM branch only from
       leaves with no gate above them, and stops on any register, latch,
       gate, SRAM or lane clock pin that does not lead back to the clock
       mux (plan, section 13.3).
     - the tree stage's clock check, and the same stage with
       ``CTS_FAULT=gate_left_off``, which must fail; the sign-off's
       constrained and gatesim checks and the scan shift simulation on the
       gated top (not yet run)
   * - R24
     - Release 1.1's setup margins (+5.7 ps at the top, +4.2 ps flat) came
       from the ECO's second repair on extracted parasitics, which left main
       with the fold. The released flow gave this top +0.07 ps, so a guard
       of +4 ps fails before any gate is added.
     - high
     - Figures are judged against the ungated build of the folded RTL.
       The routed repair repairs setup at SS on the extracted parasitics of
       each round, by sizing only, within 10 ps (plan, section 13.4).
     - sign-off slack at SS and flat timing of the ungated and the gated
       builds (not yet run)
   * - R25
     - A cap of 4.3% on hold buffers would be used up by the gating: with
       the feedback muxes of some 1,600 flops removed, the same buffers
       read 4.40%.
     - medium
     - The cap is on hold-buffer area, no larger than the ungated build's,
       under the locked 10%. Most feedback muxes stay, since test mode
       holds every gate open (plan, section 13.2). The tree stage reorders
       the scan chains leaf by leaf, since links between two gates' leaves
       took most of the gated build's hold buffers (plan, section 13.3).
     - the final-database check on R38 (214.1 um2); the hold buffers of the
       gated build R41 after the routed repair's first round (2,050,
       149.5 um2); the final check on the gated build is not yet run
   * - R26
     - The power report gives one total per instance, the switching of
       clock pins and leaf wire is charged to the leaf buffer, and
       synthesis flattens the top, so the classes that the measurement
       names cannot be read off the report.
     - medium
     - A group's clock-pin power is computed from its flop count, the
       Liberty clock-pin energy and its leaf share, data logic is assigned
       to the unit of the registers it feeds (``scripts/power_breakdown.py``),
       and the saving is judged from the sign-off figures of the two builds.
     - the measurement in the plan, section 13.1, and the two builds'
       sign-off power figures; for the gated build, the power check alone
       on R41's routed database after round 1 (178.07 mW, an estimate), not
       a sign-off run
   * - R27
     - The power target did not follow from its own derivation.
     - low
     - The target is the sum of the measures' savings, derived from the
       measurement, and no weaker than a tenth of the top's own share (at
       most 245 mW).
     - the sign-off power figure of the gated build against its goal (not
       yet run)

3 Checked and found to hold
===========================

The following budgets were recomputed and close. The accumulator's second
cycle needs about 540 ps against 889 ps with the SRAM clock 40 ps early.
The 29-bit products fit 40-bit accumulators with 38 bits used (512 products
per lag in the default window). The covariance sums need 33 bits. Shift
clocking closes with lockup latches at every domain change. The east edge
carries 398 pins in the spine band. The update of eight lanes is planned at
about 4,800 cycles against 8,192. The hold-buffer totals are about 60 to
100 um² per lane against a budget of about 320 um², and 150 to 270 um² at
the top against about 260 um², so the top has little margin.
