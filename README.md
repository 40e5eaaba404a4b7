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

![Placed top level, run R05](runs/rxfe_top_place.png)

The picture shows the placed top of run R05: eight lane macros in two rows
(north row mirrored), the spine with the SRAM pairs and the top logic, the
PLL keep-out at the west edge and the ports on their edges.

## State

The design is **not signed off**. The RTL, the testbench, the constraints
and the flow through placement exist for both levels at full size. The
clock trees, routing, GDS and the whole sign-off run have not been made.
Figures below come from the runs named in each row, which are recorded
with their commits in [runs/](runs/README.rst): the flow figures from
commit fb2fafa (FIR_TAPS = 3) and the lane's tree from 9a7dfc4, the bench
and mutant figures from commit 2065ec7.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Re-estimation of all lanes (`update_cycles`) | 8,192 cycles | 2,606 cycles | bench `workload` |
| Output rate (`samples_per_cycle`) | 2.0 per lane per cycle | 2.0 | bench `workload` |
| Latency, ADC port to equalizer port | 16 cycles | 13.0 cycles | bench `adc_ppm` |
| Lane cells at synthesis (estimate) | 26,000 | 27,175 | R01 |
| Top cells at synthesis (estimate) | 17,000 | 31,167 | R05 |
| Setup at SS with OCV | no negative slack | lane +25.2 ps, top +6.5 ps, at placement, ideal clocks | R03, R05 |
| Hold at SS, TT and FF | no negative slack | lane +7.7 ps at SS after its tree; TT, FF and top not measured | R06 |
| Lane utilization, final | 58% within 2 points | 51.9% at placement, about 57% projected | R03 |
| SLVT share of cells | at most 32% | lane 21.8%, top 11.0% at synthesis | R01, R05 |
| Hold buffers | 8% per lane, 10% at top | lane 0.19% after its tree; top not measured | R06 |
| Skew | 80 ps per clock, 100 ps across levels | lane clk_core 20.3 ps without the divider flop (172 ps with it), clk_half 11.8, clk_adc 2.3; top not measured | R06 |
| Insertion delay | clk_core 600, clk_half 715, clk_adc 350 ps | lane 229, 311, 145 ps (max, SS, placement parasitics); top not measured | R06 |
| Static IR drop | 1.5% per level | not measured | |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | record r04 |

Closed: specification, reference model and vectors, full RTL of both
levels, the self-checking testbench (eight runs, passing under the sign-off
command on both levels), the four-state reset simulation, constraints for
both modes, synthesis, and floorplan, power grid and placement of both
levels on their designed floorplans, with the floorplan checks.

Open: the top's clock tree (the lane's first tree is built, run R06), routing, GDS, hand-off views from routed databases, scan
chain stitching and its shift simulation, hold repair, the whole sign-off
run and its project scripts (skew, insertion, hold-buffer area, flat
timing), coverage and RTL freeze. Every sign-off item not met stands in
[signoff/pending](signoff/pending).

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
| `scripts/` | scan swap, floorplan check, four-state reset runner |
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
on both levels and the mutants under `signoff`, the lane's flow through
placement with the floorplan check and its planted faults, and the early
sign-off of both levels.

Other targets: `make lane` and `make top` build each level through
placement, `make sim` runs the testbench, `make model` checks the model and
the vectors, and `make vectors` writes them again. `build/` holds every
result and can be removed at any time.
