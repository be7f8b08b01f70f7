Runs r12 and g12: new layouts for the AXI and slice fixes
=========================================================

Commit ``1b5d28b`` changed the RTL of the top's AXI master (W no longer waits for the address
handshake) and of the slice (``slice_idle`` counts every pipeline stage, ``GROUPS`` other than 2
stops elaboration). Both are laid-out levels, so every level of both grades was laid out again
from the RTL. Both tops take metal revision 1's register block from the patched copies, so the
function of every level is release 1.2's with the fixes, and the metal-only ECO of release 1.2
leaves the build. Run r12 is the 1.0667 GHz grade and run g12 the 1.2 GHz grade, each level
signed off by one whole ``signoff run`` with ``--record`` on a build folder made from the
committed files on a new host.

Faults found on the way
-----------------------

Each was found by a sign-off check or an own check on these layouts, and mended in the flow or
the configurations before the runs below.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - ``equiv`` and ``rtl`` of ``fmc_slice``: ``rclk`` and ``wclk`` of tile buffer 0 differ
     - The memory's clock tap was fed from the nearest leaf buffer, which was a leaf of a mix
       group's gated clock
     - A tap takes only a leaf of the memory's own clock (``c327ae7``)
   * - Revision B of the grade stopped in detailed route with ODB-0368
     - The input-path swap to SLVT tried a cell that revision B holds with ``dont_touch``
     - Such a cell keeps its master (``fb5ff4c``)
   * - ``crossings`` of revision A: chain 7 ended on ``hold_wdata[3]`` and the handshake's
       entry took it
     - The static entry names the flop that ends chain 7, which the stitch picks by place
     - The entry names each layout's last flop and stands first (``8f8411d``)
   * - ``make compare-pins`` rewrote the pin table: 1.x's pins had moved
     - The placer put the pins for the changed netlist
     - 1.x's top copies every pin from release 1.1's floorplan (``fec72ef``)
   * - Setup 15 to 23 ps short at SS on up to 110 west inputs, with 10 to 45 ps of hold at FF
     - The flow read the SDC before any wire, so its port budgets counted from another register
       than sign-off's mean-arrival register, 16 ps later in g12
     - The hold stage reads the SDC on its own extraction and gives back hold delay where setup
       is short, at both grades (``e640b95``, ``e121264``)
   * - Grade revision B: setup 32.1 ps short from ``scan_in[1]`` into ``u_slice_0``
     - No delay cell on that path to give back
     - The grade's hold stage repairs setup on its wires first (``1376457``)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (passed)
     - Setup SS / hold (ps)
     - Drop VDD / VSS
     - Mutants, control
     - Longest check
   * - ``fmc_slice`` (r12)
     - SIGNOFF PASS (28)
     - +55.1 / +4.7
     - 0.41%
     - 29 of 30, 18 of 20
     - 1,069 s at 6 jobs
   * - ``atsugi_fmc`` (r12)
     - SIGNOFF OPEN (28), open: design
     - +2.6 / +5.5
     - 1.53% / 1.37%
     - 27 of 30, 19 of 20
     - 3,056 s at 5 jobs
   * - ``atsugi_fmc_revb`` (r12)
     - SIGNOFF OPEN (29), open: design
     - +7.3 / +9.8
     - 1.54% / 1.49%
     - same RTL
     - 3,309 s at 4 jobs
   * - ``fmc_slice_1200`` (g12)
     - SIGNOFF PASS (28)
     - +37.3 / +4.3
     - 0.46%
     - 29 of 30, 18 of 20
     - 1,764 s at 4 jobs
   * - ``atsugi_fmc_1200`` (g12)
     - SIGNOFF FAIL (25): slack, electrical, levels; open: design
     - +5.4 / -1.1 (FF, ``u_input.act_ready``)
     - 1.72% / 1.54%
     - 27 of 30, 19 of 20
     - 3,308 s at 4 jobs
   * - ``atsugi_fmc_revb_1200`` (g12)
     - SIGNOFF FAIL (26): slack, electrical, levels; open: design
     - -16.4 (``scan_in[3]`` into ``u_slice_0/scan_in[3]``, 3 ends) / +2.2
     - 1.70% / 1.56%
     - same RTL
     - 2,971 s at 4 jobs

Every top run passed clocks, corners, sdc, constrained, exceptions, grid, ir, power, lvs, drc (0
violations), routing, equiv, rtl, crossings, bench, coverage and gatesim. The largest process
of a top run stayed near 8 GB, and four top runs, a layout and the own checks fitted in 47 GB
side by side. Revision A of 1.x keeps setup of +2.6 ps at SS, as in release 1.1, and its port
registers stand 30.0 ps from the mean arrival at SS (limit 30 ps in the plan, 46.9 ps in the
configuration).

``design`` is open at each top level on one item, ``bench/runs: 13 runs (at most 12)``: the
top's design files run ``awready_after_w`` beside the twelve runs, and the command allows twelve.
It stands in ``signoff/pending`` as a ``tool:`` row. ``bench``, ``gatesim`` and ``mutants`` ran
all thirteen runs and passed.

The two grade tops started with the pending rows of run g11, whose setup, scan enable slew and
levels items no longer failed, so ``slack``, ``electrical`` and ``levels`` failed on those rows.
With the rows of now, ``signoff run --only slack,electrical,levels,design`` gave SIGNOFF PARTIAL
on both: electrical and levels pass, and slack is open on revision A's hold at act_ready
(1.1 ps at FF, with +10.5 ps of setup at SS through ``act_valid``) and on revision B's scan
inputs into ``u_slice_0`` (16.4 ps at SS). For act_ready the hold stage tried a cell more and a
cell swap at every pin of the worst hold path, in SL, L and R delay cells: no change kept its
3 ps setup margin and lifted hold above -2.3 ps by its own reading. For the scan inputs the
stage's setup repair read +2.2 ps, so there the stage and sign-off still count the port budget
from different registers.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0667 GHz
     - 1.2 GHz
   * - Scan shift (``make check-scan-shift``)
     - pass
     - not run
   * - Four-state outputs, reset from a random start, rate loop
     - pass
     - pass
   * - Flat timing, func setup at SS and hold at FF
     - A +2.66 / +4.69 ps, B +7.16 / +4.68 ps
     - A +4.68 / -6.18 ps, B -11.91 / +0.54 ps (pending)
   * - Floorplan and spares, SLVT share
     - pass: spares 1.08%, 1.95%, 1.90%; SLVT 0%, 0.6%, 0.3%
     - pass: spares 1.05%, 1.94%, 1.88%; SLVT 0%, 5.3%, 5.2%
   * - Pins
     - revision B against A: 0 differences, and the table equals release 1.2's
     - against 1.x, slice and both revisions: 0 differences
   * - Slice tests
     - 15 of 15
     - same RTL
   * - Configurations (``check-configuration-1200``)
     -
     - pass

Not run
-------

* ``make signoff`` on a clean checkout: the levels were built step by step on one build folder,
  and a stage was run again where a flow script changed. Each rebuild of an unchanged level gave
  the same GDS (SHA-256 compared for the slice, both 1.x revisions and the grade's slice).
* ``--release`` runs and the hand-off views.
* Scan shift of the 1.2 GHz grade on these layouts.
