Atsugi-FMC flow
===============

The block is implemented at two levels. The slice ``fmc_slice`` is synthesized, floorplanned and
placed on its own, and its LEF and timing views stand for ``u_slice_0`` to ``u_slice_3`` at the
top ``atsugi_fmc``. Each level runs the same stages. Synthesis writes a netlist, and the layout
stages in ``flow/`` take it through floorplan, power grid, scan swap and placement with timing
repair. Every stage saves a database and a DEF, so that the clock tree, routing and sign-off
steps can continue from the last one. The tool at each step and its version are listed in the
tools README.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-slice``, ``make synth-top``
     - ``build/synth/<level>/netlist.v``
   * - ``make place-slice``
     - ``build/pnr/fmc_slice/4_place.odb`` and ``.def``
   * - ``make abstract-slice``
     - ``build/pnr/fmc_slice/fmc_slice.lef`` and ``fmc_slice_{slow,typical,fast}.lib``
   * - ``make place-top``
     - ``build/pnr/atsugi_fmc/4_place.odb`` and ``.def``, after the slice views
   * - ``make equivalence-slice``
     - Equivalence of the synthesized and the placed slice against the RTL
   * - ``make images``
     - ``doc/images/fmc_slice_placed.png`` and ``atsugi_fmc_placed.png``
   * - ``make ci``
     - The slice through placement and equivalence, the top through synthesis, the own
       checks in ``scripts/`` and the sign-off groups that need no layout

Any stage can also be asked for by its file, as in
``make LEVEL=atsugi_fmc build/pnr/atsugi_fmc/2_grid.odb``.

A stage runs again only when the content of its inputs changes, not their dates. Each stage has
a fingerprint file (``<stage>.hash``) that holds a hash of its scripts, its settings from
``flow/settings.mk`` and ``flow/<level>.mk``, the SDC, the tool versions and the fingerprint of
the stage before it. Make rewrites the fingerprint only when the hash changes, so an edit of the
placement density reruns placement alone, and an RTL edit reruns everything from synthesis. Every
file under ``build/`` is made from the committed files.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Slice
     - Top
   * - Synthesis
     - ``tools/synth.tcl``
     - RVT and LVT at SS, registers kept, instantiated clock gates kept
     - 10 s
     - 6 s
   * - ``1_floorplan``
     - ``floorplan_<level>.tcl``
     - Outline, rows, tracks, macros, blockages, pins
     - 2 s
     - 2 s
   * - ``2_grid``
     - ``grid_<level>.tcl``
     - Taps and end caps, power grid, grid check
     - 1 s
     - 2 s
   * - ``3_scan``
     - ``scan.tcl``
     - DFFHQN swapped for SDFH
     - 1 s
     - 1 s
   * - ``4_place``
     - ``place.tcl``
     - Timing-driven global placement, chain stitching, repair, detailed placement, checks
     - 9 s
     - 13 s
   * - Views
     - ``abstract.tcl``
     - LEF and one timing view per corner
     - 3 x 2 s
     -
   * - Equivalence
     - ``equivalence_netlist.tcl``
     - Placed netlist against the RTL, ``scan_en`` held low
     - 12 s
     -

Run times are wall-clock times on 8 threads. Every layout run is pinned to 8 threads
(``THREADS`` in ``flow/settings.mk``).

Synthesis
---------

Synthesis maps to the RVT and LVT cells of the slow corner (SS, 0.63 V, 100 C) and the macros'
own views, against the ``func`` constraints. SLVT is left to repair in placement. The script keeps
every register of the RTL under its own name and polarity, so that the equivalence check and the
sign-off register check can pair them. ``DFFHQx4`` is barred because it has no scan twin, so
flops map to ``DFFHQN``. The clock gates that the RTL instantiates stay as written. The slice is
synthesized as its own level. The top is synthesized with ``fmc_slice`` as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um\ :sup:`2`)
     - Plan
   * - ``fmc_slice``
     - 21,149
     - 5,936
     - 3,422
     - 27,000 cells
   * - ``atsugi_fmc``
     - 16,415
     - 5,397
     - 2,626
     - 16,000 cells

The slice is 22% below the planned count and the top 3% above it.

Slice floorplan
---------------

The slice core is sized for 47% utilization of cells and macros, counted after the scan swap.
Each DFFHQN grows by 0.073 um\ :sup:`2` when it becomes an SDFH, which the floorplan stage adds
before it sizes the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um\ :sup:`2`)
   * - Cells from synthesis
     - 3,421.8
   * - Scan growth, 5,936 flops
     - 432.7
   * - Two ``fakeregfile_128x64``, 8.36 x 33.6 um each
     - 561.8
   * - Sum
     - 4,416.3
   * - Core at 47%
     - 9,396.4

The square root of the core area is 96.93 um. The height is rounded up to 360 rows of 0.27 um
(97.20 um), and the width to whole sites of 0.054 um for the same area (96.714 um). A margin of
1.08 um on each side gives a die of 98.874 x 99.36 um, 0.995:1. The stage recomputes these
figures from each new netlist and prints them in its log.

* The two tile buffers stand flush with the east edge of the core, stacked around its middle, in
  R0. Their pins are on the west edge in M4, so they face the corner turn. The stack starts on a
  multiple of 2.16 um, where rows and M4 tracks meet, so every macro pin lies on a track.
* All 184 pins are on the north edge in M5. The pixel input takes the west 42% of the edge, the
  packed output and ``pk_credit`` the east 42%, and clock, reset, configuration and test the
  16% between them.
* Signals use M2 to M6.
* Rows stay 2.16 um clear of the macros, which is the halo.

Top floorplan
-------------

The top outline is 440 x 186 um nominal, rounded down to whole sites and rows of a core with a
1.08 um margin. The result is 439.992 x 185.76 um (2.37:1).

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Slices
     - 4 x 98.874 = 395.5 um
   * - Channels
     - 3 x 9.99 um
   * - Gaps to the west and east edges
     - 7.34 and 7.16 um
   * - Slice row height
     - 1.08 + 99.36 = 100.44 um
   * - Strip for the top's logic
     - 185.76 - 100.44 = 85.32 um
   * - Ceiling for west and east pins and macros (90%)
     - 167.18 um

The strip is 2.7 um lower than the plan's 88 um, because the slice came out 99.36 um tall rather
than 96 um. A slice taller than about 102.5 um would no longer leave 10 um channels in 440 um.

* The slices stand on the south edge of the core, ``u_slice_0`` in the west, in R0. Their x
  positions are multiples of 0.432 um, where sites and M5 tracks meet, so the slices' M5 pins
  lie on the top's tracks.
* Hard placement blockages cover the channels and the two edge gaps up to the top of the
  slices, so that no cell is placed there. The blockages stop short of the row ends, where the
  grid stage puts its end caps. The flow inserts no port buffers, so nothing is placed there.
* The eight ``fakeregfile_64x64`` stand in four columns of two (one column per slice, banks 0 and
  1 stacked) and the ``fakeram7_256x32`` in a fifth column to their west, nearest the register
  block. All are in R0 with their pins facing west to the merge. Columns are 6 um apart, and the
  bank leaves a 12 um zone at the east edge for the AXI output registers.
* The bank starts 6 um above the slices, clear of the north pins of ``u_slice_3`` under it. The
  FIFO columns reach 164.0 um and the index table 150.0 um, both below the ceiling.
* The activation pins are on the west edge and the AXI pins on the east edge, between the top of
  the slices and the ceiling, in M4 and M6. ``clk`` and ``rst_n`` are on the north edge within
  5 um of its middle, and the sequencer pins on the north edge east of them. The register-port,
  ``reg_clk``, ``reg_rst_n`` and test pins are on the south edge at the channel between
  ``u_slice_1`` and ``u_slice_2``, in M5 and M7.
* Signals use M2 to M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - Rails on every row
     - Rails on every row of the strip
   * - M5
     - 0.12 um straps at 5.4 um
     - 0.12 um straps at 5.4 um, strip only
   * - M6
     - 0.288 um straps at 5.4 um, the supply pins
     - 0.288 um straps at 5.4 um, strip only
   * - M7
     -
     - 0.544 um straps at 10.8 um over the whole die
   * - M8, M9
     -
     - 1.6 um mesh at 21.6 um over the whole die, the supply pins on M9

The macros bring VDD and VSS on M4 and are joined to the M5 straps that cross them. The slices
are joined from their M6 pins to the top's M7 straps. Vias between M6 and M7 use a cut pitch of
0.08 um, because the default arrays stand 34 nm apart where the V6 rule asks for 45 nm. Vias
between M8 and M9 use 0.114 um. The platform gives M8 and M9 no resistance, so every stage sets
them to the values of the extraction rules (``flow/layer_rc.tcl``), so that the grid can be
analysed. The grid stage runs ``check_power_grid`` on VDD and VSS.

Taps (``TAPCELL_ASAP7_75t_R``) are placed 25 um apart, with the same cell as the end cap of every
row piece.

Scan
----

After the grid, every DFFHQN is replaced by its SDFH twin of the same drive and threshold, under
the same name, with its SE pin on ``scan_en``. SDFH has only QN, so each link of a chain inverts.
Flops with an asynchronous reset (the two reset synchronizers at the top) have no scan twin and
stay as they are. The first stages of the two-flop synchronizers (``*_sync.first``) are left out
by name.

The chains are stitched in the placement stage, after the first global placement. The flops are
ordered along a serpentine over 10 um bands of rows and cut into as many chains as there are
``scan_in`` ports.

* In the slice, each of the 4 chains runs from ``scan_in[k]`` to ``scan_out[k]``. The tie cells
  that held ``scan_out`` low in the RTL are removed.
* At the top, the RTL already passes ``scan_in`` through ``u_slice_0`` and ``u_slice_1`` (chains
  0 to 3) or ``u_slice_2`` and ``u_slice_3`` (chains 4 to 7) to ``scan_out``. The top's own flops
  are put ahead of the slices on each of the 8 chains. The 80 flops on ``reg_clk`` lead chain 7
  and hand over through a lockup latch on ``reg_clk`` (``DLLx1``).

Placement and repair
--------------------

Placement and repair run at the slow corner with the platform's wire values, and with the
``func`` SDC, which holds the 28 ps setup uncertainty and the 5% derate.

#. Timing-driven global placement at a target density of 0.62, with one site of padding on each
   side of every cell.
#. Scan chains stitched in placed order.
#. ``repair_design``, detailed placement and mirroring.
#. ``repair_timing`` for setup with RVT and LVT, then detailed placement.
#. If setup still fails, SLVT is freed and ``repair_timing`` runs again. The stage fails if SLVT
   passes 28% of the cells.

Results
-------

Figures are after the placement stage, at SS with placement parasitics and ideal clocks. The
top timed the slices through their placed views, which are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Utilization
     - SLVT
   * - ``fmc_slice``
     - +44.4
     - 0
     - 22,396
     - 48.7%
     - 0%
   * - ``atsugi_fmc``
     - +78.0
     - 0
     - 20,554
     - 56.2%
     - 0%

The target was a WNS no worse than -47 ps at each level.

* The worst slice paths end in the quantizer's code register (``u_quantizer.out_code``, from
  ``u_quantizer.product_carry`` and ``product_sum``), in the row delay and in the rate loop
  (``u_rate_loop.row_cost``). They are logic: 17 cells, among them a chain of full adders, with
  loads under 4 fF.
* The worst top paths start at ports. ``m_axi_wready`` reaches ``u_merge.beats_in_flight`` and
  ``u_axi.accepted`` through about ten cells after its 420 ps budget, and ``act_valid`` reaches
  ``u_input.act_ready`` after its 610 ps budget. The worst path between registers ends in
  ``u_reg_core.tiles_in_block`` with 82 ps to spare.

Checks
------

The placement stage fails, and so does the make target, on any of these:

* an unconstrained endpoint, an unclocked register, a loop or a lost generated clock
  (``check_setup``);
* a constraint that matches nothing, which stops the layout run at that line of the SDC;
* an illegal placement, or a macro that is not fixed, lies outside the core, is off the
  manufacturing grid, is not in R0, or overlaps another macro;
* a supply pin without a net, or a grid that ``check_power_grid`` rejects;
* an SLVT share above 28%.

``check_setup`` also lists endpoints that an exception leaves untimed on purpose. Each listed
endpoint is therefore asked for an untimed path with ``report_checks -unconstrained``. Only one
that still has such a path fails the stage. The others are printed as untimed by exceptions.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the stage printed
   * - The slice SDC without its input delays
     - ``CHECK FAILED: 101 unconstrained endpoints, such as {cfg_addr_q[0]$_DFF_P_/D} ...``
   * - ``set_false_path -to [get_ports {no_such_port}]`` added to the slice SDC
     - The floorplan stage stops at that line of the SDC
   * - One tile buffer moved onto the other
     - ``CHECK FAILED: macros ... overlap``, ``macro ... is not fixed``, ``illegal placement``
   * - The VDD pin of one cell disconnected
     - ``unconnected supply: _22711_/VDD``, ``CHECK FAILED: 1 supply pins are unconnected``

With a false path from ``scan_in`` added to the slice SDC, the first scan input of each of the 4
chains is listed by ``check_setup`` and reported as untimed by an exception, and the stage
passes.

Equivalence
-----------

The placed slice netlist, with tap cells and the ``scan_out`` ports taken off, is proved equal to
the RTL with ``scan_en`` held at 0 and ``scan_out`` removed from the reference. The synthesis
stages serve as hints. The proof takes about 12 s. The synthesized netlist is checked the same
way (``make LEVEL=fmc_slice equivalence-synth``, 11 s). With one AND2 of the synthesized netlist
changed to an OR2, the check ends not equivalent.

Slice views
-----------

The slice LEF (``write_abstract_lef -bloat_occupied_layers``) and one timing view for each corner
(slow, typical, fast) are written from the placed slice. Each view is written in a session that
loads only its own corner, from the ``func`` SDC without its ``set_driving_cell`` line, which
would otherwise be counted into every arc. They are estimates until the slice has a clock tree
and routing.

Open items
----------

* Clock tree, hold repair, routing, GDS and the ``shift`` mode are not run yet. The slice views
  come from the placed slice with ideal clocks.
* The top netlist is not checked for equivalence. Its slices are black boxes whose scan inputs
  the chains move, so that check needs the slices' scan pins taken off both sides first.
* The top's own chains are not yet balanced against the slice chains they lead into.
