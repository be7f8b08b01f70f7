Release 1.0 sign-off run
========================

Run r4 is one ``make signoff`` run on a clean checkout of commit ``73cfd01``, with an empty build
folder. It synthesizes both levels, lays out the slice, revision A and revision B to GDS, runs
the sign-off command whole on each level with ``--record``, and then the project's own checks
and the pin comparison. It holds the fixes of r3: the slice's assertions armed by a reset of 8
cycles or more (``f55dd87``), the static crossing entry for ``scan_out[7]`` and the open row for
the top's mutant score (``aafc147``), and revision B in ``make signoff`` (``73cfd01``).

The slice and revision A came out bit for bit as in r3: the RTL change of ``f55dd87`` lies in a
block that synthesis does not read, and both final DEFs are equal to r3's. The layout scripts
were moved to the tool layer's steps and options after r4 (``f3fec59``, ``ba67063``). A rebuild
of all three layouts from ``ba67063`` gave DEF and GDS files equal to r4's, byte for byte.

Verdicts
--------

``make signoff`` printed one line per level and per check::

   fmc_slice: SIGNOFF PASS
   atsugi_fmc: SIGNOFF OPEN
   atsugi_fmc_revb: SIGNOFF FAIL

Revision A (``atsugi_fmc``), whole run::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  crossings    9 of 9 items passed, 115 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  grid         7 of 7 items passed, 457 s
   PASS  placement    4 of 4 items passed, 500 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  gatesim      24 of 24 items passed, 589 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  macros       15 of 15 items passed, 614 s
   PASS  parasitics   3 of 3 items passed, 647 s
   PASS  electrical   13 of 13 items passed, 648 s
   PASS  slack        48 of 48 items passed, 649 s
   PASS  corners      11 of 11 items passed, 651 s
   PASS  lvs          7 of 7 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  exceptions   3 of 3 items passed, 1068 s
   PASS  clocks       16 of 16 items passed, 1068 s
   PASS  constrained  19 of 19 items passed, 1068 s
   PASS  sdc          21 of 21 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 1458 s
   OPEN  mutants      1 of 2 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 2576 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN atsugi_fmc (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The slice passed every check (``SIGNOFF PASS fmc_slice: 28 passed``, the same 28 as in r3).
Revision A passed 28 checks and left one open, the mutant score on its pending row.

Revision B passed 28 checks, the frozen logic, ports and pin order among them, and failed two
(excerpt)::

   PASS  frozen       3 of 3 items passed
   FAIL  ir           fail drop/VSS: 2.0773 % (at most 1.75), 14.5 mV at
                      g_drain[3].u_fifo.g_bank[1].u_ram.u_macro (422.788, 150)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL atsugi_fmc_revb (not signed off): 28 passed; failed: mutants, ir

The mutant row of the top did not cover revision B, whose configuration has a name of its own,
so both items are now on the pending list with their causes. Against revision A's final
database revision B added 1,853 cells, removed 1,137, resized 2,203 and moved 1,968, all of
them buffers and delay cells. Its chains are equal to revision A's, no shape lies above
167.184 um, and the pin comparison passes (557 west, south and east pins unchanged, 12 north
pins 18.576 um lower).

The drop of revision B sits at the upper FIFO bank of ``g_drain[3]``, 3 um below its north
edge. With five bump rows over the lower outline the nearest bumps to that bank carry VDD.
Run t6 swapped the nets of the bump map on the same layout (``--only ir``): VSS then passed and
VDD failed at the same bank by 2.04%. The miss stays open.

Figures
-------

Sign-off figures, with setup at SS and hold at the worst corner of both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmc_slice``
     - Revision A
     - Revision B
   * - Die (um)
     - 99.09 x 99.09
     - 439.992 x 185.760
     - 439.992 x 167.184
   * - Placed cells, utilization
     - 23,340, 50.0%
     - 25,448, 56.7%
     - 26,164, 63.0%
   * - Setup slack, ``func`` at SS (ps)
     - +33.1
     - +43.4
     - +7.7
   * - Hold slack at FF, both modes (ps)
     - +3.8
     - +2.8
     - +10.2
   * - Hold slack at TT and SS (ps)
     - +13.4, +22.2
     - +6.3, +15.2
     - +18.2, +24.5
   * - Mean clock arrival at SS (ps)
     - 222
     - ``clk`` 449, ``reg_clk`` 497
     - ``clk`` 451, ``reg_clk`` 501
   * - Clock skew, port registers from the mean (ps)
     - 38.5, 16.0
     - 35.7, 19.9
     - 33.8, 17.9
   * - Clock slew at TT (ps, limit 60)
     - 37.0
     - 40.7
     - 38.0
   * - Static drop (limit)
     - 0.41% (0.75%)
     - 1.53% (1.75%)
     - 2.08% (1.75%), VSS
   * - Power on the workload at TT (mW)
     - 24.5
     - 172.3
     - 172.4
   * - Hold cells (at memory inputs)
     - 263 (144)
     - 1,643 (674)
     - 1,972 (746)
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - Mutants, control mutants
     - 28 of 30, 16 of 20
     - 25 of 30, 20 of 20
     - 25 of 30, 20 of 20

The project's own checks on r4's netlists and parasitics:

The own checks ran as separate make calls of the same targets on r4's outputs beside the run,
with the same results, and then in the run itself, which printed::

   check-scan-shift: pass
   check-four-state: pass
   check-reset-start: pass
   check-flat-timing: FAIL (build/checks/check-flat-timing.log)
   check-floorplan-final: pass
   check-slvt-final: pass
   check-rate-loop: pass
   compare-pins: pass

Flat timing met setup by +11.8 ps in both modes and failed hold at FF by 11.5 ps at the top's
port inputs, as in r3 and for the cause given there.

Not run
-------

``signoff run signoff/fmc_slice.toml --release`` then ran from a clean checkout of
``46e2559``, which records r4's figures in ``runs/signoff.csv`` and builds r4's layouts byte for
byte, on r4's build folder. It passed (excerpt)::

   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run was not made on either revision of the top. Each has open rows, which a
release run fails, and the session had no time left for it. Release 1.0 is therefore not made,
and no tag was set.

``make handoff`` built all 33 views of the slice and both revisions from r4's outputs.
