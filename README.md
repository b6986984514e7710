# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![routed design](runs/routed.png)

The picture is the routed design of release 1.1 (runs 019 to 021: eight
SRAMs along the south edge in back-to-back pairs, the monitor keep-out north
of centre, signal routing on M2 to M7). Its floorplan, pins and abstract are
those of release 1.0.

**Status: signed off, release 1.1 (commit 167f58a; Masbate-CFO release 1.0, Release 1.1).**
Run 021 built it with one unbroken `make signoff THREADS=8` from a clean
checkout with an empty build folder and the locked limits beside it. Its
sign-off run, with `lock` judged, gave
`SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults`, and the project checks passed 15 of 15.
`signoff run --release` on its database gave
`SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults`.
Release 1.1 has the RTL, the bench and the cases of release 1.0.1 and
recovers hold-fix area and power: 1,974 hold cells (1.00% of the cell area)
against 9,555 (4.68%), 113,192 placed cells against 120,784, and 95.8 mW
against 96.7 mW at TT on the workload run. Release 1.0.1 (commit 01e0502,
run 018) is the release before it.

**Main: release 1.2 in progress, not signed off.** Main carries release
1.1's chain order by clock leaf (run 022) and the flow of release 1.2
(Masbate-CFO release 1.0, Release 1.2 in progress): spare-cell clusters, a
metal revision in `ID` [7:0] from tie-cell pairs, a metal-only ECO
rehearsal in `eco/` with its own sign-off variant, the West capture
registers on a clock branch of their own against the port budgets' hold
side, and the drop judged at the chip's bumps. CI passes on it. No build of
main has reached the views: run 023 was stopped in detailed routing for a
change to the West branch, and run 024, the candidate, had passed its
global route when this was written. The views and
`runs/signoff.csv` on main are still run 022's, so `rebuilt` and `record`
fail on a build of main until the candidate's are recorded.

Figures of main so far, each with its run:

- Spares: 79 clusters and 170 spare flops, 1.07% of the cell area, no
  standard-cell point farther than 16.98 um from a cluster (run 023, stitch
  stage).
- Hold cells at the repair before routing: 1,030 in run 023 (ports 510)
  against 1,295 in run 022 (ports 654); with the West repeater now on main,
  822 (run 024), of which the `func` sessions' 721 hold 273 in the ports
  class (a trial on run 023's tree), and 56 more at the global route
  (Closure runs, Runs 023 and 024).
- Static drop fed at the bumps of the interface note: 1.43% on `VDD` and
  1.70% on `VSS`, judged on run 022's final database; 0.29% and 0.39% fed
  at every M9 strap.
- Metal-only ECO: the rehearsal routed 9 changed nets alone, with every
  other net, the placement and the supply identical to the base, in 12.5
  minutes, and its sign-off variant passed 29 checks with `frozen` judged
  (`record` open for want of a row), on a test base made from run 022's
  database with six spare clusters added. It has not run on a base with the
  real spares.

## Targets

| target | limit | release 1.0.1, run 018 | release 1.1, run 021 | chain order, run 022 | source |
|---|---|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | 1.0 | 1.0 | sign-off bench, workload run |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | 2H + 56 | 2H + 56 | sign-off bench, all runs |
| NCO phase to next update, phase accumulator | at most 10 cycles, one cycle | 8 cycles, one cycle | same RTL | same RTL | `tests/run_loop_engine.sh` |
| setup, `func`, SS / TT / FF | met | +13.4 / +158.2 / +223.3 ps | +18.4 / +227.0 / +284.5 ps | +29.1 / +205.7 / +257.7 ps | sign-off |
| setup, `shift`, SS | met | +867.3 ps | +868.9 ps | +869.7 ps | sign-off |
| hold, `func`, SS / TT / FF | met | +17.6 / +13.1 / +6.2 ps | +13.9 / +14.3 / +8.5 ps | +13.2 / +13.6 / +8.2 ps | sign-off |
| hold, `shift`, SS / TT / FF | met | +23.3 / +21.7 / +11.9 ps | +14.9 / +15.5 / +9.2 ps | +22.2 / +18.1 / +9.8 ps | sign-off |
| setup and hold uncertainty | 28 ps and 10 ps | in both SDCs | in both SDCs | in both SDCs | sign-off `sdc` check |
| hold-fix cells | at most 10% of cell area | 4.68% (9,555 cells) | 1.00% (1,974 cells) | 0.71% (1,400 cells) | `flow/measure_targets.tcl`, `flow/hold_classes.tcl` |
| skew per domain | 80 ps | dsp 52.4, cfg 5.2, mac 7.5 ps | dsp 51.7, cfg 6.8, mac 7.7 ps | dsp 47.6, cfg 6.8, mac 7.8 ps | `flow/measure_targets.tcl` |
| insertion delay | 350 ps, 420 ps for cfg_clk | dsp 323.8, cfg 364.8, mac 106.2 ps | dsp 323.3, cfg 354.4, mac 105.4 ps | dsp 321.3, cfg 358.4, mac 104.5 ps | `flow/measure_targets.tcl` |
| port registers' skew (sign-off's limit) | 47.1 ps from the mean | met | met | met | sign-off `clocks` |
| SLVT share of cells | at most 25% | 1.62% | 1.63% | 1.73% | `flow/measure_targets.tcl` |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.41% fed at every M9 strap | 0.39% fed at every M9 strap | 0.39% fed at every M9 strap; fed at the bumps, VDD 1.43%, VSS 1.70% | sign-off `ir` |
| power, TT, workload run | none in the specification; release 1.1 aims below release 1.0 | 96.7 mW | 95.8 mW | 95.7 mW | sign-off `power` |
| slew | Liberty's 320 ps | met | met | met | sign-off `electrical` |
| outline | die at most 46,183 um2 | die 244.350 x 189.000 um (46,182 um2), core 240.030 x 184.680 um | same | same | sign-off `goals` |
| utilization at the floorplan | measured against the 54% start | 56.84% | same floorplan | same floorplan | floorplan report |
| keep-out, pin sides, macro orientation, signal layers | as specified | all met | all met | all met | floorplan check and sign-off `routing` |
| scan chains | 16, balanced within one flop | 16 chains of 493 or 494 flops, 2 lockup latches, flushed in simulation | same chains | same chains, ordered by clock leaf after the tree, flushed in simulation | `tests/run_scan_shift.sh` |
| control outputs known after reset | all, from the stated edges | 13 of 13, RTL and final netlist | 13 of 13, final netlist | 13 of 13, final netlist | `tests/run_reset_xcheck.sh` |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| equivalence, gate-level bench | pass | pass on the synthesized and the final netlist | pass | pass | sign-off |
| size | about 108,700 synthesized cells planned (specification, Cell budget) | 108,650 synthesized, 120,784 placed | 108,650 synthesized, 113,192 placed | 108,650 synthesized, 112,632 placed | sign-off `size` |
| line and branch coverage | 90% | 99.9% and 99.8% | 99.9% and 99.8% | 99.9% and 99.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| hand-off views | LEF, Liberty SS/TT/FF (late and early), SDC, netlist, SPEF, GDS | models of run 018's database, views check passes | models of run 021's database (byte-equal to run 019's, LEF unchanged since release 1.0), views check passes, AXI4-Lite outputs 39.3 ps worse at SS | models of run 022's database (committed on main; LEF unchanged), views check passes, AXI4-Lite outputs 39.8 ps worse at SS | `tests/check_views.sh`, sign-off `rebuilt` |

## Open items

- Release 1.2 is not built: the candidate run to the views, its
  `signoff run --record`, the unbroken `make signoff` of the commit that
  holds its views, its `--release` run and the ECO rehearsal's sign-off on
  that base are all still to run. `rebuilt` and `record` fail on main until
  then.
- Ports hold class: at the repair stage of the West repeater trial it held
  273 cells, above the 220 aimed at, with 401 in "other" from the West
  registers' hops into the coarse estimator; the final classes and the port
  registers' offsets at SS and FF against sign-off's 47.1 ps wait for the
  candidate.
- The dsp spare flops hang on the nearest free-running leaf within 20 um,
  else on the nearest dsp leaf: 79 of the 158 sat behind a clock gate in
  run 023 (`reports/spare_clocks.txt`).
- Setup at TT and FF fell in run 022 on one West input, `s_axis_tuser[3]`,
  whose 145 um port net the global router moved from M3 and M4 to M2 and M3
  (about 30 ps at every corner); the capture clock did not move. Its input
  buffer sits about 145 um from the port. Left as it is.
- The clock slew at the divider (45.4 ps in run 022, limit 60 ps) rose from
  release 1.0.1's 27.4 ps because the divider's 66 um clock net, a leaf, is
  now routed on M2 and M3; release 1.0.1's ECO route had moved every clock
  leaf to M4 and M5. Left as it is.
- The ECO route of the base flow is a detailed route of the whole block
  within the kept guides (Closure runs, ECO route trials); the metal-only
  method of `eco/` is not used there.
- Timing models: a top over them reads the AXI4-Lite outputs about 40 ps
  worse at SS than the block, since it cannot remove the pessimism on the
  divider's path shared with `cfg_clk_out`. The reset pins and `scan_in`
  keep the writer's arcs (Masbate-CFO release 1.0, Release 1.0.1).
- The cfg leaves land about 50 ps after the mean dsp leaf; the reason to
  keep them there is in the closure runs.
- Size: the requirements' estimate was 50,000 placed cells; two engines, the
  smallest legal count, place about 113,000 (specification, Cell budget).

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `model/` | bit-accurate Python model and the case generator |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases, the loop-engine unit bench, the scan shift simulation, the four-state reset simulation, the check scripts |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: synthesis, scan replacement, floorplan, power grid, placement, spare cells, chain stitching and the scan_en tree, clock trees, timing repair, routing, the ECO stage, fill and views, GDS, reports, the floorplan check, the target measurement, the routed fanout check and the hold-cell classes |
| `eco/` | metal-only ECO on the final database with spare cells, routing only the changed nets, and its notes (Metal-only ECO) |
| `signoff/` | sign-off configuration with its `base` and `eco` variants, the bump feed points, the specification's locked limits, open items |
| `runs/` | run table, run records, the layout picture and report excerpts |

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off needs the
`signoff` command; only its `SIGNOFF PASS` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the model's self-test, checks that the committed cases are the
generator's, measures the NCO loop, runs the four-state reset simulation and
shows it failing on a planted fault, proves that SI cannot reach a scan flop
with SE at 0 (and shows the proof failing with SE at 1), runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its constraint, macro, supply and floorplan checks, shows the floorplan
check failing on a spoiled database, stitches the chains on the globally
placed database and flushes them in simulation, and runs `signoff run
--early` on the stitched database.

    make signoff

rebuilds every stage from the committed files to GDS and then runs `signoff
run signoff/masbate_cfo.toml` and the project checks (`tests/project_checks.sh`:
scan shift simulation and four-state reset simulation on the final netlist,
the target measurement, the routed slew of the scan_en tree and of every net
above 64 loads, the hold cells by class, and each check's failure on a bad
input). Beside the project checks it judges the drop fed at every M9 supply
pin (`signoff run signoff/masbate_cfo.toml -D feed=straps --only ir`, into
`build/signoff/masbate_cfo_straps/`), the figure of the earlier releases; the
main run feeds it at the bumps, whose feed points `make bumps` writes into
`signoff/masbate_cfo_bumps.toml` from the final database. It then builds the
metal-only ECO rehearsal (`make eco-rehearsal`, into `build/masbate_cfo_eco/`)
and signs it off as the `eco` variant (`signoff run signoff/masbate_cfo.toml
-D variant=eco`) into `build/signoff/masbate_cfo_eco/`. Runs 018, 020 and 021
took 5 h 07 min, 4 h 03 min and 4 h 14 min beside other runs without the
strap-fed drop and the ECO, which add about 1 h 30 min. It runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `eco`, `final`, `gds`, `final-report`, `views`. The repair, route and ECO
stages run one OpenROAD session for each mode and corner. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
