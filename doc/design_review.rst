Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who worked from the requirements and the plan alone. Each finding below
comes with the case that showed it. The plan and the specification carry every
fix. A second reading of the plan later found the cases R10 to R13, which are
handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The input and write-data registers delay each write by two cycles, so
       the write no longer uses bank ``t``. At ``H = 32`` the backward stream
       read word 28 from bank 4 in the cycle that the write put word 60 there,
       every fourth cycle. One more register made F and W clash every cycle.
     - high
     - The ring is addressed by the write cycle at the macro pins, and every
       stream's offset counts its registers to the pins: F and B at
       ``w_0 + H + 26``, D at ``w_0 + 2H + 44``. The latency table was derived
       again, giving the first word at ``2H + 56``.
     - RTL assertion in the ring (no bank takes two accesses in a cycle),
       exercised by the bench's ``workload`` (``H = 512``) and ``short``
       (``H = 32``) runs at minimum spacing; ``first_word_overhead`` in every
       run
   * - R2
     - Grant starts were compared with a dsp-cycle timestamp that the MAC
       cannot see and that restarts on a dsp reset alone. A MAC three cycles
       off lost three words of every burst, and after a dsp reset every grant
       read as already past.
     - high
     - The equalizer marks the first word of a burst, and grants carry length
       and identifiers only. Matching by burst number (R10) replaced matching
       in plain order.
     - Bench runs ``grants`` (queued grants, a burst with no grant) and
       ``dsp_reset`` (dsp reset alone, then normal traffic)
   * - R3
     - With ``H = 512`` in flight, software disabled the block, wrote
       ``H = 32`` and enabled it again. The next burst's F and B streams landed
       on the first burst's banks, and its D stream overlapped. A cfg reset
       that returned ``H`` to its default did the same.
     - high
     - The dsp side keeps a working copy of enable and head length, loaded
       only at idle. ``STATUS.change_pending`` shows a waiting change, and
       bursts marked meanwhile are dropped and counted.
     - Bench runs ``cfg_reset`` (head-length change and cfg reset with bursts
       in flight, bursts intact)
   * - R4
     - The dsp reset held the divider, so cfg_clk stopped. An AXI4-Lite read
       issued before a long dsp reset could not finish until it ended, and
       software could not disable the block during the reset.
     - medium
     - The divider never stops (R11). dsp-side status reads return reset
       values during a dsp reset.
     - Bench run ``dsp_reset`` (register access during and right after a dsp
       reset)
   * - R5
     - A dsp reset in mid-burst left the East stream without TLAST, so
       carrier recovery joined stale words to the next burst.
     - medium
     - ``m_axis_tuser[24]`` marks the first word of every burst.
     - Bench run ``dsp_reset`` (flag on the burst after a cut one)
   * - R6
     - As a balanced leaf of the dsp tree the divider's clock arrives at about
       300 ps. Its clock-to-output (71 ps), the cfg mux (39 ps) and a two-level
       cfg tree (85 ps) take cfg_clk to about 495 ps, past its 420 ps target.
     - high
     - The divider is clocked from the trunk right after the dsp clock mux,
       as an early tap outside the balanced sinks.
     - Clock-tree runs 007 and 008: insertion and skew per domain from the
       project's target measurement, hold on the register-port paths at FF
       from the sign-off run
   * - R7
     - The keep-out was tied to the core's centre line. At 200 x 154 um it
       started 1.2 um above the macro row, inside the row's halo and across
       the read-network strip, and at ``N_ENGINES = 2`` it overlapped two
       SRAMs.
     - high
     - The keep-out's lower edge is 20 um above the top of the macro row,
       centred in x. The core width follows the macro row and the height the
       area.
     - Floorplan check in CI (keep-out place and clearance, no cells or
       M1 to M4 shapes inside)
   * - R8
     - 5,500 um2 for 51,000 cells is 0.108 um2 a cell, below what the library
       allows once flops become 0.36 um2 scan flops, so the planned core
       started at 56% to 60%.
     - medium
     - The core is sized from the scan-inserted netlist at 54%.
     - Floorplan run, utilization from the floorplan check
   * - R9
     - ``N_ENGINES`` was to be set from the synthesized count, but hold, tree
       and repair buffers add 3,000 to 7,000 cells.
     - medium
     - ``N_ENGINES`` is set from the placed count of the first placement with
       scan flops, and checked after the clock tree and hold repair.
     - Placement run 004 and routed runs 007 and 008 (cell counts in the
       runs table)
   * - R10
     - Grants A, B and C were sent, but A's transmitter stayed silent. Burst B
       took grant A, with A's length and identifiers, burst C took grant B,
       and nothing realigned them. A grant that arrived just after its burst
       was dropped, or a reset that flushed grants of bursts still to come,
       caused the same slip.
     - high
     - The descriptor and ``s_axis_tuser`` carry a 4-bit burst number. A
       marked burst removes grants with earlier numbers and takes the equal
       one, or is dropped and leaves later grants in place. A grant at or
       before the last marked burst's number is removed as stale.
     - Bench run ``grants`` (silent transmitter, stale grants)
   * - R11
     - With the divider held by the joint reset, ``cfg_rst_n`` falling 50 ps
       after a cfg_clk edge sent a 50 ps pulse on ``cfg_clk_out`` to the hub.
       Using the synchronized resets instead, the cfg synchronizer needed
       cfg_clk to release while cfg_clk was held, and the register port
       stayed dead.
     - high
     - The joint reset is synchronized into dsp_clk by free-running flops,
       and its rising edge clears the divider once through its D input. The
       divider never stops.
     - Bench runs ``resets`` (resets alone and together at minimum
       length) and ``dsp_reset``
   * - R12
     - The cfg synchronizer's output fell just before a cfg_clk edge and
       reached the register flops inside their setup window. Bit 6 of ``H``
       cleared while bit 7 and the enable kept their values, and the idle dsp
       side loaded ``H = 0`` with the block enabled.
     - high
     - Each synchronizer is followed by two plain flops, and functional logic
       resets synchronously from the last one, so assertion is also clocked.
     - Bench run ``cfg_reset``; crossing check at sign-off
   * - R13
     - At ``H = 32`` results can come 60 ns apart, and software needs several
       reads for one result. It read burst 7's identifiers, burst 8's result
       arrived, and the next read returned burst 8's frequency.
     - medium
     - A read of ``RESULT_INFO`` copies the whole result into a snapshot that
       the other result registers return. Newer results replace unread ones
       and ``RESULT_OVERWRITE`` counts them.
     - Bench run ``results``

Release 1.2 plan
----------------

The plan for release 1.2 (spare cells, a metal-programmable revision, a
rehearsed metal-only ECO, the ports hold class, the drop at the bumps) was
read once against the requirements, the project at release 1.1 and the
sign-off command's documentation, for steps that conflict with each other,
with sign-off, with scan or with timing. The plan carries every fix below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The rehearsal ran outside ``make signoff`` under a configuration of
       its own name, while the ECO belongs inside ``make signoff`` and
       ``lock`` wants the locked limits of the configuration's name. A
       rehearsal that could not route would have left the release
       undecided.
     - high
     - The rehearsal is the ``eco`` variant of ``masbate_cfo``, which
       includes the same locked limits, and ``make signoff`` runs it after
       the base's sign-off. After three well-founded failed attempts it
       would stay open in its own configuration and the release would say
       that the base is not shown ECO-ready.
     - The variant's sign-off with ``frozen`` judged: passed on a test base
       built from run 022 with six added clusters (29 checks, ``record``
       open for want of a row); on the release base, not yet run
   * - E2
     - Spares, revision cells, grid and port fixes change the views and the
       main figures, so a first clean build fails ``rebuilt`` and
       ``record``.
     - high
     - A candidate build to the views and ``signoff run --record``, with its
       views and record committed, and then the unbroken clean build that
       must reproduce them.
     - ``rebuilt`` and ``record`` in the release build; not yet run
   * - E3
     - Sign-off takes the kit's M8 and M9 resistances and feeds each source
       as a point, so one point per bump reads far higher than the flow's
       1.80% estimate, and the strap-fed figure is lost once sources are
       set.
     - high
     - Each bump feeds every strap of its net under its footprint, at the
       M8 to M9 crossings. The grid would be strengthened early if it
       missed 3%. The strap-fed figure comes from ``--only ir`` on the same
       database without sources (``-D feed=straps``).
     - Sign-off ``ir`` with the bump sources on run 022's final database:
       1.43% and 1.70%; strap-fed 0.29% and 0.39%. The 1.80% estimate turned
       out to be strap-fed too (Masbate-CFO integration, Supplies)
   * - E4
     - The port budgets count from the register nearest the mean of all the
       clock's registers, not from the mean of the port registers that the
       tree script centred on. An earlier port leaf moves the hold need onto
       the port registers' fan-out hops, so the ports class can fall while
       the total does not.
     - high
     - The West capture registers are placed against the dsp mean, 20 ps
       ahead of it at SS, on a branch of their own. Both the ports class (at
       most 220) and the total (at most 1,000 hold cells) are judged, and
       the port offsets at SS and FF are stated against the 47.1 ps bound.
     - Hold classes and sign-off ``clocks`` of the candidate run; not yet
       run
   * - E5
     - Plain spare flops would break the rule that every functional flop has
       a scan twin once a fix uses one, and spare scan flops with SE tied
       would break the reason for the shift D-pin false path.
     - high
     - Spare flops are the kit's scan flop with SE on ``scan_en`` and D and
       SI tied, left off the chains by name (``spare_*``); a fix that uses
       one threads it into its chain in metal.
     - The stitching's exclusion (``flow/stitch.tcl``) and the scan shift
       simulation of the stitched netlist (no spare on a chain, every chain
       flushed); the scan-select proof is per kit cell and unchanged. On the
       release netlist, not yet run
