Top rebuild at RTL freeze
=========================

The top was rebuilt from synthesis on the slice of run 6 (Slice rebuild at RTL freeze), with the fixes that the first
top sign-off asked for (First top route):

- The source logic is held by a placement region to the west end of the spine. Placed, `src_valid` to
  `u_source.fill_line` went from -57 ps (sign-off of the trial top) to +79 ps.
- The flow gives the asynchronous resets the hold check of shift mode, so that repair pads the path into the
  synchronizers' set pins. The shift-mode removal miss of -106 ps became +11.4 ps at FF in the flow.
- Clock leaves wider than 40 um are cut into parts, each with its own buffer. The builder had put up to 145 um
  on one leaf.
- The pixel scan ports get 200 ps in function mode. At 400 ps `scan_out[0]`, which crosses the block from a north
  slice to the south pins without a register, missed by 20 ps at placement.

Congestion in the spine
-----------------------

Two attempts on the 576.72 x 288.36 um outline did not route. The first, with a hold margin of 15 ps, inserted 1,861
hold buffers at the clock tree. Its global route needed all 50 extra iterations, took 11 minutes, and left 35% more
wire (319,626 um against 236,910 in the trial of the previous layout), with the trunk detoured::

    clkbuf_hub_west/Y (BUFx16f_ASAP7_75t_L)        48.1  170.6
    clkbuf_branch_west/Y (BUFx16f_ASAP7_75t_L)    920.1 1090.7

The second, with the margin back at 5 ps (796 hold buffers), was no better: WNS -2,994 ps and hold -955 ps at global
route. A short global route with two iterations left 9,700 overflowing gcells, most of them at x = 240 to 290 um over
the middle of the south row, and 343 of the 400 nets that appear most often in them run inside the spine. The spine
was 14.0 um high, and its middle, which holds the register file, the configuration copy and the sequencer, was 40 to
55% full.

The outline is twice as wide as high, so the side margins set the spine's height. They went from 4.75 um to 11.23 um,
which gives 589.68 x 294.84 um and a 20.5 um spine (plan, section Floorplan). The next global route took 4 extra
iterations and ended without overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - worst hold SS / FF (ps)
   * - detailed placement
     - 10,837
     - +33.1
     - (before the tree)
   * - clock tree
     - 12,335
     - -4.9
     - +5.4 / +4.0
   * - global route, repaired
     - 12,436
     - -73.1
     - +5.6 / +5.0
   * - detailed route, extracted
     - 12,436
     - -34.8
     - -8.9 / -13.4
   * - ECO, final
     - 12,703
     - -26.5
     - +9.2 / -13.3

Every setup miss in the flow's figures above ends at an APB register's scan enable, a path that the flow times
through the clock crossing's one-period bound and that sign-off never sees, because it holds `scan_en` constant in
both modes. The worst pixel-domain path after routing had +11.5 ps. The hold figure at FF includes the 15 ps that the
flow asks early at the source inputs, because its one reference register for both corners lay 15 ps from the fast
corner's own mean, which sign-off counts from.

First sign-off of this layout
-----------------------------

A whole `signoff run signoff/guillemot.toml` on the first layout of the 589.68 um outline passed the bench, coverage,
mutants, equivalence, gate simulation, LVS, routing, placement, the grid, parasitics, corners and the constraint
checks. It failed:

- slack: setup -35.3 ps at SS from `src_sof` into `u_source.column_count[0]`, through six hold buffers, and hold
  -3.1 ps at FF on seven scan paths in the scatter.
- clocks: the source registers arrive 63 ps after the mean of the port registers (limit 44.45 ps, 5% of the
  period), and one `clk_apb` leaf ran from the south margin to the spine with 175 ps of slew at TT.
- ir: 2.68% on VDD and 2.76% on VSS against the top's 1.5%. The drop analysis draws each slice's 50 mW near its
  middle, and the M8 runs from the nearest M9 strap to there carried most of it.
- electrical: 19 pins over the 320 ps slew limit, on nets between the south pins and the spine.
- structure and crossings, which had no entries yet for the APB byte-address bits and the clock crossings.

Flat timing on the same layout met the bank-to-window paths in all eight slices and the insertion delay (538.4 ps at
SS), but read 162.6 ps of skew over both levels, with the top's registers between 409 and 538 ps at SS.

The late source registers caused both the port skew and the setup miss: the hold repair padded their inputs against
the late capture clock, and the padding then cost setup at SS. The clock tree therefore balances every leaf, not
only each branch's mean: the taps are delayed to the latest slice clock pin, each branch root until its latest leaf
reaches the target, and then every early leaf on its own. The `clk_apb` leaf is cut by height as well as width, M8
and M9 stand at half their former pitch, and the ECO repairs slew with a 20% margin.

Run 8
-----

With those changes the clock tree needed 12 hold buffers where the first layout took 796, and the flow's final
figures were WNS +5.0 ps, hold +7.2 ps at SS and +3.0 ps at FF. Sign-off ended::

    SIGNOFF FAIL guillemot (not signed off): 25 passed; failed: slack; open: ir, clocks, electrical, record

Slack failed only because the pending row still expected a miss: every slack item passed, with setup +0.5 ps at SS
and hold +3.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - item
     - first layout
     - run 8
   * - setup, SS
     - -35.3 ps
     - +0.5 ps
   * - hold, FF
     - -3.1 ps
     - +3.0 ps
   * - port register spread about the mean, SS
     - 63 ps
     - 44.75 ps (limit 44.45)
   * - clock-pin slew, TT
     - 175.5 ps
     - 55.7 ps (limit 60)
   * - pins over the slew limit, SS
     - 19
     - 3
   * - static drop, VDD and VSS
     - 2.68%, 2.76%
     - 1.90%, 1.76% (limit 1.5%)
   * - DRC beyond the stock markers
     - 0
     - 0

The remaining slew misses are on nets between registers that the placer put in the south margin beside the APB pins
and their logic in the spine, 140 um away across a slice that only M7 may cross.

The layout was rebuilt from run 8's scripts at commit 336cb02, with the same flow figures, and a whole sign-off run
with `--record` (which wrote the top's row of runs/signoff.csv) ended::

    SIGNOFF OPEN guillemot (not signed off): 26 passed; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing on that layout and the slice of run 6 (`make check-flat-timing`) gave, at SS: setup +3.5 ps, hold
-6.7 ps into `u_gather.data_stage[17]` from a slice output, insertion 507.7 ps, skew 136.9 ps below the trunk's first
buffer (143.0 ps without the common spread), and 57.6 ps inside each slice below its tap. At FF the skew is 92.9 ps,
hold -1.4 ps, and 36.0 ps inside a slice. Every bank-to-window path meets in all eight slices. About 55 ps of the SS
skew is the 5% early and late derate on some 500 ps of clock path that two sinks do not share.

Run 9, not kept
---------------

Two ECO changes were tried on run 8's routed database: early delays through the slices derated to 0.90 for hold
repair (flat timing read hold into the gather registers 6.7 ps worse than the top's own run), and the strongest clock
buffer on the leaf of each port register 30 ps or more after the mean (3 leaves). A second ECO round on the first
one's extracted routes fixed the three slew pins but rerouted 96 nets, made a new one and lost 42 ps of setup. With
one round, sign-off found three clock nets partly routed after the leaf swaps, the port register spread at 49.5 ps
and setup -1.1 ps. The ECO went back to run 8's script, and make rebuilds run 8's layout from it.

A denser M7 (5.4 um) for the drop was started on a copy of the build and stopped before routing, because it could not
be routed, repaired and signed off in the time left.

Pictures: images/top_place.png and images/top_final.png (run 8, written by flow/image.tcl), and images/slice_final.png
(run 6).
