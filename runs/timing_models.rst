Timing models
=============

Release 1.2 changes the timing views of both levels and nothing else: the slice is release 1.0's and the top
release 1.1's, both unchanged. Chip integration times the block through the top's Liberty view, and the top's
sign-off times each slice through the slice's view, so both views must hold at their pins.

Cause
-----

`write_timing_model` gave every check arc one value, taken at an ideal input transition, and no input a
`max_transition`. `make check-model-boundary` on run 15 found the slice's view optimistic against flat timing by
up to 70.3 ps of setup at SS, at slice inputs that the top drives slowly, and by 7.1 ps of hold at FF. The top's
view has the same form. Four more faults came out while the new views were checked against flat timing:

- The views carried the level's 5% derates inside their delay arcs, and the level above derates every cell, a
  block's view too, by its own 5%. Late arrivals were counted twice and early arrivals taken from the late value.
- The kit's input pins have a smaller capacitance in early analysis than in late (BUFx12f: 1.84 against 2.34 fF), so
  even without derates a slice output's early arrival lies up to 16.1 ps below its late one at SS (`out_data[7]`),
  7.6 ps at FF. One table cannot hold both.
- The slice's clock pin feeds a long net (6.5 fF of wire before the first buffer). Given as its total of 8.9 fF, it
  made the top's tap buffers 2.1 to 2.5 ps slower than flat timing does, and every slice input 2.0 to 2.5 ps
  optimistic at SS.
- `write_timing_model` gives an output pin the capacitance of its net inside the block (7.6 fF at `scan_out[0]` and
  `scan_out[1]`), which the level above adds to the load of an arc whose tables already hold that net. The first
  characterized views kept it, and those two outputs read 25 to 31 ps pessimistic in setup at SS and 12.6 ps
  optimistic in hold at FF. The views now give outputs no capacitance of their own.

Characterization
----------------

`flow/characterize.tcl` runs on the routed database and extracted SPEF of one level, in a session of one mode and
one corner, through the level's own constraints (the top's through the slices' new views). The SDC is read with
the tree not yet taken as built, so that every port delay counts from the clock edge at the block's pin, and without
the driving cell, the port loads and the clock uncertainty, which belong to the level above. For each combination
of the table indices it sets `set_input_transition` on the data inputs and the clock pins and `set_load` on the
outputs (reading the SPEF again after each load, since OpenSTA otherwise times the port's net without its
parasitics) and reads the slack at every port:

- setup is the capture edge less the slack and the input delay, hold the input delay less the slack, with the
  level's derates in;
- clock-to-output, late and early, is read with the derates unset, and written as two `rising_edge` arcs, the early
  one conditioned `when` the clock pin is high, so that a timer takes the smaller in early analysis;
- the clock tree paths are the registers' earliest and latest arrivals (slice) or the reference register's early and
  late latency (top);
- each clock pin's capacitance is the lumped load at which the clock driver of the level above (BUFx12f for the
  slice, the hand-off's BUFx4 for the top) has the same delay as into the extracted net, early and late. The
  driver's delay into the net is its arrival at the net's loads less the wire's delay from an ideal edge.

`write_timing_model` in the same session gives the cell, pins, buses and capacitances, and its timing groups are
replaced (`flow/view_liberty.tcl`). The first condition also checks that every port path is one that the view can
hold: no path from an input to an output, every input captured by the clock of its input delay or bounded by a
`set_max_delay` from the port, every output an output delay of its own clock. `flow/merge_views.tcl` then writes one
view a corner for both modes, with the larger constraint and the wider delay range of the two.

Table indices
-------------

The slice's input transitions reach the kit's 320 ps limit, which the top's ECO holds every slice pin to. In flat
timing of release 1.1 the top delivers 20.3 to 284.7 ps at SS to the timed slice inputs of all eight instances
(median 107.2 ps, the largest at `u_slice_7/cfg_hstep[3]`) and 9.4 to 253.8 ps at FF, so the index runs from 5 to
320 ps. The slice clock pin sees 27.5 to 37.0 ps at SS and 18.7 to 21.8 ps at FF from the top's tap buffers, which
the index of 16 to 40 ps covers. The slice outputs carry 0.6 to 19.9 fF of the top's wire and pins, covered by 0.5 to
32 fF.

The top's inputs take 5 ps (a fast driver) to 320 ps. Its clock pins see 9.8 ps (`clk_pix`) and 19.0 ps (`clk_apb`)
at FF and 19.2 and 39.0 ps at SS from the hand-off SDC's BUFx4, so the clock index runs from 8 to 48 ps. The
hand-off SDC loads every output with 5 fF, inside the load index of 1 to 20 fF.

Run 21 used 8 input points (5, 10, 20, 40, 80, 160, 240, 320 ps), 4 clock points at the slice (16 to 40 ps in steps
of 8) and 5 at the top (8, 16, 24, 36, 48 ps), and 7 loads at the slice (0.5 to 32 fF, doubling) and 5 at the top (1,
2, 5, 10, 20 fF). Midway between those points the top's APB paths read up to 2.8 ps optimistic (section Top view
against flat timing), so the script now carries 13 input points (5, 10, 20, 30, 40, 60, 80, 120, 160, 200, 240, 280,
320 ps), 7 clock points at the slice (16 to 40 ps in steps of 4) and 9 at the top (8, 12, 16, 20, 24, 30, 36, 42,
48 ps), and 12 loads at the slice (0.5, 1, 2, 3, 4, 6, 8, 12, 16, 20, 24, 32 fF) and 9 at the top (1, 1.5, 2, 3, 5,
7.5, 10, 15, 20 fF). Trials 21b and 21c ran them (section Denser indices).

Each input's `max_transition` and each output's `max_capacitance` is the largest index, so the level above is held
to where the tables were measured.

Slice view against flat timing
------------------------------

`make check-model-boundary` times release 1.1's top twice at every mode and corner, once with the slices as their
views and once flat with the slice netlist and SPEF in all eight instances, and compares the worst slack through
every slice pin: setup at SS and TT, hold at TT and FF. It fails where the view is more than 2 ps optimistic. Run
21 read release 1.0's views and the new ones (run 21's slice views) against the same flat sessions:

.. list-table:: View slack less flat slack by pin group, function mode, largest and smallest over all eight slices (ps)
   :header-rows: 1

   * - group
     - setup SS, release 1.0
     - setup SS, new
     - setup TT, new
     - hold TT, new
     - hold FF, release 1.0
     - hold FF, new
   * - `fill_*` inputs
     - +55.0 / +14.4
     - +0.8 / +0.2
     - +0.1 / -0.5
     - +0.6 / +0.2
     - +7.1 / -14.8
     - +0.9 / +0.4
   * - `seq_*` inputs
     - +62.8 / +27.2
     - +0.6 / +0.3
     - -0.1 / -0.3
     - +0.5 / +0.2
     - +3.1 / -19.4
     - +0.9 / +0.4
   * - `cfg_*` inputs
     - +70.3 / +16.7
     - +0.6 / +0.2
     - -0.1 / -0.4
     - +0.6 / +0.2
     - +6.8 / -20.3
     - +0.9 / +0.4
   * - `coef_*` inputs
     - +65.3 / +27.3
     - +0.7 / +0.3
     - -0.0 / -0.3
     - +0.5 / +0.2
     - +1.6 / -21.8
     - +0.9 / +0.4
   * - `scan_in` inputs
     - +61.2 / +26.6
     - +0.6 / +0.3
     - -0.1 / -0.3
     - +0.5 / +0.2
     - +0.8 / -20.3
     - +0.9 / +0.4
   * - `rst_pix_n`
     - +57.5 / +45.9
     - +0.6 / +0.3
     - -0.1 / -0.3
     - +0.5 / +0.2
     - -6.5 / -13.7
     - +0.9 / +0.4
   * - `out_*` outputs
     - +3.9 / +2.7
     - +0.1 / -1.1
     - +0.7 / +0.1
     - +0.1 / -0.5
     - +6.6 / +5.4
     - -0.3 / -0.8
   * - `scan_out` outputs
     - +8.6 / +2.9
     - +0.1 / -3.8
     - +2.1 / -0.0
     - +1.5 / -0.4
     - +6.0 / -3.6
     - +0.3 / -0.7

A positive figure is optimism. Shift mode gives the same figures within 0.1 ps but for hold at `scan_in`, where the
new view is up to 4.2 ps pessimistic at TT. The comparison's own summary lines::

    SUMMARY   func   slow    optimism +0.8 ps (setup at u_slice_6/fill_data[10]), pessimism -3.8 ps (setup at u_slice_5/scan_out[0]), 0 pins over the 2.0 ps bound: PASS
    SUMMARY   func   typical optimism +2.1 ps (setup at u_slice_3/scan_out[0]), pessimism -0.5 ps (setup at u_slice_3/fill_data[8]), 1 pins over the 2.0 ps bound: FAIL
    SUMMARY   func   fast    optimism +0.9 ps (hold at u_slice_5/fill_data[23]), pessimism -0.8 ps (hold at u_slice_3/out_data[4]), 0 pins over the 2.0 ps bound: PASS
    SUMMARY   shift  typical optimism +2.1 ps (setup at u_slice_3/scan_out[0]), pessimism -4.2 ps (hold at u_slice_1/scan_in[1]), 1 pins over the 2.0 ps bound: FAIL

The one pin over the bound is `scan_out[0]` of `u_slice_3` at TT, by 0.1 ps. Inside the slice its chain's last
register drives a BUFx2 whose net runs 7.6 fF of wire to the pin, and at the top that pin carries 17.2 fF more. The
view measures the pair with the load lumped at the pin, while flat timing sees one resistive net behind the BUFx2,
and the difference is 3.1 ps over the 411 ps from the tap buffer to the chip pin at TT. It is pessimistic at SS
(-3.8 ps at `u_slice_5`, whose pin carries 19.4 fF) and within 0.4 ps at FF. This stays a listed failure of the
check (signoff/pending, `model_boundary`).

The same comparison on release 1.0's views fails at every mode and corner (1307 pins over the bound in function mode
at SS), which is the check seen to fail (`make check-model-boundary-views-fault`).

Release 1.2's sign-off
----------------------

`signoff run signoff/guillemot_release_1_2.toml --record` on run 21 timed release 1.1's routed top, copied unchanged,
through the new slice views, and ended (runs/release_1_2_run21_signoff.txt)::

    PASS  frozen       5 of 5 items passed, 211 s
    PASS  slack        39 of 39 items passed, 277 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS guillemot-release_1_2: 31 passed; not applicable: antenna, rebuilt, record

Sign-off refused release 1.1's final database as the `[frozen]` start of its own copy ("frozen.start is the final
layout itself"), so the start is release 1.1's final DEF, which the flow wrote with that database. No cell was added
or removed.

.. list-table:: Worst slack of the top (ps)
   :header-rows: 1

   * - figure
     - sign-off, release 1.0's slice views (release 1.1, run 19)
     - sign-off, new slice views (run 21)
     - flat timing over both levels (run 19)
   * - setup at SS
     - +2.1
     - +2.1
     - +2.1
   * - hold at FF
     - +3.2
     - +2.8
     - +2.8

The worst setup path lies inside the top and is unchanged. The worst hold path at FF (`u_scatter.fill_data[17]` to
`u_scatter.fill_data[77]`) is between spine registers, and moves with the load that the slice clock pins put on the
top's tap buffers, which the new views give as the net's effective 7.2 fF at FF against the total of 9.4 fF. With
the new views sign-off reads it as flat timing does.

Top view against flat timing
----------------------------

`make check-top-model-boundary` (`scripts/top_model_boundary.tcl`) times the top's view in a wrapper and the top's
netlist flat with its own and the slices' SPEF, under the top's mode SDC with plain port delays, at 23 chip-side
conditions: every index point and midpoint of the input transition, the clock transition and the load, and a few
off-centre combinations. After each change of load it reads the output nets' parasitics again, since OpenSTA
otherwise times those nets without them. It fails where the view's slack exceeds flat slack by more than 2 ps.
Release 1.1's views (single values) fail it by up to +1,321.6 ps (`scan_out[2]` at 737 fF), and the fault target
(`make check-top-model-boundary-fault`) sees it name `src_data[5]` once its setup table is shifted by 20 ps.

On run 21's views, each mode against its own view:

.. list-table:: Top view slack less flat slack, function mode, over all 23 conditions (ps)
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - `src_*`, `pix_*` inputs
     - +0.1 / -0.2
     - +0.2 / -0.1
     - +0.1 / -0.1
     - +0.1 / -0.1
   * - `pix_*`, `src_ready` outputs
     - +0.2 / -0.4
     - +0.3 / -0.2
     - +0.2 / -0.4
     - +0.3 / -0.2
   * - `apb_*` inputs
     - +2.8 / -0.3
     - +0.2 / -0.7
     - +0.4 / -0.1
     - +0.1 / -0.3
   * - `apb_*` outputs
     - +0.3 / -0.0
     - +2.1 / -0.3
     - +0.2 / -0.0
     - +0.0 / -0.2
   * - `scan_in` inputs
     - +0.6 / -0.1
     - +0.2 / -0.4
     - +0.1 / -0.8
     - +1.0 / -0.1
   * - `scan_out` outputs
     - +0.4 / -3.8
     - +3.5 / -0.4
     - +3.5 / -0.2
     - +0.3 / -3.0
   * - `rst_*` inputs
     - +0.0 / -0.0
     - untimed
     - +0.0
     - untimed

::

    top_model_boundary: compare func slow FAIL, 141 of 24932 slacks optimistic by more than 2.0 ps, worst +3.5 ps at scan_out[20] hold rise condition 1
    top_model_boundary: compare func typical FAIL, 23 of 24932 slacks optimistic by more than 2.0 ps, worst +2.3 ps at scan_out[12] setup fall condition 19
    top_model_boundary: compare func fast FAIL, 69 of 24932 slacks optimistic by more than 2.0 ps, worst +3.5 ps at scan_out[12] setup fall condition 19
    top_model_boundary: compare shift slow FAIL, 198 of 24748 slacks optimistic by more than 2.0 ps, worst +3.5 ps at scan_out[20] hold rise condition 1

Two causes showed, both listed (signoff/pending, `top_model_boundary`):

- `scan_out[12]`, `scan_out[13]` and `scan_out[20]` carry the chains whose last slice register drives a long wire
  inside its slice (the pin that misses in the slice's check), so the top's view takes the slice view's error and
  adds the same effect at its own pins; they are over the bound at every condition.
- The APB ports miss only at condition 19 (input 120 ps, clock 20 ps, load 7.5 fF), a midpoint in all three
  indices, by up to 2.8 ps. The APB paths are several gates deep, and their timing is not linear between index
  points 40 ps of input transition and 8 ps of clock transition apart. The denser indices bring them within 1.0 ps
  at every mode and corner (section Denser indices, trial 21c).

The comparison reads each mode's own view. The view for both modes carries the function-mode arcs of the scan chains
that shift mode leaves untimed (`scan_in[34]`, `scan_in[35]`, `scan_out[32]`), which the check counts as timed on
one side only.

Denser indices (trials 21b and 21c)
-----------------------------------

Trial 21b characterized the slice at SS and TT and the top at SS, function mode, with the denser indices that the
script now carries, and trial 21c then built every view of both levels with them (`make r12-views`) and ran both
boundary checks at every mode and corner, the top's at the 41 conditions of the new indices:

.. list-table:: Worst optimism, run 21 against trial 21c, over both modes (ps)
   :header-rows: 1

   * - check
     - run 21
     - trial 21c
   * - slice view, every pin but `u_slice_3/scan_out[0]`
     - +0.9
     - +1.0
   * - slice view, `u_slice_3/scan_out[0]`, setup at TT
     - +2.1
     - +2.2
   * - top view, APB ports
     - +2.8 (setup at SS), +2.1 (hold at SS)
     - within +1.0
   * - top view, `scan_out[12]`, `scan_out[13]`, `scan_out[20]`
     - +3.5
     - +3.5 at SS, +2.3 at TT, +3.3 at FF
   * - top view, every other port group
     - +1.0
     - +1.0

::

    SUMMARY   func   typical optimism +2.2 ps (setup at u_slice_3/scan_out[0]), pessimism -0.7 ps (hold at u_slice_0/out_data[9]), 1 pins over the 2.0 ps bound: FAIL
    top_model_boundary: compare func slow FAIL, 123 of 44444 slacks optimistic by more than 2.0 ps, worst +3.5 ps at scan_out[20] hold rise condition 27

The APB misses were the tables' interpolation and are gone at every mode and corner. The scan outputs are not, so
they are not an interpolation error, and they are now the only pins over the bound in either check. The views of
trial 21c are the script's as committed; release 1.2's sign-off was not run on them.

Outputs behind the top's nets (trial 22a)
-----------------------------------------

A probe on trial 21c's views took `u_slice_3/scan_out[0]` apart on its way to `scan_out[12]`, in function mode:

.. list-table:: Arrival and transition on the path from `u_slice_3/scan_out[0]` (ps)
   :header-rows: 1

   * - point
     - flat, TT
     - view, TT
     - flat, SS
     - view, SS
   * - the slice's BUFx2 (`output247/Y`), flat; the slice pin, view
     - 539.1, 89.9 (24.8 fF)
     - 563.5, 109.9 (17.2 fF)
     - 740.5, 167.3 (24.7 fF)
     - 767.9, 177.7 (17.1 fF)
   * - the top's first buffer input (`place3732/A`)
     - 587.4, 158.0
     - 588.8, 130.1
     - 788.8, 212.4
     - 794.0, 190.8
   * - slack at `scan_out[12]`
     - 372.1
     - 374.3
     - 287.5
     - 283.8

The view reaches the top's buffer later than flat timing (1.5 ps at TT, 5.2 ps at SS) but with a faster transition
(by 28 and 22 ps), which makes the buffer 3.7 and 1.5 ps faster. Both come from the pin splitting one resistive net
in two, which the delay calculator then times apart:

- The view's tables hang the load lumped at the pin, and the BUFx2 is slower into that than into the real net, where
  the top's wire (reduced by OpenSTA to 3.9 fF, 1.6 kOhm and 13.3 fF) shields most of it. That makes the late arc
  safe and the early arc late: in hold, the top's view inherited it as the 3.5 ps of optimism at `scan_out[12]`,
  `scan_out[13]` and `scan_out[20]`.
- The calculator degrades a transition over a wire by about the root of the sum of squares of the transition and
  k times the Elmore delay, with k near 2.7 in both probes. Elmore delays add across the pin and their squares do
  not, so the transition that the top's wire degrades from the pin comes out faster than the one degraded over the
  whole net, by the cross term 2 k^2 t_in t_above of the slice's part and the top's part.

So the slice's view is now characterized in its context (`flow/slice_context.tcl`, make target
`build/release_1_2/slice/context.txt`): one session reads release 1.1's top netlist and SPEF through release 1.0's
slice view and writes, at every slice output of every instance, the pi model that OpenSTA reduces the top's net to
(less the view's own pin capacitance) and the largest Elmore delay from the pin to the net's loads. Characterization
at the slice then

- raises each output's late transition by the cross term, with the slice's own part k^2 t_in^2 read in the session
  as the pin's transition squared less its driver's, t_in as the Elmore delay from the driver to the pin, and
  t_above the largest over the eight instances (25.5 ps at `scan_out[0]`, `u_slice_3`);
- takes the early tables with the load hung behind the top's most resistive wire at that output, as a pi of the
  same near share and the same resistance per fF, scaled with each load index. The top's calculator reads that table
  at its own effective load, below the total, so the early arc errs early, which is safe in hold.

The late delay stays lumped, which is safe. After each SPEF the session checks that every output net carries the
wire; a first try named the far node in a form that OpenSTA drops with only a warning, and a copy of the script that
names it so again stops on that check ("out_data[0] carries 0.169 fF of wire ..., not its own 0.129 and the level
above's 0.500", FLW-0065). `make check-view-context-fault` gives the context step a top SPEF without the nets at the
slice pins, and the characterization a context line of the wrong form and a context without `out_eol`; each stopped
its step. Trial 22a built every view of
both levels so (`make r12-views` on run 19's build) and ran both checks at every mode and corner against the flat
sessions of trial 21c, which the views do not enter:

.. list-table:: Slice view, optimism / pessimism at the slice outputs over all eight slices, function mode (ps)
   :header-rows: 1

   * - outputs
     - setup SS
     - setup TT
     - hold TT
     - hold FF
   * - `out_*`, trial 21c
     - +0.1 / -0.7
     - +0.7 / +0.1
     - +0.1 / -0.7
     - -0.3 / -1.1
   * - `out_*`, trial 22a
     - +0.1 / -1.5
     - +0.7 / -0.6
     - -0.2 / -9.0
     - -0.5 / -7.6
   * - `scan_out`, trial 21c
     - +0.2 / -3.7
     - +2.2 / -0.1
     - +1.4 / -0.5
     - +0.2 / -0.7
   * - `scan_out`, trial 22a
     - -0.0 / -5.9
     - +0.4 / -4.3
     - -0.1 / -3.9
     - -0.3 / -4.0

.. list-table:: Top view, optimism / pessimism at `scan_out` over the 41 conditions, function mode (ps)
   :header-rows: 1

   * - trial
     - setup SS
     - hold SS
     - setup TT
     - hold TT
     - setup FF
     - hold FF
   * - 21c
     - +0.3 / -3.7
     - +3.5 / -1.1
     - +2.3 / -1.5
     - +1.5 / -2.0
     - +3.3 / -0.1
     - +0.2 / -2.8
   * - 22a
     - +0.2 / -5.9
     - +0.6 / -5.8
     - +0.5 / -4.3
     - +0.1 / -5.9
     - +0.8 / -3.9
     - +0.1 / -5.7

Inputs and every other port group of the top read as in trial 21c, and shift mode as function mode within 0.1 ps.
Both checks pass at every mode and corner::

    SUMMARY   func   typical optimism +0.7 ps (setup at u_slice_3/out_data[4]), pessimism -9.0 ps (hold at u_slice_0/out_data[9]), 0 pins over the 2.0 ps bound: PASS
    SUMMARY   func   fast    optimism +1.0 ps (hold at u_slice_5/fill_data[23]), pessimism -7.6 ps (hold at u_slice_0/out_data[9]), 0 pins over the 2.0 ps bound: PASS
    top_model_boundary: compare func slow PASS, 0 of 44444 slacks optimistic by more than 2.0 ps, worst +0.6 ps at scan_out[24] hold rise condition 27
    top_model_boundary: compare func fast PASS, 0 of 44444 slacks optimistic by more than 2.0 ps, worst +1.0 ps at scan_in[12] hold fall condition 38

The price is pessimism where an instance's net is milder than the one the output's tables are taken behind: 9.0 ps
of hold at TT at `u_slice_0/out_data[9]` (the early tables of `out_data[9]` are taken behind that instance's own
wire of 3.1 kOhm, the most resistive at any slice output, and the top reads them at 42 to 52% of its load) and 4.3 ps of
setup at `u_slice_1/scan_out[0]` (raised for `u_slice_3`'s 25.5 ps of Elmore delay, against 0.2 ps of its own).
The slice's view is therefore one for release 1.1's top: in a top with more resistive wires at the slice outputs
its late transitions would not be raised enough.

Release 1.2's sign-off on trial 22a's views (three threads) was stopped by the 50-minute limit that its session had
been given, during DRC, after every timing check had passed; its reports give setup +2.1 ps at SS and hold +2.8 ps
at FF in function mode, as on run 21's views. The sign-off of rehearsal 22b below ran it to the end.

Rehearsal 22b of make signoff
-----------------------------

`make signoff` ran at commit eaa1766 in a fresh checkout whose build/ held a copy of run 19's slice, top and
release 1.1 build, so that make built again only what it found out of date, and the streams and the pool ran for
real (runs/release_1_2_rehearsal22b.txt). It ended in 2 h 39 min with exit status 2:

- The slice and the top were current (the top's views were written again, 1 min). Release 1.1's ECO was built again,
  since its stage script has changed since release 1.1 (38 min), and came out byte for byte as run 19's: the same
  final DEF and netlist, and the same SPEF but for its date line.
- Every sign-off gave SIGNOFF PASS: the slice (28 checks), release 1.0's top (29), release 1.1's (31) and release
  1.2's (31, setup +2.1 ps at SS, hold +2.8 ps at FF, the figures of run 21). Lock was not applicable, since the
  rehearsal's checkout has no lock beside it.
- Release 1.2's views came out as trial 22a's, line for line but for their dates, and both boundary checks passed at
  every mode and corner (worst optimism +1.0 ps at each level).
- The only failing steps were release 1.0's and release 1.1's own checks, each in `check-flat-timing` alone, on the
  listed skew inside a slice (32.2 to 32.3 ps at SS, 30.3 ps at FF, against the plan's 30 ps).

After it, `make handoff RELEASE=1.2` (8 threads, beside the release sign-off below) wrote the 39 files of release
1.2's hand-off in 4 minutes. Run again once the file list named the slice views' context, it wrote the list anew
and left the other files as they were. `signoff run signoff/guillemot_release_1_2.toml --release` (7 threads) gave
SIGNOFF PASS (31 checks; lock not applicable, as above) in 29 minutes. With these two after it, a release run is
estimated at about 5 h 30 min.

The views waited 31 minutes for release 1.0's sign-off, which ran 51 minutes on three threads while twelve threads
stood idle. `make signoff` now starts them once the slice stream ends, on twelve threads beside the check stream
(commit 3bc95d5; that order was run with stand-in commands only). With it and run 19's layout time (2 h 53 min for
both levels on eight threads, run alone), a clean-checkout `make signoff` is estimated at about 5 h: the layouts,
then 38 minutes of ECO, about 24 minutes of views and 65 of sign-offs and flat sessions, three at a time. That is an
estimate from two runs, not a measured clean run.

Release run 23
--------------

Release 1.2 is commit 3f0b839. Run 23 cloned it afresh beside the project, with build/ an empty folder and HOME
empty, and ran `make signoff` alone, then `make handoff RELEASE=1.2` and the release sign-off side by side
(runs/release_1_2_run23.txt). `make signoff` started at 23:10 UTC and ended at 03:14 UTC, 4 h 4 min, with exit
status 2:

- The layouts came out as run 19's: the slice (44 min) and the top (72 min) on eight threads, then release 1.1's ECO
  (38 min). Their final DEF, netlist and SPEF files are byte for byte run 19's, the SPEF but for its date line, and
  each GDS file differs from run 19's in its date records only (GDSII records compared one by one).
- Every sign-off gave SIGNOFF PASS: the slice (29 checks), release 1.0's top (30), release 1.1's (32) and release
  1.2's (32, setup +2.1 ps at SS, hold +2.8 ps at FF; `[frozen]` 5 of 5, goals 4 of 4). Lock passed at each level,
  since this checkout stands beside the project's lock.
- Release 1.2's views are byte for byte those of rehearsal 22b (every Liberty file of both levels and the slice's
  context), so both boundary checks gave trial 22a's figures at every mode and corner: worst optimism +1.0 ps at each
  level, pessimism up to 9.0 ps of hold at TT (`u_slice_0/out_data[9]`) and 5.9 ps of setup at SS
  (`u_slice_3/scan_out[0]`) at the slice outputs.
- The only failing steps were release 1.0's and release 1.1's own checks, each in `check-flat-timing` alone, on the
  listed skew inside each slice (32.2 to 32.3 ps at SS, 30.3 ps at FF, against the plan's 30 ps); their sixteen FAIL
  lines each are that item and nothing else. Flat timing of release 1.1 met setup (+2.1 ps at SS), hold (+8.4 ps at
  SS, +2.8 ps at FF), insertion (581.3 ps) and the skew over both levels (85.0 ps at SS).

The order of commit 3bc95d5 ran for real here: the views started at 01:45, when release 1.1's ECO ended, and ran
beside release 1.0's sign-off. Then `make handoff RELEASE=1.2` (eight threads) wrote 39 files in 4 minutes, and
`signoff run signoff/guillemot_release_1_2.toml --release` (seven threads) gave SIGNOFF PASS (32 checks) in
28 minutes. The whole release run took 4 h 33 min from the clone to the last verdict, against the estimate of about 5 h 30 min.

What was not run or checked
---------------------------

- The figures of the sections before Release run 23 are from run 21, trials 21b, 21c and 22a and rehearsal 22b;
  run 23 repeated the last of them byte for byte, and the earlier trials' views were not built again.
- The clean-checkout time of `make signoff` was measured once (run 23). It depends on the machine's load; nothing
  else ran beside it.
- The slice's sign-off reads no view of its own, so nothing in it changes with release 1.2; `make signoff` runs it all
  the same, and it gave SIGNOFF PASS in rehearsal 22b as in run 19.
- The flat sessions read the top's SPEF first and each slice's after it, as flat timing does. The nets at the slice
  pins are in both files, and reading the top's SPEF again after the slices' moved 258 port slacks by up to 140 ps
  in a probe. A second probe (trial 22a, at `u_slice_3/scan_out[0]`) showed why: with the top's file read last, the
  slice's BUFx2 drives 0.65 fF, the top's part alone, while in the order used it drives 24.8 fF, the slice's 7.6 fF
  and the top's 17.2 fF as one net. The order used is the one that holds the whole net; other nets were not looked
  at one by one.
- The views are read by OpenSTA only. The early delay arc's `when` condition on the clock pin keeps it beside the
  late arc in OpenSTA; other timers were not tried.
- The shift-mode views come from OpenSTA, which passes no clock edge through a clock gate whose test enable is held,
  as in shift mode. Registers behind the gates are therefore left out of both the shift views and the flat sessions
  that check them.
