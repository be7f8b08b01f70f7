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

``clk`` takes its period from ``+period_ns``, and ``reg_clk`` from ``+reg_period_ns`` (default
10 ns), held low for ``+reg_phase_ns`` (default 0) before it starts. Both half periods are
rounded to whole picoseconds, the time precision, and the testbench prints the periods that it
simulates. Every delay that it derives (reset lengths, the close-race timing, the reset and
framing windows, random reset offsets and watchdogs) follows those periods. Four runs of each
design file set ``reg_clk`` a few hundred ppm off 10 ns (10.008, 10.004, 9.992 and 9.996 ns), so
that the sign-off runs see both signs of drift. Inputs are driven and outputs sampled on the
falling edge of their own clock. One process per clock domain does all of that domain's work,
so the handshake seen at a rising edge is known exactly. A reset edge is counted only when the
reset fell before it, because an edge at the same instant races the reset in the simulator.

The model is fed with every beat that the design accepts. A finished tile pushes its expected
AW bursts, W beats, index entry and tile number into queues, and each handshake on the AXI port
is compared with the head of the queue. A commit reaches the model at the next tile boundary. A
tile counts as old when its first beat was taken before the commit request, or when it was in
progress then. A tile waiting at the pins that the design cannot admit (not configured yet, or
the block full with writes stalled) counts as new. Commits in the runs are placed so that no
other case arises: the request goes out within the first 12 beats of a tile, or with the source
paused at a tile boundary. The close race at the end of ``commit_traffic`` is the exception.
There the source waits at a tile boundary, and its first beat is accepted in a chosen cycle of the
commit, numbered as in *Atsugi-FMC interface*, section *Commit*. The testbench records the rising
edge of ``reg_clk`` that takes the ``COMMIT`` request and counts the ``clk`` edges from there. A
first beat taken at its first try is held back from the model until the pins decide. If
``act_ready`` falls inside the tile, the tile waits in the input buffer and is new. If all 64
beats are taken, it was admitted and is old. The tile is then held to the window of *Commit*. A
tile accepted in cycle 4 or later that is taken whole fails the run, and so does one accepted in
cycle 1 or earlier that is held. A commit acknowledged before the pins decide also fails the run.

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
       while a short tile is padded. A first beat accepted in cycle 4 or later of a commit is
       not admitted under the old configuration, and one accepted in cycle 1 or earlier is.
   * - ``m_axi_aw*``
     - Address and length of every burst, format (bits 3:0 and 7:4 zero), held while
       ``m_axi_awready`` is low, at most 16 bursts outstanding.
   * - ``m_axi_w*``
     - Data, strobe and ``m_axi_wlast`` of every beat, held while ``m_axi_wready`` is low. A
       beat may come before the address of its burst, and the run ``backpressure`` ends with a
       slave that holds ``m_axi_awready`` until ``m_axi_wvalid`` is seen. A response comes only
       after both the address and the burst's last beat.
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
       more than four ``reg_clk`` cycles (40 ns at 10 ns). Read data of every checked register, held while ``reg_ack`` is high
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
       repeated commit at full rate. Last, 24 commits whose first beat is accepted in cycles -2
       to 5 of the commit, each with the request edge in each third of the ``clk`` period. The
       points are taken as the phase of ``reg_clk`` offers them, and cycles are computed from
       the clock settings in whole picoseconds. The run fails where the phase repeats before
       every third has come. The run prints the outcome by
       cycle and fails unless three first beats or more were accepted before cycle 2 and three
       in cycle 4 or later. On the RTL, beats of cycles -2 to 2 are admitted, those of cycles 3
       and 4 are held and those of cycle 5 wait at the pins, three commits each.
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
       and a clean layer. The mid-burst rounds keep a budget of four words a slice or more, so
       that every tile has bursts of four beats.
     - R7
   * - ``+test=framing``
     - ``act_last`` on beats 0, 10, 31 and 62, and missing on beat 63 with 1 or 5 dropped beats
       after it, with and without bubbles. ``STATUS.framing_error`` set and cleared.
     - R7, S6, *Activation input*
   * - ``+test=backpressure +seed=3``
     - Random AW and W ready, write responses after 1 to 60 cycles, 5 to 30% error responses,
       source bubbles. A phase with responses after 300 to 400 cycles reaches 16 outstanding
       bursts. A base of ``0x12345F90`` splits bursts at 4 KiB. ``AXI_ERRORS`` counted and
       cleared. The run ends with a slave that holds ``m_axi_awready`` until it has seen
       ``m_axi_wvalid``, as AXI4 allows, at full rate and then with random ready and bubbles;
       ``+test=awready_after_w`` runs these two layers alone.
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
     - 9,968 (run r11; 9,822 before ``reg_clk`` started at phase 0)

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

All 12 runs pass against the RTL in Verilator and in the four-state simulator, both repeated
with the earlier close race of 16 commits in ``commit_traffic``, which was timed from the rise
of ``reg_req``. The race of 24 commits described above was run in Verilator only. The two
simulators draw other random numbers, so the cycle counts of the directed runs differ by less
than 1%, the ``random`` runs take other paths (28,788 and 19,438 cycles in the four-state
simulator), and its earlier close race held 3 first beats, admitted 7 and left 6 waiting at the
pins. ``min_resets`` also passes from random flop values
(``+verilator+rand+reset+2`` and the four-state simulator's random two-state start). Times are
single-thread Verilator runs on the build machine.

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
     - 25,611
     - 3.0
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

The sign-off bench check (``--only bench -j 2``, out folder ``build/signoff/verif_bench``) passes
all 12 runs with 15.4 s of simulation in all, against the 40 s that it allows. The model agrees
with the vectors of all 17 cases. Other seeds of ``random``, ``backpressure``, ``min_resets`` and
the directed runs also pass. Repeated on the tree of 64b4173 (``--only bench,coverage -j 2``, out
folder ``build/signoff/verif2_bench``) on a loaded machine, all 12 runs pass with 20.7 s of
simulation, and the runs reach 100% of the lines and 99.1% of the branches. With the close race
of 24 commits (``--only bench -j 2``, out folders ``build/signoff/mutant_bench_top`` and
``build/signoff/mutant_bench_slice``) all 12 runs pass at both levels, with 14.6 s of simulation
at the top. The ``commit_traffic`` row above is from that testbench. In both runs the close race
gives the outcome of the table above, and cycle 0 falls 0.059 to 0.923 ns after the ``reg_clk``
edge, which covers the core period.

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
each level. The slice level draws inside ``u_slice_0`` and runs the same 12 runs. The figures
below are from the RTL of f55dd87 with the close race timed from the ``COMMIT`` request::

   signoff run signoff/atsugi_fmc.toml --only mutants -j 2 --out build/signoff/mutant_mut_top
   signoff run signoff/fmc_slice.toml --only mutants -j 2 --out build/signoff/mutant_mut_slice

The draw depends on the RTL alone and is that of the earlier runs with the race of 16 commits
(out folders ``build/signoff/verif_mutants_top``, ``build/signoff/verif_mutants_slice`` and
``build/signoff/verif2_mutants_top``). These gave 25 of 30 at the top, with top 13 as a fifth
survivor, and the slice figures below.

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

On the RTL of 1b5d28b, whose slice and AXI master changed, the draw changed too. Run r13, the
sign-off run of release 1.3 with the twelve runs of the locked bench, gave
27 of 30 and 19 of 20 at ``atsugi_fmc``, with one mutant set aside by the check (the index
memory's enable stuck high), and 29 of 30 and 18 of 20 at ``fmc_slice``. The top's survivors are
its mutants 1, 5 and 17 and control mutant 97. Mutant 1 drops the pipeline and rate-loop terms
of ``slice_idle`` in slice 2, which the top reads only with the block empty, as for top 2 below;
the slice tests fail on the same change (13 of 15 cases, ``slice_idle`` high while a tile is in
the slice). Mutants 5 and 17 are top 5 and top 17 below. Control mutant 97 stops the reset from
opening the clock gate of a table entry of slice 2, and is equivalent for the reason of top 1,
since the rebuild writes every entry before a pixel reads it.

The figures of the earlier draw follow. Both levels meet their bars. The top check took 1,025 s. It reported a failure only for the
row ``atsugi_fmc:mutants:all`` of ``signoff/pending``, under which nothing failed any more, and
that row has since been removed (``signoff/pending`` is empty). Top 13 is caught by the close race (see below). For each of the four
survivors at the top and the six at the slice level, the table below gives the reason why no
test at the pins can catch it.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Survivor
     - Mutant
     - Why no run fails
   * - top 1
     - ``fmc_mix_group.sv:21``, the reset term of ``weight_next`` inactive in group 0 of slice 3,
       so a weight row loads ``cfg_data_q`` in reset instead of zero
     - Equivalent. Weight rows are read only by the table rebuild. The only rebuild comes at
       the end of a commit's load sequence, which first writes all eight rows of every slice.
       After ``rst_n`` no tile is admitted before such a commit. The rows also end the reset at
       zero, because the configuration bus carries shadow row 0 during reset, and the same
       reset clears that shadow.
   * - top 2, slice 108
     - ``fmc_slice.sv:315``, ``slice_idle`` of slice 2 without the pipeline and rate-loop terms,
       and ``fmc_slice.sv:308``, the pipeline term without ``early_valid``
     - Equivalent. The commit reads ``slice_idle`` only while the block is empty, or during the
       rebuild with admission closed. In both cases no pixel is in a slice.
   * - top 5
     - ``fmc_packer.sv:190``, the packer's ``busy`` in slice 3 without ``buffer_full[1]``
     - Equivalent. The bit is high without ``draining`` only in the cycle between a tile being
       written to buffer 1 and its drain starting. That tile is still in the block, so
       ``STATUS.block_empty`` is low and the commit does not act on ``slice_idle``.
   * - top 17
     - ``fmc_tile_buffer.sv:12``, the read enable of tile buffer 1 of slice 3 stuck high
     - Equivalent. The register file reads the held address in every cycle, but the packer
       takes ``read_data`` only in the cycle after a real read, when it holds the same word.
   * - slice 3
     - ``fmc_quantizer.sv:113``, the clamp at level 111 instead of 127
     - Equivalent. Levels 112 to 127 differ only in bits 3 to 0. A tile with any level of 64 or
       more has top plane 6, so its slice stream is cut at 32 words inside plane 4, and planes 3
       to 0 never leave the slice.
   * - slice 7
     - ``fmc_clock_gate.sv:9``, the clock of the gate of table entry 11 of group 1 inverted
     - Equivalent in zero-delay simulation. The entry takes the same value on the falling edge
       before the rising edge where the RTL takes it. Entries are written only during a
       rebuild, when no pixel reads them. The half-cycle path is left to timing analysis.
   * - slice 91
     - ``fmc_corner_turn.sv:113``, the write buffer, address and data registers of the corner
       turn loading in every cycle
     - Equivalent. The tile buffers use them only in the cycle after ``writing``, when they hold
       the same values as in the RTL.
   * - slice 95
     - ``fmc_mix_group.sv:94``, table entry 11 of group 0 enabled by its index alone
     - Equivalent. The rebuild index is zero out of reset and returns to zero after each
       rebuild, so the delayed index equals 11 only during a rebuild, when the write flag is
       high anyway.
   * - slice 105
     - ``fmc_corner_turn.sv:161``, the top-plane register of the buffer being filled loading in
       every cycle
     - Equivalent. It ends each tile with the value of the RTL. Before that it overwrites the top
       plane of the buffer's previous tile, whose drain has always started by then, and the
       packer takes the top plane when a drain starts. A tile enters a slice only with a free
       buffer, which puts the end of the older drain before the new tile.

Top 13 (``fmc_input.sv:107``, the admission term of ``take`` stuck at 1) survived the earlier
runs, because *Commit* did not say when admission closes. The mutant takes a first beat from the
pin register or the input buffer without the admission check, so it acts only on a first beat
that is already there while admission is shut. At a tile boundary ``act_ready`` is loaded from
the same admission flag as ``take``, at least two cycles before the beat that it lets in reaches
``take``. Of the terms of that flag, ``configured`` falls only with ``rst_n``, which
also empties the pin register and the input buffer. The credit and index terms fall only after
an admission, two or three cycles later, while the ``act_ready`` that lets in the next first
beat is loaded at least 60 cycles after it, because at most three beats wait between the pins
and ``take``. A tile presented before the first commit, with the tile buffers used up, or with
256 entries unreleased, therefore meets a low ``act_ready`` and never enters the block, in the
RTL and in the mutant alike. Only the close of a commit shuts admission in time.

A copy of ``fmc_input.sv`` outside the project that counts the cases below confirmed this,
built with the testbench of the race of 16 commits and run on the 12 runs, which all
passed. It reads internal signals, so it is not part of the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Runs that reach it
     - Cycles
   * - First beat at the pins, ``act_ready`` low, not configured
     - ``reg_resets``
     - 723
   * - First beat at the pins, ``act_ready`` low, tile buffers used up
     - ``cases``, ``commit_traffic``, ``framing``, ``backpressure``
     - 109, 2,481, 31, 689
   * - First beat at the pins, ``act_ready`` low, index full or 8 tiles before address issue
     - ``index_release``
     - 3,089
   * - First beat inside the block, admission shut by a commit
     - ``commit_traffic``
     - 139
   * - First beat inside the block, admission shut for any other reason
     - none
     - 0

*Commit* now gives the window from the request to the close of admission, derived from the
request synchronizer and the sequencer, and the close race accepts first beats in every cycle of
it. The mutant admits the first beats of cycle 4 under the old configuration, and
``commit_traffic`` fails on each of the three (``mutants/runs/13.log`` in
``build/signoff/mutant_mut_top``, which its ``.cmd`` file repeats with ``+signoff_mutant=13``)::

   BENCH FAIL 21711.886 ns cycle 23147: first beat accepted in cycle 4 of the commit admitted under the old configuration
   BENCH FAIL 22232.476 ns cycle 23702: first beat accepted in cycle 4 of the commit admitted under the old configuration
   BENCH FAIL 22762.446 ns cycle 24267: first beat accepted in cycle 4 of the commit admitted under the old configuration
   close race: accepted in cycle 4, 0 held, 3 admitted
   BENCH FAIL commit_traffic: 3 errors

In cycle 3 the RTL holds the beat and the mutant admits it, but that cycle lies in the open part
of the window and is not judged. Both checks of the race were also seen to fail on a bad input,
with copies of the testbench outside the project. A sweep that stops at cycle 3 fails with
``close race took 0 first beats from cycle 4 on and 12 before cycle 2, 3 of each needed``, and
a window that expects the old configuration up to cycle 3 fails with ``first beat accepted in
cycle 3 of the commit held for the new configuration``.

Two top-level survivors of earlier runs were caught by sharper runs. A merge that starts a tile
before all four streams are in its FIFOs leaves gaps on W that the whole workload averages away,
so the AXI rate is also checked over the first 16 tiles. A slice credit counter that leaves reset
with one credit too many in slice 2 overfills that slice only when its streams are longer than
the others and writes are stalled, which ``commit_traffic`` sets up.

A second draw at the top (``--seed 2``, out folder ``build/signoff/verif_mutants_top_seed2``)
passes with 26 of 30 and 20 of 20. Its draw holds the read pointer of the input buffer stuck at
zero, which survived before the close race and is now caught by ``commit_traffic``. Its four
survivors are these:

* The gate enable of table entry 10 of group 0 in slice 2 without its reset term (seed 2, 5).
  Equivalent, as top 1, because the rebuild of every accepted commit writes the tables before a
  tile is admitted.
* A merge that never clears its start flag (seed 2, 8). It waits for whole streams only before
  the first tile, and the FIFOs of a full-rate run hide the gaps that this leaves later. A check
  of gaps inside a tile on W would catch it, but *Atsugi-FMC interface* only says that W can move
  one beat every cycle. This is a weak spot of the testbench, not an equivalent.
* ``slice_reset_stage`` stuck at 1 (seed 2, 24), so the slices leave reset one cycle after the
  core instead of two. Equivalent, because nothing reaches a slice before the first commit,
  which comes long after the release.
* The reset of ``pix_valid_q`` in slice 0 inactive (seed 2, 26). Equivalent, because the
  broadcast register in front of it is cleared by the core reset within two edges, and every
  register behind it is cleared by the slice reset, which lasts two cycles longer.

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
were given their asynchronous clear. In run r3, after that change, every run passed on the
slice's netlists, and the top's ``min_resets`` run (seed 4) still failed from two of the four
starts on the framing assertion, three cycles in. With ``rst_n`` high from time zero, a random
start of the top's reset synchronizer had pulsed the slice reset for a cycle, which armed the
assertion while the top's input logic still ran un-reset. The slice's assertions are now armed
only by a reset of 8 cycles or more (the shortest reset at the pin lasts 16), and every run then
passed on both of the top's netlists from all four starts (``signoff run signoff/atsugi_fmc.toml
--only crossings,gatesim,bench``, run t5).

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

Slice tests
-----------

The top's testbench feeds the slices at one pixel a cycle and configures them only once the
block is empty, so a slice fault that needs slower pixels or a write at the first idle cycle
does not show at the top's ports. The slice's own testbench (``tb/fmc_slice_tb.sv``, run by
``make check-slice-tests``) drives only the slice's ports. It checks every packed word against
the reference model, and fails when ``slice_idle`` is high from 2 cycles after a tile's first
pixel through its ``pk_last``, or within 16 cycles of a rebuild. A new configuration is written
in the first cycle that ``slice_idle`` is high, as the top does.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
   * - ``idle_every_N_alone``, ``idle_every_N_back_to_back``
     - One pixel every 1, 2, 3 or 5 cycles, a tile at a time with a new budget (15 first) at
       each idle cycle, or tiles back to back
   * - ``idle_random_*``, ``idle_last_late_*``
     - Random gaps, and pixel 63 alone 40 cycles after pixel 62
   * - ``idle_credit_starved``
     - Budget 27 with credits returned 400 cycles late, so the drain stalls inside a tile
   * - ``groups_1``, ``groups_2``
     - Weight rows ``0x01010101`` to ``0x08080808``, budget 32, step 0, two tiles at one pixel
       every other cycle. A ``GROUPS=1`` slice must be refused at elaboration or match the
       model for both groups.

On the RTL before 1b5d28b 10 of the 15 cases fail: ``slice_idle`` is high at cycle ``p + 12``
after a last pixel at ``p``, and the budget written then cuts the tile to 15 words, and at
``GROUPS=1`` word 1 lacks outputs 4 to 7. At one pixel a cycle the next pixel hides the gap, so
those cases pass on both. On 1b5d28b all 15 pass. With one busy term of the slice removed at a
time, 20 of 27 copies fail. The seven that pass drop a rate-loop term (the row delay is busy
whenever it is), the packer's ``draining`` (``buffer_full`` covers it), the packer's
``out_valid`` (idle then rises one cycle after the last word, outside the window) or
``rebuild_tail`` (idle rises 2 cycles earlier after a rebuild).

Clock sweep
-----------

The testbench of releases 1.0 to 1.2 ran each run with one seed at the sign-off clocks, and it
failed on other seeds and other ``clk`` periods. Run r11 traced every failure to the testbench,
not the design. A commit was judged after the acknowledge had fallen, a reset inside a burst
waited for bursts that a small budget never makes, and clock edges were counted at the instant
a reset fell. Two cases, the close race and metal revision 1's error sweeps, counted ``clk``
edges from a recorded edge and needed the phase to move fast. Each fix has a commit of its own.
There is no erratum, no design fix and no pending row, and the layouts did not change. The
failing seeds, the traces and the fixes are in ``runs/r11_bench_sweep.rst``.

``make bench-sweep`` (``scripts/bench_sweep``) builds the testbench once as the top's design
file gives it (metal revision 1's register block, testbench and model) and once as the slice's
design file gives it (release 1.1's register block and testbench around the slice), and runs
every run of each with eight seeds each (the run's own seed ``s``, then ``s + 100`` to ``s + 700``) at 21 points: ``clk``
0.834, 0.86, 0.90, 0.938, 0.95, 1.00 and 1.25 ns against ``reg_clk`` 9.992, 10.000 and
10.008 ns. The points are named by the periods simulated. Where the two periods give fewer than
16 phases of ``reg_clk`` against ``clk`` (0.834 against 10.008, and 0.90, 1.00 and 1.25 against
10.000 ns), ``reg_clk`` is moved by 1 ps a half period towards 10 ns (10.006 and 10.002 ns).
This is needed because ``commit_traffic`` and metal revision 1's ``backpressure`` place
requests in each third of the ``clk`` period, and they fail where the two clocks keep fewer
phases than that, as at ``clk`` 1.00 ns against ``reg_clk`` 10.000 ns. Seed ``s`` also starts
``reg_clk`` at phase ``3137 s`` ps modulo its period. The testbench prints the phase of every
``COMMIT`` request against ``clk``, and the script fails a point where any eighth of the ``clk``
period holds no request, or where a run reports other clocks than the point's. It writes
``sweep.csv`` (point, run, seed, outcome) and ``summary.txt`` in ``build/bench_sweep/full`` and
fails on any failing run. CI runs ``make bench-sweep-ci``: ``clk`` 0.938 against 10.008 ns and
0.834 against 9.992 ns, so both directions of drift and the core periods of 1.0667 GHz and
1.2 GHz, with three seeds of every run on both sources (144 runs: the twelve runs of the top's
design file and the twelve of the slice's).

In r11 on 5486759 all 4,032 runs pass (two sources, 21 points, twelve runs, eight seeds), and
the ``COMMIT`` requests of every point cover the whole ``clk`` period. With that testbench,
``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` pass on all five
released levels (``--record``). Coverage is 100% of lines and 99.1% of branches at the top
(100% and 100% at the slice), and mutants 26 of 30 and 20 of 20 at the top (28 of 30 and 16 of
20 at the slice), with the survivors of r10. ``bench_cycles`` moved from 9,822 to 9,968,
because ``reg_clk`` now starts at phase 0.

The sweep covers the operating range of *Atsugi-FMC interface*, section *Clocks and resets*
(``reg_clk`` 10 ns ±0.1% at any phase, ``clk`` 0.8333 to 1.25 ns), at its ends and at five
periods between them, with drifting phase. The range is functional. Releases 1.0 to 1.2 are
timed at 0.9375 ns only. The sweep leaves out:

* timing of any kind. The runs have no delays, so a ``reg_clk`` edge is taken one ``clk`` edge
  early or late only at the exact instant of a ``clk`` edge, and the cycle windows of *Commit*
  and *Register write timing* are never exercised at their far ends;
* ``reg_clk`` periods between the grid values, and any phase that no seed reaches;
* fixed phase relations: the points that would hold one are moved by 2 ps a period;
* the gate-level netlists and the four-state simulator, which run at the sign-off clocks only;
* more than eight seeds. The failing seeds of the released testbench are kept in run r11.

Not covered
-----------

* ``AXI_ERRORS`` saturation at 65,535 and the wrap of ``TILE_COUNT`` and of the 24-bit tile
  offset need far more tiles than a run can take. A mutant that saturates one count early
  survives.
* Metal revision 1's ``STATUS.axi_error_seen`` set while ``AXI_ERRORS`` is saturated is not
  simulated either, since it takes 65,535 error responses. Equivalence covers the ECO netlist
  there, but not the RTL's own behaviour.
* The limit of 8 tiles between admission and address issue is not seen at the pins and is not
  checked.
* The slice tests take ``slice_idle`` to follow a pixel or a rebuild write by 2 cycles, which
  the interface does not state, so a configuration write in the cycle after a pixel is never
  made. They run fixed seeds, and their expected words come from the model that the RTL was
  written against. A reset inside a tile, weights written without a rebuild, a framing restart
  on a partial tile and credit delays other than 0 and 400 cycles are not run at the slice.
* An ``INDEX`` read in the very cycle of the index write is not aimed at. Reads during traffic
  only touch entries whose tile has started on W.
* The window of *Commit* leaves cycles 2 and 3 open for the request synchronizer, so a design
  that closes admission one cycle earlier or later than the RTL still passes the close race.
  The testbench runs without delays and never shows the synchronizer taking a request one edge
  early or late.
* ``act_ready`` during padding is held to at most two accepted beats, which allows a two-entry
  skid buffer. The exact cycle where it falls is not checked.
* Scan ports are held at zero (``scan_en`` and ``test_mode`` low). Scan shift has its own
  simulation.
