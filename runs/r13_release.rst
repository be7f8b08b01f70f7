Runs r13 and g13: release 1.3
=============================

Release 1.3 is commit ``6254d57``: both grades' levels laid out from the RTL of ``1b5d28b`` with
release 1.2's register block and release 1.1's pins, as in runs r12 and g12, with three changes
of the flow and checks:

* the hold stage and the final stage have the routed layout extracted by OpenROAD as sign-off
  extracts it, and the hold stage counts the port budgets from the register that matches the
  register sign-off names at each corner (``e96caeb``);
* the hand-off SDC takes its reference registers the same way (``35c36cf``);
* flat timing runs in OpenSTA and names its reference registers in OpenROAD (``731ac0b``,
  ``015f900``).

The testbench is the locked one with twelve runs, whose ``backpressure`` ends with a slave that
holds ``m_axi_awready`` until it sees ``m_axi_wvalid`` (``3522a51``). Run r13 is the 1.0667 GHz
grade and run g13 the 1.2 GHz grade.

How the run went
----------------

``make signoff`` ran on a clean clone of ``6254d57`` with an empty build folder. It laid out
the six levels (1,056 s of layout stages in all), signed off both slices side by side, then the
four tops side by side at 4 jobs each, then ran the own checks of both grades. The kernel ended
the sign-off run of ``atsugi_fmc_revb_1200`` for want of memory after its ``design`` check, so
that level had no verdict and ``make signoff`` ended non-zero. That run was repeated alone on
the same checkout with the same command (``signoff run signoff/atsugi_fmc_revb_1200.toml -j 6
--record``), and the grade's own checks were run again after it (``make grade-checks``). The
sign-off target now runs the tops two at a time (``b808e94``).

The clone sits outside the project's parent folder, so ``lock`` reads "not applicable" in
every run. ``signoff lock`` in the working tree, whose locked files equal the clone's, passed:
0 of 111 locked files missing or changed.

Sign-off
--------

Each level by one whole ``signoff run`` with ``--record``. Slacks in ps, the worst over both
modes and all corners; drop at the top as VDD / VSS.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (passed)
     - Setup SS / hold
     - Port registers from the mean
     - Drop
     - Mutants, control
   * - ``fmc_slice`` (r13)
     - SIGNOFF PASS (27)
     - +55.1 / +4.7
     - 9.2
     - 0.41%
     - 29 of 30, 18 of 20
   * - ``atsugi_fmc`` (r13)
     - SIGNOFF PASS (28)
     - +18.4 / +7.5
     - 21.8
     - 1.53% / 1.37%
     - 27 of 30, 19 of 20
   * - ``atsugi_fmc_revb`` (r13)
     - SIGNOFF PASS (29)
     - +20.6 / +7.4
     - 23.2
     - 1.54% / 1.41%
     - 27 of 30, 19 of 20
   * - ``fmc_slice_1200`` (g13)
     - SIGNOFF PASS (27)
     - +37.3 / +4.3
     - 10.4
     - 0.46%
     - 29 of 30, 18 of 20
   * - ``atsugi_fmc_1200`` (g13)
     - SIGNOFF PASS (28)
     - +6.1 / +5.0
     - 25.0
     - 1.71% / 1.54%
     - 27 of 30, 19 of 20
   * - ``atsugi_fmc_revb_1200`` (g13)
     - SIGNOFF PASS (29), the repeated run
     - +3.4 / +3.2
     - 15.7
     - 1.70% / 1.56%
     - 27 of 30, 19 of 20

The survivors are those of r12 (*Atsugi-FMC verification*, section Mutants).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - 1.x: scan shift, four-state outputs, resets from a random start, floorplan and SLVT
       rules, rate loop, pin comparison, slice tests
     - all pass; 8 chains of 29,381 flops shift bit for bit at the top; SLVT 0.0% at every level
   * - 1.x: flat timing, revision A
     - pass: setup +18.42 ps at SS, hold +4.68 ps at FF (both modes)
   * - 1.x: flat timing, revision B
     - pass: setup +20.64 ps, hold +4.67 ps
   * - Grade: configurations, four-state, reset start, rate loop, floorplan, SLVT, pins
       against 1.x, pin comparison
     - all pass; SLVT 0.0%, 6.5% and 6.4%
   * - Grade: scan shift and flat timing
     - pass after the repeated run (11 of 11): 8 chains of 29,373 flops shift bit for bit; flat timing of revision A setup +6.07 ps, hold +4.25 ps, of revision B setup +3.38 ps, hold +3.23 ps

Hand-off
--------

``make handoff`` on the same checkout after the sign-off runs wrote 39 files (SHA256SUMS):
the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes of ``fmc_slice``,
``atsugi_fmc`` and ``atsugi_fmc_revb``, with three clock arrival reports and three spare lists.
Every SDC read back at every corner. The ``func`` read-back at SS gave setup +49.94, +18.84 and
+21.86 ps (slice, A, B), and hold at FF +4.70, +7.47 and +7.39 ps.

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``6254d57``: 19 of 19 parts, exit 0 in
632 s, beside the layout stages of this run. On a clean clone of ``2024046``, with this record
and the notes, alone: 19 of 19 parts, exit 0 in 572 s.

Not run
-------

``signoff run --release`` was not run on these levels.
