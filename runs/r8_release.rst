Release 1.1: spare cells and stand-alone hand-off constraints
=============================================================

Release 1.1 adds spare cells to the slice and to the top, delivers SDC files that read without
the sign-off port helper, and draws routed revision B. RTL, testbench, the constraints in
``constraints/`` and the locked limits are those of 1.0.

Run r8 is one ``make signoff`` run on a clean checkout of commit ``d81823d``, with an empty
build folder, followed on the same checkout by ``signoff run --release`` on each level, one at a
time. The host was replaced during the last release run, and run r9 repeated r8 whole on the
new host, with equal recorded figures and every release run passing. ``d81823d`` is the release
commit, tagged ``v1.1``. Runs b1, s1, s2, r7 and s3 led up to it and are recorded below.

What changed from 1.0
---------------------

* Spare groups are inserted after global placement (``flow/spares.tcl``): 16 groups of 16 in
  each slice and 64 groups of 8 in the top's strip, with their tie cells. Revision B keeps
  revision A's. *Atsugi-FMC plan*, section Spare cells, derives grid, count and mix.
* The floorplan check counts the spares and judges their groups, ties, open outputs, trees,
  ``dont_touch`` and reach (``--spares``).
* Repair keeps a buffer at every port in every stage, and the buffers of the ``scan_en`` and
  ``test_mode`` trees keep the sizes that placement gave them.
* Flat timing counts only unannotated drivers that have a load.
* ``make handoff`` writes each level's SDC with its reference registers as literal pins, reads
  every one back at SS, TT and FF in a fresh session, and lists the spares.
* ``make cost`` reports cells, spares, hold cells, areas and leakage of each final layout.

Baseline b1
-----------

Run b1 rebuilt the layouts of ``bb6c246`` (v1.0) and ran ``make cost`` and the sign-off power
check alone on them, so that 1.0's hold cells and leakage are counted the same way as 1.1's.
The layouts equal r6's (cell area 4,096.79, 3,817.73 and 3,844.80 um\ :sup:`2`, as recorded).

Spare grid trials s1 and s2
---------------------------

In s1 the top's groups stood on a 16 x 3 grid over the whole strip, so the upper row (y =
170.6 um) lay in the north strip that revision B cedes, where revision A holds only the north
ports' buffers. The tree builder reached the spare flops there, and hold repair took the top
from 1,643 hold cells to 2,167 (revision B from 2,004 to 2,639), most of them at the FIFO inputs
(611 to 1,009) and port inputs (506 to 741). In s2 no node may lie in the ceded strip, which
gives two rows of 32, and the top needed 1,616 hold cells (revision B 1,951). Keeping the nodes
below the strip alone, over the same reach, left the north ports' buffers 43.3 um from every
group (a first build of s2 that also cut the area at the strip). The two rows reach them within
29.5 um.

Development run r7
------------------

Run r7 was ``make signoff`` in the development checkout at ``a765262`` (the layouts of s2).

::

   fmc_slice: SIGNOFF PASS
   atsugi_fmc: SIGNOFF FAIL
   atsugi_fmc_revb: SIGNOFF FAIL
   check-flat-timing: FAIL
   check-flat-timing-revb: FAIL

Every other own check passed, scan shift over the chains with the spare flops included. The
failures were these.

* Revision A, electrical: 155 scan enable pins at 0.3365 ns of slew at SS, against 0.32.
  Repair on global routes had downsized ``rebuffer168``, which drives 37 of them, from x8 to x2,
  because case analysis holds ``scan_en`` constant and hides the slew from the flow. In 1.0 the
  same tree had kept an x3 on 19 pins.
* Revision A, electrical: ``reg_write`` met logic without a buffer. Repair had taken out its
  port buffer, and in 1.0 a slew buffer had taken its place by chance.
* Revision B, electrical: 115 scan enable pins at 0.3357 ns, the same cause. Setup at SS missed
  by 6.9 ps at ``u_input.pin_data[203]`` from ``act_data[203]``.
* Flat timing of both revisions: 1.14% of the nets unannotated, against 1%. The 1,460
  unannotated drivers were almost all open outputs of spare gates, which have no wire.

Fixes and trial s3
------------------

Every stage now keeps port buffers, and the buffers of the ``scan_en`` and ``test_mode`` trees
carry ``dont_touch`` once placement has sized them (``bb95837``). A first build that also held
their nets failed worse: with the nets held, no repair could buffer a net that the tree builder
or the router had stretched, and the slice's spare flops saw 0.565 ns at SE. With the buffers
alone held, s3 passed sign-off's electrical, slack and clocks checks on all three levels, with
setup at +29.5, +2.6 and +13.0 ps and hold at +4.5, +6.2 and +8.9 ps. Flat timing now counts only
unannotated drivers with a load (``5894a2f``).

Release run r8
--------------

``make signoff`` took 67 minutes on 15 cores (01:06 to 02:13 UTC) and printed::

   fmc_slice: SIGNOFF PASS
   atsugi_fmc: SIGNOFF PASS
   atsugi_fmc_revb: SIGNOFF PASS
   check-scan-shift: pass
   check-four-state: pass
   check-reset-start: pass
   check-flat-timing: pass
   check-floorplan-final: pass
   check-slvt-final: pass
   check-rate-loop: pass
   compare-pins: pass
   check-flat-timing-revb: pass

The layouts equal those of s3, DEF for DEF. The last lines of each level's run::

   SIGNOFF PASS fmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atsugi_fmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atsugi_fmc_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Revision A (excerpt)::

   PASS  electrical   13 of 13 items passed, 382 s
   PASS  slack        48 of 48 items passed, 383 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1643 s
   ir drop/VDD | 1.5283 % (at most 1.75), 10.7 mV at g_drain[3].u_fifo.g_bank[0].u_ram.u_macro

Revision B keeps revision A's ports, logic and pin order::

   frozen ports | 0 changes
   frozen logic | 0 changes
   frozen pin_order | 0 changes

Flat timing, revision A and revision B::

   PASS  func   slow   setup       2.82        0.00       0.00%
   PASS  func   fast   hold        4.55        0.00       0.00%
   FLAT TIMING PASS: 120697 cells, at most 1% of nets unannotated
   PASS  func   slow   setup      12.80        0.00       0.00%
   PASS  func   fast   hold        4.56        0.00       0.00%
   FLAT TIMING PASS: 121389 cells, at most 1% of nets unannotated

Spares on the final layouts (``check-floorplan-final``)::

   PASS  spare_share: 256 spares are 1.08% of 23736 standard cells (at least 1%)
   PASS  spare_reach: 0 of 23736 standard cells farther than 40 um from every group, the farthest at 24.2 um []
   note  1 spare flops sized or swapped by repair: spare_g63_sdfh_1 SDFHx2_ASAP7_75t_R
   PASS  spare_share: 512 spares are 1.99% of 25732 standard cells (at least 1%)
   PASS  spare_reach: 0 of 25732 standard cells farther than 40 um from every group, the farthest at 28.9 um []
   PASS  spare_share: 512 spares are 1.94% of 26424 standard cells (at least 1%)
   PASS  spare_reach: 0 of 26424 standard cells farther than 40 um from every group, the farthest at 28.5 um []

The spare flops were shifted through every chain by ``check-scan-shift`` (1,492 flops in the
slice's longest chain, 3,741 in the top's). ``--record`` renewed every figure of
``runs/signoff.csv`` that moved.

``make handoff`` on r8's build then wrote 39 files in 84 s (the 33 views, three clock arrival
reports and three spare lists) and read all 18 delivered SDC files back, for example::

   atsugi_fmc func slow: hand-off constraints read back: setup 2.01 ps, hold 10.95 ps
   atsugi_fmc_revb func fast: hand-off constraints read back: setup 154.15 ps, hold 8.81 ps

and ``make LEVEL=atsugi_fmc handoff-check-bad-inputs`` stopped on each spoiled copy::

   port: the read-back stops: [ERROR STA-0366] port 'pix_valid_late' not found. Near it: pix_valid.
   command: the read-back stops: Error: fmc_slice_func.sdc, 42 invalid command name "set_input_latency". ...
   helper: the read-back stops: ... fmc_slice_func.sdc line 26: source is no SDC command

Cost of the spares
------------------

1.0 is r6 for the sign-off figures and b1 for the others, 1.1 is r8. Cells, areas and hold cells
are those of ``make cost``, utilization counts cells and macros over the core, and leakage and
workload power are sign-off's at TT. Leakage is almost all the memories'; the standard cells'
share is given beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Rev. A 1.0
     - Rev. A 1.1
     - Rev. B 1.0
     - Rev. B 1.1
   * - Standard cells
     - 23,340
     - 23,736
     - 25,448
     - 25,732
     - 26,206
     - 26,424
   * - Spares (tie cells apart)
     - 0
     - 256
     - 0
     - 512
     - 0
     - 512
   * - Standard-cell area (um\ :sup:`2`)
     - 4,096.8
     - 4,139.8
     - 3,817.7
     - 3,878.8
     - 3,844.8
     - 3,893.9
   * - Utilization
     - 49.6%
     - 50.0%
     - 56.4%
     - 56.5%
     - 62.8%
     - 62.9%
   * - Leakage (standard cells), uW
     - 262.13 (4.33)
     - 262.32 (4.52)
     - 1,166.73 (6.63)
     - 1,166.38 (6.28)
     - 1,166.77 (6.67)
     - 1,166.52 (6.42)
   * - Workload power, mW
     - 24.45
     - 24.59
     - 172.30
     - 173.23
     - 172.36
     - 173.23
   * - Setup at SS (ps)
     - +33.1
     - +29.5
     - +43.4
     - +2.6
     - +9.7
     - +13.0
   * - Hold, worst corner (ps)
     - +3.8
     - +4.5
     - +2.8
     - +6.2
     - +10.3
     - +8.9
   * - Hold cells (at memory inputs)
     - 263 (144)
     - 286 (163)
     - 1,643 (674)
     - 1,573 (743)
     - 2,004 (745)
     - 1,694 (765)
   * - Port registers from the mean arrival (ps)
     - 16.0
     - 8.2
     - 19.9
     - 25.7
     - 18.9
     - 24.3
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%
     - 0%

The spares leak 0.03 uW in a slice and 0.08 uW at the top. On the workload they draw 41 uW in a
slice and 165 uW at the top, nearly all of it in the clock pins of the spare flops. The slice's
placed utilization stays within the plan's 44% to 57% (50.4% by the floorplan check). The port
registers stay within 30 ps of the mean arrival at every level. Setup at the top fell to +2.6 ps
on the AXI input path from ``m_axi_wready`` to ``u_merge.beat_count[2]``, which 1.0 met with room.
Placement and repair moved with the spares, and the path is met.

Release runs after r8
---------------------

On the same checkout and build, each level in turn::

   signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL_release

``fmc_slice`` passed in 8 minutes (29 passed, every one of the 17 recorded figures compared and
equal) and ``atsugi_fmc`` in 24 minutes (30 passed, 18 of 18). The host was replaced while
``atsugi_fmc_revb``'s release run was under way, which ended the run and took its build folder
and log with it, so that run has no verdict.

Repeat run r9
-------------

Run r9 repeats r8 on the new host: ``make signoff`` on a clean checkout of ``d81823d`` with an
empty build folder, then ``signoff run --release`` on each level, one at a time, on that
checkout. ``make signoff`` took 133 minutes (03:17 to 05:30 UTC) on this host's 15 cores,
against 67 for r8, and printed the same verdicts::

   fmc_slice: SIGNOFF PASS
   atsugi_fmc: SIGNOFF PASS
   atsugi_fmc_revb: SIGNOFF PASS
   check-scan-shift: pass
   check-four-state: pass
   check-reset-start: pass
   check-flat-timing: pass
   check-floorplan-final: pass
   check-slvt-final: pass
   check-rate-loop: pass
   compare-pins: pass
   check-flat-timing-revb: pass

Every figure that its ``--record`` wrote to ``runs/signoff.csv`` equals r8's, so the file that
r8 renewed stands. Flat timing (setup +2.82 and +12.80 ps, hold +4.55 and +4.56 ps), the spare
counts and reaches and the single resized spare flop are those of r8 above, line for line.
``make handoff`` on r9's build wrote the same 39 files in 3 minutes, with the read-backs and
clock arrival reports of r8, and ``make LEVEL=atsugi_fmc handoff-check-bad-inputs`` again stopped
on each spoiled copy.

The release runs of r9, with the same command as above (excerpts)::

   fmc_slice, 20 minutes
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  mutants      2 of 2 items passed, 1178 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   atsugi_fmc, 53 minutes
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1420 s
   PASS  drc          3 of 3 items passed, 3177 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atsugi_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   atsugi_fmc_revb, 43 minutes
   PASS  frozen       3 of 3 items passed, 368 s
   PASS  ir           2 of 2 items passed, 1139 s
   PASS  mutants      2 of 2 items passed, 1696 s
   PASS  drc          3 of 3 items passed, 2561 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atsugi_fmc_revb: 31 passed; not applicable: antenna, rebuilt, faults

Each compared every recorded figure of ``runs/signoff.csv`` and found it equal, and the
checkout stayed as committed apart from that file, which ``make signoff`` had rewritten with
the same figures.

Not run
-------

* ``antenna`` is not applicable at any level, since the kit has no antenna rules, and
  ``faults`` and ``rebuilt`` list nothing. ``frozen`` applies to revision B alone.
* The spares' tie cells and open outputs are judged by the project's floorplan check on the
  final DEF. No metal-only fix was made with them in this release, so no ECO route through
  the spares was tried.
* The hand-off SDC files were read back with the delivered views, in OpenROAD's timer. No
  other timer read them, and chip-level timing with them was not run.
* The flow's SDC with its helper was compared with the delivered SDC in run h1, at SS and FF,
  on the layouts of that branch. That comparison was not repeated on r8's or r9's layouts,
  and TT was never compared.

