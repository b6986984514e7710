Second pass to GDS
==================

Run 008 is one ``make signoff`` from the stitched chains to the GDS, the
sign-off run and the project checks, with the layout files of commit fb4f9cf
and the RTL frozen at fdef650. It followed run 007 with the changes listed at
the end of that record. A first attempt of this run renamed every port net
that carries a bus name before extraction. The netlist writer then joined the
renamed input nets to their ports by no assignment, so the final netlist had
245 unread inputs and as many undriven hold-buffer pins, and the sign-off run
was stopped. Only output port nets are renamed now, which is all that the
extraction needed.

Clock trees
-----------

Five late leaves took an earlier tap, and the divider moved to a buffer of
its own beside the dsp mux::

    late leaves moved: 5, dsp leaves 323.7 ps before, 323.8 ps after
    dsp leaves  6852  mean  332.2 ps
    cfg leaves   123  mean  386.6 ps  divider on dsp_clock
    mac leaves   272  mean  101.7 ps

The measurement of the final database with the flow's own extraction
(flow/measure_targets.tcl) now meets every clock target:

.. list-table::
   :header-rows: 1

   * - domain
     - skew (ps)
     - insertion (ps)
     - run 007 skew / insertion
   * - dsp_clk
     - 75.7
     - 347.3
     - 84.1 / 378.1
   * - cfg_clk
     - 12.8
     - 364.3
     - 12.9 / 339.0
   * - mac_clk
     - 11.3
     - 108.6
     - 12.3 / 110.0

The SRAM clock pins lead their bank registers by 71 to 85 ps at SS. The cfg
leaves land about 50 ps after the mean dsp leaf, not level with it as review
finding R6 aimed for, because the divider's clock-to-output, inverter, buffer
and mux add up to more than the dsp tree's last levels.

Repair and routing
------------------

::

    func start      SS setup  -146.4  SS hold  -153.5  FF setup   192.4  FF hold  -136.0
    func hold       SS setup   -78.0  SS hold     5.4  FF setup   192.4  FF hold     5.0
    shift start     SS setup   871.4  SS hold  -169.3  FF setup   903.3  FF hold  -112.5
    shift hold      SS setup   871.4  SS hold    29.0  FF setup   903.3  FF hold     9.8
    global route    SS setup  -133.2  SS hold    23.4  FF setup   121.2  FF hold     3.6
    repaired        SS setup  -133.2  SS hold    25.5  FF setup   121.2  FF hold     5.2

The repair added 2,262 hold cells in ``func``, 4,265 in ``shift`` and 7 on
the global routes, 3.47% of the standard-cell area. Global routing had no
overflow, and detailed routing ended with no violation::

    M2              912081        292714           32.09%             0 /  0 /  0
    M3             1105544        268484           24.29%             0 /  0 /  0
    M4              878083        106405           12.12%             0 /  0 /  0
    M6              726638         83419           11.48%             0 /  0 /  0
    Total          5237652        786698           15.02%             0 /  0 /  0

An ECO stage on the routed database, with incremental global routing and a
detailed route of the changed nets, was tried on run 007's database and ended
in a segmentation fault of the detailed router (exit status 139) after its
guide processing. It is not in the flow. The repair on the global routes
takes its place.

Sign-off
--------

Every check passed except these, which ``signoff/pending`` lists:

- Setup at SS in ``func``: -82.3 ps, 102 endpoints, -2.48 ns in all. The
  worst path runs from the capture register (clock at 346 ps) into the
  coarse estimator's first stage (clock at 240 ps), 876 ps of logic::

      u_capture.word[90]/CLK (SDFHx1_ASAP7_75t_L)                     0.3464
      u_capture.word[90]/QN                                           0.4177
      ...
      u_coarse.fourth_power[3].high_difference[7]/D                   1.2220
      u_coarse.fourth_power[3].high_difference[7]/CLK                 1.1815
      slack (VIOLATED)                                               -0.0823

- Hold in ``shift``: -19.5 ps at FF and -16.6 ps at SS, from ``scan_in[8]``
  to the first flop of chain 8. The repair on the global routes runs in
  ``func`` only.
- Port skew of dsp_clk: the West capture register sits 51.0 ps after the
  mean of the 314 port registers (limit 47.1 ps, 34 over).
- Slew: 9 SE pins at SS (worst 325.8 ps against 320 ps) and 34 at FF, on the
  scan_en buffer tree.

The power and drop items of the sign-off run::

    total     93.9 mW on the run test=workload, mode func, corner TT
    drop/VDD  0.30071 % (at most 3), 2.1 mV at clkbuf_2_0_0_dsp_clock_regs (162.864, 48.33)
    drop/VSS  0.346 % (at most 3), 2.42 mV at clkbuf_2_0_0_dsp_clock_regs (162.864, 48.06)
    note: static, with ideal supplies: VDD over its 28 pin shapes on M9; VSS over its 28 pin shapes on M9

Figures of the sign-off run: 109,338 placed cells, 13,730 um2 of cells,
utilization 56.7% after routing, 456,675 um of signal wire, 960,568 vias,
93.9 mW at TT (52.3 mW of it in the SRAMs), and a static drop of 0.35%
(2.4 mV). The drop is fed at every M9 pin shape of each rail, so it shows the
grid below M9 only; the flow's own estimate with 10 um bumps on a 50 um pitch
was 1.8% at placement (run 004). Gate-level simulation of the bench passed on
the synthesized and the final netlist, equivalence and RTL comparison passed,
routing, DRC and LVS passed, and every crossing has an entry.

The project checks passed: 16 chains of 451 or 452 flops flushed and read
back in order on the final netlist, no control output unknown after reset on
the RTL and the final netlist (13 outputs), hold-fix share 3.47%, SLVT share
6.79%, and each check failed on its bad input.

What to fix first
-----------------

- The coarse estimator's first stage: clock the coarse tree about 100 ps
  later (useful skew against the capture register), or split the lag-one
  product into two stages. Either closes the 102 endpoints.
- Hold repair on the global routes in ``shift`` as well as ``func``.
- The West capture register's leaves, by the same trim as the late leaves but
  toward the port-register mean, and the scan_en tree's last stage, which
  needs a larger driver for its routed load.
