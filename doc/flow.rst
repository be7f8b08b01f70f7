Atsugi-FMC flow
===============

The block is implemented at two levels. The slice ``fmc_slice`` is synthesized and laid out to
GDS on its own, and its LEF, timing views and GDS stand for ``u_slice_0`` to ``u_slice_3`` at
the top ``atsugi_fmc``. Each level runs the same stages. Synthesis writes a netlist, and the
layout stages in ``flow/`` take it through floorplan, power grid, scan swap, placement, clock
tree, global and detailed routing and fill. Every stage saves a database and a DEF, so that a
change reruns only the stages after it. The tool at each step and its version are listed in
the tools README.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-slice``, ``make synth-top``
     - ``build/synth/<level>/netlist.v``
   * - ``make place-slice``, ``make place-top``
     - ``build/pnr/<level>/4_place.odb`` and ``.def``
   * - ``make route-slice``, ``make route-top``
     - ``build/pnr/<level>/8_final.odb``, ``.def``, ``.v``, ``.spef`` and ``scan_chains.txt``
   * - ``make gds-slice``, ``make gds-top``
     - ``build/pnr/<level>/final.gds``, the top with the slice's GDS inside
   * - ``make abstract-slice``
     - ``build/pnr/fmc_slice/fmc_slice.lef`` and ``fmc_slice_{slow,typical,fast}.lib``, from the
       routed slice
   * - ``make equivalence-slice``
     - Equivalence of the synthesized and the placed slice against the RTL
   * - ``make images``, ``make images-routed``
     - ``doc/images/<level>_placed.png`` and ``<level>_routed.png``
   * - ``make revb``
     - Revision B in ``build/pnr/atsugi_fmc_revb/``, laid out from revision A's final database
       (see Revision B)
   * - ``make compare-pins``
     - The pin comparison of both revisions, ``doc/pin_comparison.rst``
   * - ``make image-revb``
     - ``doc/images/atsugi_fmc_revb_routed.png``
   * - ``make cost``
     - Cells, spares, hold cells, areas and leakage of each final layout
   * - ``make bench-sweep``
     - The testbench over seeds and clock periods (*Atsugi-FMC verification*, section Clock
       sweep)
   * - ``make signoff``
     - Every level of both grades to GDS, the sign-off command whole on each, then the own checks and
       the pin comparisons, one line each (see Sign-off run)
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions and of the
       slice in ``build/handoff/``, after ``make signoff``, with every SDC read back at each
       corner
   * - ``make ci``
     - Both grades side by side: each slice through placement and equivalence, each top through
       placement, the floorplan and SLVT rules, the own checks' self-tests, the slice tests, the
       sign-off groups that need no layout, the early checks of all six levels and the bench
       sweep's subset
   * - ``make signoff-1200``
     - The 1.2 GHz grade's three levels to GDS, the sign-off command whole on each and the
       grade's own checks (``make grade-checks``)

Every target of the top needs the slice views, so it routes the slice first. Any stage can also
be asked for by its file, as in ``make LEVEL=atsugi_fmc build/pnr/atsugi_fmc/6_groute.odb``.

A stage runs again only when the content of its inputs changes, not their dates. Each stage has
a fingerprint file (``<stage>.hash``) that holds a hash of its scripts, its settings from
``flow/settings.mk`` and ``flow/<level>.mk``, the SDC, the tool versions and the fingerprint of
the stage before it. Make rewrites the fingerprint only when the hash changes, so an edit of the
routing settings reruns routing alone, and an RTL edit reruns everything from synthesis. Every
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
     - Outline, rows, tracks, macros, blockages, pins (the top's copied from
       ``flow/atsugi_fmc_pins.def``, release 1.1's, written by ``scripts/pin_reference``)
     - 2 s
     - 5 s
   * - ``2_grid``
     - ``grid_<level>.tcl``
     - Taps and end caps, power grid, grid check
     - 1 s
     - 4 s
   * - ``3_scan``
     - ``scan.tcl``
     - DFFHQN swapped for SDFH
     - 1 s
     - 4 s
   * - ``4_place``
     - ``place.tcl``
     - Timing-driven global placement, spare cells, chain stitching, port buffers, repair,
       detailed placement, checks
     - 22 s
     - 40 s
   * - ``5_cts``
     - ``cts.tcl``, ``clock_taps.tcl``
     - Clock tree, memory clock taps, SDC read again, setup and hold repair
     - 20 s
     - 56 s
   * - ``6_groute``
     - ``global_route.tcl``
     - Global route, repair on routes, incremental route
     - 11 s
     - 59 s
   * - ``7_droute``
     - ``detail_route.tcl``
     - Detailed route, antenna check
     - 9 s
     - 22 s
   * - ``7_eco``
     - ``eco_timing.tcl``
     - Top only. The SDC read on sign-off's extraction (see Extraction on routed stages), with
       port budgets counted from the register that matches sign-off's reference register at
       each corner; hold delay given back on the
       setup paths of ends under a 3 ps setup margin, and one delay cell at a time for ends under
       a 5 ps hold margin, each judged at SS, TT and FF; incremental route
     -
     - 295 s
   * - ``8_final``
     - ``final.tcl``
     - Fillers, netlist, chain order, extraction, reports
     - 7 s
     - 15 s
   * - GDS
     - ``tools/gds.tcl``
     - Cells' GDS merged, the slice's into the top's
     - 5 s
     - 30 s
   * - Views
     - ``abstract.tcl``
     - LEF and one timing view per corner, from the routed slice
     - 3 x 3 s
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
     - 3,421.1
   * - Scan growth, 5,936 flops
     - 432.7
   * - Two ``fakeregfile_128x64``, 8.36 x 33.6 um each
     - 561.8
   * - Sum
     - 4,415.6
   * - Core at 47%
     - 9,395.0

The square root of the core area is 96.93 um, which is exactly 359 rows of 0.27 um, and the
width of whole sites of 0.054 um for the same area is also 96.93 um. A margin of 1.08 um on each
side gives a square die of 99.09 x 99.09 um. This outline was frozen with the RTL, so the
stage now derives the core from ``DIE_WIDTH`` and ``DIE_HEIGHT`` and prints the utilization that
the netlist reaches in it (47.0% before the clock tree, 50.0% routed in r3).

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
     - 4 x 99.09 = 396.36 um
   * - Channels, with the slices on multiples of 0.432 um
     - 9.774, 10.206 and 9.774 um
   * - Gaps to the west and east edges
     - 6.91 and 6.97 um
   * - Slice row height
     - 1.08 + 99.09 = 100.17 um
   * - Strip for the top's logic
     - 185.76 - 100.17 = 85.59 um
   * - Ceiling for west and east pins and macros (90%)
     - 167.18 um

The strip is 2.4 um lower than the plan's 88 um, because the slice came out 99.09 um tall rather
than 96 um. A slice taller than about 102.5 um would no longer leave 10 um channels in 440 um.

* The slices stand on the south edge of the core, ``u_slice_0`` in the west, in R0. Their x
  positions are multiples of 0.432 um, where sites and M5 tracks meet, so the slices' M5 pins
  lie on the top's tracks.
* Hard placement blockages cover the channels and the two edge gaps up to the top of the
  slices, so that no cell is placed there. The blockages stop short of the row ends, where the
  grid stage puts its end caps. The port buffers of the south pins are therefore placed in the
  strip above the channel.
* The eight ``fakeregfile_64x64`` stand in four columns of two (one column per slice, banks 0 and
  1 stacked, the upper one on the next multiple of 2.16 um) and the ``fakeram7_256x32`` in a fifth column to their west, nearest the register
  block. All are in R0 with their pins facing west to the merge. Columns stand 32.4 um apart,
  one bump pitch, so that each FIFO pair draws its current from bumps of its own. At 6 um apart
  the eight FIFO macros drew about 60 mW from a 51 x 56 um patch, and the static drop there was
  8% on VDD and 17% on VSS. The bank leaves a 12 um zone at the east edge for the AXI output
  registers.
* The bank starts 6 um above the slices, clear of the north pins of ``u_slice_3`` under it. The
  FIFO columns reach 164.0 um and the index table 150.0 um, both below the ceiling.
* The activation pins are on the west edge and the AXI pins on the east edge, between the top of
  the slices and the ceiling, in M4 and M6. ``clk`` and ``rst_n`` are on the north edge within
  5 um of its middle, and the sequencer pins on the north edge east of them. The register-port,
  ``reg_clk``, ``reg_rst_n`` and test pins are on the south edge at the channel between
  ``u_slice_1`` and ``u_slice_2``, in M5 and M7, clear of the M7 straps (see Routing).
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
     - 0.12 um straps at 2.7 um
     - 0.12 um straps at 5.4 um in the strip, at 1.08 um over the memories
   * - M6
     - 0.288 um straps at 5.4 um, the supply pins
     - 0.288 um straps at 5.4 um in the strip, at 2.7 um over the memories
   * - M7
     -
     - 0.544 um straps at 10.8 um over the whole die
   * - M8
     -
     - 1.6 um straps at 5.4 um over the whole die
   * - M9
     -
     - 4.0 um straps at 10.8 um over the whole die, the supply pins

The macros bring VDD and VSS on M4 rails across their width. Over each memory a grid of its
own ties every rail to M5 straps 1.08 um apart, and carries them up through M6 to the M7
straps. The bumps feed M9, and the current of the east memory columns runs most of its way on
M8 and M9, which the specification leaves to power. Their straps are therefore wide and dense. The slices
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
Flops with an asynchronous reset have no scan twin and stay out of the chains: both flops of
each of the two reset synchronizers at the top, the top's slice reset stage
(``slice_reset_stage`` and ``slice_rst_n[3:0]``) and each slice's reset register
(``rst_n_q``). The first stages of the two-flop synchronizers (``*_sync.first``) are left out
by name.

The chains are stitched in the placement stage, after the first global placement. The flops are
ordered along a serpentine over 10 um bands of rows and cut into as many chains as there are
``scan_in`` ports.

* In the slice, each of the 4 chains runs from ``scan_in[k]`` to ``scan_out[k]``. The tie cells
  that held ``scan_out`` low in the RTL are removed.
* At the top, the RTL already passes ``scan_in`` through ``u_slice_0`` and ``u_slice_1`` (chains
  0 to 3) or ``u_slice_2`` and ``u_slice_3`` (chains 4 to 7) to ``scan_out``. Each of the 8
  chains runs through its slices first and then through its share of the top's ``clk`` flops.
  Chain 7 then passes a lockup latch clocked by ``clk`` (``DLLx1``) into the 80 flops on
  ``reg_clk``, which end it.

Placement and repair
--------------------

Placement and repair run at the slow corner with the platform's wire values, and with the
``func`` SDC, which holds the 28 ps setup uncertainty and the 5% derate.

#. Timing-driven global placement at a target density of 0.62, with one site of padding on each
   side of every cell.
#. Spare groups inserted on their grid (``flow/spares.tcl``, derived in *Atsugi-FMC plan*,
   section Spare cells). Gate inputs and flop data pins go to the group's tie cell, gates and
   tie nets get ``dont_touch``, and flops go on ``clk`` and ``scan_en``. The stage writes the
   plan of the groups to ``spares.txt``, and every stage lists its ``dont_touch`` cells beside
   its DEF.
#. Scan chains stitched in placed order, the spare flops with the registers.
#. In the slice, a buffer on every port (``PORT_BUFFERS``), because sign-off asks for one at
   each port that switches and repair leaves some ports straight on their logic. The top keeps
   its ports as they are, since its south pins sit in a blocked channel.
#. ``repair_design``, detailed placement and mirroring.
#. ``repair_timing`` for setup with RVT and LVT, then detailed placement.
#. If setup still fails, SLVT is freed and ``repair_timing`` runs again. The stage fails if SLVT
   passes 28% of the cells.

Clock tree
----------

From the clock tree on, every stage loads the slow and the fast corner together, so that setup
is repaired at SS and hold at FF. The memories have a typical view only, which stands for both.

#. The memories' clock pins are taken off the clock. The tree builder would otherwise put them
   on a tree of their own, clocked well apart from the flops that drive and read them.
#. ``clock_tree_synthesis`` builds the tree from ``BUFx4``, ``BUFx6f``, ``BUFx8`` and
   ``BUFx12f`` (RVT), with ``BUFx12f`` at the root, a skew limit of 30 ps and a slew aim of
   60 ps. Clock wires are estimated with M5's values, because the platform's clock value is
   that of M2 and the tree is routed on M4 and above.
#. Each memory gets a ``BUFx4`` of its own, fed from the input net of the leaf buffer nearest
   to it. The memory clock then leads the flops around it by the difference of the two buffers,
   which helps hold into the memory. Two other taps were tried. Hung straight on the net above
   the leaves, the memory pins slowed that level of the tree by up to 100 ps. Hung on a leaf
   net, they took the clock slew at 50 flop pins of the slice to 97 ps at TT, against the limit
   of 60 ps.
#. ``repair_clock_tree`` evens out the tree with the taps in place.
#. ``::clock_tree_built`` is set and the SDC is read again. The port budgets then count from
   the register nearest the mean clock arrival, which exists only now.
#. ``reg_clk`` gets buffers at its root until its mean arrival at SS is within 10 ps of that of
   ``clk``. The tester shifts with both clocks from one source, and the crossing paths between
   them are timed for hold in ``shift``.
#. ``repair_design`` with 20% of the slew and load limits in hand, ``repair_timing`` for setup,
   then for hold, and detailed placement. SLVT is freed only if setup still fails.

The slice's clock gates keep their test enable on ``scan_en`` and their reset-qualified enable
as the RTL builds them. The tree balances the gated branches against the free ones. At the top,
the tree starts at the ``clk`` pin in the middle of the north edge and balances the top's
registers to each slice's clock pin, whose timing view carries the slice's own insertion delay
(about 190 to 290 ps at SS). ``reg_clk`` gets a tree of its own from the south edge.

Hold repair uses the kit's delay cells (``HB1xp67`` to ``HB4xp67``, RVT), which the dont-use
list bars for everything else, and pads only the ends whose slack is under the 6 ps margin.
The margin covers the largest gap seen between the flow's final hold slack and sign-off's
(4.3 ps at one memory input) and what routing takes from ends repaired on global routes. Limits
are repaired again right after, because the weakest delay cells broke the slew limit at SS on
long wires. The repair constraints also time the release of both resets as the ``shift`` mode
does, where the tester drives them.

The scan chains follow the clock-gate branches (``flow/scan_chains.tcl``). Flops on one leaf
net are chained together in a serpentine through the branch's placement, so that a scan link
joins two flops of one leaf, and the branches follow each other by position.

Routing
-------

Global routing uses M2 to M6 in the slice and M2 to M7 at the top, with clock nets on M4 and
above and a capacity adjustment of 0.25 on every layer. The stage stops on overflow. After the
first route, ``repair_design`` and ``repair_timing`` run on the routes' parasitics inside an
incremental session, and the changed nets are routed again.

Detailed routing runs up to 64 iterations. Timing is then repaired once more on extracted
wires (``repair_routed_timing``, up to three rounds, each routed and extracted again and kept
only if it gains). Estimates on global routes put the core clock's tree about 70 ps later at SS
than extraction, while the register clock's delay chain reads the same on both, so ends between
the two clocks met hold on estimates and missed it by up to 27 ps once routed. Both levels end
with no violation. The technology LEF
has no antenna rules, so ``check_antennas`` finds nothing. Its report is kept for the record.

North and south pins of the top stay clear of the M7 straps, which run to the die edge. The
floorplan excludes 0.2 um on either side of every strap on those edges, from the strap width,
pitch and offset that the grid stage uses (``M7_STRAP_*`` in ``flow/atsugi_fmc.mk``). With pins
under a strap the router left shorts between three ``reg_addr`` pins and VDD.

The FIFO macros are 28 um tall, which is no whole number of M4 tracks (0.048 um). The upper bank
of each column therefore starts on the next multiple of 2.16 um, 0.08 um above the lower one, so
that its pins lie on tracks. Stacked flush, its 416 pins had no access point.

Fill, GDS and views
-------------------

The final stage fills every gap in the rows with ``FILLER`` and ``FILLERxp5`` cells of all three
threshold voltages, writes the database and the DEF, and then has the DEF extracted as sign-off
extracts it (see Extraction on routed stages). It also writes the netlist without physical
cells (``8_final.v``), the SPEF and the scan chain order. The reports at the end are taken with
both corners loaded on that SPEF.

Extraction on routed stages
---------------------------

Sign-off extracts the routed DEF in OpenROAD with the kit's via resistances, and times one
corner a session. The layout tool's own extraction differed from it: on run g12's revision B of
the grade, clock nets had 10.6% more capacitance, the mean clock arrival at SS came 10.4 ps
earlier, and ``scan_in[3]`` read +8.3 ps at SS where the same timer read -12.7 ps on sign-off's
SPEF and sign-off -16.4 ps. The hold stage and the final stage therefore write the layout as
DEF and have OpenROAD extract it the same way (``flow/signoff_parasitics.tcl``, started from
``flow/extraction.tcl``). The SPEF is read at every corner of the session, and the final SPEF
is the one from which the slice's views are written.

Port budgets count from the register clock pin nearest the mean clock arrival. With one corner
loaded, the port helper names a different register at SS, TT and FF, and registers that lie at
the mean differ by some picoseconds in their early and late arrivals, so a register picked with
every corner loaded counted the budgets up to 4 ps off sign-off's. Before its SDC, the hold stage
therefore runs the helper in one OpenROAD session a corner on that SPEF, as sign-off does, and
reads from each the named register and the early and late arrivals of every rising-edge
register. It takes the register whose arrivals come nearest to those of the named ones at every
corner, and its copy of the SDC (``<stage>_start.sdc``, ``flow/reference_override.tcl``) counts
each port budget from it. On run g12's revision B of the grade that register lay within 2.09 ps
of sign-off's at every corner for ``clk`` and within 0.03 ps for ``reg_clk``, and the stage read
``scan_in[3]`` at -15.1 ps against sign-off's -16.4 ps. Stages before routing have no wires to
extract; their budgets count from the helper's register on estimated wires, and the hold
stage's margins (5 ps hold, 3 ps setup) take up what is left.

``scan_chains.txt`` lists each chain from its ``scan_in`` port to its ``scan_out`` port, one
element a line: ``flop`` with the instance, ``lockup`` for the lockup latch, ``slice`` with the
instance and the pins by which the chain enters and leaves it, and ``inverter`` for an inverter
on a link. Buffers are left out. The trace follows a QN only into the next SI, a lockup latch,
a slice's ``scan_in`` or a ``scan_out`` port, through buffers and inverters.

The GDS merges the kit's cell layouts of all three threshold voltages, and at the top the
slice's GDS. The memories have no layout and are allowed empty.

Results
-------

Figures are from the whole sign-off runs of r5 (``make signoff``), on extracted parasitics, with
setup at SS and hold at FF. The top times the slices through their routed views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmc_slice``
     - ``atsugi_fmc``
     - Revision B
   * - Die (um)
     - 99.09 x 99.09
     - 439.992 x 185.760
     - 439.992 x 167.184
   * - Placed cells, without fill and taps
     - 23,340
     - 25,448
     - 26,206
   * - Cell area (um\ :sup:`2`)
     - 4,096.8
     - 3,817.7
     - 3,844.8
   * - Utilization
     - 50.0%
     - 56.7%
     - 63.0%
   * - Setup slack, ``func``
     - +33.1 ps
     - +43.4 ps
     - +9.7 ps
   * - Hold slack, both modes
     - +3.8 ps
     - +2.8 ps
     - +10.3 ps
   * - Mean clock latency at SS
     - 222 ps
     - 449 ps (``reg_clk`` 497 ps)
     - 452 ps (``reg_clk`` 506 ps)
   * - Clock slew at TT (limit 60 ps)
     - 37.0 ps
     - 40.7 ps
     - 38.0 ps
   * - Hold cells (at memory inputs)
     - 263 (144)
     - 1,643 (674)
     - 2,004 (745)
   * - Overflow, router violations, DRC markers
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Static drop (limit)
     - 0.41% (0.75%)
     - 1.53% (1.75%)
     - 1.52% (1.75%)
   * - Power at TT on the workload
     - 24.5 mW
     - 172.3 mW, the slices included
     - 172.4 mW
   * - SLVT
     - 0%
     - 0%
     - 0%

The flow's own final slack was +28.5 ps of setup and +6.1 ps of hold in the slice, and +27.6 ps
and +10.2 ps at the top.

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
(slow, typical, fast) are written from the routed slice, with sign-off's extraction of it and its
clock tree. Each view is written in a session that loads only its own corner, from the ``func``
SDC without its ``set_driving_cell`` line, which would otherwise be counted into every arc.

Revision B
----------

Revision B is a script stage on revision A's final database (``mk/revision_b.mk``,
``flow/revb_*.tcl``). The floorplan stage takes off fill, taps, wires, the supply mesh and the
clock tree, marks every cell other than buffers and delay cells as fixed in function, cuts the
die to 167.184 um, moves the north pins down by 18.576 um and lowers the cells above the new
core into it. The grid, clock tree, routing and final stages of revision A then run unchanged,
except that the memory grid gets M7 straps of its own at 2.7 um (``REVB_MEMORY_M7_PITCH``), joined
to the M8 mesh, and with a hold margin of 12 ps (at 10 ps sign-off missed hold by 0.9 ps at FF into the index
memory). The scan chains are not stitched again. Four checks close the run: no shape of any
kind above 167.184 um (``ceded_strip.rpt``), scan chains equal to revision A's, the bump map in
``signoff/atsugi_fmc_revb.toml`` equal to the one drawn on the routed M9 straps, and the parts
of that file that repeat ``signoff/atsugi_fmc.toml`` equal to it.

The upper FIFO banks stand 3 um below revision B's north edge. With revision A's memory grid
and bump rows centred in the smaller outline, the bank of ``g_drain[3]`` dropped 2.08% on VSS
(r4), because the nearest VSS bump stood 34 um away and each bank reached the M8 mesh through a
single M7 strap of each net. The M7 straps over the memories give each bank three of each net,
and the bump rows are placed from an origin (``scripts/bump_map --origin-y``) so that the top
row crosses the upper banks with VSS over the east column. Sign-off's ``ir`` check on the
rebuilt layout read 1.59% on VSS with the straps alone, and 1.31% (VDD) and 1.15% (VSS) with
both (runs revb_exp1 and revb_exp3, ``--only ir``).

Sign-off run
------------

``make signoff`` rebuilds the six levels of both grades to GDS, one make at a time (1.x's first,
since the grade takes its pins from 1.x's floorplans), and then runs the ``signoff`` command
whole on each level: both slices side by side at 7 jobs each, then the tops two at a time at 7
jobs each, 1.x's revisions first and the grade's after them (with all four side by side, one run
was ended by the kernel for want of memory). The project's own checks follow: scan shift on every chain of both 1.x levels,
four-state outputs after reset, the resets from a random start, flat timing of both 1.x
revisions in both modes, the floorplan and SLVT rules on the final layouts of both revisions,
the rate-loop bound, the pin comparison of the two revisions and the slice tests, and then the
grade's own checks (``make grade-checks``). The run prints one line per level and per check and
ends non-zero on any failure. Only SIGNOFF PASS from the ``signoff`` command counts as signed
off. ``make signoff-1200`` runs the grade alone. The time of each release's run is in
``runs/releases.rst``.

After it, ``make handoff`` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of
both revisions and of the slice into ``build/handoff/``. Each folder also lists its level's spare
cells. The SDC files stand alone, with each port delay counted from a named register clock pin,
and ``make handoff`` reads each of them back at every corner in a fresh timing session with the
delivered views (*Atsugi-FMC integration notes*, section Hand-off views).

Open items
----------

Open items and their figures are listed in ``signoff/pending`` and in the README.
