# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![routed design](runs/routed.png)

The picture is the routed design of run 013 (eight SRAMs along the south edge
in back-to-back pairs, the monitor keep-out north of centre, signal routing
on M2 to M7).

**Status: not signed off.** Run 011 was one `make signoff` from an empty
build folder with the files of commit e578399, RTL to GDS with the whole
sign-off in both modes at SS, TT and FF and the project's checks. Runs 012
and 013 continued in its build folder from the stages whose inputs changed.
Run 013 (commit 07f45dc) gives `SIGNOFF FAIL masbate_cfo (not signed off): 26
passed; failed: electrical, record; open: slack`. Two misses are left:
setup in `func` at SS, -17.3 ps on one West port endpoint, and 20 pins of one
net over the slew limit. Record fails because `runs/signoff.csv` still holds
run 008's figures. Both misses stand in `signoff/pending` with their causes.
The project checks pass 12 of 12. The RTL froze at commit fdef650, and the
coarse estimator was split since, for a sign-off report (the specification's
RTL freeze section). The figures below come from run 013
(`runs/closure.rst`) unless a row says otherwise.

## Targets

| target | limit | measured | run, source |
|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | sign-off bench, workload run |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | sign-off bench, all runs |
| NCO phase to next update, phase accumulator | at most 10 cycles, one cycle | 8 cycles, one cycle | `tests/run_loop_engine.sh` |
| setup, `func`, SS | met | -17.3 ps, 1 endpoint (`s_axis_tuser[2]` to the slot compare) | sign-off, run 013 |
| setup, `func`, TT and FF | met | +119.3 ps, +192.5 ps | sign-off, run 013 |
| setup, `shift` | met | +868.1 ps (SS) | sign-off, run 013 |
| hold, `func` | met at SS and FF | +21.4 ps (SS), +4.2 ps (FF) | sign-off, run 013 |
| hold, `shift` | met at SS and FF | +12.6 ps (SS), +4.2 ps (FF) | sign-off, run 013 |
| setup and hold uncertainty | 28 ps and 10 ps | in both SDCs | sign-off `sdc` check |
| hold-fix cells | at most 10% of cell area | 1.94% (3,854 cells) | `flow/measure_targets.tcl`, run 013 |
| skew per domain | 80 ps | dsp 48.2, cfg 6.9, mac 8.6 ps | `flow/measure_targets.tcl`, run 013 |
| insertion delay | 350 ps, 420 ps for cfg_clk | dsp 320.3, cfg 347.4, mac 107.9 ps | `flow/measure_targets.tcl`, run 013 |
| port registers' skew (sign-off's limit) | 47.1 ps from the mean | met | sign-off `clocks`, run 013 |
| SLVT share of cells | at most 25% | 1.24% | `flow/measure_targets.tcl`, run 013 |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.41% fed at every M9 strap; 1.8% with 10 um bumps at a 50 um pitch (placement estimate, run 004) | sign-off `ir`, run 013 |
| slew | Liberty's 320 ps | 20 pins of one net over at SS (worst 376.7 ps); scan_en tree met (93.5 ps routed, run 011) | sign-off `electrical`, run 013 |
| outline | die at most 46,183 um2 | die 244.350 x 189.000 um (46,182 um2), core 240.030 x 184.680 um | sign-off `goals`, run 013 |
| utilization at the floorplan | measured against the 54% start | 56.84% | floorplan report, run 011 |
| keep-out, pin sides, macro orientation, signal layers | as specified | all met | floorplan check and sign-off `routing`, run 011 |
| scan chains | 16, balanced within one flop | 16 chains of 493 or 494 flops, 2 lockup latches, flushed in simulation | `tests/run_scan_shift.sh`, run 013 |
| control outputs known after reset | all, from the stated edges | 13 of 13, RTL and final netlist | `tests/run_reset_xcheck.sh`, run 013 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, run 013 |
| equivalence, gate-level bench | pass | pass on the synthesized and the final netlist | sign-off, run 013 |
| size | about 108,700 synthesized cells planned (specification, Cell budget) | 108,650 synthesized, 115,066 placed | sign-off `size`, run 013 |
| line and branch coverage | 90% | 99.9% and 99.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |

## Open items

- Setup at SS on the West port's burst number (-17.3 ps): the repair at FF,
  which cannot see setup at SS, put 9 hold buffers on `s_axis_tuser[2]` into
  the capture register's slot compare. The ECO stage removes hold buffers on
  setup-critical paths before its FF session, but its path search stopped at
  1,000 paths of the group and missed this one. The search is widened in
  commit 6e8a1a3, which has not been run.
- Slew on one net (20 pins, worst 376.7 ps at SS): it met the limit in run
  011 and went over after the ECO's full route in runs 012 and 013, and no
  session after that route repairs slew.
- The ECO stage routes the whole block again after its repairs, since a
  route of the changed nets alone crashed the router, so its repairs are read
  on wires that the route then replaces, and it repairs no setup, since every
  resizer move that swaps a cell crashes without a global route
  (`runs/closure.rst`). Setup keeps a 30 ps margin from before routing.
- `runs/signoff.csv` holds run 008's figures until a run passes and is
  recorded.
- In `shift` the kit's scan flop keeps its D checks with SE held at 1, so
  the crossings between trees on scan_clk take about 1,700 hold cells. A
  false hold path to the D pins in `shift`, with a proof like the one for SI
  in `func`, would free them; it is not made.
- The cfg leaves land 48 ps after the mean dsp leaf; the reason to keep them
  there is in `runs/closure.rst`.
- The sign-off drop is fed at every M9 strap and shows only the grid below
  M9; feed points at the real bumps are not configured.
- Size: the requirements' estimate was 50,000 placed cells; two engines, the
  smallest legal count, place about 115,000 (specification, Cell budget).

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
input). It takes about 95 minutes on 8 threads (run 011) and runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `eco`, `final`, `gds`, `final-report`. The repair, route and ECO
stages run one OpenROAD session for each mode and corner. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
