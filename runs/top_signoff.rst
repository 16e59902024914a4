Top sign-off: grid without halo, register branches from the hub, clock trim
===========================================================================

Run 10 left the VSS drop open at the top (1.83% against 1.5%), and its flat run over both levels missed the
100 ps skew for both clocks (pixel clock 118.3 ps at SS and 106.0 ps at FF, APB clock 115.7 ps at SS). Run 12
takes run 10's placement, which the grid change leaves as it was (run 11's placement database is identical to run
10's), and rebuilds the top from the clock tree on, on the same slice (run 6).

Static drop
-----------

The slice grid no longer takes a halo, so the core grid's M5 straps reach the spine's first row rail (Top closure,
run 11). Sign-off of run 12 passes at 0.89% on VDD and 1.10% on VSS, and the worst nodes are now the slices' own
current points, as in the grid study of run 10, no longer the spine's rail::

    drop/VSS: 1.0957 % (at most 1.5), 7.67 mV at u_slice_4 (367.2, 225.153)

Runs of the drop check in build folders without the slice's own sign-off run (run 11, and run 12 before it was
installed) count no current in the slices and read only 0.31% and 0.47% to 0.57%, at the hub buffer. Those figures
are not comparable and are not used.

Run 11 had been stopped at -29.9 ps of setup after its ECO. The cause was one net, from slice 0's `scan_out[3]` to
the south pins, which runs from the west channel to the central channel across a slice. The ECO's repair_design
put a BUFx2 beside its driver, since a new net has no parasitics until it is routed, and that buffer then drove
41.5 fF with 607 ps of slew. Each ECO round now gives a net that crosses a slice row its buffer in the nearest
channel, on the extracted slews and at 80% of the limit, before repair_design runs, and BUFx2 and BUFx3 are barred
from repair_design at the top. A further round runs while setup, hold, slew or load miss, up to three.

That ECO, tried on run 11's adjusted database at six threads, met setup (+2.3 ps) and hold (+4.6 ps at FF) after
two rounds, but left the same net at 409 ps of slew against 320 ps. It crosses a slice sideways, between two
channels, which the channel buffers do not cover, and repair_design again put its buffer beside the driver. That
weakness stays in the flow. Run 12's routing has no such net, and its first ECO round left no slew or load miss.

Skew over both levels
---------------------

We read every flop and SRAM clock pin of run 10's flat run at SS, without derates and with them. The pairs that set
the flat skew were those whose clock paths part at the first trunk buffer, whose early and late spread is only
4.7 ps. The registers by the south pins hung there, on a chain of seven RVT delay cells, so the 5% derate counted on
some 500 ps of unshared clock path. Their earliest register sat at 468.1 ps at SS against the slices' latest at
523.0 ps (window registers behind the row clock gates), which flat timing reads as 426.2 ps early and 549.2 ps late.

At FF the top's registers arrived 30 to 40 ps before the slices' registers, although the two were balanced at SS.
The ratio of FF to SS arrival was 0.64 to 0.67 for the slices' low Vt tree and 0.56 to 0.60 for the top's leaves
behind RVT delay chains. The APB clock's stock tree reached the registers by the south pins through leaves that
the wide-leaf split had strung along the spine, at 287 to 308 ps, against 209 to 248 ps for the rest.

The changes, all in the top's clock tree and adjust stages:

- the registers by the south pins branch from the hub, like every other branch, so that all pairs share the trunk
  and hub (the common spread there is 15 ps at SS),
- delay cells are BUFx2 LVT, and the balance adds no RVT cell (the trim below may still swap a buffer to RVT),
- the slice's latency in the balance is derated by the SDC's late 1.05 like every other arrival (168 ps),
- the APB clock is balanced in the same two routed passes,
- a trim then swaps the threshold voltage of clock buffers on the part of the tree that feeds one leaf or tap
  alone (136 swaps), which keeps every footprint and wire.

.. list-table::
   :header-rows: 1

   * - sinks at SS (leaf means, slice pin plus latency)
     - run 10
     - run 12
   * - pixel clock after the second routed pass
     - 490.9 to 539.5 ps
     - 502.0 to 535.5 ps
   * - pixel clock after the trim
     - none
     - 511.0 to 530.0 ps
   * - APB clock after the trim
     - not balanced
     - 291.2 to 308.0 ps

Two faults of the new stage were found on the way. Removing a routed chain cell and its net inside the
incremental global route crashed the router (signal 11 after `Adjust: 61 nets to reroute`), so a cell that an
earlier pass routed is now only resized. And the stage wrote its database again after the trim, which followed
extraction, and extraction drops the router's patches in memory, so the ECO found hundreds of nets broken
(`checkConnectivity break`) and its router crashed. The trim's swaps now go to a list, which flow/top_trim.tcl
applies to the routed database in a session of its own.

Hold from the slices in flat timing
-----------------------------------

The first ECO of run 12 (run 12a) met hold at the top at +5.0 ps at FF, but the flat run read -0.1 ps from slice 7's
`out_data[7]` into `u_gather.data_stage[77]`, 5 ps worse than the slice's view gives it. The ECO now derates the
slices' arcs early by 0.90 instead of 0.95 while it repairs, which asks about 8 ps more hold on that path. The second
ECO of run 12 (run 12b, the one kept) rerouted 998 and 187 nets in two rounds.

We also ran the new ECO script on the slice's routed database (run 6, eight threads). It wrote a database identical
byte for byte to run 6's, since the slice has no channel settings, no barred buffers and no miss after its first
round.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - top sign-off
     - SIGNOFF OPEN, ir open
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS (sign-off)
     - +4.7 ps
     - +2.6 ps
   * - hold slack at FF (sign-off)
     - +2.2 ps
     - +5.0 ps (+4.4 ps at SS)
   * - static drop VDD / VSS (sign-off)
     - 0.90% / 1.83%
     - 0.89% / 1.10%
   * - flat setup at SS
     - -2.7 ps
     - +3.5 ps
   * - flat hold at SS / FF
     - +2.4 / +1.6 ps
     - +4.4 / +5.0 ps
   * - flat insertion delay at SS
     - 549.2 ps
     - 544.3 ps
   * - flat skew, pixel clock, SS / FF
     - 118.3 / 106.0 ps
     - 99.0 / 83.3 ps
   * - flat skew, APB clock, SS / FF
     - 115.7 / 100.6 ps
     - 54.1 / 45.9 ps
   * - skew inside a slice at SS (plan's 30 ps)
     - 57.6 ps
     - 57.8 ps
   * - cells / area (flow)
     - 12,779 / 1,815.5 um2
     - 12,904 / 1,826.7 um2

The pixel clock's flat skew passes with 1.0 ps to spare at SS. The worst pair is now a slice's window register
against slice 7's `u_sample_delay` registers, inside the slices, below the hub. The skew inside a slice is unchanged,
since the slice was not rebuilt, and stays open against the plan's budget.

The whole sign-off of run 12 (`build/signoff/guillemot`, with `--record`, after the slice's own run on the same
GDS, which passed again with its 28 checks) ended::

    SIGNOFF PASS guillemot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks (`make checks`) pass on run 12 but for the skew inside a slice: floorplan and scan
targets, SLVT share (top 3.5%, block 5.7%), the four-state simulation, and the scan shift through all 36 chains
(64 bits each, none wrong).

Pictures: images/top_place.png and images/top_final.png (run 12, written by flow/image.tcl).
