Atsugi-FMC integration notes
============================

Atsugi-FMC sits between the NPU and one LPDDR5X spill channel. The SoC carries two instances,
one per channel. Each takes activation tiles from the NPU on its west edge, writes the packed
tiles to memory through a 128-bit AXI4 write master on its east edge, reports finished tiles to
the NPU sequencer on its north edge, and is programmed through a register port on its south
edge. The ports, registers and formats are defined in *Atsugi-FMC interface*. These notes give
what the SoC has to provide and how software drives the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Requirement
   * - ``clk``
     - 1.0667 GHz (0.9375 ns), the period at which releases 1.0 to 1.2 are timed. Enters at
       the middle of the north edge.
   * - ``reg_clk``
     - 100 MHz (10 ns ±0.1%), asynchronous to ``clk`` at any phase. Enters on the south edge.
   * - ``rst_n``
     - Active low, at least 16 ``clk`` cycles of the slowest ``clk`` in use. Must also reset the
       activation source and the AXI slave port.
   * - ``reg_rst_n``
     - Active low, at least 4 ``reg_clk`` cycles of the slowest ``reg_clk`` in use.

Both clocks must run while either reset is asserted, because the resets are synchronized inside
the block and the minimum lengths count edges. Assertion and release may be asynchronous, and
the two resets need no particular order. A single pulse meets both minimum lengths only if it
covers 16 cycles of the slowest ``clk`` and 4 cycles of the slowest ``reg_clk``. At the limits of
the operating range in *Atsugi-FMC interface*, section *Clocks and resets* (``clk`` up to
1.25 ns, ``reg_clk`` up to 10.01 ns), that is 40.04 ns, so a 40 ns pulse is too short for the
register port. A pulse of 50 ns or more meets both with margin.

``rst_n`` must reach the activation source and the AXI slave as well. The block does not keep a
tile or a burst across a core reset, and a burst left half-written at the slave would otherwise
be completed by the next one. After ``rst_n`` the block does not accept activations until
software has committed a configuration.

In test, ``test_mode`` bypasses the reset synchronizers and both clocks run at 100 MHz during
shift, from one source. The block has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``) with
``scan_en`` as the shift enable. Each chain enters a slice at its ``scan_in`` pin and runs
through the top's flops to ``scan_out``. Chain 7 ends with the ``reg_clk`` flops behind a
lockup latch, so ``scan_out[7]`` follows ``reg_clk`` and is read only while shifting.

Clock at the ports
~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, so the SoC sees
the block as a register clocked at that arrival. The figures below are those of sign-off run
r13 (release 1.3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Mean ``clk`` insertion delay at SS, TT, FF
     - 420, 293, 222 ps
     - 436, 305, 231 ps
   * - Mean ``reg_clk`` insertion delay at SS
     - 473 ps
     - 470 ps
   * - Clock skew at SS
     - 39.0 ps
     - 42.7 ps
   * - Port registers from the mean arrival, worst corner
     - 21.8 ps
     - 23.2 ps
   * - ``reg_clk`` delay buffers at its root
     - 9
     - 9

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - Activation input and ``act_ready`` (west)
     - 610 ps
     - 4.0 ns
   * - AXI (east)
     - 420 ps
     - 4.0 ns
   * - Sequencer sideband (north)
     - 375 ps
     - 4.0 ns
   * - Register port (south, on ``reg_clk``)
     - 4.0 ns
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - 400 ps (chains held still)
     - 4.0 ns
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous, assertion within one core period
     - timed inputs of the tester

Minimum input delays are 0 at every port, counted from the same arrival.

Reference registers of the delivered SDC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SDC files in ``build/handoff/`` give every port delay as a number, counted from the clock
at one named register clock pin (``set_input_delay -clock clk -reference_pin [get_pins {...}]``).
Sign-off times one corner a session and counts the budgets from the register nearest the mean
arrival of its clock at that corner, midway between early and late arrival, with memories,
clock gates and dividers left out; at SS, TT and FF these are three different registers. One
file serves every corner, so ``make handoff`` names, for each clock and mode, the register whose
early and late arrivals come nearest to those of sign-off's three registers at their corners:
the sign-off port helper is run in one OpenROAD session a corner on the run's parasitics, and
the register is picked from the arrivals that those sessions report. The files also set every
clock propagated, since the netlist holds the clock trees, and they read with the delivered
netlist, SPEF, Liberty and the kit's and memories' Liberty alone.

The figures are those of ``make handoff`` on the layouts and sign-off runs of release 1.3 (run
r13). Each hand-off folder holds its own figures in ``CELL_clock_arrival.rpt``; there the mean
is taken at the registers in the layout tool's timer, which reads some tenths of a picosecond
otherwise than sign-off's.

.. list-table:: Clock arrival in ps, mean at the registers and at the reference pin, ``func`` (r13)
   :header-rows: 1

   * - Level
     - Clock
     - SS, mean and pin
     - TT, mean and pin
     - FF, mean and pin
   * - ``fmc_slice``
     - ``clk``
     - 216.92, 216.92
     - 151.35, 151.27
     - 115.33, 115.32
   * - Revision A
     - ``clk``
     - 419.86, 419.54
     - 292.99, 292.85
     - 222.06, 221.97
   * - Revision A
     - ``reg_clk``
     - 473.29, 473.30
     - 328.71, 328.47
     - 247.20, 246.83
   * - Revision B
     - ``clk``
     - 436.49, 436.48
     - 305.00, 304.40
     - 231.04, 230.85
   * - Revision B
     - ``reg_clk``
     - 470.02, 470.03
     - 326.38, 326.38
     - 245.32, 245.33

.. list-table:: Reference pins of ``func`` (r13)
   :header-rows: 1

   * - Level
     - ``clk``
     - ``reg_clk``
   * - ``fmc_slice``
     - ``u_corner_turn.hold_row[50]$_DFF_P_/CLK``
     -
   * - Revision A
     - ``u_reg_core.cfg_data[21]$_DFF_P_/CLK``
     - ``u_reg_port.hold_address[2]$_DFFE_PP_/CLK``
   * - Revision B
     - ``u_reg_core.g_weight[10].row[16]$_SDFF_PP0_/CLK``
     - ``u_reg_port.hold_wdata[14]$_DFFE_PP_/CLK``

In ``shift`` the sign-off registers differ, and so do the pins (for ``clk``: the slice
``u_packer.draining``, revision A ``u_merge.beat_store[1][91]``, revision B
``u_merge.read_count[0]``), which lie up to 1.86 ps from the mean in a mode whose budgets are
4.0 ns. In r13 the read-back of the delivered ``func`` SDC at SS gave setup slacks of 49.94,
18.84 and 21.86 ps for the slice and revisions A and B, against sign-off's 55.07, 18.42 and
20.64 ps, and hold at FF of 4.70, 7.47 and 7.39 ps against 4.68, 7.50 and 7.37 ps. The slice's
setup reads 5.1 ps lower in the read-back than at sign-off; the cause was not looked into.

Power
-----

The block has one supply pair (VDD, VSS) at the kit's 0.7 V nominal, and it is signed off at
0.63 V for setup. Its power mesh uses M8 and M9 over the whole outline, so the SoC routes no
signal across the block. The block's own signals stay on M1 to M7.

The IR-drop figures rest on the following bump map, which the chip's bump plan must meet or
better. It is an assumption of the block, not a measured result.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - Bump pitch
     - 32.4 um in x and y, bumps alternating VDD and VSS along each row
   * - Rows
     - 6 rows over the 185.760 um height of revision A, every other row shifted by 10.8 um and
       starting on the other net, so that each bump has the other net beside it in both directions
   * - Rows of revision B
     - 5 rows at y = 25.704 um and every 32.4 um above, the top one at 155.304 um (11.88 um below
       the north edge, as in revision A). The rows at 58.104 and 122.904 um start on VDD, the
       others on VSS and shifted. The top row thus puts a VSS bump over the east column of upper
       FIFO banks, and the row below a VDD bump beside the lower banks.
   * - Columns
     - 13 bumps a row over the 439.992 um width, the east end included
   * - Landing
     - each bump lands on the nearest M9 strap of its net (4.0 um wide, 10.8 um pitch) and touches
       it over a 16 um pad, modelled as three feed points 6.4 um apart
   * - Coordinates
     - ``signoff/atsugi_fmc.toml`` and ``signoff/atsugi_fmc_revb.toml``, section ``[power]``,
       written by ``scripts/bump_map`` from the routed DEF

The static drop inside the block is held to 2.5% of the supply, split as 1.75% in the top and
0.75% in each slice. The drop in the SoC's grid and package above the bumps is not part of that
figure. A coarser or sparser bump map needs the analysis to be run again.

Sign-off adds each memory's Liberty power to the specification's figure for it, so the macro
currents are estimates. The specification gives 2.0 mW per ``fakeregfile_128x64`` (8 in all),
1.5 mW per ``fakeregfile_64x64`` (8) and 1.2 mW for the ``fakeram7_256x32``. The east end of
the block, where the FIFO macros and the index table stand, draws the most current.

.. list-table:: Static drop and power on the workload, at TT
   :header-rows: 1

   * - Level
     - Drop limit
     - Drop
     - Power
   * - ``fmc_slice``
     - 0.75%
     - 0.41%
     - 24.5 mW
   * - ``atsugi_fmc``, revision A (slices as blocks)
     - 1.75%
     - 1.53%
     - 172.3 mW
   * - ``atsugi_fmc``, revision B
     - 1.75%
     - 1.52% (VDD), 1.39% (VSS)
     - 172.4 mW

The power figures rest on the workload bench and on the memories' typical views, which are
the only ones the kit gives for ``fakeregfile_64x64``, ``fakeram7_256x32`` and
``fakeregfile_128x64``. They are therefore estimates, as are the timing figures of paths that
touch those memories, which sign-off derates by 10% either way.

Outline and pins
----------------

Revision A is 439.992 x 185.760 um and revision B 439.992 x 167.184 um. Exact coordinates are
those of the LEF abstract delivered with each revision, and *Pin coordinates of revisions A and
B* lists every pin of both. The block uses M1 to M7 for signals and M8 and M9 for its supply
mesh over the whole outline, so the SoC routes nothing across it. There are no keep-outs
outside the outline. Pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span in revision A (um)
   * - West
     - ``act_valid``, ``act_ready``, ``act_data[255:0]``, ``act_last``
     - M4, M6
     - y 101.2 to 117.9
   * - East
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*`` (201 pins)
     - M4, M6
     - y 103.8 to 137.7
   * - North
     - ``clk``, ``rst_n``, ``seq_credit``, ``seq_tile_done``, ``seq_tile_id[7:0]``
     - M5, M7
     - x 223.9 to 307.9
   * - South
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - M5, M7
     - x 215.4 to 224.0, between ``u_slice_1`` and ``u_slice_2``

The west and east pins stay below 167.184 um, so revision B keeps them where they are. The
north pins of revision B are 18.576 um lower, at the same x and on the same layers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - West
     - ``act_valid``, ``act_ready``, ``act_data[255:0]``, ``act_last``
     - y from about 100 to 165 um, below the top 10% of the outline
   * - East
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - y from about 100 to 165 um, below the top 10% of the outline
   * - North
     - ``clk``, ``rst_n``, ``seq_tile_done``, ``seq_tile_id[7:0]``, ``seq_credit``
     - ``clk`` at the middle, the others beside it
   * - South
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - x from about 215 to 225 um, between the second and third slice

The port budgets are the specification's: 610 ps at the activation input and ``act_ready``,
420 ps on the AXI ports, 375 ps on the sideband and 4.0 ns on the register port, each counted
from the clock at the block's port registers. The activation source sits across the tensor
array, so its wires should be planned against the 610 ps.

Using the block
---------------

AXI
~~~

The AXI slave sees only writes, with ID 0, 16-byte beats and incrementing bursts of 1 to 16
beats that do not cross a 4 KiB boundary. Up to 16 bursts may be outstanding, and ``m_axi_bready``
is high whenever the core is out of reset. To keep the full rate the slave must accept one W beat
per cycle. An error response is counted in ``AXI_ERRORS`` and is not retried.

At the largest budget a tile takes at most 128 words, which is 64 beats or 1 KiB, so a layer of
``n`` tiles needs at most ``n`` KiB from its base address. Offsets wrap at 24 bits (256 MiB) and
addresses at 40 bits.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``reg_clk``. Each access takes about six ``reg_clk``
cycles. A write to ``COMMIT`` holds the port until the block has emptied, which needs the AXI
slave to answer every outstanding burst. Nothing else can be read during that time.

Programming a layer
~~~~~~~~~~~~~~~~~~~

#. Write the shadow registers: the 32 ``WEIGHT`` rows, ``BUDGET``, ``STEP_INIT``, ``BASE_LO``
   and ``BASE_HI``. After ``rst_n`` all 36 must be written. Later, only those that change.
#. Write ``COMMIT``. The acknowledge comes when the commit has finished. Then read ``STATUS``.
   With ``commit refused`` set, some configuration register has not been written since the
   reset. Write it, clear the bit and commit again.
#. Release the sequencer for the layer. It may send two tiles, plus one more for each
   ``seq_credit`` pulse.
#. For each ``seq_tile_done`` read the tile's ``INDEX`` entry at ``0x100 + (n mod 256)``. The
   tile lies at ``BASE + 16 * offset`` and holds ``length`` 64-bit words. Tile numbers count from
   0 at each commit.
#. Write ``INDEX_RELEASE`` with the number of entries read. Releasing in blocks is fine. The
   block stops taking tiles while 256 entries are unreleased.

The shadows of the next layer may be written while the current layer streams, because they take
effect only at the commit. Two rules apply at the layer change:

* Read the remaining index entries of a layer before writing ``COMMIT``. The commit releases all
  entries, and the first tiles of the next layer reuse them from entry 0.
* The sequencer must hold the first tile of the next layer until the commit is acknowledged. A
  tile that starts before the commit closes admission is taken with the old configuration.

``STATUS.framing error`` is set when ``act_last`` was misplaced. The block has then padded or
dropped beats so that it stays aligned, and software should treat the tiles around it as
damaged. The bit is cleared by writing 1.

Revision B
----------

Revision B gives the top 10% of the block's height, 18.576 um along the north edge, to the ISP
line buffer. It is laid out again from revision A's final database, with the same slices, the
same logic and the same scan order. Only buffers and hold cells differ. It keeps:

* the function, registers and port budgets,
* the exact coordinates and layers of every pin on the west, south and east edges,
* the order and layers of the north pins, which move down with the edge.

No shape of the block lies in the ceded strip, the supply mesh and the bump map included.

.. figure:: images/atsugi_fmc_routed.png
   :width: 100%

   Revision A, routed, with the slices along the south edge and the strip above them

.. figure:: images/atsugi_fmc_revb_routed.png
   :width: 100%

   Revision B, routed, drawn at the same scale, with the north strip ceded

Spare cells
-----------

Both levels carry spare cells for fixes in metal alone. Each slice has 16 groups of 16 spares
on a 4 x 4 grid (pitch 24.2 um), and the top has 64 groups of 8 in two rows of 32 along its
strip (pitch 13.7 um, rows 42.3 um apart), from the input and broadcast logic in the west to the
merge, AXI master and index table in the east. Revision B keeps revision A's groups where they
are, since none stands in the ceded strip. Every standard cell lies within 40 um of a group.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a slice group
     - In a top group
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 1
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 1
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 1
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     -
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     -
   * - ``AO21x1_ASAP7_75t_R``
     - 1
     - 1
   * - ``OA21x2_ASAP7_75t_R``
     - 1
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 2
     - 1
   * - ``XNOR2x1_ASAP7_75t_R``
     - 2
     - 1
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 2
   * - ``TIELOx1_ASAP7_75t_R`` (ties the group's inputs)
     - 1
     - 1

A spare is named ``spare_gNN_KIND_I`` (for example ``spare_g07_nand2_1`` in group 7), its group's
tie cell ``spare_gNN_tielo`` and the tie net ``spare_gNN_tie``. ``get_cells spare_*`` in a
timing session, or the component names of the DEF, list them, and ``make handoff`` writes each
level's spares with their type and place into ``CELL_spares.txt`` beside its views. The gates and
the tie cells carry ``dont_touch``.

A fix in metal uses them as follows.

* Pick the spares of the group nearest the logic to be changed.
* Disconnect each spare input that the fix uses from the tie net and connect it to its new
  net. Inputs that stay unused remain on the tie.
* Connect the spare's output to its loads, disconnecting them from their old driver.
* Reroute only the changed nets on the routed database (incremental global routing, the old
  wires of those nets removed, detailed routing), then extract and time again.

A spare flop is already clocked by a leaf of the tree and stitched into a scan chain, and its
data pin is tied low. A fix connects D to its logic and adds loads to QN, and keeps the QN
connection to the next scan input, so that the chain, the tree and the port registers' clock
arrival stay as they are.

Metal revision 1
----------------

Release 1.2 added ``STATUS[5]`` and ``REVISION`` (*Atsugi-FMC interface*, section Register map)
to release 1.1's layouts in metal alone, on 13 spares of each revision (records
``e1_metal_revision_1.rst`` and ``r10_release.rst``). The layouts of release 1.3 take the same
register block from the RTL, so every spare of both revisions is free again. The ECO stage, its
patch, spare-use tables and checks stay in the repository outside the build, and run with
``make eco-m1`` and ``make signoff`` at commit ``983ef13``.

Speed grades
------------

The block comes in two speed grades with one register map, one function and one set of ports.
A chip picks the grade by the instance it places: ``atsugi_fmc`` or ``atsugi_fmc_revb`` for the
1.0667 GHz grade (LPDDR5X-8533), ``atsugi_fmc_1200`` or ``atsugi_fmc_revb_1200`` for the 1.2 GHz
grade (LPDDR5X-9600), each revision for its chip floorplan. Software cannot tell the grades
apart, because ``REVISION`` names the register map and reads 1 in both.

At the ports the grades differ only in the clock. Outline, pin names, layers and coordinates of
each revision are those of 1.x's same revision (the floorplans take every pin from 1.x's, and
``make check-pins-1200`` compares them), and the port budgets (610, 420, 375 ps and 4.0 ns) are
the same absolute figures. ``clk`` runs at 0.8333 ns in the 1.2 GHz grade, and the budgets
count from the mean clock arrival at the port registers as in 1.x. The power grid inside the
block is 1.x's, with the same straps, pitches and via arrays, and the bump map is the chip's and
unchanged. The grade draws more current at its higher clock, so its static drop is judged
against its own shares of the 2.5% (0.60% in the slice, 1.90% at the top).

Inside, the grade differs from 1.x in its timing cells: an LVT clock tree at the top, SLVT
cells on the west input paths and SLVT delay cells for hold (the grade's settings files
``flow/fmc_slice_1200.mk`` and ``flow/atsugi_fmc_1200.mk``).

Hand-off views
--------------

``make handoff`` writes, for each revision and for the slice, the GDS, the LEF abstract, Liberty
at SS, TT and FF, the final netlist, SPEF at each corner and the SDC of both modes into
``build/handoff/`` (folders ``fmc_slice``, ``atsugi_fmc`` and ``atsugi_fmc_revb``). Each
Liberty view is written in a session with its corner alone loaded, from the SDC without the
driving cell.

The SDC of each mode is written from the level's constraints in a session of the routed
database with the run's parasitics at all three corners, with the reference registers named
(see Reference registers of the delivered SDC). ``make handoff`` then reads every SDC back at
SS, TT and FF, each time in a fresh session with the delivered views, and stops on an error, an
unknown command, an object that a constraint does not match, an endpoint without timing, or a
line that is not one SDC command with literal values. The two resets of the top, which carry
no input delay in ``func`` by design, are the only ports allowed to lack one.
``make LEVEL=atsugi_fmc handoff-check-bad-inputs`` shows the read-back stopping on three spoiled
copies of the slice's ``func`` SDC. SHA256SUMS is written only after every read-back has passed,
and it lists the 33 views, the three clock arrival reports and the three spare lists.

Status
------

Releases are named by commit, since the repository holds no release tag. Release 1.0 is
``bb6c246`` (run r6) and release 1.1 is ``d81823d`` (run r8). Release 1.2, ``a988208`` (run
r10), was metal revision 1 of both revisions of release 1.1; its AXI master holds write data
until the address handshake, which hangs against a slave that waits for ``m_axi_wvalid``.

Release 1.3, ``6254d57`` (runs r13 and g13), is the release that is handed over. Its layouts
carry the RTL fixes of ``1b5d28b`` on release 1.2's register map, with release 1.1's pins and
outlines, in both grades. ``make signoff`` on a clean checkout of that commit gave SIGNOFF PASS
at the 1.0667 GHz slice and both of its revisions and at the grade's slice and revision A; the
kernel ended the run of the grade's revision B for want of memory, and that run, repeated alone
with the same command on the same checkout, gave SIGNOFF PASS. The project's own checks of both
grades pass, flat timing across the hierarchy included (1.x revision A setup +18.42 ps at SS
and hold +4.68 ps at FF, revision B +20.64 ps and +4.67 ps; the grade's revision A +6.07 ps and +4.25 ps, revision B +3.38 ps and +3.23 ps). Each
level's drop stays within its share of the 2.5% (1.x: slice 0.41%, tops 1.53% and 1.54%).
``make handoff`` then wrote the views of the 1.0667 GHz slice and both revisions (see Hand-off
views). ``signoff run --release`` was not run. The record is ``runs/r13_release.rst``.
