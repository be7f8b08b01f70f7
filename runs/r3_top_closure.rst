Closure of the top against the slice that passed
================================================

Both levels were laid out again with the r1 flow fixes and the fixes below, the slice first,
and run through sign-off by class of violation. The partial runs t2 and t4 judged layouts of
the working flow, each with ``--only`` and the groups named. Run r3 is the first ``make
signoff`` run, on a clean checkout of commit ``bf2f8bf``, which rebuilds both levels to GDS,
signs each off whole and then runs the project's own checks. Figures are at SS for setup and FF
for hold, on extracted parasitics.

Partial runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Groups
     - What failed
   * - t2
     - top with the memory grid and the bump map, columns 6 um apart
     - slack, clocks, electrical, ir
     - setup -16.7 ps on 119 port inputs; hold -2.8 ps at one memory input; removal -43.5 ps
       at SS on ``reg_rst_n`` in ``shift``; drop 8.0% on VDD and 17.4% on VSS
   * - t4
     - both levels with the hold repair, the repair on extracted wires, columns at 32.4 um,
       M8 2.0 um at 10.8 um and M9 4.0 um at 10.8 um
     - slack, clocks, electrical, ir, grid, equiv, rtl (top); whole run (slice)
     - top: hold -3.4 ps at ``act_valid`` (7 ends at FF, 3 at TT); ``scan_en`` slew 0.349 ns
       against 0.32 on 5 pins; drop 1.97% on VDD and 1.79% on VSS. Slice: ``rtl`` only, on
       the reset declared synchronous

Causes and fixes
----------------

Static IR drop
~~~~~~~~~~~~~~

The power sources now stand for a bump map at one 32.4 um pitch over the whole outline, VDD
and VSS interleaved and every other row shifted by 10.8 um, the east end included
(``scripts/bump_map``, doc/integration.rst). Over each memory a grid of its own ties every M4
rail to M5 straps 1.08 um apart and carries them through M6 to M7. With that alone (t2) the drop
stayed at the east FIFO macros, 55.9 mV on VDD and 122 mV on VSS. The currents showed the eight
macros' 60 mW (sign-off adds each memory's Liberty power to the specification's figure, so this
is an estimate, and we design to it) funnelling through single M6-to-M7 vias and 1.6 um M9
straps at 0.25 ohm/um. The columns were therefore moved one bump pitch apart, the M9 straps
made 4 um wide at 10.8 um and the M8 straps 2 um at 10.8 um (t4: 1.97% and 1.79%). The drop was
then a plateau of 12 to 14 mV over the whole east end rather than a peak, so M8 was made denser
again (1.6 um at 5.4 um, the widest that the 1 um spacing of parallel wide straps allows) for
r3.

Clock
~~~~~

The memory taps through their own buffers hold the clock slew under the limit (pass in t2 and
t4). The port registers of every edge sit within 27 ps of the mean arrival at both corners (t2
layout: ``act_data`` -8.9 to +8.4 ps at SS, ``m_axi_wready`` -19.1 to +26.2 ps), so the port
skew check passes without a tree of their own.

Hold and hold cells
~~~~~~~~~~~~~~~~~~~

* Shift-mode hold between the clocks: ``reg_clk`` gets delay buffers at its root until its mean
  arrival at SS is within 10 ps of that of ``clk`` (10 buffers). In t2 every crossing end met
  hold in ``shift``.
* The repair padded ends that met hold narrowly, which is the tool's default, and stacked up to
  six buffers on port inputs whose hold needed 40 ps at FF. ``-hold_missed_only`` ends that.
* The kit's delay cells are freed for hold repair alone. Limits are repaired again right after,
  because the weakest of them broke the slew limit at SS on long wires.
* Global-route estimates put the core clock's tree 70 ps later at SS than extraction. Ends
  between the clocks that met hold on estimates missed it by 27 ps once routed, so timing is
  repaired again on extracted wires after detailed routing.
* The margin was sized from measured gaps: 4.3 ps at a memory input (t2) and 9.6 ps at the top's
  port inputs (t4), where sign-off's extraction reads the long top tree up to 17 ps slower at FF.
  The slice uses 6 ps and the top 10 ps.
* The release of ``reg_rst_n`` is timed in ``shift`` as a tester input, which the flow did not
  see. The repair constraints now add it (``constraints/atsugi_fmc_repair.sdc``).

.. list-table:: Hold cells by class (``flow/hold_classes.tcl``)
   :header-rows: 1

   * - Class
     - Slice r2
     - Slice r3
     - Top r1
     - Top t2
     - Top r3
   * - Memory inputs
     - not counted
     - 144
     - not counted
     - 1,124
     - 674
   * - Port paths
     - not counted
     - 105
     - not counted
     - 1,383
     - 506
   * - Register data
     - not counted
     - 3
     - not counted
     - 1,773
     - 316
   * - Scan links
     - not counted
     - 11
     - not counted
     - 521
     - 147
   * - Total
     - 1,578
     - 263
     - 4,560
     - 4,801
     - 1,643

The plan budgets one hold cell per memory input, about 160 per slice and 670 at the top. The
slice now needs 144 there and the top 674. The port paths stay
the largest class after the memories, because a minimum input delay of 0 from the mean arrival
meets the capture register's late clock with the ±5% derate and no common-path credit.

Gate-level simulation, equivalence and the RTL comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice reset pipeline and the slice's reset register are cleared at once on reset (commit
``30c0876``), and ``make check-reset-start`` checks it from random starts. The chains now enter
each slice from its top-level ``scan_in`` pin and take the top's flops after the slice's
``scan_out``, so every slice ``scan_in`` keeps the driver that the RTL gives it. In t4 the
equivalence and RTL checks of the top pass.

Results of r3
-------------

``make signoff`` at ``bf2f8bf`` printed::

   fmc_slice: SIGNOFF PASS
   atsugi_fmc: SIGNOFF FAIL

The slice passed every check (28 passed, 6 not applicable). The top failed three (excerpt)::

   FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry:
                      u_reg_port.reg_rdata[8] (reg_clk) to scan_out[7] (clk)
   FAIL  gatesim      fail synth/test=min_resets,seed=4: fails from seed2, seed3:
                      fmc_slice.sv:353: pix_last disagrees with the pixel count
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL atsugi_fmc (not signed off): 26 passed; failed: mutants, gatesim, crossings

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice r2
     - Slice r3
     - Top r1
     - Top r3
   * - Setup slack at SS (ps)
     - +52.9
     - +33.1
     - +9.9
     - +43.4
   * - Hold slack at FF, both modes (ps)
     - +9.5
     - +3.8
     - -118.9 (shift)
     - +2.8
   * - Clock slew at TT (ps, limit 60)
     - 39.5
     - 37.0
     - 302.1
     - 40.7
   * - Port registers from the mean arrival (ps, limit 30)
     - not recorded
     - 16.0
     - 43 (west, t1)
     - 19.9
   * - Static drop (limit)
     - 0.41% (0.75%)
     - 0.41% (0.75%)
     - 15.8% (1.75%)
     - 1.53% (1.75%)
   * - Placed cells, utilization
     - 24,625, 51.1%
     - 23,340, 50.0%
     - 29,376, 57%
     - 25,448, 56.7%
   * - Power on the workload (mW, TT)
     - 24.5
     - 24.5
     - 173.0
     - 172.3

The flow's final slack came within a few ps of sign-off's for hold (slice +6.1 against +3.8,
top +10.2 against +2.8) and under it for setup (slice +28.5 against +33.1, top +27.6 against
+43.4).

* The gate-level failure came from an assertion armed by a reset pulse that a random start
  of the top's reset synchronizer gave the slice, while the top's input logic still ran
  un-reset. The design is right, and the slice's assertions are now armed by a reset of 8
  cycles or more (``f55dd87``). The top's gate-level check then passed every run from every
  start (t5: ``--only crossings,gatesim,bench`` on the same netlists).
* The crossing is the end of chain 7, whose last flops are on ``reg_clk``. The tester reads
  ``scan_out`` only while shifting, so it is listed as static in ``func`` (t5: pass).
* The mutant miss is open. Four survivors are equivalent and the fifth, the admission term of
  ``fmc_input.sv:107`` stuck at 1, differs only in the cycle at which a commit closes
  admission, which the interface leaves free. Two attempts to catch it with tests that keep
  to the interface (the close race in ``commit_traffic``, and tiles presented while admission
  is shut for every other reason) found it unreachable (doc/verification.rst, Mutants).

The project's own checks ran only in part after r3, since the run was stopped once the top's
verdict was known. Scan shift passed on every chain of both levels (the slice's 4 chains of
5,935 flops, and the top's 8 chains of 29,124 flops through the slices' chains, chain 7 with its
lockup latch). Flat timing on r3's netlists
and parasitics (``make check-flat-timing``, run by hand) met setup by +11.8 ps and failed hold
at FF by 11.5 ps at the top's port inputs: flat timing takes the port budgets from the mean
arrival over all flops, the slices' included, which puts the reference 14 ps earlier at FF than
sign-off's mean over the top's own flops. This stays open as an own item.
