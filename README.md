# Masbate-CFO

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It stores each granted burst in a
ring of eight 256x128 SRAMs, estimates the burst's frequency offset from its
head with a fourth-power estimator and decision-directed loops running forward
and backward, and sends the whole burst on derotated, one 128-bit word a cycle,
tagged with its frequency. It is one flat ASAP7 block, `masbate_cfo`, to be
signed off at 1.0625 GHz in a functional and a scan-shift mode.

![routed design](runs/routed.png)

The picture is the routed design of run 025 on main: eight SRAMs along the
south edge in back-to-back pairs, the monitor keep-out north of centre,
signal routing on M2 to M7.

**Main: SIGNOFF PASS for the block and for its metal-only ECO rehearsal
(run 027, commit 5ae9231); not released.** Run 027 rebuilt the base from an
empty build folder (`make all gds final-report views THREADS=8`, whose
layout stages are run 025's) and then ran `make signoff THREADS=8` at commit
5ae9231 in that build folder, where every stage was up to date. Its
sign-off gave
`SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults`,
with `rebuilt` and `record` judged, the project checks
(`tests/project_checks.sh`) passed 18 of 18, and the ECO rehearsal's
sign-off gave
`SIGNOFF PASS masbate_cfo-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults`. Every sign-off figure equals run 025's,
the candidate build whose views and record commit 67c5c93 holds; run 026,
one unbroken `make signoff` of that commit on a clean clone, reproduced its
final DEF byte for byte. Main holds release 1.1's design with the flow of
release 1.2 (spare-cell clusters, the metal revision cells, the metal-only
ECO rehearsal in `eco/`, the West capture registers on a clock branch of
their own, the drop judged at the chip's bumps). No unbroken `make signoff`
of the present commit from a clean checkout and no `--release` run have
been made, so release 1.2 is not released.

**Release 1.1 is the last release (commit 167f58a; Masbate-CFO release 1.0,
Release 1.1).** Run 021 built it with one unbroken `make signoff THREADS=8`
from a clean checkout, and its sign-off gave `SIGNOFF PASS masbate_cfo: 30
passed; not applicable: frozen, antenna, levels, faults`, as did `signoff
run --release` on its database.

Timing at the SRAM pins and the SRAMs' power rest on the macro's typical
view alone, so they are estimates (rows marked *estimate* below). The
macro's single view has a flat 50 ps setup and hold at every input. The
SDC's derate scales its clock-to-read-data arcs but none of its checks, so
at SS and FF every input is judged against the typical 50 ps. In run 025
the clock trees bring each SRAM's clock 45.8 to 61.0 ps ahead of its input
registers at FF (63.3 to 80.4 ps at SS), no hold cell sits on an SRAM
input, and the worst SRAM input at FF holds 11.7 ps beyond the 50 ps and
the 10 ps uncertainty. A real FF hold time of up to about 61 ps would still
be met. The lead and the hold repair at the macro buses are to be judged
again with corner views of the SRAM.

## Targets

Run 025 figures come from its sign-off run, its final report
(`reports/final_summary.txt`) and the project checks on its database. Run
026 and run 027 reproduced them.

| target | limit | release 1.1, run 021 | main, run 025 | source |
|---|---|---|---|---|
| throughput | 1 word per cycle | 1.0 (`FIGURE words_per_cycle`) | 1.0 | sign-off bench, workload run |
| first derotated word | at most 2H + 64 cycles | 2H + 56 in every run | 2H + 56 | sign-off bench, all runs |
| NCO phase to next update, phase accumulator | at most 10 cycles, one cycle | 8 cycles, one cycle | same RTL | `tests/run_loop_engine.sh` |
| setup, `func`, SS / TT / FF | met | +18.4 / +227.0 / +284.5 ps | +29.6 / +185.5 / +239.2 ps | sign-off |
| setup, `shift`, SS | met | +868.9 ps | +867.9 ps | sign-off |
| hold, `func`, SS / TT / FF | met | +13.9 / +14.3 / +8.5 ps | +29.1 / +17.8 / +5.7 ps | sign-off |
| hold, `shift`, SS / TT / FF | met | +14.9 / +15.5 / +9.2 ps | +18.1 / +9.9 / +4.2 ps | sign-off |
| *estimate:* setup at the SRAM inputs and from the SRAM outputs, `func` SS / FF | met | not reported | inputs +388.3 / +588.2 ps, outputs +278.9 / +475.0 ps | final report, typical SRAM view |
| *estimate:* hold at the SRAM inputs, `func` SS / FF | met | not reported | +67.5 / +11.7 ps, no hold cell on an SRAM input | final report and hold-cell classes, typical SRAM view |
| SRAM clock ahead of its input registers, SS / FF | none; covers the SRAM's 50 ps hold | not reported | 63.3 to 80.4 / 45.8 to 61.0 ps | final report |
| setup and hold uncertainty | 28 ps and 10 ps | in both SDCs | in both SDCs | sign-off `sdc` check |
| hold-fix cells | at most 10% of cell area | 1.00% (1,974 cells) | 0.56% (1,106 cells) | `flow/measure_targets.tcl`, `flow/hold_classes.tcl` |
| skew per domain | 80 ps | dsp 51.7, cfg 6.8, mac 7.7 ps | dsp 68.6, cfg 7.1, mac 9.2 ps | `flow/measure_targets.tcl` |
| insertion delay | 350 ps, 420 ps for cfg_clk | dsp 323.3, cfg 354.4, mac 105.4 ps | dsp 338.7, cfg 367.1, mac 107.0 ps | `flow/measure_targets.tcl` |
| port registers' skew (sign-off's limit) | 47.1 ps from the mean | met | dsp 28.6 ps at SS | sign-off `clocks` |
| grant entry bound's slack over the mac and dsp leaf skews | at least 0 | not measured | 578.5 ps | `flow/measure_targets.tcl` (`entry_margin`) |
| SLVT share of cells | at most 25% | 1.63% | 1.20% | `flow/measure_targets.tcl` |
| static IR drop per rail, 3.5 mW per SRAM | 3% | 0.39% fed at every M9 strap | fed at the bumps, VDD 1.38%, VSS 1.69%; 0.28% and 0.41% fed at every M9 strap (run 026) | sign-off `ir` |
| power, TT, workload run | none in the specification | 95.8 mW | 95.8 mW, of which *estimate:* SRAMs 52.3 mW | sign-off `power` |
| slew | Liberty's 320 ps | met | met, 252.5 ps at most | sign-off `electrical` |
| outline | die at most 46,183 um2 | die 244.350 x 189.000 um (46,182 um2), core 240.030 x 184.680 um | same | sign-off `goals` |
| utilization at the floorplan | measured against the 54% start | 56.84% | 56.79% | floorplan report |
| keep-out, pin sides, macro orientation, signal layers | as specified | all met | all met, on the globally placed database in CI too | floorplan check and sign-off `routing` |
| scan chains | 16, balanced within one flop | 16 chains of 493 or 494 flops, 2 lockup latches, flushed in simulation | same chains, ordered by clock leaf, flushed in simulation | `tests/run_scan_shift.sh` |
| control outputs known after reset | all, from the stated edges | 13 of 13, final netlist | 13 of 13, final netlist | `tests/run_reset_xcheck.sh` |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | sign-off |
| equivalence, gate-level bench | pass | pass | pass | sign-off |
| size | about 108,700 synthesized cells planned (specification, Cell budget) | 108,650 synthesized, 113,192 placed | 108,183 synthesized, 112,726 placed | sign-off `size` |
| line and branch coverage | 90% | 99.9% and 99.8% | 99.9% and 99.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| hand-off views | LEF, Liberty SS/TT/FF (late and early), SDC, netlist, SPEF, GDS | models of run 021's database, views check passes | LEF and models of run 025's database (committed; the pins moved within their sides), views check passes, AXI4-Lite outputs 39.5 ps worse at SS | `tests/check_views.sh`, sign-off `rebuilt` |

## Open items

- Release 1.2 is not released: an unbroken `make signoff` of the present
  commit from a clean checkout and the `--release` run are not made.
- Bench stimulus leaves some register bits untested: no burst runs with a
  gain of 128 or more, the counters other than `MISSING_WORDS` never pass
  0x3D, the result sequence number never passes 31 or wraps, and some
  descriptor bits of `RESULT_GRANT_LO` and `RESULT_GRANT_HI` and bits 15
  and 19:17 of `RESULT_ERROR` never read as 1. A stuck bit there would go
  unseen. `GAIN_2` to `GAIN_5` read 0 at two engines, so their storage is
  exercised only by a build with more engines.
- The register read-back case runs outside the sign-off bench (Building and
  testing), so sign-off's `mutants` check does not use it.
- The ECO's own router check (`eco/check_drc.py`) judges only markers that
  name a changed net. It reports 34 more markers in its boxes, between
  shapes that the base holds too, where sign-off's `routing` check of the
  base finds none; they were not traced.
- SRAM pins and SRAM power: estimates on the typical-only view (above),
  until corner views of the macro exist.
- The grant FIFO's entries cross from mac_clk to dsp_clk under the scheme
  "other", which sign-off accepts on its written reason and does not
  verify. The project's stand-in is the `entry_margin` figure of the target
  measurement and its fault case (the bound cut to 10 ps, which gives
  -283.4 ps and fails).
- Hold cells of release 1.2's plan: the ports class holds 299 cells against
  the 220 aimed at, and the total 1,106 against 1,000 (run 025). Both are
  inside the 10% area limit.
- dsp skew rose to 68.6 ps (run 021: 51.7 ps) with the West capture branch
  and the spare flops on the leaves; it is inside the 80 ps limit.
- The dsp spare flops hang on the nearest free-running leaf within 20 um,
  else on the nearest dsp leaf, so 79 of the 158 sit behind a clock gate in
  run 025 (`reports/spare_clocks.txt`).
- The clock slew at the divider (38.4 ps at TT in run 025, limit 60 ps) is
  above release 1.0.1's 27.4 ps because the divider's clock net, a leaf, is
  routed on M2 and M3. Left as it is.
- The ECO route of the base flow is a detailed route of the whole block
  within the kept guides (Closure runs, ECO route trials); the metal-only
  method of `eco/` is not used there.
- Timing models: a top over them reads the AXI4-Lite outputs about 40 ps
  worse at SS than the block, since it cannot remove the pessimism on the
  divider's path shared with `cfg_clk_out`. The reset pins and `scan_in`
  keep the writer's arcs (Masbate-CFO release 1.0, Release 1.0.1).
- The cfg port registers' clock lands 55.6 ps after the dsp port registers'
  mean at SS (335.8 against 280.2 ps, run 025); the reason to keep the cfg
  leaves there is in the closure runs.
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
shows it failing on a planted fault, runs the register read-back case and
shows it failing with bit 7 of `ki` left unwritten, proves that SI cannot reach a scan flop
with SE at 0 (and shows the proof failing with SE at 1), runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through global placement
with its constraint, macro, supply and floorplan checks (the floorplan check
on the globally placed database), shows the floorplan check failing on a
spoiled copy of that database (a macro moved, a pin on the wrong side, a
cell in the keep-out), stitches the chains on the globally
placed database and flushes them in simulation, and runs `signoff run
--early` on the stitched database.

The register read-back case (`tests/cases/registers.hex`, from the case
generator) sets and clears every stored bit of `CTRL`, `HEAD` and `GAIN_0`
to `GAIN_5` and reads each back. `tests/run_registers.sh` runs it through
the sign-off testbench on the RTL in Verilator, with the kit's SRAM model and
zero-delay models of the seven kit cells that the RTL's wrappers hold. It
is not in the sign-off bench's run list, because sign-off allows at most 12
runs and the 12 locked cases fill them, so sign-off's `mutants` check does
not use it.

    make signoff

rebuilds every stage from the committed files to GDS and then runs `signoff
run signoff/masbate_cfo.toml` and the project checks (`tests/project_checks.sh`:
scan shift simulation and four-state reset simulation on the final netlist,
the register read-back case on the RTL,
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
strap-fed drop and the ECO, which add about 1 h 30 min. Run 026 reached its
sign-off verdict in 2 h 33 min and ended its project checks after
2 h 56 min, beside other runs. It runs outside CI.

The stages are make targets that rerun when the content of their inputs
changes: `synth`, `floorplan`, `pdn`, `place`, `stitch`, `cts`, `repair`,
`route`, `eco`, `final`, `gds`, `final-report`, `views`. The repair, route and ECO
stages run one OpenROAD session for each mode and corner. `THREADS` (default 8) pins the thread
count. Results go to `build/masbate_cfo/`, which is best made a link to a
folder outside the checkout.
