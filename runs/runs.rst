Runs
====

One row a run that reached a stage of the flow. Slack is at SS with the functional SDC, 28 ps of setup uncertainty and 5% derates, with ideal clocks before the clock tree. Overflow and DRC count need global and detailed routing, which no run has reached yet. Area is the standard-cell area reported by the placement stage.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - lane-1
     - ``dvu_lane``, N = 8, one ABC pass
     - placement
     - -301.6
     - -195,843
     - +15.7
     - not routed
     - not routed
     - 9,275 (72% of the core, macros included)
     - ``lane-placement.rst``
   * - lane-2
     - ``dvu_lane``, N = 8, SRAM inputs mapped first
     - placement
     - +48.0
     - 0
     - +8.7
     - not routed
     - not routed
     - not recorded
     - ``lane-placement.rst``
   * - lane-3
     - ``dvu_lane``, N = 6
     - placement
     - -2.1
     - -47.3
     - +11.1
     - not routed
     - not routed
     - 10,028 (68% of the core, macros included)
     - ``lane-placement.rst``
   * - lane-4
     - ``dvu_lane``, N = 6, registered crossing take
     - placement
     - -0.3
     - -1.3
     - +8.2
     - not routed
     - not routed
     - 9,983 (68% of the core, macros included)
     - ``lane-placement.rst``
   * - top-0
     - ``dvu``, lanes from lane-3's abstract
     - placement
     - -185.7
     - -2,437.9
     - +9.5
     - not routed
     - not routed
     - not recorded
     - ``top-placement.rst``
   * - top-1
     - ``dvu``, timing repair after legalization
     - placement
     - +56.3
     - 0
     - +9.5
     - not routed
     - not routed
     - 131,724 (76% of the core, lanes included)
     - ``top-placement.rst``
   * - top-2
     - ``dvu``, own tie cells, registered crossing take, placement from the quick placement
     - placement
     - +5.7
     - 0
     - +12.4 (FF before repair +0.9)
     - not routed
     - not routed
     - 17,471 placed cells
     - ``top-placement.rst``
