# Guillemot-SCL

Guillemot-SCL is an edge-directed RGBW subpixel upscaler for an 8K TV timing controller, on ASAP7 at 1.125 GHz. It
takes RGB video of up to 3840 x 2160 on a valid/ready stream and renders it straight onto the subpixels of a
7680 x 4320 RGBW panel. Eight hardened column slices (`guillemot_slice`) each render one 10-bit subpixel per cycle
from four line banks and two copies of a coefficient table. The top (`guillemot`) holds the APB registers, the line
sequencer, the scatter of source columns and the gather of one 80-bit word per cycle.

![Routed top level: eight slices in two rows, the spine between them](runs/images/top_final.png)

Both levels give SIGNOFF PASS (run 13, slice and top). The flat timing run over both levels meets the 100 ps skew
(85.0 ps at SS), the 595 ps insertion delay and every bank-to-window path. It misses the plan's 30 ps budget for the
skew inside a slice (32.3 ps at SS) and, by 1.7 ps, setup on one input path whose budget it counts from a later
reference than the top does, so `make signoff` still reports both as failures. RTL is frozen at commit 5be0c1d.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | run 13, d185927 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 13, 0829218 |
| pixel clock 889 ps at SS, hold at FF, slice | slack >= 0 | setup +9.8 ps, hold +7.4 ps | run 13 |
| pixel clock 889 ps at SS, hold at FF, top | slack >= 0 | setup +7.1 ps, hold +4.8 ps (+8.7 ps at SS) | run 13, 0829218 |
| pixel clock, flat over both levels | slack >= 0 | setup -1.7 ps at SS (one input path, see Closed and open); hold +8.7 ps at SS, +4.8 ps at FF | flat run on run 13 |
| bank-to-window paths in all eight slices, flat | slack >= 0 | met in all eight | flat run on run 13 |
| insertion delay, both levels | <= 595 ps | 578.8 ps at SS | flat run on run 13 |
| skew, both levels | <= 100 ps | pixel clock 85.0 ps at SS, 74.3 ps at FF; APB clock 50.8 ps at SS, 57.3 ps at FF (derated, below each pair's common point) | flat run on run 13 |
| skew inside a slice (plan's budget) | <= 30 ps | 32.3 ps at SS, 30.3 ps at FF in function mode; 28.6 and 25.8 ps in shift mode | flat run on run 13 |
| port register skew | <= 44.45 ps | slice 5.5 ps; top 27.6 ps | run 13 |
| throughput (`bench_gpixel_per_s`) | >= 2.03 Gpixel/s | 2.2419 | bench `test=workload`, 86b7694 |
| static IR drop | 1.5% a level | slice 0.51%, top 0.90% VDD and 1.10% VSS | run 13 |
| power, workload | | slice 50.5 mW, block 408.6 mW | run 13 |
| slice starting utilization | 53%, near square | 52.4%, 130.9 x 131.8 um core | run 13 |
| block outline | 2:1, channels <= 12 um | 589.68 x 294.84 um, 11.66 um channels | run 13 |
| SLVT share | <= 32% of cells | slice 6.6%, top 3.7%, block 6.5% | run 13 |
| coverage | 90% lines and branches | top 99.4% lines and 96.5% branches | run 13 |
| mutants | sign-off's bars | top 30 of 30, control 20 of 20; slice 48 caught, 2 survivors | 86b7694 |
| slice size | estimate 24,000 cells | 25,513 after synthesis | run 13 |

Figures come from `signoff run` unless marked as the flow's or the flat run's; the records in runs/ give the lines
behind them. The SRAM timing views are typical only, so every figure that includes an SRAM path is an estimate with a
10% derate.

## Closed and open

- Closed: specification and model, RTL at full size for both levels (`VTAPS` = 3, frozen at 5be0c1d), the bench
  (eleven runs, every word checked), constraints by mode, the flow from synthesis to GDS at both levels with ECO,
  fill and views, the sign-off of both levels, flat timing over both levels (skew, insertion delay and every
  bank-to-window path met), and the
  project's own checks: scan shift through all 36 chains, four-state simulation and the floorplan and target checks
  pass on the final layouts.
- Open in flat timing (signoff/pending): the plan's 30 ps budget for the skew inside a slice (32.3 ps at SS and
  30.3 ps at FF in function mode, from 57.8 ps before run 13). The derate below the slice tree's first branching
  is about 20 ps of it alone, and the clock pins still spread over 12.2 ps at SS (runs/, Slice clock balance). Flat
  setup misses by 1.7 ps at SS from `src_sof` to `u_source.next_kept`: the flat run counts the 400 ps input budget
  from the mean clock arrival over every clock pin of both levels (571.1 ps), 9.2 ps after the mean over the top's
  own registers, from which the top's sign-off counts it and passes that path at +7.6 ps.
- Known weaknesses of the flow: the ECO buffers a long route at its middle only for two-pin nets; a net with more
  loads that runs round a slice keeps repair_design's buffer beside its driver. Both clock trims balance at SS only,
  so the clock pins inside a slice spread wider at FF (19.5 ps) than at SS (12.2 ps).
- Known weaknesses of the design: a pixel reset in the middle of a coefficient lane transfer can lose the lane, so software
  reloads the word in progress (interface note, section Resets). Two slice mutants survive because the interface
  note makes them unobservable at the ports (rtl/clock_gate.sv:9 on lane 1's gate clock, rtl/slice_coef.sv:40 on
  the word store); the reasons are in runs/ (Slice rebuild at RTL freeze).

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
(default /opt/orfs/flow).

    .ci/run              # the test command: make ci
    make slice-gds slice-views   # slice from RTL to GDS, LEF and Liberty
    make top-gds         # the top, on the slice's views
    make handoff         # both levels, the top's LEF and Liberty, and the flat netlist
    make signoff         # every level to GDS, then signoff and the project's own checks

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the top, the bench on the slice, the slice
flow through global placement with the floorplan check, and `signoff run --early` on both levels. `make signoff` runs
`signoff run` on the slice and the top, then the project's own checks: the floorplan and scan targets, a four-state
simulation in Icarus, the other targets that sign-off does not measure, the scan shift simulation through all 36
chains, and flat timing in `sta` over both levels at SS and FF in both modes. Each own check has a `-fault` target
that shows it failing on a broken input. Stages are keyed on a stamp of each source file's content, so a fresh
checkout rebuilds only what changed.

## Documents

- doc/plan.rst: the specification, with the data path, pipeline, floorplan and clocking
- doc/interface.rst: ports, registers and protocols, fully enough to verify from
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them
- doc/integration.rst: views, pins, clocks, budgets, resets and power for chip integration
- runs/: the table of runs and a record of each run that decided something
