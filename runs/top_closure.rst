Top closure: grid over the slices, clock balance after routing
==============================================================

Run 8's top sign-off left three items open (Top rebuild at RTL freeze): static drop, port register skew and slew.
Its flat timing run missed the 100 ps skew over both levels at SS (136.9 ps). Run 10 rebuilds the top from the power
grid on, on the same slice (run 6), with four changes to the flow.

Static drop over the slices
---------------------------

Sign-off's drop analysis draws each slice's current at the middle of each of its 25 M6 straps, one node a strap on the
slice's vertical centre line (read from the solver's netlist, `write_pg_spice`). The top's M7 straps stood at a
10.8 um pitch, so that centre line fell up to 5 um of M6 from the nearest pair. The drop per slice followed that
distance, from 0.79% (slice 7) to 1.90% (slice 4)::

    u_slice_4  VDD  M1  367.2000  225.5370  0.686683

The M7 pitch is now a fifteenth of the 144.72 um column pitch (9.648 um), with a VDD and VSS pair centred on each
slice. We ran the same analysis, with the same layer and via resistances and M9 sources, on the floorplan with each
grid and only the slices drawing current:

.. list-table::
   :header-rows: 1

   * - M7 straps
     - VDD
     - VSS
   * - 10.8 um pitch (run 8)
     - 1.90%
     - 1.72%
   * - 9.648 um, pairs on the slice centres
     - 0.90%
     - 1.10%
   * - 12.06 um, pairs on the slice centres
     - 0.96%
     - 1.15%
   * - 8.04 um, pairs on the slice centres
     - 0.85%
     - 1.04%

Sign-off of run 10 passes VDD. VSS still fails at 1.83%, and the cause is a different one: the worst node is the
bottom rail of the spine at y = 139.32 um, in both run 8 (1.76%) and run 10::

    fail drop/VSS: 1.8291 % (at most 1.5), 12.8 mV at hold4713 (95.985, 139.32)

The core grid's M5 straps in the spine stop at y = 139.84 um (VSS) and 139.57 um (VDD), where pdngen cuts them at
the slices' 1.08 um grid halo, so the VSS rail on the spine's first row boundary has no via to M5 and carries its
cells' current along 18 nm of M1 and M2. With no halo on the slice grid, the same grid step puts the VSS straps at
139.30 to 158.34 um, over that rail, and the drop of the slices stays at 0.89% and 1.10% in the analysis above. Run 11
tried that change and was not kept (below).

Channel buffers
---------------

The three slew misses of run 8 were on nets from the spine to registers in the south margin, across a slice that
only M7 may cross, where repair could place no buffer. The new stage after routing (`top_adjust.tcl`) reads the
extracted routing and gives every net whose slew is over 85% of the limit a buffer in the nearest channel, halfway
up the slice row, for its loads beyond the row, and sizes up a weak buffer that drives a long net elsewhere. In run
10 it placed 39 channel buffers and resized 125 drivers. Sign-off's electrical check passes at every corner.

Clock balance after routing
---------------------------

The top's tree is balanced at the clock tree stage on placement estimates. Extracted, run 8's slice clock pins
differed by 15 ps between taps, and the top's registers spread from 436 to 508 ps at SS against the slices' 424 to
471 ps (flat run, late arrivals with derates). The adjust stage now balances the pixel tree again on extracted
parasitics, from the root down, in two routed passes (plan, section Clocks and resets). The routed result moved 10
to 25 ps a chain away from what the in-place estimate had predicted, which the second pass only partly took back:

.. list-table::
   :header-rows: 1

   * - step
     - sinks at SS (leaf means, slice pin plus 160 ps)
   * - route (run 10)
     - 430.9 to 502.5 ps
   * - first pass, routed
     - 495.5 to 536.5 ps
   * - second pass, routed (89 delay cells in all)
     - 490.9 to 539.5 ps

The spread that remains is mostly the south register branch, whose leaves lie in the thin south margin and the
central channel (490.9 to 539.5 ps), while the eight slice pins came within 9.4 ps of each other.

Port register skew passes at every corner, since the source registers no longer sit late. The balance matched the
leaves at SS only. The delay cells are weak buffers, and at FF two leaves that agreed at SS stood 56 ps apart, which
broke hold on two scatter registers by 9.3 ps (sign-off of the first ECO of run 10)::

    fail hold/func/FF: -0.009266 ns (at least 0), u_scatter.fill_data[3]$_DFF_P_/QN to u_scatter.fill_data[63]$_DFF_P_/D

The ECO therefore runs a second round where the extracted result of the first still misses. The same sign-off found
one APB clock pin at 76.8 ps at TT against 60 ps, on a leaf that the wide-leaf split had put 74 um from its only
register, midway to a balancing load of the tree builder. The ECO moves such a leaf buffer to its registers.

ECO routing
-----------

The first ECO's detailed route stopped at a pin without access point on a net that it had not touched::

    [ERROR DRT-1231] Pin u_config.src_width\[11\]$_SDFF_PN0_/SE does not have access point

The flow now catches that error, removes the wires of that cell's nets and routes again. The second attempt
completed with no violation.

Result
------

The ECO's first round left hold at -28.3 ps at FF on the extracted routing, and the second round (105 nets
rerouted) ended at +2.2 ps. One APB leaf buffer was moved, 74.1 um, to its register. Sign-off of run 10 (whole
run, `build/signoff_try/top_s7`) ended::

    SIGNOFF FAIL guillemot (not signed off): 27 passed; failed: clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults

The two failures are the pending rows of run 8 for clocks and electrical, which now find nothing to fail under and
were removed from signoff/pending. Every item of both checks passes, so the only open item is the VSS drop.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 8
     - run 10
   * - setup slack at SS
     - +0.5 ps
     - +4.7 ps
   * - hold slack at FF
     - +3.0 ps
     - +2.2 ps
   * - static drop VDD / VSS
     - 1.90% / 1.76%
     - 0.90% / 1.83%
   * - port register skew at SS (pixel clock)
     - 44.75 ps, 6 registers over
     - within 44.45 ps
   * - pins over the slew limit at SS
     - 3
     - 0
   * - worst clock pin slew at TT
     - 55.7 ps
     - 52.0 ps
   * - DRC beyond the stock markers
     - 0
     - 0
   * - power, workload
     - 407.5 mW
     - 407.6 mW

Flat timing on run 10 and the slice of run 6 (`make check-flat-timing`):

.. list-table::
   :header-rows: 1

   * - figure (flat, both levels)
     - runs 6 and 8
     - runs 6 and 10
   * - setup at SS
     - +3.5 ps
     - -2.7 ps (`src_eol` to `u_source.fill_line[2]`)
   * - hold at SS / FF
     - -6.7 / -1.4 ps
     - +2.4 / +1.6 ps
   * - insertion, pixel clock, SS
     - 507.7 ps
     - 549.2 ps
   * - skew, pixel clock, SS / FF
     - 136.9 / 92.9 ps
     - 118.3 / 106.0 ps
   * - skew, APB clock, SS / FF
     - 89.5 / 80.6 ps
     - 115.7 / 100.6 ps
   * - skew inside a slice, SS
     - 57.6 ps
     - 57.6 ps
   * - bank-to-window paths, all eight slices
     - met
     - met

The setup miss is flat only: the port delays count from the mean clock arrival, which in the flat run includes the
slices' registers, and the source registers' leaf (the south branch, at 490.9 ps) is the earliest in the tree. The
pixel clock's skew is set by the same early leaf against the latest slice registers (window registers behind their
clock gates), and at FF by the delay chains, which speed up more than the trunk between SS and FF. The APB tree was
rebuilt with the rest of the top and is not balanced after routing. All of these stay listed in signoff/pending.

The other own checks were run on run 10's final databases and pass: the floorplan and scan targets of the top
(outline 2.0000, widest channel 11.664 um, four top chains of 599 to 607 flops, 32 slice chains linked), the SLVT
share (top 2.5%, block 5.7%), the four-state simulation, and the scan shift through all 36 chains (64 bits each,
none wrong).

Run 11: slice grid without halo
-------------------------------

Run 11 is run 10's flow with no halo on the slice grid, rebuilt from the grid on in a separate build folder. The
clock balance ended at 494.3 to 535.5 ps after its second pass. The ECO's first round rerouted 874 nets (450 in run
10), stopped once at a pin without access point (`u_gather.data_stage[43]` SI) and ended at -111.4 ps of setup; the
second round reached -29.9 ps (TNS -38.8 ps) and +5.3 ps of hold at FF::

    eco_round_2    cells  12918  ...  WNS   -29.9 ps  TNS     -38.8 ps  WHS slow    5.5 ps  ...  WHS fast    5.3 ps

The two misses, read on run 11's extracted ECO result, are `u_slice_0` to `scan_out[3]` (-29.9 ps, against the
200 ps function-mode budget of a scan port whose chain crosses the block without a register) and the pixel reset
into the derived clock gate (-8.9 ps). A setup miss of that size is beyond the ECO's Vt swaps and sizing, so run 11
was stopped before sign-off, and its drop on VSS was not measured then. Its layout read 0.31% on VDD and 0.47% on
VSS later (`signoff run --only ir`), and run 12 takes the change (Top sign-off).

With the two stale rows removed from signoff/pending, a second whole sign-off of run 10 with `--record` (which wrote
the top's row of runs/signoff.csv, `build/signoff_try/top_s8`) ended::

    SIGNOFF OPEN guillemot (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
