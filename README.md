# berkane-rxfe

berkane-rxfe is the skew and I/Q-imbalance correction front end of a
four-channel DP-QPSK coherent optical receiver, built in ASAP7 for a
1.125 GHz core clock. Eight lanes (`rxfe_lane`, one hardened macro placed
eight times) each take two complex 8-bit samples per cycle from an ADC,
cross them into the core clock through an elastic buffer, remove the I/Q
skew with a fractional-delay FIR and the imbalance with a 2x2 whitening
matrix, and send 40-bit words to the equalizer. The top (`rxfe_top`)
accumulates each lane's lag statistics in 16 SRAMs, estimates skew and
covariance once per window and writes new coefficients to every lane
within 8,192 cycles.

![Routed top, run R36](runs/rxfe_top_route.png)

The picture shows the routed top of run R36, which equals release 1.0.1's
(R37): eight lane macros in two rows,
the spine between them with the SRAM pairs beside each lane's inner edge,
the PLL keep-out at the middle of the west edge, and the rows of ADC port
buffers in the north and south insets. The routed lane of run R23 is in
[runs/rxfe_lane_route.png](runs/rxfe_lane_route.png), and the final
database of release 1.2's build R44, with the top's cells coloured by unit
(`flow/picture.py`), in [runs/rxfe_top_r44.png](runs/rxfe_top_r44.png).

Four releases stand: 1.0 (tag `v1.0`), 1.0.1 (tag `v1.0.1`), 1.1 (tag
`v1.1`, an ECO on 1.0.1's routed top) and 1.2 (tag `v1.2`, power recovery
at the top on release 1.1's function). Each builds from its tag, and each
section below names the runs and commits behind its figures. Main is
release 1.2 with one fix to the top's RTL, a test for it, additions to
the interface specification and two changes to the top's routed repair
that the new layout needed; it is signed off on build R48 (next section)
and not tagged.

## Main after release 1.2

Main differs from release 1.2 in these commits. Record:
[runs/r24_target_once.rst](runs/r24_target_once.rst).

- Fault: release 1.2's `top_cordic` loaded the divider's numerator from the
  live TARGET register at the end of each of its two square-root phases,
  54 cycles apart. A TARGET write between the two loads gave a whitening
  matrix whose t1 came from one value and t2 from the other.
- Fix (c90dd8a): `top_cordic` takes TARGET into `target_held` with the
  sums at the start of each estimate, and the numerator reads
  `target_held`. FLAT_FLOOR and EIG_FLOOR were already read in one cycle
  of an estimate. The interface specification's table of section 8 gives
  the outcome of a write to any of the three while a lane is estimated.
- Test (1b32708): the top's extra bench `rxfe_mutant_tb` has a test
  `target_write`, with three runs in the top's sign-off configuration
  that step a TARGET write over one estimate in 6-cycle steps and compare
  every lane's WHITEN_ACTIVE with the matrix of one TARGET value. All
  three pass on main, and all three fail on release 1.2's `top_cordic`
  (3 of 19 rounds each). The main bench is locked and passed 24 of 24 on
  the fixed RTL (`make sim-top`). The test's weaknesses are listed in the
  record, section 3: its offsets were chosen by probing the simulation,
  only TARGET is written, and a window under about 6 cycles can fall
  between two steps.
- Interface specification (9b12fdc): the lane write width, the ESTIMATE
  done bit, a STATUS clear against an estimate, the UPDATE_CYCLES round,
  the skew estimate's accuracy on the model's reference signal and its
  bias under I/Q imbalance, the request format and a commit's fields, and
  the ports before a core reset takes hold.
- Mutant equivalence runs (9d12310): `scripts/mutant_equiv.sh` takes
  `top_cordic`'s new line numbers; control survivor 96 and the 14 gated
  registers are proven again, and both planted mutants fail (record,
  section 4).

Main is **signed off** at both levels on build R48 (commit d6edd4c): lane
S44 and top S45, SIGNOFF PASS, in one `make signoff` that ended with exit
0, every project check passing. Record sections 6 to 9 give the builds.

- R46, `make signoff` at 9d12310 in a fresh clone with an empty build
  folder: the lane's sign-off S42 gave SIGNOFF PASS with 26 checks and
  figures equal to release 1.2's. The top reached the routed repair, whose
  route left a short and a spacing fault on M3 at two cell pins under and
  between the via stacks of an M5 strap pair in three attempts.
- Flow (20b50e7): the routed repair moves cells with a signal pin under a
  strap pair next to a fault against a supply net to the nearest free
  sites clear of every strap pair, and routes their nets again.
- R47, `make signoff` at 20b50e7 in R46's folder (stages up to detailed
  routing R46's by content): lane sign-off S43, SIGNOFF PASS. The repair
  moved six cells, and its first round routed with no violation. Its
  second round measured clk_core skew at 84.9 ps at SS on extracted
  parasitics, over the top clock check's 80 ps, with no driver left whose
  flavour could step, and R47 was stopped.
- Flow (d6edd4c): the repair's skew part then searches flavour steps at
  every clock cell on the chains of the earliest and latest sinks (74.2 ps
  in a trial on R47's round-2 database), and its route runs at 12 threads.
- R48, `make signoff` at d6edd4c in the same folder: lane sign-off S44,
  SIGNOFF PASS. The repair took four rounds, each route clean at its first
  attempt; the skew search set one branch buffer to SLVT. The top reached
  GDS at 06:35 and every project check passed. The top's sign-off S45
  (07:00 to 08:20) gave SIGNOFF PASS with 28 checks passed; `make
  signoff` ended with exit 0.

R48's figures against the targets (S45 and the project checks of R48's
`make signoff`; record section 9; `runs/signoff.csv` is S44's and S45's
`--record` output):

| Figure | R48 | Target |
|---|---|---|
| top cells, cell area | 36,396, 4,984.8 um2 | estimate only |
| power, workload (S45) | 178.0 mW, an estimate (typical-only SRAM view) | 181.3 mW goal |
| setup, top, S45 | +11.9 ps | 0 |
| hold, top, S45 | +4.5 ps | 0 |
| setup, flat, func SS | +11.9 ps | 0 |
| hold, flat, func FF | +4.5 ps | +3 ps |
| clk_core skew, top, SS | 74.2 ps | 80 ps |
| clk_core skew, flat (SS, TT, FF) | 74.2, 73.1, 76.8 ps | 100 ps |
| top hold buffers | 2,209, 161.0 um2, 3.23% | 10%, at most 214.1 um2 |
| top SLVT share | 7.2% | 32% |
| scan shift, both levels | SCAN PASS | pass |

Release 1.2's figures below are R44's, not main's.
[runs/rxfe_top_r48_final.png](runs/rxfe_top_r48_final.png) shows R48's
final top database, cells coloured by unit (`flow/picture.py`), and
[runs/rxfe_top_r46_route.png](runs/rxfe_top_r46_route.png) R46's routed
top after the swap ECO.

Open: main's build R48 ran in R46's folder (stages up to detailed
routing R46's by content) and not from an empty folder in one run; the open items of
release 1.2 in [signoff/pending](signoff/pending), and one found on R45's
placement and listed there: `make top-place`'s strict constraint check of
the top stops in shift on the gated registers, which the lane's check
allows for and the top's does not (`make signoff` and CI do not run it).

## Release 1.2

Release 1.2 is **signed off** at both levels on build R44 (release runs
S39 and S41, nothing open), with its power goal met: 178.04 mW on the
workload against the ungated 256.66 mW (estimates on the typical-only
SRAM view). It is power recovery at the top, on release 1.1's function. The
ECO's RTL, model and testbench changes are folded into `rtl/`, `model/`,
`tb/` and `design.json` (a57397c), and the testbench and vectors are those
locked for release 1.2, which are release 1.1's. The ECO's stage,
configuration, frozen table and patches left main with the fold; release
1.1 builds from tag `v1.1`. The plan's section 13 gives the measurement,
the measures and the targets, `doc/gating.rst` lists the clock gates, and
the record is [runs/r22_release_12_gating.rst](runs/r22_release_12_gating.rst).

The work of the release:

- Measurement. Release 1.0.1's sign-off power (S29) was split by class
  with `scripts/power_breakdown.py`: of the top's 119 mW without lanes,
  99.2 mW is the SRAM view (96.8 mW on clock pins that toggle every cycle
  while each port is used in a quarter of them), 19.2 mW the assumed SRAM
  power of the limits, and 19.8 mW the top's own logic and clock.
- Ungated reference R38: `make signoff` of the folded RTL at a57397c,
  exit 0, every project check passing; lane S30 and top S31 SIGNOFF PASS.
  256.66 mW, setup +12.9 ps (top and flat), hold +3.1 ps top and +1.5 ps
  flat at FF, 2,934 hold buffers (214.1 um2, 4.34%), skew 65.7 ps, IR
  1.09%, mutants 28 of 30 and 16 of 20. The power goal of the gated top is
  therefore 181.3 mW (256.66 less the derived 75.3 mW).
- Clock gates (929a7f3, fac57e3): each SRAM port clocked only when enabled
  (32 gates), and 86 gates over 3,187 flops of register groups that hold
  in nearly every cycle. The registers keep their write condition, since
  test mode opens every gate and the locked testbench reads and writes
  registers there. Top bench 24 of 24, lane bench 14 of 14, mutants pass.
- Flow (ce5e614): the tree stage balances the gated flops with the others
  and then puts them behind gates and copies on their leaves' feed nets;
  the SRAM gates replace the branch buffers; a clock check stops the
  stage on any unclocked pin (shown failing with one gate left off). The
  global placer runs without the spine-band blockages, which diverged it.
  The routed repair sizes for setup within 10 ps at SS on extracted
  parasitics. The final-database check holds the top's hold-buffer area
  to R38's 214.1 um2 (dc9c41c).
- Tests: a clock-gate testbench at the top's ports (extra bench, five
  runs), the four-state reset bench on all 118 gates, equivalence runs of
  the eight surviving mutants of release 1.0.1 (record r21), which show
  each one visible at a module or lane port, and extra benches that catch
  top 108, lane 6 and 110, and top 6 as the sign-off draws it (lane 7's
  divider, run `update_order`, cad85bb). CI's mutant check on the gated
  RTL at cad85bb: 27 of 30 and 18 of 20.
- Scan order (654a2d8): on the first gated build R40, links of the scan
  chains between two leaves took most of the tree stage's hold buffers
  (1,308 of 2,359). The tree stage now reorders each run of top flops leaf
  by leaf, and the gated build R41 added 1,453 hold buffers there (105.9
  um2, against R38's 1,885 and 137.5 um2).
- Flat hold (f15beaf): the routed repair keeps 12 ps of hold at FF on
  paths launched in a lane, since R38's flat timing read one 8.0 ps worse
  than the top's sign-off.
- Surviving mutants of the gated draw (record r23, ef24966): runs of
  the top's link show that top 27 and top 10 of release 1.0.1 (CI
  survivors 28 and 9) reach no port of the top, and survivor 14 is proven
  invisible for the SRAM gates that it opens. It is also proven invisible
  for the 86 register-group gates that it opens. There top_est's run
  proves invariants that tie the registers of its two sides together
  where the RTL reads them (record r23, section 9).
  Control survivor 96 of S34 holds y_carry through top_cordic's HALF,
  where it is already 0, and is proven invisible at every port of
  top_cordic with every input free (entry `ctl96`, record r23, section
  10).
- Routed ECO and repair (28e0983, 80354b9): R41's sign-off showed three
  flow faults. The swap ECO had given SLVT to 21 cells of the register
  tree, which clocked the top's registers 40 ps ahead of the lanes, so the
  ECO now leaves clock cells alone. The routed repair now sizes logic
  drivers over 300 ps of slew, and it finds hold in shift on lane-launched
  paths on a shift view of the lane (record r22, section 11).
- Flat hold and skew (e3866a4, 99f45dc): R42's sign-off passed at both
  levels, and two project checks missed. The routed repair's shift hold
  finder now keeps 20 ps, since the lane's shift view reads lane 2's
  statistic paths 15.2 to 16.0 ps kinder than flat timing. The routed
  repair also keeps clk_core skew at the top within 75 ps by changing the
  flavour of the cells that drive the earliest and latest sinks, since
  extraction moves single leaves up to 30 ps from the estimate that the
  tree is balanced on (record r22, section 14).

- Build R44 (99f45dc): `make signoff` with both fixes in R42's folder, in
  which only the top's swap ECO, routed repair and later stages ran again,
  ended with exit 0. Lane S38 and top S40 gave SIGNOFF PASS and every
  project check passed, and the lane's release run S39 gave SIGNOFF PASS
  with nothing open (record r22, section 15).

The targets of release 1.2 (plan, section 13.4) are shown below with the
ungated reference R38 (sign-off S31 and the flat timing of its `make
signoff`, a57397c) and the gated build R44 (`make signoff` at 99f45dc,
sign-offs S38 and S40 and the project checks of the same run, record r22,
section 15). R42, from which R44 continued, started from an empty build
folder.

| Target | Limit | Ungated R38 | Gated R44 | Run |
|---|---|---|---|---|
| Power, bench workload (`power_mw`) | at most 181.3 mW (256.66 less 75.3), and 245 mW | 256.66 mW (estimate, SRAM power from the typical view and the limits) | 178.04 mW (estimate, same basis) | S31, S40 |
| Setup at SS with OCV, both modes | never negative, at least +4 ps at the top and flat | top +12.9 ps; flat +12.9 ps | top +6.8 ps; flat +10.5 ps | S31, S40, flat |
| Hold at SS, TT and FF, both modes | at least +3 ps at FF, top and flat | top +3.1 ps; flat +1.5 ps (FF) | top +3.2 ps (SRAM write data, estimate); flat +3.2 ps in func and in shift (FF) | S31, S40, flat |
| Hold-buffer area at the top | no larger than R38's, within 10% | 214.1 um2, 4.34% (2,934 buffers) | 155.0 um2, 3.11% (2,126 buffers) | R38, R44 |
| Skew and insertion | 80 ps a domain, 100 ps across levels; clk_core 600 ps | skew 65.7 ps (S31), 65.0 ps flat; insertion 481 to 546 ps at SS | top 74.8 ps (clock report), 74.8 ps across levels (flat); insertion 489 to 564 ps at SS | R44, flat |
| Slew at SS | 320 ps | passed | passed | S31, S40 |
| Gating checks, both modes | no negative slack | no gates | timed in both modes with every other setup and hold check of S40, none negative | S40 |
| Static IR drop | 1.5% | 1.09% (estimate) | 1.44% (estimate) | S31, S40 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 27 of 30 and 18 of 20, of which 16 by the locked bench alone (survivors 9, 14, 28 and control 94, 96, each with an equivalence run in record r23) | S31, S40 |

Release runs on R44 at 99f45dc: the lane's S39 and the top's S41 gave
SIGNOFF PASS with nothing open. Tag `v1.2` marks the commit that adds this
paragraph, whose flow, RTL, constraints and sign-off configuration equal
99f45dc's. R42 started `make signoff` from an empty build folder in a
fresh clone. It was stopped by a session end and by the two flow fixes
above, and R43 and R44 continued it in a copy of its folder, where make
ran again only the stages whose inputs had changed by content (the top's
swap ECO, routed repair, final report, GDS, views and the sign-offs). No
single uninterrupted `make signoff` from an empty folder was run at
99f45dc. Open items that stand with the release are listed in
[signoff/pending](signoff/pending): the slow clock route to
`clkbuf_leaf_190_clk_regs`, the main bench's run time, and top mutants 6,
94 and 113, which are caught as drawn or at lane level only.

## Release 1.0.1

Release 1.0.1 is **signed off** at both levels, from an empty build
folder. Run R37 was one `make signoff` in a fresh clone at commit 2f12b59
with build/ linked to an empty folder (16:25 to 22:58, lane 31 min, top to
GDS 4 h 7 min); it ended with exit 0 and every project check passing
(four-state reset, scan shift, flat timing, final-database checks, clock
reports, ADC window, hold-buffer table, views and their planted faults).
The sign-off command gave SIGNOFF PASS on the lane (S21, 27 passed) and
the top (S28, 29 passed), and the release runs `signoff run --release`
gave SIGNOFF PASS with nothing open on the lane (S22, 28 passed) and the
top (S29, 30 passed). Record:
[runs/r20_release_101_hold.rst](runs/r20_release_101_hold.rst), after
[runs/r19_release_101.rst](runs/r19_release_101.rst) and
[runs/r17_pin_limits_release.rst](runs/r17_pin_limits_release.rst).

Against release 1.0, every Liberty view carries a `max_transition` on each
input pin and a `max_capacitance` on each output pin
(`flow/views/pin_limits.tcl`, integration notes, section 9), the routed
repair gives a scan flop that drives over 300 ps a stronger SDFH size,
routes again the nets that the main route left cut on a gcell line, and
keeps 9 ps of hold at FF on paths launched in a lane (flat timing read the
lane views 5.3 ps optimistic there on R35), and top mutant 30 and lane
mutants 21, 97 and 107 are caught by testbench checks. R37's top equals
R36's byte for byte. At the tag, `make signoff` is release 1.0.1's
sign-off and does not build the ECO of release 1.1. From 20168d4 to tag
`v1.1` it ran `make signoff-eco1` after it. No `make signoff` from an empty
folder ran in that form, so release 1.1 rests on the ECO's stages run one
by one in R36's folder (record r20). From 2f12b59 to the tag `v1.0.1` only the ECO's scripts and
configuration, records, documents, the routed picture and
`runs/signoff.csv` change.

Lane figures come from R37 and S22, top figures from R37 and S29, flat
figures from the flat timing of R37's `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Re-estimation of all lanes (`update_cycles`) | 8,192 cycles | 2,606 cycles | bench `workload`, S29 |
| Output rate (`samples_per_cycle`) | 2.0 per lane per cycle | 2.0 | bench `workload`, S29 |
| Latency, ADC port to equalizer port | 16 cycles | 13.0 cycles (11,558 ps) | bench `adc_ppm`, S29 |
| Die area | lane 6,900 um2, top 90,000 um2 | lane 6,533 um2; top 84,520 um2 | S22, S29 |
| Lane cells at synthesis (estimate) | 26,000 | 27,506 | R37 |
| Top cells at synthesis (estimate) | 17,000 | 31,318 | R37 |
| Power, bench workload | none | lane 14.81 mW; top 256.69 mW with its lanes and SRAMs (estimate, SRAM power assumed) | S22, S29 |
| Setup at SS with OCV, both modes | no negative slack | lane +18.6 ps; top +0.07 ps (SRAM write data, estimate); flat +0.1 ps | S22, S29, flat |
| Hold at SS, TT and FF, both modes | no negative slack | lane +5.7 ps; top +3.2 ps (FF); flat +3.2 ps (FF) | S22, S29, flat |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | met at both levels; top worst slew 297.6 ps at SS (limit 320); every port buffered; lane pins judged with the views' limits | S22, S29 |
| Every endpoint timed in flat timing | none untimed | 53,301 (func) and 53,397 (shift), as the levels give | flat |
| ADC data-to-clock mismatch at the lane pins | within the lane's 10 ps widening | 6.1 ps (SS), 2.5 ps (FF) | R37 |
| Lane utilization, final | 58% within 2 points | 59.0% | R37 |
| SLVT share of cells | at most 32% | lane 14.0%, top 6.8% | R37 |
| Hold buffers | 8% per lane, 10% at top | lane 1.50%; top 4.30% (2,920 buffers) | R37 |
| Skew | 80 ps per clock per level, 100 ps across levels | top clk_core 74.0 ps; 74.0 ps across levels (flat, SS) | R37, flat |
| Insertion delay, from the top's ports | clk_core 600, clk_half 715, clk_adc 350 ps | 461 to 535, 591 to 610, 149 to 161 ps at SS | flat |
| Clock-pin slew at TT | 60 ps | lane 23.2 ps; top 42.8 ps | S22, S29 |
| Static IR drop | 1.5% per level | lane 0.44%; top 1.39% VDD (estimate, SRAM power assumed) | S22, S29 |
| Line and branch coverage | 90% | top 99.77%, 99.57%; lane 99.35%, 99.45% by the top bench | S29, S22 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 29 of 30, 18 of 20; top 27 of 30, 17 of 20 | S22, S29 |

## Release 1.1

Release 1.1 (per-lane manual control, CONTROL.LANE_MANUAL[15:8],
interface specification, sections 4.7 and 5.3) is **signed off**, as an
ECO on the routed top of release 1.0.1. The files and targets named in
this section are those of tag `v1.1`. The ECO ran on R36's top, which
equals release 1.0.1's byte for byte (attempt 4 of the ECO, record
[runs/r20_release_101_hold.rst](runs/r20_release_101_hold.rst)), by `make
eco1-gds` at 5a0fbb0, with its frozen table written by `make eco1-frozen`
(715320a). Resized cells keep their place (`flow/eco1/legalize.tcl`), so
no start cell moves. The frozen RTL, bench and flow stay as released;
the patches in `eco/` go on a copy of the tree, from which the sign-off
command runs. The lane's release run inside that copy, S27, and the ECO's
release run S26 (`signoff run signoff/rxfe_top_eco1.toml --release`, 22:01
to 23:04) ended SIGNOFF PASS with nothing open (28 and 31 checks). The
ECO's own project checks passed (scan shift on its chain report, chain 3
at 1,629 cells; four-state reset of the patched RTL; final-database
checks; flat timing with the R23 lane) and its views were written and
checked (`make eco1-views`). Its first sign-off run S24 failed only
levels, which wants the lane run on the patched RTL; the lane's runs
inside the copy (S25 with `--record`, S27) serve it since 8080c7d.

ECO figures come from S26, flat figures from the ECO's flat timing
(`make eco1-flat-timing`); every other target of release 1.0.1 stands
as measured on the lane (S27 equals S22).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added | at most 350 (plan, section 12.2) | 317 | S26 |
| Cells removed | at most 300 | 239 | S26 |
| Cells resized | at most 60 | 55 | S26 |
| Start cells moved | 0 | 0 | S26 |
| Frozen ports, placement, clock tree, pins, outline | only the listed changes | 239 removed cells and 9 clock-tree sinks, as listed | S26 |
| Re-estimation of all lanes (`update_cycles`) | 8,192 cycles | 2,606 cycles | bench `workload`, S26 |
| Latency, ADC port to equalizer port | 16 cycles | 13.0 cycles (11,558 ps) | bench `adc_ppm`, S26 |
| Setup at SS with OCV, both modes | no negative slack | top +5.7 ps; flat +4.2 ps | S26, flat |
| Hold at SS, TT and FF, both modes | no negative slack | top +3.2 ps (FF); flat +3.2 ps (FF) | S26, flat |
| Slew and capacitance | Liberty and SDC limits | met; worst slew 302.4 ps at SS (limit 320) | S26 |
| Power, bench workload | none | 256.73 mW with lanes and SRAMs (estimate) | S26 |
| Static IR drop | 1.5% | 1.39% VDD (estimate) | S26 |
| Hold buffers | 10% at top | 4.29% | ECO final-database check |
| Line and branch coverage | 90% | 99.78%, 99.58% | S26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | S26 |

## Release 1.0

Release 1.0 (tag `v1.0`) is **signed off** at both levels. The release runs of the
sign-off command, `signoff run --release`, ended SIGNOFF PASS with nothing
open on the lane (run S11, 28 checks passed) and on the top (run S12, 30
checks passed), and the sign-off runs of `make signoff` ended SIGNOFF PASS
too (S09 on the lane, S10 on the top), with every project check passing.
All four ran on the lane of run R23 and the top of run R28, at commit
2f05047; the lane's release run S11 started 33 seconds before that commit,
at 709f5cb, which differs only in the top's pending row. From 2f05047 to
the tag `v1.0` only records, documents, the routed picture,
`runs/signoff.csv` and the hold-buffer count of the project's
final-database check (which now also counts the routed repair's two delay
buffers) change. `make signoff` started from a clean working copy at
commit 709f5cb, and its sign-off runs read commit 2f05047, which only took
the closed row off the pending list before they began. Its build folder
was not empty: the stages of both levels up to the top's detailed routing
were up to date by content and were not run again. A later `make
lane-gds` on an empty build folder (run R29) rebuilt the lane of R23
exactly; the top was not rebuilt from an empty folder (record r16). The record
of the release is
[runs/r16_scan_enable_release.rst](runs/r16_scan_enable_release.rst), and
the integration notes are [doc/integration.rst](doc/integration.rst).

Lane figures come from R23 and S11 (S09 where named), top figures from R28
and S12, flat figures from the flat timing of `make signoff` on R23 with
R28.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Re-estimation of all lanes (`update_cycles`) | 8,192 cycles | 2,606 cycles | bench `workload`, S12 |
| Output rate (`samples_per_cycle`) | 2.0 per lane per cycle | 2.0 | bench `workload`, S12 |
| Latency, ADC port to equalizer port | 16 cycles | 13.0 cycles (11,558 ps) | bench `adc_ppm`, S12 |
| Die area | lane 6,900 um2, top 90,000 um2 | lane 6,533 um2; top 84,520 um2 | S11, S12 |
| Lane cells at synthesis (estimate) | 26,000 | 27,506 | R23 |
| Top cells at synthesis (estimate) | 17,000 | 31,318 | R24 |
| Power, bench workload | none | lane 14.81 mW; top 256.5 mW with its lanes and SRAMs (estimate, SRAM power assumed) | S11, S12 |
| Setup at SS with OCV, both modes | no negative slack | lane +18.6 ps; top +8.3 ps; flat +3.4 ps | S11, S12, flat |
| Hold at SS, TT and FF, both modes | no negative slack | lane +5.7 ps (shift FF); top +1.1 ps (shift FF); flat +5.1 ps (FF) | S11, S12, flat |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | met at both levels; top worst slew 310.2 ps at SS, 299.1 ps at FF (limit 320); every top port buffered | S11, S12 |
| Every endpoint timed in flat timing | none untimed | 53,301 (func) and 53,397 (shift), as the levels give | flat |
| ADC data-to-clock mismatch at the lane pins | within the lane's 10 ps widening | 6.1 ps (SS), 2.5 ps (FF) | R28 |
| Lane utilization, final | 58% within 2 points | 59.0% | R23 |
| SLVT share of cells | at most 32% | lane 14.0%, top 6.8% | R23, R28 |
| Hold buffers | 8% per lane, 10% at top | lane 1.50%; top 4.88% (3,322 buffers) | R23, R28 |
| Skew | 80 ps per clock per level, 100 ps across levels | lane clk_core 19.4 ps, clk_half 6.3, clk_adc 9.2; top clk_core 59.9; 55 to 60 ps across levels | R23, R28, flat |
| Insertion delay, from the top's ports | clk_core 600, clk_half 715, clk_adc 350 ps | 477 to 537, 599 to 614, 149 to 161 ps at SS; lane alone 183 to 202, 290 to 296, 127 to 136 ps | flat, R23 |
| Clock-pin slew at TT | 60 ps | lane 23.2 ps; top 51.0 ps | S11, S12 |
| Static IR drop | 1.5% per level | lane 0.44%; top 1.18% VDD (estimate, SRAM power assumed) | S11, S12 |
| Line and branch coverage | 90% | top 99.77%, 99.57%; lane 100%, 100% with the lane bench (S09), 99.35%, 99.45% by the top bench alone (S11) | S12, S09, S11 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 of 30 with the lane bench (S09), 26 of 30 by the top bench alone (S11), 17 of 20; top 26 of 30, 17 of 20 | S09, S11, S12 |

Closed: specification, reference model and vectors, full RTL of both
levels (frozen at commit fb2fafa, see the plan, section 11), the
self-checking testbench and a lane bench at the lane's own ports,
coverage, the four-state reset simulation, constraints for both modes, the
floorplans with a buffer at every top port, scan stitching with lockup
latches and its shift simulation with toggling ADC inputs, hold repair one
corner a session, the clock trees of both levels within their insertion
and skew limits across the hierarchy, routing of both levels with no
violation, the routed repair of the top in rounds under make, sign-off of
both levels, flat timing (R15 to R17 of the design review), hand-off views
with a stand-alone SDC check, the hold-buffer table, the integration notes
and releases 1.0 and 1.0.1. Release 1.0 closed with an empty pending list.
Release 1.0.1 closed with the pending list holding only the release 1.1
ECO, and release 1.1 with it empty ([signoff/pending](signoff/pending)).

Open and known weaknesses, none of them a sign-off item. Of release 1.0:
four register outputs of `u_mgmt.rsp_data_q` drive 304 to 311 ps of slew
at SS (limit 320); the top's worst hold margin is +1.1 ps (shift, FF,
`scan_in[1]` into lane 0); the lane view of release 1.0 has no slew limit
on its pins; flat timing's level sessions run at SS only; every figure that
rests on the typical-only SRAM view is an estimate (integration notes,
section 11). The pin limits, the flop repair and the mutant tests after
release 1.0 address the first, third and the survivors of record r15,
and are in release 1.0.1. Lane mutants 6 and 110 and top mutants 6, 10,
27, 94, 108 and 113 survive (records r15 and r17); they have reasoned
explanations but no equivalence runs. The top of release 1.0.1 meets
setup at SS by +0.07 ps (S29) on an SRAM
write-data path, which rests on the typical-only view, and its routed
repair takes four rounds of about 45 minutes each, most of it in the
router's passes over the whole die.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), review table, integration notes |
| `rtl/` | Verilog RTL, one module per file; `rtl/models/` holds the SRAM model |
| `model/` | bit-exact Python reference model and the coefficient-table generator |
| `tb/` | top-level testbench and the four-state reset bench |
| `tests/cases/` | vectors written by `tests/cases/generate.py` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | scan swap and stitching, floorplan and final-database checks, clock report, scan shift, flat timing, ADC window, four-state reset runner |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Verilator 5, Icarus Verilog, Yosys with `read_slang`, OpenROAD with its
`sta`, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into the
repository.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the model
self-test and vector checks, the four-state reset simulation, the testbench
and coverage on both levels and the mutants under `signoff`, the lane's
flow through placement with scan stitching, the strict constraint check of
both modes, the floorplan check and its planted faults, and the early
sign-off of both levels. Its parts run six at a time and the mutants alone
after them. A clean clone with an empty HOME passed it at commit 195d2df
(07:43 to 08:09 on 2026-12-29, 26 min, beside the top's sign-off); the
commits after it change only records, this README, `runs/signoff.csv` and
the pending list.

`make signoff` builds both levels to GDS, writes the hand-off views of
both, runs the sign-off command whole on the lane while the top is built
and on the top while the project's own checks run, and runs those checks
with their planted faults: four-state reset
simulation, scan shift on both levels (with the ADC inputs toggling), flat
timing across the levels (every endpoint of both modes, insertion from the
top's clock ports), the clock reports, the final-database checks
(hold-buffer area, SLVT share, lane utilization, clock-pin slew), the
hold-buffer table, the ADC data-to-clock mismatch at the lane pins, and the
stand-alone SDC check of the views. A release then runs `signoff run
signoff/rxfe_lane.toml --release` and the same for `rxfe_top`, each with
its own `--out`. At tag `v1.1`, `make signoff` also builds and signs off
the release 1.1 ECO (`make signoff-eco1`), and that release's runs are made
inside the ECO's patched copy of the tree.
The sign-off command refuses `--record` on a release run.

`make views` writes the hand-off views of both levels into
`build/views/rxfe_lane/` and `build/views/rxfe_top/`: GDS, abstract LEF,
netlist, and Liberty, SPEF and a stand-alone SDC of each mode at SS, TT
and FF. Every SDC is read back by plain sta and must time as the project
SDC does. `make hold-table` prints the hold-buffer table of both levels,
and `make adc-window` the ADC mismatch at SS and FF. None of the views is
committed.

Other targets: `make lane-gds` and `make top-gds` build each level,
`make sim` runs the testbench, `make coverage` measures coverage, `make
model` checks the model and the vectors, and `make vectors` writes them
again. `build/` holds every result and can be removed at any time.
