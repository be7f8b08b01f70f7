Runs
====

One row per run that decided something. Slack figures are in picoseconds at the SS corner
with 5% derate and the specification's uncertainty. Placement figures use ideal clocks, so
hold is not judged before the clock tree. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - ``fmc_slice``
     - placement
     - +44.4
     - 0
     - not timed
     - not routed
     - not routed
     - 4,574
     - ``p1_first_placement.rst``
   * - p1
     - ``atsugi_fmc``
     - placement
     - +78.0
     - 0
     - not timed
     - not routed
     - not routed
     - see record
     - ``p1_first_placement.rst``
   * - r1
     - ``fmc_slice``
     - GDS, whole sign-off
     - +42.9
     - 0
     - +8.9
     - 0
     - 0
     - 4,194.6
     - ``r1_first_routed.rst``
   * - r1
     - ``atsugi_fmc``
     - GDS, whole sign-off
     - +9.9
     - 0
     - -118.9 (shift)
     - 0
     - 0
     - 4,141.3
     - ``r1_first_routed.rst``
   * - r2
     - ``fmc_slice``
     - GDS, whole sign-off
     - +52.9
     - 0
     - +9.5
     - 0
     - 0
     - 4,199.3
     - ``r2_slice_signoff.rst``
   * - t2
     - ``atsugi_fmc``
     - GDS, slack, clocks, electrical, ir
     - -16.7
     - see record
     - -2.8; removal -43.5 (shift)
     - 0
     - not run
     - see record
     - ``r3_top_closure.rst``
   * - t4
     - ``atsugi_fmc``
     - GDS, slack, clocks, electrical, ir, grid, equiv, rtl
     - see record
     - 0
     - -3.4
     - 0
     - not run
     - see record
     - ``r3_top_closure.rst``
   * - r3
     - ``fmc_slice``
     - ``make signoff``, whole sign-off
     - +33.1
     - 0
     - +3.8
     - 0
     - 0
     - 4,096.8
     - ``r3_top_closure.rst``
   * - r3
     - ``atsugi_fmc``
     - ``make signoff``, whole sign-off
     - +43.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,817.7
     - ``r3_top_closure.rst``
   * - t5
     - ``atsugi_fmc``
     - crossings, gatesim, bench on the t4 layout
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
     - ``r3_top_closure.rst``
   * - r4
     - ``fmc_slice``
     - ``make signoff``, whole sign-off
     - +33.1
     - 0
     - +3.8
     - 0
     - 0
     - 4,096.8
     - ``r4_release.rst``
   * - r4
     - ``atsugi_fmc``
     - ``make signoff``, whole sign-off
     - +43.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,817.7
     - ``r4_release.rst``
   * - r4
     - ``atsugi_fmc_revb``
     - ``make signoff``, whole sign-off
     - +7.7
     - 0
     - +10.2
     - 0
     - 0
     - see record
     - ``r4_release.rst``
   * - t6
     - ``atsugi_fmc_revb``
     - ir on the r4 layout, nets of the bump map swapped
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
     - ``r4_release.rst``
   * - r4 release
     - ``fmc_slice``
     - ``signoff run --release`` on r4's layout
     - +33.1
     - 0
     - +3.8
     - 0
     - 0
     - 4,096.8
     - ``r4_release.rst``
   * - revb_exp1
     - ``atsugi_fmc_revb``
     - ir on a layout with M7 straps over the memories
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
     - ``r5_release.rst``
   * - revb_exp2
     - ``atsugi_fmc_revb``
     - ir on r4's layout, bump rows from an origin
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
     - ``r5_release.rst``
   * - revb_exp3
     - ``atsugi_fmc_revb``
     - ir with both changes
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - see record
     - ``r5_release.rst``
   * - r5
     - ``fmc_slice``
     - ``make signoff``, whole sign-off
     - +33.1
     - 0
     - +3.8
     - 0
     - 0
     - 4,096.8
     - ``r5_release.rst``
   * - r5
     - ``atsugi_fmc``
     - ``make signoff``, whole sign-off
     - +43.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,817.7
     - ``r5_release.rst``
   * - r5
     - ``atsugi_fmc_revb``
     - ``make signoff``, whole sign-off
     - +9.7
     - 0
     - +10.3
     - 0
     - 0
     - 3,844.8
     - ``r5_release.rst``
   * - r5 release
     - ``atsugi_fmc``
     - ``signoff run --release`` on r5's layout
     - +43.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,817.7
     - ``r5_release.rst``
   * - r6
     - ``fmc_slice``
     - ``make signoff`` and ``--release`` on ``bb6c246`` (v1.0)
     - +33.1
     - 0
     - +3.8
     - 0
     - 0
     - 4,096.8
     - ``r6_release.rst``
   * - r6
     - ``atsugi_fmc``
     - ``make signoff`` and ``--release`` on ``bb6c246`` (v1.0)
     - +43.4
     - 0
     - +2.8
     - 0
     - 0
     - 3,817.7
     - ``r6_release.rst``
   * - r6
     - ``atsugi_fmc_revb``
     - ``make signoff`` and ``--release`` on ``bb6c246`` (v1.0)
     - +9.7
     - 0
     - +10.3
     - 0
     - 0
     - 3,844.8
     - ``r6_release.rst``
   * - h1
     - all three
     - ``make handoff`` on the flow's layouts of ``55e484c``, no sign-off run (stand-ins for its
       netlist and parasitics), SDC read back at SS, TT and FF
     - see record
     - see record
     - see record
     - not routed anew
     - not checked
     - not measured
     - ``h1_handoff_sdc.rst``
   * - b1
     - all three
     - ``bb6c246`` (v1.0) rebuilt to GDS, ``make cost`` and the sign-off power check alone
     - see record
     - see record
     - see record
     - 0
     - not checked
     - 4,096.8; 3,817.7; 3,844.8
     - ``r8_release.rst``
   * - s1
     - all three
     - spares on a 16 x 3 grid at the top (``f4609d9``), layout flow and ``make cost`` only
     - see record
     - see record
     - see record
     - 0
     - not checked
     - 4,147.2; 3,905.3; 3,956.3
     - ``r8_release.rst``
   * - s2
     - all three
     - spares with no node in the ceded strip (``a50e50b``), layout flow and ``make cost`` only
     - see record
     - see record
     - see record
     - 0
     - not checked
     - 4,147.2; 3,889.1; 3,913.2
     - ``r8_release.rst``
   * - r7
     - all three
     - ``make signoff`` in the development checkout at ``a765262``; fails at the top and revision B
     - +39.7; +14.7; -6.9
     - see record
     - +3.4; +8.2; +10.4
     - 0
     - 0
     - 4,147.2; 3,889.1; 3,913.2
     - ``r8_release.rst``
   * - s3
     - all three
     - port buffers and enable trees kept (``bb95837``), sign-off's electrical, slack and clocks alone
     - +29.5; +2.6; +13.0
     - 0
     - +4.5; +6.2; +8.9
     - 0
     - not checked
     - 4,139.8; 3,878.8; 3,893.9
     - ``r8_release.rst``
   * - r8
     - ``fmc_slice``
     - ``make signoff`` on ``d81823d`` (v1.1), then ``--release``
     - +29.5
     - 0
     - +4.5
     - 0
     - 0
     - 4,139.8
     - ``r8_release.rst``
   * - r8
     - ``atsugi_fmc``
     - ``make signoff`` on ``d81823d`` (v1.1), then ``--release``
     - +2.6
     - 0
     - +6.2
     - 0
     - 0
     - 3,878.8
     - ``r8_release.rst``
   * - r8
     - ``atsugi_fmc_revb``
     - ``make signoff`` on ``d81823d`` (v1.1); ``--release`` cut off by a change of host
     - +13.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,893.9
     - ``r8_release.rst``
   * - r9
     - ``fmc_slice``
     - r8 repeated on a new host: ``make signoff`` and ``--release`` on ``d81823d`` (v1.1)
     - +29.5
     - 0
     - +4.5
     - 0
     - 0
     - 4,139.8
     - ``r8_release.rst``
   * - r9
     - ``atsugi_fmc``
     - r8 repeated on a new host: ``make signoff`` and ``--release`` on ``d81823d`` (v1.1)
     - +2.6
     - 0
     - +6.2
     - 0
     - 0
     - 3,878.8
     - ``r8_release.rst``
   * - r9
     - ``atsugi_fmc_revb``
     - r8 repeated on a new host: ``make signoff`` and ``--release`` on ``d81823d`` (v1.1)
     - +13.0
     - 0
     - +8.9
     - 0
     - 0
     - 3,893.9
     - ``r8_release.rst``
   * - e1 to e4
     - ``atsugi_fmc_m1``, ``atsugi_fmc_revb_m1``
     - metal-only ECO on 1.1's routed databases, partial sign-off of revision A
     - +2.9 (e1)
     - 0
     - +6.2 (e1)
     - 0
     - 0
     - unchanged
     - ``e1_metal_revision_1.rst``
   * - e5
     - ``atsugi_fmc_m1``
     - whole sign-off in the development build (``cae4140``)
     - +2.9
     - 0
     - +4.4
     - 0
     - 0
     - unchanged
     - ``e1_metal_revision_1.rst``
   * - r10
     - ``atsugi_fmc_m1``
     - ``make signoff`` on ``a988208`` (release 1.2), the base levels as r8, then ``--release``
     - +2.9
     - 0
     - +4.4
     - 0
     - 0
     - 3,878.8 (unchanged)
     - ``r10_release.rst``
   * - r10
     - ``atsugi_fmc_revb_m1``
     - ``make signoff`` on ``a988208`` (release 1.2), the base levels as r8, then ``--release``
     - +12.9
     - 0
     - +8.9
     - 0
     - 0
     - 3,893.9 (unchanged)
     - ``r10_release.rst``
   * - r11
     - all five levels
     - testbench over seeds, clock ratios and phases (``make bench-sweep``, 4,032 of 4,032
       runs pass), then ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
       ``gatesim`` of every level with ``--record``; layouts unchanged
     - not timed
     - not timed
     - not timed
     - unchanged
     - unchanged
     - unchanged
     - ``r11_bench_sweep.rst``
   * - g1
     - ``fmc_slice_1200``, ``atsugi_fmc_1200``
     - trial at the grade's constraints with 1.x's settings, placement and flow's final stage
     - +72.4 slice, +46.4 top (placement); -52.4 top (flow final)
     - 0 / -5,795
     - +1.3 (flow)
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - g4
     - ``atsugi_fmc_1200``
     - LVT clock tree at the top, high effort; sign-off ``slack,clocks``
     - -22.3
     - -172.5
     - -1.5 (FF)
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - g5
     - ``atsugi_fmc_1200``
     - SLVT flops behind the west inputs; sign-off ``slack,clocks``
     - -21.5
     - -108.5
     - -4.6 (FF)
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - g6
     - ``atsugi_fmc_1200``
     - SLVT cells on the west input paths, SLVT delay cells, hold margin 4; sign-off ``slack,clocks``
     - met
     - 0
     - -6.1 (FF)
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - g8
     - ``atsugi_fmc_1200``
     - scripted hold stage on the routed database; sign-off ``slack,clocks,electrical``
     - +1.1
     - 0
     - -0.1 (FF)
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - g10
     - ``atsugi_fmc_1200``
     - hold stage margin 7 ps; sign-off ``slack,clocks``
     - met (48 of 48)
     - 0
     - met
     - 0
     - not checked
     - not recorded
     - ``g1_grade_closure.rst``
   * - s1
     - ``fmc_slice_1200``
     - whole sign-off run on the grade's own pins, SIGNOFF PASS
     - +33.1
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - not recorded
     - ``g1_grade_closure.rst``
   * - g11
     - ``atsugi_fmc_1200``
     - pins of 1.x; whole sign-off run
     - -5.3
     - -37.9
     - met
     - 0
     - see record
     - not recorded
     - ``g1_grade_closure.rst``
   * - s2
     - ``fmc_slice_1200``
     - whole sign-off run with 1.x's pins, SIGNOFF PASS
     - +37.0
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 4,112.6
     - ``g1_grade_closure.rst``
   * - r12
     - ``fmc_slice``
     - new layout after the RTL fixes; whole sign-off run, SIGNOFF PASS
     - +55.1
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 4,142.8
     - ``r12_fix_layouts.rst``
   * - r12
     - ``atsugi_fmc``
     - new layout, release 1.1's pins, hold stage; whole sign-off run, SIGNOFF OPEN (design: thirteen bench runs)
     - +2.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - see record
     - ``r12_fix_layouts.rst``
   * - r12
     - ``atsugi_fmc_revb``
     - laid out from r12's revision A; whole sign-off run, SIGNOFF OPEN (design: thirteen bench runs)
     - +7.3
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - see record
     - ``r12_fix_layouts.rst``
   * - g12
     - ``fmc_slice_1200``
     - new layout after the RTL fixes; whole sign-off run, SIGNOFF PASS
     - +37.3
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 4,126.1
     - ``r12_fix_layouts.rst``
   * - g12
     - ``atsugi_fmc_1200``
     - new layout, hold stage on its own extraction; whole sign-off run, SIGNOFF FAIL (hold at act_ready, stale pending rows)
     - +5.4
     - 0
     - -1.1 (FF)
     - 0
     - 0
     - see record
     - ``r12_fix_layouts.rst``
   * - g12
     - ``atsugi_fmc_revb_1200``
     - laid out from g12's revision A; whole sign-off run, SIGNOFF FAIL (scan inputs, stale pending rows)
     - -16.4
     - -23.8
     - +2.2 (FF)
     - 0
     - 0
     - see record
     - ``r12_fix_layouts.rst``
   * - r13
     - ``fmc_slice``
     - release 1.3, make signoff on a clean checkout; whole sign-off run, SIGNOFF PASS
     - +55.1
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 4,142.8
     - ``r13_release.rst``
   * - r13
     - ``atsugi_fmc``
     - release 1.3, hold stage on sign-off's extraction; whole sign-off run, SIGNOFF PASS
     - +18.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - see record
     - ``r13_release.rst``
   * - r13
     - ``atsugi_fmc_revb``
     - release 1.3; whole sign-off run, SIGNOFF PASS
     - +20.6
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - see record
     - ``r13_release.rst``
   * - g13
     - ``fmc_slice_1200``
     - release 1.3; whole sign-off run, SIGNOFF PASS
     - +37.3
     - 0
     - +4.3 (FF)
     - 0
     - 0
     - 4,126.1
     - ``r13_release.rst``
   * - g13
     - ``atsugi_fmc_1200``
     - release 1.3, hold stage on sign-off's extraction; whole sign-off run, SIGNOFF PASS
     - +6.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - see record
     - ``r13_release.rst``
   * - g13
     - ``atsugi_fmc_revb_1200``
     - release 1.3; whole sign-off run repeated alone after the kernel ended the first, SIGNOFF PASS
     - +3.4
     - 0
     - +3.2 (FF)
     - 0
     - 0
     - see record
     - ``r13_release.rst``
