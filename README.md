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

![Routed top, run R25](runs/rxfe_top_route.png)

The picture shows the routed top of run R25: eight lane macros in two rows,
the spine between them with the SRAM pairs beside each lane's inner edge,
the PLL keep-out at the middle of the west edge, and the rows of ADC port
buffers in the north and south insets. The routed lane of run R23 is in
[runs/rxfe_lane_route.png](runs/rxfe_lane_route.png).

## State

The design is **not signed off**. The lane is signed off by its whole
sign-off run S06 (SIGNOFF PASS, run R23, commit 40f9491). The top has a
buffer at every port and routes with no violation (run R24, commits
14063d6 to bd52eca, see [runs/](runs/README.rst)). Its whole sign-off run
S07 ended SIGNOFF FAIL with 26 checks passed, among them drc, lvs,
routing, ir, equiv, rtl, crossings, mutants, goals and levels. A scripted
repair on the routed database (run R25, commit 12493cd) closed the
clock-pin slew (51.0 ps at TT in S08), and S08 again passed 26 checks and
failed clocks only on the pending row for that closed class, with slack
(hold -5.4 ps at FF on one scan input) and electrical (slew over 320 ps
on 7 pins at SS and 10 at FF) open. Two more repair rounds (runs R26 and
R27, commits 93b43e9 and 7881882, checked by sign-off runs of slack,
electrical and clocks only) met slew at SS and every hold item (worst +1.1
ps at FF). Slew at FF on 10 scan-enable pins (326.8 ps against 320) stays
pending after three attempts. No whole sign-off ran on R27. Flat
timing across both levels passes in both modes at SS, TT and FF with
every endpoint timed, and every project script passes. Lane figures come
from R23 and S06, top figures from R25 and S08 and, where named, R27,
flat figures from the flat runs on R23 with R25 and with R27, which agree
within 0.1 ps (record r14).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Re-estimation of all lanes (`update_cycles`) | 8,192 cycles | 2,606 cycles | bench `workload`, S08 |
| Output rate (`samples_per_cycle`) | 2.0 per lane per cycle | 2.0 | bench `workload`, S08 |
| Latency, ADC port to equalizer port | 16 cycles | 13.0 cycles | bench `adc_ppm`, S08 |
| Die area | lane 6,900 um2, top 90,000 um2 | lane 6,533 um2; top 84,520 um2 | S06, S08 |
| Lane cells at synthesis (estimate) | 26,000 | 27,506 | R23 |
| Top cells at synthesis (estimate) | 17,000 | 31,318 | R24 |
| Power, bench workload | none | lane 14.81 mW; top 256.5 mW with its lanes and SRAMs | S06, S08 |
| Setup at SS with OCV, both modes | no negative slack | lane +18.6 ps; top +8.0 ps; flat +3.4 ps | S06, R27, flat |
| Hold at SS, TT and FF, both modes | no negative slack | lane +5.7 ps (shift FF); top +1.1 ps (FF); flat +5.1 ps (FF) | S06, R27, flat |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | lane met; top 326.8 ps on 10 scan-enable pins at FF (limit 320), the rest met, every port buffered | S06, R27 |
| Every endpoint timed in flat timing | none untimed | 53,301 (func) and 53,397 (shift), as the levels give | flat |
| ADC data-to-clock mismatch at the lane pins | within the lane's 10 ps widening | 6.1 ps (SS), 2.5 ps (FF) | R24, R25 |
| Lane utilization, final | 58% within 2 points | 59.0% | R23 |
| SLVT share of cells | at most 32% | lane 14.0%, top 6.8% | R23, R25 |
| Hold buffers | 8% per lane, 10% at top | lane 1.50%; top 4.89% | R23, R25 |
| Skew | 80 ps per clock per level, 100 ps across levels | lane clk_core 19.4 ps, clk_half 6.3, clk_adc 9.2; top clk_core 59.9; 55 to 60 ps across levels | R23, R25, flat |
| Insertion delay, from the top's ports | clk_core 600, clk_half 715, clk_adc 350 ps | 477 to 537, 599 to 613, 149 to 161 ps at SS; lane alone 183 to 202, 290 to 296, 127 to 136 ps | flat, R23 |
| Clock-pin slew at TT | 60 ps | lane 23.2 ps; top 51.0 ps | S06, S08, R27 |
| Static IR drop | 1.5% per level | lane 0.44%; top 1.18% VDD, 1.08% VSS | S06, S08 |
| Line and branch coverage | 90% | top 99.77%, 99.57%; lane 100%, 100% (99.4%, 99.5% by the top bench alone) | S08, S06 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 28 of 30, 17 of 20; top 26 of 30, 17 of 20 | S06, S08 |

Closed: specification, reference model and vectors, full RTL of both
levels (frozen at commit fb2fafa, see the plan, section 11), the
self-checking testbench and a lane bench at the lane's own ports,
coverage, the four-state reset simulation, constraints for both modes, the
floorplans with a buffer at every top port, scan stitching with lockup
latches and its shift simulation with toggling ADC inputs, hold repair one
corner a session, the clock trees of both levels within their insertion
and skew limits across the hierarchy, routing of both levels with no
violation, the lane's sign-off (S06), flat timing (R15 to R17 of the design
review), hand-off views with a stand-alone SDC check, and the hold-buffer
table.

Open: the top's slew at FF on the scan-enable tree, in
[signoff/pending](signoff/pending) with its figure, cause and three
attempts, and a whole sign-off of the repaired top (R27 was checked on
slack, electrical and clocks only). The hold-buffer table, views and integration notes of
issue 10 are done on R23 and R24/R25; release 1.0 is not made, since it
needs a whole sign-off from a clean checkout with nothing open.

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
after them. A clean clone with an empty HOME passed it in 978 s (commit
debd05f), on a machine that was routing the top at 12 threads meanwhile.

`make signoff` builds both levels to GDS, writes the hand-off views of
both, runs the sign-off command whole on the lane and then on the top, and
runs the project's own checks with their planted faults: four-state reset
simulation, scan shift on both levels (with the ADC inputs toggling), flat
timing across the levels (every endpoint of both modes, insertion from the
top's clock ports), the clock reports, the final-database checks
(hold-buffer area, SLVT share, lane utilization, clock-pin slew), the
hold-buffer table, the ADC data-to-clock mismatch at the lane pins, and the
stand-alone SDC check of the views.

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
