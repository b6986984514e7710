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
this release record. Run 017 later rebuilt commit c1f076d from an empty
build folder (Closure runs, Run 017), with views and sign-off figures equal
to run 016's, and ``signoff run --release`` on that database, in a run of its
own with locked limits beside the checkout, ended after 45 minutes with::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

Its longest checks were DRC (2,652 s), routing (2,582 s), the RTL
equivalence and mutants (2,230 s) and the static drop (2,166 s), with other
runs on the machine. The earlier ``--release`` run had simply not been given
that long.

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
  inside its limit. (Corrected after the release, see Release 1.0.1.)
- The timing models carry no derate on their check arcs: a top over them
  read West input setup up to 27.0 ps better and input hold up to 23.9 ps
  better than the block's flat timing, and the AXI4-Lite pins up to 25.5 ps
  worse. The fast model is a hold view. Flat timing with the netlist and
  SPEF is the reference. (Corrected after the release, see Release 1.0.1.)
- The ECO stage routes the whole block again, and its hold margins (15 ps in
  ``func``, 20 ps in ``shift``) stand in for what that route moves. The
  ``shift`` margin added 5,549 hold cells.
- The static drop is fed at every M9 strap, not at the chip's bumps.
- Capture in test mode and ``scan_en`` transitions are not timed.
- The block places about 121,000 cells against the requirements' estimate of
  50,000, at two loop engines, the smallest legal count.

Release 1.0.1
-------------

Release 1.0.1 corrects the timing models and the hold-cell class check of
release 1.0 and leaves the RTL, the netlist and the layout as they are. Its
commit is 01e0502.

Run 018 built it with one unbroken ``make signoff THREADS=8`` from a clean
clone of that commit, with an empty build folder and the locked limits
beside the checkout, in 5 h 07 min (Closure runs, Run 018). Its
sign-off run, with ``lock`` judged, gave::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

and the project checks passed 15 of 15. Its final DEF is byte-equal to
run 017's, and its LEF and six Liberty files to the committed views.
``signoff run --release`` on that database, in a run of its own, ended after
64 minutes with::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

and ``signoff run --record``, in a run of its own, wrote its figures to
``runs/signoff.csv`` (byte-equal to the committed file, which held run
016's), ending with ``SIGNOFF PASS masbate_cfo: 29 passed; not applicable:
frozen, antenna, levels, faults, record``. Every sign-off figure of run 018 equals run 016's and
run 017's (Figures of run 016 above; the integration notes give them as run
018's).

The sign-off bench and its cases are locked as they are in release 1.0, and
the checkout holds them unchanged.

Timing models
~~~~~~~~~~~~~

A top over the release 1.0 models read ports better than the block's flat
timing, by up to 27.0 ps for West input setup and 91.3 ps for
``mac_grant_ready`` hold at SS. The causes, found port group by port group
on run 017's database:

.. list-table::
   :header-rows: 1

   * - cause
     - ports and checks
     - size at SS
     - correction
   * - the writer carries no derate, and a top derates no check arc
     - every input, setup and hold
     - 5% of the clock and data paths (about 20 ps on West inputs)
     - setup and hold arcs measured under the block's derate
   * - the driving cell is slower into the port net's resistance than
       into the model's lumped pin capacitance
     - every input and the clock pins
     - dsp_clk 27.1 against 17.6 ps, ``s_axis_tuser[3]`` 60.7 against
       25.0 ps
     - arcs counted from the pin as a top drives it, read in a small timer
       session of the same driver and capacitance
   * - one clock-to-output figure per arc: the SS model took the longest
       path, and the FF model the shortest
     - every output, hold at SS and setup at FF
     - up to 91.3 ps (``mac_grant_ready`` hold)
     - a late model (longest) and an early model (shortest) at every corner,
       read as the maximum and the minimum library
   * - a top's derate of a delay arc is not the block's derate of the path,
       whose derated slews add to it
     - every output
     - up to 6 ps
     - clock-to-output arcs are the block's derated arrival divided by the
       derate
   * - the writer leaves the timer in a state in which later arrivals are
       early
     - every output
     - 9.6 ps (``m_axis_tuser[13]``)
     - the writer runs in a session of its own
   * - a top removes the pessimism of the shared dsp_clk pin's drive once
       more on the AXI4-Lite inputs
     - AXI4-Lite inputs, setup and hold
     - 1.8 ps
     - given back in their arcs

The AXI4-Lite outputs stay pessimistic by 40.2 ps at SS and 22.8 ps at FF.
Their registers are launched by cfg_clk through the divider, and the block
removes the pessimism on the path that cfg_clk shares with cfg_clk_out up to
the cfg mux. A top sees the launch as an arc from dsp_clk and cfg_clk_out as
another, so it cannot remove it. That is the lost common-path removal, not
the dsp_clk-relative arcs, whose figures the block's own measurement gives.

Views check on run 017's database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views check now compares every port at SS and FF, for setup and for
hold, and fails on any port that reads better over the models than in the
block. On the release 1.0 models it failed with 1,477 problems (given
each model as its own early model). On the corrected models it gave, in ps
(the ps column is each group's largest pessimism, and the optimism column
its largest optimism)::

    group         check  at      flat      top  most pessimistic          ps optimism  verdict
    west_inputs   setup  SS      29.9     29.9  s_axis_tdata[0]         -0.0      0.0  ok
    west_ready    setup  SS     221.4    221.4  s_axis_tready           -0.0      0.0  ok
    east_outputs  setup  SS     259.9    259.9  m_axis_tdata[0]         -0.0      0.0  ok
    grant_inputs  setup  SS     692.9    692.9  mac_grant_data[0]       -0.0      0.0  ok
    grant_ready   setup  SS     925.0    925.0  mac_grant_ready         -0.0      0.0  ok
    axil_inputs   setup  SS     483.4    483.4  s_axil_rready            0.0      0.0  ok
    axil_outputs  setup  SS     432.1    392.0  s_axil_rdata[26]        40.2      0.0  ok
    scan_outputs  setup  SS     307.7    307.7  scan_out[0]             -0.0      0.0  ok
    west_inputs   hold   SS      47.7     47.7  s_axis_tdata[0]         -0.0      0.0  ok
    west_ready    hold   SS     220.3    220.3  s_axis_tready           -0.0      0.0  ok
    east_outputs  hold   SS     103.2    103.2  m_axis_tdata[64]         0.0      0.0  ok
    grant_inputs  hold   SS      45.8     45.8  mac_grant_data[0]       -0.0      0.0  ok
    grant_ready   hold   SS     179.4    179.4  mac_grant_ready         -0.0      0.0  ok
    axil_inputs   hold   SS      47.2     47.2  s_axil_araddr[2]        -0.0      0.0  ok
    axil_outputs  hold   SS     150.4    110.2  s_axil_rdata[21]        40.2      0.0  ok
    scan_outputs  hold   SS      93.5     93.5  scan_out[0]             -0.0      0.0  ok
    west_inputs   setup  FF     223.3    223.3  s_axis_tdata[0]         -0.0      0.0  ok
    west_ready    setup  FF     344.6    344.6  s_axis_tready           -0.0      0.0  ok
    east_outputs  setup  FF     394.3    394.3  m_axis_tdata[0]         -0.0      0.0  ok
    grant_inputs  setup  FF     929.2    929.2  mac_grant_data[0]       -0.0      0.0  ok
    grant_ready   setup  FF    1070.9   1070.9  mac_grant_ready         -0.0      0.0  ok
    axil_inputs   setup  FF     661.3    661.3  s_axil_araddr[2]        -0.0      0.0  ok
    axil_outputs  setup  FF     628.4    605.6  s_axil_rdata[4]         22.8      0.0  ok
    scan_outputs  setup  FF     393.5    393.5  scan_out[0]             -0.0      0.0  ok
    west_inputs   hold   FF      21.2     21.2  s_axis_tdata[0]         -0.0      0.0  ok
    west_ready    hold   FF     114.5    114.5  s_axis_tready           -0.0      0.0  ok
    east_outputs  hold   FF      50.4     50.4  m_axis_tdata[0]         -0.0      0.0  ok
    grant_inputs  hold   FF      15.9     15.9  mac_grant_data[0]       -0.0      0.0  ok
    grant_ready   hold   FF      92.6     92.6  mac_grant_ready         -0.0      0.0  ok
    axil_inputs   hold   FF      13.4     13.4  s_axil_araddr[2]        -0.0      0.0  ok
    axil_outputs  hold   FF      77.7     54.9  s_axil_rdata[11]        22.8      0.0  ok
    scan_outputs  hold   FF      46.0     46.0  scan_out[0]             -0.0      0.0  ok
    
    views check PASS: 32 groups, 0 problems

Its spoiled case, a West setup arc made 20 ps shorter and a pin taken from
the abstract, failed as it must, on the missing pin and with
``s_axis_tvalid setup at SS: top 107.23 ps, flat 87.23 ps``.

Hold-cell classes
~~~~~~~~~~~~~~~~~

The class check stopped on ``hold22454`` because the ECO's hold repair had
buffered the whole QN net of the divider, which drives both the divider's D
and the root of cfg_clk (Closure runs, Run 017). Cells driven only by the
clock generator's registers now have a class of their own, and the check
still fails on a cell that fits no class. On run 017's database it ran to
the end: clock generator 4, scan-chain hops 5,389, SRAM inputs 56, cfg to
dsp 530, dsp to cfg 17, mac crossings 1,246, ports 891, other 1,422, in all
9,555 cells or 4.68%.

The divider loop needs no hold cell to meet hold: it has about 14.9 ps of
slack at FF without the buffer (26.6 ps with it, of which 11.7 ps in the
buffer), on a DFFHQNx2 in SLVT. The ECO's margins of 15 ps (``func``) and
20 ps (``shift``) made it add one.

Open items of 1.0.1
~~~~~~~~~~~~~~~~~~~

- The AXI4-Lite outputs' pessimism above, and the reset pins and ``scan_in``,
  which keep the writer's arcs.
- The open items of release 1.0 other than the two corrected here.

Release 1.1
-----------

Release 1.1 (commit 167f58a) recovers hold-fix area and power on the
signed-off block with the RTL, the sign-off bench and its cases unchanged.
Run 021 built it with one unbroken ``make signoff THREADS=8`` from a clean
checkout with an empty build folder and the locked limits beside it.

Changes from release 1.0.1:

- In ``shift`` every path to a scan flop's D pin is a false path. With
  ``scan_en`` at 1 the flop's next state is SI, which
  ``tests/prove_scan_select.sh --pin D`` proves for all 24 scan flops of
  the kit (and shows failing with SE at 0). The SI pins, the chain paths,
  the lockup latches, the clock gates' enables, the non-scan flops' D pins
  and the scan ports keep their checks.
- The ECO stage keeps the routed block's guides, routes only the changed
  nets globally, and routes the block again within those guides. Its hold
  margins, 10 ps in both modes, cover the largest movement that route made
  in run 019 (-10.0 ps at ``func`` FF).
- The ECO's design repair comes before its SLVT swaps.

Figures of run 021, against release 1.0.1 (run 018):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - hold-fix cells
     - 9,555, 4.68% of the cell area
     - 1,974, 1.00%
   * - placed cells, cell area
     - 120,784, 14,897.1 um2
     - 113,192, 14,343.3 um2
   * - power at TT, workload run
     - 96.7 mW
     - 95.8 mW (SRAMs 52.3 mW, leakage 1.17 mW)
   * - setup, ``func``, SS
     - +13.4 ps
     - +18.4 ps
   * - hold, worst of both modes at FF
     - +6.2 ps (``func``)
     - +8.5 ps (``func``)
   * - signal wire, vias
     - 479,522 um, 1,063,043
     - 471,227 um, 1,017,871
   * - SLVT share
     - 1.62%
     - 1.63%

Run 021's sign-off run, with ``lock`` judged, and ``signoff run --release``
on its database each gave::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

and the project checks passed 15 of 15. Its LEF and six Liberty views are
byte-equal to the committed ones, which are run 019's (the LEF unchanged
since release 1.0), and the ``record`` check found its figures equal to run
019's, which ``signoff run --record`` wrote to ``runs/signoff.csv``. The views
check passed 32 groups with no port better over the models than in the
block; the AXI4-Lite outputs read 39.3 ps worse at SS and 22.5 ps at FF.

Hold cells by class in run 021 (hold-cell classes), against release 1.0's
run 017:

.. list-table::
   :header-rows: 1

   * - class
     - run 017
     - run 021
   * - scan-chain hops
     - 5,389
     - 682
   * - ports
     - 891
     - 662
   * - other
     - 1,422
     - 510
   * - mac crossings
     - 1,246
     - 107
   * - cfg to dsp
     - 530
     - 0
   * - dsp to cfg
     - 17
     - 12
   * - SRAM inputs
     - 56
     - 0
   * - clock generator
     - 4
     - 1

Open items of 1.1
~~~~~~~~~~~~~~~~~

- Scan-chain hops are the largest class left. The chains are stitched by
  location before the clock tree exists and change clock leaf 4,131 times;
  ordering them by leaf after the tree is built is not in release 1.1
  (Closure runs, Run 022).
- The ECO route is a detailed route of the whole block within the kept
  guides; a detailed route of the changed nets alone still fails (Closure
  runs, ECO route trials).
- The open items of 1.0.1.

After release 1.1
-----------------

Main orders each scan chain by clock leaf once the clock trees are built
(Masbate-CFO specification, Modes). Run 022 built it to the views, and
``signoff run --record`` on its final database gave
``SIGNOFF PASS masbate_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record``,
with 1,400 hold cells (0.71%), 112,632 placed cells, 95.7 mW and +29.1 ps
of setup at ``func`` SS (Closure runs, Run 022). The Liberty views and
``runs/signoff.csv`` on main are that run's; the LEF is unchanged. It is a
candidate, not a release: its unbroken build and ``--release`` run are not
made.


Release 1.2 in progress
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 makes the layout ready for a fix in metal alone and closes the
open items of 1.1 that bear on the hand-off. Main holds its flow. Run 025,
its candidate build, reached the views, and ``signoff run --record`` on its
database gave
``SIGNOFF PASS masbate_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record``
(Closure runs, Run 025). Its views and record are committed:

- Spare cells: 79 clusters on a 24 um grid and 12 more spare flops on
  cfg_clk and mac_clk, 1,199 cells and 1.06% of the cell area (Masbate-CFO
  integration, Spare cells).
- Metal revision: ``ID`` [7:0] from tie-cell pairs, 0x01 (Masbate-CFO
  specification, Metal revision).
- Metal-only ECO: a rehearsal in ``eco/`` that routes only the changed nets
  against every other net's wiring held as blockages, checks them with the
  router's checker on its own database, and is signed off as the ``eco``
  variant with ``frozen`` judged. On run 025's database it changes 12 nets
  on M1 to M4 and holds the other 112,812 identical, and the variant's
  sign-off passes (eco notes, Rehearsal on run 025).
- Register read-back: a case of the bench's own format that sets and clears
  every stored bit of the RW registers, run by ``tests/run_registers.sh``
  beside the locked bench.
- Ports hold class: the West capture registers on a branch of their own
  ahead of the dsp mean, and in ``shift`` the cfg leaves levelled with the
  scan reference (Masbate-CFO specification, Clock trees). The ports class
  fell from 660 (run 022) to 299 cells and the total from 1,400 to 1,106,
  above the 220 and 1,000 aimed at.
- Drop at the bumps: sign-off is fed at the bump plan of the interface note
  (run 025: 1.38% and 1.69%), and the strap-fed figure is kept beside it.
- Timing at the SRAM pins and the SRAMs' power are marked as estimates on
  the macro's typical view, the grant entries' crossing reason and
  constraint describe the RTL, with their margin measured, and CI's
  floorplan check runs on the globally placed database.

Run 026, one unbroken ``make signoff`` of commit 67c5c93 from an empty
build folder, gave
``SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults``
with the project checks 16 of 16 and a final DEF byte-equal to run 025's
(Closure runs, Run 026). Run 027 rebuilt that layout and ran ``make
signoff`` at commit 5ae9231 in its build folder: the block and the ECO
variant both gave ``SIGNOFF PASS``, with the project checks 18 of 18
(Closure runs, Run 027). No unbroken ``make signoff`` of that commit from a
clean checkout and no ``--release`` run have been made, so release 1.2 is
not released.
