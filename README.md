# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![placed design](runs/placed.png)

The picture is the placed design of run 004 (eight SRAMs along the south
edge in back-to-back pairs, the monitor keep-out north of centre).

**Status: not signed off.** The design is placed; clock trees, routing and
sign-off are not built yet. The figures below come from commit `e968bb3`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | bench `test=workload` |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | bench, all runs |
| NCO phase to next update | at most 10 cycles | 8 | `tests/run_loop_engine.sh` |
| setup at SS, `func`, placed, ideal clocks | 0 at sign-off; within 5% of the period (47 ps) at placement | +8.9 ps worst slack, TNS 0 | run 004 |
| hold at FF, placed, ideal clocks | 0 | -20.5 ps, not repaired yet | run 004 |
| setup and hold, both modes, routed | 0 | not built yet | |
| hold-fix cells | at most 10% of cell area | not built yet | |
| skew per domain | 80 ps | not built yet | |
| insertion delay | 350 ps, 420 ps for cfg_clk | not built yet | |
| SLVT share of cells | at most 25% | 1.6% (placed) | run 004 |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 1.80% VDD, 1.71% VSS (placement estimate, typical corner) | run 004 |
| placed standard cells | about 50,000 | 100,786 at `N_ENGINES = 2` | run 004 |
| utilization at floorplan | 54% | 54.0% (core 239.65 x 184.41 um) | run 004 |
| bench runs | 12 pass | 12 pass | `signoff --only bench` |
| line and branch coverage | 90% | 99.9% and 99.8% | `signoff --only coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants` |

## Open items

- Cell count: the coarse estimator synthesizes to about 43,500 cells against
  its plan of 11,000, so even the smallest legal engine count places about
  twice the planned 50,000 cells. `N_ENGINES` is 2, the nearest count. See
  the specification, section Cell budget.
- Clock trees, scan stitching, routing, GDS and a whole sign-off run do not
  exist yet. `signoff/pending` lists every open sign-off item.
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
| `tests/` | cases, the loop-engine unit bench, the check script |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Tcl flow: synthesis, scan replacement, floorplan, power grid, placement, reports, floorplan check |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table and records |

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off needs the
`signoff` command; only its `SIGNOFF PASS` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the model's self-test, checks that the committed cases are the
generator's, measures the NCO loop, runs `signoff run --only
lock,design,bench,mutants`, the flow through global placement with its
constraint, macro, supply and floorplan checks, and `signoff run --early` on
the globally placed database.

The flow stages are make targets that rerun when the content of their inputs
changes: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make report`. `THREADS` (default 8) pins the thread count. Results go to
`build/masbate_cfo/`.
