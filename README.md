# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![routed design](runs/routed.png)

The picture is the routed design of run 008 (eight SRAMs along the south edge
in back-to-back pairs, the monitor keep-out north of centre, signal routing
on M2 to M7).

**Status: not signed off.** One `make signoff` run has taken the design from
the RTL to GDS and run the whole sign-off in both modes at SS, TT and FF, and
the project's own checks. A sign-off run of that final database with the
committed configuration and pending list gives `SIGNOFF OPEN masbate_cfo (not
signed off): 26 passed; open: slack, clocks, electrical`. Every miss stands
in `signoff/pending` with its figure and cause. The RTL is frozen at
commit fdef650. The figures below come from run 008 (layout and sign-off with
the files of commit fb4f9cf; `runs/second_pass.rst`) unless a row says
otherwise.

## Targets

| target | limit | measured | run, source |
|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | sign-off bench, workload run |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | sign-off bench, all runs |
| NCO phase to next update, phase accumulator | at most 10 cycles, one cycle | 8 cycles, one cycle | `tests/run_loop_engine.sh` |
| setup, `func`, SS | met | -82.3 ps, 102 endpoints (coarse estimator's first stage) | sign-off, run 008 |
| setup, `func`, TT and FF | met | +108.6 ps, +185.5 ps | sign-off, run 008 |
| setup, `shift` | met | +872.3 ps (SS) | sign-off, run 008 |
| hold, `func` | met at SS and FF | +22.1 ps (SS), +2.5 ps (FF) | sign-off, run 008 |
| hold, `shift` | met at SS and FF | -16.6 ps (SS), -19.5 ps (FF), one scan input | sign-off, run 008 |
| setup and hold uncertainty | 28 ps and 10 ps | in both SDCs | sign-off `sdc` check |
| hold-fix cells | at most 10% of cell area | 3.47% (6,534 cells) | `flow/measure_targets.tcl`, run 008 |
| skew per domain | 80 ps | dsp 75.7, cfg 12.8, mac 11.3 ps | `flow/measure_targets.tcl`, run 008 |
| insertion delay | 350 ps, 420 ps for cfg_clk | dsp 347.3, cfg 364.3, mac 108.6 ps | `flow/measure_targets.tcl`, run 008 |
| port registers' skew (sign-off's limit) | 47.1 ps from the mean | 51.0 ps, 34 of 314 over | sign-off `clocks`, run 008 |
| SLVT share of cells | at most 25% | 6.79% | `flow/measure_targets.tcl`, run 008 |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.35% fed at every M9 strap; 1.8% with 50 um bumps (placement estimate, run 004) | sign-off `ir`, run 008 |
| slew | Liberty's 320 ps | 9 SE pins over at SS (worst 325.8 ps) | sign-off `electrical`, run 008 |
| utilization at the floorplan | 54% | 53.98% (core 240.030 x 184.680 um, die 244.350 x 189.000 um) | floorplan check, run 008 |
| keep-out, pin sides, macro orientation, signal layers | as specified | all met | floorplan check and sign-off `routing`, run 008 |
| scan chains | 16, balanced within one flop | 16 chains of 451 or 452 flops, 2 lockup latches, flushed in simulation | `tests/run_scan_shift.sh`, run 008 |
| control outputs known after reset | all | 13 of 13, RTL and final netlist | `tests/run_reset_xcheck.sh`, run 008 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, run 008 |
| equivalence, gate-level bench | pass | pass on the synthesized and the final netlist | sign-off, run 008 |
| placed standard cells | about 50,000 | 109,338 at `N_ENGINES = 2` | sign-off, run 008 |
| line and branch coverage | 90% | 99.9% and 99.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |

## Open items

- Setup at SS: the capture register is clocked 106 ps after the coarse
  estimator's tree, and the 876 ps path into the estimator's first stage
  cannot absorb that. A later coarse tree (useful skew) or a split of the
  lag-one product stage is the first fix.
- Hold in `shift` on one scan input path, since the last repair on the
  global routes runs in `func` only; the port-register skew of the West
  capture register; 9 slew misses on the scan_en tree's last stage.
- Size: the coarse estimator synthesizes to about 43,500 cells against its
  plan of 11,000, so even the smallest legal engine count places about twice
  the planned 50,000 cells. `N_ENGINES` is 2, the nearest count.
- The sign-off drop is fed at every M9 strap and shows only the grid below
  M9; feed points at the real bumps are not configured.
- The cfg leaves land about 50 ps after the dsp leaves, not level with them.
- An ECO stage on the routed database crashed the detailed router and is not
  in the flow (`runs/second_pass.rst`).
- Mutant survivor: the joint-reset synchronizer's second stage clocked on
  the falling edge shifts the phase of cfg_clk after a joint reset, which the
  specification leaves free, so no port-level test can catch it.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `model/` | bit-accurate Python model and the case generator |
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `tests/` | cases, the loop-engine unit bench, the scan shift simulation, the four-state reset simulation, the check scripts |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: synthesis, scan replacement, floorplan, power grid, placement, chain stitching, clock trees, timing repair, routing, fill and views, GDS, reports, the floorplan check and the target measurement |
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
shows it failing on a planted fault, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its constraint, macro, supply and floorplan checks, shows the floorplan
check failing on a spoiled database, stitches the chains on the globally
placed database and flushes them in simulation, and runs `signoff run
--early` on the stitched database.

    make signoff

rebuilds every stage from the committed files to GDS and then runs `signoff
run signoff/masbate_cfo.toml` and the project checks (`tests/project_checks.sh`:
scan shift simulation and four-state reset simulation on the final netlist,
the target measurement, and each check's failure on a bad input). It takes
about 90 minutes on 14 threads and runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `final`, `gds`, `final-report`. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
