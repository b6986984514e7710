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

**Main: release 1.1 with the scan chains ordered by clock leaf, a candidate
not yet signed off as a release.** After the clock tree is built, the flow
takes each chain's flops again leaf by leaf, so that a hop between leaves
seldom captures later than it launches (Masbate-CFO specification, Modes).
Run 022 built it to the views from an empty build folder, on a checkout
that held this commit's flow as uncommitted changes, and `signoff run --record`
on its final database, with that run's views in place, gave
`SIGNOFF PASS masbate_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record`;
the project checks passed 15 of 15. The views and `runs/signoff.csv` on
main are that run's. Against release 1.1 it has 1,400 hold cells (0.71%)
instead of 1,974 (1.00%), 112,632 placed cells instead of 113,192, and
+29.1 ps of setup at `func` SS instead of +18.4 ps. The unbroken build of
the candidate commit and its `--release` run are not made (Closure runs,
Run 022).

## Targets

| target | limit | release 1.0.1, run 018 | release 1.1, run 021 | main, run 022 | source |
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
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.41% fed at every M9 strap | 0.39% fed at every M9 strap | 0.39% fed at every M9 strap | sign-off `ir` |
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

- Release 1.1's largest hold-cell class is the scan-chain hops (682 cells,
  0.35% of the cell area): its chains, stitched by location before the
  clock tree exists, change clock leaf 4,131 times. Main orders each chain
  by clock leaf after the tree (run 022: 69 chain-hop hold cells, 1,400 in
  all), but is not yet built and signed off as a release (Closure runs,
  Run 022).
- The ports class, 660 hold cells in run 022 and now the largest, comes
  from the repair before routing against the port budgets: 509 of its cells
  sit on the West stream's `s_axis_tdata` inputs, 47 on other inputs
  and 110 on AXI4-Lite outputs (a count per port made on run 022
  outside the committed checks). No change aims at it yet.
- The ECO route is a detailed route of the whole block within the kept
  guides, with only the changed nets routed globally. A detailed route of
  the changed nets alone, with the other wires kept, ends with 2.3 million
  violations and signal 11 (Closure runs, ECO route trials); it stays
  selectable as `ECO_ROUTE=changed`, and the release 1.0 route as
  `ECO_ROUTE=full`.
- Timing models: a top over them reads the AXI4-Lite outputs about 40 ps
  worse at SS than the block, since it cannot remove the pessimism on the
  divider's path shared with `cfg_clk_out`. The reset pins and `scan_in`
  keep the writer's arcs (Masbate-CFO release 1.0, Release 1.0.1).
- The cfg leaves land about 50 ps after the mean dsp leaf; the reason to
  keep them there is in the closure runs.
- The sign-off drop is fed at every M9 strap and shows only the grid below
  M9; feed points at the real bumps are not configured.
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
input). It then builds the metal-only ECO rehearsal (`make eco-rehearsal`, into
`build/masbate_cfo_eco/`) and signs it off as the `eco` variant (`signoff run
signoff/masbate_cfo.toml -D variant=eco`) into `build/signoff/masbate_cfo_eco/`.
It takes about 115 minutes on 8 threads on an idle machine (run 016); runs 018, 020
and 021 took 5 h 07 min, 4 h 03 min and 4 h 14 min beside other runs. It runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `eco`, `final`, `gds`, `final-report`, `views`. The repair, route and ECO
stages run one OpenROAD session for each mode and corner. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
