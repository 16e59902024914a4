Spare cells
===========

Release 1.3 adds spare groups to both levels, so that a fix found after the base layers are made can be made in
metal alone. The groups are an ECO on the released routed databases, release 1.0's slice and release 1.1's top with
release 1.3's slice in all eight places. Only spares, their tie cells and tie nets are added. No released cell
moves or changes, and no released net is rerouted. Fill comes out only where a spare stands. `rtl/` and `tb/` are
unchanged, and the skew inside a slice stays listed as before.

Mix
---

Each level has one logic group. The top also has a repeater group, for the places where its own cells are only
buffers and inverters. The mix is taken from the cells that the function uses most and from the 258 cells of
release 1.1's fix (49 flops, then AO21, OR2, NOR2, AOI21, BUFx2, OAI21, NAND2, AND3 and INV).

.. list-table::
   :header-rows: 1

   * - cell
     - slice group
     - top logic group
     - top repeater group
     - reason
   * - DFFHQNx1
     - 2
     - 1
     -
     - the flop that synthesis maps every register to, and the top's synchronizers' kind
   * - INVx1, INVx2
     - 3, 1
     - 1, 0
     - 0, 1
     - the most used gate after buffers and flops; x2 for a long wire in a channel
   * - BUFx2, BUFx4f
     - 2, 1
     - 1, 0
     - 0, 1
     - the most used cell at both levels; x4f for the repeaters between the slices
   * - NAND2x1, NOR2x1
     - 2, 2
     - 1, 1
     - 1, 1
     - any small function, with inverters
   * - AND2x2, OR2x2
     - 1, 1
     - 0, 1
     -
     - OR2 is the second most used cell of release 1.1's fix
   * - AOI21x1, OAI21x1
     - 1, 1
     - 1, 1
     -
     - release 1.1's fix used 34 of them
   * - AOI22x1, OAI22x1
     - 1, 1
     -
     -
     - a 2:1 multiplexer with an inverted select, the slice's window and filter selects
   * - AO21x1, OA21x2
     - 1, 1
     - 1, 0
     -
     - AO21 is the most used gate of release 1.1's fix and among the slice's five most used
   * - XOR2x2, XNOR2x2
     - 1, 1
     - 1, 0
     -
     - counters and compares; XNOR2 is the slice's fourth most used cell
   * - MAJx2
     - 1
     -
     -
     - the carry of the slice's adders, its sixth most used cell
   * - spares, tie cells
     - 24, 6
     - 10, 3
     - 4, 1
     -

Drive strengths are the design's own: x1 for the gates that it uses at x1, x2 where it has no x1 (AND2, OR2, OA21,
XOR2, XNOR2, MAJ). Every spare is LVT. A metal-only fix cannot change a cell's threshold voltage, and a spare
reaches the logic that it joins over a longer wire than a cell placed by the flow, so the spares take the faster of
the two flavours that the function mostly uses. LVT is also the flops' own flavour, and it adds nothing to the SLVT
share.

The spare flop is DFFHQNx1 rather than the scan flop SDFHx1, for two reasons. A spare flop is off the scan chains in
any case (its clock and data are tied), so a scan multiplexer would be one more input to tie and nothing to use.
And SDFHx1 has four M2 shapes across its width, which short the released M2 wires above any site the ECO can use: in
the first trial of the ECO (trial 24a below), 39 of the router's 100 shorts were between released M2 wires and the
spare SDFHx1 cells, and no site near the top's spine was free of released M2 over all four shapes. DFFHQNx1 has its
M2 shapes on one track.

Grid and count
--------------

`flow/spares.tcl` finds the standard-cell area by query. The rows, which the floorplan cut around every macro and its
halo, are joined into rectangles of rows with the same span: 5 in the slice and 12 at the top (the spine, the two
edge strips, the channels between the slices and the side strips). Each rectangle is cut into nx by ny equal parts,
and a part's centre is a grid point. A cell in a part lies at most half the part's width plus half its height from
its point (Manhattan), and nx and ny are the fewest parts that hold this to 26 um. The 4 um left to the 30 um bound
is for the spread of a group around its point. A part with no function cell gets no group, so at the top the groups
stand where the top's own logic is, and a point is left out where every cell of its part is within 26 um of another
point. Each function cell then belongs to its nearest point, and a point whose cells are all buffers and inverters
gets the top's repeater group.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spares
     - tie cells
     - function cells
     - spares of function cells
     - worst reach (flow, `make check-spares`)
   * - slice
     - 17 logic
     - 408
     - 102
     - 30,646
     - 1.33%
     - 26.2 um at `hold8537`
   * - top
     - 17 logic, 18 repeater
     - 242
     - 69
     - 13,513
     - 1.79%
     - 27.6 um at `eco__16182_`

.. figure:: images/slice_spares.png

   Release 1.3's slice from its GDS, with its spares (magenta) and each group's 30 um reach (run 24)

.. figure:: images/top_spares.png

   Release 1.3's top from its GDS, with the top's own spares and each group's 30 um reach (run 24); the slices'
   spares are not drawn

At the top, 17 logic groups stand on the spine (13), at the APB registers and reset synchronizers on the south edge,
and in the middle channel, where the scatter and gather cross. The 18 repeater groups stand in the channels, the side
strips and the south strip, where the top's cells are port buffers, repeaters and clock balance buffers.

Placement and hookup
--------------------

A spare goes where the released wiring leaves its pins free, because no released wire may move. The script reads
the released M2 from the final DEF and takes, for each spare, the free site near its group's point with the lowest
cost: three times the mean count of taken M2 tracks above the cell, plus half the distance in um. A flop takes only
sites where its own M2 shapes clear every released M2 wire by 40 nm. Flops are placed first, then the other spares
by width. Each run of four spares, in order of place, gets a TIELOx1 (LVT) at its centre, and every input of those
spares is tied to it: every gate input, and each flop's clock and data, so that nothing toggles and the spare flops
stand off the clock tree and the scan chains. Every output is left open. Every instance is named `spare_`, then the
group (`g00` to `g16` in the slice, `g00` to `g34` at the top), a number and the cell (`spare_g03_07_NOR2x1`); a
tie cell is `spare_g03_tie1`, and its net `spare_g03_tie1_low`. `spares.txt` of each level lists every spare and
tie with its cell, group, place and orientation, and each group's centre; it is a hand-off view.

The tie nets are routed by release 1.1's held-wiring route (`flow/eco_route.tcl`): in a scratch design in which every
released net keeps its wiring, with guides for the tie nets alone, after which the new wiring is copied into the
database and every other net is compared with the released final DEF.

Trials
------

Trial 24a placed each group as a block around its point and let the legalizer move it into the gaps, with one tie
for every eight spares and SDFHx1 as the flop. The slice's held route left 144 violations on the new nets after
three iterations, 100 of them shorts: 39 between released M2 and the spare SDFHx1 cells' own M2, and most others
between tie nets and released M2 above the spare pins. Its second round would have rerouted released nets. The site
choice above came from that trial, with DFFHQNx1, a tie for every four spares and the M2 cost weighted 1. The top
then routed in one round with no released net touched, but the slice's router left one short between the tie net
`spare_g03_tie3_low` and the released net `net7462`, and the ECO route rerouted `net7462` in a second round, which
the goal of no rerouted net forbids. Ten router iterations on the same placement (trial 24b) kept the short. With
the M2 cost weighted 3 (trial 24c), the slice routed in one round, with no violation on a new net and no released
net routed again, and that weight is the release's.

.. list-table::
   :header-rows: 1

   * - level
     - tie nets routed
     - rounds
     - released nets routed again
     - router's violations on new nets
     - among released nets (their own clock rules, as released)
   * - slice
     - 102
     - 1
     - 0
     - 0
     - 19
   * - top
     - 69
     - 1
     - 0
     - 0
     - 25

Sign-off
--------

Run 24 is the development build of release 1.3: trial 24c's slice, the top built on it, both levels' views and
every check, on run 23's layouts of releases 1.0 and 1.1. Both sign-offs give SIGNOFF OPEN, the slice with 28
checks passed and the top with 29, and their only open items are these:

::

    OPEN  frozen       5 of 6 items passed
            fail clock_tree: 34 changes: spare_g00_00_DFFHQNx1 (added), spare_g00_01_DFFHQNx1 (added), ...
    OPEN  levels       0 of 1 items passed
            fail guillemot_slice: build/signoff/guillemot_slice-release_1_3/report.json says OPEN

The first is the slice's (the top's names 17 spare flops), the second the top's. Sign-off's `clock_tree` keep
counts every added flop as a change to the clock tree, whatever drives its clock pin. Trials on release 1.0's slice
with one spare SDFHx1, its clock tied low through a tie cell, tied high, or left open, each read "(added)". Each
spare flop's clock is tied low, so the item is open in signoff/pending with a 'tool:' reason, and the top's `levels`
is open because the slice's run is. `make check-clock-tree` stands in: it traces each level's tree from its clock
ports in the released and the new database and compares the tree cells with their masters and places, every clock
net with all its pins, and the sinks, and it fails on a spare pin on a clock net. It passes at both levels (slice:
328 tree cells, 260 nets, 3,691 sinks; top: 578, 534 and 2,495) and fails on a moved clock buffer and an open
register clock (`make check-clock-tree-fault`).

Every other keep of the `[frozen]` tables, nothing excepted, shows 0 changes: ports, pins, pin order, outline and
placement. The goals:

.. list-table::
   :header-rows: 1

   * - figure
     - slice goal
     - slice
     - top goal
     - top
   * - cells_added
     - <= 510
     - 510
     - <= 311
     - 311
   * - cells_removed, cells_resized, cells_moved
     - 0
     - 0, 0, 0
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - <= 102
     - 102
     - <= 69
     - 69

Sign-off counts every net that the start lacks as rerouted, so `nets_rerouted` holds the new tie nets, one for each
tie cell, and its bound is their number. No released net was routed again: the ECO route compared every other
net's wiring with the released final DEF and found none changed.

`make check-spares` read both final layouts and passed: every planned spare and tie in its place, every spare input
on its group's tie net (850 inputs in the slice, 465 at the top), every output open, and the worst reach 26.21 um in
the slice and 27.61 um at the top. `make check-spares-fault` removed the slice's first listed spare and opened an
input of the second, and the check failed with `FAIL missing spare_g00_17_AOI22x1` and
`FAIL open input spare_g00_03_INVx1/A`. The floorplan check now counts the spare flops apart from the flops that must
be on a chain (34 in the slice and 17 at the top, none on a chain), and every chain is as released.

Rehearsal 24d
-------------

`make signoff` (`scripts/signoff_1_3.sh`) ran at e02f80d in a clone, on copies of run 23's layouts of releases 1.0
and 1.1 with release 1.3's folder empty: 1 h 46 min, exit status 2 (excerpt in release_1_3_rehearsal24d.txt). The
released layouts were up to date (0 minutes each), and the release 1.3 steps took 12 minutes for the slice's
spares, 13 for its sign-off, 15 for the top's spares, 17 and 6 for the views and 36 for the top's sign-off. Its
final DEF files, netlists, spare lists and views are byte for byte run 24's, and its SPEF files differ in their date
lines only. The failing steps are these:

- Both sign-offs failed `record`, because the rows of runs/signoff.csv for release 1.3 were written by run 24 after
  that commit, and the top's `levels` failed with the slice's run. Their other items are run 24's.
- Release 1.3's own checks failed in flat timing on the 16 lines of the skew inside a slice alone.

Both boundary checks passed at every mode and corner: the slice's view is at most +1.0 ps optimistic (hold at FF,
`u_slice_5/fill_data[23]`), the top's at most +1.0 ps (hold at FF, `scan_in[15]`), as on release 1.2.

From a clean checkout, release 1.0's layouts and release 1.1's ECO take 2 h 34 min before the top's spares can start
(run 23), so one `make signoff` is estimated at about 4 h 10 min.

Before and after
----------------

Before is release 1.0's slice and release 1.2's top (the layout of release 1.1) from run 23; after is release
1.3 from run 24, whose figures rehearsal 24d gave again. Sign-off's figures unless marked flat (the flat run over
both levels, `make check-flat-timing`).

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
     - flat before
     - flat after
   * - function cells
     - 30,646
     - 30,646
     - 13,513
     - 13,513
     -
     -
   * - spare cells, tie cells
     - 0, 0
     - 408, 102
     - 0, 0
     - 242, 69
     -
     -
   * - standard-cell area (um2)
     - 4,147.7
     - 4,198.5
     - 1,900.9
     - 1,929.8
     -
     -
   * - setup at SS (ps)
     - +9.8
     - +9.4
     - +2.1
     - +3.6
     - +2.1
     - +3.6
   * - hold at FF (ps)
     - +7.4
     - +7.4
     - +2.8
     - +2.5
     - +2.8
     - +2.5
   * - insertion delay at SS (ps)
     - 164.3
     - 164.4
     - 528.9
     - 528.9
     - 581.3
     - 581.3
   * - skew at SS (ps)
     - 18.9
     - 18.9
     - 45.8
     - 45.8
     - 85.0 (inside a slice 32.3)
     - 85.0 (inside a slice 32.3)
   * - static IR drop, VDD and VSS
     - 0.48%, 0.51%
     - 0.48%, 0.51%
     - 0.90%, 1.10%
     - 0.90%, 1.10%
     -
     -
   * - power, workload (mW)
     - 50.52
     - 50.52
     - 408.64 (block)
     - 408.65 (block)
     -
     -
   * - leakage (mW)
     - 0.816
     - 0.816
     - 0.0184
     - 0.0187
     -
     -
   * - SLVT share
     - 6.6%
     - 6.5%
     - 3.8%
     - 3.8%
     - 6.5% (block)
     - 6.4% (block)

The spares add 1.2% to the slice's standard-cell area and 1.5% to the top's. Setup at SS falls by 0.4 ps inside the
slice, where the tie wires run beside released nets, and the top's rises by 1.5 ps, read on the re-characterized
slice views. Hold at FF falls by 0.3 ps at the top and in the flat run. The SLVT shares count every spare; the
share falls because the spares are LVT.

Spare flops excepted (run 25)
-----------------------------

Sign-off's help (topic closing, section ECOs) says that the `[frozen]` keep `clock_tree` counts an added flop and
that such cells are listed under `except`. Both configurations now list `spare_*_DFFHQNx1` there with the reason,
and the 'tool:' rows are gone from signoff/pending. Run 25, `make signoff` from a clean checkout at af5a032 with `build/` empty, rebuilt
release 1.0's slice and release 1.3's slice (the same 408 spares, 102 tie cells and 26.2 um reach) and signed the
slice off:

::

    PASS  frozen       7 of 7 items passed, 140 s
            note: clock_tree: frozen.except allows 34 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS guillemot_slice-release_1_3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 24's: setup +9.4 ps, hold +7.4 ps, 4,198.5 um2 of cells, 50.52 mW. The run was stopped in
release 1.0's top layout (runs table, run 25), so the top's configuration has not been run with the `except` entry.

What was not checked
--------------------

- The top's configuration has not been run with the spare flops excepted, and `signoff run --release` was run on
  neither configuration.
- No metal-only fix was made with the spares, so nothing shows that a given fix fits a group and its neighbours
  beyond the mix itself. The reach is measured to a group's centre, and a group's spares spread over up to 8 um
  around its point.
- The tie cells' own outputs were not checked for a load limit other than sign-off's electrical check, which passed.
- The spares were not simulated: sign-off's gate simulation, equivalence and RTL checks ran on netlists that hold
  them, and passed with them, but a spare's function is not exercised.
- Release 1.3 has not been built from a clean checkout with `build/` empty. Run 24 and rehearsal 24d build it on run
  23's layouts of releases 1.0 and 1.1.
- `make handoff RELEASE=1.3` has not been run to its end. A first try on run 24's build began to characterize the
  slice's views again and was stopped, and the cause was not found.
