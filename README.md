# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![routed design](runs/routed.png)

The picture is the routed design of run 016, release 1.0, whose layout release
1.0.1 keeps (eight SRAMs along the south edge
in back-to-back pairs, the monitor keep-out north of centre, signal routing
on M2 to M7).

**Status: signed off, release 1.0.1 (commit 01e0502, doc/release.rst).**
Run 018 built it with one unbroken `make signoff THREADS=8` from a clean
checkout with an empty build folder and the locked limits beside it, in
5 h 07 min. Its sign-off run, with `lock` judged, gave
`SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults`, and the project checks passed 15 of 15.
`signoff run --release` on its database, in a run of its own, gave
`SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults`, and `signoff run --record` wrote its figures to
`runs/signoff.csv` (byte-equal to the committed file, run 016's). Release 1.0.1 corrects release 1.0's timing models and
hold-cell class check and keeps its layout: run 018's final DEF is
byte-equal to run 017's, which rebuilt release 1.0, and its sign-off figures
equal run 016's, the run that built release 1.0. The figures below are from
run 018 (`runs/closure.rst`).

Work toward release 1.1 (hold-fix recovery) is on main after the release
commit and is not signed off: see Open items.

## Targets

| target | limit | measured, run 018 | source |
|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | sign-off bench, workload run |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | sign-off bench, all runs |
| NCO phase to next update, phase accumulator | at most 10 cycles, one cycle | 8 cycles, one cycle | `tests/run_loop_engine.sh` |
| setup, `func`, SS / TT / FF | met | +13.4 / +158.2 / +223.3 ps | sign-off |
| setup, `shift`, SS | met | +867.3 ps | sign-off |
| hold, `func`, SS / TT / FF | met | +17.6 / +13.1 / +6.2 ps | sign-off |
| hold, `shift`, SS / TT / FF | met | +23.3 / +21.7 / +11.9 ps | sign-off |
| setup and hold uncertainty | 28 ps and 10 ps | in both SDCs | sign-off `sdc` check |
| hold-fix cells | at most 10% of cell area | 4.68% (9,555 cells) | `flow/measure_targets.tcl` |
| skew per domain | 80 ps | dsp 52.4, cfg 5.2, mac 7.5 ps | `flow/measure_targets.tcl` |
| insertion delay | 350 ps, 420 ps for cfg_clk | dsp 323.8, cfg 364.8, mac 106.2 ps | `flow/measure_targets.tcl` |
| port registers' skew (sign-off's limit) | 47.1 ps from the mean | met | sign-off `clocks` |
| SLVT share of cells | at most 25% | 1.62% | `flow/measure_targets.tcl` |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.41% fed at every M9 strap; 1.8% with 10 um bumps at a 50 um pitch (placement estimate, run 004) | sign-off `ir` |
| slew | Liberty's 320 ps | met | sign-off `electrical` |
| outline | die at most 46,183 um2 | die 244.350 x 189.000 um (46,182 um2), core 240.030 x 184.680 um | sign-off `goals` |
| utilization at the floorplan | measured against the 54% start | 56.84% | floorplan report |
| keep-out, pin sides, macro orientation, signal layers | as specified | all met | floorplan check and sign-off `routing` |
| scan chains | 16, balanced within one flop | 16 chains of 493 or 494 flops, 2 lockup latches, flushed in simulation | `tests/run_scan_shift.sh` |
| control outputs known after reset | all, from the stated edges | 13 of 13, RTL and final netlist | `tests/run_reset_xcheck.sh` |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off |
| equivalence, gate-level bench | pass | pass on the synthesized and the final netlist | sign-off |
| size | about 108,700 synthesized cells planned (specification, Cell budget) | 108,650 synthesized, 120,784 placed | sign-off `size` |
| line and branch coverage | 90% | 99.9% and 99.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| hand-off views | LEF, Liberty SS/TT/FF (late and early), SDC, netlist, SPEF, GDS | models of run 018's database: views check passes, no port better than flat timing, AXI4-Lite outputs 40.2 ps worse at SS |  `tests/check_views.sh`, sign-off `rebuilt` |

## Open items

- Release 1.1 (hold-fix recovery) is in progress on main and not built or
  signed off; release 1.0.1 above is the signed-off state. Main's flow now
  differs from the release in three places (`runs/closure.rst`, ECO route
  trials and Run 019):
  - `shift` makes every path to a scan flop's D pin a false path, proved for
    every scan flop of the kit by `tests/prove_scan_select.sh --pin D` (and
    shown failing with SE at 0). On run 019 the shift repair before routing
    added 712 hold cells instead of 2,627.
  - The ECO stage routes within the routed block's kept guides, with the
    changed nets alone routed globally. A detailed route of the changed
    nets alone, with the other nets' wires kept, still ends with 2.3 million
    violations and signal 11, with or without guides on the unchanged nets;
    the full route stays selectable (`ECO_ROUTE=full`).
  - The ECO hold margins are 10 ps in both modes, provisional: the movement
    of the route within the kept guides is not measured yet, and run 019's
    ECO route was stopped by the kernel (out of memory) before its end.
  Run 019 reached 1,974 hold cells before its ECO route (9,555 in release
  1.0.1); its final database, hold classes and sign-off are not made.
- Release 1.0.1's ECO stage routes the whole block again after its repairs.
  Its margins (30 ps of setup, 15 ps of hold in func and 20 ps in shift, 25%
  of slew) stand in for what that route moves, and the 20 ps shift margin
  added 5,549 of its 9,555 hold cells.
- Timing models: a top over them reads the AXI4-Lite outputs 40.2 ps worse
  at SS (22.8 ps at FF) than the block, since it cannot remove the
  pessimism on the divider's path shared with `cfg_clk_out`. The reset pins
  and `scan_in` keep the writer's arcs (doc/release.rst, Release 1.0.1).
- The cfg leaves land about 50 ps after the mean dsp leaf; the reason to
  keep them there is in `runs/closure.rst`.
- The sign-off drop is fed at every M9 strap and shows only the grid below
  M9; feed points at the real bumps are not configured.
- Size: the requirements' estimate was 50,000 placed cells; two engines, the
  smallest legal count, place about 121,000 (specification, Cell budget).

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `model/` | bit-accurate Python model and the case generator |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases, the loop-engine unit bench, the scan shift simulation, the four-state reset simulation, the check scripts |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: synthesis, scan replacement, floorplan, power grid, placement, chain stitching and the scan_en tree, clock trees, timing repair, routing, the ECO stage, fill and views, GDS, reports, the floorplan check, the target measurement, the routed fanout check and the hold-cell classes |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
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
input). It takes about 115 minutes on 8 threads on an idle machine (run 016; run 018
took 5 h 07 min beside other runs) and runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `eco`, `final`, `gds`, `final-report`, `views`. The repair, route and ECO
stages run one OpenROAD session for each mode and corner. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
