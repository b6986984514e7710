First placements
================

Run 001: four engines
---------------------

The first complete RTL was synthesized with four engines, scan flops were
swapped in, and the design was placed on the specification's floorplan.
Timing closed at SS with ideal clocks, but the block held far more cells
than planned::

    placed cells  115750 (14880.2 um2), 9558 buffers, 8104 flops, 180 SLVT (0.2 %)
    core          249.264 x 191.700 um
    utilization   54.97 % (cells, taps and macros over the core)

Synthesizing each unit alone showed the cause. The coarse estimator held
43,500 cells against a plan of 11,000, the derotator 17,500 against 12,000,
and each engine 6,300. An engine costs about 6,500 placed cells, so
``N_ENGINES`` moved to 2, the legal count nearest the planned 50,000
(review finding R9).

Run 002: two engines, crossings timed as synchronous
----------------------------------------------------

With two engines the setup slack at SS fell to -367.9 ps. The failing
endpoints were the capture unit's burst counters and grant classes, fed from
the grant FIFO's entries::

    u_capture.words_left[15]/D (SDFHx1_ASAP7_75t_L) 46060.06 46428.00 -367.94 (VIOLATED)
    u_capture.slot_long[1]/D (SDFHx1_ASAP7_75t_L)   46062.05 46398.55 -336.50 (VIOLATED)

The required time of 46 us shows that the timer paired a mac_clk edge with a
dsp_clk edge of their common period, so these crossing paths were timed as
if the clocks were related. The constraints already bounded every path from
a grant entry into the dsp domain to one dsp cycle, with
``set_max_delay -ignore_clock_latency`` and no hold check. The exception
matched nothing, though: after synthesis the entry flops carried the name of
a port alias (``grant_slots``) instead of ``u_grant_fifo.entries``. The
synthesis script now marks each register's own wire so that flops keep
their register names, and the exception applies again. The entries are read
only after the synchronized write pointer shows them, which is the reason
written beside the exception.

Run 003: two engines
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - SS setup WNS (ps)
     - -367.9
     - -36.5
   * - SS setup TNS (ps)
     - -20,033
     - -251.6
   * - FF hold WNS, unrepaired (ps)
     - -19.7
     - -19.9
   * - placed cells
     - 102,679
     - 102,280
   * - SLVT share
     - 3.0%
     - 1.8%
   * - utilization at the floorplan
     - 54.0%
     - 54.0%

The entry path is now well inside its bound (448.8 ps of slack). The worst
paths are the first squaring of the coarse estimator's fourth lane::

    u_coarse.fourth_power[3].high_sum[6]/D (SDFHx1_ASAP7_75t_L)  886.22  922.72  -36.50 (VIOLATED)

That stage took the first square's rounding and the part sums of the second
square in one cycle. The core is
240.03 x 184.68 um (aspect 1.30). The placement estimate of static IR drop at
the typical corner is 2.26% on VDD and 2.99% on VSS, against the limit of 3%,
so the power grid needs more margin before routing.

Run 004: first square registered
--------------------------------

The rounded first square of the coarse estimator got a register of its own,
and its control pipeline one more stage, so the seed still comes 20 cycles
after the last head word and the bench passes unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - SS setup worst slack (ps)
     - -36.5
     - +8.9
   * - SS setup TNS (ps)
     - -251.6
     - 0
   * - FF hold WNS, unrepaired (ps)
     - -19.9
     - -20.5
   * - placed cells
     - 102,280
     - 100,786
   * - SLVT share
     - 1.8%
     - 1.6%
   * - core (um)
     - 240.03 x 184.68
     - 239.65 x 184.41
   * - static IR drop estimate, VDD and VSS
     - 2.26% and 2.99%
     - 1.80% and 1.71%

The worst endpoints are still in the coarse estimator's first square, now
with positive slack::

    u_coarse.fourth_power[1].high_difference[5]/D (SDFHx1_ASAP7_75t_L)  885.93  877.06    8.87 (MET)

The floorplan check passes on the placed database (54.0% at the floorplan,
aspect 1.30, channels 26.5 um). The hold misses at FF come from ideal clocks
and no hold repair, which the clock-tree stage adds. Run 004 also has the closer M7 to M9 straps of the power grid, which took
the placement estimate of static drop from 2.26% and 2.99% to 1.80% and
1.71%. These are the flow's own estimates, not sign-off figures.

Not run: clock trees, hold repair, routing and every check that needs them.
