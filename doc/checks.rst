Own checks
==========

These checks cover what the sign-off run does not judge: scan shifting, unknown values after
reset, the slice resets from a random start, timing of the top linked flat with its slices, the
rate-loop bound and the outline of both revisions. Each one is a make target in the tool layer
(see ``tools/README.rst``) that calls a script in ``scripts/``. A check exits 0 on a pass, 1 on a fault it found and 2 when it cannot
run. A missing input, a missing tool, a report line that it cannot read, a crash and a time-out
all count as failures. Scratch output goes to ``build/checks``.

The routed netlists and parasitics are read from each level's sign-off output
(``build/signoff/LEVEL_full/layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` beside
it). Until they exist,
``check-scan-shift`` and ``check-flat-timing`` stop with "missing input", and the ``-placed``
targets run the same scripts on netlists written from the placed databases.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``check-scan-shift``
     - Each level's netlist, the kit's cell models and the macro models
     - Every chain traces from a ``scan_out`` port back to its own ``scan_in`` port through scan
       flops, buffers, inverters, lockup latches and slice chains, every scan flop lies on one
       chain and takes ``SE`` from ``scan_en`` through buffers only, and every bit shifted
       through every chain arrives at ``scan_out`` after the traced length with the traced
       polarity.
   * - ``check-four-state``
     - The RTL of the top and the kit's cell models
     - After both resets at their minimum lengths and 400 idle cycles, no control output is
       unknown from the 8th core cycle of reset on, ``act_ready``, ``m_axi_awvalid``,
       ``m_axi_wvalid``, ``seq_tile_done``, ``seq_credit`` and ``reg_ack`` stay low, and
       ``m_axi_bready`` is low in reset and high from 8 cycles after release.
   * - ``check-reset-start``
     - The RTL of the top and the kit's cell models
     - From a random start with ``rst_n`` low, every slice's ``rst_n`` port is low after the
       first rising edge of ``clk``, and from the second rising edge on no slice output and none
       of ``act_ready``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_bready``,
       ``seq_tile_done`` and ``seq_credit`` changes or is high. With ``reg_rst_n`` low,
       ``reg_ack`` stays low from the second ``reg_clk`` edge on, and with it high ``reg_ack``
       does not rise after 40 ns. Eight starts with ``reg_rst_n`` low and one with it high.
   * - ``check-flat-timing``
     - Both netlists linked flat, both levels' parasitics (a slice's read under its instance
       path), the NLDM libraries of every Vt and the macros' views, the ``func`` and ``shift``
       constraints of the top. The constraints are first read in a session that links the
       slices as their timing views, as the top's sign-off does, and written out with the
       reference register that the port budgets chose there, so that the budgets count from the
       mean arrival at the top's own registers and not from one that includes the slices'.
     - Setup slack at SS and hold slack at FF are not negative in either mode, and at most 1% of
       the nets have an unannotated driver with a load. Open outputs, such as the spare gates',
       have no wire and are not counted. With the slice's parasitics given in place of the top's
       (run r7's netlists), 6.19% of the nets are unannotated and every line fails.
   * - ``check-flat-timing-revb``
     - As ``check-flat-timing``, with revision B's top netlist and parasitics in place of
       revision A's. It reads revision B's sign-off output, so ``make signoff`` runs it after
       that sign-off.
     - As ``check-flat-timing``.
   * - ``check-rate-loop``
     - ``rtl/fmc_slice.sv``, the RTL and the testbench's ``+test=workload`` run
     - The slice asserts ``rate_loop_bound`` with a row end to step update lag of at most 6
       cycles (the step register then holds the new step within 7), the workload run of the RTL
       never fires it, and the run of a copy whose step update is 3 cycles late does.
   * - ``check-outline``
     - The top's DEF and ``flow/atsugi_fmc.mk``
     - Both aspects lie within 6% of 2.5:1. Revision B's outline is revision A's less
       ``NORTH_RESERVE`` of the height, or comes from its own DEF (``--revision-b``).
   * - ``check-masks-m1``
     - The GDS of each revision in 1.1 and after metal revision 1, and the kit's KLayout layer
       properties and technology, read at run time for the layer names
     - At least one layer changes, and every layer below the lowest metal or via that changes
       is identical to 1.1's. The stack runs from the front-end layers through M1, V1, M2 and
       so on to M9 and V9. Labels and pins count with their metal. The mask list of each
       revision is written to ``build/pnr/LEVEL_m1/masks.txt``.
   * - ``check-floorplan-m1``
     - The final DEF of each ECO layout, revision A's spare plan, the revision's spare-use table
       in ``eco/m1/`` and the dont_touch list read from the ECO database
     - The floorplan rules of the top pass. Every listed spare is a placed spare of the plan with
       the listed type, and is connected whatever its pins reach. Every other spare is still
       tied and open, and a spare flop that is not listed drives only its scan chain.

``make signoff`` also runs the floorplan rules (``scripts/check_floorplan``), the spare rules
among them, and the SLVT share (``scripts/check_slvt``) on the final DEF of each level. The
spare rules read the level's spare plan, and revision B is judged against revision A's. The
check prints the spares by type. On the routed slice with group 5 taken out of the DEF it fails
``spare_groups`` (17 cells missing) and ``scan_chains``, since the group's flops were links of two
chains. Revision A is judged with revision B's
outline read from its DEF. Revision B is judged with ``--is-revision-b``: the rules that keep room
in revision A for the ceded strip (``aspect_revision_b`` and ``macros_lower``) are printed as not
judged, and every other rule of the top applies. That no shape lies in the strip is checked by
revision B's own stage (``flow/revb_ceded_strip.tcl``).

Metal revision 1
----------------

These checks judge metal revision 1, the metal-only ECO of release 1.2 on release 1.1's layouts.
The layouts of release 1.3 take the same register block from the RTL, so the ECO and its checks
are outside the build and CI. They run with ``make signoff`` at commit ``983ef13``, and their
self-tests run with ``scripts/test_checks --eco``.

The mask comparison first compares both files cell by cell, with cells matched by name. A layer
is then compared flat, as the XOR of both flattened tops in deep mode, only when it differs in
some cell, lies under an instance that one file lacks, or has shapes in one file alone. Every
other layer is identical in the flattened tops. A label renamed in place moves no shape, so it
is counted from the cell comparison. The flat comparison runs four processes of one thread. A
top with no change passes unless ``--expect-change`` is given, which ``check-masks-m1`` does.

The spare check takes the spare-use table with ``--spare-use``. It prints each used spare with
its function and the nets on its pins. The ECO stage writes no dont_touch list, so
``check-floorplan-m1`` reads one from each ECO database first. Used gates keep their dont_touch,
which ``spare_dont_touch`` requires of every spare gate. In revision B every register carries
dont_touch, and so do its spare flops, which the rule accepts there.

Both checks pass on the ECO layouts of both revisions. The 13 listed spares are connected, and
every other spare is tied and open. V1 to M7 change, and every layer below V1 is that of 1.1.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes differing, revision A
     - Revision B
   * - V1
     - 123
     - 91
   * - M2
     - 471
     - 349
   * - V2
     - 193
     - 180
   * - M3
     - 497
     - 480
   * - V3
     - 139
     - 135
   * - M4
     - 342
     - 373
   * - V4
     - 92
     - 112
   * - M5
     - 257
     - 286
   * - V5
     - 47
     - 46
   * - M6
     - 114
     - 90
   * - V6
     - 29
     - 14
   * - M7
     - 44
     - 21

The other 35 of the 47 layers have no difference, M1, its pins and every label among them. A
revision takes about 140 s, in which 13 layers are compared flat, and revision A's top against
itself takes 25 s. The floorplan check takes about 30 s a revision.

Reset from a random start
-------------------------

Every register of ``atsugi_fmc`` starts from a value drawn from the seed, and ``rst_n`` is low
from time zero without a falling edge, so the reset synchronizer takes it only at the first clock
edge and the reset reaches the slices as late as it can. The harness reads the slice ports
through hierarchical names and drives random values on the activation and AXI inputs in every
cycle, so a slice or a port that leaves reset shows it. It runs 64 core cycles, all in reset.
With ``reg_rst_n`` high the register side starts from its random state and may finish a stale
handshake, so only a rise of ``reg_ack`` counts there, from 40 ns on as in the testbench. The
RTL from before the asynchronous clear of the slice reset pipeline and of the slice reset
register fails all 9 starts.

Scan shift
----------

The stimulus is 16 alternating bits, then a hash of chain and cycle up to the longest chain plus
8 bits, then a single one that leaves each chain at a cycle of its own, so a swap of two chains
shows. ``scan_en`` and ``test_mode`` are held high, both clocks come from one source, and every
other input is low. The simulator runs in four states, and an unknown bit at ``scan_out`` counts
as wrong.

Only the cells on scan paths are simulated: the flops, whatever drives their ``CLK``, ``SI`` and
``SE`` pins, the lockup latches and the clock gates. Flop ``D`` pins and clock-gate enables are
tied low. With ``SE`` high the flops never read ``D``, and the gates then stay open through
their test enable alone. With the functional cones in, the slice took 7 minutes and the top had
not finished after 8.
At the top, ``--slice-stand-in`` puts shift registers of the traced lengths and polarities in
place of the slice cells, because the slice run has already shifted through those cells.
The copy cut to the scan paths is traced again and must hold the same chains as the netlist.

The trace walks each chain backwards from ``scan_out`` and takes flops, latches and slice chains
in whatever order it meets them. Since the stitching of 4bf6bef every top chain enters through two
slice chains (``u_slice_0`` then ``u_slice_1``, or ``u_slice_2`` then ``u_slice_3``) and then
runs through the top's flops to ``scan_out``, and chain 7 ends with the ``reg_clk`` flops behind a
lockup latch. The script needed no change for this, and the results below are on that stitching.

Results
-------

The results below are from the placed netlists. The routed ones did not exist yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run time
   * - Scan shift, slice
     - Pass. 3 chains of 1,484 flops and one of 1,483, 5,935 in all, 1,513 or 1,514 bits
       compared on each.
     - 3.5 min
   * - Scan shift, top
     - Pass. Six chains of 3,631 flops, one of 3,629 and one of 3,709 (two slice chains, then
       743 top flops with a lockup latch before the ``reg_clk`` flops), 29,124 flops in all.
       Run on two placements of the top with this stitching, with the same chains and result.
     - 5 min
   * - Four states
     - Pass. 393 core cycles, no unknown or wrong output.
     - 1 s
   * - Reset from a random start
     - Pass. 9 of 9 starts (seeds 1 to 8 with ``reg_rst_n`` low, seed 1 with it high), no late
       slice reset, no output change.
     - 4 s
   * - Flat timing, ideal wires
     - Setup passes (``func`` +83.1 ps, ``shift`` +4,823 ps). Hold fails at FF in both modes
       (-18.75 ps, TNS -3,188 ps in ``func``). No hold repair has run before the clock tree.
     - 11 s
   * - Rate loop
     - Pass. The copy 3 cycles late fired the bound 2,304 times.
     - 20 s
   * - Outline
     - Pass. Revision A 2.369:1, revision B 2.632:1 (439.99 x 167.18 um).
     - 1 s

A step update only 2 cycles late is not caught, and the bench passes with it. That copy still
updates the step register within 7 cycles, so the assertion is right to stay quiet. The RTL has
2 cycles of margin on the bound.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - Scan shift
     - Slice netlist with the ``SI`` of ``budget_minus_one[3]`` moved to skip a flop
     - Exit 1: 1 of 5,936 scan flops on no chain
   * - Scan shift
     - Slice netlist with the ``CLK`` of one scan flop tied low
     - Exit 1: all 1,513 bits of chain 2 unknown at ``scan_out``
   * - Scan shift
     - Top netlist with the ``CLK`` of the lockup latch of chain 7 tied high
     - Exit 1: all 3,750 bits of chain 7 unknown at ``scan_out``
   * - Scan shift
     - A simulator command that does not exist, and a netlist that does not exist
     - Exit 2
   * - Four states
     - ``fmc_input.sv`` with the reset of ``act_ready`` removed
     - Exit 1: ``act_ready`` unknown from core cycle 8 on
   * - Reset from a random start
     - ``atsugi_fmc.sv`` with the slice reset pipeline cleared on the clock alone
       (``scripts/test_checks``)
     - Exit 1: 3 of 9 starts pass, all four slice resets still high after the first edge in
       the others
   * - Reset from a random start
     - ``fmc_slice.sv`` with the reset register cleared on the clock alone
       (``scripts/test_checks``)
     - Exit 1: 0 of 9 starts pass, slice outputs change at the third edge
   * - Reset from a random start
     - A simulator command that does not exist, or one without the random start
     - Exit 2
   * - Flat timing
     - Clock periods cut by 20% (``--period-scale 0.8``)
     - Exit 1: ``func`` setup at SS -155.3 ps, TNS -158,273 ps (netlists and parasitics of r4)
   * - Flat timing
     - Routed netlist missing
     - Exit 2: missing input
   * - Rate loop
     - ``fmc_slice.sv`` with the bound widened to 8 cycles
     - Exit 2: the bound allows more than 7 cycles
   * - Rate loop
     - The copy of the rate loop 2 cycles late
     - Exit 1: not caught, as explained above
   * - Outline
     - Top 455 um wide, or a revision B DEF 150 um high
     - Exit 1 on ``aspect_revision_b`` (``scripts/test_checks``)
   * - Floorplan of revision B
     - A revision B DEF with a 14 um channel, given ``--is-revision-b``
     - Exit 1 on ``channels`` (``scripts/test_checks``)
   * - Floorplan of revision B
     - ``--is-revision-b`` together with ``--revision-b``
     - Exit 2 (``scripts/test_checks``)
   * - Masks
     - Revision A's 1.1 GDS with one ``NAND2x1`` instance of the top moved by one site
       (0.054 um)
     - Exit 1: 14 layers below M1 differ, from ``well`` to ``BOUNDARY``, and M1 with its pins
   * - Masks
     - A fixture top with one inverter moved, and one with a layer that the layer map lacks,
       two empty tops, a missing file and a file that is not GDS (``scripts/test_checks``)
     - Exit 1 on the moved inverter, exit 2 on the others
   * - Masks
     - Two identical fixture tops with ``--expect-change`` (``scripts/test_checks``)
     - Exit 1: no layer changed
   * - Spare use
     - Revision A's ECO DEF without the table, and with the table less ``spare_g20_inv_0``
     - Exit 1 on ``spare_inputs_tied`` and ``spare_outputs_open`` (27 inputs and 14 outputs
       without the table, 1 and 1 with the shorter one)
   * - Spare use
     - Revision A's table with ``spare_g00_inv_0`` added, which the patch does not use
     - Exit 1 on ``spare_use_connected``
   * - Spare use
     - A fixture slice with a connected spare gate or flop not listed, a listed spare that is
       unused, one of another type, and a listed register (``scripts/test_checks``)
     - Exit 1
   * - Nets of the ECO
     - A fixture ECO with a net rerouted that the list lacks, a listed net unchanged, or a cell
       moved by 2 um (``scripts/test_checks``)
     - Exit 1
