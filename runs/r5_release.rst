Release 1.0 sign-off run
========================

Run r5 is one ``make signoff`` run on a clean checkout of commit ``a07b658``, with an empty build
folder. It rebuilds the slice, revision A and revision B to GDS, runs the sign-off command whole
on each level with ``--record``, and runs the project's own checks and the pin comparison beside
revision B's sign-off. It took 107 minutes on 15 cores: 4 for synthesis and the three layouts,
16 for the slice's sign-off, 46 for revision A's and 41 for revision B's, with the own checks in
parallel to the last. Its figures are in ``runs/signoff.csv`` (``2c403dd``).

Against r4 it holds three changes, each aimed at one open item of r4:

- The close of admission after a COMMIT request has a window in core cycles, stated in
  *Atsugi-FMC interface*, section Commit, and the close race of ``commit_traffic`` holds every
  tile to it (``ac18480``). This catches mutant 13 (``fmc_input.sv:107``), which admitted a first
  beat of cycle 4 under the old configuration.
- The flat timing check takes its port budgets from the top's own registers, as the top's
  sign-off does (``a45c868``).
- Revision B's memories get M7 straps of their own, and its bump rows are placed so that VSS
  stands over the east FIFO column (``e42501a``). Revision A is unchanged.

Revision A's and the slice's DEF files are equal to r4's. Revision B's differ only in the
memory straps and the routing around them.

Verdicts
--------

``make signoff`` printed::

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

The last lines of each level's run::

   SIGNOFF PASS fmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atsugi_fmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atsugi_fmc_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Mutants (revision A; revision B runs the same RTL and testbench)::

   PASS  mutants      2 of 2 items passed, 1271 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught

Revision B, static drop and the ECO figures::

   ir      drop/VDD 1.5156 % (at most 1.75), 10.6 mV at u_slice_1 (165.321, 48.957)
   ir      drop/VSS 1.3914 % (at most 1.75), 9.74 mV at u_slice_3 (383.481, 48.573)
   frozen  ports 0 changes, logic 0 changes, pin_order 0 changes
   figures cells_added 1879, cells_removed 1121, cells_resized 2189, cells_moved 1883

Flat timing on the routed netlists and parasitics::

   PASS  func   slow   setup      32.19        0.00       0.14%
   PASS  func   fast   hold        1.77        0.00       0.14%
   PASS  shift  slow   setup    4704.68        0.00       0.14%
   PASS  shift  fast   hold        1.77        0.00       0.14%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmc_slice``
     - ``atsugi_fmc`` (A)
     - ``atsugi_fmc_revb`` (B)
   * - Setup at SS, ``func``
     - +33.1 ps
     - +43.4 ps
     - +9.7 ps
   * - Hold at FF, both modes
     - +3.8 ps
     - +2.8 ps
     - +10.3 ps
   * - Static drop VDD / VSS
     - 0.39% / 0.41%
     - 1.53% / 1.37%
     - 1.52% / 1.39%
   * - Clock slew at TT
     - 37.0 ps
     - 40.7 ps
     - 38.0 ps
   * - Port registers from the mean, ``func`` at SS
     - 16.0 ps
     - 18.6 ps
     - 10.8 ps
   * - Mutants, all / control
     - 28 of 30 / 16 of 20
     - 26 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - Power on the workload, TT
     - 24.5 mW
     - 172.3 mW
     - 172.4 mW

Revision B before and after
---------------------------

In r4 revision B failed static drop on VSS at the upper FIFO bank of ``g_drain[3]``, 3 um below
its north edge (2.08%, 14.5 mV). Two causes added up. The bump rows, centred in the smaller
outline, left the nearest VSS bump 34 um from that bank. Each FIFO macro reached the M8 mesh
through one M7 strap of each net at the core pitch of 10.8 um, and for VSS that strap stood just
outside the macro. The fix was tried with sign-off's ``ir`` check on layouts built from r4's
revision A (``--only ir``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
   * - r4
     - none
     - 1.64%
     - 2.08%
   * - t6
     - nets of the bump map swapped
     - 2.04%
     - passed
   * - revb_exp2
     - bump rows from an origin, VSS over the east column at the top
     - 1.79%
     - passed
   * - revb_exp1
     - M7 straps at 2.7 um over the memories
     - 1.08%
     - 1.59%
   * - revb_exp3
     - both
     - 1.31%
     - 1.15%
   * - r5
     - both, whole run
     - 1.52%
     - 1.39%

In r5 the worst points moved from the FIFO banks to the slices, as in revision A. Sign-off adds
each memory's Liberty power to the specification's figure, so the macro currents, and the drop
at the banks, are estimates.

Release runs
------------

``signoff run --release`` was run on a clean checkout of ``2c403dd``, which holds r5's recorded
figures, with r5's layouts and sign-off folders::

   signoff run signoff/atsugi_fmc.toml --release -j 8 --out build/signoff/atsugi_fmc_release

It passed every check and compared all 18 recorded figures (excerpt)::

   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atsugi_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of the slice was started after it and had passed lock, design and bench
without a miss, but had not finished when this record was written. Revision B's release run was
not made. Release 1.0 is therefore not complete, and no ``v1.0`` tag exists.
All three release runs were made after r6, on ``bb6c246`` (``r6_release.rst``).

``make handoff`` on r5's build wrote all 33 views of both revisions and the slice.
