Clock trees and the first timing repair
=======================================

Run 005: the first tree
-----------------------

Run 005 stitched the chains on the placement of run 004 and built the trees
with LVT buffers (BUFx4, BUFx8, BUFx12f), clusters of 20 sinks within 40 um,
and the divider disconnected during the build so that it could be put on the
trunk afterwards. The tree builder then found no cfg tree at all::

    [INFO CTS-0007] Net "u_clocks.divided_clock" found for clock "cfg_clk".
    [WARNING CTS-0041] Net "u_clocks.divided_clock" has 1 sinks. Skipping...

With its source pin disconnected, the generated clock did not propagate, so
the cfg mux drove all 124 cfg registers directly (82 fF, 507 ps slew, 244 ps
of delay) and the cfg leaves arrived at 418 to 529 ps. The dsp leaves came
out near 345 to 360 ps, and the tree builder had put three delay buffers in
front of the ungated branch to match the gated ones, which hang behind an
ICGx1 each.

Changes for the next run:

- The divider stays connected while the trees are built and moves to the
  trunk afterwards, so that cfg_clk propagates and gets its own tree.
- Clock buffers, the clock muxes and the clock gates take the SLVT flavour,
  and the gates become ICGx4. The divider, its inverter and its buffer take
  SLVT as well, since the cfg leaves hang behind them.

Run 006: trees in SLVT, first repair
------------------------------------

With those changes the mean leaf arrival was 325.7 ps (dsp), 350.1 ps (cfg)
and 101.7 ps (mac) at SS. The timing repair that followed started from::

    func design     SS setup -1524.1  SS hold  -214.4  FF setup -1278.5  FF hold  -236.7

Three faults were behind it.

- The chain stitching had moved the scan outputs onto the net of their tie
  cell, which synthesis shares with the constant outputs ``s_axil_bresp[0]``
  and ``s_axil_rresp[0]``. The chain of ``scan_out[15]`` thus drove the
  AXI4-Lite response (slack -1389.3 ps). Each scan output now gets a net of
  its own, and the tie net left behind is renamed so that the written
  netlist does not drive the port twice.
- The coarse clock gate's enable missed setup by 150.3 ps. The gate's clock
  pin sits near the root of the tree (1,094 ps against 1,350 ps at the
  leaves), and the enable came through the whole grant match, 15 levels::

      u_coarse_gate.u_cell/ENA  data arrival 1189.7  required 1039.4  slack -150.3

  The gate now opens on the registered marked flag and the head counter,
  ahead of the accept decision (RTL change, commit fdef650).
- The SI pins of the scan flops keep their checks whatever SE holds, so the
  chain paths were timed in ``func``, across the asynchronous mac_clk at the
  lockup latch between the mac and cfg parts of chain 0::

      s_axil_bvalid$_SDFFE_PP0P_/SI  required 32365.86  actual 32151.41  slack -214.45

  With ``scan_en`` at 0 no scan flop takes SI, so the functional constraints
  now declare the paths to SI false. Shift mode times them.

Run 007: first pass to GDS and sign-off
---------------------------------------

``make signoff`` took the design from the stitched chains to GDS and ran
the sign-off command and the project checks. The stages up to the GDS used
the files of commit ff2797f. The sign-off run read the constraints and the
configuration of the next commits, which bound the chain paths in ``func``
and gave the scan ports their delays (see the closing lines below).

The repair after the trees took setup at SS from -138.0 to -78.6 ps and added
2,059 hold cells in ``func`` and 3,719 in ``shift``::

    func design     SS setup  -138.0  SS hold  -141.6  FF setup   190.7  FF hold  -124.0
    func hold       SS setup   -78.9  SS hold     5.4  FF setup   190.7  FF hold     5.0
    shift hold      SS setup   871.4  SS hold  -150.8  FF setup   903.3  FF hold   -97.3

The shift residue was the forwarded clock port ``cfg_clk_out``, timed as data
against scan_clk; shift now declares it a generated clock, as ``func`` does.

Global routing had no overflow, and detailed routing ended with no violation
in 12 minutes on 14 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              912087        292954           32.12%             0 /  0 /  0
    M3             1105544        268494           24.29%             0 /  0 /  0
    M4              878083        104258           11.87%             0 /  0 /  0
    M6              726638         83047           11.43%             0 /  0 /  0
    Total          5237658        780785           14.91%             0 /  0 /  0

Sign-off passed routing, DRC, LVS, equivalence (RTL and synthesized
netlist), the gate-level bench on both netlists, coverage, mutants, size and
the constraint checks. What it found open:

- Setup at SS in ``func``: -87.2 ps, 132 endpoints, -3.838 ns in all. Every
  one runs from the capture register into the coarse estimator's first
  stage. The capture register's clock arrives about 50 ps after the mean (a
  leaf far from its branch), and the coarse tree's about 30 ps before it::

      fail setup/func/SS: -0.087162 ns (at least 0), u_capture.word[90]/QN to
      u_coarse.fourth_power[3].high_difference[7]/D; 132 of 15575 endpoints miss

- Hold in ``shift``: -1.5 ps at SS from ``scan_in[4]``, and 7 endpoints up to
  -0.7 ps at FF between neighbouring chain flops.
- Clocks: the West capture registers sit 51.2 ps from the mean of the port
  registers (limit 47.1 ps, 40 of 314 over), and the divider's clock pin has
  90.9 ps of slew at TT (limit 60), since it hangs on the trunk that the clock
  mux drives.
- Electrical: 15 pins over the 320 ps slew limit at SS, the worst at
  0.3296 ns.
- Parasitics, power and static IR drop: the extraction left 187 port nets
  without parasitics, since a net that carries its port's bus name is
  written unescaped and its inner nodes are read back as pins::

      error run: the parasitics do not fit the layout (pin s_axil_rdata[1]:42 not found)

- Structure and crossings: the constant and unread AXI4-Lite bits and the
  crossings had no entries in the configuration yet.
- Setup in ``func`` from the scan inputs: with the chain bound applied to the
  scan ports too, their paths missed by 22 ps, because the bound ignores the
  capture clock's latency while the port's delay counts from the mean.

The project checks on the final database (flow/measure_targets.tcl, with the
flow's own extraction) gave a hold-fix share of 3.09%, an SLVT share of
5.04%, dsp skew 84.1 ps and insertion 378.1 ps (limits 80 and 350), cfg 12.9
and 339.0 ps, mac 12.3 and 110.0 ps. The SRAM clock pins lead their bank
registers by 48 to 81 ps at SS. The scan shift simulation failed on the
netlist, because the resizer had changed a lockup latch to DLLx2, and the
four-state run had no wrapper for SLVT cells. Both scripts now take any drive
strength and both flavours, and then passed on the final netlist (16 chains
of 451 or 452 flops, all control outputs known after reset).

Changes for the next run:

- Port nets are renamed before extraction.
- An ECO stage after routing repairs the last slew and hold misses, in each
  mode, and reroutes only the nets whose pins changed.
- The divider gets a clock buffer of its own beside it.
- Leaves of the ungated dsp tree that trail the mean by more than 25 ps take
  their input from a nearby earlier tree net.
- The chain bound in ``func`` starts at registers only, and the
  configuration lists the constant and unread bits and the crossings.
