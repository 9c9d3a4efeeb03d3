====
Runs
====

Each run that decided something has a record here. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty
unless a record says otherwise. Setup and hold are in ps, area in um2 of
standard cells. A dash means the stage was not reached or the figure was not
taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Area
     - Record
   * - L1
     - rsq_link
     - placed (depth 3, 75 x 150 um)
     - +18.1
     - 0
     - -9.6 (ideal clocks)
     - -
     - -
     - 1,798
     - :doc:`l1_link_first_place`
   * - L2
     - rsq_link
     - GDS (depth 4, 71.712 x 143.37 um)
     - -34.0
     - -461
     - -16.3
     - 0
     - 0
     - 2,891
     - :doc:`l2_link_first_route`
   * - L3
     - rsq_link
     - GDS and whole sign-off (one-hot mask, chain by clock leaf)
     - -3.0
     - -0.006
     - -12.4
     - 0
     - 3
     - 2,641
     - :doc:`l3_link_signoff`
   * - L4
     - rsq_link
     - GDS and whole sign-off (port hold after global route, setup margin)
     - +15.1
     - 0
     - -5.8
     - 0
     - 0
     - 2,634
     - :doc:`l4_link_port_hold`
   * - L5
     - rsq_link
     - global route (balanced clock tree, repair after global route)
     - +11.2 at global route
     - -
     - +2.2 at global route
     - 0
     - -
     - -
     - :doc:`l5_link_clock_tree`
   * - L6
     - rsq_link
     - GDS (gated RTL, tree of L5, new budgets); whole sign-off stopped on a netlist name clash
     - -5.3
     - -
     - -7.1
     - 0
     - 1
     - -
     - :doc:`l6_link_gated`
   * - L7
     - rsq_link
     - GDS with the timing ECO, whole sign-off PASS
     - +13.5
     - 0
     - +3.2
     - 0
     - 0
     - 2,655
     - :doc:`l6_link_gated`
   * - E1
     - rsq_link
     - timing ECO on L4 and whole sign-off (2 hold cells, 4 nets routed again; spine ECO on T5 routed, setup -65.4, hold -6.1)
     - +15.0
     - 0
     - -6.3
     - -
     - 0
     - 2,634
     - :doc:`e1_link_eco`
   * - T1
     - rsq_top
     - placed (partition views from placement)
     - +1.6
     - 0
     - not taken
     - -
     - -
     - 3,252
     - :doc:`t1_top_first_place`
   * - T2
     - rsq_top
     - clock tree; global route failed (scan in, routed partition views)
     - -1.3 placed; -192 after the tree
     - -147,000 after the tree
     - -4.5
     - 107,776
     - -
     - -
     - :doc:`t2_top_scan_cts`
   * - T3
     - rsq_top
     - clock tree; global route without repair (no port buffers)
     - +0.3 placed; -118 after the tree
     - -39,171 after the tree
     - -42.0 (placement parasitics)
     - 252
     - -
     - -
     - :doc:`t3_top_ports_gates`
   * - T4
     - rsq_top
     - detailed route, 0 violations (not finished: rebuilt as T5)
     - +0.1 placed; -119 after the tree; -8.2 at global route
     - -4,973 after the tree
     - -17.0 at global route
     - 0
     - 0 (router)
     - -
     - :doc:`t4_top_first_route`
   * - T5
     - rsq_top
     - GDS and whole sign-off (frozen RTL)
     - -100.0
     - -4,371
     - -16.3
     - 0
     - 0 (router and deck)
     - -
     - :doc:`t5_top_gds`
   * - T6
     - rsq_top
     - GDS and whole sign-off (tree by function, grid from the current, port buffers; partition views of L4)
     - -84.9
     - -3,864
     - -22.0
     - 0
     - 0
     - 4,742
     - :doc:`t6_top_branch_tree`
   * - T7
     - rsq_top
     - global route on run L7's views (thinned spine M7, long wires split, leaf clustering); trials T7b, T7c, T7e
     - -25.7
     - -
     - +10.0
     - 0
     - -
     - -
     - :doc:`t7_top_gated_partition`
   * - R1
     - both
     - release run: ``make signoff`` on a clean clone, both levels to GDS, ECOs, whole sign-off, checks
     - -50.7
     - -1,877
     - +5.8
     - 0
     - 0
     - 4,847
     - :doc:`r1_release`
   * - T8
     - rsq_top
     - R1's placement: merge tree built by hand, spine stage lagged, three ECO rounds, whole sign-off of the top
     - -10.6
     - -313
     - +5.7
     - 0
     - 0
     - 4,926
     - :doc:`t8_top_hand_tree`
   * - T9
     - rsq_top
     - T8's placement: spine tree built by hand, constraints read after the balance; two clock ECOs (spine stage lag two stages to one, NoC output registers one), timing ECO rounds 1 and 3, whole sign-off of the top and checks (routed, before the ECOs: -55.5; round 1: -16.3)
     - +0.7
     - 0
     - +4.7
     - 0
     - 0
     - 4,996
     - :doc:`t9_top_spine_tree`
   * - R2
     - both
     - release run of 1.1: ``make signoff`` on a clean clone, rst_n's new budget, clock ECO, three timing rounds with the skew ECO before the third, whole sign-off of both levels (partition PASS; top FAIL on port register skew alone), checks (flat hold and SS spread open)
     - +0.5
     - 0
     - +5.0
     - 0
     - 0
     - 4,938
     - :doc:`r2_release`
   * - T10
     - rsq_top
     - GDS, clock ECO, three timing rounds and the skew ECO, whole sign-off on R2's partition: the NoC output registers and their enable gates in a band beside their pins, no lag for the output groups, the window guard in the skew ECO, the partitions' arcs derated early in the flow (top FAIL on setup, hold, IR drop and the wire length record; port register skew passes; flat spread passes, flat misses only on ``noc_rdy``)
     - -10.1
     - -269.5
     - -7.0
     - 0
     - 0
     - 4,987
     - :doc:`t10_top_noc_band`
   * - T11
     - rsq_top
     - GDS, clock ECO, three timing rounds and the skew ECO, whole sign-off with ``--record`` on R2's partition: the NoC band below the partitions' top edge, the trees into its enable gates rebuilt from their new places (top SIGNOFF PASS; flat timing passes in both modes, spread 79.3 ps at SS)
     - +11.0
     - 0
     - +5.2
     - 0
     - 0
     - 4,964
     - :doc:`t11_top_noc_trees`
   * - R3
     - both
     - release run for 1.2: ``make signoff`` on a clean clone of bae0e00 (466a972 from the partition's ECO on), partition to GDS and whole sign-off (PASS, as R2), top to GDS, clock ECO, three timing rounds with the skew ECO; the third round's route fell back to routing every net and left 48 violations, so the run stopped before the top's sign-off and no release was cut. ``noc_rdy`` missed setup through OA211 gates that noc_cone.tcl had left among the queue's entries (fixed in 91f297e; a trial of it to global route on R3's netlist: +1.5 ps, overflow 0). WNS is the third round's estimate after its repair
     - -41.2
     - -
     - +5.05
     - 0
     - 48 (failed ECO route)
     - -
     - :doc:`r3_release`
   * - R4
     - both
     - release run of 1.2: ``make signoff`` on a clean clone of 91f297e, resumed twice in the same clone (every process on the machine ended at 00:57; the fault in eco_util.tcl's route call, fixed in d74a5f2), partition to GDS and whole sign-off (PASS, as R2), top to GDS, clock ECO (no move), three timing rounds with the skew ECO, whole sign-off of the top (FAIL on clock pin slew, 60.3 ps on 2 pins, and on R3's two stale pending rows), checks (idle power first failed to read its activity file, passed after 75c9253; flat fails on the SS spread alone, 117.7 ps)
     - +10.9
     - 0
     - +5.0
     - 0
     - 0
     - 4,986
     - :doc:`r4_release`
   * - R5
     - both
     - release run of 1.3: R4's clone at e281953 (the useful-skew ECO held to the clock's latest sink, clock pin slew repair), make built the useful-skew ECO (no tap moved, one clock buffer) and timing round 3 again, then the top's whole sign-off (first FAIL on the stale pending row and on a coverage compile ended by the out-of-memory killer; again alone at 51992a0: SIGNOFF PASS, 29 items), checks all pass, flat timing passes in both modes (spread 91.6 ps at SS); partition R4's (PASS)
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 4,955
     - :doc:`r5_release`
   * - R6
     - both
     - release run of 1.4: ``make signoff`` on a clean clone of 5edf763, whole and without a stop; every stage's final netlist and DEF equal R5's, both levels SIGNOFF PASS (28 and 29 items), checks all pass, flat timing passes in both modes (spread 91.6 ps at SS)
     - +7.6
     - 0
     - +6.1
     - 0
     - 0
     - 4,955
     - :doc:`r6_release`
   * - T12
     - rsq_top
     - static drop only, on copies of R6's routed top: the rails' grids compared, pdn.tcl's pairs centred on their lines and rebuilt by pdngen on a copy, sign-off's ir check at bump pitches of 50, 75 and 100 um in the checkerboard and in the required rows of both rails (0.66% and 0.67% at 50 um in rows on the centred grid, against R6's 0.68% and 0.93%)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t12_top_supply_feed`
   * - B1
     - both
     - bench and mutants on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b1_bench_mutants`
   * - B2
     - both
     - bench, mutants and coverage on RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b2_bench_sweeps`
   * - P1
     - both
     - Murphi protocol models
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`p1_protocol_models`
