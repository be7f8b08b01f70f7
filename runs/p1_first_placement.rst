First placement of both levels
==============================

This run took the first full-size netlists of ``fmc_slice`` and ``atsugi_fmc`` through
synthesis, floorplan, grid, scan swap and stitching, and timing-driven placement with repair.
It decided that no RTL path needed restructuring before the clock tree, and that ``GROUPS``
stays at 2.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Plan
     - Die (um)
     - Placed utilization
   * - ``fmc_slice``
     - 21,149
     - 27,000
     - 98.874 x 99.360
     - 48.7%
   * - ``atsugi_fmc``
     - 16,415
     - 16,000
     - 439.992 x 185.760
     - 56% (slices counted as macros)

The slice is 22% under the planned size with ``GROUPS`` at 2. ``GROUPS`` at 1 would halve the
mixing array (about 5,800 cells less) and the input rate, so 2 stays nearest the plan and is
the only value that reaches 32 bytes per cycle. The corner turn, packer and control came out
smaller than the plan's estimate (3,300 cells against 9,000), because the plane words are
written straight from the second row register and the tile buffers hold the planes.

Timing
------

Ideal clocks, SS corner, 5% derate, 28 ps setup uncertainty, scan flops in place.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``fmc_slice``
     - +44.4
     - 0
     - 0%
   * - ``atsugi_fmc``
     - +78.0
     - 0
     - 0%

The slice's worst paths are logic-bound. The sign-and-magnitude step after the mixing output
is a 17-cell ripple of AO21 cells, and the second quantizer stage runs from the carry-save
product through three full adders to the clamp::

   u_quantizer.product_sum[155] -> u_quantizer.out_code[47]      slack 46.2
   g_group[1]...coefficient[55] -> u_row_delay.magnitude_line[135] slack 46.3

At the top the port-budget paths lead. ``m_axi_wready`` reaches the merge's beat counter and
the AXI master's accepted count after its 420 ps budget (+78.0 ps), and ``act_valid`` reaches
``act_ready`` after its 610 ps (+80.9 ps).

Not checked here
----------------

Hold, clock skew, routing congestion and the shift mode were not judged, since the clock tree
is not built. The top was timed through the slice's placed timing views, which are estimates.
