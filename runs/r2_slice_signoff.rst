Slice sign-off with the r1 fixes
================================

The slice was laid out again with the three flow changes that r1 called for, and had a whole
sign-off run (``--record``). Every check passed. The only failing items were the pending rows
of r1 that no longer had a failure under them, so the rows were removed and the run repeated
without them.

Changes
-------

* Every port gets a buffer at placement. r1 had left ``cfg_valid``, ``pix_valid``,
  ``pk_credit`` and two ``scan_out`` bits meeting logic directly.
* Each tile buffer's clock pin hangs on a buffer of its own, fed from the net above its nearest
  leaf. In r1 the pins sat on leaf nets, and 50 flops on those nets saw 96.6 ps of clock slew.
* The M5 straps stand at 2.7 um instead of 5.4. Sign-off counts each tile buffer at about
  7.9 mW (its Liberty power plus the specification's 2.0 mW), and the drop at the buffers was
  the worst of the slice.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Setup slack at SS (ps)
     - +42.9
     - +52.9
   * - Hold slack at FF (ps)
     - +8.9
     - +9.5
   * - Clock slew at TT (ps, limit 60)
     - 96.6
     - 39.5
   * - Clock skew, latency (ps)
     - 55, 230
     - 40, 247
   * - IR drop (limit 0.75%)
     - 0.91%
     - 0.41%
   * - Ports without a buffer
     - 5
     - 0
   * - Placed cells, utilization
     - 24,615, 51.0%
     - 24,625, 51.1%
   * - Power (mW, workload)
     - 24.5
     - 24.5

Router violations, DRC and LVS stayed clean, and gate-level runs, equivalence, the RTL
comparison and mutants passed. Antennas are not applicable, since the kit has no antenna
rules.

The repeat without the stale rows, on the same layout, ended as follows (excerpt)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  rtl          6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 157 s
   PASS  electrical   13 of 13 items passed, 157 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  corners      11 of 11 items passed, 158 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  routing      6 of 6 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  crossings    2 of 2 items passed, 262 s
   PASS  macros       7 of 7 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 452 s
   PASS  clocks       10 of 10 items passed, 452 s
   PASS  constrained  19 of 19 items passed, 452 s
   PASS  sdc          20 of 20 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 659 s
   PASS  bench        15 of 15 items passed, 668 s
   PASS  drc          3 of 3 items passed, 817 s
   PASS  gatesim      24 of 24 items passed, 824 s
   PASS  power        3 of 3 items passed, 827 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 942 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fmc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
