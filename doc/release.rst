Masbate-CFO release 1.0
=======================

Release 1.0 hands ``masbate_cfo`` to chip integration as a hard macro: one
flat ASAP7 block of 120,784 placed cells and eight ``fakeram_256x128`` SRAMs,
at 1.0625 GHz in ``func`` and 100 MHz in ``shift``. Its database is the one of
run 016, and the integration notes give what the chip needs to place,
connect, time, test and power it.

Commit and sign-off
-------------------

Run 016 built the release from an empty build folder on a clean checkout with
8 threads. The stages up to routing ran at commit 962932d (41 minutes). The
checkout then moved to commit 219b9cd, which changes only the ECO stage's
hold margins, and ``make signoff`` went on from the ECO stage through the
final database, GDS, views, sign-off and project checks (73 minutes). No
stage before the ECO reads the changed file, and the content stamps kept
those stages as built.

That sign-off run passed every check except three: two rows of
signoff/pending under which nothing failed any more (setup in ``func`` at
SS and slew), and the record, which still held run 008's figures. The rows
were removed and the views of run 016 committed (commit 2067b3c). A sign-off
run with ``--record`` on run 016's database then gave::

    SIGNOFF PASS masbate_cfo: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Lock and record were not applicable there: the run's checkout had no locked
limits beside it to compare, and the record was being written. ``signoff run
--release`` refused to run together with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"), so it was
started on the recorded database in a run of its own (commit 91ad3ef). That
run had not ended when this record was written: every check that had
reported by then passed, and DRC had not reported. Its verdict is not part of
this release record.

Figures of run 016
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func``, SS / TT / FF
     - +13.4 / +158.2 / +223.3 ps
   * - setup, ``shift``, SS
     - +867.3 ps
   * - hold, ``func``, SS / TT / FF
     - +17.6 / +13.1 / +6.2 ps
   * - hold, ``shift``, SS / TT / FF
     - +23.3 / +21.7 / +11.9 ps
   * - slew, capacitance
     - no pin over its limit
   * - skew / insertion
     - dsp_clk 52.4 / 323.8 ps, cfg_clk 5.2 / 364.8 ps, mac_clk 7.5 / 106.2 ps
   * - hold-fix cells
     - 9,555 cells, 4.68% of the standard-cell area
   * - SLVT share
     - 1.62%
   * - cells, area
     - 108,650 synthesized, 120,784 placed, 14,897 um2, 59.3% utilization
   * - outline
     - die 244.350 x 189.000 um, core 240.030 x 184.680 um
   * - routing
     - 479,522 um of wire, 1,063,043 vias, 0 router violations, DRC and LVS
       pass
   * - power at TT, workload run
     - 96.7 mW, of which 52.3 mW in the SRAMs
   * - static IR drop
     - 0.41% (2.9 mV), fed at every M9 strap
   * - bench, coverage, mutants
     - 17 of 17, 99.9% lines and 99.8% branches, 30 of 30 and 20 of 20
   * - project checks
     - 13 of 14 (the hold-cell class check fails, see below)

Views
-----

``make views`` writes every view of the final database into
``build/masbate_cfo/views/``, and ``make signoff`` builds them first. The LEF
abstract and the Liberty models at SS, TT and FF are committed under
``views/``, and sign-off compares them with the rebuilt ones. GDS, netlists
with and without supply pins, SPEF per corner and the SDC of each mode stay
build products. ``tests/check_views.sh`` compares the abstract's pins with
the netlist's ports, reads each model and compares a small top over the
models with the block's flat timing at SS and FF. It passed on run 016, and
its spoiled case failed as it must.

Known open items
----------------

- The hold-cell class check stops on ``hold22454``, a hold buffer on the
  divider's feedback loop (QN to D), which its tracer cannot place in a
  clock domain. The hold-fix share is measured by the target script and is
  inside its limit.
- The timing models carry no derate on their check arcs: a top over them
  read West input setup up to 27.0 ps better and input hold up to 23.9 ps
  better than the block's flat timing, and the AXI4-Lite pins up to 25.5 ps
  worse. The fast model is a hold view. Flat timing with the netlist and
  SPEF is the reference.
- The ECO stage routes the whole block again, and its hold margins (15 ps in
  ``func``, 20 ps in ``shift``) stand in for what that route moves. The
  ``shift`` margin added 5,549 hold cells.
- The static drop is fed at every M9 strap, not at the chip's bumps.
- Capture in test mode and ``scan_en`` transitions are not timed.
- The block places about 121,000 cells against the requirements' estimate of
  50,000, at two loop engines, the smallest legal count.
