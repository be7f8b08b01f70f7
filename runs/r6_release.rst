Release 1.0: sign-off run and release runs
==========================================

Run r6 is one ``make signoff`` run on a clean checkout of commit ``bb6c246``, with an empty build
folder, followed on the same checkout by ``signoff run --release`` on each level, one at a time.
``bb6c246`` is the release commit, tagged ``v1.0``.

Against r5 (``a07b658``, record ``r5_release.rst``), ``bb6c246`` adds r5's recorded figures
(``runs/signoff.csv``), the documents, and own checks of revision B: ``make signoff`` now also
judges revision B's floorplan (``scripts/check_floorplan --is-revision-b``) and SLVT share on its
final DEF, and runs flat timing across revision B's hierarchy after revision B's sign-off. No
RTL, constraint, layout script or sign-off configuration changed. Every figure that the sign-off
command wrote to ``runs/signoff.csv`` with ``--record`` equals r5's: the file, and the checkout,
stayed unchanged.

``make signoff`` took 68 minutes on 15 cores (19:11 to 20:18 UTC), against 107 for r5 on a
different host of the same size.

Verdicts of ``make signoff``
----------------------------

::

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

The last lines of each level's run::

   SIGNOFF PASS fmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS atsugi_fmc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS atsugi_fmc_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Revision B (excerpt)::

   PASS  frozen       3 of 3 items passed, 204 s
   PASS  ir           2 of 2 items passed, 649 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1497 s
   PASS  goals        7 of 7 items passed, 0 s
   figures cells_added 1879, cells_removed 1121, cells_resized 2189, cells_moved 1883
   ir_drop_pct 1.516, ir_drop_mv 10.609

Flat timing on the routed netlists and parasitics, revision A (``check-flat-timing``)::

   PASS  func   slow   setup      32.19        0.00       0.14%
   PASS  func   fast   hold        1.77        0.00       0.14%
   PASS  shift  slow   setup    4704.68        0.00       0.14%
   PASS  shift  fast   hold        1.77        0.00       0.14%
   FLAT TIMING PASS: 118829 cells, at most 1% of nets unannotated

and revision B (``check-flat-timing-revb``), new in this run::

   PASS  func   slow   setup       9.02        0.00       0.14%
   PASS  func   fast   hold        3.81        0.00       0.14%
   PASS  shift  slow   setup    4706.02        0.00       0.14%
   PASS  shift  fast   hold        3.81        0.00       0.14%
   FLAT TIMING PASS: 119587 cells, at most 1% of nets unannotated

Pin comparison::

   PINS PASS: 569 pins, 557 west, south and east, 12 north moved by 18.576 um, 0 differences

Floorplan and SLVT on the final layouts: revision A 2.369:1 judged with revision B's outline of
2.632:1 from its DEF; revision B judged as revision B; 0.0% SLVT on all three levels.

Release runs
------------

On the same checkout and build, each level in turn::

   signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL_release

Each ended in SIGNOFF PASS, with every recorded figure of ``runs/signoff.csv`` compared and
equal (excerpts)::

   fmc_slice, 10 minutes
   PASS  drc          3 of 3 items passed, 532 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 626 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   atsugi_fmc, 29 minutes
   PASS  ir           2 of 2 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1769 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atsugi_fmc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   atsugi_fmc_revb, 26 minutes
   PASS  frozen       3 of 3 items passed, 197 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 1077 s
   PASS  drc          3 of 3 items passed, 1610 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atsugi_fmc_revb: 31 passed; not applicable: antenna, rebuilt, faults

The checkout stayed clean through all three runs. Nothing was open: ``signoff/pending`` is
empty.

Figures
-------

The figures are r5's, unchanged; see ``r5_release.rst`` for the table and for revision B's
before-and-after study of static drop.

``make handoff`` on r6's build wrote all 33 views of both revisions and the slice in 29 s.
