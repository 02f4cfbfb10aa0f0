Runs
====

Each row is one run of the flow. Before the clock tree, timing is setup and hold at SS with
placement parasitics and ideal clocks, and overflow is the global placer's routing overflow.
From the clock tree on, clocks are propagated, hold is the worse of SS and FF, and overflow is
the global router's after its extra iterations. Area is the standard-cell area after
synthesis, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - flow bring-up on a stand-in netlist (:doc:`flow_bring_up`)
     - placement
     - not judged
     - not judged
     - not judged
     - not read
     - not routed
     - 3,015
   * - first placement of the full RTL (:doc:`trial_netlist_place`)
     - placement
     - -477.0
     - -450.4
     - +11.2
     - 0.36
     - not routed
     - 27,244
   * - lane regions beside the register file (:doc:`trial_netlist_place`)
     - placement, failed in legalization
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 27,244
   * - rerun on the current RTL, ``make place`` (:doc:`trial_netlist_place`)
     - placement
     - -270.5
     - -25.4
     - +11.1
     - not read
     - not routed
     - 19,370
   * - clock tree of d2205ad, setup repair on every endpoint (:doc:`clock_tree_and_route`)
     - clock tree, stopped in setup repair
     - -344.5
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - clock tree of d2205ad, setup repair on the worst 5% (:doc:`clock_tree_and_route`)
     - clock tree, stopped in setup repair
     - -344.5
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - clock tree of d2205ad, setup and hold repaired in turn (:doc:`clock_tree_and_route`)
     - clock tree
     - -346.7
     - -30.7
     - -14.6 (FF)
     - not routed
     - not routed
     - 18,017
   * - global route of d2205ad (:doc:`clock_tree_and_route`)
     - global route, stopped in the antenna check
     - not read
     - not read
     - not read
     - 0
     - not routed
     - 18,017
   * - global route of d2205ad, scan_en buffered (:doc:`clock_tree_and_route`)
     - global route, stopped in setup repair
     - -376.6
     - not read
     - not read
     - 0
     - not routed
     - 18,017
   * - clock tree of d2205ad, clock gates sized up and leaf wires repaired (:doc:`clock_tree_and_route`)
     - clock tree, stopped in hold repair
     - -452.7
     - not read
     - not read
     - not routed
     - not routed
     - 18,017
   * - global route of d2205ad, hold repair only (:doc:`clock_tree_and_route`)
     - global route, detailed routing started
     - -376.6
     - not read
     - +6.9 during repair
     - 0
     - not routed
     - 18,017
