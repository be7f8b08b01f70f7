Atsugi-FMC design review
========================

The plan was reviewed before design work by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported only faults
they could show with a failing case. Cases R1 to R12 come from that review. A second review of the
corrected plan found S1 to S6, and the fixes are part of the plan and of *Atsugi-FMC interface*.
A later change to the architecture is reviewed the same way and added here.

The last column names the testbench run (by the plusarg that selects it) or the flow run that
exercises each case. It records coverage, not a result. Results are kept in the run table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 35 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Corner turn with one row register. Pixel 0 of row ``r + 1`` arrives in the cycle that
       plane word 0 of row ``r`` is written, and 28 of the 64 plane bytes of each row hold bits
       of the next row.
     - serious
     - A second 512-bit register takes the whole row at its last pixel and feeds the eight
       plane writes.
     - ``workload``, ``cases``
   * - R2
     - A layer ends with slice streams of 32, 32, 32 and 17 words. That is 56 beats and one held
       word. With no next tile the last beat is not written, no response returns and
       ``seq_tile_done`` does not pulse. With a new base address the word lands in the next
       layer.
     - serious
     - Every tile ends on a beat boundary. A held word goes out alone with ``m_axi_wstrb``
       16'h00FF. Offsets count 16-byte units.
     - ``layer_end``
   * - R3
     - The sign bit counted as plane 7, so one negative coefficient made it the top plane. At a
       32-word budget the tile carried the sign plane and empty high planes and decoded to zero.
     - serious
     - The top plane is taken over the 7 magnitude planes. The sign plane follows the header,
       then the magnitude planes from the top plane down.
     - ``cases``
   * - R4
     - ``m_axi_wready`` registered before use. The master sees each transfer a cycle late and
       either repeats a beat or sends one beat every two cycles (8 bytes per cycle). A registered
       ready on the packed output delays the tile credit to about cycle 155, against 128 needed.
     - serious
     - ``m_axi_awready`` and ``m_axi_wready`` drive only the load enables of the AW and W output
       registers. The packed output uses word credits, with no ready across the slice boundary.
     - ``workload`` (input and AXI bytes per cycle), placed timing at SS of each level
       (ready-to-enable paths)
   * - R5
     - Register handshake with toggles. After a completed write, ``rst_n`` alone clears the
       core's toggle, and the register side sees a change and gives ``reg_ack`` without a
       request, or replays the last access. ``reg_rst_n`` alone makes the core run a phantom
       access.
     - serious
     - Each reset is synchronized into the other domain and clears both halves. Requests pass
       only while the core is ready. A request caught by a core reset is held and carried out
       after the reset. The handshake was later changed to levels (S5).
     - ``reg_resets``
   * - R6
     - A weight commit arrives while the last tile of a layer drains. Tile 0 of the next layer is
       admitted at once and mixed with the old weights or with half-rebuilt tables.
     - serious
     - All configuration goes through shadow registers. A commit closes admission at a tile
       boundary, waits, rebuilds the tables, reopens admission and is acknowledged only then. S1
       extends the wait.
     - ``commit_traffic``
   * - R7
     - ``rst_n`` alone in mid-burst drops ``m_axi_wvalid`` with 11 beats owed, and after release
       the next burst completes the old one. At the input, a reset at beat 30 frames beats 30 to
       63 and 0 to 29 as one tile.
     - serious
     - The SoC applies ``rst_n`` to the AXI slave and the activation source too, so no burst or
       tile survives it. After reset the input counts beats from 0. A misplaced ``act_last`` is
       flagged and handled as in S6.
     - ``core_reset_traffic``, ``framing``
   * - R8
     - The step register sits behind a row-end clock gate that reset holds shut. It leaves reset
       unknown, and row 0 is quantized with an unknown step.
     - moderate
     - The gate enable includes the synchronized reset. The minimum reset length covers the
       reset pipeline and one gated edge.
     - ``min_resets``, four-state simulation after reset
   * - R9
     - 937.5 - 28 - 105 - 33 leaves 771.5 ps before derate, so stages of 780 ps of logic cannot
       close with RVT scan flops.
     - moderate
     - Stages are cut at about 720 ps. SLVT is kept for repair within its 28%.
     - Placed timing at SS of each level
   * - R10
     - Revision A drawn at 2.50:1 leaves revision B at 2.78:1, 11% off the 2.5:1 target that
       both revisions must meet.
     - moderate
     - Revision A is 440 x 186 um (2.37:1), which puts revision B at 2.63:1. Both lie within
       about 5%.
     - Outline check on both revisions
   * - R11
     - The typical-only macro views ask 50 ps of hold. A balanced RVT flop at FF reaches a macro
       input after about 55 ps, a few ps short once uncertainty and derate are counted, on about
       670 inputs at the top and 160 in each slice.
     - moderate
     - One hold cell per macro input is budgeted, and the macro clock tap may lead its drivers
       by about 20 ps.
     - Hold at FF in the first full pass
   * - R12
     - The west and AXI outputs were said to miss their budgets once clock insertion delay is
       added.
     - not a fault
     - Port budgets count from the mean clock arrival at the port registers, so insertion delay
       cancels. Unbalancing the port registers would fail the sign-off limit on their skew, so
       the tree stays balanced.
     - Sign-off timing of every port in every mode
   * - S1
     - A commit waits only for the mixing stages. It changes the budget and base address while
       earlier tiles are still being packed, addressed or indexed.
     - serious
     - A commit waits until the block is empty, write responses included. Tiles admitted
       before it keep the old values.
     - ``commit_traffic``
   * - S2
     - The FIFO credits count 64-bit words, but the FIFO stored 128-bit entries. An odd-length
       stream either overflows the FIFO or leaves a half entry stuck.
     - serious
     - The FIFO holds 128 words, alternating between its two 64x64 macros, with occupancy per
       word and one credit per word. When two words leave in one cycle the second credit is
       queued.
     - ``workload``, ``backpressure``
   * - S3
     - After a core reset a held commit is carried out and acknowledged with the erased (zero)
       configuration.
     - serious
     - A configuration-incomplete flag is set by ``rst_n``. A commit is refused, and shown in
       ``STATUS``, until all 36 configuration registers have been written again. Admission stays
       closed after reset until a commit is accepted.
     - ``reg_resets``
   * - S4
     - The index table has 256 entries and is overwritten from tile 256 on, before software has
       read the old entries.
     - serious
     - Admission stops at 256 unreleased entries. ``INDEX_RELEASE`` releases entries in blocks.
       Tile numbers restart at each commit.
     - ``index_release``
   * - S5
     - ``reg_rst_n`` during a commit. The register side returns to idle and starts a new
       request, and the acknowledge of the old commit completes the new request.
     - serious
     - Level handshake with core busy and acknowledge levels. The register side starts a new
       request only when both are low. A started commit finishes, and its acknowledge is
       discarded.
     - ``reg_resets``
   * - S6
     - Recovery from a misplaced ``act_last`` by realigning at the next ``act_last`` leaves the
       slices holding an incomplete tile.
     - serious
     - The input pads a short tile with zero pixels and drops extra beats up to the next
       ``act_last``, so the slices receive only whole tiles.
     - ``framing``

Hold at FF (R11) was first judged in the whole sign-off run r1, where the hold cells came out far
over the budget (1,747 in the slice and 4,560 at the top against about 160 and 670), most of
them padding on scan links and port paths. With hold repair on misses only, the kit's delay
cells and chains ordered by clock-gate branch, run r3 needs 144 hold cells at the slice's memory
inputs and 674 at the top's, about one per input as budgeted, and 263 and 1,643 in all. Hold
passes in both modes at every corner in r3 (+3.8 ps in the slice, +2.8 ps at the top). The
counts by class are in the record of r3.

R12 was judged in r3: the port registers of every edge sit within 20 ps of the mean arrival at
every corner, and every port budget passes in both modes.

Metal revision 1
----------------

The work order for metal revision 1 (``STATUS[5]`` and ``REVISION`` as a metal-only ECO of both
revisions) was reviewed against the requirements and release 1.1 before the work began.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read-data cone synthesized again from the patched RTL needs cell types that no top
       spare has, and tens of gates a bit.
     - serious
     - A gate-level patch on the existing nets, from the spare types only, proved by
       equivalence.
     - The spare-use tables, and equiv and rtl in the whole sign-off runs of both ECO levels
       in run r10.
   * - E2
     - A released tie net that is held keeps its wire on the spare's input, a short against the
       new net. Rerouted, it breaks a goal that counts only the patch's nets.
     - serious
     - The tie nets of the groups used are routed again and counted in the goal.
     - ``scripts/check_eco_nets``, and routing, lvs and goals (``nets_rerouted`` 32) in the
       whole sign-off runs of both ECO levels in run r10.
   * - E3
     - A start hash taken from a rebuild on the ECO's own host cannot show that the base is what
       was released.
     - moderate
     - The reference is the SHA-256 of r9's signed-off GDS, with its source stated.
     - ``eco/m1/base.sha256``, ``runs/e1_metal_revision_1.rst``, and the SHA-256 of every
       level's GDS in ``runs/r10_release.rst``.
   * - E4
     - Setting the flag the cycle after the response puts it one cycle ahead of ``AXI_ERRORS``,
       and a bench cannot place a same-cycle case without the write's cycle at the ports.
     - moderate
     - The flag sets with the count, and *Atsugi-FMC interface*, section Register write timing,
       gives the write's cycle with its margin.
     - The swept bench case inside ``backpressure +seed=3``, in bench and mutants of
       ``atsugi_fmc_m1`` in r10 and in every CI run.
   * - E5
     - ``design`` and ``bench`` of both ECO configurations would run the same RTL and bench
       twice in CI.
     - minor
     - Revision B's ECO runs ``lock`` in CI, with ``design`` beside it (10 s), since a run
       whose only check finds no locked limits judges nothing and fails.
     - The measured CI time in the README.

Testbench over clock ratios and phases
--------------------------------------

The work order that makes the testbench pass over seeds, clock ratios and phases was reviewed
against the requirements and the released testbench before the work began.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - At 1 ps resolution 0.9375 ns is simulated as 0.938 ns and 0.8333 ns as 0.834 ns, and a
       point such as 0.90 against 9.90 ns keeps one phase for the whole run.
     - serious
     - Points named by the periods simulated, half periods in whole picoseconds, a drift of
       1 ps a half period where fewer than 16 phases occur, and the phase of every ``COMMIT``
       request measured against the eight bins of the ``clk`` period.
     - ``make bench-sweep`` in run r11 (every point covers all eight bins), and the sweep cases
       of ``scripts/test_checks``.
   * - V2
     - A released level whose bench run fails also fails ``gatesim`` and ``mutants``, and a
       pending row named after an erratum matches no check.
     - serious
     - Released runs follow an erratum's workaround, and open sweep failures stand under a key
       of the sweep's own.
     - Run r11: the sweep found no design fault, so no erratum, workaround or pending row
       exists, and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` pass on all five levels.
   * - V3
     - A fault outside the register block would make the rebased metal revision 1 testbench
       fail on its patched RTL too.
     - moderate
     - The metal revision 1 cases are judged one by one on both RTLs, and the sweep builds the
       two sources apart.
     - Run r11: the patched testbench on 1.1's RTL fails only on ``STATUS.axi_error_seen`` and
       ``REVISION``, and passes all runs on the patched RTL; the sweep's ``m1`` source.
   * - V4
     - A sweep without delays would let the interface claim timing at 0.8333 ns, which no
       release meets, and 4 cycles of a slow ``reg_clk`` exceed 40 ns.
     - moderate
     - The operating range is stated as functional, releases as timed at 0.9375 ns, and reset
       lengths in cycles of the slowest clock.
     - *Atsugi-FMC interface*, section *Clocks and resets*, and *Atsugi-FMC integration
       notes*, section *Clocks and resets*.
   * - V5
     - Three of the failing runs carry no seed in the design files, so a sweep with one seed
       could lose a failure when the testbench's draw order changes.
     - moderate
     - Eight seeds of every run at every point, and the failing seeds recorded.
     - ``make bench-sweep`` in run r11, and its table of failing seeds of the released
       testbench.

Speed grade 1.2 GHz
-------------------

One reviewer read the plan of the 1.2 GHz grade, its locked limits and testbench and the work
planned on it against the requirements and the released project, and reported only faults that
it could show. The limits and the plan were corrected before the limits were locked.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The testbench runs 0.8333 ns as 0.834 ns, and ``commit_traffic`` runs ``reg_clk`` at
       10.008 ns, which is 12 x 0.834 ns. Every ``COMMIT`` request then falls at one phase of
       ``clk`` and the run fails with "no request phase of a pending point reached in 7 reg_clk
       cycles". The testbench is locked, so no level of the grade could pass.
     - serious
     - The grade's design files run ``commit_traffic`` at 10.006 ns. The clock sweep moves the
       same point there, and in run r11 all twelve runs pass at 0.834 against 10.006 ns on
       metal revision 1's sources.
     - ``bench``, ``gatesim`` and ``mutants`` of the three grade levels
   * - G2
     - The outline goal of revision B was 73,559 um\ :sup:`2`, but 1.x's revision B, which the
       grade keeps, is 439.992 x 167.184 = 73,559.6 um\ :sup:`2`. The goal would fail on every
       run.
     - serious
     - The goal is locked at 73,560 um\ :sup:`2`.
     - ``goals`` of ``atsugi_fmc_revb_1200``
   * - G3
     - The top's mutants stand at the bar (26 of 30). Rewriting ``u_merge.beat_count`` draws new
       mutants, and a single survivor fails the check, while the locked testbench cannot gain a
       test.
     - moderate
     - A survivor of new RTL is entered in ``signoff/pending`` with its failing case. An
       additive testbench patch for the grade counts only once it is locked after review.
     - ``mutants`` of the grade levels
   * - G4
     - The west ports were given 195.3 ps in both directions, which is 833.3 - 610 - 28 before
       the flop's own delays. With the plan's setup and clock-to-Q the input has 162.3 ps and
       ``act_ready`` 90.3 ps after clock-to-Q, and ``act_valid`` to ``u_input.act_ready``
       (+80.9 ps at 1.x's first placement) comes to about -23 ps. ``act_data`` to its flop has
       no logic that RTL could remove.
     - moderate
     - The budgets are derived with the rows of the plan, ``act_valid`` joins the known paths,
       and ``act_data`` is closed by placement, port buffers and clock arrival.
     - Port-path slack at the placement of the grade's trial, in its run record, and sign-off's
       port budgets
   * - G5
     - Run r10 took 6 hours 49 minutes for five levels and two release runs. Eight levels and
       three release runs in a row would take about ten hours at that pace, and hosts have
       differed in speed by a factor of two.
     - moderate
     - The levels run side by side with their memory measured, about four hours for
       ``make signoff``, and the release runs are started apart from it.
     - The times in the release record

Three lesser points were corrected before the work began. The top's insertion delay at SS is
449 ps in revision A and 390 ps in revision B, not 480 ps. A hardened slice takes no parameter
from the top, so the grade is chosen by a define or by patched copies. CI's margin under its
30-minute time-out is about 20% of host speed.
