Atsugi-FMC constraints
======================

The block is timed in two modes at each level. In ``func`` the core clock ``clk`` runs at
937.5 ps and the register-port clock ``reg_clk`` at 10 ns, asynchronous to it. In ``shift`` the
tester drives both clocks at 10 ns from one source, so they are timed together. The top and the
slice each have one SDC file per mode:

.. list-table::
   :header-rows: 1

   * - Level
     - ``func``
     - ``shift``
   * - ``atsugi_fmc``
     - ``constraints/atsugi_fmc_func.sdc``
     - ``constraints/atsugi_fmc_shift.sdc``
   * - ``fmc_slice``
     - ``constraints/fmc_slice_func.sdc``
     - ``constraints/fmc_slice_shift.sdc``

Each file stands alone and sources only the sign-off port helper (``/opt/signoff/sdc.tcl``), so
that synthesis, layout and sign-off read the same text. The hold stage reads a copy with one line
after the helper, which gives each clock the reference register that matches sign-off's at every
corner (*Atsugi-FMC flow*, section Extraction on routed stages). Times are in ps and loads in fF, the
units of the ASAP7 libraries. The sign-off configurations give the same figures in ns.

Clocks, uncertainty and derates
-------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 937.5 ps
     - 10,000 ps
     - every register of the slices and the top but the register side
   * - ``reg_clk``
     - 10,000 ps
     - 10,000 ps
     - the register side of the register block (top only)

Every clock has 28 ps of setup and 8 ps of hold uncertainty. Cells and nets are derated by 5%
early and late (``set_timing_derate -early 0.95`` and ``-late 1.05``). The macros that ship with
a typical view only take 10% on their cell delays, set on the library cell:

* ``fakeregfile_128x64`` in the slice constraints;
* ``fakeregfile_64x64`` and ``fakeram7_256x32`` in the top constraints.

At the top the slice is timed by its own slow, typical and fast views, so it takes only the 5%.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 4 fF, clock ports
included.

Top port budgets
----------------

Port delays count from the mean clock arrival at the registers (``at_mean_arrival``), so the
insertion delay of the tree cancels and the budget is what the outside world takes. The inside
time is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside (in and out)
     - Inside
   * - ``act_*``
     - west
     - ``clk``
     - 610 ps
     - 299.5 ps
   * - ``m_axi_*``
     - east
     - ``clk``
     - 420 ps
     - 489.5 ps
   * - ``seq_*`` (outputs only)
     - north
     - ``clk``
     - 375 ps
     - 534.5 ps
   * - ``reg_*``
     - south
     - ``reg_clk``
     - 4,000 ps
     - 5,972 ps

Every minimum delay is 0, so hold at a port is checked against the mean clock arrival with no
credit for the outside. In ``shift`` every port takes 4,000 ps against the 10 ns clock of its
side: ``reg_*`` and ``reg_rst_n`` against ``reg_clk``, all others (``scan_*`` and ``rst_n``
among them) against ``clk``.

Slice port budgets
------------------

Every slice port has a register on each side, one in the slice and one in the top's strip. The
budget is split so that the slice keeps a register at its pin and the top carries the wire along
the strip.

We take the distances from the top floorplan. The slices (99.09 x 99.09 um) stand in one row along the
south edge of the 440 x 186 um top, with their pins on their north edge. The strip of top logic
is about 88 um tall above them. The top register that meets a slice pin stands in the strip
above that slice, over the half where its pins are (pixel input west, packed output east). The
longest route is then the full strip height plus half a slice width, 88 + 49.5 = 137.5 um.

For the route we use the M4 figures of the platform RC (20.3 ohm/um and 0.189 fF/um). 137.5 um
gives 2.79 kohm and 26.0 fF, about 28 ps of wire delay, and with a ``BUFx4_ASAP7_75t_R`` driving
it and its pin load we allow 70 ps. The plan's RVT scan flop has a clock-to-Q of about 105 ps and a
setup of about 33 ps. The top balances its tree to the clock latency in the slice view, and we
allow 30 ps of skew between the two registers.

.. list-table::
   :header-rows: 1

   * - Path
     - Top side
     - Slice side
   * - Slice input (``pix_*``, ``cfg_*``, ``pk_credit``, ``rst_n``)
     - 105 + 70 + 30 = 205 ps
     - port buffer 25 + wire 5 + setup 33 = 63 ps
   * - Slice output (``pk_*``, ``tile_credit``, ``slice_idle``)
     - 70 + 33 + 30 = 133 ps
     - 105 + port buffer 25 + wire 5 = 135 ps

We give the top 560 ps, about 60% of the period, because its route length depends on where the
strip places its registers and it carries the skew to the slice view. The slice then has
937.5 - 560 - 28 = 349.5 ps. With the 5% derate this leaves:

.. list-table::
   :header-rows: 1

   * - Path
     - Top margin
     - Slice margin
   * - Slice input
     - 560 - 1.05 x 205 = 345 ps
     - 349.5 - 1.05 x 63 = 283 ps
   * - Slice output
     - 560 - 1.05 x 133 = 420 ps
     - 349.5 - 1.05 x 135 = 208 ps

The slice constraints therefore set 560 ps in and out on every port in ``func``, with a minimum of
0, and 4,000 ps on every port in ``shift``, as at the top. The top is timed against the slice
view as written, so these budgets are not compared with the top's own paths. The top's flat
timing is checked by a run of our own.

Resets and test inputs
----------------------

``rst_n`` and ``reg_rst_n`` assert asynchronously at the top and are released through a
two-flop synchronizer on their own clock. In ``func`` they carry no input delay. A maximum delay
of 937.5 ps from the port, with clock latency left out, keeps the assertion bounded, and hold is
not checked, because the release is synchronized. In ``shift`` ``test_mode`` bypasses the
synchronizers, so the resets are ordinary tester inputs with the 4,000 ps budget.

The slice reset is the top's synchronized core reset, passed through the two registers of the
top's slice reset stage. In the slice it is the asynchronous clear of the reset register, so it
is timed as recovery and removal, with the 560 ps budget of the other slice inputs.

``scan_en`` and ``test_mode`` are static in each mode and held by case analysis, both 0 in
``func`` and both 1 in ``shift``.

Exceptions
----------

Each exception has its reason written above it in the SDC. There are no clock groups and no
multicycle paths.

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - ``func``
     - ``set_max_delay 937.5 -ignore_clock_latency`` between ``clk`` and ``reg_clk`` in both
       directions, and ``set_false_path -hold`` between them
     - The register port crosses by a four-phase handshake. The request, ready, busy and
       acknowledge levels pass through two-flop synchronizers, and the address, write data and
       read data are held stable while they are read. One core period bounds every crossing path.
   * - ``func``
     - ``set_max_delay 937.5 -ignore_clock_latency`` from ``rst_n`` and ``reg_rst_n``, and
       ``set_false_path -hold`` from them
     - Asynchronous assertion, synchronized release.
   * - ``func``
     - 400 ps input and output delays on ``scan_in[*]`` and ``scan_out[*]``, not an exception
     - The chains carry test data only in ``shift``. A nominal budget keeps the chain ends
       timed, so that they get hold repair in ``func`` as well.
   * - both
     - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - Static test controls, 0 in ``func`` and 1 in ``shift``.

Crossings in the sign-off configuration of the top:

.. list-table::
   :header-rows: 1

   * - Scheme
     - Source
     - Mode
   * - reset
     - ``rst_n``, ``reg_rst_n``
     - ``func``
   * - other
     - ``rst_n``, ``reg_rst_n`` (synchronizers bypassed by ``test_mode``)
     - ``shift``
   * - synchroniser
     - ``u_reg_port.request_level``, ``u_reg_core.core_ready``, ``core_busy``, ``core_ack``
     - all
   * - qualified
     - ``u_reg_port.hold_write``, ``hold_address``, ``hold_wdata``, ``u_reg_core.core_rdata``
     - all
   * - static
     - ``u_reg_port.reg_rdata`` (the ``reg_clk`` flops that end chain 7) to ``scan_out``, read
       by the tester only in ``shift``
     - ``func``

The slice has no crossing of its own. Its scan inputs reach only scan flops whose scan enable is
held low in ``func``.

Scan ports are listed as inserted at layout, held at ``scan_en = 0`` and ``test_mode = 0`` for
the equivalence and gate-level checks.

Power feed points
-----------------

The static drop at the top is computed from feed points of the chip's bump map
(``scripts/bump_map``): bumps at a 32.4 um pitch in x and y, alternating VDD and VSS along each
row, with every other row shifted by 10.8 um and starting on the other net. Each bump lands on
the nearest M9 strap of its net over its 16 um pad, with three feed points, so the points follow the strap positions of the top grid and
must be moved with them. The slices are fed through their M6 pins.

Floorplan and cell checks
-------------------------

Two of our own scripts cover rules that sign-off does not measure. ``scripts/check_floorplan``
takes the level (``top`` or ``slice``) and a DEF, with the platform LEFs and, at the top, the
slice abstract. It also reads the flow settings of the level, whose highest routing layer and, in
the slice, core utilization must be the planned ones. ``scripts/check_slvt`` takes a netlist or DEF. Both exit with 1 when a rule fails
and with 2 when the input is missing or cannot be read. ``scripts/test_checks`` runs both on
small good and bad inputs and expects each outcome.

.. list-table::
   :header-rows: 1

   * - Rule
     - Level
     - Limit
   * - Utilization (cells, taps and macros over the core)
     - slice
     - 44% to 57%, counted with the scan flops in place (47% planned, and up to 10 points more
       for repair, the tree and hold cells)
   * - Aspect ratio of the die
     - slice
     - 1.0, within 5%
   * - Aspect ratio of the die
     - top
     - 2.5, within 6% (revision A is 2.37, 5.4% under, and revision B 2.63, 5.1% over)
   * - Channels between slices
     - top
     - at most 12 um, and no standard cell in them but port buffers
   * - West and east pins, every macro
     - top
     - in the lower 90% of the die height
   * - Pin edges
     - top
     - ``act_*`` west, ``m_axi_*`` east, ``seq_*``, ``clk`` and ``rst_n`` north, ``reg_*``,
       ``reg_clk``, ``reg_rst_n``, ``scan_*`` and ``test_mode`` south
   * - Pin edges
     - slice
     - all north
   * - Macro orientation
     - both
     - the 5 um in front of each macro's pin edge lie inside the die and clear of other macros,
       and the slices face north
   * - Signal layers
     - slice, top
     - M1 to M6 and M1 to M7, M8 and M9 for power only
   * - Scan chains
     - both
     - every scan flop has its scan input driven once the netlist has scan flops
   * - Spare groups (``--spares``)
     - both
     - every group of the level's spare plan is whole in the DEF, of one mix, and its spares are
       at least 1% of the standard cells
   * - Spare connections
     - both
     - every gate input and flop data pin on its group's tie cell, no gate output connected, a
       spare flop's QN only on its chain, its clock and scan enable on the trees of ``clk`` and
       ``scan_en``
   * - Spare ``dont_touch``
     - both
     - on every spare gate and tie cell (from the list that each stage writes beside its DEF),
       and on a spare flop only where every register has it
   * - Spare reach
     - both
     - every standard cell within 40 um (Manhattan) of the centre of a group
   * - SLVT cells
     - both
     - at most 28% of the standard cells
