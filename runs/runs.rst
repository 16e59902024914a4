Runs
====

One row for each run that reached a stage worth recording. Slack is at SS with 5% OCV and 27 ps setup uncertainty
(hold at FF with 8 ps), from the flow's own reports, not from sign-off. Area is standard-cell area, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells
     - area (um2)
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - record
   * - 1
     - slice, `VTAPS` = 4
     - detailed placement
     - 37,900
     - 5,172.6
     - -27.4
     - -346.5
     - not run
     - not run
     - not run
     - First placement
   * - 2
     - slice
     - detailed placement
     - 28,691
     - 3,972.1
     - 0.0
     - 0.0
     - not run
     - 0 (trial global route)
     - not run
     - First placement
   * - 3
     - top
     - detailed placement
     - 10,838
     - 1,634.9
     - +13.4
     - 0.0
     - not run
     - 0 (trial global route)
     - not run
     - First placement
   * - 4
     - slice
     - routed, hold ECO
     - 30,196
     - 4,128.0
     - +1.3
     - 0.0
     - +3.5 (FF)
     - 0
     - 0 (router)
     - First slice route; Slice sign-off
   * - 5
     - top
     - routed, before ECO
     - 12,227
     - 1,781.2
     - -31.6
     - -180.7
     - -12.3 (SS), -11.2 (FF)
     - 0
     - 0 (router)
     - First top route

Run 1 is the trial synthesis's `VTAPS` = 4 netlist, kept for comparison (Trial synthesis and the tap count). Every
later run is at `VTAPS` = 3.
