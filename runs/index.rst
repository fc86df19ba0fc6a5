==============
Run table
==============

The runs of the implementation flow that decided something are listed
below. Slack is setup at the slow corner in functional mode, before the clock
tree. A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - :doc:`r01_power_grid`
     - pdn
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,662 (SRAM wrappers only)
   * - :doc:`r02_first_synthesis`
     - pdn
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,429,799
   * - :doc:`r03_first_placement`
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,429,799
   * - :doc:`r04_placement_repair`
     - detailed placement
     - -5.969
     - -31,006.2
     - -0.452
     - \-
     - \-
     - 2,540,996
   * - :doc:`r05_size`
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,076,881 (before buffer removal)
   * - :doc:`r06_trial_global_route`
     - trial global route (stopped, GRT-0229)
     - -7.983
     - -39,936.2
     - -0.491
     - over 88,000 (capped report)
     - \-
     - 2,667,604
   * - :doc:`r07_timing_rework`
     - trial global route
     - -5.614
     - -15,676.8
     - -0.703
     - 123,545
     - \-
     - 2,905,321
   * - :doc:`r08_clock_tree`
     - clock tree (on the placement of R06)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r09_floorplan_study`
     - trial global route of the global placement
     - \-
     - \-
     - \-
     - 6,126 (from over 27,685)
     - \-
     - \-
   * - :doc:`r10_first_pass`
     - global route (on the placement of R06)
     - \-
     - \-
     - -0.760
     - 619,939
     - \-
     - 2,812,133
   * - :doc:`r07_timing_rework` (follow-up, ``b41ef80``)
     - detailed placement
     - -3.265
     - -7,061.3
     - -0.630
     - \-
     - \-
     - 3,081,323
   * - :doc:`r11_bank_row_keepout` (``b41ef80``, before the keep-out)
     - global route (antenna repair stopped)
     - -5.990 (after the tree)
     - -10,100.1
     - -0.004
     - 42,352
     - \-
     - 3,269,681
   * - :doc:`r11_bank_row_keepout` (``a211d3f``, keep-out)
     - global route (antenna repair stopped)
     - -9.939 (after the tree)
     - -12,971.2
     - 0.012
     - 101,269
     - \-
     - 3,315,631
   * - :doc:`r12_second_timing_rework` (``70b993b``)
     - detailed placement
     - -1.009
     - -297.9
     - -0.506
     - 4,042 (trial)
     - \-
     - 3,392,794
   * - :doc:`r11_bank_row_keepout` (``70b993b``, keep-out, new outline)
     - global route (antenna repair running at the stop)
     - -2.915 (after the tree)
     - -1,313.2
     - -0.079
     - 16,001
     - \-
     - 3,556,128
   * - :doc:`r13_third_timing_rework` (``4b26af1``, flow of ``70b993b``)
     - detailed placement
     - -4.542
     - -1,162.0
     - -0.490
     - 3,142 (trial)
     - \-
     - 3,381,893
   * - :doc:`r13_third_timing_rework` (``41e73cb``, capture registers held)
     - detailed placement
     - -1.914
     - -761.7
     - -0.584
     - 165 (trial)
     - \-
     - 3,332,186
   * - :doc:`r14_clock_tree_rework` (placement of ``70b993b``)
     - clock tree and hold repair
     - -2.007 (after the tree)
     - -695.8
     - 0.011
     - \-
     - \-
     - 3,466,000
   * - :doc:`r15_first_pass` (placement of ``41e73cb``, flow of ``ef77d8c``)
     - global route (antenna repair failed, GRT-0232); detailed route stopped at 134,563 violations in its second iteration
     - -2.258 (after the tree)
     - -1,234.0
     - 0.005
     - 338
     - \-
     - 3,412,353
   * - :doc:`r16_repair_chains_and_route` (placement of ``33bbb62``, flow of ``82486be``)
     - detailed route, first iteration (running)
     - -1.163 (placed); -2.374 after the tree
     - -29.5
     - 0.005 (after the tree)
     - 829
     - 127,875 (router)
     - 3,420,164
   * - :doc:`r17_registered_frame_offer` (``0d4dab7``)
     - global route after the tree
     - -0.228 (placed); -0.388 after the tree
     - -6.05
     - 0.005 (after the tree)
     - 823
     - \-
     - 3,417,531
   * - :doc:`r18_first_detailed_route` (placement of ``33bbb62``, flow of ``82486be``)
     - GDS; sign-off in parts
     - -6.593 (extracted, slow corner)
     - -3,004 (sign-off, slow corner)
     - -0.142
     - 829
     - 28,303 (router)
     - 3,432,591
   * - :doc:`r19_clean_checkout_run` (``make signoff`` at ``4ac4420``, RTL of ``0d4dab7``)
     - GDS; whole sign-off
     - -0.228 (placed); -3.302 (sign-off, slow corner)
     - -6.05 (placed)
     - -0.139 (sign-off, fast corner)
     - 922
     - 5,819 (router)
     - 3,450,305
   * - :doc:`r20_revb_synthesis` (revision B, ``ac73a97``)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,866,000 (cells, buffers and ties aside)
   * - :doc:`r21_revb_equivalence` (revision B against revision A)
     - simulation and proof only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r22_closure_flow_first_run` (``make signoff`` from ``d437652``, stopped)
     - global route after the tree (stopped)
     - -1.407 (placed); -2.207 after the tree (scaled wire capacitance)
     - -29.0 (placed)
     - 0.140 (after the tree)
     - 2,267 (2,422 after the repair on the global routes)
     - \-
     - 3,504,931
   * - :doc:`r23_closure_flow_second_run` (``make signoff`` in a clone equal to ``8d639a9``, stopped)
     - global route after the tree (stopped)
     - -1.696 (placed); -1.784 after the tree; -4.089 on the global routes (scaled wire capacitance)
     - -297.7 (placed)
     - 0.138 (after the tree)
     - 469 (509 after the repair on the global routes)
     - \-
     - 3,522,723
   * - :doc:`r24_receive_ready_path` (RTL of ``a0c74c6``, synthesis and bench)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - :doc:`r25_revb_trial_placement` (revision B, ``b27ad4d``)
     - detailed placement
     - -9.379
     - -3,019.8
     - -0.479
     - 229,244 (trial route)
     - \-
     - 3,812,795
   * - :doc:`r26_revb_region_plan` (revision B, ``70b3e0a``)
     - detailed placement
     - -0.975
     - -404.9
     - -0.525
     - 263 (trial route)
     - \-
     - 3,828,582
   * - :doc:`r27_closure_flow_third_run` (``make signoff`` in a clean clone of ``1fe0a0c``)
     - global route after the tree
     - -0.275 (placed); -1.391 after the tree (scaled wire capacitance)
     - -12.4 (placed)
     - 0.134 (after the tree)
     - 1,045 (first route)
     - \-
     - 3,524,822 (after the tree)
   * - :doc:`r28_closure_flow_fourth_run` (``make signoff`` in a clean clone of ``4cef27c``)
     - global route after the tree
     - -0.794 after the tree; -6.888 on the global routes; -1.468 in a trial of the repair inside the incremental route
     - -39.0 after the tree
     - 0.044 (after the tree)
     - 27 (first route), 23 (final)
     - \-
     - 3,501,850 (global route)
   * - :doc:`r29_closure_flow_fifth_run` (``make signoff`` in R28's clone brought to ``ebbc318``)
     - detailed route (lost with its machine in the third iteration)
     - -1.468 on the global routes
     - -266.7 on the global routes
     - -0.393 (global routes, fast corner)
     - 27 (first route)
     - \-
     - 3,516,870 (global route)
   * - :doc:`r30_revb_first_route` (revision B, clean clone of ``042a184``)
     - global route
     - -1.129 (placed); -1.990 after the tree; -2.131 on the global routes
     - -968.4 (placed); -428.4 after the tree; -133.8 on the global routes
     - 0.042 (after the tree); -0.436 (global routes, fast corner)
     - 269 (trial); 733 (first route)
     - \-
     - \-
   * - :doc:`r31_closure_flow_sixth_run` (clean clone of ``32efec5``, global route of ``77c1192``)
     - sign-off
     - -0.275 (placed); -0.794 after the tree; -10.236 on the global routes; -16.808 routed (sign-off)
     - -12.4 (placed); -39.0 after the tree; -410.2 on the global routes; -6,287.1 routed
     - 0.044 (after the tree); -0.125 (global routes); -0.071, -0.205, -0.240 routed (slow, typical, fast)
     - 4 (trial); 27 (first route)
     - 4,988 (router)
     - 3,526,511 (final)
   * - :doc:`r32_routed_to_zero_violations` (clean clone of ``bb10bd2``, R31's tree, global route of ``9788b23``'s stage, router run on to 0)
     - sign-off
     - -0.794 after the tree; -1.468 on the global routes as reported, -6.215 on the database written; -10.987 routed (sign-off)
     - -39.0 after the tree; -269.2 on the global routes as reported; -2,135.7 routed
     - +0.021 (global routes); -0.207, -0.314, -0.332 routed (slow, typical, fast)
     - 27 (first route)
     - 3,941 after four iterations, 0 after twelve more (router); drc and lvs pass
     - 3,526,761 (final)
   * - :doc:`r33_open_pockets_and_rail_stacks` (clean clone of ``bb10bd2`` with the scripts of ``f96d02f``; pockets open, fewer rail stacks, 800 um clock step)
     - sign-off
     - -0.291 (placed); -0.944 after the tree; -0.469 on the global routes as reported, -0.516 on the database written; -1.753 routed (sign-off)
     - -6.5 (placed); -16.6 after the tree; -11.0 on the global routes written; -297.9 routed
     - +0.034 (after the tree); -0.032 (global routes written, fast corner); +0.038, +0.003, -0.025 routed (slow, typical, fast)
     - 31 (trial); 38 (first route), all over the bank row
     - 0 (router, inside the stage); drc and lvs pass
     - 3,544,104 (final)
   * - :doc:`r34_main_flow_with_port_buffers` (clean clone of ``7744fa8``; port buffers, Metal5 estimate)
     - finish (sign-off going on)
     - -0.291 (placed); -0.648 after the tree; -2.359 on the first global route, -1.093 on the global routes written; -0.804 routed (finish)
     - -6.8 (placed); -12.3 after the tree; -1,009.0 on the first global route, -143.4 written; -66.9 routed
     - +0.034 (after the tree); -0.732 (first global route); -0.146 (written); +0.016, -0.003, -0.035 routed (slow, typical, fast)
     - 29 (trial); 33 (first route)
     - 0 (router, inside the stage and after one ECO round); antenna nets 468, 20 after the ECO
     - 3,587,161 (final cells)
   * - :doc:`r35_eco_trials_on_r33` (ECO trials on R33's detailed route, outside make; stage of ``3e7abeb``)
     - ECO, two rounds
     - \-
     - \-
     - \-
     - \-
     - 0 (router, after each round); antenna nets 493, 36, 7
     - \-
   * - :doc:`r36_revb_second_route` (revision B, clean clone of ``7744fa8``)
     - global route (run going on)
     - -1.039 (placed); -1.616 after the tree; -12.597 on the first global route
     - -1,017.0 (placed); -480.9 after the tree; -5,479.3 on the first global route
     - +0.040 (after the tree); -0.332 (first global route)
     - 166 (trial); 376 (first route)
     - \-
     - \-
   * - :doc:`r37_rebuild_on_a_new_machine` (revision A from synthesis with the flow of ``d1dec1c``, new machine)
     - global route (its detailed route ended with the machine)
     - -0.291 (placed); -0.648 after the tree; -3.889 on the first global route, -0.865 on the global routes written
     - -6.8 (placed); -12.3 after the tree; -904.5 on the first global route, -111.0 written
     - +0.034 (after the tree); -0.298 (first global route); -0.043 (written, fast corner)
     - 29 (trial); 65 (first route), all on Metal5 over the bank row
     - \-
     - 3,577,805 (global route cells)
   * - :doc:`r38_revb_rebuild` (revision B from synthesis with the flow of ``d1dec1c``, new machine)
     - global route (its repair ended with the machine)
     - -1.039 (placed); -1.616 after the tree; -12.597 on the first global route
     - -1,017.0 (placed); -480.9 after the tree; -5,479.3 on the first global route
     - +0.040 (after the tree); -0.332 (first global route)
     - 166 (trial); 376 (first route)
     - \-
     - \-
   * - :doc:`r39_shorter_first_route` (revision A from synthesis with the flow of ``35a1856``: 25 congestion iterations in the first route)
     - sign-off (SIGNOFF OPEN: antenna, slack, electrical)
     - -0.291 (placed); -0.648 after the tree; -2.341 on the first global route, -0.865 on the global routes written; -0.986 routed (sign-off, 324 endpoints)
     - -6.8 (placed); -12.3 after the tree; -870.3 on the first global route, -114.1 written; -57.3 routed
     - +0.034 (after the tree); -0.167 (first global route); -0.043 (written); -0.135, -0.109, -0.100 routed (slow, typical, fast)
     - 29 (trial); 26 (first route)
     - 0 (router, inside the stage and after one ECO round); drc and lvs pass; antenna nets 468, 23 after the ECO
     - 3,579,031 (final cells)
   * - :doc:`r40_revb_shorter_first_route` (revision B; ``35a1856``, then the route stage of ``b1b60fe`` over abstracts without the Metal4 bars)
     - global route
     - -12.021 on the first global route with the kit's abstracts; -6.783 with ``b1b60fe``, -4.225 on the global routes written
     - -4,911.4 and -2,693.4 on the same routes; -1,352.6 written
     - -0.666 and -0.191 on the same routes; -0.064 written
     - 654 with the kit's abstracts; 3 with ``b1b60fe``
     - \-; antenna nets 404 on the global routes
     - 4,054,369 (global route cells, 70.3%)
   * - :doc:`r41_hold_eco_trial` (hold repair on R39's final database, outside make)
     - ECO trial
     - -0.986 (unchanged)
     - -53.6 (R39: -57.3)
     - +0.030 (R39: -0.135)
     - \-
     - 0 (router, one incremental pass of 16.4 minutes)
     - \-
   * - :doc:`r42_route_abstracts_and_hold_eco` (revision A, RTL of ``1c8845c``, from synthesis with the route stage of ``b1b60fe`` and the ECO and finish stages of ``9923b82``)
     - sign-off (SIGNOFF OPEN: antenna, slack, electrical; hold met)
     - -0.291 (placed); -0.648 after the tree; -0.891 on the global routes written; -0.505 after the detailed route; -0.791 routed after the ECO (finish stage)
     - -6.8 (placed); -12.3 after the tree; -91.4 written; -28.3 routed
     - +0.034 (after the tree); -0.003 (written); -0.090 after the detailed route; +0.108, +0.061, +0.005 after the ECO (slow, typical, fast)
     - 29 (trial); 0 (first route)
     - 0 (router, inside the stage and after one ECO round); antenna nets 459, 63 after the ECO
     - 3,575,130 (final cells, 62.0%)
   * - :doc:`r43_current_rtl_global_place` (revision A, RTL of the host port, receive ready and gate engine mends)
     - global placement (floorplan and scan check fails on utilization)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,302,402 (global placement cells, 57.3%)
   * - :doc:`r44_area_recovery` (revision A, RTL of ``b9759db`` with area mapping, then ``eb8bc97`` with delay-constrained mapping)
     - detailed route of ``eb8bc97`` (floorplan and scan check passes; ECO ended by the session's end, not signed off)
     - -6.093 (``b9759db`` placed); -4.734 (``eb8bc97`` placed); -3.859 after the tree; -5.014 on the global routes written
     - -6,833.1 (``b9759db``); -3,188.2 placed; -2,049 after the tree; -8,224.9 written
     - +0.009 (written)
     - 49 (trial); 0 (first route)
     - 0 (router, 85.2 minutes); antenna nets 555
     - 3,054,207 (cells after scan insertion, 52.97%); 3,725,947 after the route stage (64.6%)
   * - :doc:`r45_gate_engine_mapping` (revision A, trials from ``eb8bc97`` to ``b1d5446``, then the RTL of ``81818ee``)
     - placement
     - -1.602 (``81818ee``); -0.281 (P7, before the close scout); -2.814 (P4); -3.139 (P2)
     - -134.2 (``81818ee``); -66.9 (P7); -1,453.8 (P4); -1,660.2 (P2)
     - \-
     - 18 (``81818ee``, trial); 16 (P7, trial)
     - \-
     - 3,078,688 (``81818ee``, global placement cells, 53.4%); 3,016,170 (P7, 52.3%)
   * - :doc:`r46_current_rtl_layout` (revision A, RTL of ``81818ee``, flow of ``b1d5446``)
     - ECO (detailed route ended)
     - -1.602 placed; -1.546 after the tree; -2.307 on the global routes written; -1.568 extracted after the detailed route
     - -134.2 placed; -206.3 after the tree; -855.8 on the global routes written
     - -0.019 (global routes written); -0.086 extracted
     - 18 (trial); 0 (first route)
     - 0 (router, 81.9 minutes); antenna nets 553
     - 3,078,688 (starting cells, 53.4%); 3,759,765 after the route stage (65.2%)
   * - :doc:`r47_timing_driven_placement` (revision A, R46's netlist, timing-driven global placement; ``7c7e237``)
     - GDS (one ECO round); electrical and clock checks
     - +0.004 placed; -0.018 after the tree; -0.430 on the global routes written; -0.317 final (slow corner)
     - 0.0 placed (endpoints); -23.1 on the global routes written; -4.683 final
     - -0.079 (global routes written); -0.125 final (fabric_clk gates without a tree)
     - 5 (trial); 0 (first route)
     - 0 (router, 68.1 minutes; ECO round 12.2 minutes); antenna nets 52
     - 3,078,688 (starting cells, 53.4%); 3,656,845 final (63.4%)
   * - :doc:`r48_fabric_trees_and_eco_sizing` (revision A, R47's placement, flow of ``decf072``)
     - sign-off (SIGNOFF FAIL, 25 passed; rtl failed; slack, antenna, electrical open)
     - +0.113 after the tree (0.6 ns margin); -0.002 on the global routes ahead of the antenna repair, -0.386 written; -0.228 extracted after the detailed route; -0.290 final (sign-off, slow corner)
     - -3.682 on the global routes written; -1.916 final (8 endpoints)
     - -0.059 (global routes written); -0.384 extracted, 43 hold buffers in round 1; -0.018 final (one endpoint, fast corner)
     - 0 (first route)
     - 0 (router, 77.7 minutes; ECO round 1 25.4 minutes; round 2 stopped on GRT-0116); antenna nets 491, 56 after round 1
     - 3,078,688 (starting cells, 53.4%); 3,658,763 final (63.5%)
   * - :doc:`r49_short_gate_entries` (revision A, RTL of ``3838d34``, flow of ``a826530``, from synthesis, eight threads)
     - GDS (one ECO round); no sign-off
     - -0.026 placed; +0.034 after the tree; -0.351 on the global routes ahead of the antenna repair, -0.426 written; -0.006 final (finish stage, slow corner)
     - -0.087 placed; -37.440 on the global routes written; -0.008 final
     - +0.043 after the tree; -0.010 (global routes written); -0.004 final (fast corner)
     - 1 (trial); 0 (first route)
     - 0 (router, 146.9 minutes; ECO round 40.5 minutes); antenna nets 502, 57 after the round; setup -0.435 to -0.028 extracted by sizing 35 cells, hold -0.221 before 47 hold buffers
     - 3,174,024 (starting cells, 55.0%, over 51% +/- 3); 3,781,614 final (65.6%)
   * - :doc:`r49_short_gate_entries` (R49B, revision B, RTL of ``3838d34``, five threads)
     - global placement (stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,528,649 (starting cells, 61.2%, over 55% +/- 3)
   * - :doc:`r50_gate_engine_clock_gates` (revision A, RTL of ``46a5d9a``, flow of ``7eecae4``, from synthesis, eight threads)
     - GDS (one ECO round); partial sign-off only
     - -0.089 placed; -0.073 after the tree; -0.656 on the global routes ahead of the antenna repair, -1.006 written; -1.350 extracted after the detailed route; -0.144 final (finish stage, slow corner, a clock gate's enable)
     - -0.619 placed; -0.422 after the tree; -9.763 on the global routes written; -0.574 final
     - +0.044 after the tree; -0.090 (global routes written); -0.333 extracted, 42 hold buffers; -0.008 final (fast corner)
     - 3 (trial); 0 (first route)
     - 0 (router, 111.5 minutes; ECO round 1 route 30.9 minutes); antenna nets 521, 53 after the round
     - 3,112,378 (starting cells, 54.0%); 3,724,332 final (64.6%)
   * - :doc:`r50_gate_engine_clock_gates` (R50B, revision B, RTL of ``46a5d9a``, flow of ``7eecae4``, seven threads)
     - global route (stopped)
     - -0.087 placed; -0.493 after the tree; -1.854 on the global routes ahead of the antenna repair, -1.480 written
     - -0.806 placed; -1.320 after the tree; -388.804 on the global routes written
     - +0.024 after the tree; +0.006 (global routes written)
     - 8 (trial); 0 (first route)
     - \-
     - 3,475,079 (starting cells, 60.3%, over 55% +/- 3)
