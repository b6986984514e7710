Runs
====

One row per run of the flow. Placement runs use ideal clocks, so the hold
column shows the unrepaired fast-corner figure and overflow and DRC count do
not exist yet. Slacks are at SS (setup) and FF (hold) in ``func``, from the
flow's own reports up to run 006 and from the sign-off run after that (worst
hold over both modes and all corners).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - placed cells
   * - 001
     - ``N_ENGINES = 4``, first complete RTL
     - placement
     - -0.0
     - 0
     - -19.9
     - not routed
     - not routed
     - 14,880
     - 115,750
   * - 002
     - ``N_ENGINES = 2``
     - placement
     - -367.9
     - -20,033
     - -19.7
     - not routed
     - not routed
     - 13,103
     - 102,679
   * - 003
     - ``N_ENGINES = 2``, commit 27f8c55
     - placement
     - -36.5
     - -251.6
     - -19.9
     - not routed
     - not routed
     - 13,066
     - 102,280

   * - 004
     - ``N_ENGINES = 2``, commit e968bb3
     - placement
     - +8.9 (met)
     - 0
     - -20.5
     - not routed
     - not routed
     - 12,966
     - 100,786

   * - 005
     - ``N_ENGINES = 2``, commit e968bb3
     - clock tree (trial on run 004's placement)
     - not timed
     -
     -
     - not routed
     - not routed
     -
     -
   * - 006
     - ``N_ENGINES = 2``, commit e968bb3
     - timing repair, stopped
     - -1524.1
     -
     - -236.7
     - not routed
     - not routed
     -
     -
   * - 007
     - ``N_ENGINES = 2``, commit fdef650 (layout from commit ff2797f)
     - GDS and sign-off
     - -87.2
     - -3,838
     - -1.7
     - 0
     - 0
     - 13,641
     - 108,374
   * - 008
     - ``N_ENGINES = 2``, commit fdef650 (layout from commit fb4f9cf)
     - GDS and sign-off
     - -82.3
     - -2,479
     - -19.5 (shift)
     - 0
     - 0
     - 13,730
     - 109,338

   * - 009
     - commit 487f384 (layout from commit e7b4ae1)
     - GDS and sign-off, stage commands by hand after the stitch
     - -166.8
     - -1,445
     - -35.3 (shift)
     - 0
     - 0
     - 15,168
     - 123,892
   * - 010
     - commit dcebdef
     - routed, stopped in the route sessions
     - -38.6 (global route)
     -
     - +5.8 (global route)
     - 0
     - not routed
     -
     -
   * - 011
     - commit e578399, ``make signoff`` from an empty build folder
     - GDS and sign-off
     - -27.7
     - -140
     - +0.3 (shift, SS)
     - 0
     - 0
     - 14,480
     - 115,074
   * - 012
     - commit 9c0d709
     - sign-off, stopped after timing and electrical
     - -21.6
     - -24
     - met (value not read)
     - 0
     - 0
     - 14,480
     - 115,070
   * - 013
     - commit 07f45dc
     - GDS and sign-off
     - -17.3
     - -17
     - met
     - 0
     - 0
     - 14,480
     - 115,066
   * - 014
     - commit 6fa13b9
     - GDS and sign-off
     - +17.8
     - 0
     - -2.9 (shift, FF)
     - 0
     - 0
     - 14,480
     - 115,059
   * - 015
     - commit 65cb52f
     - sign-off, stopped after timing and layout
     - +15.8
     - 0
     - -1.9 (func, FF)
     - 0
     - 0
     - 14,884
     - 120,609
   * - 016
     - commits 962932d and 219b9cd, empty build folder
     - GDS, views and sign-off
     - +13.4
     - 0
     - +6.2 (func, FF)
     - 0
     - 0
     - 14,897
     - 120,784

   * - 017
     - commit c1f076d (release 1.0), empty build folder
     - final database and views, ``signoff run --release``
     - +13.4
     - 0
     - +6.2 (func, FF)
     - 0
     - 0
     - 14,897
     - 120,784
   * - 018
     - commit 01e0502 (release 1.0.1), empty build folder, locked limits beside it
     - one ``make signoff``, ``signoff run --release`` and ``--record``
     - +13.4
     - 0
     - +6.2 (func, FF)
     - 0
     - 0
     - 14,897
     - 120,784
   * - 019
     - commit 01e0502 and the shift D-pin false path, ECO within kept guides, from run 017's clock-tree database
     - final database and views; ``signoff run --record``
     - +18.4
     - 0
     - +8.5 (func, FF)
     - 0
     - 0
     - 14,343
     - 113,192
   * - 020
     - commit cc91a41 (as run 019), empty build folder, locked limits beside it
     - one ``make signoff``
     - +18.4
     - 0
     - +8.5 (func, FF)
     - 0
     - 0
     - 14,343
     - 113,192
   * - 021
     - commit 167f58a (release 1.1), empty build folder, locked limits beside it
     - one ``make signoff``, ``signoff run --release``
     - +18.4
     - 0
     - +8.5 (func, FF)
     - 0
     - 0
     - 14,343
     - 113,192
   * - 022
     - commit 167f58a and the chain order by clock leaf, empty build folder
     - ``make`` to the views, ``signoff run --record``, project checks
     - +29.1
     - 0
     - +8.2 (func, FF)
     - 0
     - 0
     - 14,303
     - 112,632
   * - 023
     - main's release 1.2 flow (spares, revision cells, West branch), empty build folder
     - detailed route, stopped; a repair-stage trial of the West repeater
     - -22.4 (global route)
     - not measured
     - +5.0 (func, FF, placement parasitics)
     - not measured
     - not reached
     - 14,370 (after repair)
     - not reached
   * - 024
     - main's release 1.2 flow with the West repeater, from run 023's stitched database
     - global route and its hold repairs; the run ended with its machine in the later stages
     - -22.2 (global route)
     - not measured
     - +5.0 (func, FF, global-route parasitics)
     - not measured
     - not reached
     - not measured
     - not reached
   * - 025
     - main's release 1.2 flow with the keep-out step, commit 5ba2179, empty build folder
     - ``make`` to the views, ``signoff run --record``, project checks, ECO rehearsal
     - +29.6
     - 0
     - +4.2 (shift, FF)
     - 0
     - 0
     - 14,379
     - 112,726
   * - 026
     - commit 67c5c93 (run 025's views and record), clean clone, empty build folder
     - ``make signoff``: sign-off and project checks; the ECO rehearsal part not awaited
     - +29.6
     - 0
     - +4.2 (shift, FF)
     - 0
     - 0
     - 14,379
     - 112,726
   * - 027
     - commit e59fda7's layout stages, empty build folder; ECO and register read-back of commits 4692e27 to 5ae9231
     - ``make`` to the views, ECO rehearsal and its ``--record``, then ``make signoff`` at 5ae9231 in that folder
     - +29.6
     - 0
     - +4.2 (shift, FF)
     - 0
     - 0
     - 14,379
     - 112,726

Records: 001 to 004 in ``placement.rst``, 005 to 007 in ``clock_tree.rst``,
008 in ``second_pass.rst``, 009 to 027, the ECO stage and its route trials in ``closure.rst``. ``signoff.csv`` holds the figures of run 025 and, under ``masbate_cfo-eco``, those of run 027's ECO rehearsal, recorded with ``signoff run --record``.
