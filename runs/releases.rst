Releases
========

Releases 1.0 to 1.2 are timed at 1.0667 GHz (``clk`` 0.9375 ns); release 1.3 has the 1.2 GHz
grade beside it. The repository holds no
release tag, so a release is named by its commit. Run names refer to the records in this folder.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Levels
     - Runs
     - Record
   * - 1.0
     - ``bb6c246``
     - ``fmc_slice``, ``atsugi_fmc``, ``atsugi_fmc_revb``
     - r6
     - ``r6_release.rst``
   * - 1.1
     - ``d81823d``
     - ``fmc_slice``, ``atsugi_fmc``, ``atsugi_fmc_revb``
     - r8, r9
     - ``r8_release.rst``
   * - 1.2
     - ``a988208``
     - ``atsugi_fmc_m1``, ``atsugi_fmc_revb_m1``, with 1.1's three levels unchanged
     - r10
     - ``r10_release.rst``
   * - 1.3
     - ``6254d57``
     - ``fmc_slice``, ``atsugi_fmc``, ``atsugi_fmc_revb``, ``fmc_slice_1200``,
       ``atsugi_fmc_1200``, ``atsugi_fmc_revb_1200``
     - r13, g13
     - ``r13_release.rst``

RTL after the freeze
--------------------

The RTL was frozen at commit ``af2198c``. Two changes followed, each with the failing run named
in its commit:

* ``30c0876`` clears the slice reset at once from ``rst_n``;
* ``f55dd87`` arms the slice's simulation-only assertions on a reset of 8 cycles or more.

Release 1.0
-----------

Release 1.0's figures are in ``r6_release.rst``. ``make signoff`` took 68 minutes on 15 cores
in r6. Three of its figures are the reference for the margins of 1.1 below: revision A met setup
at SS by +43.4 ps, its port registers sat at most 19.9 ps from the mean clock arrival, and the
top needed 1,643 hold cells.

Release 1.1
-----------

Against 1.0, release 1.1 adds spare cells to the slice and the top for fixes in metal alone. It
delivers SDC files that read without the sign-off port helper and are read back by
``make handoff``, and it keeps port buffers and the scan and test enable trees through repair.
RTL, constraints and limits are unchanged. The cost of the spares against 1.0 is given in
``r8_release.rst``.

Release 1.1's figures are from run r8, one ``make signoff`` run on a clean checkout of
``d81823d`` with an empty build folder. It rebuilds all three layouts to GDS, runs the sign-off
command whole on each and then the project's own checks. It took 67 minutes on 15 cores. Run r9
repeated r8 on a new host and every recorded figure came out equal. It took 133 minutes there,
on a slower host, with the own checks running beside revision B's sign-off.

After r9, ``signoff run --release`` passed on that checkout on every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Recorded figures compared
   * - ``fmc_slice``
     - 29
     - 17 of 17
   * - ``atsugi_fmc``
     - 30
     - 18 of 18
   * - ``atsugi_fmc_revb``
     - 31
     - 18 of 18

The targets table of the README gives r8's figures for all three levels. They equal r9's and
r10's, because release 1.2 rebuilds the three base levels unchanged.

Release 1.2
-----------

Release 1.2 is metal revision 1 of both revisions of the top. It adds an AXI error flag
(``STATUS[5]``, R/W1C) and a revision register (``REVISION`` at 0x029, reads 1) to the register
block in metal alone, on 13 of 1.1's spares, so only V1 to M7 change and 1.1's base layers are
reused. Its sources are patches in ``eco/m1/``, applied to copies in the build folder. This keeps
``rtl/``, ``model/`` and ``tb/`` at 1.1's state, and the base levels rebuild 1.1's GDS bit for
bit.

Release 1.2's figures are from run r10, one ``make signoff`` run on a clean checkout of
``a988208`` with an empty build folder. All five levels gave SIGNOFF PASS and every own check
passed. The whole run took 264 minutes, of which 8 rebuilt all five GDS files. After r10,
``signoff run --release`` passed on that checkout on both ECO levels, and ``signoff/pending``
was empty:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Recorded figures compared and equal
     - Minutes
   * - ``atsugi_fmc_m1``
     - 31
     - 16 of 16
     - 58
   * - ``atsugi_fmc_revb_m1``
     - 31
     - 16 of 16
     - 53

Figures of r10 on ``a988208``, with 1.1's base levels beside their ECO levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, 1.1
     - ``atsugi_fmc_m1``
     - Revision B, 1.1
     - ``atsugi_fmc_revb_m1``
   * - Setup at SS
     - +2.6 ps
     - +2.9 ps
     - +13.0 ps
     - +12.9 ps
   * - Hold, worst corner
     - +6.2 ps (TT)
     - +4.4 ps (TT)
     - +8.9 ps (FF)
     - +8.9 ps (FF)
   * - ``core_rdata[0]`` / ``core_rdata[5]`` setup at SS
     - +136.5 / +123.1 ps
     - +31.1 / +63.9 ps
     - +110.6 / +138.9 ps
     - +31.7 / +83.1 ps
   * - Port registers from the mean arrival
     - 25.7 ps
     - 25.8 ps
     - 24.3 ps
     - 24.4 ps
   * - Power on the workload, TT
     - 173.23 mW
     - 173.23 mW
     - 173.23 mW
     - 173.23 mW
   * - Static IR drop VDD / VSS
     - 1.53% / 1.37%
     - 1.53% / 1.37%
     - 1.52% / 1.40%
     - 1.52% / 1.40%
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 32 (27 patch, 5 tie)
     -
     - 32 (27 patch, 5 tie)
   * - Masks changed
     -
     - 12: V1 to M7
     -
     - 12: V1 to M7
   * - Spares used, left
     -
     - 13, 499
     -
     - 13, 499
   * - Flat timing, setup SS / hold FF
     - +2.8 / +4.6 ps
     - +2.4 / +4.6 ps
     - +12.8 / +4.6 ps
     - +12.8 / +4.6 ps

Hold at TT in revision A fell because the port budgets count from the register nearest the mean
clock arrival. The flag's flop moved that mean by 0.04 ps, so another register with a 1.9 ps
earlier clock became the reference (``r10_release.rst``).

After release 1.2
-----------------

Run r11 fixed the testbench, which failed on other seeds and clock periods, and swept it over
seeds, clock ratios and phases (4,032 of 4,032 runs pass). With it, the sign-off command's
function checks passed on all five levels. The layouts did not change. The sweep and its results
are described in *Atsugi-FMC verification*, section Clock sweep, and the failures and fixes in
``r11_bench_sweep.rst``.

Three RTL faults followed (``1b5d28b``): AXI write data waited for the address handshake, so a
slave that holds ``m_axi_awready`` until it sees ``m_axi_wvalid`` hung the block;
``slice_idle`` rose for one cycle while a tile's last pixel was in the quantizer; and a
one-group slice dropped channels 4 to 7. Every level of both grades was laid out again with both
tops on release 1.2's register block and release 1.1's pins, and the metal-only ECO left the
build (it runs at ``983ef13``). Runs r12 and g12 signed the new layouts off
(``r12_fix_layouts.rst``); the grade's tops then missed by 1.1 and 16.4 ps.

Release 1.3
-----------

Release 1.3 is ``6254d57``. The flow extracts the routed stages as sign-off does and counts the
port budgets from the register that matches sign-off's at every corner, and the locked
testbench ends ``backpressure`` with the slave that waits for ``m_axi_wvalid`` (twelve runs).
``make signoff`` on a clean checkout of that commit signed off all six levels of both grades
(one run repeated alone after the kernel ended it for want of memory), the own checks of both
grades pass, and ``make handoff`` wrote the views of the 1.0667 GHz slice and both revisions
(``r13_release.rst``).

Open after release 1.2
----------------------

* Thin margins at the top. Revision A meets setup at SS by 2.6 ps in r8 (+43.4 ps in 1.0), and
  by 2.8 ps in flat timing, on the AXI input path from ``m_axi_wready`` to
  ``u_merge.beat_count[2]``. Its port registers sit up to 25.7 ps from the mean clock arrival
  (19.9 ps in 1.0), against a limit of 30 ps. Both are met, but a later change to revision A's
  layout will need to look at them first.
* Spare flops are not held. They carry no ``dont_touch``, because the tree builder stops on a
  flop that has it, so repair may size them or change their threshold voltage like any
  register. One of the top's 128 became ``SDFHx2`` in r8. The floorplan check accepts any SDFH
  there and lists each one.
* Hold cells move with any change of the layout. With the same logic, the top needed 1,643 in
  1.0, 1,573 in 1.1 and between 1,573 and 2,167 in the trial builds (``r8_release.rst``).
* Metal revision 1 tests. The flag set while ``AXI_ERRORS`` is saturated is not simulated
  (65,535 errors), and equivalence covers the netlist there. In revision B the patch reads
  ``~response_error`` through a hold cell, with +342.9 ps of setup left at the flag.
