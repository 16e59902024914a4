Slice clock balance
===================

Run 13 rebuilt the slice from its clock tree on, with the RTL, floorplan and placement of run 6, to bring the skew
inside a slice towards the plan's 30 ps, and then the top from its floorplan on the new slice's views. Flat timing
on runs 6 and 12 read 57.8 ps at SS and 36.0 ps at FF inside a slice, and the skew over both levels passed with
1.0 ps to spare.

Cause
-----

Per-pin clock arrivals of run 6's routed slice, alone at SS with its extracted parasitics, showed two things:

- The tree builder clocked the six clock gates from a tree of their own (two buffers from the slice clock pin)
  beside the register tree. A gated and an ungated register therefore shared nothing below the clock pin, so the
  5% derate counted over their whole latency of about 200 ps. The window rows' registers arrived at 208 to 218 ps.
- The ungated register leaves spread from 188 to 213 ps at SS, leaf against leaf; inside a leaf the registers lay
  within about 1 ps of each other (5.6 ps at most).

Changes
-------

- The register tree is built on SLVT buffers (BUFx4, BUFx8 and BUFx12f), which cut the latency at SS from
  182.2 ps to 164.3 ps (sign-off's mean register arrival), and with it the derate's share.
- The gates are taken off their own tree and hung on the register tree. Each is tried on every net of that tree
  with at least an eighth of the registers below it, on the net and behind a buffer of its own, and stays where its
  registers' mean arrival comes nearest the ungated mean in the same trial. The window rows went on the tree's root
  net behind a buffer, the coefficient lanes on its first branching net; on placement estimates the rows came 3.6
  to 6.2 ps after the ungated mean, the lanes 2.6 to 3.7 ps before it.
- A new stage after routing (flow/slice_trim.tcl) swaps clock buffers to slower threshold voltages, from the root
  down, so that the middle of each subtree's arrivals at SS comes nearest the middle of all, in four passes. It
  swapped 99 of 328 clock cells and narrowed the clock pins' arrivals at SS from 159.4 to 185.1 ps (25.7 ps apart)
  to 172.6 to 184.8 ps (12.2 ps apart). It keeps every footprint and wire, so nothing is routed again.

Results
-------

`signoff run signoff/guillemot_slice.toml --record` on run 13 ended::

    SIGNOFF PASS guillemot_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

(28 passed in the run before it, without --record, whose record check compared the figures.)

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 13
   * - setup slack, SS (func)
     - +3.5 ps
     - +9.8 ps
   * - hold slack, FF
     - +10.0 ps
     - +7.4 ps
   * - clock latency, SS (sign-off's mean register arrival)
     - 182.2 ps
     - 164.3 ps
   * - clock skew over the registers (sign-off)
     - 25.5 ps
     - 18.9 ps
   * - port register skew
     - 9.3 ps
     - 5.5 ps
   * - clock slew at the clock pins, TT
     - 33.1 ps
     - 30.4 ps
   * - static IR drop
     - 0.46%
     - 0.51% (3.6 mV)
   * - power from the workload
     - 50.4 mW
     - 50.5 mW
   * - utilization after routing (with the macros)
     - 57.1%
     - 57.0%
   * - skew inside the slice, derated below the shared buffer, slice alone (explore script, not a project check)
     - 59.8 ps at SS
     - 32.3 ps at SS, 30.3 ps at FF

The last row was read by a script outside the project that applies the flat check's pair rule to the slice alone,
driven by the SDC's driving cell; the project's figure is the flat run's (Top sign-off).

What limits it
--------------

- At SS the latest registers are the line banks' address and enable registers on one leaf (181.7 to 184.8 ps),
  whose whole path is already on SLVT, so the trim cannot bring them earlier; the earliest leaves (172.6 ps) are
  already slowed as far as a swap goes without overshooting the target.
- At FF the registers spread over 19.5 ps, more than at SS, because the trim balances at SS and the slower threshold
  voltages that it uses do not scale alike between the corners. A trim that weighed both corners alike, tried on the
  same routed slice, ended within 0.1 ps of this one (11.9 ps at SS, 19.6 ps at FF) and was not kept.
- The derate below the tree's first branching is about 20 ps of the figure on its own, so the clock pins must come
  within about 10 ps of each other at both corners to meet 30 ps.

Top on the new slice
--------------------

The new views changed the slice's timing, so `make` rebuilt the top from its floorplan (8 threads), with the flow of
run 12 otherwise. The slice's registers now sit about 18 ps earlier after its clock pin, and the top's clock balance
after routing ended with its sinks from 553.8 to 566.6 ps at SS, 12.8 ps apart (run 12: 511.0 to 530.0 ps).

Its first ECO (run 13a) ended at -90.4 ps of setup at `scan_out[3]`. The path from slice 0's scan output runs down
the west channel and round slice 5 to the central channel, and the ECO's repair_design had put a BUFx4f beside the
driver, which left 135 um of M2 in the south margin (8.1 kOhm, 40 fF): 527 ps of slew at the far buffer. This is
the sideways crossing listed as a weakness after run 11. Each ECO round now finds every two-pin net whose wire adds
more than 250 ps of slew on extracted parasitics and inserts a BUFx12f at the point of its routed wire halfway
between driver and load, ahead of repair_design. Those points lie on the route, so outside the slices and beside
rows.

With that step on nets between cells (run 13b) the ECO buffered five nets and ended after two rounds at +7.6 ps of
setup and +4.1 ps of hold at FF, and sign-off passed (29 checks, setup +6.9 ps, hold +4.1 ps). Flat timing then
read -18.6 ps of setup in function mode from `scan_in[5]` into slice 1's first scan flop: a BUFx5 drove 150 um of
the west channel up to the slice's `scan_in[1]` pin, which the top's own timing, on the slice's view, passed. The
step therefore counts a slice pin as a load too (run 13c, the one kept): it buffered 19 nets in the first round and
2 in the second.

Results of the top (run 13c, `signoff run signoff/guillemot.toml -j 11 --record`, after the slice's own run on the
same GDS)::

    SIGNOFF PASS guillemot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - runs 6 and 12
     - run 13
   * - top setup at SS / hold at FF (sign-off)
     - +2.6 / +5.0 ps
     - +7.1 / +4.8 ps
   * - top static drop VDD / VSS (sign-off)
     - 0.89% / 1.10%
     - 0.90% / 1.10%
   * - block power from the workload (sign-off)
     - 407.6 mW
     - 408.6 mW
   * - flat setup at SS
     - +3.5 ps
     - -1.7 ps
   * - flat hold at SS / FF
     - +4.4 / +5.0 ps
     - +8.7 / +4.8 ps
   * - flat insertion delay at SS
     - 544.3 ps
     - 578.8 ps
   * - flat skew, pixel clock, SS / FF
     - 99.0 / 83.3 ps
     - 85.0 / 74.3 ps
   * - flat skew, APB clock, SS / FF
     - 54.1 / 45.9 ps
     - 50.8 / 57.3 ps
   * - skew inside a slice, function mode, SS / FF (plan's 30 ps)
     - 57.8 / 36.0 ps
     - 32.3 / 30.3 ps
   * - skew inside a slice, shift mode, SS / FF
     - 42.9 ps at SS
     - 28.6 / 25.8 ps
   * - cells / area, top (flow)
     - 12,904 / 1,826.7 um2
     - 12,971 / 1,833.8 um2

The flat setup miss is one input path, from `src_sof` to `u_source.next_kept`. The flat run counts the 400 ps input
budget from the mean clock arrival over every clock pin of both levels, a slice register at 571.1 ps at SS, while
the top's sign-off counts it from the mean over the top's own registers, 561.9 ps, and passes that path at +7.6 ps.
It stays listed (signoff/pending). The pixel clock's flat skew now has 15.0 ps to spare at SS, the insertion delay
16.2 ps.

The project's own checks (`make -k checks`) on run 13: floorplan and scan targets, SLVT share (slice 6.6%, top
3.7%, block 6.5%), the four-state simulation and the scan shift through all 36 chains (64 bits each, none wrong)
pass; flat timing fails on the two items above.

Pictures: images/slice_place.png, images/slice_final.png, images/top_place.png and images/top_final.png (run 13,
written by flow/image.tcl).

Third attempt: a trunk and shallow branches
-------------------------------------------

Run 14 tried a tree of another kind on run 13's placement, to go at both causes above: most of the latency on a
shared, driven trunk into the middle of the register area, and one or two buffer levels below the first branching.
The builder's leaf buffers (156 clusters of up to 20 registers) were kept and everything above them replaced by a
trunk from the clock pin to the middle of the leaves and branch buffers at the middle of equal shares of the leaves,
found by halving the leaf set by count across its longer side. It was judged at the clock tree stage on placement
estimates, with the slice alone driven by the SDC's driving cell and the flat check's pair rule, against run 13's
own clock-tree database read the same way. Neither version gained, so neither was routed, and the slice of run 13
stays.

.. list-table::
   :header-rows: 1

   * - tree, clock tree stage, placement estimates
     - clock pins at SS
     - skew at SS
     - clock pins at FF
     - skew at FF
   * - run 13 (builder's tree from a root buffer at the middle, four levels)
     - 181.2 to 202.4 ps
     - 35.0 ps
     - 109.3 to 128.6 ps
     - 29.2 ps
   * - 14a: three trunk buffers, eight branches
     - 174.7 to 223.4 ps
     - 70.6 ps
     - 112.4 to 158.1 ps
     - 59.9 ps
   * - 14b: two trunk buffers ending in a BUFx24, four quadrant and sixteen branch buffers
     - 158.6 to 210.8 ps
     - 66.8 ps
     - 105.2 to 147.6 ps
     - 53.2 ps

What the arrivals showed (14b, SS):

- Below the ungated root the registers of three quadrants and the coefficient lanes lay within 158.6 to 170.4 ps,
  11.8 ps apart, against 21.2 ps for run 13's whole tree. The root buffer's output came at 64.2 ps, so these
  registers lay 94 to 106 ps below the first branching, against about 134 ps on run 13's routed tree.
- A clock gate stage costs about 45 ps at SS (ICGx1 and the buffer that the builder puts below it), so the window
  rows' registers, hung on the same root net, came 25 to 30 ps after the ungated mean (191.3 to 196.8 ps). Hung a
  trunk buffer higher (14a) they came within 12 ps, but then a gated and an ungated register part near the clock pin
  and the derate counts over almost their whole latency again. The gate cannot drive the leaves itself: with the
  coefficient lanes' four leaves on the ICGx1 directly, their registers came 85 to 89 ps late.
- The north quadrant spans the three gaps between the line banks and carries the six SRAM leaf buffers, and spread
  from 175.0 to 210.8 ps on its own.

The balance against both corners together was tried as part of the attempt: the trim weighed the larger of the SS and
FF distances from each corner's target. Its per-corner arrivals, read from the path iterator in the trim's own session
after each swap, disagreed with a fresh session on the trimmed database (147.9 to 159.3 ps in the session, 190.5 to
265.1 ps fresh), so it was not used, and the committed trim stays as it is.

After three attempts the skew inside a slice stays listed (signoff/pending) at run 13's figure, 32.3 ps at SS and
30.3 ps at FF in function mode. What limits it is the depth of the clock gates' branch against the ungated tree: a
shallow ungated tree cuts the derate but leaves the gated window rows late, and a tree deep enough for the gates keeps
about 20 ps of derate below the first branching.

Fourth attempt: a clock ECO on the released slice
--------------------------------------------------

The fourth attempt changes only the clock tree of release 1.0's routed slice (the slice of run 13), with every other
cell and wire as released, and is judged with the flat check's pair rule on the slice alone. The rule is applied by
`scripts/slice_skew.tcl`, one session a mode and corner, reading a written database and its extracted parasitics with
the slice's own constraints. On release 1.0's slice it reads what the flat run of release 1.1 read inside each slice:
32.27 ps at SS and 30.30 ps at FF in function mode, 28.61 and 25.76 ps in shift mode.

Pairs that set the figure
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst pair of each corner in function mode, release 1.0's slice alone, with the same figures and shared buffers
as in the flat run of release 1.1, where every slice reads 32.2 to 32.3 ps at SS and 30.3 ps at FF. The delay below the shared
buffer is the pin's derated arrival less the buffer output's, undone by the 1.05 and 0.95 derates.

.. list-table::
   :header-rows: 1

   * - corner
     - shared buffer
     - late pin, leaf
     - early pin, leaf
     - below the shared buffer, late / early
     - arrival difference, derate
   * - SS, 32.27 ps
     - `clkbuf_regs_0_clk_pix` (the root buffer)
     - window row 0 `word_q[38]`, 183.35 ps; leaf BUFx12f SLVT behind the row's gate buffer, gate and trunk, 15 loads,
       3.2 fF of wire, 10.0 to 12.5 fF in all
     - coefficient lane 2 `lane_q[30]`, 145.08 ps; leaf BUFx12f LVT behind the lane's gate and a BUFx12f LVT trunk
       buffer, 10 loads, 3.5 fF of wire, 6.9 to 8.2 fF in all
     - 130.7 / 110.5 ps
     - 20.2 ps, 12.1 ps
   * - FF, 30.30 ps
     - `clkbuf_0_clk_pix_regs` (first branching of the register tree)
     - line banks' `pointer_q[1]`, 120.86 ps; `clkbuf_leaf_38` BUFx8 SLVT, 20 loads, 5.5 fF of wire, 12.3 to 14.8 fF
     - coefficient lane 2 `lane_q[30]`, 85.56 ps (as above)
     - 76.9 / 53.1 ps
     - 23.8 ps, 6.5 ps

At FF the coefficient lanes are the earliest group (85.6 to 87.2 ps against 88.9 ps for the next), since their
gates (ICGx1 RVT) and the trim's LVT and RVT buffers on their trunks speed up more from SS to FF than the SLVT tree.
`clkbuf_leaf_38` also launches the slice's worst hold path, bank 1's enable register into its SRAM's `ce_in` (+7.42
ps at FF), whose clock comes from an SRAM clock buffer on the same parent. Any other size of that leaf cut the hold
slack to between 0.4 and 4.7 ps, so the latest pin at both corners cannot be brought in by its own leaf.

Method
~~~~~~

`flow/slice_balance.tcl` loads SS and FF in one session and reads each arrival from the path of its own corner, which
the path's tag names; its start figures equal those of the fresh sessions (32.27 and 30.30 ps), where the trim of the
third attempt had read arrivals that a fresh session did not confirm. Each step tries the other drive strengths of the buffers and gates below the
worst pairs and below the pins with the largest excess, on their own threshold voltage or on SLVT, and keeps the
moves that lower the excess over the target (the pair figure over the target, summed over every pin and branching
point at both corners), provided the slice's own setup stays within 2 ps and hold within 0.5 ps of release 1.0's and
the clock slew at SS stays under 55 ps. A move that breaks hold is tried once more together with the buffer that
clocks the failing capture. A port register more than 1.5 ps from its clock arrival in release 1.0 weighs 2,000 ps
of excess for each ps over (10,000 in a second run of 20d; 20a held the 1.5 ps as a bound). Resized buffers are
legalized into the room that the fill left (`flow/slice_clock_eco.tcl`), and their nets are routed with every other
wire held (`flow/eco_route.tcl`), then measured in a fresh session.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - read in
     - SS
     - FF
     - port registers against release 1.0
   * - release 1.0
     - none
     - `scripts/slice_skew.tcl`, release 1.0's database
     - 32.27 ps
     - 30.30 ps
     - reference
   * - 20a
     - 35 buffer sizes on the released wires (balance from the released database)
     - the balance's session; a fresh session per corner on the released database with the same sizes swapped in
     - 30.12 ps (both)
     - 29.44 ps (both)
     - 0.97 ps on 29 registers only (see below)
   * - 20b
     - 20a's first 28 sizes, legalized and routed with every other wire held
     - router report
     - not measured
     - not measured
     - not measured
   * - 20c
     - window rows' clock gates moved to the register tree's first branching net, their three buffers removed;
       routed with every other wire held
     - `scripts/slice_skew.tcl`, 20c's routed database
     - 41.62 ps
     - 31.62 ps
     - 7.37 ps at SS, 5.99 ps at FF
   * - 20d
     - 24 sizes on 20c
     - the balance's session
     - 31.67 ps
     - 28.45 ps
     - 6.29 ps
   * - 20e
     - 45 size changes on 44 clock buffers and gates on the released wires, with every port register held (balance
       from the released database): 33 leaves from BUFx12f to BUFx16f SLVT, most of them the window rows', the
       three row trunks to BUFx10 and lanes 0 and 1's to BUFx8, lanes 0 and 1's gates from ICGx1 to ICGx3, lane 2's
       trunk to BUFx24 and its leaf to BUFx16f
     - the balance's session
     - 30.16 ps
     - 28.43 ps
     - 0.97 ps
   * - 20f
     - 20e, legalized (22 buffers moved, at most 3 um) and routed with every other wire held, in two rounds
     - `scripts/slice_skew.tcl`, 20f's routed database
     - 35.13 ps (33.42 ps in shift mode)
     - 25.28 ps (23.74 ps in shift mode)
     - 8.13 ps at SS, 7.60 ps at FF

Notes on the trials:

- 20a stopped at 30.1 ps at SS after it had taken most window row leaves to a BUFx16f; the move that would have
  gone further at both corners is `clkbuf_leaf_38` (see above), refused for hold each time. Its port register list
  held 29 of the 161 registers, because bus registers were looked up under the database's escaped names; the balance
  was corrected before 20e and its port figure does not count.
- 20b routed 33 nets of the first 28 sizes. With the tree's double spacing on the trunks, the router left 32
  violations on them among the held wires, 7 of them shorts, after three iterations; at the LEF's spacing (the trunks
  keep their width), 8 after six iterations, 2 of them shorts against held signal nets. The ECO route therefore now
  routes a held net that a new wire cannot be parted from in a further round, which 20f used for 3 signal nets.
- 20c moved the three window row gates from behind their buffers on the root net to the register tree's first
  branching net, so that a window and an ungated register share one buffer more. The two trunks routed without a
  violation of their own, but the first branching net now carries three more gates across 30 um to the rows: the
  rows came 17 ps later at SS and every port register 5.6 to 7.4 ps later. In 20d no size of the root buffers
  brought the port registers back, since the clock port's driving cell in the slice's constraints sees every
  femtofarad that a larger root buffer adds, and the trial was stopped at 6.3 ps.
- 20c was routed without an estimate, since the moved trunk has no parasitics before it is routed. 20f was routed
  although 20e's estimate missed 30 ps at SS by 0.16 ps, to see how far routing moves the figure, and not as a
  candidate for release.
- 20f's routed result departs from 20e's estimate on the released wires by 5 ps at SS, and its port registers by up
  to 8 ps: a resized buffer's input pin moves, so its parent trunk is routed again, and 14 trunks were routed anew
  without their double spacing. Its own slack fell to +5.5 ps of setup and +2.0 ps of hold at FF. No threshold
  voltage pass was run on it, since such a pass cannot move the port registers by 8 ps.

Result
~~~~~~

No trial met 30 ps at both corners with the port registers kept within 2 ps of release 1.0, so no release 1.2 is
made, and the slice of release 1.0 stays. The best figures that meet the port rule are 20e's estimate on the
released wires, 30.16 ps at SS and 28.43 ps at FF, which routing did not keep. The slice-alone check is
`make check-slice-skew` (`SKEW_STAGE` names the database of the trial's slice folder), and `make
check-slice-skew-fault` shows it failing at a 1 ps limit and on a port register moved by 5 ps. `make -j2
clock-eco-layout` rebuilt 20c and 20f in `build/clock_eco` in 40 minutes, with the same balance changes and routed
DEF files, byte for byte, as the trials themselves.

What still limits it:

- The latest registers at both corners, the line banks' enable and pointer registers, share one leaf with the
  slice's worst hold path into an SRAM whose clock buffer hangs on the same parent, so that leaf can move only
  together with the SRAM clock, and no size of the SRAM clock buffer followed it.
- The window rows share only the root buffer with the register tree, so about 12 ps of the SS figure is derate
  below it; hanging them deeper adds load on the trunk that every port register sees.
- Any size change moves a buffer's input pin and so reroutes its parent trunk among held wires, which shifted the
  arrivals by more than the whole gap. A fifth attempt would keep each resized buffer's input pin in place, or
  clone leaves beside their registers on nets of their own, and balance on routed wires.
