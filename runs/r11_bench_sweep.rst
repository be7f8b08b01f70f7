Testbench over seeds, clock ratios and phases (r11)
===================================================

The released testbench of 3860a07 ran each run with one seed at the sign-off clocks. Run with
other seeds and other ``clk`` periods, ``commit_traffic`` and ``core_reset_traffic`` failed, and
``reg_resets`` failed at 0.80 ns. This record gives the cause of every failure, the fix, and the
outcome of the clock sweep before and after. All five causes were faults of the testbench. The
sweep found no fault of the design, so there is no erratum, no fix patch under ``eco/`` and no
pending row.

Before
------

The released testbench was built as the sign-off command builds it (Verilator, ``--timing``,
the kit's cell models and the SRAM models) and run from the project root. It cannot change
``reg_clk``, which runs at 10 ns from 3.3 ns, so only ``clk`` was swept: 0.834, 0.86, 0.90,
0.938, 0.95, 1.00 and 1.25 ns, each of the twelve runs with eight seeds (the run's own seed
``s``, then ``s + 100`` to ``s + 700``). 635 of 672 runs passed.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` (ns)
     - Failing seeds
     - Cause
   * - ``commit_traffic``
     - 0.834, 0.86, 0.90
     - all eight
     - A
   * - ``commit_traffic``
     - 0.95
     - 1, 101, 201, 501, 601, 701
     - A
   * - ``core_reset_traffic``
     - 0.86, 0.938, 0.95, 1.00, 1.25
     - 601; 501; 501; 701; 1
     - B
   * - ``core_reset_traffic``
     - 0.834, 1.25
     - 1; 701
     - C

At 0.9375 ns, seeds 1 to 24, ``commit_traffic`` failed on seeds 2, 3, 4, 6, 16 and 19 (A) and
``core_reset_traffic`` on seeds 10, 13 and 18 (B) and 11 (C). ``reg_resets`` at 0.80 ns (C) and
``core_reset_traffic`` with ``reg_clk`` at 9.9926 ns, from a copy of the testbench with that half
period, seed 1 (C), failed as well. The other ten runs passed everywhere.

Causes
------

The traces below come from copies of the testbench that print the edges of both clocks, the
handshake levels, the sequencer state of the register block and the model's state. Times are in
ns and ``cN`` is the testbench's cycle count.

A. Commit judged after the acknowledge had fallen (testbench)
   ``commit_traffic`` seed 2 at 0.9375 ns, section *repeated commit*. The request is taken at
   11008.300 and admission closes in cycle 3 (c11739). The tile in progress ends, the next tile's
   first beat waits in the input buffer and ``act_ready`` stays low. The commit ends at c11963
   and the held tile is admitted under the new configuration::

      T 11221.763 clk+ c11963 av 1 ar 0 st 10 close 0 ... tib 0 fc 0 tq 0
      T 11258.300 REGCLK+ req 1 wr 1 addr 024 ack 1
      T 11282.733 clk+ c12028 av 1 ar 1 ... tib 1 fc 0 tq 1
      BENCH FAIL 11283.300 ns cycle 12029: commit acknowledged with tiles still in the block

   The master held the request two more ``reg_clk`` cycles after the acknowledge, and the check
   ran once the acknowledge had fallen, 64 cycles after the commit ended. By then all 64 beats of
   the new tile had been taken, and the model counted it as a tile in the block. The design was
   right. Fix (883f39f): the testbench counts the tiles of the old configuration from the model's
   commit on, and judges the commit on that count and the model's state when ``reg_ack`` is first
   seen high.

B. No burst long enough for a reset inside it (testbench)
   ``core_reset_traffic`` seed 10 at 0.9375 ns. The even rounds wait for a burst with three beats
   taken, but drew a random budget::

      T round 0 budget 0
      BENCH FAIL 49472.934 ns cycle 52742: no burst in progress for the reset

   Budget register 0 gives one word a slice, so every tile is two W beats and no burst reaches
   its fourth beat. Seed 13 drew 0 in round 2 and ran into the watchdog. Fix (fae5aa9): those
   rounds raise a budget below four words to four, which gives every tile eight beats, with the
   draw order unchanged.

C. Reset at the instant of a clock edge (testbench)
   ``core_reset_traffic`` seed 11 at 0.9375 ns asserts ``rst_n`` 50% of a half period after a
   falling edge of ``clk``, which the 1 ps grid puts on the rising edge::

      T 15477.469 rst_n fell
      T 15477.469 clk+ c16500 rst 0 crst 1 av 1 ar 1 ...
      BENCH FAIL 15477.938 ns cycle 16501: control outputs in core reset: act_ready 1 ...
      T 15479.345 clk+ c16502 rst 0 crst 0 av 0 ar 0 ...

   The testbench counted that edge as one in reset, while the design's flops, behind the reset
   synchronizer (``crst``), evaluated before the reset reached them, and then reset at the next
   edge. With ``reg_clk`` at 9.9926 ns, seed 1, ``rst_n`` fell at 2662.513 ns, again a ``clk``
   edge. ``reg_resets`` at 0.80 ns asserts ``rst_n`` ``1.7 n`` ns after a falling edge of
   ``reg_clk``, which for ``n`` = 3 is the ``clk`` edge at 22188.400 ns. Fix (5262080): the fall
   time of each reset is taken where the testbench drives it, and only edges after it count.

D. Error sweep phases at a slowly drifting clock (testbench of metal revision 1)
   After the clock change, the sweep of ``backpressure`` on metal revision 1 failed at 0.834
   against 9.992 ns on all three CI seeds::

      BENCH FAIL 21032.579 ns cycle 25218: request phase 0 never reached

   The error sweeps looked for a request edge in a given third of the ``clk`` period for six
   ``reg_clk`` cycles, but there the phase moves 16 ps a cycle. The response was also placed by
   counting ``clk`` edges from the rise of ``reg_req``, which at 1.25 ns comes too late for a
   response four cycles before cycle 0. Fix (ad2b739): the sweep points are taken as the phase
   offers them, and the response is placed from the chosen request edge.

E. Close race counted from a recorded clock edge (testbench)
   The first whole sweep on 1.1's sources with the fixes above passed 2,015 of 2,016 runs. At
   0.834 against 10.000 ns, seed 201, ``reg_req`` rose at 21000.537, the instant of a ``clk``
   edge, so the count of edges up to cycle 0 used the edge before. The beat meant for cycle 4 was
   presented in cycle 5, where ``act_ready`` is low::

      T 21005.537 REGCLK+ req 1 wr 1 addr 024 ack 0 lvl 0 start 1
      T 21008.877 RACE offset 4 shift 2 edges 7
      T 21068.508 WAITED presented 25191 cycle 25262 commit_cycle 25186
      BENCH FAIL 22800.537 ns cycle 27338: close race took 2 first beats from cycle 4 on and
      12 before cycle 2, 3 of each needed

   The three repeats of each cycle also fell at one phase near a whole ratio of the periods.
   Fix (0ba1ce3): cycles are computed from the clock settings in whole picoseconds, and each of
   the 24 points is taken with the request edge in its own third of the ``clk`` period.

After
-----

Every design file keeps its twelve runs. Four of them set ``reg_clk`` to 10.008, 10.004, 9.992
and 9.996 ns (eefbef5). The metal revision 1 testbench patch was rebased on the fixed
testbench (18abf07, ad2b739).

``make bench-sweep`` on 5486759 (``build/bench_sweep/full``, 8 jobs, 37 minutes) builds both
testbenches and runs 4,032 runs: two sources, 21 points, twelve runs and eight seeds. All 4,032
pass, and every one of the 42 points covers all eight bins of the ``clk`` period with the clocks
of its label. Four points were moved to drift: 0.834 against 10.008 to 10.006 ns, and 0.90, 1.00
and 1.25 against 10.000 to 10.002 ns. Some lines of ``summary.txt``::

   PASS  1.1 0.834/9.992: pass 96 fail 0 timeout 0 crash 0; 639 requests, span 0.002-0.834 ns, bins 82 72 81 77 78 79 95 75
   PASS  1.1 1.250/10.002 (from 1.250/10.000): pass 96 fail 0 timeout 0 crash 0; 642 requests, span 0.003-1.249 ns, bins 83 87 78 68 83 88 80 75
   PASS  m1 0.834/10.006 (from 0.834/10.008): pass 96 fail 0 timeout 0 crash 0; 660 requests, span 0.001-0.834 ns, bins 96 71 89 85 69 78 95 77
   PASS  m1 0.938/10.000: pass 96 fail 0 timeout 0 crash 0; 664 requests, span 0.003-0.936 ns, bins 91 90 77 90 76 72 88 80
   PASS  bench_sweep: 4032 of 4032 runs pass, 42 of 42 points cover every bin with the clocks of their label, 2231 s

The longest run took 17.7 s (``cases`` at 0.86 against 10.000 ns, seed 201, with 8 runs beside it). Before fix E, the same sweep of 1.1's sources
on 5486759's parent testbench (``build/bench_sweep/full11``) passed 2,015 of 2,016 runs, the
failure being E. With the released testbench the sweep above could not run, since that
testbench takes no ``reg_clk`` period and prints no request phases.

The CI subset (``make bench-sweep-ci``) runs 144 runs: ``clk`` 0.938 against 10.008 ns and 0.834
against 9.992 ns, three seeds of every run, both sources. Before fix D it failed 3 of 144, all
``backpressure`` on metal revision 1 at 0.834 ns.

Metal revision 1 cases
----------------------

The patched testbench of ad2b739 was run on both RTLs with the twelve runs of
``designs/atsugi_fmc_m1.json`` at 0.9375 ns, from a copy that prints every failure with its
section. On metal revision 1's RTL all twelve runs pass, and the sweeps print 41 of 51 points
clear of the synchronizer window. On 1.1's RTL three runs fail, only on the patch's own cases,
and the other nine pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Failures on 1.1's RTL, by section
   * - ``backpressure +seed=3``
     - ``STATUS.axi_error_seen`` read 0 where 1 is expected: 3 in the traffic before the error
       cases, 3 in *error flag*, 18 of 33 points of *error flag sweep* (the 18 with the error in
       cycle 1 or later of the clear), 18 after the 18 points of *error count sweep*, 4 in
       *error flag reset*. ``REVISION`` read 0: 3 of 3 reads.
   * - ``random +seed=1``, ``random +seed=2 +reg_period_ns=9.996``
     - ``STATUS.axi_error_seen`` read 0 where 1 is expected: 13 and 14 reads.

The cases that expect the flag clear (no error yet, an OKAY response, a clear by bit 5, the
points whose error comes before the clear) pass on both RTLs, as they must.

Sign-off of the change
----------------------

The layouts did not change: ``make gds-slice abstract-slice gds-top``, ``make revb`` and
``make eco-m1`` found every stage up to date, and the GDS hashes equal those of run r10. Each
level then ran::

   signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants,gatesim -j 6 --record --out build/signoff/i21_LEVEL

one after the other on 0ba1ce3's testbench and ad2b739's patch (the tree of ad2b739 with the
sweep's files added), with the synthesized and final netlists that make had rebuilt from
committed files. Every level gave six passed checks (SIGNOFF PARTIAL, as ``--only`` leaves the
rest out).

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - gatesim
   * - ``fmc_slice``
     - 15 of 15 items
     - 100%, 100%
     - 28 of 30, 16 of 20
     - 24 of 24 items
   * - ``atsugi_fmc``
     - 16 of 16
     - 100%, 99.14%
     - 26 of 30, 20 of 20
     - 24 of 24
   * - ``atsugi_fmc_revb``
     - 16 of 16
     - 100%, 99.14%
     - 26 of 30, 20 of 20
     - 24 of 24
   * - ``atsugi_fmc_m1``
     - 16 of 16
     - 100%, 99.15%
     - 26 of 30, 20 of 20
     - 24 of 24
   * - ``atsugi_fmc_revb_m1``
     - 16 of 16
     - 100%, 99.15%
     - 26 of 30, 20 of 20
     - 24 of 24

The mutant draw did not move, and the survivors are those of r10 (slice 3, 7, 91, 95, 105 and
108, top 1, 2, 5 and 17), each with its reason in *Atsugi-FMC verification*, section *Mutants*.
``--record`` moved one figure on every level: ``bench_cycles`` of the workload run, 9,822 to
9,968, because ``reg_clk`` now starts at phase 0 instead of 3.3 ns. The shortest and longest runs
take 6,204 and 63,955 cycles (``framing`` and ``cases``), and the twelve runs 24.8 s of
simulation at the top. The input and AXI figures stay at 32.000 and 16.000 bytes per cycle.

With ``+selfcheck``, which flips one expected W beat and one register read, each of the twelve
runs of 1.1's testbench of the sweep fails (at 0.9375 ns, on the first W beat or on the first
``STATUS`` read).

CI
--

``.ci/run`` with an empty HOME on a clean clone of 7918203, with nothing else running on the 15
cores: exit 0 in 1,540 s. ``make bench-sweep-ci`` took 182 s of it (two testbench builds of 108
and 143 s side by side, then the 144 runs) and passed 144 of 144 runs, with all four points
covering the ``clk`` period. The same script on 76564e3 took 1,146 s, and
its sign-off checks took about 200 s less than in this run (``bench`` of the top 66 s against
98 s, ``mutants`` 168 s against 227 s).

Not run
-------

* The gate-level netlists and the four-state simulator were not run over the sweep's points.
* The released testbench was swept over ``clk`` only, since its ``reg_clk`` is fixed.
