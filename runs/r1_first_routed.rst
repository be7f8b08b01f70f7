First routed layouts and whole sign-off
=======================================

Both levels were taken from placement through clock tree, routing, fill and GDS, and each had
one whole sign-off run (``--record``), the slice first. This run decided the memory clock taps,
the port buffers, the slice's M5 strap pitch and the hold repair between the two clocks of the
top. Sign-off figures are at SS for setup and FF for hold, on extracted parasitics.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fmc_slice``
     - ``atsugi_fmc``
   * - Die (um)
     - 99.090 x 99.090
     - 439.992 x 185.760
   * - Placed cells (no fill or taps)
     - 24,615
     - 29,376
   * - Cell area (um2)
     - 4,194.6
     - 4,141.3
   * - Utilization
     - 51.0%
     - 57% (slices and memories as macros)
   * - Clock buffers, hold buffers
     - 429, 1,747
     - 197, 4,560
   * - SLVT
     - 0%
     - 0%
   * - Overflow at global route
     - 0
     - 0 (4 gcell edges over the adjusted capacity, all with free tracks)
   * - Router violations
     - 0
     - 0

The slice is 99.09 um square because the netlist of this synthesis sized the core at 96.93 um.
The channels of the top are 9.774 um and its strip is 85.59 um tall.

What failed
-----------

Slice::

    OPEN  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between:
                       cfg_valid, pix_valid, pk_credit, scan_out[2], scan_out[3]
    OPEN  clocks       fail slew/func/TT: 96.628 ps (at most 60), u_packer.tile_freed$_SDFF_PP0_/CLK;
                       50 of 5936 pins over
    OPEN  ir           fail drop/VDD: 0.86757 % (at most 0.75), 6.07 mV at g_buffer[1].u_tile_buffer.u_regfile
                       fail drop/VSS: 0.90814 % (at most 0.75), 6.36 mV at g_buffer[1].u_tile_buffer.u_regfile
    OPEN  structure    fail unread_input: 2 unread inputs ...: pix_last, test_mode

Top::

    OPEN  electrical   fail slew/func/SS: 165 pins over; worst u_address.words[4]$_DFFE_PP_/CLK 0.457 ns (at most 0.32)
                       fail port_buffers: 3 ports ...: act_valid, m_axi_bvalid, m_axi_wready
    OPEN  slack        fail hold/shift/SS: -0.11886 ns, u_reg_port.request_level$_SDFFE_PP0P_/QN to
                       u_reg_core.u_request_sync.first$_SDFF_PP0_/D; 44 of 11917 endpoints miss
    OPEN  structure    fail latch: scan_lockup_7; fail constant_output: 16 constant outputs
    OPEN  crossings    fail other/scan_in: matches no crossing that an earlier entry has not taken
    FAIL  gatesim      pix_last disagrees with the pixel count (assertion in fmc_slice.sv:337)

Top, further::

    OPEN  ir           fail drop/VDD: 7.4144 % (at most 1.75), 51.9 mV at g_drain[2].u_fifo.g_bank[1].u_ram.u_macro
                       fail drop/VSS: 15.767 % (at most 1.75), 110 mV at g_drain[3].u_fifo.g_bank[1].u_ram.u_macro
    OPEN  equiv        fail macros: 8 of 1643 macro inputs differ from the synthesised netlist: u_slice_2/scan_in[0] ...

Every other check passed at both levels, apart from rows of the pending list that no longer had
a failure under them. DRC, LVS, routing, placement, grid and the port skew passed. Setup of the
slice (+42.9 ps) and hold (+8.9 ps) passed in both modes at every corner. The top met setup in
``func`` by +9.9 ps and hold by +10.1 ps.

Causes and fixes
----------------

* The memory clock pins hung straight on leaf nets of the register tree. Their load took the
  slew at the flops of those leaves to 97 ps at TT in the slice and 457 ps at SS at the top.
  Each memory now gets a ``BUFx4`` of its own, fed from the net above its nearest leaf, and
  ``repair_clock_tree`` runs after the taps.
* Repair leaves high-fanout ports straight on their logic. ``buffer_ports`` now runs after the
  chains are stitched, at both levels.
* The slice's drop sits at the tile buffers, whose supply comes from the M5 straps that cross
  them. At a 5.4 um pitch only one or two pairs do. The M5 straps now stand at 2.7 um. Note that
  sign-off counts about 7.9 mW for each tile buffer (its Liberty's power plus the 2.0 mW of the
  specification), so the drop rests on that estimate.
* The flow repaired hold in ``func`` only, where hold between ``clk`` and ``reg_clk`` is false.
  In ``shift`` the tester drives both clocks from one source and those paths are timed. From the
  clock tree on, the flow now reads the ``func`` SDC without the two hold false paths between
  the clocks (``repair.sdc``), so that the crossing paths get hold buffers.
* The top's drop sits at the east FIFO macros. Sign-off counts each at about 7.4 mW (5.9 mW
  of its Liberty view and the specification's 1.5 mW), 59 mW at the east end against the
  plan's 13.2 mW, and no VSS bump lies east of x = 400 um. This is not fixed yet. The grid over
  the macro columns needs more M5 and M6 straps and more ties into the macros' M4 pins.
* The lockup latch and the 16 outputs that the AXI format holds constant (``m_axi_awaddr[3:0]``,
  ``m_axi_awlen[7:4]``, ``m_axi_wstrb[7:0]``) are listed under ``[[allow]]`` with their reasons,
  and the ``scan_in`` crossing entry, which matched nothing, is removed.

``pix_last`` and ``test_mode`` are unread in the slice RTL, and the gate-level run of the top
stops on the slice's assertion that ``pix_last`` agrees with its pixel count. Both are RTL
matters and stay on the pending list.

Not checked
-----------

The fixes above were made after the whole runs. The slice with them was laid out again
(setup +45.5 ps and hold +9.8 ps by the flow's own extraction, no router violation), but the
whole runs on record are those of the layouts before the fixes, and the top has not been laid
out again. With the new ``[[allow]]`` entries, structure and crossings of the top were run again
on the same layout and pass.
