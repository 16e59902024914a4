# Guillemot-SCL

Guillemot-SCL is an edge-directed RGBW subpixel upscaler for an 8K TV timing controller, on ASAP7 at 1.125 GHz. It
takes RGB video of up to 3840 x 2160 on a valid/ready stream and renders it straight onto the subpixels of a
7680 x 4320 RGBW panel. Eight hardened column slices (`guillemot_slice`) each render one 10-bit subpixel per cycle
from four line banks and two copies of a coefficient table. The top (`guillemot`) holds the APB registers, the line
sequencer, the scatter of source columns and the gather of one 80-bit word per cycle.

![Routed top level from its GDS: line banks purple, coefficient tables blue, slice cells green, the spine's top logic amber, the M8/M9 supply mesh in red and black (release 1.0, run 16)](runs/images/top_final.png)

Release 1.0 was rebuilt from a clean checkout of its commit 113ac54 (run 16), and both levels give SIGNOFF PASS on
that build: the slice with 29 checks and the top with 30. The flat timing run over both levels meets setup and hold in
both modes, the 100 ps skew (87.4 ps at SS), the 595 ps insertion delay and every bank-to-window path. The design is
not signed off as a whole, because the flat run misses the plan's 30 ps budget for the skew inside a slice (32.3 ps at
SS), so `make signoff` reports that item as a failure. Four attempts at it are recorded in runs/ (Slice clock
balance); the fourth, a clock-only ECO on the released slice, did not meet 30 ps at both corners with the slice's
port registers kept, so it made no release. `rtl/` and `tb/` are locked at release 1.0.

Release 1.1 (commit df5a8ec) adds a count of lost line requests as a functional ECO on release 1.0's routed top. Run
19 built it from a clean checkout, and its ECO configuration gives SIGNOFF PASS (32 checks) with its `[frozen]` keeps
and goal met; like release 1.0 it is not signed off as a whole, for the same skew inside a slice (section Release 1.1
below).

Release 1.2 (commit 3f0b839) replaces the timing views of both levels by views characterized as tables over
transition and load, in both modes, on the unchanged layouts of release 1.1, the slice's outputs behind the nets
that the top hangs on them. Run 23 built it with one `make signoff` from a clean checkout with `build/` empty
(4 h 4 min, exit status 2). Release 1.2's configuration of the top gives SIGNOFF PASS, timed through the new slice
views with its `[frozen]` keeps, also with `--release`, and both views lie within 1.0 ps of optimism of flat timing
at every pin, mode and corner, against a 2 ps bound. Like releases 1.0 and 1.1 it is not signed off as a whole: the
only failing item of the run is the same skew inside a slice (section Release 1.2 below).

Release 1.3 adds spare cells to both levels, for a later fix in metal alone: 17 groups and 408 spares in the slice,
35 groups and 242 spares at the top, each function cell within 30 um of a group's centre (at most 26.2 um in the slice
and 27.6 um at the top). It is an ECO on release 1.0's routed slice and release 1.1's routed top, which adds only
spares, their tie cells and tie nets and reroutes no released net. Sign-off's `[frozen]` keep `clock_tree` counts every added
flop as a change, so both configurations list the spare flops under `except`, and `make check-clock-tree` shows the
released trees unchanged. Run 25, `make signoff` from a clean checkout at af5a032, gave the slice SIGNOFF PASS
(30 checks) and was stopped before the top was built, on a machine that took 2 to 3 times as long as run 23's for
each step. Run 24, the development build, gave the top SIGNOFF OPEN under the earlier `[frozen]` table, open only on
that keep. Run 29, release 1.4's clean-checkout run, built release 1.3's slice and top again as the base of release
1.4, but did not run release 1.3's top sign-off, so release 1.3 is not yet recorded from a clean checkout (section
Release 1.3 below).

Release 1.4 (commit 95e2ee1) mends the coefficient handshake across a pixel reset
(interface note, section Resets) as a fix in metal on two of release 1.3's spares at the top; the slice is release
1.3's. Run 29, `make signoff` from a clean checkout with `build/` empty, built every layout that it rests on and
release 1.4's own, and ran both sign-offs, the own checks, the flat run and both boundary checks in 6 h 14 min on
the present machine. Its sign-offs failed only for want of the new configurations' first rows of runs/signoff.csv
(the slice on `record`, the top on `levels` after it). With those rows written by `--record` on the same build and
committed, both levels give SIGNOFF PASS on run 29's build: the slice with 30 checks and the top with 32, where the
fix adds, removes, resizes and moves no cell and reroutes 9 nets (goal: at most 15). The flat run fails, as in
releases 1.0 to 1.3, only on the skew inside a slice, so the block is not signed off as a whole (section Release
1.4 below, and runs/, Coefficient load across a pixel reset).

## Targets

Release 1.0. Run 16 is the clean-checkout rebuild of the slice of run 13 and the top of run 15, and its netlists and
DEF files are byte for byte those runs' own.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 16, 113ac54 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | run 16, 113ac54 |
| pixel clock 889 ps at SS, hold at FF, slice | slack >= 0 | setup +9.8 ps, hold +7.4 ps | run 16 (slice of run 13), 113ac54 |
| pixel clock 889 ps at SS, hold at FF, top | slack >= 0 | setup +1.0 ps, hold +4.1 ps (+6.5 ps at SS) | run 16 (top of run 15), 113ac54 |
| pixel clock, flat over both levels | slack >= 0 | setup +1.0 ps at SS; hold +6.5 ps at SS, +4.1 ps at FF; both modes | flat run of run 16, 113ac54 |
| bank-to-window paths in all eight slices, flat | slack >= 0 | met in all eight | flat run of run 16, 113ac54 |
| slew across both levels, flat | kit's limits | 0 pins over, both modes, SS and FF | flat run of run 16, 113ac54 |
| insertion delay, both levels | <= 595 ps | 579.8 ps at SS | flat run of run 16, 113ac54 |
| skew, both levels | <= 100 ps | pixel clock 87.4 ps at SS, 78.0 ps at FF; APB clock 54.7 ps at SS, 53.0 ps at FF (derated, below each pair's common point) | flat run of run 16, 113ac54 |
| skew inside a slice (plan's budget) | <= 30 ps | 32.3 ps at SS, 30.3 ps at FF in function mode; 28.6 and 25.8 ps in shift mode | flat run of run 16, 113ac54 |
| port register skew | <= 44.45 ps | slice 5.5 ps; top 28.8 ps | run 16, 113ac54 |
| throughput (`bench_gpixel_per_s`) | >= 2.03 Gpixel/s | 2.2419 over the six back-to-back lines of one frame (a 3840 x 3 source at 2x) from their first word to their last, without the 16 idle cycles after the last line, and 2.2404 sustained at one line every 3856 cycles | bench `test=workload` in the top's sign-off, run 16, 113ac54 |
| static IR drop | 1.5% a level | slice 0.51%, top 0.90% VDD and 1.10% VSS | run 16, 113ac54 |
| power, workload | | slice 50.5 mW, block 408.6 mW | run 16, 113ac54 |
| slice starting utilization | 53%, near square | 52.4%, 130.9 x 131.8 um core | run 16 (slice of run 13), 113ac54 |
| slice outline | <= 17,900 um2 | 17,819 um2 (133.06 x 133.92 um) | run 16 (slice of run 13), 113ac54 |
| block outline | 2:1, <= 174,100 um2, channels <= 12 um | 589.68 x 294.84 um (173,861 um2), 11.66 um channels | run 16 (top of run 15), 113ac54 |
| SLVT share | <= 32% of cells | slice 6.6%, top 3.7%, block 6.5% | run 16, 113ac54 |
| coverage | 90% lines and branches | top 99.4% lines and 96.5% branches | run 16 (top of run 15), 113ac54 |
| mutants | sign-off's bars | top 30 of 30, control 20 of 20; slice 48 of 50 caught, 2 survivors | run 16, 113ac54 |
| size (sign-off's check, buffers and ties aside) | at most 1.5 times the estimates of 24,000 cells a slice and 12,000 at the top: 36,000 and 18,000 | slice 25,051 (25,513 with buffers and ties); top 9,447, releases 1.1 to 1.3 9,702, release 1.4 9,703 | run 26 (runs/size_checks_run26.txt), 8767985 |

Release 1.1, the rows that change. Run 19 built it from a clean checkout at df5a8ec; its layout is byte for byte
that of trial 18b, on which the same figures were first measured.

| target | limit | measured | run, commit |
|---|---|---|---|
| top sign-off, ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 32 checks; also with `--release` | run 19, df5a8ec |
| cells added by the ECO (goal) | <= 1,350 | 258 (none removed or moved, one changed in Vt) | run 19, df5a8ec |
| `[frozen]` ports, pins, pin order, outline, placement | 0 changes | 0 changes each | run 19, df5a8ec |
| pixel clock 889 ps at SS, hold at FF, top | slack >= 0 | setup +2.1 ps, hold +3.2 ps (+8.4 ps at SS) | run 19, df5a8ec |
| pixel clock, flat over both levels | slack >= 0 | setup +2.1 ps at SS; hold +8.4 ps at SS, +2.8 ps at FF; both modes | flat run of run 19, df5a8ec |
| insertion delay, both levels | <= 595 ps | 581.3 ps at SS | flat run of run 19, df5a8ec |
| skew, both levels | <= 100 ps | pixel clock 85.0 ps at SS, 79.1 ps at FF; APB clock 55.1 ps at SS, 59.8 ps at FF (function mode) | flat run of run 19, df5a8ec |
| skew inside a slice (plan's budget) | <= 30 ps | unchanged: 32.3 ps at SS, 30.3 ps at FF in function mode (the slices are release 1.0's) | flat run of run 19, df5a8ec |
| SLVT share, top | <= 32% of cells | 3.8% (517 of 13,513) | run 19, df5a8ec |
| power, workload | | block 408.6 mW | run 19, df5a8ec |

Figures come from `signoff run` unless marked as the flow's or the flat run's; the records in runs/ give the lines
behind them. The SRAM timing views are typical only, so every figure that includes an SRAM path is an estimate with a
10% derate. The final layouts are run 13's slice and run 15's top, which is run 13's top with its ECO run again.

## Closed and open

- Closed: specification and model, RTL at full size for both levels (`VTAPS` = 3, frozen at 5be0c1d), the bench
  (eleven runs, every word checked), constraints by mode, the flow from synthesis to GDS at both levels with ECO,
  fill and views, the sign-off of both levels, flat timing over both levels (setup, hold, slew, skew, insertion
  delay and every bank-to-window path met), the hand-off views (`make handoff`), and the project's own checks: scan
  shift through all 36 chains, four-state simulation and the floorplan and target checks pass on the final layouts.
- Open in flat timing (signoff/pending): the plan's 30 ps budget for the skew inside a slice, 32.3 ps at SS and
  30.3 ps at FF in function mode (57.8 ps before run 13), after four attempts. The derate below the slice tree's
  first branching gives about 20 ps of it; a shallower tree (run 14, clock tree stage only) cut that but left the
  gated window rows 25 to 30 ps late. The fourth attempt resized clock buffers and gates on the released slice,
  judged at SS and FF together: 30.16 ps at SS and 28.43 ps at FF on the released wires (trial 20e), but 35.1 and
  25.3 ps once the changed nets were routed, with the port registers 8 ps off release 1.0's (trial 20f), so it made
  no release (runs/, Slice clock balance).
- Known weaknesses of the flow: the ECO buffers a long route at its middle only for two-pin nets; a net with more
  loads that runs round a slice keeps repair_design's buffer beside its driver (on run 15 no such net misses setup,
  hold or slew). Both clock trims of the released layouts balance at SS only, so the clock pins inside a slice spread
  wider at FF (19.5 ps) than at SS (12.2 ps). The clock balance of the fourth attempt weighs both corners, but it
  judges sizes on the released wires, and routing the changed nets moved the result by more than the gap. The slice's timing model of releases 1.0 and 1.1 is
  written at an ideal input slew, so at slice inputs that the top drives slowly it is optimistic by up to 70.3 ps of
  setup at SS and 7.1 ps of hold at FF (`make check-model-boundary` on release 1.1's top, run 21); no pin meets on the
  model and misses flat, and the flat run is the reference.
- Release 1.2 (run 23): both levels' views within 1.0 ps of optimism of flat timing at every pin; run 21's and
  trial 21c's views missed the 2 ps bound at the long-wire scan outputs (up to +2.2 ps at the slice, +3.5 ps at the
  top), because a Liberty pin splits a resistive net (runs/, Timing models). The cure makes the slice's view one for
  release 1.1's top, and costs up to 9.0 ps of hold pessimism at `u_slice_0/out_data[9]`.
- Release 1.3: sign-off's `[frozen]` keep `clock_tree` counts each added flop as a change to the clock tree, so
  both configurations list the spare flops (`spare_*_DFFHQNx1`) under `except`, and `make check-clock-tree` shows
  the released trees unchanged. Sign-off also counts each new tie net under `nets_rerouted`, so that goal is bounded
  at the tie nets rather than at 0, and the ECO route's comparison with the released DEF shows that no released net
  changed. No clean-checkout `make signoff` of release 1.3 has completed: run 25 was stopped on a slower machine (130 min
  for release 1.0's slice, against 44 min in run 23), and run 28 was stopped in release 1.3's top. Run 29 built release 1.3's
  layouts as release 1.4's base (release 1.0's slice 62 min, its top 106 min, release 1.1's ECO 50 min, release
  1.3's slice 21 min and top 18 min) without release 1.3's top sign-off.
- Release 1.1's ECO layout gives SIGNOFF PASS with its `[frozen]` keeps and goal (trial 18b, and run 19 from a clean
  checkout, byte for byte the same layout). The copied read multiplexer of the first plan overflowed the spine (runs 17a to
  17d); a read patch at the released cones' ends routes with every other wire held, in rounds that route again any
  held net the router patched (runs/, Release 1.1).
- Found while release 1.1's test was written: the interface note of release 1.0 said that a frame request abandons
  every unsent line 40 cycles before it is due, while the RTL takes each request and decides each burst 24 cycles
  ahead, so a burst that starts up to 17 cycles before the frame request is due is still sent. The note now gives
  the exact cycles, the RTL is unchanged, and the panel interface must leave 40 cycles between a line request and a
  following frame request, because the outcome of a shorter gap is not specified.
- Known weaknesses of the design: from release 1.4 a pixel reset loses a coefficient lane in flight, and a
  `COEF_DATA` write accepted early in the reset, so software reloads each word that it was writing once
  `STATUS.locked` reads low (interface note, section Resets). Up to release 1.3 such a lane can instead be taken
  after the reset, and the reload can then store wrong words. Two slice mutants survive because the interface
  note makes them unobservable at the ports (rtl/clock_gate.sv:9 on lane 1's gate clock, rtl/slice_coef.sv:40 on
  the word store); the reasons are in runs/ (Slice rebuild at RTL freeze).

## Release 1.0

Release 1.0 is commit 113ac54, on the slice of run 13 and the top of run 15. Run 16 rebuilt it from a clean checkout
of that commit with `build/` empty: `make signoff` on eight threads took 3 h 19 min and gave SIGNOFF PASS on the
slice (29 checks) and the top (30 checks). Of the project's own checks, the floorplan and scan targets, the four-state
simulation, the other targets and the scan shift through all 36 chains passed, and flat timing failed only on the
skew inside each slice, which stays open in signoff/pending. `make handoff` then wrote the 27 hand-off views and their
list, and `signoff run --release` gave SIGNOFF PASS on both levels (29 and 30 checks). The block goes to integration with
the slice skew listed and is not signed off as a whole. The record is in runs/ (Release 1.0 from a clean checkout),
and the Guillemot-SCL integration notes describe the views.

## Release 1.1

Release 1.1 adds `LOST_REQUESTS`, a count of the line requests that a full queue refused (interface note, section
Registers), as a functional ECO on release 1.0's routed top. The slices do not change, and `make` still builds release
1.0 from `rtl/` and `tb/` as before.

Release 1.1 is commit df5a8ec. Run 19 built it from a clean clone with `build/` empty: `make layout` at the commit
before it (17ffbbe, which differs in no input of release 1.0's layout), then, at df5a8ec, the steps of `make signoff`
in parallel streams rather than as the one target, `make handoff RELEASE=1.1` and `signoff run --release` of the ECO
configuration. The ECO configuration gave SIGNOFF PASS (32 checks, its figures within the record), as did the slice (29) and the top of release 1.0 (30); the own checks on the changed top pass except flat timing's skew inside each slice, which fails as on release 1.0. The record is in runs/ (Release 1.1, section Release 1.1 from a clean checkout).

- The RTL, bench and model change is `eco/release_1_1.patch`, which make applies to a copy in `build/release_1_1/src`.
  The bench gains a twelfth run, `test=lost`, which fails on release 1.0's RTL (the register answers with an error) and
  passes on the patched RTL, with the eleven other runs.
- Eight faults on the changed lines, each a one-line break in the patched copy (`tests/cases/eco_lost_*.patch`), are
  caught by the bench, and they are listed as faults in the sign-off configuration `signoff/guillemot_eco.toml`. That
  configuration includes the same locked limits, keeps ports, pins, pin order, outline and the placement of every
  released cell through its `[frozen]` table, and bounds the cells added at 1,350, one and a half times the 900
  estimated before the first ECO run.
- The ECO stages (`make eco-layout`) copy the new registers' fan-in cones into release 1.0's final top database and
  put a read patch of 42 gates at the ends of the changed registers' released cones, which sign-off's equivalence
  check proves equal to the resynthesized netlist. Copying the changed registers' whole cones, as first planned,
  overflowed the spine (runs 17a to 17d). New cells are legalized away from released M2 wires, the new flops hang on
  the nearest leaf of their clock and join their siblings' scan chains, and only the nets whose pins changed (and
  the released nets over a new flop's own M2 metal) are routed, in a scratch design where the router has guides for
  those nets alone. A held net that the router patches against new wiring is routed again in a further round. The
  DEF of the result is compared with release 1.0 on every other net. Repair follows on extracted parasitics, then
  fill and GDS.
- Trial 18b (a development run of the ECO stages on run 15's top) and run 19 gave the same layout and SIGNOFF PASS
  with `signoff run signoff/guillemot_eco.toml` (31 checks in 18b, whose run wrote the record's figures, and 32 in
  run 19; setup +2.1 ps at SS, hold +3.2 ps at FF; 258 cells added,
  none removed or moved, one changed in Vt, 401 nets routed again; the goal on cells added is at most 1,350). The
  project's own checks on it pass except the slices' internal skew in flat timing, which fails as on release 1.0.
- The record is in runs/ (Release 1.1).

## Release 1.2

Release 1.2 changes the timing views only. The layouts are release 1.1's (the slice of release 1.0, the top of
release 1.1), `rtl/` and `tb/` stay locked, and the skew inside a slice stays listed as it is. Releases 1.0 and 1.1
build as before.

Release 1.2 is commit 3f0b839. Run 23 built it from a clean clone of that commit with `build/` empty, in one
`make signoff`: 4 h 4 min with exit status 2, whose only failing steps are release 1.0's and release 1.1's own checks,
each failing in flat timing on the skew inside each slice alone. Every sign-off gave SIGNOFF PASS: the slice (29
checks), release 1.0's top (30), release 1.1's (32) and release 1.2's (32). Then `make handoff RELEASE=1.2`
wrote 39 files in 4 minutes, and `signoff run signoff/guillemot_release_1_2.toml --release` gave SIGNOFF PASS (32
checks) in 28 minutes. The record is in runs/ (Timing models, section Release run 23).

- `flow/characterize.tcl` characterizes each level on its routed database and SPEF, one mode and corner a session,
  through the level's own constraints (the top through the slices' new views): setup and hold at every input over
  the input's and the clock pin's transition, clock-to-output late and early over the clock pin's transition and the
  load, clock tree paths over the clock pin's transition, a `max_transition` on every input and a `max_capacitance`
  on every output. At the slice, the outputs are taken behind the nets of release 1.1's top, which
  `flow/slice_context.tcl` reads from the top's netlist and SPEF: late transitions raised for the top's wire, early
  tables behind the top's most resistive wire at each output. `flow/merge_views.tcl` writes one view a corner for
  both modes, which the top's sign-off reads. The integration notes (section Timing models) give the conventions and
  ranges.
- `signoff/guillemot_release_1_2.toml` times release 1.1's routed top, copied unchanged, through the new slice
  views, with a `[frozen]` table against release 1.1's final top (ports, pins, pin order, outline and placement,
  nothing excepted) and goals of no cell added or removed.
- `make check-model-boundary` holds the slice's view to flat timing at every slice pin of all eight instances, and
  `make check-top-model-boundary` the top's view to the top timed with both levels' netlists and SPEF, at the chip
  side's index points and between them. Both fail beyond 2 ps of optimism, at every corner and in both modes.
- `make signoff` now runs in three streams of eight, four and three threads while the layouts build
  (`scripts/signoff.sh`), then release 1.2's views three sessions at a time on four threads each beside the end of
  the check stream, then the sign-offs and checks of releases 1.1 and 1.2 three at a time on five threads each. A step that cannot run for want of what it
  reads is listed as failed.

Release 1.2, the rows that change. Run 23 built it from a clean checkout at 3f0b839; its views are byte for byte
those of rehearsal 22b, and line for line but for their dates those of trial 22a, on which the same figures were
first measured.

| target | limit | measured | run, commit |
|---|---|---|---|
| top sign-off, release 1.2 configuration | SIGNOFF PASS | SIGNOFF PASS, 32 checks; also with `--release`; `[frozen]` 5 of 5; no cell added or removed | run 23, 3f0b839 |
| pixel clock 889 ps at SS, hold at FF, top on the new slice views | slack >= 0 | setup +2.1 ps, hold +2.8 ps (flat: +2.1 and +2.8 ps) | run 23, 3f0b839 |
| slice view against flat at every slice pin (`make check-model-boundary`) | <= 2 ps optimistic | +1.0 ps at worst, every pin, mode and corner; outputs up to 9.0 ps pessimistic (run 21: +2.1 ps at `u_slice_3/scan_out[0]`; release 1.0's views: +70.3 ps) | run 23, 3f0b839 |
| top view against flat at every top port (`make check-top-model-boundary`) | <= 2 ps optimistic | +1.0 ps at worst, every port, condition, mode and corner (trial 21c: +3.5 ps at `scan_out[12]`, `scan_out[13]`, `scan_out[20]`; release 1.1's views: +1,321.6 ps) | run 23, 3f0b839 |
| one `make signoff` from a clean checkout | within 6 h; only the listed skew fails | 4 h 4 min, exit status 2; failing: flat timing's skew inside a slice in releases 1.0 and 1.1 | run 23, 3f0b839 |

The record is in runs/ (Timing models).

## Release 1.3

Release 1.3 adds spare groups to both levels, so that a later fix can be made in metal alone. The slice is release
1.0's and the top release 1.1's with release 1.3's slice in all eight places, each with spares, their tie cells and
tie nets added and nothing else changed. `rtl/` and `tb/` stay locked, and the skew inside a slice stays listed as
it is. Releases 1.0, 1.1 and 1.2 build as before, and `make signoff RELEASE=1.2` (or 1.0 or 1.1) signs them off as
in run 23.

- `flow/spares.tcl` designs each level's grid from its rows, leaves out points that no function cell needs, and places
  each group's spares where the released M2 leaves their pins free. Every input is tied low through a tie cell of
  its group, every output is open, and the spare flops are off the clock tree and the scan chains. The tie nets are
  routed by release 1.1's held-wiring route, which compares every other net with the released final DEF. The mix,
  grid and trials are in runs/ (Spare cells).
- `signoff/guillemot_slice_release_1_3.toml` and `signoff/guillemot_release_1_3.toml` include the locked limits. Their
  `[frozen]` tables start from the released final DEF of each level and keep ports, pins, pin order, outline,
  placement and clock tree, with the spare flops excepted. Their goals bound the cells added at the planned spares and ties
  (510 and 311) and the cells removed, resized and moved at 0. Sign-off counts each new tie net as rerouted, so
  `nets_rerouted` is bounded at the tie nets (102 and 69), and the ECO route shows that no released net changed.
- Sign-off's `clock_tree` keep counts every added flop as a change, whatever drives its clock pin, so the 34 and 17
  spare flops are listed under the `[frozen]` table's `except`. `make check-clock-tree` shows that the released
  tree's cells and places, its clock nets with every pin and its
  sinks are the same at both levels, and no spare pin is on a clock net. It fails on a moved clock buffer and an
  open register clock (`make check-clock-tree-fault`).
- `make check-spares` reads both final layouts and fails where a planned spare is missing or moved, a spare input is
  not tied, a spare output is connected or a function cell lies beyond 30 um of every group's centre.
  `make check-spares-fault` shows it failing on a slice with one spare removed and one input open.
- The slice's views are characterized again on release 1.3's slice by release 1.2's method, behind the nets of
  release 1.3's top, and the top's through them. `make handoff RELEASE=1.3` adds each level's spare list
  (`guillemot_slice.spares.txt`, `guillemot.spares.txt`).
- `make signoff` builds release 1.3 with what it rests on (release 1.0's layouts, release 1.1's ECO, the views) and
  runs both sign-offs, release 1.3's own checks and both boundary checks (`scripts/signoff_1_3.sh`).

Release 1.3, the rows that change, from run 24, the development build of release 1.3 on run 23's layouts of
releases 1.0 and 1.1, and from run 25, the clean-checkout run that rebuilt release 1.0's slice and release 1.3's
slice, with every figure that run 24 recorded for them unchanged, and stopped before the top. Release 1.3 has no commit of record yet,
since no clean-checkout run has completed.

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off, release 1.3 configuration | SIGNOFF PASS | SIGNOFF PASS, 30 checks, the 34 spare flops excepted from `clock_tree` (run 24, before the `except` entry: OPEN on that keep alone) | run 25, af5a032 |
| slice `[frozen]` and goals | keeps unchanged; cells added <= 510; none removed, resized or moved; tie nets only rerouted | ports, pins, pin order, outline, placement 0 changes; 510 added, 0 removed, resized or moved; 102 nets rerouted, all of them new tie nets | run 24, e02f80d |
| cells, function and spare | spares not counted as function | slice 30,646 function cells, 408 spares and 102 tie cells; top 13,513 function cells, 242 spares and 69 tie cells (release 1.1's function cells unchanged) | run 24, e02f80d |
| spares, slice | about 1% to 2%, every function cell within 30 um | 408 spares in 17 groups, 102 tie cells (1.33% of 30,646 function cells); worst reach 26.2 um | run 24, e02f80d |
| spares, top | about 1% to 2%, every function cell within 30 um | 242 spares in 35 groups, 69 tie cells (1.79% of 13,513 function cells); worst reach 27.6 um | run 24, e02f80d |
| top sign-off, release 1.3 configuration | SIGNOFF PASS | not run with the `except` entry; run 24 before it: SIGNOFF OPEN, 29 checks passed, open on `clock_tree` (17 spare flops) and `levels`, which followed the slice's OPEN | run 24, e02f80d |
| top `[frozen]` and goals | keeps unchanged; cells added <= 311; none removed, resized or moved; tie nets only rerouted | ports, pins, pin order, outline, placement 0 changes; 311 added, 0 removed, resized or moved; 69 nets rerouted, all of them new tie nets | run 24, e02f80d |
| released clock trees (`make check-clock-tree`) | unchanged, no spare on a clock net | unchanged at both levels: slice 328 tree cells, 260 nets, 3,691 sinks; top 578, 534, 2,495 | run 24, e02f80d |
| spares (`make check-spares`) | every spare in place, inputs tied, outputs open, reach <= 30 um | PASS at both levels | run 24, e02f80d |
| slice and top views against flat (both boundary checks) | <= 2 ps optimistic | +1.0 ps at worst at each level, every pin, mode and corner | rehearsal 24d, e02f80d |
| one `make signoff` | within 6 h from a clean checkout | not completed: run 25 from a clean checkout was stopped in release 1.0's top layout, with the slice's layout at 130 min (run 23: 44 min) and an estimate of 11 to 12 h in all on the present machine; 1 h 46 min on run 23's released layouts (rehearsal 24d) | run 25, af5a032 |
| pixel clock 889 ps at SS, hold at FF, slice | slack >= 0 | setup +9.4 ps (release 1.0: +9.8 ps), hold +7.4 ps (unchanged) | run 24, e02f80d |
| pixel clock 889 ps at SS, hold at FF, top on release 1.3's slice views | slack >= 0 | setup +3.6 ps (release 1.2: +2.1 ps), hold +2.5 ps (+2.8 ps) | run 24, e02f80d |
| pixel clock, flat over both levels | slack >= 0 | setup +3.6 ps at SS; hold +8.3 ps at SS, +2.5 ps at FF; both modes | flat run of run 24, e02f80d |
| insertion delay and skew, both levels | <= 595 ps, <= 100 ps | 581.3 ps; pixel clock 85.0 ps at SS, 79.1 ps at FF; APB clock 55.1 and 59.8 ps (unchanged) | flat run of run 24, e02f80d |
| skew inside a slice (plan's budget) | <= 30 ps | unchanged: 32.3 ps at SS, 30.3 ps at FF in function mode, the flat run's only failing item | flat run of run 24, e02f80d |
| SLVT share, spares counted | <= 32% of cells | slice 6.5% (2,025 of 31,054), top 3.8% (517 of 13,755), block 6.4% | run 24, e02f80d |
| power, workload | | slice 50.52 mW (50.52), block 408.65 mW (408.65) | run 24, e02f80d |

## Release 1.4

Release 1.4 mends the coefficient handshake across a pixel reset. A coefficient lane in flight when `rst_pix_n`
falls is written before the reset or lost, never after it and never twice, and a `COEF_DATA` write that is accepted
after the fall, before `STATUS.locked` shows the reset, is lost as well, so the reload that the interface note gives
(section Resets) leaves the table that software wrote. It is a fix in metal on release 1.3's routed top with two of
its spares; the slices are release 1.3's, unchanged. `rtl/` and `tb/` stay locked, and the skew inside a slice stays
listed as it is. Releases 1.0 to 1.3 build as before (`make signoff RELEASE=1.3`, or 1.2).

- eco/release_1_4.patch, applied after release 1.1's patch to a copy of the sources (`make r14-source`): for 32
  `clk_pix` cycles after a pixel reset ends (the status transfer's guard, `guard_done`) the pixel side of the
  coefficient transfer acknowledges every request and writes none, and it reports itself busy, so `STATUS.locked`
  stays high until then. No flop is added. The bench gains `test=coef_reset`, which sweeps the reset over the
  transfer of lane 0, 1 or 2 and checks the whole table through the output. It fails on release 1.1's RTL (`flat red
  600 came out as 525`) and passes on the mended copy, and a fault patch for each changed line fails it.
- flow/coef_reset_eco.tcl makes the change on release 1.3's routed top: the 44 logic pins on `awake` in the cones of
  the 43 take registers move to a spare BUFx2 driven by `guard_done`, the acknowledge gate's `awake` pin moves to the
  pixel reset that it already reads, and a spare AO21 puts `guard_done` into `coef_idle`. The 9 nets whose pins
  changed are routed with every other wire held (flow/eco_route.tcl), here in one round.
- signoff/guillemot_slice_release_1_4.toml signs off release 1.3's slice under release 1.4's name, with goals of no
  change. signoff/guillemot_release_1_4.toml includes the locked limits; its `[frozen]` table starts from release
  1.3's final top DEF and keeps ports, pins, pin order, outline, placement, clock tree and base layers, its goals
  allow no cell added, removed, resized or moved and at most 15 nets rerouted, and it lists the four fault patches
  with release 1.1's eight.
- The slice's views are characterized behind the nets of release 1.4's top and the top's through them.
  `make r14-spares` checks both levels' spares with the top's two in use and the clock trees against release
  1.3's, and `make handoff RELEASE=1.4` adds the list of spares in use (`guillemot.spares_used.txt`).
- `make signoff` builds release 1.4 with everything it rests on and runs both sign-offs, release 1.4's own checks
  and both boundary checks (`scripts/signoff_1_4.sh`).

Release 1.4 is commit 95e2ee1. Its layouts and figures are run 29's, and at that commit every input of the
layouts is as at eaf4939; the hand-off's script changed after run 29 (63a91b1) and was run on run 29's build. Not
done for release 1.4: `signoff run --release` at either level, and a `make signoff` at 95e2ee1 from a clean
checkout, whose sign-offs would find the record rows in place; run 29 took 6 h 14 min, over the 6 h aim for one
run on the present machine.

Release 1.4, the rows that change, from run 29: `make signoff` from a clean checkout at 31fe211 with `build/` empty.
Before its release 1.4 top step the checkout moved to eaf4939, whose only change to an input of the build is the
metal fix's cone search (runs/, Coefficient load across a pixel reset, probe 29a); every earlier step's inputs are
the same at both commits. Rows marked `--only` come from sign-off runs of some checks on run 29's build, each in a
folder of its own, and the sign-offs run again on that build after the run were run at 1af80ad, which differs from
eaf4939 only in runs/ and this file.

| target | limit | measured | run, commit |
|---|---|---|---|
| `test=coef_reset` | fails on release 1.1's RTL, passes on release 1.4's | FAIL on release 1.1's (`flat red 600 came out as 525`), and the four faults of the changed lines each fail it (the record's bench runs, ee5d4f4); PASS on release 1.4's, in sign-off's bench of 16 items | ee5d4f4; run 29, `--only` |
| slice sign-off, release 1.4 configuration | SIGNOFF PASS | SIGNOFF PASS, 30 checks, on run 29's build once the configuration's first row of runs/signoff.csv had been written with `--record`; run 29's own step: 29 checks passed, failed only `record`, which had no row | run 29, 1af80ad |
| top `[frozen]` and goals | keeps unchanged; no cell added, removed, resized or moved; <= 15 nets rerouted | 7 of 7 keeps; 0 added, removed, resized and moved; 9 nets rerouted | run 29, `--only` |
| top equivalence with release 1.4's RTL, crossings, LVS, routing | PASS | PASS each (6, 8, 7 and 6 items) | run 29, `--only` |
| pixel clock 889 ps at SS, hold at FF, top on release 1.4's slice views | slack >= 0 | setup +4.3 ps (release 1.3: +3.6 ps), hold +3.7 ps (+2.5 ps) | run 29, `--only` with `--record` |
| power, workload; throughput | | block 408.65 mW (408.65); 2.2419 Gpixel/s | run 29, `--only` with `--record` |
| spares (`make r14-spares`) | every spare in place, inputs tied, outputs open, reach <= 30 um; spares in use as planned | PASS at both levels: slice 408 spares, none in use; top 242 spares, 2 in use (`spare_g24_02_BUFx2`, `spare_g24_08_AO21x1`); reach 26.2 and 27.6 um | run 29, eaf4939 |
| released clock trees (`make r14-spares`) | unchanged against release 1.3 | unchanged at both levels: slice 328 tree cells, 260 nets, 3,691 sinks; top 578, 534, 2,495 | run 29, eaf4939 |
| top sign-off, release 1.4 configuration | SIGNOFF PASS | SIGNOFF PASS, 32 checks, on run 29's build after the slice's verdict above (drc, gatesim, mutants, coverage, faults 12 of 12, IR drop, `[frozen]`, goals, levels and record among them); run 29's own step: 31 checks passed, failed only `levels`, which read the FAIL of run 29's first slice step | run 29, 1af80ad |
| hand-off views (`make handoff RELEASE=1.4`) | every view, with its list | 43 files with FILES.txt, the list of the top's two spares in use among them, after the hand-off was made to read the SDC files' logs from release 1.1's build | run 29, 63a91b1 |
| pixel clock, flat over both levels | slack >= 0 | setup +4.3 ps at SS; hold +8.3 ps at SS, +3.7 ps at FF; shift mode met | flat run of run 29, eaf4939 |
| insertion delay and skew, both levels | <= 595 ps, <= 100 ps | 581.3 ps; pixel clock 82.6 ps at SS, 79.1 ps at FF; APB clock 55.1 and 59.8 ps | flat run of run 29, eaf4939 |
| skew inside a slice (plan's budget) | <= 30 ps | unchanged: 32.3 ps at SS, 30.3 ps at FF in function mode, the flat run's only failing item | flat run of run 29, eaf4939 |
| project's own checks on release 1.4's layouts | pass | floorplan and scan targets, SLVT (slice 6.5%, top 3.8%, block 6.4%), utilization, four-state simulation and the scan shift through all 36 chains pass | run 29, eaf4939 |
| slice and top views against flat (both boundary checks) | <= 2 ps optimistic | +1.0 ps at worst at each level, every pin, port, mode and corner; outputs up to 9.0 ps pessimistic | run 29, eaf4939 |
| one `make signoff` | within 6 h from a clean checkout | 6 h 14 min, exit status 2 (layouts and views 4 h 55 min); failing steps: the slice's sign-off on its missing record row, the top's on `levels` after it, and the own checks on the listed skew inside a slice | run 29 |

![Release 1.4's top from its GDS, with each spare group's 30 um reach drawn; the fix uses two spares of group 24 and changes 9 nets, so at this scale it looks as release 1.3's does (run 29)](runs/images/top_release_1_4_run29.png)

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
(default /opt/orfs/flow).

    .ci/run              # the test command: make ci
    make slice-gds slice-views   # slice from RTL to GDS, LEF and Liberty
    make top-gds         # the top, on the slice's views
    make handoff         # every hand-off view of both levels in build/handoff, with a file list
    make eco-layout      # release 1.1: the patched sources, the ECO on release 1.0's top, GDS and views
    make handoff RELEASE=1.1     # release 1.1's views in build/release_1_1/handoff
    make r14-source      # release 1.4: release 1.1's sources with eco/release_1_4.patch on top
    make check-eco-wires # the ECO route's wiring copy, comparison and patch search, seen to fail on broken wiring
    make check-model-boundary    # the slice's timing model against flat timing at the slice pins
    make r12-views               # release 1.2: both levels' characterized views, in build/release_1_2
    make check-view-context-fault   # the slice views' context step and reading, seen to fail on broken inputs
    make check-model-boundary MODEL_TOP=build/release_1_1/top MODEL_VIEWS=build/release_1_2/slice/guillemot_slice_CORNER.lib
    make check-top-model-boundary TOP_MODEL_TOP=build/release_1_1/top TOP_MODEL_VIEW=build/release_1_2/top/guillemot_MODE_CORNER.lib
    make handoff RELEASE=1.2     # release 1.2's views in build/release_1_2/handoff
    make clock-eco-layout        # the fourth slice clock attempt (no release), in build/clock_eco
    make check-slice-skew SKEW_STAGE=clock_eco_routed  # the pair rule on a slice alone, against release 1.0's port registers
    make r13-layout r13-views    # release 1.3: spares in both levels, GDS, stock and characterized views
    make check-spares check-clock-tree   # release 1.3's spares and the released clock trees, on the final layouts
    make check-spares-fault check-clock-tree-fault   # both seen to fail on a broken layout
    make handoff RELEASE=1.3     # release 1.3's views and spare lists in build/release_1_3/handoff
    make r14-top r14-views       # release 1.4: the fix in metal on release 1.3's top, GDS, stock and characterized views
    make r14-spares      # release 1.4's spares, with the top's spares in use, and the clock trees against release 1.3's
    make handoff RELEASE=1.4     # release 1.4's views, spare lists and spares in use in build/release_1_4/handoff
    make signoff         # release 1.4 with what it rests on, its sign-off and checks
    make signoff RELEASE=1.3     # release 1.3 with what it rests on, its sign-off and checks
    make signoff RELEASE=1.2     # releases 1.0, 1.1 and 1.2, each level signed off, with their own checks

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the top, the bench on the slice,
`--only lock,design,bench` of release 1.1 on the patched copy, the slice flow through global placement with the
floorplan check, `--only lock,design` of release 1.3's two configurations, and `signoff run --early` on both
levels. `make signoff` builds release 1.4 on release 1.0's layouts, release 1.1's ECO and release 1.3's spares, and
runs `signoff run` on release 1.4's slice and top, with `make r14-spares` (the spare and clock tree checks), their
fault targets, the project's own checks on release 1.4's layouts and both boundary checks on its views.
`make signoff RELEASE=1.3` does the same for release 1.3. `make signoff RELEASE=1.2` builds the
three earlier releases and runs `signoff run` on the slice, the top, release 1.1's top and release 1.2's top, with
the project's own checks: on
releases 1.0 and 1.1 the floorplan and scan targets, a four-state simulation in Icarus, the other targets that
sign-off does not measure, the scan shift simulation through all 36 chains, and flat timing in `sta` over both levels
at SS and FF in both modes (setup, hold, slew, insertion delay, skew and the bank-to-window paths); on release 1.2 the
boundary checks of both levels' views. The steps run side by side in three streams whose threads add up to 15, and
their logs and times are in `build/signoff_run`. Each own check has a `-fault` target
that shows it failing on a broken input. Stages are keyed on a stamp of each source file's content, so a fresh
checkout rebuilds only what changed.

## Documents

- doc/plan.rst: the specification, with the data path, pipeline, floorplan and clocking
- doc/interface.rst: ports, registers and protocols, fully enough to verify from
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them
- doc/integration.rst: views, pins, clocks, budgets, resets and power for chip integration
- runs/: the table of runs and a record of each run that decided something
