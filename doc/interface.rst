Atsugi-FMC interface
====================

Atsugi-FMC takes INT8 activation tiles from the NPU on a 256-bit stream, compresses each
8x8-pixel tile in four slices of eight channels, and writes the packed tiles to memory over a
128-bit AXI4 write master. This note gives what is seen at the ports and registers, with every
format and rule that a testbench needs. The block is ``atsugi_fmc``. The slice partition
``fmc_slice`` is hardened four times as ``u_slice_0`` to ``u_slice_3``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 0.9375 ns (1.0667 GHz). Clocks everything except the register-port side.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion. Minimum length 16 ``clk`` cycles of the
       slowest ``clk`` in use, 20 ns at 1.25 ns.
   * - ``reg_clk``
     - in
     - Register-port clock, 10 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asynchronous assertion. Minimum length 4 ``reg_clk``
       cycles of the slowest ``reg_clk`` in use, 40.04 ns at 10.01 ns.

Both clocks run during either reset. Each reset is synchronized inside the block (asserted at
once, released after two edges of its own clock). The SoC applies ``rst_n`` to the activation
source and to the AXI slave as well, so no tile or burst survives it.

Operating range
~~~~~~~~~~~~~~~

The ports and registers behave as this note describes for any phase between the two clocks,
with ``reg_clk`` at 10 ns ±0.1% (9.99 to 10.01 ns) and ``clk`` from 0.8333 to 1.25 ns. Every
cycle count in this note holds across that range. The range is functional only. Timing is closed
for each speed grade at its own ``clk`` period, and releases 1.0 to 1.2 are timed at 0.9375 ns
alone. A ``clk`` period other than 0.9375 ns is not signed off by these releases, and a faster
one needs a release closed at that period. The 1.2 GHz speed grade is timed at 0.8333 ns, with
the same ports, registers and cycle behaviour.

The reset lengths are minimums in cycles of each reset's own clock, so the lengths in time
follow the slowest clock in use. A single pulse that meets both must last 16 cycles of the
slowest ``clk`` and 4 cycles of the slowest ``reg_clk``, which over the whole range is 40.04 ns.

Activation input (west edge)
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``act_valid``
     - in
     - Beat valid.
   * - ``act_ready``
     - out
     - Beat accepted when ``act_valid`` and ``act_ready`` are high at a rising edge. Driven
       from a flip-flop.
   * - ``act_data[255:0]``
     - in
     - One pixel of 32 channels. Channel ``c`` is the signed INT8 value in bits
       ``8c+7:8c``. Lane ``k`` (bits ``64k+63:64k``, channels ``8k`` to ``8k+7``) goes to
       slice ``k``.
   * - ``act_last``
     - in
     - Marks beat 63 of a tile.

A tile is 64 beats in raster order: beat ``p`` is pixel ``(row p/8, column p mod 8)``. The
usual valid/ready rules hold. The source may hold ``act_valid`` low at any beat, and such a
bubble passes through the slices as a bubble. ``act_valid`` and the data must stay stable until
accepted.

``act_ready`` falls at the first ``clk`` edge after ``rst_n`` falls, and stays low after reset
until the first accepted commit. At the first beat of every tile it stays low until all of
these hold:

* a configuration is committed and no commit is in progress;
* every slice holds a free tile buffer (see ``seq_credit``);
* fewer than 8 admitted tiles are waiting for their index entry, which is written when the
  tile's addresses are computed, not at the AW handshake;
* fewer than 256 tiles have been admitted and not yet released (see ``INDEX_RELEASE``).

Inside an admitted tile ``act_ready`` stays high, except while a short tile is padded.

Framing. The block counts beats 0 to 63 from reset and from each commit.

* ``act_last`` on beat ``j`` below 63: beat ``j`` is taken, then the block adds ``63 - j`` zero
  pixels with ``act_ready`` low, sets ``STATUS.framing_error`` and starts the next tile at the
  next beat.
* ``act_last`` low on beat 63: the tile ends there. The following beats are taken and dropped
  up to and including the next beat with ``act_last`` high, and ``STATUS.framing_error`` is set.
  The next beat after that starts a tile. A drop under way continues across a commit.

The slices therefore receive only whole tiles of 64 pixels.

AXI4 write master (east edge)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - Write address handshake.
   * - ``m_axi_awaddr[39:0]``
     - out
     - Burst start address, 16-byte aligned (bits 3:0 are zero).
   * - ``m_axi_awlen[7:0]``
     - out
     - Beats minus one, 0 to 15 (bits 7:4 are zero).
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - Write data handshake.
   * - ``m_axi_wdata[127:0]``
     - out
     - Two 64-bit words of a tile, little-endian.
   * - ``m_axi_wstrb[15:0]``
     - out
     - ``16'hFFFF``, or ``16'h00FF`` on the last beat of a tile with an odd word count.
   * - ``m_axi_wlast``
     - out
     - Last beat of a burst.
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - Write response handshake. ``m_axi_bready`` is high whenever the core is out of reset.
   * - ``m_axi_bresp[1:0]``
     - in
     - Response. Any value other than OKAY counts in ``AXI_ERRORS``.

Signals absent from the port list take the AXI4 defaults: one ID (zero), size 16 bytes,
incrementing bursts, normal access. Every burst is in order. Neither channel waits for the
other's ready (*AMBA AXI Protocol Specification*, ARM IHI 0022, section A3.3.1, write transaction
dependencies): a burst's first beat is offered once its data is ready, before, with or after its
address, so a slave may hold ``m_axi_awready`` until it sees ``m_axi_wvalid``. A burst counts as
outstanding from the cycle after its address is computed until its response is received, and
at most 16 are outstanding. ``m_axi_awready`` and ``m_axi_wready`` are used only as load enables
of the output registers, so W can move one beat every cycle.

Sequencer sideband (north edge)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``seq_tile_done``
     - out
     - One-cycle pulse when the write response of the last burst of a tile is received. For a
       handshake at ``clk`` edge ``h``, the pulse rises at edge ``h + 2``.
   * - ``seq_tile_id[7:0]``
     - out
     - Tile number modulo 256, valid with ``seq_tile_done``.
   * - ``seq_credit``
     - out
     - One-cycle pulse each time every slice has freed one more tile buffer.

Tiles are numbered from 0 at each accepted commit, in admission order. ``seq_tile_done`` comes
in tile order. After reset the block holds two free tile buffers in each slice, so the sequencer
can count: two tiles, plus one for each ``seq_credit``.

Register port (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, held high until ``reg_ack`` is seen high.
   * - ``reg_ack``
     - out
     - Acknowledge, from a flip-flop, held high until ``reg_req`` is seen low.
   * - ``reg_write``
     - in
     - 1 for a write.
   * - ``reg_addr[9:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high.

The port is a four-phase handshake on ``reg_clk``. ``reg_write``, ``reg_addr`` and
``reg_wdata`` are stable from the rise of ``reg_req`` to the rise of ``reg_ack``. A new request
may rise only after ``reg_ack`` has fallen. Each access crosses to ``clk`` and back, so it takes
about six ``reg_clk`` cycles, and a commit takes as long as the block needs to empty.
``reg_ack`` is seen high at the fourth ``reg_clk`` edge after the edge that first sees
``reg_req`` high.

The core takes no access for 64 ``clk`` cycles after ``rst_n`` ends, so an access held over a
reset or requested soon after it is answered late. Counted from the first ``reg_clk`` edge after
the later release to the edge that sees ``reg_ack`` high, it takes up to 12, 13 and 15 ``reg_clk``
cycles at a ``clk`` of 0.8333, 0.9375 and 1.25 ns after ``rst_n`` alone or after both resets,
and up to 8 after ``reg_rst_n`` alone. A request held through the reset waits for the reset as
well.

Register map
------------

Unlisted addresses read as zero. Writes to them and to read-only registers are ignored. Bits
outside a register's fields read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x000`` to ``0x01F``
     - ``WEIGHT``
     - RW
     - Address ``8s + 4g + i``: row ``i`` of the matrix of group ``g`` in slice ``s``. Byte
       ``j`` (bits ``8j+7:8j``) is the signed weight ``W[s][g][i][j]``.
   * - ``0x020``
     - ``BUDGET``
     - RW
     - ``[4:0]`` words per slice tile minus one (budget 1 to 32 words).
   * - ``0x021``
     - ``STEP_INIT``
     - RW
     - ``[4:0]`` step index of the first row after a commit.
   * - ``0x022``
     - ``BASE_LO``
     - RW
     - ``[31:4]`` bits 31:4 of the layer base address; ``[3:0]`` read as zero.
   * - ``0x023``
     - ``BASE_HI``
     - RW
     - ``[7:0]`` bits 39:32 of the layer base address.
   * - ``0x024``
     - ``COMMIT``
     - W
     - Any write starts a commit. Reads as zero.
   * - ``0x025``
     - ``STATUS``
     - R, W1C
     - ``[0]`` configured, ``[1]`` configuration incomplete, ``[2]`` commit refused (W1C),
       ``[3]`` framing error (W1C), ``[4]`` block empty, ``[5]`` AXI error seen (W1C, from
       metal revision 1).
   * - ``0x026``
     - ``AXI_ERRORS``
     - R, W clears
     - ``[15:0]`` count of error responses, saturating. An error counted at the edge at which
       the clearing write takes effect is kept, so the count reads 1.
   * - ``0x027``
     - ``TILE_COUNT``
     - R
     - ``[15:0]`` tiles admitted since the last commit, wrapping.
   * - ``0x028``
     - ``INDEX_RELEASE``
     - RW
     - Write ``[8:0]``: release that many index entries, oldest first. Read ``[8:0]``: number
       of unreleased entries.
   * - ``0x029``
     - ``REVISION``
     - R
     - ``[7:0]`` metal revision, which is 1 (from metal revision 1). ``REVISION`` names the register map, not the speed grade, and both grades read 1.
   * - ``0x100`` to ``0x1FF``
     - ``INDEX``
     - R
     - Entry of tile ``n`` at ``0x100 + (n mod 256)``: ``[23:0]`` tile offset, ``[31:24]``
       tile length in 64-bit words.

The configuration registers (``WEIGHT``, ``BUDGET``, ``STEP_INIT``, ``BASE_LO``, ``BASE_HI``)
are shadows. They take effect only at an accepted commit. All of them reset to zero.

``STATUS.configured`` is set by an accepted commit and cleared by ``rst_n``.
``STATUS.configuration incomplete`` is set by ``rst_n`` and stays set until each of the 36
configuration registers has been written since then. ``STATUS.block empty`` is high when no
admitted tile is in the block and no burst is outstanding. It is set at edge ``h + 2`` for a
last response whose handshake is at edge ``h``. ``STATUS.framing error`` is set at edge
``a + 2`` when the beat that shows the fault (beat ``j`` with ``act_last``, or beat 63 without
it) is accepted at edge ``a``, or later when that beat waits in the input buffer.

``STATUS.AXI error seen`` is set by every error response that ``AXI_ERRORS`` counts, at the edge
at which it is counted, and also when the count is saturated at ``0xFFFF`` or is being cleared
at that edge. It is cleared by a write to ``STATUS`` with bit 5 set and by ``rst_n``. An error
counted at the edge at which that write takes effect leaves the flag set. ``AXI_ERRORS`` and its
clear do not change the flag.

``STATUS.AXI error seen`` and ``REVISION`` exist from metal revision 1. Metal revision 0
(release 1.1) reads zero in both, since ``0x029`` is an unlisted address there.

Commit
------

A write to ``COMMIT`` is acknowledged only when the commit has finished.

1. When ``STATUS.configuration incomplete`` is set, the commit is refused: nothing changes,
   ``STATUS.commit refused`` is set, and the write is acknowledged at once.
2. Otherwise admission closes at the next tile boundary. A tile whose first beat was taken is
   completed first.
3. The commit waits until the block is empty: every admitted tile has been written and the
   response of its last burst received.
4. The shadows are loaded into the slices, the partial-product tables are rebuilt, the tile
   number, the tile offset and the index pointers return to zero, and each slice's step index
   is set to ``STEP_INIT``.
5. Admission reopens, ``STATUS.configured`` is set, and the write is acknowledged.

Tiles admitted before a commit are therefore packed, addressed and indexed entirely with the
old configuration. Register writes during a commit cannot happen, because the port serves one
access at a time.

Admission closes within a window of core cycles after the ``COMMIT`` request. The request is
taken at the first rising edge of ``reg_clk`` at which ``reg_req`` is high, provided that edge
comes two or more ``reg_clk`` cycles after the edge at which ``reg_ack`` fell for the previous
access, with no ``reg_rst_n`` in between. Cycle 0 of the commit is the first rising edge of
``clk`` after that ``reg_clk`` edge, and cycle ``n`` is the ``n``-th rising edge after cycle 0.
A first beat accepted at the pins in cycle ``n`` belongs to a tile as follows:

.. list-table::
   :header-rows: 1

   * - Cycle ``n``
     - Tile
   * - 1 or earlier
     - Admitted under the old configuration
   * - 2 or 3
     - Either
   * - 4 or later
     - First tile after the commit

The request level crosses to ``clk`` through a two-flop synchronizer whose first flop takes it
in cycle 0. The sequencer starts the command in cycle 2 and closes admission in cycle 3. A first
beat is taken from the pin register one cycle after it was accepted, so a beat accepted up to
cycle 2 is admitted and one accepted in cycle 3 or 4 waits in the input buffer. From cycle 5 on
``act_ready`` stays low at the tile boundary until the commit has finished. A ``reg_clk`` edge
inside the setup or hold window of a ``clk`` edge can be taken one ``clk`` edge earlier or
later, which moves all of these cycles by one. The table allows for that, so it holds for every
phase of ``reg_clk`` against ``clk``.

A first beat accepted while a short tile is padded waits behind the padding, so it may start the
first tile after the commit even when it was accepted in cycle 1 or earlier.

Register write timing
---------------------

A register write is taken, and its cycles are counted, as a ``COMMIT`` request is. The write
takes effect at the ``clk`` edge of cycle 3, one cycle after the sequencer has started the
command. A ``reg_clk`` edge inside the setup or hold window of a ``clk`` edge moves this by one
cycle either way, so a write takes effect in cycle 2, 3 or 4. A read returns the value held at
the edge at which a write would take effect (cycle 2, 3 or 4).

A write response whose handshake (``m_axi_bvalid`` and ``m_axi_bready`` high) is at ``clk``
edge ``h`` is counted in ``AXI_ERRORS``, and sets ``STATUS.AXI error seen``, at edge ``h + 2``.
For a write to ``STATUS`` with bit 5 set and an error response at edge ``h``, counted from
cycle 0 of that write, the flag is left as follows (from metal revision 1):

.. list-table::
   :header-rows: 1

   * - Edge ``h``
     - ``STATUS.AXI error seen`` after the write
   * - -1 or earlier
     - Cleared
   * - 0 or 1
     - Either
   * - 2 or later
     - Set

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` alone
     - The core domain returns to its reset state: every tile in the block is lost, the shadows
       and active configuration are cleared, ``STATUS.configuration incomplete`` is set, and
       ``m_axi_bready`` is low. ``act_ready``, ``m_axi_awvalid`` and ``m_axi_wvalid`` fall at
       the first ``clk`` edge after ``rst_n`` falls. The ``INDEX`` entries are not cleared. A
       register request that is pending or arrives during the reset is held and carried out
       after the reset has ended, late as Register port gives (up to 15 ``reg_clk`` cycles
       from the release). No ``reg_ack`` is given for
       logic that is in reset.
   * - ``reg_rst_n`` alone
     - The register side returns to idle with ``reg_ack`` low. An access that the core has
       started is finished there, so its effect may or may not be seen, and its acknowledge
       is discarded. An acknowledge already high when ``reg_rst_n`` falls is still seen at
       the next ``reg_clk`` edge, with its read data, and that edge clears both. The next
       request is started only after that access has finished.
   * - Both
     - Both sides return to their reset state.

A register access that the core acknowledges in the same cycles as a core reset begins may be
carried out again after the reset. Every register effect other than ``COMMIT`` and
``INDEX_RELEASE`` is the same when repeated, a commit is refused after a core reset, and the
release count is cleared by the reset, so a repeat changes nothing that software can see.

Ordering on shared resources
----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Index write by the merge and ``INDEX`` read in one cycle
     - The write goes first, and the read follows in the next free cycle. A read of the entry
       being written returns the new value.
   * - ``INDEX_RELEASE`` and an index write in one cycle
     - Both take effect. The release count is clamped to the entries that have been written.
   * - Commit and traffic
     - As in Commit above. No tile is ever split between two configurations.
   * - Register access and either reset
     - As in Reset behaviour above.

Codec
-----

Everything here is exact. The reference model implements the same integer arithmetic.

Mixing. For slice ``s``, group ``g`` in 0 to 1 and output ``i`` in 0 to 3, with ``x[c]`` the
signed INT8 channel ``c`` of the slice's lane:

``y[4g + i] = sum over j of W[s][g][i][j] * x[4g + j]``

Each ``y`` is 18-bit signed, from -65,024 to 65,536. The RTL computes it from partial-product
tables, which gives the same integer.

Rate estimate. ``bitlen(m)`` is the number of bits of ``m`` (``bitlen(0) = 0``). For tile row
``r`` of a slice, with ``k_r`` the step index used for that row:

* ``L_r`` is the largest ``bitlen(|y|)`` over the row's 64 coefficients (8 pixels x 8 outputs);
* ``planes_r = min(7, max(0, L_r - 3 - (k_r >> 2)))``;
* ``cost_r = 1 + planes_r``, plus 1 for the header in row 0;
* ``C_r`` is the sum of ``cost`` over rows 0 to ``r`` of the tile;
* with budget ``B`` words, the next row's step index is ``k_r + 1`` when
  ``8 * C_r > B * (r + 1)``, ``k_r - 1`` when ``8 * C_r < B * (r + 1)``, and ``k_r``
  otherwise, clamped to 0 to 31.

The next row after row 7 is row 0 of the slice's next tile. After a commit the first row uses
``STEP_INIT``. A row's last coefficient reaches the next row's step register within 7 cycles,
and the update itself takes one cycle.

Quantizer. With ``m = |y|``, ``e = k >> 2``, ``f = k & 3``,
``MANT = (1024, 861, 724, 609)[f]`` and ``s = 13 + e``:

``level = min(127, (m * MANT + 2^(s - 2)) >> s)``

This is ``floor(m / step + 1/4)`` with ``step`` about ``8 * 2^(k/4)``, so the deadzone is
wider than round-to-nearest. The code byte is ``q = {sign, level[6:0]}``, where ``sign`` is 1
only when ``y`` is negative and ``level`` is not zero.

Bit planes. In row ``r`` the code byte of pixel column ``c`` and output ``o`` is
``q[r][c][o]``. Plane word ``P[r][b]`` has bit ``8c + o`` equal to bit ``b`` of
``q[r][c][o]``. Plane 7 is the sign plane and planes 0 to 6 are magnitude planes. The top plane
``T`` of a tile is the highest magnitude plane with any bit set, or 0 when there is none.

Packed slice tile. A slice emits, for each tile, these 64-bit words:

1. the header;
2. the sign plane, ``P[0][7]`` to ``P[7][7]``;
3. for ``b`` from ``T`` down to 0, ``P[0][b]`` to ``P[7][b]``.

The uncut length is ``17 + 8T`` words. The slice emits the first ``N = min(17 + 8T, B)`` of
them.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[39:0]``
     - Step index of row ``r`` in bits ``5r+4:5r``
   * - ``[42:40]``
     - Top plane ``T``
   * - ``[54:48]``
     - Emitted length ``N`` in words, header included
   * - others
     - Zero

Tile in memory. Tile ``n`` of a layer consists of the streams of slices 0, 1, 2 and 3, back to
back, ``W_n = N_0 + N_1 + N_2 + N_3`` words. Word ``w`` lies at byte ``8w`` from the tile's
start. The tile takes ``ceil(W_n / 2)`` beats. On the last beat of an odd ``W_n`` the upper
word is zero and ``m_axi_wstrb`` is ``16'h00FF``. With the base address ``BASE`` (bits 3:0
zero), tile ``n`` starts at ``BASE + 16 * O_n``, where ``O_0 = 0`` and
``O_(n+1) = O_n + ceil(W_n / 2)``, with ``O`` in 24 bits and the address in 40 bits, both
wrapping.

Bursts. A tile's beats are split from its start into bursts of
``min(16, beats left in the tile, beats to the next 4 KiB boundary)``. No burst spans two
tiles.

Index entry. Tile ``n`` writes ``{W_n[7:0], O_n[23:0]}`` at entry ``n mod 256`` when its
addresses are computed, before its data. Software releases entries with ``INDEX_RELEASE`` once
it has read them; an accepted commit releases them all.

Slice ports
-----------

Every slice port but ``rst_n`` is registered inside the slice. No ready signal crosses the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's core reset, active low. It clears the slice's reset register at
       once and is released on a clock edge, through the top's synchronizer.
   * - ``pix_valid``, ``pix_data[63:0]``, ``pix_last``
     - in
     - One pixel of the slice's 8 channels. ``pix_last`` marks pixel 63. Only whole tiles
       arrive, and only when the slice holds a free tile buffer.
   * - ``tile_credit``
     - out
     - One-cycle pulse for each tile buffer freed after its drain. It comes when the buffer has
       been read, 2 cycles before the tile's ``pk_last``.
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[31:0]``
     - in
     - Configuration write, only while ``slice_idle`` is high.
   * - ``pk_valid``, ``pk_data[63:0]``, ``pk_last``
     - out
     - Packed words. ``pk_last`` marks the last word of a tile.
   * - ``pk_credit``
     - in
     - One-cycle pulse for each word of FIFO space returned. The slice starts with 128.
   * - ``slice_idle``
     - out
     - High when no tile is in the slice, every word has left and no table rebuild runs.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - Scan.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - Write
   * - 0 to 7
     - Weight row: group ``cfg_addr[2]``, output ``cfg_addr[1:0]``, bytes as in ``WEIGHT``.
   * - 8
     - ``[4:0]`` budget minus one.
   * - 9
     - ``[4:0]`` step index of the next row.
   * - 10
     - Rebuild the partial-product tables (16 cycles) and restart tile framing. Pixels may
       follow once ``slice_idle`` is high again.
