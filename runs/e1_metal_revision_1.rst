Metal revision 1, first ECO runs (e1 to e4)
===========================================

Metal revision 1 adds ``STATUS[5]`` (AXI error seen) and ``REVISION`` to the top's register
block as a metal-only ECO of both revisions, on the spares of release 1.1. These runs built the
ECO stage (``make eco-m1``) on the 1.1 layouts and judged it with parts of the sign-off command.
The whole sign-off runs and release 1.2 that followed are recorded in ``r10_release.rst``. The
last section says what was still open when e4 ended.

Base of the ECO
---------------

The stage starts only when the base GDS is 1.1's. The reference SHA-256 of each GDS was taken
from the build that r9 signed off, which still existed, and is committed as
``eco/m1/base.sha256``. The base layouts of this session were rebuilt from the committed files
of 1.1 and gave the same GDS, byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - SHA-256 of ``final.gds`` (r9, equal to this session's rebuild)
   * - ``fmc_slice``
     - ``e1beaba9e61fd0bc4ce61d4fa8a5c07a60eee65051cfc1d0d3009dd67e804bcf``
   * - ``atsugi_fmc``
     - ``e673af05660af3553407a64e58754665bb1554bbf0dacc64c6e8405467da6942``
   * - ``atsugi_fmc_revb``
     - ``2377a7dd1d9b68ed194f92a61ac7878b7e35cbe950c6e285fff9ac570f6f3a6e``

The patch
---------

The patch (``eco/m1/patch.tcl``) is written on nets of the 1.1 netlist. Its terms were found by
simulating that netlist with random register values (``eco/m1/find_terms.py``, which also checks
each named net in both revisions). It takes 13 spares in each revision, from groups 16 to 20
in the row above the register block: 4 NOR2, 3 NAND2, 2 AO21, 1 AO22, 2 INV and 1 SDFH. The
table of spares is ``eco/m1/atsugi_fmc_spare_use.txt``, and revision B takes the same spares.
32 nets are routed again in each revision: the 27 nets that the patch connects and the tie nets
of the five groups that it draws from, which is the ``nets_rerouted`` goal. The stage takes
about 20 seconds a revision.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - e1
     - First patch, 11 spares, the router free to move neighbours
     - Revision A: only the 29 patch nets changed. Revision B: two neighbours (``net462``,
       ``net6559``) were moved by the router. Every net but the patch's is now made special for
       the route, and both revisions then change only the listed nets. Timing of revision A
       (``--only timing``): setup +2.9 ps, hold +6.2 ps, but ``core_rdata[0]`` fell from
       +136.5 ps to +8.2 ps at SS.
   * - e2
     - Cause of e1's loss at ``core_rdata[0]``
     - The patch read ``command_address[2]`` at its QN, whose load rose from 2.6 fF to 11.9 fF
       with a wire to the spares row. That QN starts the read path, and its delay rose from
       111 ps to 166 ps. An INV spare now reads a buffered copy, the gates that drive a
       register's D pin are placed by that register and the old driver only, and a term's
       buffered copy is chosen by slack. The layout tool's own timing of the path rose from
       -19.0 ps to +7.9 ps (it reads 1.1 at +176.6 ps where sign-off reads +136.5 ps).
   * - e3
     - ``--only frozen,goals,equiv,rtl,structure,crossings,routing`` on revision A
     - frozen, structure, crossings and routing pass. equiv and rtl fail: the synthesized
       ``u_reg_core.axi_error_seen`` has no partner. With the flop renamed to the register's
       name, both name it as different. The net taken for ``response_error`` (``_07693_``) is the
       one that counts errors into ``AXI_ERRORS``, which is low once the count saturates. Random
       register values never saturate a 16-bit count, so the term search had matched it.
   * - e4
     - The flag reads ``response_error`` through an INV from its buffered complement, the term
       search draws saturated counts, the flop keeps its spare name
     - Revision A: equiv, rtl and frozen pass (``cells_added``, ``cells_removed``,
       ``cells_resized`` and ``cells_moved`` 0, every ``keep`` item 0 changes). goals failed only
       because the committed ``nets_rerouted`` goal still said 30. The goal and table were
       written again (32).
   * - e5
     - Whole sign-off of ``atsugi_fmc_m1`` in the development build at ``cae4140``, 51 minutes
     - 30 passed. Only ``record`` failed, because ``runs/signoff.csv`` had no row for the level
       yet, which ``make signoff`` writes with ``--record``. Setup +2.9 ps at SS, hold +4.4 ps at
       TT, every ``[frozen]`` goal met (cells 0, ``nets_rerouted`` 32), DRC, LVS and IR drop as
       1.1. The figures are those of r10 (``r10_release.rst``), which rebuilt the same GDS.

Timing of the patch
-------------------

The figures of the final patch come from the layout tool's own timing after extraction
(``build/pnr/atsugi_fmc_m1/eco_timing.rpt``), not from sign-off: at SS, ``core_rdata[5]/D``
+45.5 ps and the flag's D +342.9 ps; hold at FF is +60 ps or more on every endpoint that the
patch reaches. Sign-off's timing was run only on e1.

Setup of ``m_axi_wready`` to ``u_merge.beat_count[2]``
------------------------------------------------------

Revision A's worst setup path in 1.1 (+2.6 ps in r8) was read from the timing sessions of r6 and
r8, each rerun with an added path report. Release 1.0 was rebuilt from ``bb6c246`` for this and
gave r6's figures exactly (setup +43.371 ps, hold +2.768 ps). In 1.0 the path had +68.8 ps and
ranked 234th; +43.4 ps was the worst path of 1.0, on ``act_valid``.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - r6 (1.0)
     - r8 (1.1)
   * - Launch reference clock, late
     - 483.5
     - 480.7
   * - Data path, port to D
     - 322.8
     - 398.5
   * - of which the full adders and AND2 ahead of the flop
     - 146.5
     - 249.4
   * - Capture clock, early
     - 412.9
     - 418.1
   * - Setup time of the flop
     - 27.3 (SDFHx2)
     - 25.7 (SDFHx1)
   * - Slack
     - +68.8
     - +2.6

The loss is in the carry chain ahead of the flop. In 1.1 two slew buffers split it
(``load_slew8477``, BUFx2, 42.5 ps, and ``load_slew9525``, HB1xp67, 51.6 ps), and the third
adder and the AND2 are RVT where 1.0 had LVT (+20.5 ps). Wires explain none of it, and the
clocks moved 8 ps in 1.1's favour. Both buffers came from slew repair at global routing, the
second after hold repair while the hold cells are still allowed, and no setup repair runs after
that stage. 1.1's placement differs from 1.0's because the spares go in after global placement,
so the repairs started from another placement. Which step turned the two cells back to RVT was
not traced.

The ECO changes no cell, so the path keeps its cells. Its slack in the ECO was read only in e1
(+2.9 ps against +2.6 ps in 1.1).

Not run at the end of e4
------------------------

- A whole sign-off run of ``atsugi_fmc_m1`` or ``atsugi_fmc_revb_m1``, and ``--release`` on
  either. Revision B's ECO was judged only by ``scripts/check_eco_nets``.
- The project's own checks on the ECO layouts other than these two: scan shift, four-state,
  reset start, flat timing and the pin comparison. The mask comparison
  (``make check-masks-m1``) passes on both revisions: V1 to M7 change (for example 471 shapes on
  M2 and 44 on M7 in revision A), and every layer below V1, M1 included, is 1.1's. It fails on a
  copy of revision A's 1.1 GDS with one NAND2 moved by a site (14 front-end layers and M1
  differ). The spare check with the spare-use tables (``make check-floorplan-m1``) passes on
  both revisions, 13 of 13 listed spares used and no other spare connected.
- In revision B the patch reads ``~response_error`` from ``net11188``, behind the hold cell
  ``hold11300``, because the term search follows HB cells as buffers. It is the same signal,
  but a slow copy, and its timing has not been judged.
- The testbench of metal revision 1 on the patched RTL, and its mutants.
- ``make handoff`` of the ECO views, and a ``make signoff`` of release 1.2 from a clean checkout.
