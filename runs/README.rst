Runs
====

Each row is one run of the flow. Timing is setup and hold at SS, with placement parasitics and
ideal clocks before the clock tree. Overflow is the global placer's routing overflow. Area is
the standard-cell area after synthesis, macros aside.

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
