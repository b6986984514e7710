Masbate-CFO integration
=======================

``masbate_cfo`` goes on the chip as one hard macro of 244.350 x 189.000 um.
It holds about 113,000 standard cells and eight ``fakeram_256x128`` SRAMs in
a row along its south edge. The West sample stream enters on the west edge
and the derotated stream leaves on the east edge. The grants, the AXI4-Lite
register port, the clocks and the resets are on the north edge, and the scan
pins on the south edge. Signals route on M2 to M7 inside the block, and its
supply pins are the M9 straps. It is signed off at 1.0625 GHz in a functional
mode (``func``) and a scan-shift mode (``shift``), each at SS, TT and FF.
Function, ports and registers are given in the Masbate-CFO specification and
the Masbate-CFO interface.

The figures that depend on a run are marked with it. They come from run
025, the candidate build of main with the flow of commit 5ba2179, whose
LEF and Liberty views are committed in ``views/`` and on whose database
sign-off passed (Closure runs, Run 025). Its outline and abstract are those
of release 1.0, and its pins lie on the same sides in the same regions as
before, moved within them. Release 1.1 (commit 167f58a, run 021) is the
last release.

Coordinates are in um in the block's own frame, with the origin at the lower
left corner of the die as drawn.

Outline
-------

The outline has been fixed since the RTL freeze (Masbate-CFO specification,
Floorplan):

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 244.350 x 189.000 um (46,182 um2)
   * - core
     - 240.030 x 184.680 um, inset 2.160 um on every side
   * - rows
     - ``asap7sc7p5t``, 0.27 um high, 0.054 um site
   * - SRAMs
     - eight of 16.72 x 84 um, from y = 2.160 to 86.160 um, in four pairs
       whose pin edges face a channel of 26.567 um
   * - keep-out
     - 24 x 24 um, from (110.175, 106.160) to (134.175, 130.160)
   * - signal layers
     - M2 to M7 (M1 carries the cell pins and rails)
   * - supply layers
     - M1, M2 and M5 to M9, M8 and M9 for supply only

The west and east pins are on M4 and the north and south pins on M5, the
layers that run into those edges. The block is therefore placed as drawn or
mirrored. A quarter turn would leave every pin on a layer that runs along its
edge.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.084 um that touches the die
edge, on M4 at the west and east edges and on M5 at the north and south
edges. Pins are at least 0.096 um apart. The tables give each group's span
along its edge (pin centres), counted from the south end of the west and east
edges and from the west end of the north and south edges. The pin placer
ordered the bits by the logic behind them, so the bits of a bus are not in
index order along the edge. The LEF abstract gives every pin.

Side pins stay at least 4 um above the SRAM row. The scan pins sit at the
west ends of the mouths of the four channels between the SRAM pairs.

.. list-table:: West edge (run 025)
   :header-rows: 1

   * - pins
     - direction
     - count
     - layer
     - span (um)
   * - ``s_axis_tdata[127:0]``
     - in
     - 128
     - M4
     - 90.252 to 103.020
   * - ``s_axis_tuser[4:0]``
     - in
     - 5
     - M4
     - 96.780 to 102.444
   * - ``s_axis_tvalid``
     - in
     - 1
     - M4
     - 102.924
   * - ``s_axis_tready``
     - out
     - 1
     - M4
     - 110.508

.. list-table:: East edge (run 025)
   :header-rows: 1

   * - pins
     - direction
     - count
     - layer
     - span (um)
   * - ``m_axis_tdata[127:0]``
     - out
     - 128
     - M4
     - 90.252 to 187.596
   * - ``m_axis_tuser[24:0]``
     - out
     - 25
     - M4
     - 115.980 to 124.812
   * - ``m_axis_tvalid``
     - out
     - 1
     - M4
     - 108.492
   * - ``m_axis_tlast``
     - out
     - 1
     - M4
     - 113.676

.. list-table:: North edge (run 025)
   :header-rows: 1

   * - pins
     - direction
     - count
     - layer
     - span (um)
   * - ``mac_grant_data[63:0]``
     - in
     - 64
     - M5
     - 69.036 to 96.012
   * - ``mac_grant_valid``, ``mac_grant_ready``
     - in, out
     - 2
     - M5
     - 72.684 to 73.452
   * - ``mac_rst_n``, ``dsp_rst_n``, ``cfg_rst_n``
     - in
     - 3
     - M5
     - 89.196 to 89.580
   * - ``mac_clk``, ``dsp_clk``
     - in
     - 2
     - M5
     - 92.268 to 92.364
   * - ``s_axil_rdata[31:0]``
     - out
     - 32
     - M5
     - 93.612 to 125.964
   * - ``s_axil_awaddr[7:2]``, ``s_axil_wstrb[3:0]``,
       ``s_axil_wdata[15:0]``
     - in
     - 26
     - M5
     - 113.004 to 123.084
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bresp[1]``,
       ``s_axil_bvalid``
     - out
     - 4
     - M5
     - 118.764 to 121.644
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``
     - in
     - 3
     - M5
     - 120.876 to 121.068
   * - ``s_axil_araddr[7:2]``, ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 8
     - M5
     - 114.444 to 122.028
   * - ``s_axil_rvalid``, ``s_axil_arready``, ``s_axil_rresp[1]``
     - out
     - 3
     - M5
     - 122.220 to 123.852
   * - ``cfg_clk_out``
     - out
     - 1
     - M5
     - 123.564
   * - ``s_axil_bresp[0]``, ``s_axil_rresp[0]`` (always 0)
     - out
     - 2
     - M5
     - 13.068 to 13.164
   * - ``s_axil_wdata[31:16]``, ``s_axil_awaddr[1:0]``,
       ``s_axil_araddr[1:0]`` (not read)
     - in
     - 20
     - M5
     - 241.740 to 243.564

The 22 pins in the last two rows carry no logic inside the block, so the
placer put them near the north-west and north-east corners. The chip can tie
the unread inputs to either level.

.. list-table:: South edge (run 025)
   :header-rows: 1

   * - pins
     - direction
     - count
     - layer
     - span (um)
   * - ``scan_out[3:0]``
     - out
     - 4
     - M5
     - 19.884 to 20.172
   * - ``scan_in[3:0]``
     - in
     - 4
     - M5
     - 20.268 to 20.556
   * - ``scan_out[7:4]``
     - out
     - 4
     - M5
     - 79.980 to 80.268
   * - ``scan_in[7:4]``
     - in
     - 4
     - M5
     - 80.364 to 80.652
   * - ``test_mode``
     - in
     - 1
     - M5
     - 92.268
   * - ``scan_en``
     - in
     - 1
     - M5
     - 99.180
   * - ``scan_out[11:8]``
     - out
     - 4
     - M5
     - 139.980 to 140.268
   * - ``scan_clk``
     - in
     - 1
     - M5
     - 140.364
   * - ``scan_in[11:8]``
     - in
     - 4
     - M5
     - 140.460 to 140.748
   * - ``scan_out[15:12]``
     - out
     - 4
     - M5
     - 199.980 to 200.268
   * - ``scan_in[15:12]``
     - in
     - 4
     - M5
     - 200.364 to 200.652

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - source
   * - ``dsp_clk``
     - in
     - 941.176 ps (1.0625 GHz)
     - chip PLL
   * - ``cfg_clk``
     - none
     - 1,882.353 ps
     - the dsp clock after its mux, divided by two on the block
   * - ``cfg_clk_out``
     - out
     - 1,882.353 ps
     - ``cfg_clk`` after the cfg mux and an output buffer
   * - ``mac_clk``
     - in
     - 2,560 ps (390.625 MHz)
     - PON MAC, asynchronous
   * - ``scan_clk``
     - in
     - 10 ns (100 MHz)
     - tester, ``shift`` only

``dsp_clk`` is the root of the block's main tree. The divider register is
clocked from the dsp trunk right after the dsp mux, through a buffer of its
own, and ``cfg_clk`` starts at the buffer after the divider. cfg_clk and
dsp_clk are one synchronous pair and are timed both ways. The cfg leaves land
later than the mean dsp leaf, inside the cfg insertion target (Masbate-CFO
specification, Clock trees), and the figures table gives both mean arrivals.

``cfg_clk_out`` is cfg_clk brought out through the cfg mux and a buffer, so
its edges follow cfg_clk's with a fixed delay. The AXI4-Lite master must be
clocked from this pin, since the register port is timed against it. At chip
level the pin is declared as a clock generated from the block's ``dsp_clk``
pin, divided by two. Its phase is set by the joint reset:

- After the joint release of ``dsp_rst_n`` and ``cfg_rst_n`` it is low after
  dsp edge 3, rises on edge 4 and then on every even-numbered dsp edge
  (Masbate-CFO interface, Reset sequence).
- A reset of ``dsp_rst_n`` or ``cfg_rst_n`` alone leaves it running in its
  phase.
- The divider has no reset and never stops. During the power-on reset the
  pin has no defined edge.

``mac_clk`` has no relation to dsp_clk. Only the grant FIFO (Gray pointers
into two-flop synchronizers) and the reset synchronizers cross between them,
and those paths are bounded inside the block, so the chip treats mac_clk as
asynchronous to dsp_clk and cfg_clk.

Each functional clock passes a clock mux (``u_clocks.u_dsp_mux``,
``u_cfg_mux``, ``u_mac_mux``) that selects ``scan_clk`` when ``test_mode``
is 1. In ``shift`` all three trees and ``cfg_clk_out`` therefore carry
scan_clk, and the divider is bypassed. Note that the muxes are plain AO22
gates with no glitch protection. ``test_mode`` must change only while the
clocks on both mux inputs are low, to avoid short pulses on the trees. The
divider toggles on scan_clk in ``shift``, so after a test the cfg phase is
arbitrary until the next joint reset.

Four clock gates (coarse estimator, each loop engine, derotator) take
``scan_en`` as their test enable, so they pass the clock in ``shift``.

The targets are 350 ps of insertion delay for dsp_clk and mac_clk, 420 ps for
cfg_clk and 80 ps of skew per domain, taken at SS at the latest and earliest
register of each domain. Hold-fix cells may take at most 10% of the
standard-cell area. The measured figures, with the hold cells by class, are
in the figures table. Most hold cells are spent in ``shift``, where the kit's
scan flop keeps its D checks with SE held at 1 and the three trees carry one
clock.

Port timing
-----------

The budgets below are the external delays of the block's constraints. An
input budget is how late after the reference edge the outside may bring a
signal to the pin. An output budget is how much of the period the outside
keeps between the pin and its own capture edge. The minimum of 0 means that
inputs are held until the reference edge and that outputs may change from
that edge on.

For dsp_clk, mac_clk and scan_clk the reference edge is the clock's mean
arrival at the block's registers on port paths, which the figures table gives
per corner. The chip balances its own launch and capture registers to that
arrival. For the AXI4-Lite ports the reference is the rising edge of
``cfg_clk_out`` at the block's pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reference
     - input, max / min (ps)
     - output, max / min (ps)
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``
     - ``func``
     - dsp_clk
     - 425 / 0
     -
   * - ``s_axis_tready``
     - ``func``
     - dsp_clk
     -
     - 425 / 0
   * - ``m_axis_*``
     - ``func``
     - dsp_clk
     -
     - 375 / 0
   * - ``mac_grant_data``, ``mac_grant_valid``
     - ``func``
     - mac_clk
     - 1,300 / 0
     -
   * - ``mac_grant_ready``
     - ``func``
     - mac_clk
     -
     - 1,300 / 0
   * - ``s_axil_*`` inputs
     - ``func``
     - cfg_clk_out
     - 1,000 / 0
     -
   * - ``s_axil_*`` outputs
     - ``func``
     - cfg_clk_out
     -
     - 1,000 / 0
   * - ``scan_out``
     - ``func``
     - dsp_clk
     -
     - 375 / 0
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - scan_clk
     - 2,000 / 0
     - 2,000 / 0
   * - every functional port
     - ``shift``
     - scan_clk
     - 2,000 / 0
     - 2,000 / 0

Three groups of pins have no budget:

- ``dsp_rst_n``, ``cfg_rst_n`` and ``mac_rst_n`` assert asynchronously and
  are released through the block's synchronizers. Their wires inside the block
  are bounded to 941.176 ps with no hold check, so the chip can drive them
  from any domain.
- ``scan_in`` in ``func`` reaches only SI pins, which no flop selects with
  ``scan_en`` at 0. It is bounded to 941.176 ps like an asynchronous input.
- ``test_mode`` and ``scan_en`` are constants in each mode (0 in ``func``, 1
  in ``shift``), so the chip must hold them steady.

In ``shift`` the functional ports carry no data. Their budgets keep the
timer's D checks of the scan flops met, and the functional outputs toggle
with the shifted bits, so the chip must ignore them while shifting.

The block was signed off with these drivers, loads and margins:

- every input driven by ``BUFx4f_ASAP7_75t_L``, clock pins included
- 4 fF on every output, 10 fF on ``mac_grant_ready``, the ``s_axil_*``
  outputs and ``cfg_clk_out``
- timing derates of 0.95 (early) and 1.05 (late) on all delays, and 0.90 and
  1.10 on the SRAM's own delays (clock to read data), because the SRAM has
  only a typical view. No derate scales the SRAM's setup and hold checks, so
  every SRAM input is judged against the view's flat 50 ps at every corner,
  and timing at the SRAM pins is an estimate (figures table).
- clock uncertainty of 28 ps for setup and 10 ps for hold on every clock, in
  both modes
- setup and hold at SS (0.63 V, 100 C), TT and FF in both modes, with one set
  of RC rules for the slow and the fast corner

Resets
------

Each reset pin (active low, asynchronous assertion) has a two-flop
synchronizer in its domain followed by two plain flops (Masbate-CFO
specification, Resets). Power-on asserts all three together.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - minimum length
   * - ``dsp_rst_n``
     - aborts bursts in flight without TLAST, clears the dsp side and
       flushes the grant FIFO, while the registers keep their values
     - 12 mac_clk cycles (30.72 ns)
   * - ``cfg_rst_n``
     - registers to their defaults, while counters, results and the
       snapshot are kept and bursts in flight finish with their own
       settings
     - 12 cfg_clk cycles (22.59 ns)
   * - ``mac_rst_n``
     - flushes the grant FIFO on both sides
     - 12 mac_clk cycles (30.72 ns)

The minimum lengths cover the synchronizer and the pipeline, the crossing of
the FIFO flush to the other side, and margin. A shorter reset is outside the
specification.

After a release the ports come up as follows, counting rising edges of the
port's own clock:

- ``s_axis_tready`` rises no earlier than the 4th and no later than the 6th
  dsp edge after ``dsp_rst_n`` rises.
- ``mac_grant_ready`` rises no earlier than the 4th and no later than the 8th
  mac edge after the later of ``mac_rst_n`` and ``dsp_rst_n``.
- The AXI4-Lite ready outputs rise no later than the 6th cfg edge after
  ``cfg_rst_n`` rises.
- After the joint reset (power-on), the AXI4-Lite ready outputs are low from
  dsp edge 4, provided that the master holds its valid outputs low, and
  ``s_axil_bvalid`` and ``s_axil_rvalid`` from dsp edge 8. Before these
  edges the five outputs are undefined.

A transfer presented in the first cycle that a ready is high is taken.

Scan test
---------

The block has sixteen scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``, stitched after placement and balanced within one flop.
Every scan pin has a buffer at the port. The chains run through the mac
flops, then the cfg flops, then the dsp flops, so only the chain at each
domain boundary passes from one domain to another. Both boundaries fall in
chain 0, which holds the design's two lockup latches (``scan_lockup_*``).
Each latch is clocked by the launching flop's clock and is open while that
clock is low, so it adds no shift cycle. The reset synchronizers and the
divider are off the chains.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and drives
``scan_clk`` at up to 100 MHz (10 ns, the ``shift`` mode's period).
``scan_clk`` then reaches every flop through the three clock muxes and the
clock gates. Every scan flop drives its successor from QN. ``scan_out[i]``
therefore repeats ``scan_in[i]`` after as many ``scan_clk`` cycles as chain
``i`` has flops, inverted when that count is odd. The chain lengths are in
the figures table, and the clock-tree stage, which orders each chain again
by clock leaf, writes the order of every chain, element by element, with the
layout. The scan shift simulation checks order,
length and inversion on the final netlist with every other input, the resets
included, held low.

``scan_en`` drives about 7,900 SE pins through a tree of its own built at
stitching, with a slew target of 100 ps at SS at placement against the SE
pin's limit of 320 ps. The routed slew is in the figures table.

Capture (``test_mode`` at 1, ``scan_en`` at 0) is neither timed nor
simulated. Sign-off has the two modes ``func`` and ``shift`` only, and
``scan_en`` is a constant in both, so its transitions are not timed either.

Supplies
--------

The block has one supply domain, ``VDD`` and ``VSS``, with no switches. The
grid was sized for a static drop under 3% per rail with 3.5 mW in each SRAM,
fed from 10 um bumps on a 50 um pitch:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 2.16
     - standard-cell grid, and straps over each SRAM that join its M4 supply
       pins
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - grid
   * - M7
     - vertical
     - 0.544
     - 6.48
     - grid
   * - M8
     - horizontal
     - 1.6
     - 8.64
     - grid
   * - M9
     - vertical
     - 1.6
     - 8.64
     - grid and supply pins

The supply pins are the M9 straps, 28 of each net, 1.6 um wide, running the
height of the core from y = 2.151 um. VDD straps are centred at
x = 8.360 + 8.64 k um and VSS straps at x = 5.160 + 8.64 k um, for k = 0 to
27. The strap pitch is closer than a 10 um bump is wide, so every bump lands
on straps of both nets.

The sign-off drop is static at TT and is fed at the bump plan of the
interface note (Masbate-CFO interface, Supply bumps): 10 um bumps on a
50 um array, ``VDD`` and ``VSS`` in a checkerboard, 10 of each. Each bump
feeds every M9 strap of its net that it covers, at each crossing with an M8
strap of that net under it, since current enters the grid below M9 only
through those via arrays. ``flow/bumps.tcl`` writes these feed points from
the final database into the sign-off configuration's bump file. Fed so,
run 025's final database drops 1.38% (9.7 mV) on ``VDD`` and 1.69%
(11.8 mV) on ``VSS``, worst over SRAM bank 0 in the south-west for ``VSS``
and at a dsp clock buffer beside the SRAM row near x = 24 um for ``VDD``.
Fed at every M9 pin shape, the figure of the earlier releases, the same
database (rebuilt byte-equal in run 026) drops 0.28% and 0.41%; ``make
signoff`` keeps that figure beside the other (``-D feed=straps``).

The earlier note of 1.80% and 1.71% with bumps (run 004) was not fed at
bumps. OpenROAD feeds a net at its block pins wherever it has them and then
ignores the bump setting, and the grid has had its M9 pins from the start,
so that figure was a strap-fed one with the flow's own M8 and M9
resistances. A chip with another bump map needs its own analysis.

Power is taken at TT on the sign-off bench's workload run in ``func``. The
activity comes from a simulation without cell delays, so glitch power is left
out. The SRAM figure is the macro model's own power plus the 3.5 mW per SRAM
that the sign-off configuration adds, since the model's figure is not a
measured one. It rests on the typical view alone and is an estimate, and so
is the SRAMs' share of the drop.

Spare cells
-----------

Clusters of spare cells lie on a 24 um grid over the standard-cell area, in
the channels between the SRAMs too, so that no point of it is farther than
20 um from a cluster (16.98 um at most in run 025's stitch stage). Grid
points deep inside an SRAM are dropped, which leaves 79 clusters. Every
spare instance and net is named ``spare_*``. The stitch stage writes the
list and a picture of the map (``reports/spares.txt`` and
``reports/spares.png``).

.. list-table::
   :header-rows: 1

   * - in each cluster
     - cells
   * - inverters and a buffer
     - 2 INVx1, BUFx2
   * - gates
     - 2 NAND2x1, 2 NOR2x1, AOI21x1, OAI21x1, AO21x1, OA21x2, XOR2x2
   * - flops on ``dsp_clk``
     - 2 SDFHx1
   * - tie
     - TIELOx1, which holds every input of the cluster low

Eight more spare flops on ``cfg_clk`` sit in the middle of the register
block and four on ``mac_clk`` in the middle of the grant FIFO, each group
with its own tie. All are LVT, x1 or x2, the sizes that repair uses on this
block's short nets. The spares take 1.07% of the standard-cell area (151.9
um2, 1,199 instances). The gates and ties are dont_touch, and so are their
tie nets, so that no repair uses them; a fix clears both marks on the cells
it takes. The spare flops are the kit's scan flop with SE on the
``scan_en`` tree and D and SI tied low, and they are on no chain: a fix that
uses one threads it into a chain of its domain in metal. The cfg and mac
spare flops are sinks of their trees. The dsp spare flops of the clusters
join the built tree on the nearest free-running leaf within 20 um, or else
on the nearest dsp leaf, which can lie behind a clock gate: a fix that uses
one of those must take the gate's enable into account. The clock-tree stage
lists each one's leaf and whether it runs free (``reports/spare_clocks.txt``).

Each bit of the metal revision (``ID`` [7:0], Masbate-CFO interface,
Registers) has a tie-high and a tie-low cell side by side, fixed at
placement; ``reports/revision.txt`` gives their places.

Metal fixes
-----------

A late fix is made on the signed-off base in metal and vias alone, with the
spares. The base is rebuilt and signed off with ``make signoff`` as usual.
The fix goes into ``eco/`` as an edit script in place of
``eco/rehearsal.tcl``, with its RTL change, if any, as a patch there that
make applies to a copy of the RTL. The edit clears dont_touch on the spares
it takes, reconnects them, and writes the patched DEF and the list of
changed nets. ``make eco-rehearsal`` then routes only those nets, in a
scratch session in which every other net's wiring is held as routing
blockages, runs the router's checker again around the changed nets on the
ECO's database, checks opens and shorts, and that all other wiring,
placement and supply are identical to the base, and writes the ECO's
database, netlist and GDS under ``build/masbate_cfo_eco/``. It is signed
off with ``signoff run signoff/masbate_cfo.toml -D variant=eco``, whose
``[frozen]`` table keeps the base layers, placement, pins, clock trees and
logic and names the masks that must not change (M5 to M9, V4 to V8). A
functional fix also sets ``files.synth`` to the resynthesized netlist. The
present script is a rehearsal that leaves the function unchanged: it
splices a spare inverter pair into one short net of each clock domain
(Metal-only ECO, in ``eco/``).

Keep-out
--------

A square of 24 x 24 um from (110.175, 106.160) to (134.175, 130.160), centred
in x and 20 um above the SRAM row, is kept for the chip's thermal and process
monitor at the DSP hot spot among the loop engines. The rows stop at its
edges, so it holds no cells, no taps and no followpin rails. A placement
blockage and routing obstructions on M1 to M4 cover it, and the block has no
wire or via below M5 inside it.

The monitor gets the device layers and M1 to M4 inside the square. Above it
the block's VDD and VSS straps cross on M5 to M9, so a monitor on the core
supply can tap the M5 straps. A few of the block's signal wires also cross on
M5 and M6 (figures table). The monitor's signals can leave the square only
upward, through layers that the block uses as well, so their tracks must be
agreed with the block. None are reserved today.

Figures of run 025
------------------

Run 025 is the candidate build of main (flow of commit 5ba2179), made by
``make all gds final-report views`` from an empty build folder with 8
threads. Slacks are worst slacks over every endpoint, and skew and insertion
are at SS with the late derate. The sign-off figures come from ``signoff
run --record`` on its database. Figures at the SRAM pins and the SRAMs'
power rest on the macro's typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 025
     - source
   * - setup, ``func``, SS / TT / FF
     - +29.6 / +185.5 / +239.2 ps
     - sign-off
   * - hold, ``func``, SS / TT / FF
     - +29.1 / +17.8 / +5.7 ps
     - sign-off
   * - setup, ``shift``, SS / TT / FF
     - +867.9 / +888.4 / +901.2 ps
     - sign-off
   * - hold, ``shift``, SS / TT / FF
     - +18.1 / +9.9 / +4.2 ps
     - sign-off
   * - estimate: setup at the SRAM inputs, from the SRAM outputs, ``func``
       SS / FF
     - +388.3 / +588.2 ps, +278.9 / +475.0 ps
     - final report
   * - estimate: hold at the SRAM inputs, ``func`` SS / FF
     - +67.5 / +11.7 ps against the view's 50 ps and the 10 ps
       uncertainty, so an FF hold time of up to about 61 ps would be met
     - final report
   * - SRAM clock ahead of the mean of its input registers, SS / FF
     - 63.3 to 80.4 ps / 45.8 to 61.0 ps over the eight SRAMs
     - final report
   * - slew and capacitance
     - no pin over its limit
     - sign-off
   * - mean clock arrival at the port registers, SS / TT / FF
     - dsp_clk 280.2 / 214.0 / 179.2 ps, cfg_clk 335.8 / 249.6 / 203.2 ps,
       mac_clk 91.2 / 69.6 / 58.0 ps, scan_clk in ``shift``
       357.7 / 276.3 / 232.4 ps
     - sign-off
   * - farthest port register from that mean, SS
     - dsp_clk 28.6 ps (limit 47.1), cfg_clk 2.1 ps (limit 94.1), mac_clk
       2.1 ps (limit 128.0), scan_clk 144.5 ps (limit 500.0)
     - sign-off
   * - clock slew at the registers, TT
     - 38.4 ps at most, at the divider (limit 60)
     - sign-off
   * - skew / insertion per domain
     - dsp_clk 68.6 / 338.7 ps, cfg_clk 7.1 / 367.1 ps, mac_clk
       9.2 / 107.0 ps
     - target measurement
   * - grant entry bound's slack over the mac and dsp leaf skews
     - 578.5 ps
     - target measurement (``entry_margin``)
   * - hold-fix cells
     - 1,106 cells, 80.6 um2, 0.56% of the standard-cell area
     - target measurement
   * - hold cells by class
     - clock generator 1, scan-chain hops 76, SRAM inputs 0, cfg to dsp 0,
       dsp to cfg 13, mac crossings 112, ports 299, other 605
     - hold-cell classes
   * - SLVT share
     - 1.20%
     - target measurement
   * - cells
     - 108,183 synthesized, 112,726 placed (14,378.7 um2), 58.1%
       utilization after routing
     - sign-off
   * - spare cells
     - 1,199 cells in 79 clusters, 151.9 um2 (1.06% of the standard-cell
       area)
     - target measurement
   * - routing
     - 462,564 um of signal wire on M2 to M7 (223.4 um on M7), 1,001,947
       vias, 0 router violations
     - sign-off
   * - scan chains
     - chains 0 to 6 of 494 flops, chains 7 to 15 of 493, 2 lockup latches
       in chain 0
     - stitch report
   * - ``scan_en`` tree, routed slew at SS
     - 65.7 ps at most (``u_coarse_gate`` SE pin)
     - routed fanout check
   * - power, TT, workload run (4,598 ns, 440.5 nJ)
     - 95.8 mW: SRAMs 52.3 mW (estimate), combinational 26.2 mW,
       sequential 11.9 mW, clock 5.4 mW, with 1.2 mW of leakage in the total
     - sign-off
   * - static drop at TT fed at the bump plan (Masbate-CFO interface,
       Supply bumps)
     - VDD 1.38%, VSS 1.69%, limit 3%
     - sign-off
   * - keep-out
     - no cell and no wire or via on M1 to M4 inside, while 41 signal wire
       segments on M5, 23 on M6 and one on M7, 16 M5 to M6 vias and 3 M6 to
       M7 vias, and the supply straps on M5 to M9, cross it
     - query of the final database
   * - DRC and LVS
     - 0 DRC violations on 95 of the die's 475 windows, and LVS traced the
       metal to the cell pins (the kit has no LVS deck). Both take the SRAMs
       as their LEF pins.
     - sign-off

Hand-off views
--------------

``make views`` builds the views of the final run, and the LEF and the Liberty
files are committed under ``views/``:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - final layout with fill, in which the eight SRAMs are empty cells named
       ``fakeram_256x128`` because the kit's macro has no layout
   * - LEF abstract
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions
   * - Liberty
     - late (setup) and early (hold) timing model at SS, TT and FF
   * - netlist
     - Verilog without supply pins, and with them for LVS
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one file for ``func`` and one for ``shift``

The views are written from the final database, each in an OpenROAD session
of its own, so that no corner's clock latency leaks into another's model. The
abstract covers every layer that the block uses over the whole die and opens
the keep-out again on M1 to M4 and the device layers. The SDCs are the
block's constraints as read on the final database and written out in full,
with the port budgets resolved to numbers, so that the chip reads them
without any file of the block's flow.

The timing models cover ``func``. For each corner there are two, a late
model (``masbate_cfo_SS.lib``) for setup and an early model
(``masbate_cfo_SS_early.lib``) for hold. A chip reads the pair of its corner
as the maximum and the minimum library (in OpenSTA ``read_liberty -max`` and
``read_liberty -min``). The pair is needed because a clock-to-output arc holds
one figure: the late model takes the longest path to each output and the
early model the shortest. A model read alone is optimistic for the other
check.

The model writer gives the pins, their capacitances and the clock-tree arcs,
but its arcs carry neither the on-chip derate nor anything related to the
forwarded clock. So the view script measures every arc of the timed pins
itself on the final netlist and parasitics, with the clock ports driven as
in sign-off, and replaces the writer's:

- Setup and hold arcs carry the block's derate (0.95 and 1.05, 0.90 and 1.10
  on the SRAM), since a timer derates no check arc. They are counted from the
  clock pin, and they include the drive of the data pin.
- The AXI4-Lite inputs are launched by ``cfg_clk_out`` as in the block, so
  their arcs keep the removal of the pessimism on the divider's path, which
  the port and the registers share.
- Clock-to-output arcs are the block's derated arrivals divided by the
  derate, since the chip derates them like its own cells, and are counted
  from the clock pin.
- Every arc counts from the pin as a timer drives the model's lumped pin
  capacitance, and carries the difference that the resistance of the
  block's own port net makes to the driving cell.
- The clock uncertainty is in no arc. The chip applies its own.

Liberty cannot describe a clock made inside the cell, so the AXI4-Lite pins
and ``cfg_clk_out`` are related to ``dsp_clk``, counted from the dsp edge
that raises cfg_clk. A chip that uses the models must:

- apply the block's derate of 0.95 (early) and 1.05 (late) to the models'
  delays, as the block was signed off with it;
- declare ``cfg_clk_out`` as a clock generated on the block's pin, divided
  by two from ``dsp_clk``;
- time the AXI4-Lite pins with a multicycle path of two for setup and one
  for hold between ``cfg_clk_out`` and ``dsp_clk`` (``-end`` for inputs,
  ``-start`` for outputs), since a timer would otherwise capture on the next
  dsp edge;
- take the divider's phase from the joint reset (Clocks), which the model
  cannot state;
- set the port budgets from the clock arrivals at the block's port registers
  (figures table), since the block's budgets count from that mean arrival.

A small top over the models, with the block's budgets, derate and
uncertainty, is compared port by port with the block's flat timing at SS and
FF, for setup and for hold (views check). No port may read better over the
models than in the block, and the largest pessimism of each group is in the
release record. The AXI4-Lite outputs read 39.5 ps worse at SS and 22.8 ps
worse at FF than in the block (run 025), because a top cannot remove the
pessimism on the divider's path that their launch shares with
``cfg_clk_out``. The reset pins and ``scan_in`` keep the writer's arcs, which
carry no derate, and ``shift`` is not modelled. These are timed by the
block's SDCs and netlist. Flat timing of the block's netlist and SPEF at the
chip is the reference wherever a few picoseconds matter.

Open items
----------

The open items of release 1.0 are listed with their reasons in the release
record (Known open items). Those that concern the chip are the timing
models' missing derate on check arcs and capture in test mode, which is not
timed. Timing at the SRAM pins and the SRAMs' power are estimates on the
macro's typical view, and the SRAM clock lead and the hold repair at the
macro buses are to be judged again with corner views of the SRAM.
