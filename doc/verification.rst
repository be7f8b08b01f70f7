Atsugi-FMC verification
=======================

The top-level testbench ``atsugi_fmc_tb`` drives ``atsugi_fmc`` from its pins only and checks
every output against *Atsugi-FMC interface*. It was written from that document and from the
codec arithmetic in its section *Codec*, not from the RTL. It instantiates the design once, as
``dut``, overrides no parameter, reads no internal signal and writes no file.

Testbench
---------

The testbench consists of two files:

* ``tb/atsugi_fmc_model.sv`` holds the package ``atsugi_fmc_model_pkg``. Its class
  ``codec_model`` is our own model of the codec: input framing, mixing, rate loop, quantizer,
  bit planes, the cut to the budget, tile assembly into beats, offsets, bursts and index entries.
* ``tb/atsugi_fmc_tb.sv`` holds the clocks, resets, activation source, AXI slave, register
  master and the checks.

``clk`` takes its period from ``+period_ns``. ``reg_clk`` runs at 10 ns with its first edge at
3.3 ns, so its edges walk across the core clock. Inputs are driven and outputs sampled on the
falling edge of their own clock. One process per clock domain does all of that domain's work,
so the handshake seen at a rising edge is known exactly.

The model is fed with every beat that the design accepts. A finished tile pushes its expected
AW bursts, W beats, index entry and tile number into queues, and each handshake on the AXI port
is compared with the head of the queue. A commit reaches the model at the next tile boundary. A
tile counts as old when its first beat was taken before the commit request, or when it was in
progress then. A tile waiting at the pins that the design cannot admit (not configured yet, or
the block full with writes stalled) counts as new. Commits in the runs are placed so that no
other case arises: the request goes out within the first 12 beats of a tile, or with the source
paused at a tile boundary. The close race at the end of ``commit_traffic`` is the exception.
There the source waits at a tile boundary and presents the first beat 1 to 16 cycles after the
request, too early for the commit to have finished. A first beat taken at its first try is held
back from the model until the pins decide. If ``act_ready`` falls inside the tile, the tile waits
in the input buffer and is new. If all 64 beats are taken, it was admitted and is old. A commit
acknowledged before either fails the run.

The register master serves one access at a time from a single process and keeps the four-phase
handshake of *Atsugi-FMC interface*, section *Register port*. Reads are compared with what the
testbench knows at the request and at the acknowledge: exact values for shadows, ``COMMIT`` and
unlisted addresses, and a range for counters that traffic can move during the access.

Checks
------

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``act_ready``
     - Low in reset and until an accepted commit. No tile admitted under a new configuration
       before the old tiles have left the block. Admission within two tiles plus the
       ``seq_credit`` count, and below 256 unreleased index entries. At most two beats taken
       while a short tile is padded.
   * - ``m_axi_aw*``
     - Address and length of every burst, format (bits 3:0 and 7:4 zero), held while
       ``m_axi_awready`` is low, at most 16 bursts outstanding.
   * - ``m_axi_w*``
     - Data, strobe and ``m_axi_wlast`` of every beat, held while ``m_axi_wready`` is low, never
       ahead of the address of its burst.
   * - ``m_axi_bready``
     - Low in reset and at the first edge after release, high from the fourth edge on.
   * - ``seq_tile_done``, ``seq_tile_id``
     - One pulse per tile, in order, within 8 cycles of the last write response, with the tile
       number modulo 256.
   * - ``seq_credit``
     - Never more pulses than tiles admitted since reset, and equal counts once the block is
       idle.
   * - ``reg_ack``, ``reg_rdata``
     - Rises only on a request, held until the request falls, falls within 40 ``reg_clk``
       cycles after it, low in register reset, never from a core that has been in reset for
       more than 40 ns. Read data of every checked register, held while ``reg_ack`` is high
       (the master keeps ``reg_req`` up for one or two extra cycles in a quarter of the
       accesses).
   * - Registers
     - Shadows, ``STATUS`` bits 0 to 4 (``block empty`` when the block is idle and when a tile
       is certainly inside it), ``AXI_ERRORS``, ``TILE_COUNT``, ``INDEX_RELEASE`` and
       ``INDEX`` entries.

Every control output is also checked for unknown values once reset has acted, which matters
in the four-state simulator only.

No output is judged before a reset has acted. Gate-level runs start the netlist and the
testbench's own variables from random values, so the flags and edge counters that decide this,
the cycle counter, the watchdog limit and both clocks take their first values in their
declarations. The clocks start low, so no edge can come at time zero before the testbench has
set itself up.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Finding or rule
   * - ``+test=workload``
     - 72 full-scale tiles at the 32-word budget, source always valid, AXI always ready, write
       response after 20 cycles. Every plane word is compared. Prints the figures below and
       checks the AXI rate over the first 16 tiles as well.
     - R1, R4
   * - ``+test=cases``
     - The 17 generated cases in ``tests/cases`` in turn, with a commit between them. The model
       is first run on each case and compared with its vectors, then the design is compared with
       both, beat by beat, with 10% source bubbles and 85% ready.
     - R3, budgets 1 to 32, step index 0 and 31, zero and full-scale tiles, 4 KiB split
   * - ``+test=layer_end``
     - Tiles of 113 words (one slice with zero weights), a pause of 400 cycles, then a new base
       address just below 2^40 so that addresses wrap, then a budget of 16. Last, one tap per
       output with weights 16 to 19 and inputs of 56 to 128 in magnitude, committed at step
       indices 0, 3 and 6, so that levels fall on both sides of the clamp at 127.
     - R2, *Codec*
   * - ``+test=commit_traffic``
     - Only slice 2 has weights at first, so its streams are 32 words against 17 in the other
       slices, and its FIFO fills first while writes are stalled. Admission must wait for its tile
       buffers. New weights, budget and base are then committed with tiles in the block and the
       next tile waiting at the pins. Then a commit inside a tile under random traffic, and a
       repeated commit at full rate. Last, 16 commits whose request leads the first beat of a
       tile by 1 to 16 core cycles, so that first beats are taken in the cycle that admission
       closes and wait in the input buffer. The run prints how many did (on the RTL 2 held, 8
       admitted before the close and 6 waiting at the pins).
     - R6, S1, *Commit*
   * - ``+test=reg_resets``
     - ``reg_rst_n`` in each ``reg_clk`` cycle of writes and reads with traffic running.
       ``rst_n`` at each even core cycle of a transfer (0 to 78). An access in the first cycle
       after each reset. A commit refused until all 36 registers are written again.
       ``reg_rst_n`` during a commit, then a read that must return its own data after the
       commit.
     - R5, S3, S5, *Reset behaviour*
   * - ``+test=core_reset_traffic``
     - ``rst_n`` in mid-burst and at beat 30 of a tile, twice each, then a new configuration
       and a clean layer.
     - R7
   * - ``+test=framing``
     - ``act_last`` on beats 0, 10, 31 and 62, and missing on beat 63 with 1 or 5 dropped beats
       after it, with and without bubbles. ``STATUS.framing_error`` set and cleared.
     - R7, S6, *Activation input*
   * - ``+test=backpressure +seed=3``
     - Random AW and W ready, write responses after 1 to 60 cycles, 5 to 30% error responses,
       source bubbles. A phase with responses after 300 to 400 cycles reaches 16 outstanding
       bursts. A base of ``0x12345F90`` splits bursts at 4 KiB. ``AXI_ERRORS`` counted and
       cleared.
     - S2, *AXI4 write master*
   * - ``+test=index_release``
     - Admission stops at 256 unreleased entries and resumes after ``INDEX_RELEASE``. Entries
       read at walking-one and walking-zero addresses. A release past the written entries is
       clamped. Releases racing index writes. A commit releases all.
     - S4, *Ordering on shared resources*
   * - ``+test=min_resets +seed=4``
     - Both resets at their minimum length (16 ``clk`` and 4 ``reg_clk`` cycles) from a random
       start, together with a random skew, and alone. Both together at each odd core cycle of
       a write (1 to 75). Control outputs at their reset values.
     - R8
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Ten phases of random configuration, traffic, backpressure, error responses, register
       reads, releases and commits inside tiles or between them.
     - All

Each run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the number of errors. A watchdog
stops a run at about twice the cycles that it needs.

Figures
-------

The workload prints three figures, each measured from the first to the last beat on its
interface:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Result
   * - ``act_bytes_per_cycle``
     - 32 bytes per accepted input beat, over the cycles from the first to the last beat
     - 32.000
   * - ``axi_bytes_per_cycle``
     - Set strobe bits of every W beat, over the same span on the W channel
     - 16.000
   * - ``cycles``
     - Core cycles of the whole run (printed by every run)
     - 9,822

The run fails below 31.9 and 15.9 bytes per cycle, the specification's floors for the two figures.
The block must take one beat and write one beat in every cycle at the largest budget, so the AXI
floor also applies over the first 16 tiles alone (1,024 beats, measured from the first W beat).
Over the whole run a slow start would be hidden: a merge that begins a tile before all four
streams are in the FIFOs leaves gaps in the first tiles and still measures 15.96 over 72 tiles,
but 15.8 over the first 16.

Running
-------

The sign-off bench check builds the testbench with Verilator (``--binary --timing``) and runs it
from the project root once for each entry, with ``+period_ns`` last. By hand, with the design
files of ``designs/atsugi_fmc.json`` in their order (``DESIGN_FILES`` below), the macro models in
``rtl/models`` and the standard cell models of the PDK::

   cells=$(for f in $FLOW_HOME/platforms/asap7/verilog/stdcell/*RVT_TT*.v; do echo -v $f; done)
   verilator --binary --timing -j 4 --top-module atsugi_fmc_tb -Mdir build/bench/obj \
       $cells rtl/models/*.sv $DESIGN_FILES tb/atsugi_fmc_model.sv tb/atsugi_fmc_tb.sv
   build/bench/obj/Vatsugi_fmc_tb +test=random +seed=1 +period_ns=0.9375

``+selfcheck`` flips bit 0 of the first expected W beat and of the first register read. It is
used by hand only. Every one of the 12 runs was seen to fail with it, on the first W beat or on
the first register read, whichever came first.

Results
-------

All 12 runs pass against the RTL in Verilator and in the four-state simulator. ``min_resets``
also passes from random flop values (``+verilator+rand+reset+2`` and the four-state
simulator's random two-state start). Times are single-thread Verilator runs on the build
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Seconds
   * - ``workload``
     - 9,822
     - 1.1
   * - ``cases``
     - 63,798
     - 6.3
   * - ``layer_end``
     - 14,864
     - 1.5
   * - ``commit_traffic``
     - 21,165
     - 2.6
   * - ``reg_resets``
     - 31,687
     - 3.1
   * - ``core_reset_traffic``
     - 27,167
     - 2.7
   * - ``framing``
     - 6,069
     - 0.6
   * - ``backpressure``
     - 18,447
     - 1.7
   * - ``index_release``
     - 27,892
     - 2.7
   * - ``min_resets``
     - 22,615
     - 2.1
   * - ``random`` (seed 1)
     - 14,481
     - 1.5
   * - ``random`` (seed 2)
     - 26,410
     - 2.6

The sign-off bench check gives 14.4 s of simulation for the 12 runs, with two runs at a time. The model agrees with the vectors of all 17 cases. Other
seeds of ``random``, ``backpressure``, ``min_resets`` and the directed runs also pass.

Eight faults were put into copies of the RTL by hand to see that the checks bite. Seven were
caught: a missing release clamp (``index_release``), ``seq_credit`` stuck low (every run), a
strobe stuck at ``16'hFFFF`` (``cases``, ``commit_traffic``, ``layer_end``), no split at 4 KiB
(nine runs), a long tile not dropped (``cases``, ``framing``), a register request started while
the core is busy (``reg_resets``) and ``reg_ack`` falling while ``reg_req`` is high (every run).
``AXI_ERRORS`` saturating at 65,534 survived, as noted below. A ninth fault, the read pointer of
the input buffer stuck at zero, fails ``commit_traffic`` in the close race (first wrong W beat at
cycle 17,649). No run filled the input buffer before the close race.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, at
each level. The slice level draws inside ``u_slice_0`` and runs the same 12 runs.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
   * - ``atsugi_fmc``
     - 26 of 30 (86.7%)
     - 20 of 20
   * - ``fmc_slice``
     - 28 of 30 (93.3%)
     - 16 of 20 (80%)

Two top-level survivors were caught by sharper runs. A merge that starts a tile before all four
streams are in its FIFOs leaves gaps on W that the whole workload averages away, so the AXI
rate is also checked over the first 16 tiles. A slice credit counter that leaves reset with one
credit too many in slice 2 overfills that slice only when its streams are longer than the
others and writes are stalled, which ``commit_traffic`` now sets up.

The survivors left change nothing at the pins that the specification fixes:

* ``slice_idle`` without the pipeline and rate-loop terms (top 2, slice 107) or without one
  ``buffer_full`` bit of the packer (top 5). The commit reads ``slice_idle`` only once
  ``STATUS.block_empty`` is high, or during the table rebuild, and in both cases no tile is in
  a slice.
* A first beat taken from the input buffer at a tile boundary without the admission check
  (top 13). Such a beat only waits there when it was accepted at the pins in the cycle that a
  commit closed admission. Admitting it under the old configuration, as the mutant does, is
  also allowed by *Commit*, because the cycle in which the commit begins is not seen at the
  pins. The input buffer is never filled in any run for the same reason.
* A tile-buffer read enable stuck high (top 17) or the corner-turn write address register
  loading every cycle (slice 91). Both change only reads and writes that no output uses.
* The clamp at level 111 instead of 127 (slice 3). Levels 112 to 127 differ only in bits 3
  to 0, and a tile with any level of 64 or more has top plane 6, so its slice stream is cut at
  32 words inside plane 4. Planes 3 to 0 of such a tile never leave the slice.
* An inverted clock on the gate of one table entry (slice 7). The entry loads the same value
  half a cycle earlier, which only timing analysis can judge.
* A table entry enabled by its index alone (slice 95), since the index reaches that entry only
  during a rebuild, and the top-plane register of the buffer not being filled loading every
  cycle (slice 105), since that buffer's tile has already started to drain and its top plane was
  taken at the start.

A second draw (``--seed 2``) at the top also passes, with 26 of 30 and 19 of 20. Its survivors
show two weak spots. The input buffer is never filled, so its read pointer stuck at zero
survives. A merge that never clears its start flag waits for whole streams only before the first
tile, and the FIFOs of a full-rate run hide the gaps that this leaves later. A check of gaps
inside a tile on W would catch it, but *Atsugi-FMC interface* only says that W can move one beat
every cycle.

Gate level
----------

The gate-level runs of the synthesized top fail from three of the four starts, always in the
first few cycles and always on an assertion inside the slice RTL (``pix_last disagrees with the
pixel count``, and in ``min_resets`` from one start ``rate loop missed its 7-cycle bound``).
These assertions are disabled by the slice reset, which comes through three flip-flops without
a reset of their own, so it is random until the core reset has passed through them. In
``min_resets`` the run starts with ``rst_n`` high and the slices run from random values until
the first reset. No check of the testbench failed in these runs.

At the slice level the runs from one start failed on ``reg_ack high in register reset`` at
13.3 ns. When a reset is low from time zero it has no falling edge, so the synchronizer takes
it only at the first clock edge and ``reg_ack`` is cleared one edge later. The testbench now
judges the outputs in reset from the second edge in that case, and from the first edge after
a reset that falls during the run, as before. With that change every run passes on the
synthesized and the final slice netlists from all four starts.

These gate-level runs were made before the slice reset pipeline and the slice reset register
were given their asynchronous clear, and have not been repeated since.

Reset from a random start
-------------------------

The testbench reads no internal signal, so the reset of the slices is checked by a harness of its
own (``make check-reset-start``, described in *Own checks*). Every register starts from a random
value and ``rst_n`` is low from time zero. Every slice's ``rst_n`` port must be low after the
first rising edge of ``clk``. From the second edge on no slice output may change, and neither
may the outputs that *Reset behaviour* holds low, nor ``seq_tile_done``, ``seq_credit`` and
``reg_ack``. Each row below is 9 starts, seeds 1 to 8 with ``reg_rst_n`` low and seed 1 with it
high. The older files were taken with ``git show 30c0876^:rtl/FILE`` and passed to
``scripts/check_reset_start`` with ``--replace``, with the simulator command of
``RESET_START_SIMULATOR`` in the tool layer.

.. list-table::
   :header-rows: 1

   * - RTL
     - Starts passed
     - Faults
   * - As committed (``make check-reset-start``)
     - 9 of 9
     - None
   * - ``atsugi_fmc.sv`` and ``fmc_slice.sv`` from before 30c0876
     - 0 of 9
     - 52 late slice resets (all four slices still out of reset after the first edge in 7
       starts), 53 slice output changes
   * - ``atsugi_fmc.sv`` alone from before 30c0876
     - 2 of 9
     - 52 late slice resets, 42 slice output changes
   * - ``fmc_slice.sv`` alone from before 30c0876
     - 0 of 9
     - 20 slice output changes, all at the third rising edge
   * - Slice reset pipeline cleared on the clock alone (``scripts/test_checks``)
     - 3 of 9
     - 24 late slice resets, 14 slice output changes

The check therefore tells the RTL after 30c0876 from the RTL before it, and each of the two
asynchronous clears is needed on its own.

Not covered
-----------

* ``AXI_ERRORS`` saturation at 65,535 and the wrap of ``TILE_COUNT`` and of the 24-bit tile
  offset need far more tiles than a run can take. A mutant that saturates one count early
  survives.
* The limit of 8 tiles between admission and address issue is not seen at the pins and is not
  checked.
* An ``INDEX`` read in the very cycle of the index write is not aimed at. Reads during traffic
  only touch entries whose tile has started on W.
* ``act_ready`` during padding is held to at most two accepted beats, which allows a two-entry
  skid buffer. The exact cycle where it falls is not checked.
* Scan ports are held at zero (``scan_en`` and ``test_mode`` low). Scan shift has its own
  simulation.
