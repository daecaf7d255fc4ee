Runs
====

One row for each run that decided something. The record named in the first
column gives the cause, the fix, the report lines and what went unchecked.
WNS is the worst setup slack over all path groups of the flow's constraints;
where the worst group is one that sign-off does not time, ``core_clk`` is
given beside it. Hold is the worst hold slack with propagated clocks, or
marked ideal.

.. list-table::
   :header-rows: 1

   * - record
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``pnr_sram_grid``
     - floorplan, stub netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - core 41,132 (259.2 x 172.8 um outline)
   * - ``pnr_slice_channel``
     - floorplan, stub netlist
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - core 41,538
   * - ``pnr_drop_estimate``
     - placement, stub netlist
     - +175
     - 0
     - +0.4 (ideal)
     - not routed
     - not routed
     - core 41,132
   * - ``synth_first``
     - synthesis, 30 entries, 3f5c5a7
     - +2 by the estimate
     - not timed
     - not timed
     - not routed
     - not routed
     - cells 7,556, with SRAMs 19,939
   * - ``pnr_first_netlist``
     - placement
     - +42.6
     - 0
     - +5.7 (ideal)
     - 24 edges (trial global route)
     - not routed
     - cells 9,553
   * - ``pnr_tag_face_blockage`` (rejected)
     - placement
     - +6.4
     - 0
     - +6.5 (ideal)
     - 85 edges (trial global route)
     - not routed
     - cells 9,597
   * - ``pnr_clock_tree``
     - clock tree
     - -127.4 (``scan_en`` into ``reg_clk``), ``core_clk`` +50.5
     - -8,084
     - +9.5
     - not routed
     - not routed
     - cells 10,668
   * - ``pnr_first_route``
     - detailed route
     - -62.1, ``core_clk`` +21.4
     - -3,828
     - +6.4
     - none
     - 0
     - cells 11,044
   * - ``pnr_scan_reorder``
     - detailed route
     - -93.6 (``scan_en`` into ``reg_clk``), ``core_clk`` +34.3
     - -5,860
     - +5.1
     - none
     - 0
     - cells 10,487
   * - ``pnr_eco_round``
     - ECO on the routed block
     - -85.4 (``scan_en`` into ``reg_clk``), ``core_clk`` +34.0
     - -5,343
     - +12.7
     - none
     - 0
     - cells 10,625
   * - ``pnr_clean_checkout`` (13bc613)
     - GDS, then sign-off's placement, grid, macros, electrical, slack and routing
     - -88.3 (``scan_en`` into ``reg_clk``), ``core_clk`` +41.7; sign-off +45.1
     - -5,622
     - +5.2; sign-off +6.1
     - none
     - 0
     - cells 10,453
   * - ``pnr_thirty_entries`` (034f1e4, earlier constraints)
     - GDS
     - -73.6 (``scan_en`` into ``reg_clk``), ``core_clk`` +34.2
     - -2,912
     - +6.0
     - none
     - 0
     - cells 10,577
   * - ``pnr_thirty_entries`` (034f1e4, ``scan_en`` per domain)
     - GDS, then sign-off's placement, grid, macros, electrical, slack and routing; ECO round
     - +55.1 (placement +68.4 against 80); sign-off +57.4
     - 0
     - -0.0, +12.6 after the ECO round; sign-off +1.7
     - none
     - 0
     - cells 10,454
   * - ``pnr_equivalence`` (1246303, scan reorder and SRAM clock names fixed)
     - GDS, then sign-off's equiv, rtl and parasitics
     - +61.3
     - 0
     - +3.8
     - none
     - 0
     - cells 10,509
   * - ``signoff_first_full`` (1246303)
     - whole sign-off, SIGNOFF FAIL
     - +57.4 (sign-off, func SS)
     - 0
     - +1.7 (sign-off, FF)
     - none
     - 259 markers, two grid rules
     - cells 10,294
   * - ``pnr_eco_final`` (b7af851, ECO round as the last stage)
     - ECO round, then sign-off's placement, electrical, parasitics, equiv, slack and routing
     - +65.6 (sign-off, func SS)
     - 0
     - +3.1 (sign-off, FF)
     - none
     - router 0, deck not run
     - cells 10,298
   * - ``signoff_b7af851``
     - whole sign-off with ``make signoff``, SIGNOFF FAIL (drc, slack)
     - +65.6 (sign-off, func SS)
     - 0
     - -0.3 (sign-off, FF)
     - none
     - 261 markers, two grid rules
     - cells 10,298
   * - ``pnr_grid_drc`` (ab2ae01, grid stacks of eight rows)
     - GDS, then sign-off's drc, lvs, grid, power, ir and gatesim
     - +53.5
     - 0
     - +5.2
     - 13 edges over adjusted capacity, with free tracks
     - 0 beyond a stock block's (89 windows), router 0
     - cells 10,498
   * - ``signoff_9c80e7f``
     - whole sign-off with ``make signoff``, SIGNOFF PASS
     - +67.6 (sign-off, func SS); placement +66.9 against 80
     - 0
     - +7.7 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,338

   * - ``pnr_review_fixes`` (44cd48c, then 26ad6cb)
     - placement
     - +15.8, then +94.4
     - 0
     - not timed
     - not routed
     - not routed
     - cells 50,927, then 50,070 synthesised

   * - ``signoff_c881134`` (and its confirming run of ``e1f3490``)
     - whole sign-off with ``make signoff``, SIGNOFF PASS
     - +52.2 (sign-off, func SS); placement +115.8 against 80
     - 0
     - +7.6 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,126

   * - ``signoff_release`` (``0670c5f``, after the runs of ``ffa9aa3`` and
       ``c7b9fee`` on the same layout)
     - whole sign-off with ``make signoff`` beside the lock, SIGNOFF PASS,
       then the hand-off package
     - +52.2 (sign-off, func SS); placement +115.8 against 80
     - 0
     - +7.6 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,126

   * - ``release_1_0_1`` (``9e29f95``, the layout of ``0670c5f``)
     - whole sign-off with ``make signoff`` beside the lock, SIGNOFF PASS
       with the record check, then the hand-off package and its check
     - +52.2 (sign-off, func SS); placement +115.8 against 80
     - 0
     - +7.6 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,126

   * - ``port_isolation`` (working tree of ``a9b67fb`` to ``506b3bc``, on the
       1.0 layout)
     - port isolation ECO on the routed 1.0 block, whole sign-off of the ECO
       level, SIGNOFF PASS
     - +24.2 (sign-off, func SS), flow's extraction +17.9
     - 0
     - +8.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,196 (685 added)

   * - ``release_1_1`` (``e3bfecb``, the ECO on the layout of ``0670c5f``;
       first attempt ``3c939a4``)
     - whole sign-off of the ECO level with ``make signoff`` beside the lock,
       SIGNOFF PASS with the record check, then the hand-off package and its
       check (the first attempt failed the package check, see the record)
     - +24.2 (sign-off, func SS); placement +115.8 against 80
     - 0
     - +8.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,196
   * - ``way_disable`` (first placement trial, on the 1.1 layout)
     - way-disable ECO with the flops on ``clknet_leaf_124_core_clk``, routed,
       the script's own timing only
     - -156.9 (router's extraction, paths through the changed nets, func SS)
     - -143,200 (2,457 endpoints)
     - +9.1 (block, FF)
     - none
     - router 0
     - 60 cells added, 7 removed
   * - ``way_disable`` (working tree of ``4d9dfc7`` to ``8837eed``, on the
       1.1 layout)
     - way-disable ECO on the routed 1.1 block, whole sign-off of the level:
       every check passed but mutants, which lost a source file to a
       concurrent rebuild of the patched copy; bench, coverage and mutants
       then passed on their own
     - +28.9 (sign-off, func SS), router's extraction +18.4
     - 0
     - +8.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,202 (60 added, 7 removed)
   * - ``release_1_2`` (``8837eed``, the ECO on the layout of ``e3bfecb``)
     - whole sign-off of the way-disable level with ``make signoff`` beside
       the lock, SIGNOFF PASS with the record check, then the hand-off
       package and its check
     - +28.9 (sign-off, func SS)
     - 0
     - +8.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,202 (60 added, 7 removed)
   * - ``scan_enable`` (the 1.2 layout, constraints of ``dca6f3b``)
     - sign-off's sdc, constrained, exceptions, electrical, clocks and slack
       checks with ``scan_en`` free in shift, and the scan_en tree at SS, TT
       and FF on sign-off's extraction
     - +28.9 (sign-off, func SS); settle bound +500.9 (shift SS)
     - 0
     - +8.1 (sign-off, FF, both modes)
     - none
     - not run
     - cells 10,202 (unchanged)
   * - ``low_power_flow`` (1.3 flow, working tree over ``497b60d``)
     - routed, two runs; the second aims the repair after the tree at 55 ps
     - +62.1 and +69.5 (routed, flow's extraction)
     - 0
     - +7.2 and +10.1
     - none (161 gcell edges over the adjusted capacity, all with free
       tracks)
     - router 0
     - cells 10,448 and 10,452
   * - ``low_power_record`` (the second 1.3 layout, working tree over
       ``bd95c33``)
     - whole sign-off of the low-power level with ``--record``, SIGNOFF PASS
     - +74.3 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,291
   * - ``release_1_3`` (``d0f4efb``, the 1.3 layout of the committed flow)
     - whole sign-off of the low-power level with ``make signoff`` beside
       the lock, SIGNOFF PASS with the record check, own checks open on the
       RC correlation alone, then the hand-off package and its check
     - +74.3 (sign-off, func SS)
     - 0
     - +9.1 (sign-off, FF)
     - none
     - 0 beyond a stock block's, router 0
     - cells 10,291
   * - ``release_1_3_1`` (``224ae60``, the 1.3.1 RTL on the 1.3 flow)
     - whole sign-off of the low-power level with ``make signoff
       SIGNOFF_ARGS=--record`` beside the lock, SIGNOFF PASS, every own
       check passing, RC correlation 99.3% and 5.5 ps apart, then the
       hand-off package and its check
     - +64.7 (sign-off, func SS); +43.3 at the flow's last checkpoint
     - 0
     - +7.9 (sign-off, FF)
     - none (20 gcell edges over the adjusted capacity, all with free
       tracks)
     - 0 beyond a stock block's, router 0
     - cells 10,416
   * - ``release_1_3_2`` (``8c2b45a``, the 1.3.2 RTL on the 1.3 flow)
     - whole sign-off of the low-power level with ``make signoff
       SIGNOFF_ARGS=--record`` beside the lock, SIGNOFF PASS, own checks
       open on the clock-tree stage margin alone (+36.7 of 50 ps, pending),
       RC correlation 98.9% and 11.6 ps apart, then the hand-off package and
       its check
     - +53.8 (sign-off, func SS); +48.4 at the flow's last checkpoint
     - 0
     - +9.3 (sign-off, FF)
     - none (85 gcell edges over the adjusted capacity, all with free
       tracks)
     - 0 beyond a stock block's, router 0
     - cells 10,659
   * - ``release_1_3_3`` (``d65dcc3``, the 1.3.2 RTL on the 1.3 flow with
       the gate latencies and its own RC table)
     - whole sign-off of the low-power level with ``make signoff
       SIGNOFF_ARGS=--record`` beside the lock, SIGNOFF PASS, every own
       check passing, stage margins +106.7, +55.9, +57.3, +58.2 ps, RC
       correlation 99.1% and 8.8 ps apart, then the hand-off package and its
       check
     - +63.6 (sign-off, func SS); +58.2 at the flow's last checkpoint
     - 0
     - +4.4 (sign-off, FF)
     - none (112 gcell edges over the adjusted capacity, all with free
       tracks)
     - 0 beyond a stock block's, router 0
     - cells 10,547
   * - ``low_power_gate_latency`` (attempt 1, ``206d6e2``, input-enabled
       clock gates given the tree's latency at placement, ``build/lp_a1``;
       kept)
     - routed; stage margins +114.3, +54.7, +48.9, +73.7 met; its release
       run (``1eaab97``) SIGNOFF PASS, own checks failed on the RC
       correlation (27.5 ps apart)
     - +73.7 (routed); +80.2 (sign-off, func SS)
     - 0
     - +7.9; +5.9 (sign-off, FF)
     - none (81 gcell edges over the adjusted capacity, all with free
       tracks)
     - router 0
     - cells 10,851
   * - ``low_power_gate_latency`` (attempt 2, ``043eb79``, the same gates
       moved to their registers before placement repair, ``build/lp_a2``;
       rejected)
     - routed; placement checkpoint missed (+43.0 of 80 ps)
     - +31.6 (routed)
     - 0
     - +4.1
     - none (82 gcell edges, all with free tracks)
     - router 0
     - cells 10,786
   * - ``low_power_rc`` (1.3 table fitted by relative error, on the flow of
       ``1eaab97``, ``build/lp_a3``; rejected)
     - routed and correlated; stage margins +106.7, +58.8, +47.9, +39.9
       met; 94.8% within 5% (failed), WNS 11.2 ps apart
     - +39.9 (routed)
     - 0
     - +4.6
     - none (119 gcell edges, all with free tracks)
     - router 0
     - cells 10,785
   * - ``low_power_rc`` (third correlation attempt, ``LP_CLOCK_RC=1`` on the
       flow of ``ed06234``, rejected)
     - routed from the clock tree on, with clock nets priced apart at global
       route; RC correlation 95.0%, WNS 30.9 ps apart
     - +57.9 (routed, flow's extraction); +33.4 at global route
     - 0
     - +10.5
     - none (166 entries in the congestion report, as in the committed
       layout's)
     - router 0
     - cells 10,374

The records without a row judge a check, a view or a package rather than a
layout: ``pnr_check_bad_input``, ``pnr_placed_gate``, ``synth_checks``,
``reset_x_check``, ``own_checks``, ``stage_margins``, ``bench_coverage``,
``rc_correlation``, ``handoff_views``, ``handoff_package``,
``views_flat_compare``, ``timing_margins``, ``views_signoff_bound``,
``abstract_check``, ``m7_trial_route``, ``way_disable_bench``,
``scan_capture``, ``mutant_draws``, ``views_scan_enable``,
``power_baseline``, ``low_power_rtl``, ``low_power_equivalence``,
``low_power_checks``, ``low_power_stage_margins``,
``low_power_placed_gate`` and ``low_power_repair_cases``.
