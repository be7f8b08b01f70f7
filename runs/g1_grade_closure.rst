Speed grade 1.2 GHz: trial and closure (g1 to g11)
==================================================

The grade's levels were synthesized and laid out from release 1.2's RTL unchanged, at the
grade's constraints (``clk`` 833.3 ps, 28 ps setup and 8 ps hold uncertainty, 5% derates), with
scan flops, clock gates and the flow of 1.x. Figures are in picoseconds at SS unless a corner is
named. Placement figures use ideal clocks. "Flow" figures are the layout tool's own, "sign-off"
figures come from ``signoff run ... --only slack,clocks`` on the routed layout.

Trial at placement (g1)
-----------------------

With 1.x's settings the slice and revision A met timing at placement with margin, so no unit
needed new RTL. The worst path of each class (``make path-classes-slice-1200``,
``make path-classes-top-1200``):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Slack
     - Worst path
   * - slice
     - inputs / outputs
     - +130.8 / +72.4
     - ``pk_credit`` to its register / ``u_packer.out_last`` to ``pk_last``
   * - slice
     - mixing trees
     - +72.7
     - ``rebuild_index[0]`` to ``half_sum_q[7]`` through the table adder chain
   * - slice
     - rate loop, quantizer, corner turn, packer
     - +145.1, +85.6, +166.6, +176.1
     -
   * - slice
     - tile buffer inputs / outputs
     - +478.1 / +384.8
     -
   * - top
     - ``act_valid`` to ``u_input.act_ready``
     - +59.2
     - the west input class's worst path
   * - top
     - ``act_data`` to ``u_input.pin_data``
     - +87.4
     - no logic, pin buffer only
   * - top
     - ``act_ready`` out, AXI in, AXI out, sideband out
     - +65.1, +51.0, +98.2, +193.1
     -
   * - top
     - ``m_axi_wready`` to ``u_merge.beat_count``
     - +74.5
     -
   * - top
     - merge, FIFO in / out, index in / out
     - +46.4, +354.0 / +265.0, +297.5 / +269.7
     -
   * - top
     - slice pins in / out
     - +70.2 / +334.6
     - ``scan_in[2]`` to ``u_slice_0/scan_in[2]``

The slice then met timing through the routed stage with 1.x's settings (flow: setup +33.1, hold
+6.1 at FF), and its whole sign-off run gave SIGNOFF PASS (run s1, below).

Behind the clock tree the top failed at its west edge. The RVT tree of 1.x's settings reached
the port registers at a mean of 583.7 ps at SS (1.x's revision A: 449 ps), and the flow's final
slack was -52.4 ps, all of it on the west inputs:

.. code-block:: text

   clock network delay (propagated)   505.3   reference register, late
   input external delay               610.0
   hold11186 ... hold11219 (5 cells)  168.5   hold repair at FF
   u_input.pin_data[16] clock         441.1   early
   library setup time                 -12.5
   slack                              -51.9

A port budget counts from the mean arrival at the port registers through a reference pin, so
the timer gives no credit for the common tree, and the 5% derates fall on both whole trees,
late on the reference and early on the capture flop, and the other way round for hold at FF.
With 610 ps of input delay and a minimum of 0, the window between setup at SS and hold at FF
is about 130 ps before the data path, and the derates on two 400 to 500 ps trees take most of
it. Logic speed does not widen the window, because a faster cell is also faster at FF. What
widens it is a shorter tree, a flop with a smaller setup time, and cells whose delay falls more
at SS than at FF.

Closure of revision A (g2 to g10)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup / hold
     - Sign-off setup / hold
     - Note
   * - g1
     - 1.x's settings
     - -52.4 / +1.3
     - not run
     - RVT tree, 583.7 ps mean arrival
   * - g2
     - LVT clock buffers
     - -26.6 / +0.9
     - not run
     - tree about 440 ps at SS
   * - g3
     - SLVT clock buffers
     - -37.2 / +2.5
     - not run
     - 427 ps, no gain, dropped
   * - g4
     - LVT tree, layout tool at high effort
     - -28.0 / +0.8
     - -22.3 / -1.5
     - 30 setup and 41 hold ends, all west inputs
   * - g5
     - SLVT flops behind the west inputs
     - -25.6 / -3.0
     - -21.5 / -4.6
     - data registers' windows 8 ps and more, ``act_ready`` -8 ps
   * - g6
     - every cell from the west inputs to their registers in SLVT, SLVT delay cells, hold margin 4
     - +8.7 / -5.9
     - met / -6.1
     - ``act_ready`` alone, window +6.3 ps
   * - g8
     - scripted hold stage on the routed database (``flow/eco_timing.tcl``), one delay cell at
       ``act_ready``
     - -6.4 / +3.1
     - +1.1 / -0.1
     - clocks 16 of 16; ``pin_data[58]`` 0.1 ps short
   * - g10
     - hold stage margin 7 ps, 60 ends
     - -6.4 / +3.1
     - slack 48 of 48, clocks 16 of 16
     - met

The window of an end is taken as its setup slack at SS plus 1.9 times its hold slack at FF, the
ratio of an RVT cell's delay at SS to that at FF (LVT 1.77, SLVT 1.65). At g4 the windows of the
west registers were -6.2 ps at ``act_ready`` and 1 to 20 ps at the data registers. An SLVT scan
flop has a setup time about 15 ps below the RVT flop's at about the same hold time (g5), and
SLVT cells on the paths before it add 10 to 15 ps more (g6). The flow's own hold repair then
left ``act_ready`` 6 ps short, because on its own extraction it read setup there 8.4 ps below
sign-off and kept it. The hold stage reads all three corners on a full extraction, tries delay
cells at each input pin along an end's worst hold path, takes the smallest that lifts hold to
its margin, and holds every end behind that pin to a setup margin set 8.4 ps under sign-off's.

Pins (g11)
----------

The grade's own checks then showed that the grade's pins were those of its own pin placer,
not 1.x's: 138 of the slice's 184 pins and 486 of the top's 569 pins were elsewhere. The grade's
floorplans now take every pin's layer, place and shape from 1.x's floorplans
(``flow/pin_reference.tcl``), and the slice and revision A were laid out again.

Run s1, the slice's first whole sign-off run on its own pins, gave SIGNOFF PASS (28 passed):
setup +33.1 ps, hold +3.7 ps at FF, clock latency 218.4 ps, static drop 0.457% against 0.60%,
27.6 mW on the workload at TT, 20,606 cells from synthesis, 23,113 placed.

Run g11, with 1.x's pins
~~~~~~~~~~~~~~~~~~~~~~~~

With 1.x's pins the slice met timing again (flow: setup +28.5 ps, hold +6.2 ps), and the top was
laid out again with the same settings, then revision B from it. Run s2, the slice's whole
sign-off run on 1.x's pins, gives SIGNOFF PASS (28 passed): setup +37.0 ps, hold +5.3 ps at FF,
clock latency 232.4 ps, port registers 14.6 ps from the mean arrival, clock slew 37.7 ps,
static drop 0.457% against 0.60%, 27.46 mW, 23,029 placed cells, 4,112.6 um2 of cells at 50.1%,
mutants 28 of 30 and 16 of 20, coverage 100% and 100%, in 27 minutes at 6 jobs beside the
tops' runs, with a largest process of 5.2 GB. The whole sign-off runs of the grade's two
revisions give:

.. list-table::
   :header-rows: 1

   * - Check
     - ``atsugi_fmc_1200``
     - ``atsugi_fmc_revb_1200``
   * - slack
     - fail: setup -5.3 ps at ``u_input.pin_data[212]``, 20 ends, -37.9 ps in all; hold met
     - pass, 48 of 48
   * - electrical
     - fail: 15 scan enable pins over their slew limit, worst ``u_slice_3/scan_en`` 0.3535 ns
       against 0.2669
     - fail: the same 15 pins, worst 0.3572 ns
   * - levels
     - fail: the run started while the slice's run s2 was still going and found no finished run
       of the slice on its GDS
     - fail, as for revision A
   * - clocks, corners, sdc, constrained, exceptions, grid, ir, power, lvs, drc, routing, equiv,
       rtl, bench, coverage, gatesim, mutants, goals
     - pass: clock latency 461.3 ps, port registers 14.6 ps from the mean, clock slew 44.1 ps,
       static drop 1.694% against 1.90%, mutants 26 of 30 and 20 of 20, coverage 100% and
       99.1%, 0 DRC violations; 26 passed in 73 minutes at 6 jobs, largest process 13.4 GB
     - pass, 28 passed in 70 minutes at 6 jobs (SIGNOFF FAIL on electrical and levels)

The 20 data registers that miss setup keep 5 to 9 ps of hold at FF, and their windows are
11.6 ps and more, so no end lacks room. The hold stage put the delay there against a margin of
7 ps read on its own extraction, which stands up to 5 ps above sign-off's reading. A setup pass
in the same stage, which trims the delay cells of ends that miss setup at sign-off while hold
keeps room, is the next step. The scan enable tree is held at its placed sizes from placement
on, so no later repair reaches the branch towards ``u_slice_3`` and ``g_drain[3]``.

The project's own checks on these layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - pins against 1.x (``make check-pins-1200``)
     - pass: slice 184 pins, both revisions 569 pins, 0 differences
   * - floorplan and spares (``make check-floorplan-1200``)
     - pass: revision A 512 spares, farthest cell 28.8 um
   * - SLVT (``make check-slvt-1200``)
     - pass: revision A 4.9% (1,331 of 27,095)
   * - configurations (``make check-configuration-1200``)
     - pass
   * - flat timing on the routed netlists and the flow's parasitics
     - revision A fail, func setup -4.40 ps at SS (hold +3.72 ps at FF); revision B pass,
       setup +10.49 ps, hold +4.80 ps
   * - scan shift, four-state, reset start, rate loop
     - passed on the layouts before the pins were copied and on the RTL; not run again on g11

Not run in this session: ``make signoff`` on a clean checkout, the grade's hand-off views and
``signoff run --release`` on the grade's levels.
