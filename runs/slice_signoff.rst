Slice sign-off
==============

`signoff run signoff/guillemot_slice.toml --record` was run on the routed slice of run 4 (RTL unchanged since commit
264a24a, flow of commit fe39a9c) with the bench of commit b2fb9c5. It ended::

    SIGNOFF PASS guillemot_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first whole run on the same layout, with the bench before its last fixes, had failed bench, coverage and gatesim on
`test=reset_pix` (Bench, first runs on the RTL), and structure on the unread `test_mode` input, which the
configuration now allows with its reason.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func)
     - +1.3 ps
   * - hold slack, FF (func and shift)
     - +3.5 ps
   * - clock latency, SS
     - 181.6 ps
   * - clock skew over the registers
     - 23.3 ps
   * - port register skew
     - 13.5 ps
   * - clock slew at the clock pins, TT
     - 32.6 ps (limit 60)
   * - static IR drop
     - 0.46% (3.2 mV), limit 1.5%
   * - power from the workload
     - 50.4 mW, 41.0 mW of it in the six SRAMs
   * - utilization after routing
     - 56.9%
   * - DRC (flow's KLayout deck)
     - 0 beyond the stock markers (11,707)
   * - router violations
     - 0
   * - lines and branches covered
     - 99.4% and 98.8%
   * - mutants caught
     - 90% of 30, 95% of 20 in control logic

The flow's own tree report reads more skew (129 ps, from 103 ps at the gated coefficient lanes to 233 ps) than
sign-off's 23 ps, because it counts the gated staging registers' clock pins, which the plan's 30 ps budget also covers.
That budget is checked over both levels by the flat timing run, which has not run on final data yet.

Not run here: flat timing across the levels, and the scan shift simulation on the final netlists.
