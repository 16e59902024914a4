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
   * - 6
     - slice, RTL freeze
     - routed, ECO, GDS, sign-off
     - 30,799
     - 4,157.0
     - +3.5
     - 0.0
     - +11.9 (FF)
     - 0
     - 0 (sign-off)
     - Slice rebuild at RTL freeze
   * - 7
     - top, 576.72 x 288.36 um
     - global route, stopped
     - 12,335
     - 1,783.0
     - -2,993.9
     - -1,310,980.2
     - -954.7 (SS)
     - 9,700 gcells after 2 iterations
     - not run
     - Top rebuild at RTL freeze
   * - 8
     - top, 589.68 x 294.84 um
     - routed, ECO, GDS, sign-off
     - 12,791
     - 1,811.1
     - +5.0
     - 0.0
     - +3.0 (FF)
     - 0
     - 0 (sign-off)
     - Top rebuild at RTL freeze
   * - 9
     - top, ECO variants on run 8
     - ECO, sign-off, not kept
     - 12,796
     - 1,811.7
     - +5.0
     - 0.0
     - +1.3 (FF)
     - 0
     - 0 (router)
     - Top rebuild at RTL freeze
   * - 10
     - top, M7 pairs on the slice centres, clock balance after routing
     - routed, adjusted, two ECO rounds, GDS, sign-off
     - 12,779
     - 1,815.5
     - +5.4
     - 0.0
     - +2.2 (FF)
     - 0
     - 0 (sign-off)
     - Top closure
   * - 11
     - top, run 10 with the slice grid's halo removed
     - routed, adjusted, two ECO rounds, not kept
     - 12,918
     - 1,824.6
     - -29.9
     - -38.8
     - +5.3 (FF)
     - 0
     - not run
     - Top closure
   * - 12
     - top, run 10's placement, tree from the hub, APB balance, clock trim
     - routed, adjusted, trimmed, two ECO rounds, signed off
     - 12,904
     - 1,826.7
     - +1.0
     - 0.0
     - +5.0 (FF)
     - 0
     - 0 (sign-off)
     - Top sign-off
   * - 13
     - slice, run 6's placement, clock gates on the register tree, SLVT tree, clock trim
     - routed, trimmed, ECO, GDS, signed off
     - 30,646
     - 4,144.2
     - +9.8
     - 0.0
     - +7.4 (FF)
     - 0
     - 0 (sign-off)
     - Slice clock balance
   * - 13
     - top, from the floorplan on run 13's slice, long routes buffered in the ECO
     - routed, adjusted, trimmed, two ECO rounds, signed off
     - 12,971
     - 1,833.8
     - +7.1
     - 0.0
     - +4.8 (FF)
     - 0
     - 0 (sign-off)
     - Slice clock balance
   * - 14
     - slice, run 13's placement, trunk and shallow branches (14b: quadrant and branch buffers)
     - clock tree on placement estimates, not routed
     - 30,396
     - 4,124.0
     - -0.2
     - -0.2
     - +12.0 (FF)
     - not run
     - not run
     - Slice clock balance
   * - 14
     - top, from run 13's clock tree stage, budgets from the port registers' mean
     - routed, adjusted, trimmed, three ECO rounds; sign-off failed on the constraints, not kept
     - 13,026
     - 1,837.5
     - +3.1
     - 0.0
     - +5.0 (FF)
     - 0
     - not run
     - Port budget reference
   * - 15
     - top, run 13's adjusted routing, ECO with the slice inputs held to 320 ps
     - two ECO rounds, fill, GDS, signed off
     - 13,255
     - 1,862.8
     - +1.0
     - 0.0
     - +4.1 (FF)
     - 0
     - 0 (sign-off)
     - Slew into the slices
   * - 16
     - slice and top from a clean checkout of release 1.0 (113ac54)
     - both levels to GDS and signed off, hand-off views, release sign-off
     - 30,646 and 13,255
     - 4,144.2 and 1,862.8
     - +9.8 and +1.0
     - 0.0
     - +7.4 and +4.1 (FF)
     - 0
     - 0 (sign-off)
     - Release 1.0 from a clean checkout
   * - 17
     - top, release 1.1 ECO on run 16's top (17a to 17m)
     - 17a to 17d: cones copied, not routed; 17e to 17m: read patch, held-wiring route, repair, fill, GDS; sign-off
       in part on 17h and 17l
     - 13,666 (17d); 13,504 (17l)
     - 1,910.8 (17d); 1,898.9 (17l)
     - +4.4 (17l, sign-off)
     - 0.0
     - +2.1 (FF, 17l, sign-off)
     - 104 gcells (17d); none from 17e
     - 69 corner-spacing errors (17l, sign-off)
     - Release 1.1
   * - 18
     - top, release 1.1 ECO on run 15's top, held wiring as regular nets
     - routed, repaired, filled, GDS; sign-off in part
     - 13,513
     - 1,900.9 (sign-off)
     - +2.2 (sign-off)
     - 0.0
     - +3.2 (sign-off)
     - none
     - 2 corner-spacing errors (sign-off routing)
     - Release 1.1
   * - 18b
     - top, release 1.1 ECO on run 15's top, patched held nets routed again
     - routed, repaired, filled, GDS; full sign-off (SIGNOFF PASS) and the own checks
     - 13,535
     - 1,900.9 (sign-off)
     - +2.1 (sign-off)
     - 0.0
     - +3.2 (sign-off)
     - none
     - 0 (sign-off)
     - Release 1.1
   * - 19
     - slice and top of release 1.0, then release 1.1's ECO, from a clean checkout (17ffbbe, then df5a8ec)
     - both releases to GDS and signed off, release 1.1's hand-off views and release sign-off
     - 30,646 and 13,535 (sign-off)
     - 4,144.2 and 1,900.9 (sign-off)
     - +9.8 and +2.1 (sign-off)
     - 0.0
     - +7.4 and +3.2 (FF; sign-off)
     - none
     - 0 (sign-off)
     - Release 1.1
   * - 20c
     - slice, clock ECO trial on run 13's slice: window row gates on the register tree's first branching net
     - two trunks routed with every other wire held, measured alone
     - run 13's less 3
     - not read
     - +9.7 (slice-alone session)
     - 0.0
     - +7.1 (FF; slice-alone session)
     - none
     - 0 on the changed nets (router)
     - Slice clock balance
   * - 20f
     - slice, clock ECO trial on run 13's slice: 45 size changes on 44 clock buffers and gates
     - 59 nets routed with every other wire held (3 released signal nets among them), measured alone
     - run 13's (sizes only)
     - not read
     - +5.5 (slice-alone session)
     - 0.0
     - +2.0 (FF; slice-alone session)
     - none
     - 0 on the changed nets (router)
     - Slice clock balance
   * - 21
     - release 1.2 in development: both levels' views characterized on release 1.1's layouts, and the top's
       release 1.2 sign-off on the new slice views
     - views and sign-off; layouts unchanged
     - release 1.1's
     - 1,900.9 (top, sign-off)
     - +2.1 (sign-off)
     - 0.0
     - +2.8 (FF; sign-off)
     - none
     - 0 (sign-off)
     - Timing models
   * - 21b
     - release 1.2 trial: run 21's characterization with denser table indices, slice at SS and TT and top at SS,
       function mode
     - views and boundary checks only
     - release 1.1's
     - not read
     - not read
     - not read
     - not read
     - none
     - not run
     - Timing models
   * - 21c
     - release 1.2 trial: every view of both levels with the denser indices, both boundary checks at every mode and
       corner
     - views and boundary checks only
     - release 1.1's
     - not read
     - not read
     - not read
     - not read
     - none
     - not run
     - Timing models
   * - 22a
     - release 1.2 trial: the slice's outputs characterized behind release 1.1's top's nets, every view of both
       levels and both boundary checks at every mode and corner; release 1.2's sign-off on the new views stopped at
       its own 50-minute limit during DRC, after its timing checks had passed
     - views and boundary checks; layouts unchanged
     - release 1.1's
     - not read
     - +2.1 (sign-off's report, SS)
     - 0.0
     - +2.8 (sign-off's report, FF)
     - none
     - not finished
     - Timing models
   * - 22b
     - rehearsal of `make signoff` at commit eaa1766 on run 19's slice, top and release 1.1 build: release 1.1's ECO
       built again byte for byte, every sign-off SIGNOFF PASS, both boundary checks pass, the only failing steps the
       listed skew inside a slice
     - every release's sign-offs and checks, release 1.2's views
     - run 19's (release 1.1's ECO built again)
     - 1,900.9 (top, release 1.2 sign-off)
     - +2.1 (sign-off)
     - 0.0
     - +2.8 (FF; sign-off)
     - none
     - 0 (sign-off)
     - Timing models
   * - 23
     - release 1.2 from a clean checkout at 3f0b839 (one `make signoff`, 4 h 4 min, exit status 2): slice, top and
       release 1.1's ECO built again as run 19's, every sign-off SIGNOFF PASS, both boundary checks pass, the only
       failing steps the listed skew inside a slice; then release 1.2's hand-off and release sign-off
     - all three releases to GDS and signed off, release 1.2's views, hand-off and release sign-off
     - run 19's (the same final DEF and netlists)
     - 1,900.9 (top, release 1.2 sign-off)
     - +2.1 (sign-off)
     - 0.0
     - +2.8 (FF; sign-off)
     - none
     - 0 (sign-off)
     - Timing models
   * - 24a
     - slice, release 1.3 spares
     - ECO route of the tie nets (stopped)
     - 408 spares, 51 ties added
     - not measured
     - not timed
     - not timed
     - not timed
     - none
     - 144 router violations on new nets, 100 of them shorts (39 with SDFHx1's own M2)
     - Spare cells
   * - 24b
     - slice, release 1.3 spares
     - ECO route, ten router iterations (stopped)
     - 408 spares, 102 ties added
     - not measured
     - not timed
     - not timed
     - not timed
     - none
     - 1 short between a tie net and a released net, which the route would reroute
     - Spare cells
   * - 24c
     - slice, release 1.3 spares
     - ECO route, M2 cost weighted 3
     - 408 spares, 102 ties added
     - not measured
     - not timed
     - not timed
     - not timed
     - none
     - 0 on new nets, no released net routed again
     - Spare cells
   * - 24
     - release 1.3, both levels (slice of trial 24c)
     - GDS, views, sign-off of both levels, own and boundary checks
     - slice 31,054; top 13,755 (spares in, ties aside)
     - 4,190.5 (slice), 1,925.8 (top)
     - +9.4 (slice), +8.8 (top)
     - 0.0
     - +7.4 (slice), +1.4 (top; FF)
     - none
     - 0 (sign-off)
     - Spare cells
   * - 24d
     - release 1.3 rehearsal at e02f80d (one `make signoff` on run 23's layouts of releases 1.0 and 1.1, 1 h 46 min,
       exit status 2)
     - both levels' spares, views, sign-offs, own and boundary checks
     - run 24's (the same final DEF and netlists)
     - 4,198.5 (slice), 1,929.8 (top; sign-off)
     - +9.4 (slice), +3.6 (top; sign-off)
     - 0.0
     - +7.4 (slice), +2.5 (top; FF, sign-off)
     - none
     - 0 (sign-off)
     - Spare cells
   * - 25
     - release 1.3 from a clean checkout at af5a032 (one `make signoff`, stopped after 5 h 0 min in release 1.0's top
       layout)
     - release 1.0's slice and release 1.3's slice to sign-off (SIGNOFF PASS, 30 checks); top stopped in its ECO stage
     - 30,646 (slice), 31,156 with spares and ties
     - 4,198.5 (slice; sign-off)
     - +9.4 (slice; sign-off)
     - 0.0
     - +7.4 (slice; FF, sign-off)
     - none
     - 0 (sign-off)
     - runs/release_1_3_run25.txt; Spare cells
   * - 26
     - every sign-off configuration, size check only (slice netlist of run 25, top netlists synthesized at 8767985)
     - synthesis
     - slice 25,051; top 9,447; releases 1.1 to 1.3 9,702; release 1.4 9,703 (buffers and ties aside)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - runs/size_checks_run26.txt
   * - 27a
     - top, release 1.4 metal fix (flow/coef_reset_eco.tcl) on release 1.1's synthesized netlist, new cells standing
       in for spares; equivalence with release 1.4's synthesized netlist passes
     - netlist
     - 10,497 and 3 trial cells
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - Coefficient load across a pixel reset (release 1.4)
   * - 28
     - release 1.3 from a clean checkout at af5a032 (one `make signoff`, resuming run 25's build folder); stopped in
       release 1.3's top after 3 h 0 min, when the machine stopped, and its build folder was lost with the machine
     - release 1.3's slice to sign-off again (SIGNOFF PASS, 29 min); release 1.0's top to GDS (75 min) and release
       1.1's ECO to GDS (101 min)
     - 13,255 (release 1.0's top)
     - not kept
     - +1.0 (release 1.0's top, flow's final report)
     - 0.0
     - +4.1 (release 1.0's top; FF)
     - none
     - not kept
     - this table only; no report was kept
   * - 29
     - release 1.4 from a clean checkout at 31fe211 (one `make signoff`; moved to eaf4939 before release 1.4's top
       step)
     - every layout that release 1.4 rests on, release 1.4's top with the metal fix, GDS and views (4 h 55 min),
       both sign-offs, the own checks, the flat run and both boundary checks (6 h 14 min, exit status 2); the
       slice SIGNOFF PASS once its first record row was written, the top 31 checks passed and `levels` failed
       after the slice's first verdict; flat timing fails only on the listed skew inside a slice
     - 13,755 (release 1.4's top, spares and ties counted)
     - 1,929.8 (top; sign-off)
     - +4.3 (top; sign-off, release 1.4's slice views)
     - 0.0
     - +3.7 (top; FF, sign-off)
     - none
     - 0 (sign-off's drc and routing)
     - runs/release_1_4_run29.txt; Coefficient load across a pixel reset

Run 1 is the trial synthesis's `VTAPS` = 4 netlist, kept for comparison (Trial synthesis and the tap count). Every
later run is at `VTAPS` = 3.

RTL freeze
----------

The RTL is frozen at commit 5be0c1d. Its last change removed the twenty gradient flops that were constant at three
taps (Slice rebuild at RTL freeze), and every run from 6 on is built from it. Later changes are to the flow, the
constraints, the bench and the documents. The bench gained two checks after the freeze (windows beyond the stored
range at 4x, and `pix_data` at zero while `pix_valid` is low), and sign-off's bench, coverage, mutants and gate
simulation passed with them on the slice and on run 8's top.
