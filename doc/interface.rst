Masbate-CFO interface
=====================

This note gives what is seen at the ports and registers of ``masbate_cfo``,
fully enough to verify the block from outside. The function behind it is in
the specification (Masbate-CFO specification, Data flow to Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``dsp_clk``
     - in
     - 1
     -
     - N
     - main clock, 1.0625 GHz
   * - ``mac_clk``
     - in
     - 1
     -
     - N
     - MAC clock, 390.625 MHz, asynchronous
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - N
     - forwarded cfg_clk (dsp_clk divided by two); the AXI4-Lite master is
       timed against it; phase after a joint reset as in Reset sequence
   * - ``dsp_rst_n``, ``cfg_rst_n``, ``mac_rst_n``
     - in
     - 1 each
     - async
     - N
     - resets, active low, asynchronous assertion
   * - ``s_axis_tdata``
     - in
     - 128
     - dsp_clk
     - W
     - four symbols, symbol ``k`` in ``[32k+31:32k]`` as XI, XQ, YI, YQ
   * - ``s_axis_tuser``
     - in
     - 5
     - dsp_clk
     - W
     - bit 0 first word of a burst, bits 4:1 burst number
   * - ``s_axis_tvalid``
     - in
     - 1
     - dsp_clk
     - W
     - word valid
   * - ``s_axis_tready``
     - out
     - 1
     - dsp_clk
     - W
     - high whenever the dsp domain is out of reset
   * - ``m_axis_tdata``
     - out
     - 128
     - dsp_clk
     - E
     - derotated symbols, same layout
   * - ``m_axis_tuser``
     - out
     - 25
     - dsp_clk
     - E
     - bit 24 first word of a burst, bits 23:0 frequency
   * - ``m_axis_tvalid``
     - out
     - 1
     - dsp_clk
     - E
     - word valid; there is no TREADY
   * - ``m_axis_tlast``
     - out
     - 1
     - dsp_clk
     - E
     - last word of a burst
   * - ``mac_grant_data``
     - in
     - 64
     - mac_clk
     - N
     - grant descriptor
   * - ``mac_grant_valid``
     - in
     - 1
     - mac_clk
     - N
     - descriptor valid
   * - ``mac_grant_ready``
     - out
     - 1
     - mac_clk
     - N
     - FIFO has room and both FIFO sides are out of reset
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8
     - cfg_clk_out
     - N
     - byte address; bits 1:0 are ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - cfg_clk_out
     - N
     - AXI4-Lite handshakes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - cfg_clk_out
     - N
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg_clk_out
     - N
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg_clk_out
     - N
     - byte strobes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - cfg_clk_out
     - N
     - OKAY (0) or SLVERR (2)
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg_clk_out
     - N
     - read data
   * - ``scan_clk``
     - in
     - 1
     -
     - S
     - tester clock, shift only
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan_clk
     - S
     - held 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - S
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - S
     - chain outputs (tied low in the RTL)

AXI4-Lite prot signals are not carried: the block has one privilege level.

Reset sequence
--------------

The joint reset is the time in which ``dsp_rst_n`` and ``cfg_rst_n`` are
both low, as at power-on, which asserts all three resets together. We number
the ``dsp_clk`` rising edges from its release. Edge 1 is the first rising
edge at which ``dsp_rst_n`` or ``cfg_rst_n`` is sampled high after both were
sampled low. When all resets rise together, this is the first edge at which
they are all seen released. A release inside the sampling window of the
synchronizer can be seen one edge later.

.. list-table::
   :header-rows: 1

   * - edge
     - ``cfg_clk_out``
     - AXI4-Lite outputs after power-on
   * - 1 and 2
     - toggles in the phase it had before the release (undefined after
       power-on)
     - undefined
   * - 3
     - low (the divider is cleared)
     - undefined
   * - 4
     - first rise in the fixed phase, then a rise on every even-numbered
       edge
     - ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` low
   * - 8
     - third rise
     - ``s_axil_bvalid`` and ``s_axil_rvalid`` low as well

The ready outputs are low from edge 4 provided that the master holds its
valid outputs low, as AXI4-Lite requires of a master in reset. All five stay
low until the cfg logic leaves reset. A reset of ``dsp_rst_n`` or
``cfg_rst_n`` alone leaves ``cfg_clk_out`` running in its phase.

Sample streams
--------------

The West port takes a word in every cycle with ``s_axis_tvalid`` and
``s_axis_tready`` high. Bursts are time-based: an accepted burst of length
``L`` takes the West words of the ``L`` cycles from its marked word, and a
cycle without ``s_axis_tvalid`` gives a zero word. ``s_axis_tuser[4:1]`` is
read only on a marked word.

The East port sends each accepted burst as ``L`` words in consecutive cycles,
starting exactly ``2H + 56`` cycles after the burst's marked word was taken.
Every word carries the burst's frequency in ``m_axis_tuser[23:0]``. The first
has ``m_axis_tuser[24]`` set and the last has ``m_axis_tlast`` set. A dsp
reset cuts a burst short without TLAST. The next burst after it still starts
with ``m_axis_tuser[24]``, which is how carrier recovery finds the cut.
``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` are zero while
``m_axis_tvalid`` is low.

Grant descriptor
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - use
   * - 15:0
     - ``length``
     - burst length in words; a burst with ``length < H`` is dropped
   * - 19:16
     - ``burst``
     - burst number, matched with ``s_axis_tuser[4:1]``
   * - 33:20
     - ``alloc_id``
     - returned in ``RESULT_GRANT_LO`` and ``RESULT_GRANT_HI``
   * - 43:34
     - ``onu_id``
     - returned
   * - 63:44
     - ``tag``
     - returned

The FIFO holds four descriptors. ``mac_grant_ready`` is low while it is full
or while either side is in reset.

Registers
---------

All registers are 32 bits in the cfg_clk domain. Bits not named read 0 and
ignore writes. A write to a read-only register changes nothing and answers
OKAY (a write to a counter clears it). An address outside the map answers
SLVERR; a write there has no effect and a read returns 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43464F01
     - [31:8] block identifier 0x43464F, [7:0] metal revision (0x01)
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - [0] ``enable``
   * - 0x08
     - ``HEAD``
     - RW
     - 128
     - [9:0] head length ``H``; written values are made legal: below 32
       reads 32, above 512 reads 512, bits 2:0 read 0
   * - 0x0C
     - ``STATUS``
     - RO
     - see fields
     - [0] ``change_pending``, [1] ``idle``, [2] ``dsp_reset`` (the dsp
       domain is in reset), [6:4] ``N_ENGINES``, [8] active enable,
       [25:16] active ``H``
   * - 0x10
     - ``DROP_NO_GRANT``
     - RO, write clears
     - 0
     - [15:0] bursts dropped for want of a grant
   * - 0x14
     - ``DROP_SPACING``
     - RO, write clears
     - 0
     - [15:0] bursts that started less than ``H + 32`` cycles, with the
       previous accepted burst's ``H``, after that burst's start or before
       its last word
   * - 0x18
     - ``DROP_SHORT``
     - RO, write clears
     - 0
     - [15:0] bursts whose grant length was below ``H``
   * - 0x1C
     - ``DROP_IDLE``
     - RO, write clears
     - 0
     - [15:0] bursts dropped while disabled or with a change waiting
   * - 0x20
     - ``GRANT_DISCARD``
     - RO, write clears
     - 0
     - [15:0] grants removed unused by the matching or as stale (a reset's
       flush is not counted)
   * - 0x24
     - ``MISSING_WORDS``
     - RO, write clears
     - 0
     - [15:0] burst words with ``s_axis_tvalid`` low
   * - 0x28
     - ``BURSTS``
     - RO, write clears
     - 0
     - [15:0] bursts accepted
   * - 0x2C
     - ``RESULT_OVERWRITE``
     - RO, write clears
     - 0
     - [15:0] results replaced before a snapshot took them
   * - 0x40
     - ``RESULT_INFO``
     - RO, read takes a snapshot
     - 0
     - [15:0] result sequence number, [18:16] winning engine, [24]
       ``fresh``
   * - 0x44
     - ``RESULT_GRANT_LO``
     - RO, snapshot
     - 0
     - descriptor [31:0]
   * - 0x48
     - ``RESULT_GRANT_HI``
     - RO, snapshot
     - 0
     - descriptor [63:32]
   * - 0x4C
     - ``RESULT_FREQ``
     - RO, snapshot
     - 0
     - [23:0] ``f_sel``, sign-extended to 32 bits
   * - 0x50
     - ``RESULT_PHASE``
     - RO, snapshot
     - 0
     - [23:0] ``phi_0``
   * - 0x54
     - ``RESULT_ERROR``
     - RO, snapshot
     - 0
     - [19:0] winning error measure ``E``
   * - 0x80 + 4i
     - ``GAIN_i``, i = 0 to 5
     - RW
     - per engine
     - [7:0] ``kp``, [15:8] ``ki``; for ``i >= N_ENGINES`` reads 0 and
       ignores writes (OKAY)

The counters are 16-bit and stop at 0xFFFF. The counters, ``STATUS`` bits 1,
2, 8 and 25:16, and the result registers are dsp-side status: while the dsp
domain is in reset they read their reset values (``STATUS`` then reads
``dsp_reset`` = 1, ``change_pending`` = 1, ``idle`` = 0, active enable 0 and
active ``H`` 0).

``ID`` [7:0] is the metal revision, 0x01 in this release. Each of its bits is
driven by one cell of a tie-high and tie-low pair that stand side by side and
are fixed in the layout, so a later revision changes a bit by moving its pin
wire from one cell of the pair to the other, in metal and vias alone.

Results
~~~~~~~

Every accepted burst leaves one result at ``2H + 45``, which replaces the
current one. The sequence number counts results since the last dsp reset, the
first being 1, and wraps from 0xFFFF to 0. A read of ``RESULT_INFO`` returns
``fresh`` as it was before the read, copies the whole current result into a
snapshot and clears ``fresh``. ``RESULT_GRANT_LO`` to ``RESULT_ERROR``
return the snapshot, so software reads ``RESULT_INFO`` first and then the
others, and always gets one burst's fields together. ``fresh`` is set when a
result arrives. A result that arrives while ``fresh`` is still set replaces
the unread one and increments ``RESULT_OVERWRITE``.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

- A write is taken when ``s_axil_awvalid`` and ``s_axil_wvalid`` are both high
  and no write response is waiting (``s_axil_bvalid`` low):
  ``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle, and
  ``s_axil_bvalid`` follows in the next cycle and stays until
  ``s_axil_bready``.
- A read is taken when ``s_axil_arvalid`` is high and no read data is waiting
  (``s_axil_rvalid`` low): ``s_axil_arready`` is high for one cycle, and
  ``s_axil_rvalid`` follows in the next cycle and stays until
  ``s_axil_rready``.
- Byte strobes apply to RW registers byte by byte. For ``HEAD`` the strobed
  bytes are merged with the current value before it is made legal. A write to
  a counter clears it if any strobe is set. A write with no strobe set to an
  address in the map changes nothing and answers OKAY.
- From the third rising edge of ``cfg_clk_out`` after ``cfg_rst_n`` falls
  until the cfg logic leaves reset, all ready and valid outputs are low and a
  transfer in progress is abandoned. During the power-on reset they are
  undefined, because cfg_clk has no defined edge before the joint release.
  They are low from the edges given in Reset sequence. A ``RESULT_INFO`` read
  whose address was taken has taken its snapshot, even when the reset
  abandons its data.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read taken in the same cycle, same register
     - the read returns the value from before the write
   * - write and read taken in the same cycle, different registers
     - independent; order free
   * - write to a counter in the cycle it counts an event
     - the clear wins; that event is not counted
   * - read of a counter while it counts
     - returns the value before or after the event, never a mix of the two;
       no event is lost
   * - read of ``RESULT_INFO`` in the cycle a result arrives
     - the snapshot takes either the old result (``fresh`` then stays set for
       the new one) or the new one (``fresh`` cleared); the sequence number
       tells which
   * - write to ``CTRL``, ``HEAD`` or ``GAIN_i`` while a change is waiting
     - the last written values are taken at idle; nothing queues
   * - write to ``GAIN_i`` taken after edge ``t_s + 1`` of a burst (``t_s``
       takes its marked word)
     - takes effect at the next burst start
   * - write to ``CTRL`` or ``HEAD`` taken in the cycle of a marked word
     - rule 1 of that word (Masbate-CFO specification, Drop rules) uses the
       written value; a write one cycle later does not count for it
   * - read of a counter issued before its clear's write response
     - the value before or after the clear
   * - grant pushed at a mac_clk edge less than three dsp edges before its
       burst's marked word
     - seen or not as given in Masbate-CFO specification, Grant matching;
       if not seen, the burst is dropped (``DROP_NO_GRANT``) and the grant
       later removed as stale (``GRANT_DISCARD``)
   * - marked burst with no grant waiting
     - dropped (``DROP_NO_GRANT``); waiting later grants are kept
   * - marked burst whose own grant sits behind grants of earlier numbers
     - the earlier grants are removed (``GRANT_DISCARD``) and the burst takes
       its own
   * - marked word while an accepted burst is being captured
     - dropped, counted by the first rule that fails (``DROP_SPACING`` when
       rules 1 to 3 hold), and its grant consumed; the word stays data of
       the running burst
   * - marked burst dropped for spacing, length or idle
     - its own grant, if waiting, is consumed with it

Supply bumps
------------

The block takes ``VDD`` and ``VSS`` (0.7 V) on its M9 straps, 1.6 um wide on
an 8.64 um pitch for each net, which run the height of the core. We assume
that the chip's core bumps above the block are 10 um squares on a 50 um
array, centred at (25 + 50i, 25 + 50j) um from the block's origin, which
gives 20 sites over the die, all inside the core. ``VDD`` takes the sites
where i + j is even, including the one at (25, 25) um, and ``VSS`` the
others, so each rail has 10 bumps spread evenly over the block. The array is
the one that the grid was sized against (OpenROAD's bump model starts half a
pitch from the origin), and the checkerboard is the usual flip-chip
assignment, which spreads both rails evenly. The straps are closer than a
bump is wide, so every site lands on straps of both nets and the chip may
swap the assignment. Sign-off judges the static drop fed at these bumps
(limit 3% per rail); a different bump map needs its own analysis at the
chip.
