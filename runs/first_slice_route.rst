First slice route
=================

The slice was taken from placement through clock tree, routing and a hold ECO on the routed database
(`make slice-final`), at `VTAPS` = 3.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - worst hold SS (ps)
     - worst hold FF (ps)
   * - clock tree
     - 30,082
     - -0.6
     - +13.9
     - +5.1
   * - global route, before repair
     - 30,082
     - -41.5
     - +13.1
     - -0.2
   * - global route, repaired
     - 30,163
     - -1.0
     - +13.8
     - +5.0
   * - detailed route
     - 30,163
     - +1.2
     - +2.0
     - -6.3
   * - hold ECO
     - 30,196
     - +1.3
     - +11.7
     - +3.5

The router reported no violations and the antenna check found none. Global routing had no overflow.

The clock tree misses its budget inside the slice. The tree report reads::

    103.2         network latency u_coef.g_lane[2].lane_q[6]$_DFF_P_/CLK
          232.7 network latency u_banks.g_bank[0].address_q[1]$_DFF_P_/CLK
    103.2   232.7 latency
          129.4 skew

The early end is the coefficient staging behind its clock gates, which the tree builder balances only coarsely against
the free branches. The plan allows 30 ps inside a slice. This is the next fix in the clock tree stage (gated branches
built and balanced with the rest), and it is not closed in this run.

Picture: images/slice_final.png, now of run 6.
