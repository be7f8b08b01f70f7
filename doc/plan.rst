Atsugi-FMC plan
===============

Atsugi-FMC compresses INT8 feature maps on their way from the NPU to LPDDR5X. It takes one
256-bit beat per cycle at 1.0667 GHz (one pixel of 32 channels), splits it into four 64-bit
lanes of 8 channels and hands each lane to one of four identical slices. Each slice mixes,
quantizes and bit-plane packs its 8x8-pixel tile. The top merges the four packed streams in tile
order onto a 128-bit AXI4 write master and logs the offset and length of each tile in an index
table. Weights, budget and base address are written through a request/acknowledge register
port on a slower clock.

What is seen at the ports and registers, including the codec arithmetic, is defined in
*Atsugi-FMC interface*. This note covers how the block is built: the pipeline, the memories,
clocks, resets and test, the partitions, the floorplan and the budgets that the constraints and
the layout work to.

Names
-----

These names are fixed because the sign-off limits use them.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level and its sign-off configuration
     - ``atsugi_fmc``
   * - Slice partition, hardened once and placed four times
     - ``fmc_slice``, instances ``u_slice_0`` to ``u_slice_3`` from west to east
   * - Revision B of the top (north strip ceded)
     - ``atsugi_fmc_revb``
   * - Core clock, 0.9375 ns
     - ``clk``
   * - Register-port clock, 10 ns, asynchronous to ``clk``
     - ``reg_clk``
   * - Resets, active low
     - ``rst_n`` (core), ``reg_rst_n`` (register port)
   * - Timing modes
     - ``func``, ``shift``
   * - Size parameter of ``fmc_slice``
     - ``GROUPS``, 2, the only value that elaborates

Throughput
----------

The clock is set by the memory side. At the largest budget (32 words of 64 bits per slice tile,
half of the raw 512 bytes) each slice emits at most 32 words per 64-cycle tile. The four slices
together give 4 x 256 bytes every 64 cycles, which is 16 bytes per cycle and one AXI beat per
cycle, the rate of one x16 LPDDR5X-8533 channel. On the input side the block takes 32 bytes per
cycle, which needs both mixing groups in every slice (4 bytes per cycle per group).

The sustained workload run of the testbench measures both rates. It must report at least 31.9
bytes per cycle at the activation input and at least 15.9 bytes per cycle on the AXI write
channel.

Slice
-----

A slice takes one 64-bit pixel (8 channels) per cycle and does not stall inside a tile. It
receives a tile only when it holds a free tile buffer, and it sends a packed word only against a
credit from the top, so no ready signal crosses the slice boundary. Both directions use credits
because the round trip along the strip is several cycles long. Every slice port is registered
inside the slice, and the top registers its side as well. The slice ports are listed in
*Atsugi-FMC interface*, section "Slice ports".

Pipeline
~~~~~~~~

The table follows pixel ``p`` of a tile. Cycle 0 is the cycle in which the pixel sits in the
slice input register. The cycle numbers are the planned ones and may shift by a stage when the
RTL is timed, within the bounds given below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Input
     - ``pix_valid``, ``pix_data`` and ``pix_last`` registered at the boundary.
   * - 1
     - Mix 1
     - Eight partial-product table reads per output, one per bit position of the inputs.
   * - 2
     - Mix 2
     - Adder tree over the shifted table outputs.
   * - 3
     - Mix 3
     - Final add, with the bit-7 term subtracted. Eight 18-bit coefficients registered.
   * - 4 to 9
     - Row delay
     - Six registers of 8 x 18 bits, so the next row waits for its step.
   * - 10
     - Quantize 1
     - Magnitude times the mantissa of the row's step.
   * - 11
     - Quantize 2
     - Rounding, shift, clamp to 127, sign-magnitude code byte.
   * - 12
     - Corner turn
     - Code bytes collected in the row register. After column 7 the row moves to the
       second row register.
   * - 13 to 20
     - Plane write
     - Eight plane words of the row written to the tile buffer, one per cycle.

The rate loop runs beside the row delay, described below. The drain of a tile starts when its
last plane word is written, from the other tile buffer than the one being filled.

Mixing array
~~~~~~~~~~~~

Each of the two groups applies one per-layer 4x4 INT8 matrix to four channels and gives
four signed coefficients of 18 bits per cycle. Because the weights change only at a commit, we
use the precomputed partial-product method of "Self Configuring Binary Multipliers for LUT
addressable FPGAs" (section 2):

* Each output has a table of 16 entries of 10 bits. Entry ``a`` holds the sum of the weights
  selected by the four bits of ``a``.
* Bit ``b`` of the four inputs addresses the table, for each of the 8 bit positions.
* The table outputs are shifted by ``b`` and summed. The bit-7 term is subtracted because the
  inputs are two's complement.

A slice holds 8 tables (1,280 bits of flops). They are rebuilt serially in 16 cycles when the
top sends the rebuild command after a commit, one entry per cycle from the new weight rows. The
result is the same integer as the direct dot product, which the reference model computes.

If the first synthesis shows direct multipliers to be smaller or faster at this clock, we record
that here and change the array. A slice always has both groups, because every slice computes
``y[4g + i]`` for both groups and the input rate needs them. ``GROUPS`` other than 2 stops
elaboration, since a one-group slice would drop channels 4 to 7.

Rate loop
~~~~~~~~~

The rate loop watches the coefficients at the mixing output. While a row passes, it keeps the
largest ``bitlen`` of the row's 64 coefficients, which does not depend on the step. At the row
end it resolves the row's cost with the step that the row is quantized with, adds it to the
running count of the tile and compares the count with the row's share of the budget. The step
index then moves up or down by one or stays, clamped to 0 to 31. The formula is given exactly in
*Atsugi-FMC interface*, section "Codec". It is an estimate of the packed size, not the size.

The loop must close within the row delay. With the last coefficient of row ``r`` in the Mix 3
register in cycle ``m``, the first coefficient of row ``r + 1`` reaches the quantizer in cycle
``m + 7``. The planned schedule:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - ``m``
     - ``bitlen`` of each coefficient, row maximum ``L_r`` updated
   * - ``m + 1``
     - ``planes_r`` and ``cost_r`` from ``L_r`` and ``k_r``
   * - ``m + 2``
     - Running count ``C_r`` updated, ``8 * C_r`` and ``B * (r + 1)`` formed
   * - ``m + 3``
     - Compare
   * - ``m + 4``
     - Step index update (one cycle)
   * - ``m + 6``
     - Quantizer step register loaded as the first pixel of row ``r + 1`` enters

The quantizer keeps its own copy of the step, loaded at the row start, because the last pixel
of row ``r`` is still being quantized with ``k_r`` after the loop has decided ``k_(r+1)``. The
loop has about two cycles of slack. It must not take more than 7 cycles, and the row delay
cannot be shorter than 6 unless the loop is shortened with it. Bubbles from the source only
widen the gap between rows.

After row 7 the count restarts for the next tile, and the step carries over. After a commit the
first row uses ``STEP_INIT``.

Quantizer
~~~~~~~~~

The quantizer is two stages. The step table is a constant table of 32 reciprocals, held as four
mantissas and an exponent (``k >> 2``), so the first stage is a 17 x 11 bit multiply and the
second stage is an add, a variable shift, a clamp to 127 and the sign. The deadzone comes from
the rounding constant of a quarter step.

Corner turn and tile buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 512-bit row register collects 8 pixels of 8 code bytes. At the last pixel of a row the whole
row moves to a second 512-bit register, which then writes the 8 plane words of the row (sign
plane and 7 magnitude planes, one bit per coefficient) into the tile buffer, one word per cycle.
The next row fills the first register meanwhile. A single register would be overwritten by row
``r + 1`` before the planes of row ``r`` were written. The top plane of the tile is gathered here
as the OR of the magnitude bits, and the eight row steps are collected for the header.

Each slice has two ``fakeregfile_128x64`` macros, one tile each, used in turn. A tile takes 64
words (8 planes of 8 rows), so the upper half of each macro is not used.

Drain
~~~~~

From the full buffer the packer emits the header word, the sign plane and then the magnitude
planes from the top plane down, as in *Atsugi-FMC interface*, section "Codec". It stops at
``N = min(17 + 8T, B)`` words. A word leaves only against a credit. The slice starts with 128
credits, one per word of its FIFO at the top. When the last word has left, the buffer is free and
the slice pulses ``tile_credit``.

Top
---

Data flow
~~~~~~~~~

Data moves from west to east along the strip above the slices:

#. Input. The ``act_*`` flops sit at the west pins. ``act_ready`` comes straight from a flop, and
   a two-entry skid buffer takes the beat in flight when it falls.
#. Framing and admission. The beat counter pads a short tile with zero pixels and drops the
   extra beats of a long one, so the slices receive only whole tiles. A tile is admitted when the
   conditions in *Atsugi-FMC interface*, section "Activation input", hold. Source bubbles inside a
   tile pass on as bubbles.
#. Broadcast. Two pipeline stages carry the bus east along the strip. Slices 0 and 1 take their
   lanes from the first stage, placed over the west half of slice 1. Slices 2 and 3 take theirs
   from the second stage, placed over the west half of slice 3. Only lanes 2 and 3 continue past
   the first stage.
#. Packed streams. Each slice's ``pk_*`` words are carried east by a registered pipeline to its
   FIFO, and ``pk_credit`` returns the space word by word.
#. Length table and addresses. The header word of each slice stream gives ``N``. When all four
   have arrived, the tile's word count, offset, bursts and index entry are computed and the write
   addresses are issued. The table holds 8 tiles, and admission stops while 8 tiles lie between
   admission and address issue.
#. Merge and align. The merge takes tile ``n`` from slices 0, 1, 2 and 3 in that order, then tile
   ``n + 1``. The aligner packs the words back to back into 16-byte beats and holds at most one
   word. A word still held at the end of a tile goes out alone with ``m_axi_wstrb`` 16'h00FF, so a
   tile never waits for the next one and the last beat of a layer is always written.
#. AXI master. Bursts of up to 16 beats, cut at tile ends and 4 KiB boundaries. A burst is
   queued for W in the cycle after its address is computed, and its beats go out from then on,
   whether or not AW has been accepted, because AXI4 lets the slave wait for WVALID before it
   raises AWREADY. A table of 16 outstanding bursts records which burst ends each tile, and
   ``seq_tile_done`` pulses when that burst's response arrives.

FIFOs
~~~~~

Each slice has a FIFO of 128 words of 64 bits built from two ``fakeregfile_64x64`` macros. Words
alternate between the two macros, so one word can be written per cycle and two can be read when
the aligner takes a whole beat. Occupancy is kept per word and one credit is returned per word.
When two words leave in one cycle, the second credit is queued and sent in a following cycle,
because ``pk_credit`` carries one word per pulse. The eight FIFO macros stand together at the
east end of the strip.

AXI timing
~~~~~~~~~~

``m_axi_awready`` and ``m_axi_wready`` drive only the load enables of the AW and W output
registers. This is the only way to send a beat every cycle behind registered outputs, and it
gives an input path from the pin through an enable tree of about 200 flops (see the budgets
below). ``m_axi_bvalid`` and ``m_axi_bresp`` land in a flop first. An error response is counted
in ``AXI_ERRORS`` and the stream goes on.

Index table
~~~~~~~~~~~

One ``fakeram7_256x32`` (single port) holds one 32-bit entry per tile. The address stage writes
the entry when the tile's addresses are computed, before its data. A register read that meets a
write waits for the next free cycle. Unreleased entries are counted, and admission stops at 256.

Register block
~~~~~~~~~~~~~~

The register port is served on ``reg_clk`` and the registers live on ``clk``. The crossing is a
four-phase level handshake:

* The register side captures the access, holds address and data stable, and raises a request
  level that crosses to ``clk`` through a two-flop synchronizer. Address and data cross as a
  qualified bus.
* The core raises a busy level when it takes the request, carries out the access, and raises an
  acknowledge level with the read data held.
* The register side raises ``reg_ack``. After ``reg_req`` falls it drops its request level, and
  the core then drops acknowledge and busy.
* The register side starts the next request only when it sees both busy and acknowledge low.

Each domain's reset is synchronized into the other. After ``reg_rst_n`` alone the register side
waits for both levels to fall, so an access that the core has started is finished there and its
acknowledge is discarded. After ``rst_n`` alone the core's levels are cleared while the register
side's request stays high, so a pending access is carried out once the core has left reset.

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

Weights, budget, step and base address are written to shadow registers and take effect only at a
commit. A commit closes admission at the next tile boundary and waits until the block is empty,
including the response of the last burst, so tiles admitted before it keep the old values for
packing, addressing and indexing alike. The top then writes the shadows to every slice on the
``cfg_*`` bus while ``slice_idle`` is high, sends the rebuild command, clears the tile number,
offset and index pointers, reopens admission and only then acknowledges. A commit is refused
while the configuration-incomplete flag is set, which ``rst_n`` sets and which clears only when
all 36 configuration registers have been written again. The steps are listed in *Atsugi-FMC
interface*, section "Commit".

Sideband
~~~~~~~~

``seq_credit`` pulses each time every slice has freed one more tile buffer. The top counts the
``tile_credit`` pulses of each slice, and the same counts gate admission.

Tile buffer turnaround
~~~~~~~~~~~~~~~~~~~~~~

With two tile buffers per slice, the buffer used by tile ``t`` must be free again, and its credit
seen by the admission logic, before the first beat of tile ``t + 2``, which is 128 cycles after
the first beat of tile ``t`` at full rate. The planned loop:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles from the first beat of tile ``t`` at the pins
   * - Pins to slice input register (input, admission, two broadcast stages)
     - 5
   * - Last plane word written (pixel 63 plus the pipeline above)
     - 88
   * - Header and 31 words drained at the largest budget, macro read latency included
     - 122
   * - ``tile_credit`` back to the admission logic (two pipeline stages from slice 3)
     - 125

About 3 cycles are left, and they cost throughput if lost. A stage added anywhere on this loop
must be paid for elsewhere on it. The workload run catches a loss because the input rate then
falls below 31.9 bytes per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``fakeregfile_128x64``
     - 2 per slice, 8 in all
     - Tile buffers, two-port, 64 of 128 words used
     - 8.36 x 33.60
   * - ``fakeregfile_64x64``
     - 8
     - Output FIFOs, two per slice, words alternating
     - 8.36 x 28.00
   * - ``fakeram7_256x32``
     - 1
     - Index table, single port
     - 8.36 x 42.00

That makes 17 macros. The ``fakeregfile`` models shipped with the kit do not match their own LEF
pins, so the project carries behavioural models with the LEF pin names, and every macro is used
through a wrapper. The macro timing views are typical-only, so figures that rest on them are
estimates.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` is the only clock of the slices. At the top the tree root is the ``clk`` pin at the
middle of the north edge, and the top tree balances to the clock-pin latency in each slice's
timing model. Macro clock pins are on the same tree as the registers. ``reg_clk`` clocks only the
register side of the register block. In ``shift`` both clocks run at 100 MHz.

Port budgets count from the mean clock arrival at the port registers, so insertion delay
cancels. The tree is kept balanced at the port registers, because the sign-off timing limits
their spread around the mean.

Resets
~~~~~~

Each domain has its own reset synchronizer behind a wrapper. It asserts at once and releases
after two edges of its own clock. All other flops use the synchronized reset synchronously,
because the kit's scan flops have no asynchronous reset. The slices receive the top's
synchronized core reset through registers on the strip.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for
``reg_rst_n``. They cover the synchronizer, the registered reset distribution into the slices and
one edge of every gated register, with margin. While a domain is in reset its ports accept
nothing. What each reset does alone is given in *Atsugi-FMC interface*, section "Reset
behaviour".

Clock gating
~~~~~~~~~~~~

Clock gating uses the kit's ICG cells behind a wrapper, one per pipeline-stage enable. The test
enable of every gate is tied to ``scan_en``. The gate enable also includes the synchronized
reset, because a register behind a gate that reset holds shut would leave reset unknown.

Scan
~~~~

The design is full scan. Each slice has 4 chains. The top stitches 8 chains at the pins, each
through two slice chains and a share of the top's own flops, balanced in length. A chain crosses
between the two clock domains only through a lockup latch. ``test_mode`` bypasses the two reset
synchronizers, so the tester controls both resets of the top directly. The slices' reset still
passes through the two ``clk`` registers of the top's slice reset stage, and these, the
synchronizers and each slice's reset register have an asynchronous reset and stay out of the
chains.

Partitioning
------------

The slice is hardened once as ``fmc_slice`` and placed four times. The top contains the input,
broadcast, FIFOs, merge, AXI master, index table, register block and sideband. Each partition is
signed off on its own against its limits, and the top is timed with the slice timing models and
then flat.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
     - Static IR drop
   * - ``fmc_slice``
     - M1 to M6
     - M1, M2 rails, M5 and M6 straps, pins on M6
     - 0.75%
   * - ``atsugi_fmc``
     - M1 to M7
     - M7 straps, M8 and M9 mesh
     - 1.75%

Floorplan
---------

These are first estimates, to be corrected from the first synthesis.

Slice
~~~~~

The cell area is estimated from 27,000 cells at about 0.137 um\ :sup:`2` each, which gives
3,700 um\ :sup:`2`. The two tile buffers add 2 x 8.36 x 33.6 = 562 um\ :sup:`2`. At 47%
utilization the core needs (3,700 + 562) / 0.47 = 9,068 um\ :sup:`2`, which we round up to a
square of about 96 x 96 um.

* Data flows west to east. The mixing array fills the west half, the rate loop, row delay and
  quantizer the middle, and the corner turn the east third.
* The two tile buffers stand on the east edge, flush with the core and stacked (67.2 um of the
  96 um), with their pins facing west into the corner turn.
* All pins are on the north edge, which faces the strip. The pixel input is over the west half,
  the packed output over the east half, configuration and scan in the middle. There are about 184
  pins on a 96 um edge.

Top
~~~

The four slices stand in one row along the south edge, with 10 um channels between them (the
limit is 12 um). The strip for the top's own logic runs along the north edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
     - Revision B
   * - Width
     - 13 + 4 x 96 + 3 x 10 + 13 = 440 um
     - 440 um
   * - Height
     - 2 + 96 + 88 = 186 um
     - 186 - 18.6 = 167.4 um
   * - Strip height
     - 88 um
     - 69.4 um
   * - Aspect ratio
     - 2.37:1
     - 2.63:1

Both revisions lie within about 5% of the required 2.5:1. Drawing revision A at 2.5:1 would
leave revision B at 2.78:1, 11% off.

The strip height is set by the aspect ratio, not by area. The top's cells (about 16,000, roughly
2,200 um\ :sup:`2`) and macros (8 x 234 + 351 = 2,224 um\ :sup:`2`) use about 11% of the strip
in revision A and about 14% in revision B.

* The input registers, skid buffer and framing sit at the west end of the strip, against the
  west pins. The register block sits in the middle, above the channel between slices 1 and 2.
* The eight FIFO macros, the index table, the length table, the merge and the AXI master sit at
  the east end, with macro pins facing the logic.
* East-west buses stay in the strip, because only M7 is free over the slices.
* Channels carry no cells other than port buffers.
* The west and east pins and every macro lie in the lower 90% of the outline (below
  y = 167.4 um), so revision B can cede the top 10% without moving them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Placement
   * - West
     - 259 (``act_*``)
     - Along the west end of the strip, y from about 100 to 165 um, about 0.25 um apart
   * - East
     - 201 (``m_axi_*``)
     - Along the east end of the strip in the same y range, about 0.32 um apart
   * - North
     - 12 (``clk``, ``rst_n``, ``seq_*``)
     - ``clk`` at the middle, the sideband beside it
   * - South
     - 97 (``reg_*``, ``reg_clk``, ``reg_rst_n``, scan and test)
     - In the 10 um channel between slices 1 and 2

The south edge is the tight one. 97 pins in a 10 um channel need a pitch of about 0.1 um, which
M5 (0.048 um pitch) gives at two tracks per pin, or more loosely split over M5 and M7. The wires
then run north through the channel to the register block, where M3, M5 and M7 offer several
hundred vertical tracks. All of these paths are on ``reg_clk`` or the 10 ns shift clock.

Power grid
~~~~~~~~~~

M8 and M9 carry a mesh over the whole die, dropping through M7 straps onto the slices' M6 pins
and onto the rails of the strip. The mesh is fed at the SoC bump pitch stated in the integration
notes. The static drop is split between the levels because their drops add: 0.75% inside each
slice and 1.75% in the top, 2.5% in all (5.25 mV and 12.25 mV at the 0.7 V typical supply).

For the analysis, the macros count as 2.0 mW per ``fakeregfile_128x64``, 1.5 mW per
``fakeregfile_64x64`` and 1.2 mW for the ``fakeram7_256x32``. That is 4.0 mW in each slice and
13.2 mW at the east end of the strip, which makes the east end the point to watch. Cell power
comes from the workload run.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates and flops, so that a logic fix found after the base layers are
made can be done in metal alone. Each slice has its own, so every slice instance has them, and
the top has its own in the strip. Revision B inherits the top's spares from revision A's
database.

Spares must make up at least 1% of a level's standard cells, and every standard cell must lie
within 40 um (Manhattan) of a group. The groups stand on a regular grid over the level's
standard-cell area, which is the bounding box of the rows that macros, their halos and hard
blockages leave free. On a grid of c columns and r rows over an area of W by H, the point
farthest from every node lies W/(2c) + H/(2r) from the nearest one. The flow takes the fewest
nodes that keep this reach within 28 um, that give at least 1.1% of the cells placed when the
spares go in, and that put no node in the north strip that revision B cedes. The 12 um left to
40 um take up nodes moved off a macro (up to 8.3 um beside the top's east macro columns),
legalization and the spread of a group. The share is 1.1% rather than 1% because the clock tree
and hold repair add up to 10% to the cells after placement.

The north strip of revision A holds only the buffers of the north ports. Three rows of groups
over the top's strip would put the upper one at 170.6 um, in that strip, and the tree would then
reach its flops there. That cost the top 2,167 hold cells in run s1, against 1,643 in 1.0 and
1,616 with two rows in run s2, so the top takes two rows of 32 groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Standard-cell area
     - 96.93 x 96.93 um
     - 437.83 x 84.51 um (the strip)
   * - Cells placed before the spares
     - 22,281
     - 19,606
   * - Spares in a group
     - 16
     - 8
   * - Least count for 1.1%
     - 16
     - 27
   * - Grid
     - 4 x 4, pitch 24.2 x 24.2 um
     - 32 x 2, pitch 13.7 x 42.3 um
   * - Reach of the grid
     - 24.2 um
     - 28.0 um
   * - Groups and spares
     - 16 groups, 256 spares
     - 64 groups, 512 spares

The reach sets the count at the top, where the strip is long and most of it is sparsely used,
and the share sets it in the slice. A group has fewer cells at the top for that reason. Both
revisions share the top's groups, and none stands in the ceded strip.

The mix comes from the logic that a fix would touch, which is control (valid, ready, credit
and last terms), enables, muxing and comparison, not the datapath. Every cell is RVT at x1,
the drive of the median cell at both levels (in the placement of run b1, 19,254 of 22,673
cells in the slice and 14,856 of 20,632 at the top are x1). AND2, OR2 and OA21 come at x2
because their smaller sizes are barred from the flow. The flops are ``SDFHx1``, the kind of
nearly all registers at both levels.

.. list-table::
   :header-rows: 1

   * - Cell
     - Slice
     - Top
     - Use in a fix
   * - ``INVx1``
     - 2
     - 1
     - Polarity of a term or an enable. The inverter is the commonest logic cell at both levels.
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 1 each
     - Decoding and qualifying control terms. Together they build any small function.
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - none
     - Enables and hold terms without an inverter
   * - ``AO21x1``
     - 1
     - 1
     - Set and clear terms of a state bit
   * - ``OA21x2``
     - 1
     - none
     - The dual of AO21 for active-low terms
   * - ``AO22x1``
     - 2
     - 1
     - A 2:1 mux with an inverter on the select. The RTL's muxes map to the AO22 to AO332 family.
   * - ``XNOR2x1``
     - 2
     - 1
     - Bit comparison of counters and indices, reduced by NAND or NOR
   * - ``SDFHx1``
     - 2
     - 2
     - A missed state bit or a pipeline stage. The top keeps two of its eight because a fix to a
       handshake or a counter usually adds state.
   * - ``TIELOx1``
     - 1
     - 1
     - Holds every gate input and flop data pin of the group low

No clock gate is kept spare, because a clock gate that a fix adds in metal would change the
tree's balance.

The spares go in after global placement and are legalized with the other cells. Gate inputs
and flop data pins hang on the group's tie cell, gate outputs are left open, and the gates, the
tie cell and its net carry ``dont_touch``. The flops are treated differently.

* A spare flop's clock pin is on the main clock from the start, so the tree builder takes it as
  a sink like any register and hangs it on a nearby leaf. A fix then connects only D and QN, no
  clock wire changes, and no leaf gains a load. A tied clock pin would have to be joined to a
  leaf in metal, which adds a load to that leaf and moves the arrival of its registers,
  including port registers, with no tree repair to follow.
* Spare flops join the scan chains like any register (SE on the scan enable, SI from the
  previous flop in placed order), so they are shift-tested from the start. A fix that uses one
  finds it already in a chain, and the chains and their lengths stay as the tester has them.
  Their QN therefore drives the next scan input, which is the only load a spare flop may have.
* Spare flops carry no ``dont_touch``, because the tree builder stops on a flop that has it.
  Repair may then size one or change its threshold voltage, as for any register. In revision B every
  register of revision A carries ``dont_touch`` as frozen logic, the spare flops included.

Budgets
-------

Timing
~~~~~~

Corner SS, 0.63 V, 100 C for setup, FF for hold. Setup uncertainty 28 ps, hold uncertainty 8 ps,
5% derate on cells and nets and 10% on macros with typical-only views. For an RVT scan flop we
plan with a clock-to-Q of about 105 ps and a setup of about 33 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - Register to register
     - (105 + L) x 1.05 + 33 + 28 <= 937.5
     - L <= 730 ps, stages cut at about 720 ps of logic and wire
   * - West input pin to first flop
     - 937.5 - 610 - 28 - 33
     - 266.5 ps, first flop within a few tens of um of its pin
   * - ``act_ready`` flop to pin
     - 937.5 - 610 - 28 - 105
     - 194.5 ps of wire and buffer after clock-to-Q
   * - AXI inputs to flop
     - 937.5 - 420 - 28 - 33
     - 456.5 ps, enough for the ready-to-enable tree
   * - AXI flop to outputs
     - 937.5 - 420 - 28 - 105
     - 384.5 ps
   * - Sideband flop to outputs
     - 937.5 - 375 - 28 - 105
     - 429.5 ps
   * - Register port
     - 10,000 - 4,000 - 28
     - 5,972 ps in each direction
   * - Scan ports (``shift``)
     - 10,000 - 4,000 - 28
     - 5,972 ps in each direction

The internal time at the AXI and sideband ports, before the flop's own delays, is 489.5 ps and
534.5 ps.

Slice ports have a flop on each side. The slice keeps its side short (a pin to its first or last
flop in about 20 um), and the top takes the larger share, because its side carries the strip
wire from a broadcast stage or to a drain pipeline register. We plan the split at about 60% of the
cycle outside the slice and 40% inside. The exact port delays are in the slice constraints.

SLVT cells are held to 28% of the cells at each level. RVT and LVT come first, and SLVT is used
only where repair needs it.

Hold at FF
~~~~~~~~~~

The typical-only macro views ask 50 ps of hold on every input. A balanced RVT flop at FF
reaches a macro input after about 55 ps, which the 5% early derate and the 8 ps hold
uncertainty leave several ps short. We budget one hold cell per macro input (about 670 at the
top and 160 per slice), and allow the macro clock tap to lead its drivers by about 20 ps where
setup into the macro allows it.

Cells
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (estimate)
     - First synthesis
   * - Mixing array (2 groups)
     - 10,500
     - 11,682
   * - Rate loop and row delay
     - 3,000
     - 2,511
   * - Quantizer
     - 4,500
     - 4,253
   * - Packer with both row registers
     - 6,500
     - 2,966
   * - Slice control and configuration
     - 2,500
     - 353
   * - **Slice total**
     - **27,000**
     - **21,149**
   * - Input, framing and broadcast
     - 4,000
     - 3,759
   * - Drain pipelines and FIFO control
     - 2,500
     - 2,256
   * - Merge and aligner
     - 3,000
     - 3,504
   * - AXI master and length table
     - 2,500
     - 2,277
   * - Register block and index
     - 2,500
     - 4,265
   * - Test
     - 1,500
     - not inserted yet
   * - **Top total**
     - **16,000**
     - **16,415**

The first synthesis (run p1 in the run table) gave 21,149 cells per slice and 16,415 at the top,
so the block is about 101,000 cells before scan and hold cells, against the 124,000 planned.
The unit figures come from the hierarchical synthesis that kept each unit apart, and the
totals from the flow's flat synthesis, so the columns do not add up exactly. The slice is
smaller than planned because the corner turn writes plane words straight from its second row
register, and the planes live in the tile buffers rather than in flip-flops. Both groups stay,
because the codec needs them, and the block's 32 bytes per cycle need both. We therefore correct the planned slice
size to about 21,000 cells and the block to about 101,000. No logic was added or removed to
approach the first estimate.

The sign-off limits hold a cell ceiling for each level at twice the estimate of the table
above (54,000 per slice and 32,000 at the top). These ceilings only bound the size check. They
are not the plan, which stays at about 21,000 cells per slice and 16,000 at the top.

Revision B
----------

Revision B cedes the top 10% of the outline height (18.6 um) along the north edge to the ISP
line buffer. The slice netlist and layout and the top's logic stay frozen. The top is
floorplanned, placed, clocked and routed again, and only buffers and hold cells change.

* West, south and east pins keep their coordinates and layers.
* North pins move down with the edge by 18.6 um, in the same order.
* The strip shrinks from 88 to 69.4 um. Every macro already lies below the new edge.
* No shape of the block lies in the ceded strip, the power mesh included.

Both revisions are signed off against the same limits.

RTL freeze
----------

The RTL is frozen at its state after the first whole sign-off run (r1). From then on an RTL
change needs a reason from a report, a review or a failing test, and its commit names that
reason. The one RTL change that r1 already calls for is an arming of the slice assertions
that a random start state cannot defeat, which the top's gate-level runs need.

Speed grade 1.2 GHz
-------------------

An SoC variant carries an x16 LPDDR5X-9600 channel (19.2 GB/s), which is 16 bytes per cycle at
1.2 GHz, as 1.0667 GHz serves LPDDR5X-8533. For it we add a speed grade of release 1.2's
function at a ``clk`` period of 0.8333 ns, in three levels beside the five released ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
   * - ``fmc_slice_1200``
     - The slice, hardened at 0.8333 ns
   * - ``atsugi_fmc_1200``
     - Revision A's outline and pins, with four instances of ``fmc_slice_1200``
   * - ``atsugi_fmc_revb_1200``
     - Revision B's outline and pins, laid out from ``atsugi_fmc_1200`` as 1.x's revision B is
       laid out from revision A

The grade changes the following:

* ``clk`` runs at 0.8333 ns in ``func``. ``reg_clk`` stays at 10 ns, and both clocks stay at
  10 ns in ``shift``.
* Memory power scales with the clock, from 2.0, 1.5 and 1.2 mW to 2.25 mW per
  ``fakeregfile_128x64``, 1.69 mW per ``fakeregfile_64x64`` and 1.35 mW for the
  ``fakeram7_256x32``. That is 4.5 mW in each slice and 14.87 mW at the east end of the strip.
* The static drop of 2.5% is shared again from 1.x's measured drops (0.41% in the slice and
  1.53% at the top). The grade allows 0.60% in the slice and 1.90% at the top, which is
  4.2 mV and 13.3 mV at 0.7 V.
* Revision B gets an outline goal of its own, 73,560 um\ :sup:`2`, because 1.x's revision B,
  which the grade keeps, is 439.992 x 167.184 = 73,559.6 um\ :sup:`2`. Revision A and the
  slice keep 1.x's goals.

Everything else is kept from 1.x:

* Function is 1.x's exactly, metal revision 1's register block included. ``STATUS[5]`` is
  present and ``REVISION`` reads 1, because it names the register map and not the speed.
* Outlines, pin coordinates and pin layers equal 1.x's in each revision, so the grade drops into
  either chip floorplan. Inside the outline, macro placement, the grid, placement density and
  the clock tree may change.
* Port budgets stay at 610 ps (``act_*``), 420 ps (``m_axi_*``), 375 ps (``seq_*``) and 4.0 ns
  (register port, and every port in ``shift``). They are the neighbours' delays, so they do not
  scale with the period.
* Uncertainty stays 28 ps for setup and 8 ps for hold. Modes, corners, layers, the cell
  ceilings and the throughput goals (in bytes per cycle) are 1.x's.
* Spares make up at least 1% of the cells, with every cell within 40 um of a group. SLVT is
  held to at most 28% of the cells at each level, and RVT and LVT go first.

Budgets at 0.8333 ns
~~~~~~~~~~~~~~~~~~~~

The rows of section Budgets, worked again with the same flop figures (clock-to-Q about 105 ps
and setup about 33 ps for an RVT scan flop), with 1.x's figure at 0.9375 ns in parentheses:

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation
     - Budget
   * - Register to register
     - (105 + L) x 1.05 + 33 + 28 <= 833.3
     - 667.3 ps before the 5% derate (771.5 ps), L <= 630 ps (730 ps)
   * - West input pin to first flop
     - 833.3 - 610 - 28 - 33
     - 162.3 ps (266.5 ps)
   * - ``act_ready`` flop to pin
     - 833.3 - 610 - 28 - 105
     - 90.3 ps of wire and buffer after clock-to-Q with RVT (194.5 ps)
   * - AXI inputs to flop
     - 833.3 - 420 - 28 - 33
     - 352.3 ps (456.5 ps)
   * - AXI flop to outputs
     - 833.3 - 420 - 28 - 105
     - 280.3 ps (384.5 ps)
   * - Sideband flop to outputs
     - 833.3 - 375 - 28 - 105
     - 325.3 ps (429.5 ps)
   * - Register port and scan ports
     - 10,000 - 4,000 - 28
     - 5,972 ps in each direction (unchanged)
   * - Slice ports, inside the slice
     - 833.3 - 560 - 28
     - 245.3 ps for the pin's own flop (349.5 ps)

Every row on ``clk`` loses the whole 104.2 ps. The slice's constraints keep 560 ps for
the top's side of each slice port (clock-to-output or setup of the strip register and the route
to the slice's north edge), which does not shrink with the period.

A stage cut at 1.x's 720 ps is 90 ps over the new bound, which faster cells and placement must
recover. From 1.x's reports we watch ``m_axi_wready`` through the merge's beat counter (+2.6 ps
at 0.9375 ns, about -100 ps here), ``act_valid`` to ``u_input.act_ready`` (+80.9 ps at 1.x's
first placement, about -23 ps), the slice's mixing adder trees and corner turn, and the rate
loop, which may use up to its bound of 7 cycles. ``act_data`` to the input flops has no logic to
remove, so placement, port buffers and clock arrival close it.

Sources of the grade
~~~~~~~~~~~~~~~~~~~~

The grade is selected at build time. ``make`` takes ``GRADE=1200`` beside ``LEVEL`` and names
the level ``LEVEL_1200``, with its own build folders, design file, settings file
``flow/LEVEL_1200.mk`` (read after 1.x's, with only what differs) and sign-off configuration.
``designs/atsugi_fmc_1200.json`` serves both revisions of the grade's top.

The functional constraints ``constraints/LEVEL_1200_func.sdc`` are written from 1.x's by
``scripts/grade_constraints``. It changes only the core clock and the bounds of one period (the
register-port crossings and the reset assertion), and it refuses a file in which the period
stands in any other line, because such a figure would be a budget.
``make check-grade-constraints`` compares the committed copies with the generator's output. The
``shift`` constraints are 1.x's.

The RTL is 1.x's, unchanged. Both grades build the slice from the files in ``rtl/``, and both
tops take metal revision 1's register block from the patch applied to a copy in the build
folder (``make eco-m1-sources``), with the testbench and reference model of metal revision 1
beside it. A hardened slice takes no parameter from the top, and no module is copied per grade.
1.x's constraints and settings are not edited. The steps that the grade adds to the flow's
scripts (faster cells on the west input paths, pins from another layout, the hold stage) act
only where the grade's settings name them.

If a path report later shows a path that cells and placement cannot close, the RTL change for
the grade comes as a patch applied to a copy, as metal revision 1 does, with the path report in
its commit.

The testbench runs 0.8333 ns as 0.834 ns. Against it, the 10.008 ns ``reg_clk`` of
``commit_traffic`` is 12 x 0.834 ns and keeps one phase for the whole run, so the grade's
design files run ``commit_traffic`` at 10.006 ns instead, as the clock sweep does.

Trial and closure
~~~~~~~~~~~~~~~~~

At placement both levels met the grade's clock with 1.x's settings (slice +72.4 ps, revision A
+46.4 ps with ideal clocks), so no unit needed new RTL. Behind the clock tree the west inputs
failed, by 52 ps. Their window between setup at SS and hold at FF is narrow, because a port
budget counts from the mean clock arrival through a reference pin and the derates fall on two
whole trees. We close it with an LVT tree at the top, SLVT cells from the west inputs to their
registers, SLVT delay cells and a scripted hold stage on the routed database. The runs, their
figures and what is still open are in the run record of the grade (``runs/g1_grade_closure.rst``).
