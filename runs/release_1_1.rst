Release 1.1: the lost-request count as an ECO (run 17)
======================================================

Release 1.1 adds `LOST_REQUESTS` (interface note, section Registers) as a functional ECO on release 1.0's routed
top. The RTL and bench change is `eco/release_1_1.patch`, which make applies to a copy of `rtl/`, `tb/` and `model/`
in `build/release_1_1/src`. The slices do not change. Every trial below started from the top of run 15, which the
clean-checkout run of release 1.0 (run 16) rebuilt byte for byte.

The change
----------

Synthesis of the patched top gave 49 new registers (the request flag in the sequencer, the 16-bit count, 16 more
bits of the transfer copy and the 16-bit register-side copy) and 17 changed ones (the read data bits 15:0 and the
error flag of the APB slave, whose next state now depends on offset 0x028). Every other register keeps its
next-state function, which sign-off's equivalence check proves on the result.

Trials 17a to 17d copied the fan-in cones of all 66 registers (768 gates, 411 old gates swept) and could not be
routed (below). From trial 17e on, `flow/eco_cones.tcl` follows only the new registers' cones (153 gates, 65
boundary nets), and the changed registers keep their released cones with a read patch at each cone's end
(`flow/eco_insert.tcl`, section READ PATCH, 42 gates):

- `sel = capture && !apb_pwrite && apb_paddr[11:2] == 10`, with `capture = apb_psel && !(apb_penable &&
  apb_reset_n)` as in the slave's transfer;
- read data bit i (0 to 15): the released cone's value OR (`sel` AND bit i of the new register);
- error flag: the released cone's value AND NOT `sel`.

At 0x028 the released cones give zero data and an error, and at every other offset `sel` is low, so these are the
patched RTL's functions; sign-off's `equiv` and `rtl` checks against the resynthesized netlist prove them. No gate is
left without a load, so none is removed. The select is made beside the error flag, where all APB inputs have copies,
and one BUFx6f carries it into the spine, where each term joins the released cone ahead of the buffers that carry
the read data 140 um south to its flop. This departs from copying every changed register's cone, the method first
planned, because that copy overflowed the spine (17d); the function is the same, and the proof covers it.

New cells are placed at the mean place of their pins (on a released net, at its driver), with every released cell
locked, and legalized off row stretches where two or more of the six M2 tracks carry released wires. Each new flop
takes its sibling's scan enable through one new buffer per scan-enable net, joins its sibling's scan chain just ahead
of it, and hangs on the nearest leaf of its clock once placed.

Only nets without wires are routed: the nets whose pins changed, and the released nets whose M2 metal crowds the M2
metal of a new cell. They are routed in a scratch design read from DEF, in which the router gets guides for those
nets alone and sees every other net's wiring, patches included, as regular wiring (`flow/eco_held_route.tcl`); the
result is written back into the database with the wire encoder, and the DEF of the result is compared with the
stage's input and with release 1.0's final DEF on every net that was not routed (`flow/eco_route.tcl`,
`flow/eco_wires.tcl`). Where a new wire meets a held one at a corner, the router may mend it with a patch on the
held net, which exists only in the scratch design; such a held net is unwired and routed again in a further round,
with every other wire held, until the router patches no held net (at most three rounds). `make check-eco-wires` shows
the comparison naming a moved point and a lost patch, and the search for patched held nets finding a patch and
stopping on a held net that lost a path or gained a segment.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 17a
     - incremental global routing around the netlist edits
     - first hung in maze routing, because locking the released cells inside the incremental window marked every net
       for rerouting; with the locks moved out, it stopped with a segmentation fault in `updateDirtyRoutes`
   * - 17b
     - full global routing, detailed routing in the database, no repair
     - routed with no violation, but new gates placed between the spine and the APB registers drove up to 3.7 ns of
       slew, the read path from `apb_paddr[2]` missed setup by 13.7 ps, and a released path in the sequencer missed by
       6.6 ps, because the router had rewired 46 of the 534 clock nets, trunks among them (flow skew 181.8 to 188.8 ps)
   * - 17c
     - every other net held as special wiring in a scratch design from the DEF, only the changed nets routed
     - did not converge: 11,102 violations after the first iteration and 7,247 after the third; with the nets whose M1
       or M2 wires cross a new cell freed as well, 7,733 and then 4,121 after the third
   * - 17d
     - repair of slew and load on placement estimates before routing, with released logic held, then routing in the
       database, which reports every wire it changed
     - repair before routing added 5 buffers on three nets and left a setup miss of 0.9 ps on a released path on
       placement estimates; the route ran past a one-hour limit on eight threads without finishing and was stopped
       (one worker ran alone for the last 25 minutes). A second attempt on ten threads was stopped after 56 minutes, still in the detailed route's tail on one or
       two threads.
   * - 17e
     - the changed registers keep their released cones and get a read patch at their D pins (40 gates); only the new
       registers' cones are copied (153 gates); every other wire held in a scratch design, only the changed nets
       routed (`flow/eco_route.tcl`)
     - global routing in 3 s with no overflow; the held-wiring route went from 1,660 violations to 45 after nine
       iterations and stopped there, all of them shorts and end-of-line errors on M2 at x 228 to 274 um,
       y 140 to 156 um, where 142 of the 214 new gates stood under two to five released wires on the six M2 tracks
       of their row
   * - 17f
     - as 17e, with the row stretches under two or more held M2 tracks blocked while the new cells are legalized
     - routed with no violation after five iterations (6 min on eight threads), and the DEF of the result equals the
       input on every net but the 357 routed ones; after extraction, setup -4.9 ps at SS on a released sequencer
       path and hold -11.4 ps at FF on a read bit: the sixteen new terms ran 140 um from the spine to the read data
       flops at the south pins beside the clock hub's wire, whose capacitance rose from 30.6 to 35.3 fF and moved
       the released tree by 5 to 11 ps; a gate and its net also had one name, which the netlist reader refused
   * - 17g
     - the patch goes in at the end of each released cone, in the spine, ahead of the buffers that already carry
       the value south
     - setup -1.6 ps and hold -1.4 ps on released paths; the select's access gate in the spine took apb_penable from
       the south pins, 506 ps of slew
   * - 17h
     - the select is made beside the error flag, where the APB inputs enter, and one BUFx6f carries it north; repair
       keeps a 20% slew margin and leaves out BUFx2 and BUFx3, as the top's own ECO stage does; a new gate on a
       released net is averaged at that net's driver only
     - allowing two held tracks over a new cell left three violations after eight iterations, so one stays the limit;
       with it the route was clean; a second repair round on released paths changed one inverter's Vt and added two
       hold buffers (flow: setup +7.5 ps, hold +1.9 ps at FF); sign-off failed `clocks`: 65.9 ps of clock slew at
       TT on seven pins of one register-clock leaf (limit 60 ps), whose new flops legalization had put up to 27 um
       from their siblings
   * - 17i
     - each new flop hangs on the nearest leaf of its clock once it is placed (25 moved)
     - 32 new scan-enable loads took those nets to 328 ps of slew, which repair buffered; with the patch's own wires
       held too, the repair route did not clear the new hold buffers' pins (21 violations at the 33rd iteration) and
       was stopped
   * - 17j
     - repair's cells are legalized off held tracks as well, and a repair that changes anything routes the patch's
       nets again with its own
     - routed clean, but sign-off's `routing` check found 10,547 minimum-area errors on M2 and 26 shorts in the
       spine on released nets: the repair stage extracted parasitics in its own session, which drops the router's
       patches from the database, and then wrote that database on; the comparison in DEF ran only within each stage
       and so did not see it
   * - 17k
     - parasitics for repair are extracted by the route stage after it writes its database; every ECO route compares
       each net that no ECO stage routed with release 1.0's final DEF
     - the minimum-area errors were gone; sign-off still found 26 shorts and 86 spacing errors: the held wiring in
       the scratch design lacked the router's patches, which the path iterator leaves out, and five new flops had
       their own M2 metal under held wires, which the router does not check, both shapes being held
   * - 17l
     - patches held from the DEF; the 23 released nets whose M2 metal crowds a new cell's M2 metal routed again
     - sign-off (`--only routing,drc,lvs,slack,clocks,electrical,frozen,equiv,goals`): equiv, frozen, slack, clocks
       and LVS pass; 249 cells added, none removed or moved, one released inverter changed Vt, 389 nets routed;
       setup +4.4 ps at SS, hold +5.5 ps at SS and +2.1 ps at FF. It failed `routing` with 69 corner-spacing errors
       between held and new wires, a rule that the router does not apply against held wiring, `drc` with the same
       (66 corner-to-corner markers on M2 and M3), and `electrical` with 15 released scan-enable pins at 324.5 ps of
       slew (limit 320 ps) after 32 new loads joined two scan-enable nets
   * - 17m
     - a scan-enable buffer for each group of new flops; after the route, the router's own check in the database
       around the new wiring, and the held nets in a violation routed again in further rounds
     - the check counted 244 violations after the first round and 276 after the second, half of them the
       release's own clock nets against their non-default spacing, which sign-off does not judge; stopped
   * - 18
     - the router gets guides for the nets to route alone and sees every other net's wiring as regular wiring, so it
       applies every rule to it, and stops after three iterations; its report may list only violations that touch
       no routed net and no new cell
     - the ECO stages run with make's commands on run 15's top, scripts as landed at the end of this record's session:
       203 gates and 49 flops added in the patch, 4 hold buffers in repair, none removed, one released inverter to
       SLVT in place; 392 nets routed in the patch stage (23 of them released nets over new flops' M2 metal) and 9 in
       repair, each route with no violation on the changed nets (32 listed among the release's own clock nets and the
       rails) and the DEF equal to release 1.0's on every other net. Sign-off `--only logic,timing,layout,goals`: 19
       checks pass, among them equiv, rtl, frozen, slack (setup +2.2 ps, hold +3.2 ps), clocks, electrical, IR, power
       and placement; routing fails on 2 corner-spacing errors (M3 between a rerouted and a released net, M4 between a
       released net and a new clock leaf with a non-default rule), which the router did not report; goals failed only
       for want of the bench figure, which that run did not measure. DRC, LVS, the function checks and faults were not
       run on it. The floorplan check passes on it (chain 33 640 flops, chain 35 615)
   * - 18a
     - the router's patches on held nets copied into the database with the routed nets (on the scratch route of
       run 18's patch stage, without routing again)
     - the router had patched three held nets (`_00728_`, `_03732_`, `net3961`), which the copy of routed nets alone
       had left out: two of those patches were run 18's two corner-spacing places. The router's check in a
       25 x 14 um box around them found the corners mended, but the M4 patch on `_03732_` broke end of line and
       spacing against the supply rail (five markers). The router's report of that route had listed seven such
       violations between `_03732_` and the rail among the released nets, where the stage accepted them
   * - 18b
     - a held net that the router patched is unwired and routed again in a further round, with every other wire
       held, until no held net is patched (at most three rounds); the ECO stages on run 18's patch database, the
       first round taken from run 18's scratch route
     - patch stage: round 1 routed 392 nets and patched three held nets, round 2 routed those three with no
       violation on them and no patch (25 violations listed among the release's own clock nets and the rails, 32
       before); repair: one Vt change and 4 hold buffers as in run 18, 9 nets in one round. Sign-off and the own
       checks: section Trial 18b below

Why 17d's route does not end
----------------------------

A global route of the patch with `-allow_congestion` and five iterations (8 s) leaves 104 overflowing gcells with 142
tracks of overflow, every one of them in an 11 x 21 um patch of the spine, x 265.6 to 276.5 um and y 137.9 to
158.5 um::

    violation type: Horizontal congestion
        srcs: net:_02603_ net:_02624_ net:_02663_ net:eco__03797_ net:eco__04025_ net:eco__03692_ net:eco__03668_
        comment: capacity:4 usage:7 overflow:3
        bbox = (271.3200, 139.6500) - (271.8900, 140.2200) on Layer -

The placement by mean pin position pulls most of the copied read multiplexer onto the few free sites beside the
transfer registers in the middle of the spine, and the legalizer packs it there. The global router with 50
iterations spends minutes on that spot, and the detailed router's last workers run alone on it. Padding each new cell
by two sites on both sides while it is legalized made it worse, 249 gcells and 340 tracks over in the same spot,
because the horizontal wires between the spine's registers and the multiplexer still cross it. Moving each new cell to
the nearest site that a swept gate left (the old cones spread over x 220 to 320 um of the spine) made it worse again,
310 gcells and 390 tracks. The demand is in the nets themselves: every register that the read multiplexer selects now
drives a second wire to the copied cone, beside the wire to the part of the old cone that the upper read bits keep,
and across the spine, where the released wires are held, there are not tracks for both. A patch that keeps the old
cones and adds only the new term (for read data bit i, an OR with the read of offset 0x028 and bit i of the new
register, and for the error flag an AND with its inverse) would need some 40 gates and no new wire to those
registers. From trial 17e on, the ECO takes that patch (section The change); its global route has no overflow.

Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - item
     - 17d (after the patch stage)
     - run 18
   * - cells added, estimate written before the first ECO run
     - 900 (817 in the copied cones and new flops, up to 83 for repair); the configuration's goal is at most 1,350
     - the same estimate and goal
   * - cells added
     - 817 copied, 5 repair buffers before routing
     - 258 by sign-off's count (203 gates and 49 flops in the patch stage, hold buffers in repair)
   * - cells removed
     - 411, the old cones of the 17 changed registers
     - none
   * - released cells resized or moved
     - none
     - one released inverter changed Vt in place (RVT to SLVT); none moved
   * - nets routed again
     - not finished
     - 399 by sign-off's count (392 in the patch stage, 23 of them released nets over new flops' M2 metal; 9 in
       repair)
   * - top cells
     - 13,666 (13,255 released)
     - 13,513 (13,255 released)

The new pixel-domain flops all stand beside registers of chain 33, which grows from 607 to 640 flops and so has an
even number of inverting flops now. The 16 register-domain flops join chain 35, from 599 to 615. The floorplan check
reads these chains on the final database of run 18 (all four top chains PASS).

Function checks
---------------

`signoff run signoff/guillemot_eco.toml --only lock,design,bench,coverage,mutants,faults` on the patched copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - PASS
   * - bench
     - PASS, 12 runs, `bench_gpixel_per_s` 2.2419
   * - coverage
     - PASS, 99.4% of lines (795 of 800) and 96.6% of branches (280 of 290)
   * - mutants
     - PASS, 30 of 30 caught, control 20 of 20
   * - faults
     - PASS, 8 of 8 caught by the bench

The new run `test=lost` fails on release 1.0's RTL with
`BENCH FAIL test=lost, queue overfilled in a burst: read of 028 at 24765.642 ns got pslverr`, and passes on the
patched RTL with the eleven other runs. Each of the eight faults in `tests/cases/eco_lost_*.patch` was also run on its
own against the bench before it was listed, and each one failed it.

The specification
-----------------

Writing the new run from the interface note showed that the note of release 1.0 misdescribed when a frame request
acts on the request queue. The block takes each request, and decides each burst, 24 cycles before it is due, so a
burst that starts up to 17 cycles before a frame request is due is still sent, and a request due 16 cycles before it
is abandoned. The note now says so, the RTL is unchanged, and the bench's model follows the corrected text. The note
also asks the panel interface to keep 40 cycles between a line request and a following frame request, because a
closer pair is not specified.

Trial 18b
---------

The ECO stages of trial 18b ran with the commands of `eco/eco.mk` on a copy of run 15's top at eight threads:
the patch database of run 18 (the patch stage's scripts are unchanged since), the first round of its route taken
from run 18's scratch route, and every later step run anew. `signoff run signoff/guillemot_eco.toml -j 8 --record`
on the result gave SIGNOFF PASS: 31 checks passed, and antenna (the kit has no rules), rebuilt (no view listed) and
record (its figures were written to `runs/signoff.csv` by this run) were not applicable.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0 (run 16)
     - release 1.1 (trial 18b)
   * - setup slack, function mode, SS and FF (sign-off)
     - +1.0 ps, +207.1 ps
     - +2.1 ps, +203.2 ps
   * - hold slack, function mode, SS and FF (sign-off)
     - +6.5 ps, +4.1 ps
     - +8.4 ps, +3.2 ps
   * - setup slack, shift mode, SS and FF (sign-off)
     - +4,807.4 ps, +5,285.8 ps
     - +4,754.7 ps, +5,266.8 ps
   * - cells added, removed, resized, moved (`[frozen]`)
     - 
     - 258, 0, 1 (a released inverter to SLVT in place), 0
   * - nets routed again (`[frozen]`)
     - 
     - 401: 392 and 3 in the patch stage's two rounds (23 released nets over new flops' M2 metal and 3 held nets
       that the router patched among them), 9 in repair, some in both
   * - ports, pins, pin order, outline, placement (`[frozen]`)
     - 
     - 0 changes each
   * - cells added against the goal
     - 
     - 258, at most 1,350
   * - routing, drc, lvs
     - pass
     - pass: 0 router violations, 0 deck violations in the 354 of 1,770 windows that sign-off's deck ran on
       (its sampling), LVS clean
   * - cell area, wire length
     - 1,863.8 um2, 231,117 um
     - 1,900.9 um2, 236,290 um
   * - power, IR drop, clock latency and skew (sign-off)
     - 408.57 mW, 7.687 mV, 525.6 ps, 42.6 ps
     - 408.65 mW, 7.687 mV, 528.9 ps, 45.8 ps

The project's own checks on trial 18b's top with the released slices (`make -k checks LEVEL=top` on its build
folder, RTL from the patched copy): floorplan and scan targets pass (chain 33 has 640 flops, chain 35 615), the
four-state simulation passes (13,929 `clk_pix` and 1,237 `clk_apb` cycles, 136 register reads), the other targets
pass, and the scan shift passes through all 36 chains. Flat timing passes every item that it passed on release 1.0
(setup +2.1 ps at SS, hold +8.4 ps at SS and +2.8 ps at FF, no pin over its slew limit, skew over both levels
clk_pix 85.0 ps at SS and 79.1 ps at FF, insertion 581.3 ps) and fails, as on release 1.0, only the skew inside
each slice (32.3 ps at SS and 30.3 ps at FF in function mode, against 30 ps); the slices are release 1.0's.

What failed or was not run
--------------------------

- `make signoff` did not run as one command at release 1.1's commit from an empty `build/`: run 19 ran its steps,
  partly in parallel and after a `make layout` at the commit before (section Release 1.1 from a clean checkout).
- Sign-off's deck runs on a sample of windows (354 of 1,770).
- Flat timing fails the skew inside each slice, as on release 1.0 (signoff/pending, `slice_clock_skew`).
- Hold at FF fell from +4.1 ps (release 1.0) to +3.2 ps in sign-off and from +4.1 to +2.8 ps in the flat run.
- Hand-off views of release 1.1 were built in run 19 (`make handoff RELEASE=1.1`); they were not read back by
  another tool there.
- The departure from the method first planned: the changed registers' cones are patched, not copied (section The
  change).
- Routing: besides the nets whose pins changed, released signal nets and clock leaves whose M2 metal crowds a new
  cell's own M2 metal are routed again (23 in runs 17l, 18 and 18b), since the router does not check two held
  shapes against each other, and so are held nets that the router patched against new wiring (3 in 18b). The clock
  leaves that take new flops are routed again whole, as their pins changed.
- The router's report keeps the release's own clock nets against their non-default spacing near the supply rails
  (25 in each stage of 18b); sign-off holds such nets to the LEF's spacing and did not flag them on release 1.0 or
  on 18b. The stage accepts a listed violation only if it touches no net routed in that stage and no new cell.

Release 1.1 from a clean checkout (run 19)
------------------------------------------

Release 1.1 is commit df5a8ec. Run 19 built it from a clean clone with `build/` an empty link to a new folder, at
eight threads, in two parts:

- `make layout` on a clean clone of commit 17ffbbe (01:52 to 04:45 UTC), which built release 1.0's slice and top
  from `rtl/`.
- The checkout was then moved to df5a8ec. The files that differ between the two commits are the ECO route
  (`flow/eco_route.tcl`, `flow/eco_wires.tcl`), its test (`tests/cases/eco_wires_fault.tcl`), the records, the README,
  the integration notes, `signoff/pending` and `runs/signoff.csv`; none is an input of release 1.0's layout, and make,
  which keys each stage on the content of its sources, rebuilt nothing of it. The steps of `make signoff` then ran in
  parallel streams rather than in the target's one sequence: the slice and top sign-off beside `make eco-layout`,
  then the ECO's sign-off beside the project's own checks of both releases, `make handoff RELEASE=1.1` and
  `signoff run signoff/guillemot_eco.toml --release`. The shell running the steps was replaced by a second one
  while `make eco-layout` ran; `make eco-layout` was run again afterwards to read its status, with nothing left to
  do.

So `make signoff` was not run as one command at df5a8ec from an empty `build/`; its steps were, on the same inputs.

Release 1.0's final DEF of both levels and the slice's Liberty views are byte for byte those of run 16, and the
GDS files differ from run 16's only in the date fields of their library and structure headers (149 and 178
records, compared record by record). Release 1.1's final DEF, netlist and routed databases are byte for byte those
of trial 18b, so the figures of section Trial 18b are run 19's as well.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - ended (UTC)
     - result
   * - `make layout` at 17ffbbe
     - 01:52
     - 04:45
     - release 1.0's slice and top to GDS and views
   * - `signoff run signoff/guillemot_slice.toml`
     - 04:52
     - 05:20
     - SIGNOFF PASS, 29 checks
   * - `make eco-layout`
     - 04:52
     - 05:50
     - patch stage routed 392 nets and then, in a second round, the 3 held nets that the router had patched; repair
       routed 9 nets in one round; fill, GDS and views
   * - `signoff run signoff/guillemot.toml`
     - 05:20
     - 06:30
     - SIGNOFF PASS, 30 checks
   * - `make handoff RELEASE=1.1`
     - 05:50
     - 05:57
     - 27 views and `FILES.txt` in `build/release_1_1/handoff`
   * - `make -k checks` (release 1.0), `make check-floorplan LEVEL=top`, `make check-eco-wires`
     - 05:50
     - 06:22
     - as in run 16: everything passes but flat timing's skew inside each slice (32.3 ps at SS, 30.3 ps at FF);
       the wiring check passes
   * - `signoff run signoff/guillemot_eco.toml`
     - 05:50
     - 06:40
     - SIGNOFF PASS, 32 checks (the record check now compares with trial 18b's figures, all equal)
   * - `make -k checks LEVEL=top BUILD_DIR=build/release_1_1 RTL_DIR=build/release_1_1/src/rtl`
     - 06:22
     - 06:48
     - floorplan and scan targets, four-state, the other targets and the scan shift through all 36 chains pass;
       flat timing passes every item that it passes on release 1.0, with the figures of trial 18b, and fails only
       the skew inside each slice
   * - `signoff run signoff/guillemot_eco.toml --release`
     - 05:57
     - 06:46
     - SIGNOFF PASS with the release bars, 32 checks

The slice and top sign-off ran with `-j 4`, the others as the Makefile gives them. The floorplan check of release
1.0's top reads chain 33 with 607 flops and chain 35 with 599, and that of release 1.1 640 and 615.

`runs/images/top_release_1_1_run19.png` is run 19's final GDS of release 1.1 drawn by `flow/picture.py`, with the top's
cells in the spine between the two rows of slices. `runs/release_1_1_run19_signoff.txt` is the
excerpt of its sign-off.

Run 18's picture and sign-off excerpt
-------------------------------------

`runs/images/top_release_1_1_run18.png` is run 18's final GDS drawn by `flow/picture.py`, and
`runs/release_1_1_run18_signoff.txt` is the excerpt of its partial sign-off.
