Runs
====

Each run that decided something has a record in this folder. The table
gives the stage that each run reached and its main figures. Timing figures
are setup slack at ss, 1.60 V, 100 C with the grade's derates and 0.4 ns of
uncertainty, from OpenROAD's estimate at the stage named. SRAM timing rests
on the macros' typical-only Liberty and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01
     - ``820bf76``
     - synthesis at 3, 4 and 5 lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 95,969 (3 lanes)
     - ``r01_trial_synthesis.rst``
   * - r02
     - ``ad61390``
     - detailed placement, no clock tree
     - -6.00
     - -16,286
     - not analysed
     - not routed
     - not run
     - 100,105
     - ``r02_first_placement.rst``
   * - r03
     - ``fb9d3de``
     - detailed placement, no clock tree
     - -6.38
     - -18,178
     - not analysed
     - not routed
     - not run
     - 104,380
     - ``r03_edge_channels.rst``
   * - r04
     - working tree of ``0a17e63`` with the lane's codeword-loop rework
     - detailed placement, no clock tree
     - -6.01
     - -10,679
     - not analysed
     - not routed
     - not run
     - 102,525
     - ``r04_lane_timing_placement.rst``
   * - r05
     - ``a0b90bc``
     - detailed placement, no clock tree
     - -4.19
     - -8,975
     - not analysed
     - not routed
     - not run
     - 104,690
     - ``r05_merged_placement.rst``
   * - r06
     - working tree of ``0a17e63``, clock and routing stages of this commit
     - global routing
     - -7.58
     - -24,149
     - +0.011 at ff
     - 0
     - not run
     - 101,853
     - ``r06_clock_trees_global_route.rst``
   * - r07
     - ``75dba23``
     - detailed placement, no clock tree
     - -5.83
     - -9,013
     - not analysed
     - not routed
     - not run
     - 105,012
     - ``r07_final_rtl_placement.rst``
   * - r08
     - ``0e7e0a0``, placement of r07
     - global routing
     - -6.09
     - -15,895
     - -0.045 at ff
     - 0
     - not run
     - 105,012
     - ``r08_final_rtl_global_route.rst``
   * - r09
     - ``ceb5b25``, again on ``a2efeb0``
     - detailed placement, no clock tree
     - -3.84
     - -8,628
     - not analysed
     - not routed
     - not run
     - 105,012
     - ``r09_repair_strings_placement.rst``
   * - r10
     - working trees of ``ceb5b25``, three trials
     - detailed placement, no clock tree
     - -3.02 (parser trial)
     - -6,754 (parser trial)
     - not analysed
     - not routed
     - not run
     - 104,726 (parser trial)
     - ``r10_placement_trials.rst``
   * - r11
     - ``bc7adda``, placement of r09
     - detailed routing stopped in its second pass
     - -5.92 (global routing)
     - -14,838 (global routing)
     - +0.027 at ff
     - 0
     - 206,951 router violations, not converged
     - 105,012
     - ``r11_first_routing_attempt.rst``
   * - r12
     - ``8720cb7``, frozen RTL of ``eb8ed2e``
     - detailed placement, no clock tree
     - -2.22
     - -3,936
     - not analysed
     - not routed
     - not run
     - 105,952
     - ``r12_frozen_rtl_placement.rst``
   * - r13
     - ``ee3a0d7`` and ``1d062d8``, placement of r12
     - global routing, antenna repair stopped
     - -2.67 (clock stage)
     - -4,207 (clock stage)
     - +0.040 at ff (clock stage)
     - 0
     - not routed
     - 105,952
     - ``r13_frozen_rtl_global_route.rst``
   * - r14
     - ``0fdf186``, clock trees of r13
     - detailed routing; stopped in the antenna round's second routing
     - -5.03 (global routing)
     - -9,688 (global routing)
     - -0.015 at ff (global routing)
     - 0
     - 3 router violations before antenna repair
     - 105,952
     - ``r14_frozen_rtl_detailed_routing.rst``
   * - r15
     - copies of ``0fdf186``, four trials
     - detailed placement and a trial global route, no clock tree
     - -3.12 to -4.10 (trials)
     - -6,518 to -7,581 (trials)
     - not analysed
     - 0 to 7,906 (trials)
     - not routed
     - not read
     - ``r15_placement_routability_trials.rst``
   * - r16
     - copy of ``0fdf186``, clock trees of r13
     - global routing with repair, route after repair overflowed
     - -3.75 (global routing, before the second route)
     - -2,791 (endpoints at the repair's end)
     - 55 hold buffers at ff
     - 8,511 after repair
     - not routed
     - not read
     - ``r16_global_route_repair_attempt.rst``
   * - r17
     - copy and working tree of ``0fdf186``, two trials
     - clock stage (taps), detailed placement (parser)
     - -2.65 (taps), -2.32 (parser)
     - -4,740 (taps), -3,928 (parser)
     - +0.044 at ff (taps)
     - not routed
     - not routed
     - 106,407 (parser)
     - ``r17_clock_taps_and_parser_trials.rst``
   * - r18
     - working tree of ``78b7b31``, committed as ``fab2955``
     - detailed placement, no clock tree
     - -2.14
     - -3,124
     - not analysed
     - not routed
     - not routed
     - 106,178
     - ``r18_window_refill_placement.rst``
   * - r19
     - ``447646f`` to ``10078d3`` under make, later stages from ``5a16062`` run directly
     - detailed routing, fill, GDS and sign-off; no antenna repair
     - -5.11 (extracted), -7.60 (global routing, pessimistic)
     - -9,278 (extracted)
     - -0.155 at ff (extracted)
     - 0
     - 0 router violations, 861 antenna nets
     - 125,805 placed (sign-off count, no fill or taps)
     - ``r19_first_routed_pass.rst``
   * - r20
     - working trees of ``447646f``, four trials
     - detailed placement, no clock tree
     - -2.96 to -3.69 (trials)
     - -5,988 to -7,556 (trials)
     - not analysed
     - not routed
     - not routed
     - 111,195 to 161,992 (trials)
     - ``r20_mapping_trials.rst``
   * - r21
     - clean clone of ``a782185``
     - detailed placement, no clock tree (CI's flow checks)
     - -2.55
     - -4,190
     - not analysed
     - not routed
     - not routed
     - 106,197
     - ``r21_kept_flops_placement.rst``
   * - r22
     - hold and global-route repair of ``5eef058``, before its clock balance
     - global routing, stopped in its second diode round
     - -2.55 (placed), -2.57 (clock stage)
     - -4,190 (placed), -4,364 (clock stage)
     - +0.081 at ff after repair in both roles and in the shift mode
     - 0 on the first route, 139 below met5
     - not routed
     - 106,197 synthesized
     - ``r22_repair_on_global_routes.rst``
   * - r23
     - clock stage of ``5eef058`` on r22's placed database
     - clock trees and timing repair
     - -2.86 (clock stage)
     - -5,313 (clock stage)
     - +0.103 at ff
     - not routed
     - not routed
     - 1,439 more tree cells than r22
     - ``r23_clock_balance.rst``
   * - r24
     - antenna stage of ``5eef058`` with its repair rounds on, on r19's detailed routes
     - antenna repair, final database and GDS; ``antenna``, ``routing`` and ``lvs``
     - -5.17 (extracted)
     - -9,041 (extracted)
     - -0.196 at ff (extracted)
     - as r19
     - 0 router violations; 68 antenna nets; 41 open trunk nets
     - r19's and 1,193 diodes
     - ``r24_antenna_repair_resumed.rst``
   * - r25
     - ``5eef058`` from r22's placed database
     - global routing
     - -6.51 (global routing)
     - -12,958 (global routing)
     - -0.061 at ff (global routing)
     - 140 below met5
     - not routed
     - 1,439 more tree cells than r22
     - ``r25_balanced_tree_global_route.rst``
   * - r26
     - ``a450c75`` to the clock stage, ``21d42c5`` from global routing
     - whole rebuild to GDS, whole sign-off run
     - -2.55 (placed), -2.86 (clock stage), -7.33 (global routing), -7.42 (extracted)
     - -4,190 (placed), -13,285 (global routing), -13,068 (extracted)
     - -0.018 at ff (extracted)
     - 0
     - 0 router violations after 44 passes; 241 antenna nets
     - 126,073 cells besides 5,783 diodes, 55,333 taps and 396,406 fillers
     - ``r26_full_rebuild_routed.rst``
   * - r27
     - ``a876717`` with lane regions
     - detailed placement, global-route probe
     - -2.52 (placed), -21.50 (global routes, no repair)
     - -3,641 (placed), -14,778 (global routes)
     - not analysed
     - 33
     - not routed
     - not counted
     - ``r27_lane_regions_trial.rst``
   * - r28
     - working tree of ``fb105e6``, RTL timing round, four placements
     - detailed placement, no clock tree
     - -3.25 (placement 4), -2.46 to -3.25 (placements 1 to 4)
     - -3,675 (placement 4), -2,868 to -5,143 (placements 1 to 4)
     - not analysed
     - not routed
     - not routed
     - 106,798 synthesized, 120,386 placed besides 55,333 taps (placement 4)
     - ``r28_rtl_timing_placement.rst``
   * - r29
     - ``081f6e0`` with ``-resistance_aware`` below met5
     - global-route probes of r26's databases, global-route stage on r26's clock database
     - -6.36 (probe as in r27), -4.52 (probe with ``-resistance_aware``), -6.30 (global routing)
     - -10,338 (probe as in r27), -8,575 (probe with ``-resistance_aware``), -10,248 (global routing)
     - -0.061 at ff (global routing)
     - 0
     - not routed
     - r26's netlist
     - ``r29_routability_probes.rst``
   * - r30
     - working tree of ``fb105e6`` with the ECO stage and the trunk-first route
     - ECO round 1 repaired but not routed clean; trunk route alone on r26's global routes
     - -7.42 (round 0, extracted), -3.03 (round 1's repair, estimated)
     - -13,068 (round 0, extracted)
     - -0.137 at ss, -0.013 at ff (round 0, extracted)
     - as r26
     - round 1 route stopped at 107,033 violations in its second pass; trunk route 0
     - round 1 added 579 buffers and 186 diodes to r26's cells
     - ``r30_eco_stage.rst``
   * - r31
     - ``2587427`` (RTL), ``b3f3e73`` (flow)
     - global routing
     - -2.96 (placed), -3.41 (clock stage), -9.14 (global routing)
     - -3,950 (placed), -5,082 (clock stage), -12,715 (global routing)
     - -0.075 at ff (global routing)
     - 31
     - not routed
     - 109,384 synthesized
     - ``r31_timing_round_global_route.rst``
   * - r32
     - working tree of ``4e17156`` with the stage change and the trials
     - placement and route probes of two trials; global-route stage with setup repair on r31's clock database
     - -6.32 (r31 read on its guides), -4.36 and -3.77 (trials placed), -5.98 and -5.84 (their probes), -5.745 (global routing with repair)
     - -10,969 (r31 on its guides), -8,073.6 (global routing with repair)
     - +0.037 at ff (global routing with repair)
     - 51 (global routing with repair)
     - not routed
     - r31's netlist, 805 repair buffers more
     - ``r32_global_route_timing_and_trials.rst``
   * - r33
     - ``2587427`` (RTL), ``ce04e3c`` (detailed routing), ``e053ad1`` (later stages and sign-off)
     - detailed routing of r31's global routes, antenna report, fill, GDS, whole sign-off run
     - -7.446 (final, OpenROAD), -7.99 (sign-off, extracted)
     - -11,948 (final), -13,850 (sign-off)
     - -0.060 at ss, -0.020 at ff (sign-off, both modes)
     - 31 (r31's routes)
     - 1 met5 short left after 60 passes
     - 111,929 placed
     - ``r33_present_rtl_routed.rst``
   * - r34
     - ``9a27180`` to the clock stage, ``2a92c2b`` for global routing (clean build); working tree of ``05f86ec`` (ECO trial)
     - clean build from an empty build folder through global routing; ECO round on r33's routed database
     - -2.98 (placed), -3.380 (clock stage), -5.672 (global routing); ECO round 1 repair estimate -3.833
     - -4,007.65 (placed), -5,197.0 (clock stage), -10,251.0 (global routing)
     - +0.056 at ff (global routing)
     - 38
     - ECO round 1 not routed clean (see record)
     - 109,384 synthesized
     - ``r34_clean_build_and_eco_route.rst``
   * - release 1.0
     - ``448d3d7`` (clean checkout, empty build folder)
     - ``make signoff``, ``make views``, ``signoff run --release``
     - -6.761 (sign-off, extracted); -5.873 (final, OpenROAD); -5.672 (global routing)
     - -13,220 (sign-off)
     - -0.126 at ss, -0.027 at ff (sign-off)
     - 38
     - 4 router violations after 60 passes; DRC passes, LVS and routing fail on two shorts
     - 109,384 synthesized, 135,923 placed (sign-off)
     - ``release_1.0.rst``
   * - r35
     - ``aaceae4`` to the clock stage, ``0ba652b`` from global routing (build folder empty at the start)
     - fixes at the causes of release 1.0's two shorts, hold margin 0.10 ns on the global routes; detailed routing, final database; sign-off: SIGNOFF OPEN, DRC, LVS and routing pass, setup -6.544; grade check passes
     - -2.31 (placed), -2.795 (clock stage), -4.856 (global routing), -5.904 (final, OpenROAD)
     - -2,854.30 (placed), -3,849.8 (clock stage), -8,977.2 (global routing), -9,955.1 (final)
     - +0.130 at ff (global routing), +0.117 at ff (final, OpenROAD); func passes, shift -0.107 at ss (sign-off)
     - 185
     - detailed route clean after 38 passes (2 h 18 min); 286 antenna nets
     - 109,384 synthesized
     - ``r35_shorts_at_their_causes.rst``
   * - r36
     - ``214bc23`` (ECO stage on r35's detailed routes; earlier stages those of r35)
     - ECO stage: repair on the extracted detailed routes, diodes, new guides for changed nets, second detailed route (not ended in the working period)
     - -5.904 (r35's routes extracted), -3.587 (estimate after the ECO repair)
     - -9,955.1 (r35's routes), -7,103.9 (estimate after the repair)
     - +0.116 at ff (estimate after the repair)
     - 35 (ECO guides' route below met5)
     - second detailed route: 115 violations after 22 passes when the working period ended (stopped)
     - 109,384 synthesized
     - ``r36_eco_stage.rst``
   * - r37
     - ``6a461a0`` (r37a) and ``59c5aff`` (r37b); ECO stage on r35's detailed routes, earlier stages those of r35
     - ECO stage with shift-mode hold repair (paths between clocks to 0.15 ns in r37b) and diodes from the global routes only on changed nets; r37a's second detailed route stopped after 13 passes
     - -5.904 (r35's routes extracted), -3.587 (estimate after the ECO repair, r37a)
     - -9,955.1 (r35's routes), -7,103.9 (estimate after the repair, r37a)
     - shift: -0.180 at ff and -0.073 in the slow role on the extracted routes with the crossing uncertainty, repaired by 13 delay cells (r37b)
     - 48 (r37a's ECO guides, route below met5)
     - second detailed route: 370 violations after 13 passes (r37a, stopped; r36: 375)
     - 109,384 synthesized
     - ``r37_eco_shift_hold_and_diodes.rst``
   * - r38
     - ``3e0c548`` to global routing, ``c6b1dd1`` for the detailed route (RTL round at the ports; trial r38a on r35's RTL at ``4fc35f8``)
     - sign-off (SIGNOFF OPEN: slack, electrical and antenna open); detailed route with met5 closed to signals (r38a: the same on r35's global routes, stopped)
     - -3.12 (placed), -3.692 (clock stage), -8.223 (global routing), -9.068 (final database); sign-off -10.532 at ss
     - -4,537.65 (placed), -6,433.0 (clock stage), -12,899.0 (global routing), -14,350.8 (final database); sign-off 16,890
     - +0.105 at ff (clock stage, func), +0.069 (shift), +0.132 at ff (global routing), +0.085 at ff (final database); sign-off: func passes, shift -0.011 at ff on ``scan_out[7]``
     - 79
     - detailed route clean after pass 27 (1 h 28 min at fourteen threads); 285 antenna nets; DRC, LVS and routing pass; 1 signal segment on met5 (trial r38a: 155 router violations after pass 13, r35: 224, stopped)
     - 110,024 synthesized
     - ``r38_rtl_round_and_met5.rst``
   * - r39
     - ``8944773`` and ``01f4f93`` to placement (third round of mends at the ports, then the parser timing round); trials r39a and r39b of the trunk-first route on r38's global routes (``8439ba0``)
     - placement; trunk-first detailed route stopped in both trials
     - -3.97 (``8944773`` placed), -2.68 (``01f4f93`` placed)
     - -6,975 (``8944773``), -4,602 (``01f4f93``)
     - not analysed
     - not routed
     - trunk-first signal route: 1,547 violations after pass 13 (r39a) and 1,581 after pass 11 (r39b), stopped
     - 115,259 (``8944773``), 114,931 (``01f4f93``) synthesized
     - ``r39_trunk_first_route_and_mends.rst``
   * - r40
     - ``60cc2f3`` (header cuts of row 43, parser state kept out of FSM extraction, buffer model's shared size check), whole chain at twelve threads; the timing round of ``536c0a5`` placed on its own
     - sign-off (SIGNOFF FAIL: crossings on scan chain 7's end; slack, electrical and antenna open)
     - -3.38 (placed), -3.717 (clock stage), -6.037 (global routing), -7.478 (final database); sign-off -9.013 at ss; ``536c0a5`` placed -2.20
     - -6,350.5 (placed), -7,255.4 (clock stage), -12,686.5 (global routing), -14,008.6 (final database); sign-off 16,070; ``536c0a5`` placed -3,740
     - +0.105 at ff (clock stage, func), +0.047 at ff (global routing), -0.011 at ff (final database); sign-off -0.003 at ff in both modes on one buffer-model path
     - 97
     - detailed route clean after pass 19 (1 h 48 min at twelve threads); 335 antenna nets; DRC, LVS and routing pass; no signal segment on met5
     - 110,312 synthesized
     - ``r40_round_three_laid_out.rst``
   * - r41
     - ``536c0a5``'s RTL (parser timing round) with every scan chain ending on a clk register (``77afd1a``), whole chain at twelve threads
     - sign-off (SIGNOFF FAIL: clocks on the event queue's port register skew at ss, lvs and routing on one unfinished net; slack, electrical and antenna open)
     - -2.20 (placed), -3.347 (clock stage), -5.509 (global routing), -6.768 (final database); sign-off -7.978 at ss
     - -3,740.2 (placed), -5,724.6 (clock stage), -11,234.6 (global routing), -12,374.1 (final database); sign-off 14,320
     - +0.096 at ff (clock stage, func), +0.019 at ff (global routing), +0.014 at ff (final database); sign-off passes
     - 8
     - 11 router violations on one net after 64 passes (2 h 26 min at twelve threads); 317 antenna nets; lvs and routing fail on that net; DRC fails on 4 met2 spacing faults of that net; 1 signal segment on met5
     - 110,785 synthesized
     - ``r41_scan_ends_on_clk.rst``
   * - r42
     - ``5437f29``'s RTL (token table bound) with the flow of ``9252df1`` (guides kept out of the SRAMs, tree cells beside macros, taps balanced on the first global route and trimmed on the written guides), stage by stage at twelve threads
     - sign-off (SIGNOFF FAIL: routing, drc and lvs on two trunk nets across SRAMs; slack, electrical and antenna open); clocks passes
     - -2.38 (placed), -4.126 (clock stage), -6.295 (global routing), -7.853 (final database); sign-off -9.112 at ss, -0.067 at tt
     - -4,300.4 (placed), -6,122.7 (clock stage), -12,131.2 (global routing), -13,251.1 (final database); sign-off 15,280
     - +0.097 at ff (clock stage, func), +0.129 at ff after the tap trim, +0.028 at ff (final database); sign-off: func passes, shift -0.057 at ff on one ring-node path
     - 6
     - 2 router violations after the last pass (3 h 2 min at twelve threads), two trunk nets on met1 across two SRAMs; 302 antenna nets; routing and lvs fail on those nets; 4 signal segments on met5
     - 110,602 in Yosys's count
     - ``r42_token_bound_and_tap_balance.rst``
   * - r43
     - ``5437f29``'s RTL with the flow of ``4e55afb`` (wider met5 corridors, hold repair after the tap trim, tree cells beyond a macro's north or south edge, detours into SRAMs routed again, guides over the pin box for detoured nets), stage by stage at twelve threads
     - detailed route, stopped after eight passes
     - -2.38 (placed), -3.017 (clock stage), -9.320 (global routing, written guides)
     - -4,300.4 (placed), -6,249.6 (clock stage), -12,500.2 (global routing)
     - +0.111 at ff (clock stage, func), +0.112 (shift); +0.132 at ff in both modes after the repair on the trimmed guides
     - 6
     - 3,037 router violations after pass 7, most in the corner between ps_seq and the event store on nets with pin-box guides; stopped
     - 110,595 (sign-off's count)
     - ``r43_trunk_corridors_and_trim_hold.rst``
