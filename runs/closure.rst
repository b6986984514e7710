Closure runs
============

Runs 009 to 013 take the misses of run 008's sign-off to their causes. Runs
009 and 010 were stopped short of a clean sign-off once they had shown what
to fix. Run 011 is one ``make signoff`` from an empty build folder with the
files of the commit that its row names, and runs 012 and 013 continue in its
build folder from the first stage whose inputs changed.

Run 009: first coarse split, designed scan_en tree, port leaves
---------------------------------------------------------------

Flow of commit e7b4ae1 with the RTL of 487f384. The coarse estimator took the
capture register's word into a register of its own and formed the lag-one
product in a stage of its own, and every CORDIC iteration got a stage. The
stitch stage built the scan_en tree and grouped each chain by clock tree, the
tree stage had the port-register step, and the global routes were repaired
in one session for each mode and corner.

Synthesis grew from 96,954 to 113,062 cells. Only about 3,700 of them are
the coarse estimator's new registers and logic (the unit alone, synthesized
the same way, grew from 65,338 to 68,988 cells). The rest came from ABC,
which maps for the clock: once the coarse path no longer set the longest
delay, more paths elsewhere were mapped for speed.

The tree met the port-register target without moving a register (farthest
14.4 ps from the port-register mean at the tree stage). The sign-off run
(stage commands run by hand, since the flow had changed after this run's
stitch) gave:

.. list-table::
   :header-rows: 1

   * - check
     - run 008
     - run 009
   * - setup, func, SS
     - -82.3 ps, capture to coarse first stage
     - -166.8 ps, 32 endpoints, AXI4-Lite inputs to the register file
   * - coarse lag-one product stage
     - (part of the above)
     - -50.5 ps
   * - hold, shift, SS / FF
     - -16.6 / -19.5 ps
     - -35.3 / -24.3 ps, ``scan_in[12]`` to the first flop of chain 12
   * - port-register skew, dsp_clk
     - 51.0 ps (limit 47.1)
     - passed
   * - slew on scan_en
     - 9 SE pins over 320 ps
     - none over
   * - clock slew at the divider, TT
     - passed
     - 65.1 ps (limit 60)

Each new miss had its own cause:

- The lag-one product alone still took 913 ps from clock to D. Its two
  products and their sum spread over the estimator's area, and eight of its
  30 cells were wire buffers::

      u_coarse.word[38]/CLK                                     0.2877
      u_coarse.word[38]/QN                                      0.3639
      ...
      u_coarse.fourth_power[0].lag_imag_q[15]/D                 1.2007
      slack (VIOLATED)                                         -0.0505

- The post-tree repair ran with both corners loaded. The divided clock then
  took the slow corner's latency at the fast one, so hold repair buffered the
  AXI4-Lite inputs against misses that do not exist, and setup at SS lost
  177 ps on them. Timed alone at SS, the repaired database had +10.1 ps of
  setup and +22.5 ps of hold.
- Sign-off took a register behind the derotator's clock gate as the
  reference of the scan input budgets. The flow took another: with scan_en
  held at 1, the kit's clock gate passes no rising edge in the timer, so the
  flow's mean arrival left the gated registers out and chose a later
  reference register. The flow's global-route session read +10.3 ps of hold
  at SS where sign-off read -35.3 ps, so the misses stayed.
- The divider sat 115 um from the dsp mux, and its clock buffer beside the
  mux drove the whole wire.
- The first tree builder named each net after its buffer. The extractor's
  inner nodes of such a net (``scan_en_tree_6_418:91``) then read as pins of
  the buffer, so 633 nets had no parasitics, and Yosys refused the netlist
  (a cell and a signal of one name). Gate-level simulation, equivalence,
  power and drop could not run.

Fixes, all in the next runs: the four symbol products take a stage of their
own, and the lag-one product joins the part sums, so the latency stays 26
cycles; repair runs one session for each mode and corner; every session
reads its constraints after its parasitics; the flow reads a run-time copy
of the sequential view without the clock gate's arc condition, and shift
sessions keep scan_en held, as sign-off does; the divider's clock buffer
sits a third of the way toward the divider; the tree's nets are named
``scan_en_net_*``.

Run 010: one repair session per mode and corner
-----------------------------------------------

RTL and flow of commit dcebdef. The second coarse split brought synthesis to
108,658 cells (13,811 um2 with scan flops, 56.84% at the floorplan against
the fixed outline). Repair in one session for each mode and corner::

    func_SS start          SS setup   -33.5  hold   -31.9
    func_SS setup          SS setup    10.1  hold   -31.9
    func_SS hold           SS setup    10.1  hold     5.1
    func_SS hold repair added 393 cells
    func_FF hold           FF setup   251.8  hold     5.0
    func_FF hold repair added 700 cells
    shift_FF hold          FF setup   901.7  hold     9.9
    shift_FF hold repair added 2562 cells

Functional hold took 1,093 cells against 2,597 in the two-corner session of
run 009. The global routes read -38.6 ps of setup at SS, against -72.9 ps in
run 009. The run's route sessions were stopped when a script they read was
edited under them, and the run was finished by hand with the ECO stage to
test that stage; its figures are in the table of runs, and run 011 replaces
it.

ECO stage
---------

The ECO stage reads the routed database and works in one OpenROAD session for
each mode and corner, as sign-off times them: func at SS (slew and
capacitance with a 10% margin, then hold), func at FF, shift at SS and shift
at FF (hold). Each session extracts the routed database (OpenROAD's RCX with
the kit's rules), estimates the nets that earlier sessions changed, reads the
constraints after the parasitics, and locks every unchanged cell around
detailed placement. The wires of every net whose pins changed or moved are
destroyed. A last session routes the block again.

On run 008's database, with its fill removed, the sessions did this:

.. list-table::
   :header-rows: 1

   * - session
     - setup / hold before (ps)
     - after (ps)
     - cells added
   * - func SS
     - -82.3 / +22.1
     - -82.3 / +22.1
     - 3 (slew)
   * - func FF
     - +185.5 / +2.5
     - +185.5 / +5.3
     - 5
   * - shift SS
     - +872.6 / -8.6
     - +872.6 / +11.2
     - 1
   * - shift FF
     - +903.8 / -3.0
     - +903.8 / +10.0
     - 117

The 9 SE pins over the slew limit were mended. The route of the changed
nets only, with the wires of every other net kept, is what crashed in run
007. Reproduced on run 008's database after a shift hold repair of 46
buffers, the detailed router routed every net again on top of the kept
wires, and then stopped::

    Completing 30% with 931008 violations.
    Completing 100% with 2342985 violations.
    Error: _000001_ 2 pin not visited #guides = 21        (15,004 such lines)
    Error: checkConnectivity break, net port_m_axis_tdata_7
    Command terminated by signal 11

DRT-1231 (a pin without access) did not appear. Restoring the global routes
from the stored guides with ``global_route -start_incremental`` in a new
session ran for more than 20 minutes on 978 changed nets without finishing,
and a fresh global route of the routed block misses pins that the resizer
then cannot follow (RSZ-0074). The stage therefore destroys every signal
wire and routes the block again in full at the pinned thread count, which
took about 35 minutes at 5 threads on run 008's database and ended with no
violation.

Setup is not repaired in the stage. Without a global route in the session,
every resizer move that swaps a cell ends in signal 11 inside the global
router's callback (``grt::GlobalRouter::addDirtyNet``, from
``dbInst::swapMaster`` and from the pin swap), and with a fresh global route
the resizer stops on RSZ-0074. Setup keeps a margin of 30 ps from the repair
before routing instead.

Run 011: one ``make signoff`` from an empty build folder
---------------------------------------------------------

Commit e578399, ``make signoff`` with 8 threads from an empty build folder:
95 minutes to the end of the project checks, of which about 40 in the two
detailed routes and 15 in the sign-off run. The tree stage moved no port register: they lay within 9.4 ps of their
mean. The repairs, one session each::

    func_SS setup          SS setup    30.2  hold   -31.9
    func_SS hold           SS setup    30.2  hold     5.1   393 cells
    func_FF hold           FF setup   251.8  hold     5.0   700 cells
    shift_FF hold          FF setup   901.7  hold     9.9   2627 cells
    shift_SS hold          SS setup   867.9  hold    26.1   0 cells
    global route, design   SS setup   -35.8  hold    22.5
    ECO func_SS            SS setup    +2.3  hold    10.5   (extracted)
    ECO shift_FF           FF hold      5.1 -> 10.0         74 cells
    ECO route              0 violations, 0 unrouted nets

Sign-off gave ``SIGNOFF FAIL masbate_cfo (not signed off): 25 passed;
failed: slack, clocks, electrical, record``. Clocks and electrical failed only
because their pending rows (port-register skew, slew) found nothing left to
fail, and record because the figures differ from run 008's. Hold in shift
passed too, so three of run 008's four classes closed. One real miss was
left:

- Setup in func at SS: -27.7 ps on 6 endpoints, -140 ps in all, from
  ``s_axis_tuser[2]`` into the capture register's slot compare. The repair
  at FF, which cannot see setup at SS, had put 8 hold buffers on that port
  path, and sign-off reads 30 to 45 ps of hold left on it at FF. On the
  routed database the flow's extraction read +2.3 ps; the ECO's full
  re-route moved the path by 30 ps.

The coarse estimator's stages and the AXI4-Lite inputs, the misses of runs
008 and 009, passed. Figures of this run (sign-off unless a source is named):

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
   * - setup, func, SS / TT / FF
     - -27.7 / +116.3 / +193.7 ps
   * - setup, shift, SS
     - +868.5 ps
   * - hold, func, SS / FF
     - +23.2 / +4.5 ps
   * - hold, shift, SS / FF
     - +0.3 / +4.4 ps
   * - port-register skew
     - passed (at most 47.1 ps from the mean)
   * - hold-fix share (measure_targets)
     - 1.95% (3,867 cells)
   * - SLVT share (measure_targets)
     - 1.24%
   * - skew / insertion, dsp, cfg, mac (measure_targets)
     - 49.2 / 322.6, 6.6 / 347.6, 8.6 / 107.8 ps
   * - SRAM clock lead (measure_targets)
     - 53 to 64 ps at SS
   * - placed cells, cell area, utilization after routing
     - 115,074, 14,480 um2, 58.3%
   * - power at TT, static drop
     - 95.8 mW (52.3 mW in the SRAMs), 0.41% (2.9 mV)
   * - scan_en tree, worst routed slew (check_fanout_nets)
     - 93.5 ps at SS on a branch, SE pins below 41 ps
   * - project checks
     - 12 of 12 passed

The 50 worst setup endpoints at SS of each path group were read in a
timing session of the final database with the flow's extraction (func, SS
alone). Stage use is clock-to-output plus logic over the launching clock's
period:

.. list-table::
   :header-rows: 1

   * - group
     - endpoints within 300 ps of failing
     - worst slack (ps)
     - largest stage use
   * - dsp register to register
     - 2,572
     - +10.5 (derotator multiply)
     - 83.6% (derotator), 82.2% (engine NCO table to multiply)
   * - SRAM read and write
     - 0
     - more than +300
     -
   * - cfg to dsp and back
     - 34
     - +83.8 (register file to the capture register's head length)
     - 72% of the dsp period
   * - ports
     - 149
     - -27.7 (``s_axis_tuser[2]``)
     - 460 ps of the 516 ps that the 425 ps West budget leaves (89%)
   * - mac crossings
     - 4
     - +198.6
     - 25%

No register-to-register stage uses more than 85% of its period. The one over
it is the West port's burst number into the slot compare, and only with the
8 hold buffers that the miss below comes from.

Hold cells by class (flow/hold_classes.tcl on the final database, with the
repair split by session):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - func FF
     - func SS
     - shift FF
     - route
     - ECO
   * - scan-chain hops
     - 664
     - 0
     - 0
     - 552
     - 51
     - 61
   * - SRAM inputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cfg to dsp
     - 530
     - 0
     - 0
     - 519
     - 11
     - 0
   * - dsp to cfg
     - 2
     - 0
     - 0
     - 0
     - 0
     - 2
   * - mac crossings
     - 1,207
     - 62
     - 0
     - 1,144
     - 0
     - 1
   * - ports
     - 853
     - 284
     - 261
     - 305
     - 1
     - 2
   * - other
     - 611
     - 354
     - 132
     - 107
     - 6
     - 12
   * - total
     - 3,867
     - 700
     - 393
     - 2,627
     - 69
     - 78

Chain hops took 664 cells against 1,738 in run 008. The chains now keep each
clock tree's flops together, which removed most hops between trees; the hops
that stay cross the boundary between two trees once a chain. Most of the
shift-mode cells are on functional paths: the kit's scan flop keeps its D
checks with SE held at 1, and in shift all three trees carry scan_clk, so
the mac crossings (1,144) and the cfg-to-dsp register paths (519) are timed
as paths of one clock whose trees are 100 to 250 ps apart. A false hold path
to the D pins in shift, with the same proof as the SI exception in func,
would free them; it is not made, and the share stays well inside 10%.

The cfg leaves land 47 ps after the mean dsp leaf at SS (sign-off's mean
arrivals, 316.6 against 269.4 ps). In func the register-port paths took 2
hold cells from dsp to cfg and none from cfg to dsp, and cfg to dsp keeps
its setup slack at SS. Bringing the cfg leaves level would need the divider's
path (buffer, clock-to-output, inverter, buffer, mux) about 47 ps shorter,
or the dsp tree 47 ps later, which its 350 ps insertion limit does not
allow. The 530 cfg-to-dsp cells are spent in shift, where the cfg mux takes
scan_clk past the divider and the cfg tree then runs ahead of the dsp tree, so levelling the trees
in func would not save them. The place is kept.

Port registers' clock arrival at the tree stage (flow/cts.tcl, placement
parasitics, 297 registers on port paths of dsp_clk)::

    dsp_port  340 ps   150
    dsp_port  350 ps   147

Fix for the one miss: the ECO's func_SS session removes the hold buffers on
paths with less than half the setup margin, and the FF session, on extracted
parasitics, puts back only what hold needs. On run 011's routed database it
removed 26 and the FF session then added the same 3 cells as before.

Run 012: hold buffers out of the West port path
-----------------------------------------------

Commit 9c0d709 from the stitch stage (the scan_en tree's repeaters had
changed), ``make signoff`` in run 011's build folder. The ECO's func_SS
session removed the 26 hold buffers on paths with less than 15 ps of setup
at SS, and the FF session then added the same 3 cells as in run 011, so none
of the 26 was needed for hold at FF::

    func_SS start          setup     5.5  hold    10.9
    func_SS hold buffers removed from setup misses: 26
    func_FF start          setup   216.7  hold     0.9
    func_FF cells added 0 design, 3 hold
    shift_FF cells added 0 design, 89 hold
    route violations 0, unrouted nets 0

Sign-off (stopped after the timing and electrical checks, once both had
reported) read:

- setup in func at SS: -21.6 ps on 2 endpoints, -24.3 ps in all, from
  ``s_axis_tuser[2]`` to ``u_capture.slot_equal[3]``, a path of the same
  compare that still held 9 hold buffers. It had more than 15 ps of setup on
  the routed database, and the full route moved it below zero.
- slew: 20 pins over the 320 ps limit at SS (worst 378.2 ps at
  ``_129191_/B``), 21 at FF. The removal ran after the session's design
  repair, so the nets that a removed buffer had split were left whole.

The next run removes the hold buffers on every path inside the whole 30 ps
setup margin, and before the design repair.

Run 013: removal inside the whole margin
----------------------------------------

Commit 07f45dc from the ECO stage, in the same build folder. The func_SS
session removed 35 hold buffers before its design repair, which then found
nothing to mend, and the FF session again put back 3 cells::

    func_SS start          setup     5.5  hold    10.9
    func_SS hold buffers removed from setup misses: 35
    func_FF cells added 0 design, 3 hold
    shift_FF cells added 0 design, 94 hold
    route violations 0, unrouted nets 0

Sign-off read setup in func at SS at -17.3 ps on one endpoint,
``s_axis_tuser[2]`` to ``u_capture.slot_equal[3]``, and the same 20 pins over
the slew limit as run 012 (worst 376.7 ps at SS, 394.6 ps at FF). Every
other timing item passed. Both misses have causes in the ECO stage:

- The path to ``slot_equal[3]`` kept its 9 hold buffers. The removal asked
  the timer for the first 1,000 paths of each group within the margin, and
  the derotator's and the engines' paths within 30 ps filled the dsp_clk
  group before it. The search now reads up to 100,000 paths; that change has
  not been run.
- The 22 loads of ``net11731`` (driven by ``place11732``, a BUFx6f, over a
  26 x 88 um box) met the limit in run 011 and went over after the ECO's full
  route in both later runs. No session after that route repairs slew, so a
  net that the route lengthens stays as it is. The repair before the ECO
  keeps a 10% slew margin, which this net's route took away.

What limits both is the same: the ECO repairs an extracted database and then
routes the whole block again, because the router cannot route the changed
nets alone, so its last figures are read on wires that no longer exist. The
next steps are the fixed search, and a second round of the repair sessions
on the re-routed block with a route of their changes only, or a slew margin
of 30% before the ECO.

Run 014: SLVT swap on setup paths, slew mend with a margin
----------------------------------------------------------

Commit 6fa13b9 from the ECO stage, in the same build folder. Two findings
from run 013 led to it:

- ``net11731`` (22 loads, driven from 85 um away) read 285.6 ps at its far
  loads on run 011's routed database and 376.7 ps after the ECO's full route.
  The route added a third to its slew, so a repair that keeps 10% below the
  limit cannot hold it. Only 52 pins of the block were above 240 ps before
  the route.
- The session read the worst setup path at +5.5 ps on that database, while
  sign-off read the ECO's result at -17.3 ps. The three hold buffers that the
  FF session had added in run 013 sat on the failing path.

The func_SS session now swaps the LVT cells of every path within the 30 ps
setup margin to their SLVT twins through the database, which keeps the
footprint and needs no resizer (whose moves crash in these sessions), and
buffers the far loads of any net above 75% of the slew limit::

    func_SS start          setup     5.5  hold    10.9
    func_SS hold buffers removed from setup misses: 35
    func_SS cells swapped to SLVT on setup paths: 526
    func_SS swapped        setup    30.2  hold    10.9
    func_SS cells added 16 design, 0 hold
    func_FF cells added 0 design, 2 hold
    shift_FF cells added 0 design, 72 hold
    route violations 0, unrouted nets 0

The final report also moved to one mode and corner a session. With SS and
FF loaded together it had read func hold at -111 ps at FF, where sign-off
reads +5.1 ps.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 013
     - run 014
   * - setup, func, SS
     - -17.3 ps (1 endpoint)
     - +17.8 ps
   * - slew over 320 ps, SS
     - 20 pins (376.7 ps)
     - none
   * - hold, func, SS / FF
     - +21.4 / +4.2 ps
     - +18.8 / +5.1 ps
   * - hold, shift, SS / TT / FF
     - +12.6 / +13.1 / +4.2 ps
     - +5.3 / +0.2 / -2.9 ps
   * - SLVT share
     - 1.24%
     - 1.70%
   * - hold-fix share
     - 1.94% (3,854 cells)
     - 1.93% (3,830 cells)

The one miss left is hold in shift at FF, -2.9 ps from ``s_axis_tuser[0]``
to ``u_capture.marked`` (port, port buffer, one AND3). The ECO's shift SS
session had read that endpoint above +18.6 ps, so the full route took about
13 ps from it, against less than 1 ps on every func hold path. The sign-off
verdict was ``SIGNOFF FAIL``, with slack (that path, and the setup row in
signoff/pending that nothing failed under), electrical (the slew row) and
record. Project checks passed 12 of 12. Hold cells by class (hold_classes)::

    class             cells  area um2   share     eco  repair   route
    scan-chain hop      665     48.48   0.33%      61     552      52
    cfg to dsp          530     38.64   0.27%       0     519      11
    dsp to cfg            2      0.15   0.00%       2       0       0
    mac crossing       1172     85.44   0.59%       1    1171       0
    ports               852     62.11   0.43%       1     850       1
    other               609     44.40   0.31%      10     593       6
    total              3830    279.21   1.93%      75    3685      70

The next run keeps a 20 ps hold margin in the ECO's shift sessions, and the
hold sessions leave alone the nets of every path within 60 ps of setup at SS,
so that no hold buffer lands on a path like run 013's.

Run 015: wider shift hold margin, setup nets kept from hold repair
------------------------------------------------------------------

Commit 65cb52f from the ECO stage, in the same build folder. The hold
sessions kept the 1,710 nets of every path within 60 ps of setup at SS as
dont_touch, and the shift sessions repaired hold to 20 ps::

    func_SS nets on setup paths kept from hold repair: 1710
    func_FF cells added 0 design, 2 hold
    shift_SS repaired      setup   867.5  hold    20.2
    shift_FF start         setup   901.0  hold     4.7
    shift_FF repaired      setup   901.0  hold    12.8
    shift_FF cells added 0 design, 5621 hold
    shift_FF nets to route 11018

The wider margin reached most of the scan chains, so the FF session added
5,621 cells and the route then re-routed 11,018 more nets than in run 014.
Sign-off (stopped after the timing, electrical and layout checks) read:

- setup in func at SS +15.8 ps, and no slew over the limit;
- hold in shift +11.8 ps at SS and +12.6 ps at FF, so the shift miss of run
  014 was mended;
- hold in func -1.4 ps at SS and -1.9 ps at FF on one endpoint,
  ``u_status.read_value[30]`` to ``s_axil_rdata[30]``, a dsp to cfg
  register-port path. The func FF session had left every func path at +5.2
  ps or more, so the route took at least 7 ps from it, against less than
  1 ps in run 014, when it re-routed far fewer nets.

The flow's own final report read the same two func figures (-1.4 and -1.9
ps), so the miss is on the wires, not in the extraction. The ECO now keeps
15 ps of hold margin in func as well (commit 219b9cd). The placed cell count
rose from 115,059 to 120,609.

Run 016: the release run, from an empty build folder
----------------------------------------------------

``make signoff THREADS=8`` on a clean checkout with an empty build folder.
The stages up to routing ran at commit 962932d in 41 minutes, and their ECO
session logs matched run 015's to the figure (``func_SS start setup 5.5
hold 10.9``), so the flow repeats exactly at a pinned thread count. The run
was then stopped as the ECO stage started, the checkout moved to commit
219b9cd (the 15 ps func hold margin), and make went on from the ECO stage in
73 minutes::

    func_FF repaired       setup   216.7  hold    15.0
    func_FF cells added 0 design, 247 hold
    shift_FF cells added 0 design, 5549 hold
    route violations 0, unrouted nets 0

Sign-off read setup +13.4 ps and hold +6.2 ps at worst, with no slew miss,
and failed only on the stale pending rows and the record. The views check
passed with its spoiled case failing. The project checks passed 13 of 14:
``hold_classes`` stopped on ``hold22454``, a hold buffer between the
divider's QN and its own D, which its tracer cannot place in a clock domain.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 014
     - run 015
     - run 016
   * - setup, func, SS
     - +17.8 ps
     - +15.8 ps
     - +13.4 ps
   * - hold, func, SS / FF
     - +18.8 / +5.1 ps
     - -1.4 / -1.9 ps
     - +17.6 / +6.2 ps
   * - hold, shift, SS / FF
     - +5.3 / -2.9 ps
     - +11.8 / +12.6 ps
     - +23.3 / +11.9 ps
   * - hold-fix share
     - 1.93%
     - not measured
     - 4.68% (9,555 cells)
   * - placed cells
     - 115,059
     - 120,609
     - 120,784

Run 017: release 1.0 rebuilt, for its views and hold classes
------------------------------------------------------------

``make gds final-report views THREADS=8`` on a clean checkout of commit
c1f076d with an empty build folder, so that the views and the hold-cell
class check could be worked on a database equal to the release. Synthesis to
routing took 97 minutes, and the ECO stage through the views 86, with other runs on the
machine. The database is run 016's: 9,555 hold cells, 120,784 placed cells,
and the LEF and the three Liberty files of ``make views`` equal to the
committed ones byte for byte. ``signoff run --release`` on it, in a run of
its own with the locked limits beside the checkout, passed in 45 minutes::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

The scan shift simulation passed on its final netlist, and the target
script gave run 016's figures (hold-fix share 4.68%, SLVT 1.62%, dsp skew
and insertion 52.4 and 323.8 ps).

Hold-cell classes
~~~~~~~~~~~~~~~~~

``hold_classes.tcl`` stopped on ``hold22454`` with ``invalid command name
"NULL"``. The ECO's hold repair at FF had buffered the whole QN net of the
divider (``u_clocks.divider``, a DFFHQNx2 in SLVT), which drives the
divider's own D and ``u_divider_buffer``, the root of cfg_clk. Tracing the
buffer's loads therefore reached every cfg register's clock pin and the
tree's dummy loads, and the script asked a dummy load for its clock pin. The
divider loop has 26.6 ps of hold slack at FF with the buffer (11.7 ps of it
in the buffer), so about 14.9 ps without it: met, but inside the ECO's
margins of 15 ps in ``func`` and 20 ps in ``shift``, which is why the buffer
was added. It also delays cfg_clk by those 11.7 ps at FF, which sign-off
times as built.

A cell whose start points are all clock-generator registers
(``u_clocks.*``) now has a class of its own, and a cell that fits no class
still fails the check: with ``HOLD_SPOIL=1`` the script takes the clock off
one register behind a listed hold cell, in memory, and the check failed on
ten cells as it must. On run 017's database the check ran to the end:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - ECO
     - repair
     - route
   * - clock generator
     - 4
     - 3
     - 1
     - 0
   * - scan-chain hops
     - 5,389
     - 4,785
     - 552
     - 52
   * - SRAM inputs
     - 56
     - 56
     - 0
     - 0
   * - cfg to dsp
     - 530
     - 0
     - 519
     - 11
   * - dsp to cfg
     - 17
     - 17
     - 0
     - 0
   * - mac crossings
     - 1,246
     - 75
     - 1,171
     - 0
   * - ports
     - 891
     - 40
     - 850
     - 1
   * - other
     - 1,422
     - 824
     - 592
     - 6
   * - total
     - 9,555 (4.68%)
     - 5,800
     - 3,685
     - 70

Most of the ECO's cells are scan-chain hops, that is paths to SI pins, which
``shift`` must keep. A false path to the scan flops' D pins in ``shift``
would free only part of the 5,549 cells that the 20 ps shift margin added.

Run 018: release 1.0.1, one unbroken build
------------------------------------------

``make signoff THREADS=8`` on a clean clone of commit 01e0502, with an empty
build folder and the locked limits beside the checkout, as a new user would
run it. It ran unbroken for 5 h 07 min (release 1.0's rebuild of the same kind
took 2 h 09 min), beside scratch runs of other work that used up to 14 more
threads of the 15 cores and, at times, most of the memory; the views step
took about 38 minutes. Its sign-off run ended with::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

The project checks passed 15 of 15: among them the views check (32 groups,
0 problems, the AXI4-Lite outputs 40.2 ps pessimistic at SS) and its spoiled
case, which failed as it must, and the hold-cell classes, equal to run
017's, with both spoiled cases failing. The layout is release 1.0's: the final
DEF is byte-equal to run 017's, with 9,555 hold cells, and the LEF and the
six Liberty files of ``make views`` are byte-equal to the committed ones.

``signoff run --release`` on its database, in a run of its own (4 cores,
beside the sign-off of ``make signoff`` and the record run), ended after
64 minutes with::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

Its longest checks were DRC (3,857 s), the mutants (3,832 s), the RTL
equivalence (3,355 s), routing (3,043 s) and the gate-level simulation
(2,951 s), with the record run and the end of ``make signoff`` beside it.

``signoff run --record`` on the same database, in a run of its own (3
cores), wrote its 15 figures to ``runs/signoff.csv`` and ended with::

    SIGNOFF PASS masbate_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

The file it wrote is byte-equal to the committed one, which held run 016's
figures, so the commit that records run 018 leaves it unchanged.

A first ``--release`` and ``--record`` pair, started while the sign-off run
of ``make signoff`` was in its first minutes, stopped its ``rebuilt`` check
with an error at once (``there is no file
build/masbate_cfo/views/masbate_cfo_*.lib``), although the six files were
there and that run's own ``rebuilt`` check had passed on them. Both runs
were stopped and started again a few minutes later, on the unchanged
folder, and ``rebuilt`` then passed (7 of 7). The cause was not found.

ECO route trials on release 1.0's database
------------------------------------------

Release 1.0's ECO stage routes the whole block again after its repairs,
from a new global route, because a route of the changed nets alone had
crashed the detailed router (ECO stage, above). The trials below ran
in scratch sessions on run 017's ``eco_shift_FF.odb`` (release 1.0's last
ECO session: 12,463 nets without wires after the repairs, every other net
with its routed wires and guides), with 6 threads, other runs on the machine.

Global routing of the changed nets alone works. ``global_route
-start_incremental`` on a database read from disk loads no routes (0 um,
``rerouting 0 nets``); after ``write_guides`` and ``read_guides`` it holds the
routed block's guides (638,218 um), but still routes no net, because a net
whose pins have not moved since the guides were read is not routed again.
With one pin of each changed net disconnected while the guides are read and
connected again after ``-start_incremental``, ``-end_incremental`` routed
exactly the 12,463 changed nets in 34 s.

The detailed router does not route them alone:

.. list-table::
   :header-rows: 1

   * - trial
     - guides given
     - first iteration
     - end
   * - A: changed nets, other nets keep wires and guides
     - 1,028,459 (every net)
     - 891,792 violations at 30%, 2,260,280 at 100%
     - 14,321 ``pin not visited``, 1,285 ``checkConnectivity break``, then killed by a signal (its output cut mid-line)
   * - B: as A, guides cleared on the 109,520 unchanged nets
     - 90,424 (changed nets)
     - 891,959 at 30%, 2,260,452 at 100%
     - 14,335 ``pin not visited``, 1,293 ``checkConnectivity break``, exit 139
   * - C: guides kept, every wire destroyed, the block routed again within them
     - 1,028,459
     - 18,425 violations after the first iteration, falling in the second
     - stopped by the kernel (exit 137, out of memory with two other routes on the machine)

In A and B the router's track assignment and first iteration ran over every
net (457,281 vertical track wires in A, 41,770 in B), and the nets it then
reported broken were unchanged ones: all 300 sampled from the
``checkConnectivity`` list, and 297 of 300 from the ``pin not visited`` list,
still had their kept wires (the other 3 were gone after the repairs). The
kept wiring itself is not the cause: the router's own check (``check_drc``)
on the routed database found 410 markers (242 end-of-line keep-out, 70 metal
spacing, 64 corner spacing, 23 end-of-line spacing, 11 minimum width) in
334 s. One reading, not proved: pin access is computed anew with the new
cells in place, and a kept wire that ends at an access point of the first
route no longer reaches the pin as the router now sees it. DRT-1231 did not
appear.

Measured against the ECO sessions' own view (extracted wires, placement
estimate on the changed nets) of the same database, release 1.0's full route
from a new global route moved single endpoints as follows (scratch sessions,
one corner each, endpoints below 60 ps of hold or 150 ps of setup slack in
both):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - check
     - endpoints
     - worst change
     - 1st percentile
     - median
   * - ``func`` SS
     - setup
     - 808
     - -39.4 ps
     - -21.1 ps
     - -1.0 ps
   * - ``func`` SS
     - hold
     - 515
     - -6.1 ps
     - -5.4 ps
     - -0.2 ps
   * - ``func`` FF
     - hold
     - 5,664
     - -21.1 ps
     - -7.5 ps
     - 0.0 ps
   * - ``shift`` SS
     - hold
     - 2,847
     - -12.0 ps
     - -4.0 ps
     - -0.2 ps
   * - ``shift`` FF
     - hold
     - 13,668
     - -32.0 ps
     - -5.4 ps
     - 0.0 ps

Release 1.0's margins of 15 ps (``func``) and 20 ps (``shift``) did not
cover the worst single movements; sign-off passed because those endpoints
had slack to spare. The same measurement of the route within the kept
guides (trial C) is not made, since the trial was stopped.

Run 019: no shift checks on scan-flop D pins, ECO routed within the kept guides
--------------------------------------------------------------------------------

Toward release 1.1, on the files of release 1.0.1 plus three changes: the
shift constraints make every path to a scan flop's D pin a false path
(proved by ``tests/prove_scan_select.sh --pin D``), the ECO stage routes
within the kept guides (``ECO_ROUTE=guides``, see ECO route trials above)
and repairs hold to a provisional 10 ps in both modes, and the ECO's design
repair comes before its SLVT swaps. It restarted from run 017's clock-tree
database (release 1.0's, unchanged up to there) with 6 threads, other runs
on the machine. Scratch build, not a ``make signoff``.

The repair and route stages added these hold cells, against run 017's:

.. list-table::
   :header-rows: 1

   * - session
     - run 017
     - run 019
   * - repair, ``func`` SS / FF
     - 393 / 700
     - 393 / 700
   * - repair, ``shift`` FF / SS
     - 2,627 / 0
     - 712 / 0
   * - route, ``func`` FF / SS
     - 0 / 0
     - 2 / 0
   * - route, ``shift`` FF / SS
     - 70 / 0
     - 52 / 0
   * - ECO, ``func`` SS / FF
     - 2 / 247
     - 0 / 44
   * - ECO, ``shift`` SS / FF
     - 2 / 5,549
     - 0 / 71

That is 1,974 hold cells against 9,555, about 1.0% of the cell area at run
017's mean hold-cell size (not measured on this run). The false path took
1,915 cells from the shift repair before routing. Run 017's classes of that
session were 552 scan-chain hops, 519 cfg to dsp, 1,109 mac crossings, 305
ports, 106 other and 1 clock generator (Run 017, hold-cell classes); run
019's were not classified, since it has no final database. The ECO sessions
added 115 cells instead of 5,800, from the lower margin. Setup in ``func`` at
SS read -26.9 ps on the global routes (run 017: -35.8) and +30.4 ps in the
ECO's SS session after its SLVT swaps (run 017: +30.2).

The first ECO session stopped with EST-0104 (inconsistent parasitics state)
in its design repair: with no hold buffer on a setup path to remove, nothing
had set up the resizer before the database swapped cells under it. The
design repair now comes first. The ECO route then routed 1,149 changed
nets globally and began the detailed route within the kept guides; the
kernel stopped it in the first iteration (out of memory, with three sign-off
runs on the machine), at 60% with 7,029 violations, in line with trial C.

The ECO stage was then run again on the same routed database with the
committed ECO script (sessions and route, 6 threads). The sessions added the
same 115 hold cells, and the route within the kept guides ended after four
iterations with no violation and no unrouted net::

    route (guides), global routes of 1149 nets: violations 0, unrouted nets 0

Movement of the route within the kept guides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each endpoint's slack in the last ECO session's view (extracted wires, the
placement estimate on the changed nets) was compared with the same endpoint
after the route, both extracted in scratch sessions, one mode and corner
each, over the endpoints below 60 ps of hold or 150 ps of setup slack in
both:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - check
     - endpoints
     - worst change
     - 1st percentile
     - median
     - full route (release 1.0), worst
   * - ``func`` SS
     - setup
     - 836
     - -20.0 ps
     - -14.7 ps
     - -0.3 ps
     - -39.4 ps
   * - ``func`` SS
     - hold
     - 1,382
     - -5.1 ps
     - -2.6 ps
     - 0.0 ps
     - -6.1 ps
   * - ``func`` FF
     - hold
     - 5,799
     - -10.0 ps
     - -1.9 ps
     - 0.0 ps
     - -21.1 ps
   * - ``shift`` SS
     - hold
     - 6,540
     - -6.4 ps
     - -1.8 ps
     - 0.0 ps
     - -12.0 ps
   * - ``shift`` FF
     - hold
     - 8,585
     - -5.4 ps
     - -1.8 ps
     - 0.0 ps
     - -32.0 ps

The route within the kept guides moved hold less than release 1.0's full
route in every mode and corner (a sixth of it at ``shift`` FF), and never by
more than the 10 ps margin of the sessions. The
ECO script now gives these figures as the reason for its margins (10 ps in
both modes, unchanged). The worst hold slacks moved from +13.1 to +13.9 ps
(``func`` SS), +8.9 to +8.5 ps (``func`` FF), +11.1 to +14.9 ps (``shift``
SS) and +10.0 to +9.2 ps (``shift`` FF), and the worst setup slack at SS
from +30.5 to +18.4 ps.

Sign-off timing
~~~~~~~~~~~~~~~

``signoff run --only timing,clocks,electrical`` on the final database
passed 8 checks (slack 42 of 42, constrained, clocks, exceptions, sdc,
parasitics, electrical, corners), against release 1.0.1 (run 018):

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - setup, ``func``, SS / TT / FF
     - +13.4 / +158.2 / +223.3 ps
     - +18.4 / +227.0 / +284.5 ps
   * - hold, ``func``, SS / TT / FF
     - +17.6 / +13.1 / +6.2 ps
     - +13.9 / +14.3 / +8.5 ps
   * - setup, ``shift``, SS / TT / FF
     - +867.3 / +888.0 / +900.7 ps
     - +868.9 / +889.3 / +901.9 ps
   * - hold, ``shift``, SS / TT / FF
     - +23.3 / +21.7 / +11.9 ps
     - +14.9 / +15.5 / +9.2 ps
   * - placed cells, cell area
     - 120,784, 14,897.1 um2
     - 113,192, 14,343.3 um2
   * - SLVT cells
     - 1,957
     - 1,845

Hold-cell classes
~~~~~~~~~~~~~~~~~

``flow/hold_classes.tcl`` on the final database ran to the end, with
1,974 hold cells, 143.9 um2 or 1.00% of the standard-cell area:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - share
     - repair
     - route
     - ECO
     - run 014
   * - scan-chain hops
     - 682
     - 0.35%
     - 560
     - 51
     - 71
     - 665
   * - ports
     - 662
     - 0.34%
     - 654
     - 1
     - 7
     - 852
   * - other
     - 510
     - 0.26%
     - 487
     - 2
     - 21
     - 609
   * - mac crossings
     - 107
     - 0.05%
     - 103
     - 0
     - 4
     - 1,172
   * - dsp to cfg
     - 12
     - 0.01%
     - 0
     - 0
     - 12
     - 2
   * - cfg to dsp
     - 0
     - 0.00%
     - 0
     - 0
     - 0
     - 530
   * - clock generator
     - 1
     - 0.00%
     - 1
     - 0
     - 0
     - n/a

By session, the repair before routing added 700 cells at ``func`` FF (62
mac, 284 ports, 354 other), 393 at ``func`` SS (261 ports, 132 other) and
712 at ``shift`` FF (560 chain hops, 41 mac, 109 ports, 1 other, 1 clock
generator). The route's sessions added 54 (51 chain hops) and the ECO's 115
(71 chain hops in ``shift`` FF, 44 in ``func`` FF).

The chain hops are the largest class. Every hop that got a hold cell joins
two flops on different clock leaves: the chains cross from one leaf net to
another 4,129 times in 7,879 flop-to-flop hops, over 422 leaf nets of about
20 flops each, and 613 of those crossings carry hold cells, against none of
the 3,748 hops that stay on one leaf. The capture clock arrives later than
the launch clock on 549 of the 613 (median 4.8 ps, 90th percentile 14.4 ps,
in ``shift`` at FF). The chains are stitched by location after placement,
before the clock trees exist, so their order ignores the leaves. Ordering
each chain by leaf after the clock tree would leave at most one crossing per
leaf and chain boundary, and the class with it; that is not done in this
run (see the open items of the README).

The ports class is set by the clock, not by the distance to the pins: the
inputs carry a minimum input delay of 0 ps, and their registers are clocked
at FF a mean 59 ps (mac_clk), 173 ps (dsp_clk) and 197 ps (cfg_clk) after
the clock pins, so every input needs about that much delay whatever its wire
length. cfg to dsp fell from 530 to 0 and the mac
crossings from 1,172 to 107, since the ``shift`` checks on functional D
pins that caused them are gone.

Views and record
~~~~~~~~~~~~~~~~

``make views`` on the final database wrote a LEF equal to the committed
one and six new Liberty files. With those in ``views/``, ``signoff run
--record`` on the final database, in a run of its own, ended after 31 min
with::

    SIGNOFF PASS masbate_cfo: 29 passed; not applicable: frozen, antenna, levels, faults, record

Power at TT on the workload run was 95.8 mW (release 1.0.1: 96.7 mW), of
which 52.3 mW in the SRAMs, 26.6 mW combinational (27.6), 11.7 mW
sequential (11.6) and 5.2 mW clock (5.2), with 1.17 mW of leakage (1.18).
The signal wire was 471,227 um with 1,017,871 vias (479,522 and 1,063,043),
the static drop 0.39%, and DRC, LVS and the router clean.

Run 020: the flow of run 019, one unbroken build
------------------------------------------------

One ``make signoff THREADS=8`` of commit cc91a41 (the flow of run 019) from
a clean clone with an empty build folder and the locked limits beside the
checkout, while run 019's ECO, views and record ran beside it. It took 4 h 03 min: the flow
to the views 3 h 09 min, the sign-off run and project checks 54 min.

Its ECO sessions read the same figures as run 019's, and its final DEF,
netlist and six Liberty views are byte-equal to run 019's, although run 019
ran its repair, route and ECO stages with 6 threads. Every sign-off figure
equals run 019's record. Its sign-off run ended::

    FAIL  rebuilt      1 of 7 items passed, 2 s
    FAIL  record       13 of 17 items passed, 0 s
    SIGNOFF FAIL masbate_cfo (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

Both failures compare the build with files that the commit still held from
release 1.0.1: the six Liberty files (the LEF was equal), and
``runs/signoff.csv``, whose cell area (14,897 against 14,343 um2), timed
and excepted endpoints and exception count moved by more than 2%. The views
and record of run 019 are now committed, so a build of the next commit is
compared with these figures.

The project checks passed 15 of 15, with each check's spoiled case failing
as it must. The views check passed 32 groups with no port better over the
models than in the block; the AXI4-Lite outputs read 39.3 ps worse at SS
and 22.5 ps at FF, as in release 1.0.1. The scan shift simulation flushed
16 chains, the four-state reset simulation found 13 of 13 control outputs
known on the final netlist, the routed ``scan_en`` tree's worst slew at SS
was 84.7 ps (``u_coarse_gate`` SE pin), and the target measurement and hold
classes gave run 019's figures (hold-fix 1.00%, SLVT 1.63%).

Run 021: release 1.1, one unbroken build
----------------------------------------

One ``make signoff THREADS=8`` of commit 167f58a (release 1.1) from a clean
clone with an empty build folder and the locked limits beside the checkout,
with the trial run 022 beside it on 6 threads. It took 4 h 14 min: the flow
to the views 3 h 10 min, the sign-off run and the project checks 64 min.
``signoff run --release`` ran on its database, with a folder of its own,
beside the sign-off run, and took 57 minutes.

Every stage's log gave run 020's figures: the repair sessions added 393,
700, 712 and 0 hold cells (``func`` SS and FF, ``shift`` FF and SS), the
route within the kept guides ended with 0 violations, and the final
summary read +18.4 ps of setup at ``func`` SS with 113,192 cells. The LEF
and six Liberty views are byte-equal to the committed ones (run 019's), and
the ``rebuilt`` and ``record`` checks found the committed views and record
equal to the build. A first start of this build, on an earlier machine, was
ended with its session during the ECO route; this run started again from a
new clone and an empty build folder. Its sign-off run ended::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

and ``signoff run --release`` on the same database::

    SIGNOFF PASS masbate_cfo: 30 passed; not applicable: frozen, antenna, levels, faults

The project checks passed 15 of 15, with each check's spoiled case failing
as it must: the scan shift simulation flushed 16 chains, the four-state
reset simulation found 13 of 13 control outputs known on the final netlist,
the routed ``scan_en`` tree's worst slew at SS was 84.7 ps (``u_coarse_gate``
SE pin), the views check passed 32 groups (AXI4-Lite outputs 39.3 ps worse
at SS over the models, 22.5 ps at FF), and the target measurement gave
hold-fix 1.00% and SLVT 1.63%.

Hold cells by class and session (hold-cell classes):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - repair
     - route
     - ECO
   * - scan-chain hops
     - 682
     - 560
     - 51
     - 71
   * - ports
     - 662
     - 654
     - 1
     - 7
   * - other
     - 510
     - 487
     - 2
     - 21
   * - mac crossings
     - 107
     - 103
     - 0
     - 4
   * - dsp to cfg
     - 12
     - 0
     - 0
     - 12
   * - clock generator
     - 1
     - 1
     - 0
     - 0
   * - cfg to dsp, SRAM inputs
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,974
     - 1,805
     - 54
     - 115

Against release 1.0's classes (run 017), the false path on the scan
flops' D pins in ``shift`` and the lower ECO margins removed cfg to dsp
(530 to 0) and most mac crossings (1,246 to 107), which were functional
paths between trees repaired for a shift capture that does not happen. The
ports class (891 to 662), paths that start or end at a signal port, comes
almost whole from the repair before routing (545 cells in ``func``, 109 in
``shift``), that is from the port budgets against the trees' arrivals, not
from routing. Which ports carry them was not broken down in this run, and
no change of this release aims at them. The
scan-chain hops (5,389 to 682) are the class the layout can still remove
(Run 022).

