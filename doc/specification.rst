Masbate-CFO specification
=========================

Masbate-CFO is the burst-mode blind carrier-frequency acquirer for one upstream
subcarrier of a coherent PON line terminal. It takes the equalized sample
stream, stores every granted burst in a ring of eight SRAM banks, estimates the
burst's frequency offset from its head without a preamble, and sends the whole
burst on derotated, tagged with the frequency it found. The terminal carries
eight instances per 100G-class port.

The block is one flat ASAP7 level, ``masbate_cfo``, of about 115,000 placed
standard cells (see Cell budget) and eight ``fakeram_256x128`` macros, signed off at
1.0625 GHz in a functional mode (``func``) and a scan-shift mode (``shift``).
Ports and registers are given in the interface description (Masbate-CFO
interface, all sections). This document gives the function, the arithmetic to
the bit, the schedule, the clocks and resets, and the floorplan.

Data flow
---------

Every cycle of ``dsp_clk`` can bring one 128-bit word on the West port. A word
holds four dual-polarization QPSK symbols, oldest in the low bits. Symbol
``k`` sits in bits ``[32k+31:32k]`` as XI, XQ, YI and YQ from the low byte up,
each an 8-bit two's complement number. The equalizer marks the first word of a
burst and gives it a 4-bit burst number. The MAC sends one 64-bit grant
descriptor per burst, with the same burst number, over an asynchronous FIFO.

The West port carries the output of the burst-mode equalizer, whose AGC holds
the QPSK symbols at 48 to 88 per axis around a nominal 64 (about -2.5 dB to
+2.8 dB). Below about 30 per axis the fixed shifts of the coarse estimator
round the fourth power of a noiseless symbol pair to zero, so the lower edge
keeps 4 dB from that point. At the upper edge a symbol turned by the carrier
offset reaches 124.5 on an axis and still fits the 8-bit range. Above it the
equalizer's output clips near the axes.

We process a burst as follows:

- The capture unit matches the marked word with its grant and writes the
  burst's words into the ring, one a cycle, for the length that the grant
  gives.
- The coarse estimator reads the first ``H`` words (the head) as they arrive
  and produces a frequency seed.
- ``N_ENGINES`` loop engines replay the head from the ring at the same time,
  even-numbered engines forward and odd-numbered engines backward, each with
  its own gains, and accumulate a decision-error measure.
- The selector takes the engine with the lowest error, and computes the
  frequency and the phase at the burst's first symbol.
- The derotator replays the whole burst from the ring and sends it East,
  derotated, one word a cycle.

``N_ENGINES`` is a parameter of the top (legal 2 to 6). It is set to 2, the
smallest legal count and the one nearest the size estimate (see Cell budget).
Engine ``i`` runs forward when ``i`` is even and backward when ``i`` is odd, and uses
symbol lane ``i mod 4`` of each word for both polarizations.

Burst acceptance
----------------

A marked word is one with ``s_axis_tvalid``, ``s_axis_tready`` and
``s_axis_tuser[0]`` high. Its burst number ``b`` is ``s_axis_tuser[4:1]``.
A marked word that arrives while an accepted burst is still being captured
starts a burst that is dropped by the first rule below that fails, rule 4
when rules 1 to 3 hold. The word itself stays data of the running burst.

Grant matching
~~~~~~~~~~~~~~

Burst numbers are compared modulo 16. A grant with number ``g`` is *earlier*
than ``b`` when ``(b - g) mod 16`` is 1 to 7, *equal* when it is 0, and
*later* when it is 8 to 15.

At every marked word (except while the dsp domain is in reset) the capture
unit looks at the grants waiting at the FIFO head, up to four, in order:

- earlier grants at the head are removed and counted in ``GRANT_DISCARD``;
- the first grant that is equal is the burst's own grant and is removed;
- the search stops at the first later grant, which stays for a later burst.

A burst with no equal grant is dropped and counted in ``DROP_NO_GRANT``.
Grants can only be removed one per cycle, so removal finishes in the cycles
after the marked word. While no burst is being matched, the capture unit also
removes any head grant that is equal to or earlier than the last marked
burst's number, and counts it in ``GRANT_DISCARD``. That clears a grant that
arrived after its burst had already been dropped. After a dsp reset there is no
last burst number, and no grant is removed until the first marked word.

A marked word taken on the first dsp edge after a grant's mac_clk edge never
sees that grant, one taken on the third or later always does, and one on the
second does unless the synchronizer takes the pointer an edge late. A burst
that does not see its grant is dropped for want of a grant, and the grant is
removed later as stale.

Drop rules
~~~~~~~~~~

A marked burst is accepted when all of the following hold, checked in this
order. The first rule that fails names the counter:

1. The dsp side is enabled and no settings change is waiting
   (``DROP_IDLE``).
2. Its own grant was found (``DROP_NO_GRANT``).
3. The grant's length is at least ``H`` (``DROP_SHORT``).
4. The burst starts at least ``H + 32`` cycles, with the ``H`` of the
   previous accepted burst, after that burst's start, and after that burst's
   last word (``DROP_SPACING``).

Grant matching is done for every marked word, so a dropped burst still
consumes its own grant. A dropped burst writes nothing, gives no result and
sends nothing East.

Capture
~~~~~~~

An accepted burst of length ``L`` (grant bits ``[15:0]``) occupies exactly
``L`` consecutive cycles from its marked word. Word ``k`` is the West word of
cycle ``t_s + k``. When ``s_axis_tvalid`` is low in such a cycle, word ``k``
is zero and ``MISSING_WORDS`` counts it. Words outside accepted bursts are not
written. ``s_axis_tready`` is high whenever the dsp domain is out of reset.

Ring and schedule
-----------------

The ring is eight single-port banks of 256 words, 2,048 words in all,
addressed by the cycle at the macro pins. A burst word whose write reaches the
pins in dsp cycle ``w`` is written at ring address ``w mod 2048``, which is
bank ``w[2:0]`` and row ``w[10:3]``. With ``d_w = 2`` registers between the
West port and the pins, word ``k`` of a burst that started at ``t_s`` is
written in pin cycle ``w_k = w_0 + k`` with ``w_0 = t_s + 2``.

Three read streams follow the write at fixed offsets from ``w_0``:

.. list-table::
   :header-rows: 1

   * - stream
     - reads
     - pin cycle
     - bank used in pin cycle ``c``
   * - F (forward replay)
     - head word ``k``, ``0 <= k < H``
     - ``w_0 + H + 26 + k``
     - ``c - 2``
   * - B (backward replay)
     - head word ``H - 1 - k``
     - ``w_0 + H + 26 + k``
     - of the other parity than ``c``
   * - D (derotator)
     - burst word ``k``, ``0 <= k < L``
     - ``w_0 + 2H + 44 + k``
     - ``c - 4``
   * - W (write)
     - burst word ``k``
     - ``w_0 + k``
     - ``c``

``H`` is a multiple of 8, so ``H + 26`` is 2 modulo 8 and ``2H + 44`` is 4
modulo 8. The banks of W, F and D in one pin cycle are therefore ``c``,
``c - 2`` and ``c - 4``. For B, ``bank + c = 2 w_0 + 2H + 25`` is odd, so B
always uses a bank of the other parity. This holds across bursts because every
offset is tied to the write cycle of word 0, and only one B stream runs at a
time because bursts start at least ``H + 32`` cycles apart. Each bank thus
takes at most one access a cycle without arbitration. D trails W by
``2H + 44`` words, at most 1,068, well inside the 2,048-word ring.

Latency table
~~~~~~~~~~~~~

Cycles are counted from ``t_s``, the rising edge of ``dsp_clk`` at which the
marked word is accepted. ``H`` ranges from 32 to 512 in steps of 8.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - head word ``k`` in the capture register
     - ``k + 1``
   * - coarse seed valid (26 cycles after the last head word is registered)
     - ``H + 26``
   * - F and B address for head word ``k`` at the pins
     - ``H + 28 + k``
   * - head word at the engine inputs (read latency 3)
     - ``H + 31 + k``
   * - every engine's result valid (10 cycles after its last word)
     - ``2H + 40``
   * - selection valid (5 cycles later)
     - ``2H + 45``
   * - D address for burst word ``k`` at the pins
     - ``2H + 46 + k``
   * - burst word ``k`` at the derotator input
     - ``2H + 49 + k``
   * - derotated word ``k`` valid on the East port
     - ``2H + 56 + k``

The loop engines take the seed with their first head word at ``H + 31``, so
the seed is ready 5 cycles early. The first derotated word leaves the East
port exactly ``2H + 56`` cycles after the burst start, 8 cycles inside the bound of ``2H + 64``
(1,088 cycles at ``H = 512``). The result registers take the selection at
``2H + 45``. The next burst's selection comes at least ``H + 32`` cycles
later, long after the derotator has taken the current one.

The ring holds burst samples only. Throughput is one word a cycle in and out
for any spacing of at least ``H + 32`` cycles between burst starts.

Settings and idle
~~~~~~~~~~~~~~~~~

The dsp side keeps a working copy of the enable and the head length. It
copies the register values when it is *idle*: no burst is being captured and
the last accepted burst has sent its last derotated word. While the copy
differs from the registers, ``STATUS.change_pending`` is set, and marked
bursts are dropped (``DROP_IDLE``). A change with bursts in flight would move
the fixed offsets above, so it must wait. A cfg reset alone returns the
registers to their defaults, which reach the working copy the same way.
After a dsp reset the copy holds the registers from the first cycle that
``s_axis_tready`` is high.

The gains of engine ``i`` are taken from ``GAIN_i`` as it stands one dsp
cycle after the burst start, so a write taken by edge ``t_s + 1`` applies to
that burst, and they hold for that burst.

Arithmetic
----------

All numbers are two's complement unless said otherwise. ``>>>`` is an
arithmetic shift right (rounding toward minus infinity). ``sat_n(v)`` clamps
``v`` to ``[-2^(n-1), 2^(n-1) - 1]``. Phases and frequencies are fractions of a
turn: a phase is a 24-bit unsigned number in units of 2^-24 turn, and a
frequency is a 24-bit signed number in units of 2^-24 turn per symbol. Both
wrap modulo 2^24.

Sine and cosine
~~~~~~~~~~~~~~~

A table of 257 entries holds ``T[j] = floor(511 cos(2 pi j / 1024) + 0.5)``
for ``j = 0 .. 256`` (``T[0] = 511``, ``T[256] = 0``). For a phase ``p``, let
``n = p[23:14]``, ``q = n[9:8]`` and ``a = n[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine ``c``
     - sine ``s``
   * - 0
     - ``T[a]``
     - ``T[256 - a]``
   * - 1
     - ``-T[256 - a]``
     - ``T[a]``
   * - 2
     - ``-T[a]``
     - ``-T[256 - a]``
   * - 3
     - ``T[256 - a]``
     - ``-T[a]``

``c`` and ``s`` are 10-bit signed numbers.

Derotation of one symbol
~~~~~~~~~~~~~~~~~~~~~~~~

A symbol ``(I, Q)`` derotated by phase ``p`` is

- ``a = (I c + Q s + 256) >>> 9``
- ``b = (Q c - I s + 256) >>> 9``

with ``c`` and ``s`` from the table at ``p``. This multiplies by
``exp(-j 2 pi p)``. The loop engines use ``a`` and ``b`` as they are (at most
181 in magnitude, 10-bit signed). The derotator sends ``sat_8(a)`` and
``sat_8(b)``.

Coarse estimator
~~~~~~~~~~~~~~~~

For each head word, each polarization ``P`` (X or Y) and each symbol pair
``(0, 1)`` and ``(2, 3)``, with ``u`` the later symbol and ``v`` the earlier:

1. Lag-one product, 17-bit: ``pr = uI vI + uQ vQ``, ``pi = uQ vI - uI vQ``.
2. First square: ``qr = sat_18((pr^2 - pi^2 + 2^13) >>> 14)``,
   ``qi = sat_18((2 pr pi + 2^13) >>> 14)``.
3. Second square: ``rr = sat_18((qr^2 - qi^2 + 2^15) >>> 16)``,
   ``ri = sat_18((2 qr qi + 2^15) >>> 16)``.

The four ``(rr, ri)`` of a word are added, and the sums accumulated over the
``H`` head words into ``Ar`` and ``Ai`` (30-bit, which cannot overflow). A
missing word is zero and adds nothing.

The angle of ``(Ar, Ai)`` is found by CORDIC vectoring with 32-bit ``x`` and
``y`` and a 24-bit angle ``z`` that wraps (one turn is 2^24):

- Start: if ``Ar < 0``, ``x = -Ar``, ``y = -Ai``, ``z = 2^23``; otherwise
  ``x = Ar``, ``y = Ai``, ``z = 0``.
- For ``i = 0 .. 17``: if ``y >= 0``, ``x' = x + (y >>> i)``,
  ``y' = y - (x >>> i)``, ``z' = z + t_i``; otherwise ``x' = x - (y >>> i)``,
  ``y' = y + (x >>> i)``, ``z' = z - t_i``. All right-hand sides use the old
  values.
- ``t_i = floor(atan(2^-i) / (2 pi) * 2^24 + 0.5)``.

The seed is ``f_c = z >>> 2``, read as a 24-bit signed frequency. The fourth
power removes the QPSK data and multiplies the per-symbol rotation by four, so
the seed covers plus and minus one eighth of a turn per symbol.

We measured the seed's accuracy over the West amplitude range with the
bit-exact model. The bursts were made as the case generator makes them (QPSK
at amplitude ``A`` per axis with Gaussian noise of standard deviation
``2 + A/25`` per component), 16 bursts at each of 11 frequencies from -0.12
to +0.12 turn per symbol. The seed error in turn per symbol is:

.. list-table::
   :header-rows: 1

   * - amplitude per axis
     - ``H = 32``, RMS
     - ``H = 32``, worst
     - ``H = 512``, RMS
     - ``H = 512``, worst
   * - 48 (lower edge)
     - 1.2e-3
     - 2.8e-3
     - 3.1e-4
     - 9.9e-4
   * - 64 (nominal)
     - 9.6e-4
     - 3.6e-3
     - 2.7e-4
     - 7.8e-4
   * - 88 (upper edge)
     - 9.8e-4
     - 2.7e-3
     - 2.3e-4
     - 6.2e-4

At 56, 72 and 80 per axis the figures lie within those of the table. Below
the range the error grows (6.2e-3 worst at 32 per axis and ``H = 32``), and
from 24 per axis down the seed carries no information, since every
fourth-power term rounds to zero. Above the range clipping raises it (3.6e-3
worst at 112 per axis and ``H = 512``). The model's self-test holds the worst
error at both edges below 4e-3 for ``H = 32`` and below 1.5e-3 for
``H = 512``.

Loop engine
~~~~~~~~~~~

Engine ``i`` has lane ``l = i mod 4``, direction forward for even ``i``,
gains ``kp`` and ``ki`` (8-bit unsigned, from ``GAIN_i``) and the seed
``f_c``. Its step ``n = 0 .. H - 1`` uses head word ``w = n`` forward, or
``w = H - 1 - n`` backward, and the symbols ``x = (XI_l, XQ_l)`` and
``y = (YI_l, YQ_l)`` of that word.

- Start: ``phi[0] = 0``; ``f[0] = f_c`` forward, ``-f_c`` backward.
- Derotate ``x`` and ``y`` by ``phi[n]`` to ``(ax, bx)`` and ``(ay, by)``.
- Phase error, with ``sgn(v) = +1`` for ``v >= 0`` and ``-1`` otherwise:
  ``ex = sgn(ax) bx - sgn(bx) ax``, likewise ``ey``, and ``e[n] = ex + ey``.
- Error measure ``m[n] = |ex| + |ey|``.
- Loop update, with ``u[n] = e[n - 7]`` for ``7 <= n <= H + 6`` and 0
  otherwise:

  - ``phi[n+1] = phi[n] + 4 f[n] + 16 kp u[n]`` (mod 2^24)
  - ``f[n+1] = f[n] + ki u[n]`` (mod 2^24)

- Results: ``f_out = f[H + 7]``, ``phi_out = phi[H - 1]`` and
  ``E = m[0] + ... + m[H - 1]`` (20-bit unsigned, no overflow).

The error of step ``m`` is formed from ``phi[m]`` and first changes
``phi[m + 8]``, so the loop from the NCO phase register to the next NCO update
is 8 cycles, inside the limit of 10. The phase register closes on itself
through one adder in one cycle. A backward engine runs the same loop on
reversed time, so its ``f`` tracks the negative of the burst's frequency.

Selector
~~~~~~~~

The engine with the lowest ``E`` wins; on a tie the lowest index wins. With
its lane ``l``:

- Forward winner: ``f_sel = f_out`` and
  ``phi_0 = phi_out - (4 (H - 1) + l) f_sel`` (mod 2^24).
- Backward winner: ``f_sel = -f_out`` (mod 2^24) and
  ``phi_0 = phi_out - l f_sel`` (mod 2^24).

``phi_0`` is the phase of symbol 0 of word 0. The result record is
``f_sel``, ``phi_0``, ``E`` of the winner, the winner's index, and the grant
descriptor.

Derotator
~~~~~~~~~

Symbol ``k`` of burst word ``w`` is derotated by
``phi_0 + (4w + k) f_sel`` (mod 2^24), both polarizations alike, and each
component is saturated to 8 bits. The East word keeps the West layout.
``m_axis_tuser[23:0]`` carries ``f_sel`` on every word of the burst,
``m_axis_tuser[24]`` marks word 0 and ``m_axis_tlast`` marks word ``L - 1``.

Default gains
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - engines
     - ``kp``
     - ``ki``
   * - 0, 1
     - 32
     - 8
   * - 2, 3
     - 64
     - 16
   * - 4, 5
     - 16
     - 4

With a per-axis symbol amplitude of 64, ``e`` is about 256 times the phase
error in radians summed over both polarizations, so ``kp = 32`` is a
proportional gain of about 0.05 per word. The 8-cycle loop delay limits the
integral gain to about a quarter of ``kp`` in these units: in the model, bursts
of 256 words at offsets up to 0.09 turn per symbol settle to within 4e-5 turn
per symbol at ``kp = 32, ki = 8`` and ``kp = 64, ki = 16``, while
``kp = 48, ki = 24`` oscillates and ends up to 6e-3 turn per symbol off.

Units
-----

Every unit is clocked by ``dsp_clk`` unless said otherwise, and takes a
synchronous active-high reset ``rst`` from its domain's reset pipeline. The
fixed latencies below are part of the specification, because the schedule
depends on them.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - fixed latency
   * - ``cfo_capture``
     - West input register, grant matching, drop rules, burst tracking,
       ring write requests
     - West to pins 2 cycles (``d_w``)
   * - ``cfo_grant_fifo``
     - 4-entry asynchronous FIFO from mac_clk to dsp_clk, Gray pointers,
       all four entries visible to the read side
     -
   * - ``cfo_ring``
     - eight ``cfo_sram`` banks, per-bank address and control registers,
       the F, B and D read networks
     - pins to stream output 3 cycles
   * - ``cfo_sequencer``
     - per-burst schedule of F, B and D, engine and derotator starts,
       idle tracking, settings copy
     -
   * - ``cfo_coarse``
     - lag-one products, fourth power, accumulation, CORDIC
     - last head word in to seed valid 26 cycles
   * - ``cfo_loop_engine``
     - one engine as above; parameters ``LANE`` and ``BACKWARD``
     - last word in to result valid 10 cycles
   * - ``cfo_selector``
     - lowest error, ``f_sel`` and ``phi_0``
     - 5 cycles
   * - ``cfo_derotator``
     - four phases a word, eight complex multiplies, rounding, saturation
     - word in to word out 6 cycles
   * - ``cfo_regs``
     - AXI4-Lite register file, cfg_clk
     -
   * - ``cfo_clocks``
     - clock muxes, divider, forwarded ``cfg_clk_out``
     -
   * - ``cfo_reset_sync``
     - asynchronous-assert synchronizer and two-stage reset pipeline
     -
   * - ``cfo_sync``, ``cfo_clock_gate``, ``cfo_clock_mux``,
       ``cfo_sram``
     - wrappers around kit cells and the SRAM macro
     -

The East port registers add one cycle after the derotator, which gives the
``2H + 56`` of the latency table.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
   * - ``dsp_clk``
     - port, chip PLL
     - 941.176 ps (1.0625 GHz)
   * - ``cfg_clk``
     - divide by two of the muxed dsp clock, on the block
     - 1,882.353 ps
   * - ``mac_clk``
     - port, PON MAC, asynchronous
     - 2,560 ps (390.625 MHz)
   * - ``scan_clk``
     - port, tester, shift only
     - 10 ns
   * - ``cfg_clk_out``
     - output port, forwarded ``cfg_clk``
     - 1,882.353 ps

Each functional clock passes a clock mux that selects ``scan_clk`` when
``test_mode`` is 1, so in ``shift`` all three trees carry ``scan_clk``. The
divider register is clocked from the dsp trunk right after its mux, as an
early tap outside the balanced sinks. As a balanced leaf it would reach about
300 ps, and with its clock-to-output (71 ps), the cfg mux (39 ps) and a
two-level cfg tree (85 ps) cfg_clk would reach about 495 ps, past its 420 ps
insertion target. From the early tap the cfg leaves land about 50 ps after
the mean dsp leaf (48 ps in run 013) and inside that target (see Clock
trees).

cfg_clk and dsp_clk are one synchronous pair, timed both ways. A cfg-domain
level that lasts one cfg cycle lasts two dsp cycles, so dsp-side logic takes
cfg requests on an edge, once. mac_clk is asynchronous to both: only the
grant FIFO and the reset synchronizers cross it.

The divider never stops. The joint reset (``dsp_rst_n`` and ``cfg_rst_n``
both low) is synchronized into dsp_clk by two free-running flops. Its release
clears the divider once, through the divider's D input, so cfg_clk keeps a
known phase to dsp_clk after power-on and never carries a short pulse. We
number the dsp_clk rising edges from the release. Edge 1 is the first at which
``dsp_rst_n`` or ``cfg_rst_n`` is sampled high after both were sampled low
(after power-on, the first edge at which all resets are seen released). The
synchronizer's output rises after edge 2 and the divider is cleared on edge 3.
cfg_clk (and ``cfg_clk_out``) is therefore low after edge 3 and first rises in
its fixed phase on edge 4, then on every even-numbered edge. On edges 1 and 2
it still toggles in its old phase. A dsp or cfg reset alone leaves cfg_clk
running in its phase, so the register port keeps running through a dsp reset
alone.

Clock trees
~~~~~~~~~~~

The trees are built after placement and scan stitching, with SLVT buffers
(BUFx4, BUFx8, BUFx12f) in clusters of at most 20 sinks within 30 um, and
clock wires estimated on M5 (19 ohm/um against the kit's default of 51). The
clock muxes, the clock gates (sized up to ICGx4) and the divider with its
inverter and buffer take the SLVT flavour as well, because everything on the
way to a leaf adds to the insertion delay.

- The divider is built as a dsp leaf and then moved to the trunk, the net
  right after the dsp clock mux, through a buffer of its own placed a third
  of the way from the mux toward the divider. The buffer gives the divider a
  sharp clock edge, and its place keeps both the trunk's added wire and the
  buffer's own wire short. The cfg leaves then land about 50 ps after the
  mean dsp leaf (48 ps in run 013), inside the cfg insertion target.
- Port budgets count from the register nearest the mean arrival over all
  of the clock's registers. At FF the 5% derates put about 25 ps between
  that reference's early edge and a capture register's late one, more than
  the West input paths take from pin to register. The leaves that clock
  mostly West capture registers therefore hang on a branch buffer of their
  own, placed beside the driver of its tap net, with the tap chosen to put
  those registers 20 ps (SS) ahead of the dsp mean. The other port
  registers stay within 15 ps of their own mean, as before: one more than
  15 ps from it, with those of its leaf, gets a leaf buffer of its own.
- The dsp spare flops of the clusters are left out of the tree builder and
  join the built tree on the nearest leaf of the free-running dsp tree
  within 20 um, or else on the nearest dsp leaf, which may lie behind a
  clock gate. As sinks of the builder they formed leaves of their own in the
  channels and along the edges, up to 45 ps behind the mean.
- Tree buffers that legalization pushed off the macro row, far from the
  leaves they drive, are moved back to the middle of their loads.
- A leaf of the ungated dsp tree whose registers trail the domain's mean by
  more than 25 ps takes its input from a nearby tree net that is earlier by
  the excess. Leaves behind a clock gate keep their branch.
- Each SRAM's clock pin is driven by a buffer of its own at the pin, hung on
  a tree net above the registers that drive the SRAM's inputs. The tap is
  chosen so that the SRAM is clocked about 70 ps (SS) ahead of those
  registers, about 40 ps at FF. That covers most of the macro's 50 ps hold on
  its 138 inputs without hold buffers and gives the read networks the same
  time back.

In ``shift`` the cfg mux takes ``scan_clk`` from the port, without the
divider's path, so the cfg leaves would come out ahead of the scan
reference register and every AXI4-Lite output would need hold buffers
against it. Clock buffers on the mux's scan input, added at the shift hold
repair until the AXI4-Lite registers lead the reference by at most 10 ps at
FF, bring them level. They are on no functional clock path.

Clock gates (``cfo_clock_gate``, the kit's ICG) stop the coarse estimator,
each loop engine and the derotator while they have no burst. Their test
enable is ``scan_en``. A gate's clock pin sits near the root of the tree, so
its enable must settle about 250 ps earlier than a register's data. The
coarse gate therefore opens on every marked word, before the accept decision,
and on every head word. The extra cycles change nothing, because the
estimator's control runs on its own delay lines.

Resets
------

Each reset input (active low, asynchronous assertion) has a two-flop
synchronizer in its domain, followed by two plain flops. Functional flops
use the last stage synchronously, so assertion reaches them on a clock edge
and every one of them has a scan twin. The synchronizers and the divider are
kept off the scan chains.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - minimum length
   * - ``dsp_rst_n``
     - aborts bursts in flight without TLAST; clears the schedule, engines,
       derotator, counters and results; ``s_axis_tready`` and
       ``m_axis_tvalid`` low; flushes the grant FIFO on both sides; the
       registers keep their values and reads of dsp-side status return reset
       values
     - 12 mac_clk cycles (30.72 ns)
   * - ``cfg_rst_n``
     - registers to their defaults (block disabled, ``H = 128``, default
       gains); counters, results and the snapshot are kept; bursts in flight
       finish with their own settings, and the dsp side takes the defaults
       once idle; the register port accepts nothing
     - 12 cfg_clk cycles (22.59 ns)
   * - ``mac_rst_n``
     - flushes the grant FIFO on both sides; ``mac_grant_ready`` low until
       both sides are out of reset
     - 12 mac_clk cycles (30.72 ns)

The minimum lengths cover the synchronizer and pipeline (four cycles of the
domain's clock), the crossing of the flush request to the other FIFO side
(four mac cycles) and margin. A reset shorter than this is outside the
specification. Power-on asserts all three resets together.

The divider has no reset, so cfg_clk has no defined edge during the power-on
reset, and the cfg registers take their reset only after the joint release.
Counting edges as in Clocks, the AXI4-Lite ready outputs are low from edge 4
(cfg_clk's first rise), provided that the master holds its valid outputs low.
``s_axil_bvalid`` and ``s_axil_rvalid`` are low from edge 8 (cfg_clk's third
rise), when the reset pipeline reaches the register file. Before these edges
the five outputs are undefined.

A port accepts transfers only when the logic behind it is out of reset.
The synchronizer and the two plain flops take four edges of the domain's
clock, so ``s_axis_tready`` rises no earlier than the 4th and no later than
the 6th dsp edge after ``dsp_rst_n`` rises, the AXI4-Lite ready signals no
later than the 6th cfg edge after ``cfg_rst_n`` rises, and
``mac_grant_ready`` no earlier than the 4th and no later than the 8th mac
edge after the later of ``mac_rst_n`` and ``dsp_rst_n`` rises. A transfer presented in the first cycle that a ready is
high is taken.

On assertion, ``s_axis_tready`` is low from the 2nd dsp edge after
``dsp_rst_n`` falls and ``m_axis_tvalid`` from the 3rd, so one East word can
still leave in the first cycle in which ``s_axis_tready`` is low.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - dsp_clk, cfg_clk, mac_clk
   * - ``shift``
     - 1
     - 1
     - scan_clk on all three trees

Sixteen scan chains (``scan_in[15:0]`` to ``scan_out[15:0]``) are stitched by
placement after scan replacement, balanced within one flop, with a lockup
latch wherever a chain passes from one clock tree to another. The RTL carries
the scan ports with the outputs tied low.

The flow orders the scan flops by domain (mac, then cfg, then dsp), and
within a domain by columns one sixteenth of the core wide, taken alternately
up and down, then cuts the order into sixteen chains of equal length (493
or 494 flops in run 013).
The stitch stage puts the flops of one clock tree together within a chain,
the free-running tree first and then each gated tree. Only the chains at a
domain boundary pass from one domain to another, so the design has two
lockup latches (``scan_lockup_*``, inserted as DLLx1, which the repair may
size up). Each is clocked by the launching flop's clock and is open while
that clock is low, so the next tree captures the bit half a cycle later
whatever the skew between the trees.

Once the clock trees are built, each chain keeps its flops but takes them
again, between its ends and lockup latches, leaf by leaf: the leaf with the
latest mean clock arrival first, and within a leaf the nearest flop next.
A hop between two leaves then mostly captures no later than it launches,
and needs no hold buffer for skew. The leaf that clocks a lockup latch
comes last in the stretch before it. In run 022 the chains as stitched
changed leaf in 4,131 hops, of which 2,073 captured later than they
launched; once ordered, 565 and 116, with 24,817 um of hops against
31,591 um. Every scan input and output has a buffer at the port. The reset
synchronizers and the divider have no scan twin and stay off the chains.

In ``func`` no scan flop takes SI, because ``scan_en`` is 0. The functional
constraints bound every path to an SI pin to one dsp cycle with no hold
check, since the kit's scan flops keep their SI checks whatever SE holds.
This false hold path lies inside one clock where a chain stays in one domain.
tests/prove_scan_select.sh proves it from the kit's Liberty function of
every scan flop of the kit: two flops with one D and SE at 0 and different SI never part
(temporal induction in Yosys), and with SE at 1 they do, which the check's
fault case shows.
``shift`` times the chains.

In ``shift`` no scan flop takes D, because ``scan_en`` is 1 and every SE pin
is driven from the ``scan_en`` port. The shift constraints make every path to
a scan flop's D pin a false path, since the kit's scan flops keep their D
checks whatever SE holds and the three trees, all clocked by ``scan_clk`` in
this mode, would otherwise get hold cells for a capture that never happens.
``tests/prove_scan_select.sh --pin D`` proves it for every scan flop of the
kit (SDFH and SDFL, each flavour): two flops with one SI and SE at 1 and
different D never part, and with SE at 0 they do, which its fault case
shows. ``shift`` keeps its checks at the SI pins, the lockup latches, the
clock gates' enables, the plain flops (reset synchronizers and divider), the
SRAM pins and the ports; ``func`` times the D paths.

``scan_en`` reaches about 7,800 SE pins. It is built as a tree of its own at
stitching: the port buffer, repeaters every 60 um to the root, then levels
clustered by placement, with leaves of at most 24 SE pins within 30 um. The
slew target is 100 ps at SS on placement parasitics, against the 320 ps
limit of the SE pin, because run 008's routed slew on that net reached 3.2
times the placement estimate. The tree's nets are kept out of later repairs.

Spare flops are the kit's scan flop, like every other flop, so that a fix
that uses one keeps the rule that every flop has a scan twin. Each has SE on
the ``scan_en`` tree and D and SI tied low, and the stitching leaves every
instance named ``spare_*`` off the chains. A later fix that uses a spare flop
threads it into its chain in metal, between two neighbours of its domain.
The shift constraints' reason for the false paths to D pins then still
holds, since every scan flop's SE, spares included, comes from ``scan_en``.

Metal revision
--------------

``ID`` reads 0x43464F01: the block identifier 0x43464F in bits 31:8 and the
metal revision in bits 7:0, 0x01 in this release. Each revision bit comes from
a pair of kit tie cells, one tie-high and one tie-low, instantiated in the RTL
(``cfo_revision``) so that synthesis keeps both. The placement stage puts
each pair side by side on the row nearest its load and fixes it there, kept
from repair. A later revision sets a bit by moving its pin wire from one cell
of the pair to the other, with no change below the first metal.

Floorplan
---------

The outline is fixed: core 240.030 x 184.680 um and die 244.350 x 189.000 um
(46,182 um2), as chip integration holds it. It was sized at the RTL freeze for
54% utilization, counted as standard cells, taps and macros over the core
area, with an aspect ratio of about 1.3 (wider than tall). Utilization at the
floorplan is now a measured figure: 56.84% with the coarse estimator's later
split (run 010). The plan's figures are below. The frozen RTL,
scan-inserted at two engines (12,545.5 um2 of cells and 148.1 um2 of taps),
gives a core of 240.030 x 184.680 um (44,329 um2, aspect 1.300) at 53.98%,
and with a margin of 2.16 um a die of 244.350 x 189.000 um (46,182 um2), as
floorplanned in runs 007 and 008. The channels between the macro pairs are
26.57 um wide.

- Macros: eight ``fakeram_256x128`` of 16.72 x 84 um (11,236 um2 in all),
  with all pins on one vertical M4 edge, so they cannot be turned a quarter.
- Cells: planned at about 7,000 um2, giving a core area of
  (7,000 + 11,236) / 0.54 = 33,770 um2, or about 210 x 161 um at 1.3:1.
- The eight SRAMs stand in one row along the south edge, as four pairs whose
  pin edges face a shared channel. Pairs stand back to back, so the channel
  width is (core width - 8 x 16.72) / 4, about 19 um at 210 um. The end macros
  sit flush with the west and east core edges, since rows narrower than
  14 um beside a macro get no taps. The channels hold the per-bank registers.
- A strip just north of the row holds the three read networks and the
  write-data fanout. The coarse estimator sits at the north-west beside
  capture, the loop engines around the centre, and the derotator at the
  north-east beside the East port.
- Keep-out: 24 x 24 um, centred in x, its lower edge 20 um above the top of
  the macro row (84 + 20 = 104 um above the core's south edge). No cells and
  no routing on M1 to M4 inside it. It holds the chip's thermal and process
  monitor at the DSP hot spot, among the loop engines.
- Pins: West stream on the west edge, East stream on the east edge, grants,
  AXI4-Lite, clocks and resets on the north edge, scan pins at the mouths of
  the south channels. Signals route on M2 to M7, since M1 carries the cell
  pins and rails. The supply grid may use M8 and M9.

RTL freeze
----------

The RTL is frozen at commit fdef650, the last change that a report called
for (the coarse clock gate's enable, from the first clock-tree run). From here
on an RTL change needs a reason from a report, a review finding or a failing
test, and the runs records name it. Coverage runs in CI from the freeze on.

One change has been made since, for a report. The sign-off run of run 008
missed setup at SS by 82.3 ps on 102 endpoints. The worst path ran from the
capture register (``u_capture.word[90]``) into the coarse estimator's first
stage (``u_coarse.fourth_power[3].high_difference[7]``). It held 876 ps of
logic, 93% of the period, across the length of the block and between two
branches of the dsp tree that were 106 ps apart. The CORDIC's paired
iterations 8 to 15 also missed by up to 10.5 ps. The coarse estimator now
takes the word into a register of its own, forms the four symbol products in
one stage and the lag-one product with its part sums in the next, and gives
every CORDIC iteration a stage.
Its latency grows from 20 to 26 cycles, which the seed deadline above
absorbs, so no other latency moves. The arithmetic is unchanged, and the model
with it.

Cell budget
-----------

The first synthesis (Yosys, area mapping to the LVT library) gave these
counts per unit. Each unit was synthesized alone.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - synthesized cells
   * - ``cfo_coarse``
     - 11,000
     - 43,500
   * - ``cfo_derotator``
     - 12,000
     - 17,500
   * - ``cfo_loop_engine``, each
     - 5,000
     - 6,300
   * - ``cfo_selector`` (4 engines)
     - 400
     - 2,000
   * - ``cfo_ring``
     - 4,500
     - 3,500
   * - capture, FIFO, sequencer, status, registers
     - 3,000
     - 5,500

The first placement with scan flops held 115,750 cells at
``N_ENGINES = 4``. Every engine removed takes about 6,500 placed cells away,
and ``N_ENGINES = 2`` is the smallest legal count. The requirements' figure of
about 50,000 placed cells was an estimate made before the arithmetic was
written. The coarse estimator is four times its plan, because its two
squarings of 17-bit and 18-bit operands on four lanes dominate, and the
derotator's eight complex multiplies are half again their plan.

The planned size is therefore the one that two engines give. Since the
coarse estimator was split for timing, synthesis gives 108,658 cells
(13,811 um2 with scan flops), and layout about 115,000 placed cells without
taps and fill. The size limit counts synthesized cells against a plan of
100,000. Synthesis maps the logic for the clock: once the coarse estimator's
first stage no longer set the longest path, more of the other units' paths
were mapped for delay, and the count rose by about 12,000 cells over the
trial netlist's 96,954. The function is neither cut nor padded to meet a
size.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - frequency, both modes, SS 0.63 V 100 C with 5% OCV, hold also at FF
     - 1.0625 GHz (941.176 ps)
   * - setup and hold uncertainty
     - 28 ps and 10 ps
   * - hold-fix cell area
     - at most 10% of standard-cell area
   * - clock skew per domain
     - 80 ps
   * - insertion delay
     - 350 ps (dsp_clk, mac_clk), 420 ps (cfg_clk)
   * - SLVT share of cells
     - at most 25%
   * - static IR drop per rail, 3.5 mW per SRAM
     - 3%
   * - NCO phase to next NCO update
     - at most 10 cycles (8 by design)
   * - first derotated word after burst start
     - at most 2H + 64 cycles (2H + 56 by design)
   * - throughput
     - one word a cycle in and out
