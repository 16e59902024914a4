# Guillemot-SCL

Guillemot-SCL is an edge-directed RGBW subpixel upscaler for an 8K TV timing controller, on ASAP7 at 1.125 GHz. It
takes RGB video of up to 3840 x 2160 on a valid/ready stream and renders it straight onto the subpixels of a
7680 x 4320 RGBW panel. Eight hardened column slices (`guillemot_slice`) each render one 10-bit subpixel per cycle
from four line banks and two copies of a coefficient table. The top (`guillemot`) holds the APB registers, the line
sequencer, the scatter of source columns and the gather of one 80-bit word per cycle.

![Placed top level: eight slices in two rows, the spine between them](runs/images/top_place.png)

**The design is not signed off.** Both levels are placed, and the slice is routed, but no whole sign-off run has been
made, and several targets below are open. signoff/pending and tb/pending list every known miss.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| pixel clock at SS, placed slice | 889 ps, WNS >= -45 ps | WNS 0.0 ps | run 2, c1b9295 |
| pixel clock at SS, placed top | 889 ps, WNS >= -45 ps | WNS +13.4 ps | run 3, c1b9295 |
| pixel clock at SS, routed slice | 889 ps | WNS +1.3 ps, hold at FF +3.5 ps (flow's own timing) | run 4 |
| throughput (`bench_gpixel_per_s`) | >= 2.03 Gpixel/s | 2.2419 | bench `test=workload` |
| insertion delay, both levels | <= 595 ps | slice alone 233 ps; top not built | run 4 |
| skew, both levels | <= 100 ps (30 ps in a slice) | slice alone 129 ps, open | run 4 |
| slice starting utilization | 53%, near square | 52.5%, 130.9 x 131.8 um | run 2 |
| block outline | 2:1, channels <= 12 um | 576.72 x 288.36 um, 11.66 um channels | run 3 |
| SLVT share | <= 32% of cells | slice 6.3%, top 3.1% | runs 3 and 4 |
| static IR drop | 1.5% a level | not measured by sign-off yet | none |
| slice size | estimate 24,000 cells | 25,611 after synthesis | trial synthesis |

Figures come from the flow's own reports unless marked otherwise; the records in runs/ give the lines behind them.
The SRAM timing views are typical only, so every figure that includes an SRAM path is an estimate with a 10% derate.

## Closed and open

- Closed: specification, model, RTL at full size for both levels, constraints by mode, the flow through detailed
  placement at both levels, and the slice through routing and a hold ECO.
- Open: the slice's clock skew, the top's clock tree and routing, GDS at the top, the whole `signoff` run at both
  levels, the flat timing run, and four bench runs (tb/pending).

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
