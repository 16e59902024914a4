# Guillemot-SCL

Guillemot-SCL is an edge-directed RGBW subpixel upscaler for an 8K TV timing controller, on ASAP7 at 1.125 GHz. It
takes RGB video of up to 3840 x 2160 on a valid/ready stream and renders it straight onto the subpixels of a
7680 x 4320 RGBW panel. Eight hardened column slices (`guillemot_slice`) each render one 10-bit subpixel per cycle
from four line banks and two copies of a coefficient table. The top (`guillemot`) holds the APB registers, the line
sequencer, the scatter of source columns and the gather of one 80-bit word per cycle.

![Placed top level: eight slices in two rows, the spine between them](runs/images/top_place.png)

**The design is not signed off.** The slice (`guillemot_slice`) gives SIGNOFF PASS on its routed layout. The top is
routed as a trial, from a netlist that predates the last RTL fix, with 302 ps of clock skew among its own registers
and no ECO or GDS yet, so no whole sign-off run of the top, and no flat timing run over both levels, has been made. signoff/pending lists every known miss.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | Slice sign-off, 2becd41 |
| pixel clock at SS, routed slice | 889 ps | setup +1.3 ps, hold at FF +3.5 ps (sign-off) | run 4, 2becd41 |
| pixel clock at SS, placed slice | 889 ps, WNS >= -45 ps | WNS 0.0 ps | run 2, c1b9295 |
| pixel clock at SS, placed top | 889 ps, WNS >= -45 ps | WNS +13.4 ps | run 3, c1b9295 |
| pixel clock at SS, routed top | 889 ps | -31.6 ps setup, -12.3 ps hold (SS), before ECO, stale netlist (flow) | run 5 |
| throughput (`bench_gpixel_per_s`) | >= 2.03 Gpixel/s | 2.2419 | bench `test=workload`, 13c3619 |
| insertion delay, both levels | <= 595 ps | slice alone 182 ps (sign-off); over both levels not measured | run 4 |
| skew, both levels | <= 100 ps, 30 ps in a slice | slice registers 23 ps (sign-off), 129 ps with the gated lanes (flow); over both levels not measured | run 4 |
| slice starting utilization | 53%, near square | 52.5%, 130.9 x 131.8 um | run 2 |
| block outline | 2:1, channels <= 12 um | 576.72 x 288.36 um, 11.66 um channels | run 3 |
| SLVT share | <= 32% of cells | slice 6.3%, top 3.1%, 6.1% in all | runs 3 and 4 |
| static IR drop | 1.5% a level | slice 0.46% (sign-off); top not measured | run 4 |
| coverage | 90% lines and branches | 99.4% and 98.8% | Slice sign-off |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | bench, 13c3619 |
| slice size | estimate 24,000 cells | 25,605 after synthesis | trial synthesis |

Figures come from the flow's own reports unless marked otherwise; the records in runs/ give the lines behind them.
The SRAM timing views are typical only, so every figure that includes an SRAM path is an estimate with a 10% derate.

## Closed and open

- Closed: specification and model, RTL at full size for both levels (`VTAPS` = 3), the bench (eleven runs, every
  word checked), constraints by mode, the flow through detailed placement at both levels, and the slice through
  routing, a hold ECO, GDS and sign-off.
- Open: the top's clock tree balance, ECO and GDS (its layout so far comes from RTL before commit 62f7ba8, so it
  must be rebuilt from synthesis), the whole sign-off run of the top, the flat timing run over both levels with insertion delay and
  skew, the scan shift simulation on the final netlists, and the skew inside the slice against the plan's 30 ps.
- Known weakness: a pixel reset in the middle of a coefficient lane transfer can lose the lane, so software reloads
  the word in progress (interface note, section Resets).

## Using it

Required tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

    .ci/run              # the test command: make ci
    make slice-place     # slice from RTL to placement; also slice-final, slice-gds, slice-views
    make top-place       # the top, with the slice's views
    make signoff         # every level to GDS, then signoff and the project's own checks

`make ci` runs `signoff run --only lock,design,bench,mutants` on the top, the bench on the slice, the slice flow
through global placement with the floorplan check, and `signoff run --early` on both levels.

## Documents

- doc/plan.rst: the specification, with the data path, pipeline, floorplan and clocking
- doc/interface.rst: ports, registers and protocols, fully enough to verify from
- doc/design_review.rst: faults found in the plan, their fixes and the tests that cover them
- doc/integration.rst: views, pins, clocks, budgets, resets and power for chip integration
- runs/: the table of runs and a record of each run that decided something
