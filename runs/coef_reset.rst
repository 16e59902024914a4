Coefficient load across a pixel reset (release 1.4)
===================================================

A pixel reset that met a coefficient lane transfer could hand that lane to the slices after the reset. Software
then reloads the word, as the interface note asks (section Resets), and the reload went wrong without a trace in
`STATUS`. The late lane sat alone in each slice's staging register, the reload completed its word one lane early, and
every later word of the load took the previous word's last lane. Release 1.4 mends the handshake in the top, as a
second patch on the copy of release 1.1's sources (`eco/release_1_4.patch`, `make r14-source`). No slice file
changes.

Cause
-----

In `top_coef_transfer` a pixel reset clears `acknowledge`, while the register side holds `request` until it sees the
acknowledge. Three orders give a late lane:

- The reset starts before the pixel side takes the request. Once `awake` rises, the pixel side takes the request that
  is still pending, after the slice reset has cleared `lane_present_q`.
- The pixel side writes the lane one cycle before the reset, which then clears `acknowledge` after one `clk_pix`
  cycle. `clk_apb` usually misses that pulse, so the request is still pending and the lane is written a second time.
- The register side accepts a `COEF_DATA` write in the first 30 ns of the reset, before `STATUS.locked` shows it.
  The request reaches the pixel side after the reset.

A late lane shifts the words only when it is the last lane of the reload's order. With lanes written 0, 1, 2 that is
lane 2, and a late lane 0 or 1 is replaced by the reload before its word completes.

Fix
---

For 32 `clk_pix` cycles after the pixel reset ends, the pixel side acknowledges every request that it sees and writes
none, and the transfer reports itself busy, so `STATUS.locked` stays high until they are over. A lane in flight is
then written before the reset or lost, never after it, and a write that software makes once `STATUS.locked` has
cleared is taken normally. The 32 cycles are the status transfer's existing guard after a pixel reset (`guard_done`),
brought out as a port.

.. list-table::
   :header-rows: 1

   * - signal
     - release 1.1
     - release 1.4
   * - `take`
     - `request_sync && !acknowledge && pixel_awake`
     - `request_sync && !acknowledge && pixel_settled`
   * - `acknowledge` next state
     - `take || (acknowledge && request_sync)`
     - `request_sync`
   * - `pixel_idle` (`coef_idle`)
     - `!request_sync && !acknowledge`
     - `!request_sync && !acknowledge && pixel_settled`
   * - `u_status_transfer.guard_done`
     - internal
     - output, wired to `pixel_settled`

No flop is added. The next state changes for `acknowledge`, `coef_write` and the load enable of the 42 lane
registers, and through `coef_idle` for `u_control.busy` and the step of `u_control.state` from stopped to arming. We
estimate about five gates in the released netlist, namely the gate before `acknowledge`, the `take` gates with
`guard_done` in place of `awake`, and one more input on the idle term. We synthesized both tops with `flow/synth.tcl`
into a scratch folder (`LEVEL=top`, `RTL_DIR` on each copy). Both give 10,497 cells and 2,487 flops, and the
coefficient transfer (312 cells), status transfer (622) and pixel control (64) keep their cell counts.

The drop of a write taken before `STATUS.locked` shows the reset rests on timing. `busy` is set at the second
`clk_pix` edge after `rst_pix_n` falls (1.8 ns), `STATUS.locked` shows it within two `clk_apb` cycles, and the last
write accepted before that raises its request one cycle later, 31.8 ns after the fall. The pixel side sees it within
three more `clk_pix` cycles (34.5 ns). The 32 cycles end at least 16 + 2 + 32 cycles after the fall (44.4 ns), so the
margin is 10 ns. It holds while the APB period is under 15 pixel periods. A write made after `STATUS.locked` clears
needs no such figure, because `STATUS.locked` clears only after the 32 cycles.

No crossing is added. `guard_done` stays in the pixel domain, `acknowledge`, `request` and `busy` still cross through
their own `sync_bit`, and the lane registers still load on the synchronized request, so the `[[crossing]]` entries
of release 1.1 stand unchanged.

.. list-table:: Outcome by the order of events
   :header-rows: 1

   * - event
     - release 1.1
     - release 1.4
   * - reset before the pixel side takes the request
     - lane taken after the reset
     - lane lost
   * - reset after the lane is written, before the acknowledge reaches the register side
     - lane written again after the reset if `clk_apb` missed the acknowledge
     - lane written once, before the reset
   * - reset after the register side has dropped the request
     - no effect
     - no effect (an acknowledge pulse without a write if the request is still seen)
   * - `COEF_DATA` accepted before `STATUS.locked` shows the reset
     - lane taken after the reset
     - lane lost
   * - APB reset alone, or both resets
     - transfer completed or dropped as a whole
     - unchanged, and with both resets a pending lane is lost
   * - first lane after a reset with nothing pending
     - written
     - written, after `STATUS.locked` clears

The bench
---------

The bench gains `test=coef_reset`, run after `test=apb` in one simulation (`+test=apb,coef_reset`), because sign-off
takes twelve runs at most and release 1.1 already has twelve. After a quiet pixel reset it loads sets 0 to 4 and word
255, then:

- Word 255 in flight. Lanes 0, 1 and 2 are written with the reset 0.3, 7.1, 7.8 and 8.0 ns after the edge that
  completes lane 2, held 16, 19, 22 and 25 cycles. Each time word 255 is reloaded and word 0 follows (0x04040404,
  0x08080808, 0x04040404), and a flat 16 x 4 frame must give red 600 in every word.
- Lane 0, 1 and 2 in flight, 26 points each. The reset falls from 36 ns before to 64 ns after the lane write
  completes (1.3 ns apart over the three lanes) and is held 16 to 25 cycles. The lane in flight is last in its word's
  order at three points in four. The reload and the next word follow in the same order.
- The first lanes after a pixel reset at a quarter of the pixel clock, written as soon as `STATUS.locked` clears.
- One 4x frame of four lines on source line 1, at vertical phases 0 to 3, checked word for word against the model.
  Every swept word must have been read with a weight.

The pixel period is changed only while `rst_pix_n` is low. At 889 ps a write reaches the pixel side no sooner than
30 ns after `busy` falls there, which is longer than the 32 cycles (28.4 ns), so only the slower clock shows whether
`STATUS.locked` is held.

Results
-------

All runs are Verilator 5.046 under `signoff` 1.6d, with `+verilator+seed+1` and the bench's own seed 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - `test=apb,coef_reset`
     - other eleven runs
   * - release 1.1 with release 1.4's bench
     - FAIL (`flat red 600 came out as 525`)
     - pass
   * - release 1.4
     - PASS, 169 us simulated
     - pass

Release 1.1's RTL with release 1.4's bench and model, in a scratch folder:

::

    make eco-source r14-source
    mkdir build/r14_released
    cp -r build/release_1_1/src/rtl build/release_1_4/src/tb build/release_1_4/src/model build/r14_released
    sed 's#build/release_1_4/src#build/r14_released#g' designs/guillemot_release_1_4.json \
        > build/r14_released/design.json
    sed -e 's#designs/guillemot_release_1_4.json#build/r14_released/design.json#' -e '/^\[\[fault\]\]/,$d' \
        -e '0,/^name = .*/s//name = "guillemot-released_rtl"/' signoff/guillemot_release_1_4.toml \
        > build/r14_released/released.toml
    signoff run build/r14_released/released.toml --only lock,design,bench -j 4 --out build/r14_released/run

::

    FAIL  bench        15 of 16 items passed, 57 s
            fail run/test=apb,coef_reset: BENCH FAIL test=coef_reset, word 255 in flight, then word 0: line 0 word 0
            slice 0 at cycle 53532: flat red 600 came out as 525

Release 1.4:

::

    make r14-source
    signoff run signoff/guillemot_release_1_4.toml --only lock,design,bench -j 4 --out build/r14_bench

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 71 s
    figures: bench_gpixel_per_s=2.2419
    SIGNOFF PARTIAL guillemot-release_1_4 (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...

The twelve runs took 32.9 s (`rtl_simulation_s`), `test=apb,coef_reset` 3.7 s of it. An earlier version of the run,
with a check frame after each lane and the whole table loaded, brought the sum to 42 s and was cut down to this one.
`make ci-r14-function` from an empty `build/release_1_4` then passed as well, but with another job loading the machine
every run was about 1.5 times slower, and sign-off noted 42 s in all against the 40 s it aims at.

To see which sweep points fail, we ran the bench binary from a scratch copy of the bench (not committed) with the
word 255 trials skipped and the sweep cut to one lane or one span of offsets, for example
`bench +verilator+seed+1 +test=apb,coef_reset +skip_word_255 +low_ns=0 +high_ns=10 +period_ns=0.889`.

.. list-table::
   :header-rows: 1

   * - points
     - release 1.1
     - release 1.4
   * - lane 0, 1 or 2 in flight, 26 points each
     - FAIL for each lane
     - PASS for each lane
   * - reset before the write completes (29 points, 25 writes accepted, 4 refused)
     - FAIL
     - PASS
   * - reset 0 to 10 ns after (7 points)
     - FAIL
     - PASS
   * - reset 10 to 64 ns after (42 points)
     - PASS
     - PASS

On release 1.4 the run also passed with bench seeds 1 to 8, with seed 11 at six APB phases (`+apb_phase_ns` 0.1 to
9.95), and from random and all-ones starting states (`+verilator+rand+reset+2`, seeds 2 to 4, and
`+verilator+rand+reset+1`).

Faults
------

::

    signoff run signoff/guillemot_release_1_4.toml --only faults -j 4 --out build/r14_faults

::

    PASS  faults       12 of 12 items passed, 900 s

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - `coef_reset_no_guard` (a request is written in the 32 cycles)
     - `test=apb,coef_reset`, word 255 trials (`flat red 600 came out as 525`)
   * - `coef_reset_ack_on_take` (only a written lane is acknowledged)
     - `test=apb,coef_reset`, word 255 trials (`flat red 600 came out as 525`)
   * - `coef_reset_idle_early` (idle within the 32 cycles)
     - `test=apb,coef_reset`, table check after the slow-clock step (`expected 856, got 844`)
   * - `coef_reset_awake_guard` (the guard taken from `awake`)
     - `test=apb,coef_reset`, table check after the sweep of writes accepted during the reset (`expected 510, got
       504`)
   * - release 1.1's eight `eco_lost_*` faults
     - each caught, by `test=workload`, `test=pacing`, `test=lost` or, for `eco_lost_writable`, `test=apb`

Release 1.1's fault patches name release 1.1's copy, so release 1.4's configuration plants them in its own copy with
`patch -p4` as the fault's build.

Coverage and mutants
--------------------

Sign-off's coverage and mutants on release 1.4's copy, with the function checks beside them (the crossings check
stopped at once, since it reads the layout):

::

    signoff run signoff/guillemot_release_1_4.toml --only lock,design,bench,coverage,mutants,crossings
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 396 s
    ERROR crossings    0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/release_1_4/top/final.odb

Lines 99.1% (793 of 800) and branches 96.2% (279 of 290), against release 1.0's 99.4% and 96.5%; mutants 30 of 30
and control mutants 20 of 20 caught.

Metal fix on the spares (trial 27a)
-----------------------------------

The mended functions differ from release 1.1's synthesized top in three places, which we read off its netlist:

- Each of the 43 take registers (`coef_write` and the 42 lane registers) has one gate pin on `awake` in its cone: the
  shared NAND3 of the lane enables and an AND4 for each register. All 44 move to `guard_done`.
- The acknowledge flop's OA211 reads `awake` on A2 beside `pixel_reset_n` on C. With A2 on the reset copy as well,
  the gate gives `pixel_reset_n && request_sync`.
- `coef_idle` is one NOR2 of `request_sync` and `acknowledge` with three loads. An AO21 (A1 and A2, B tied low) puts
  `guard_done` into it ahead of the loads.

flow/coef_reset_eco.tcl makes these changes on release 1.3's routed top: it finds the cones from the registers'
D pins back through the buffers of the released layout, drives the 44 pins from a spare buffer on `guard_done`,
takes the AO21 from the nearest spare group, and unwires the nets whose pins changed for the held-wiring route. Its
stages in eco/release_1_4.mk end in a top with no cell added, moved or removed.

Release 1.3's top did not exist on this machine yet, so the script was run on release 1.1's synthesized netlist,
with a new AO21, buffer and tie cell standing in for the spares, and sign-off's equivalence check compared the result
with release 1.4's synthesized netlist (a configuration copied from release 1.4's with `odb` on the trial's database):

::

    Coefficient ECO: 43 take registers, 44 pins on awake in their cones, 1 in the acknowledge cone
    Coefficient ECO: spares used: spare_test_1 spare_test_2; 7 nets to route
    PASS  equiv        6 of 6 items passed, 31 s

The same check on release 1.1's netlist without the change fails, which shows that it sees the change:

::

    FAIL  equiv        5 of 6 items passed, 25 s
            fail registers: 47 of 2487 registers' next states differ from the synthesised netlist:
            u_coef_transfer.acknowledge, u_coef_transfer.coef_address[0], ... and 42 more

Not run: the script on release 1.3's routed top, the choice of spares, the held-wiring route of the changed nets,
and every check of the layout.

The cone search on a routed top (probe 29a)
--------------------------------------------

While run 29 built the layouts, the script's cone search (everything before the choice of spares) was run on
release 1.0's routed top of that run (`top/eco.odb`, whose coefficient transfer is release 1.1's), in a scratch
folder. Repair had put three buffers in a chain on `awake` there, and the search counted their inputs as pins on
`awake`:

::

    Coefficient ECO: 43 take registers, 47 pins on awake in their cones, 3 in the acknowledge cone
    [ERROR FLW-0093] Coefficient ECO: 43 take registers and one awake pin in the acknowledge cone expected

The last buffer of the chain also drives an AND3 outside the cones, and moving the first buffer's input would
have taken the whole chain off `awake`, that AND3 with it, so the change would have reached logic that release 1.4
keeps. The script now moves
only the pins of logic cells and leaves each buffer with the loads that stay. On the same database:

::

    Coefficient ECO: 43 take registers, 44 pins on awake in their cones, 1 in the acknowledge cone

the 44 pins being the 43 AND4 inputs and the shared NAND3 of trial 27a, and the one the OA211's A2.

Once run 29 had routed release 1.1's top (probe 29b), the script as committed ran on a copy of that top's final database with
trial 27a's stand-ins (a new buffer, AO21 and tie cell in the place of spares, made by a scratch copy of the
script whose only changes are the procedures that pick a spare and free its pin), and sign-off's equivalence check
compared the result with release 1.4's synthesized netlist (`-D stage=trial`, the release 1.0 slice's views):

::

    Coefficient ECO: 43 take registers, 44 pins on awake in their cones, 1 in the acknowledge cone
    Coefficient ECO: spares used: spare_trial_0 spare_trial_1; 7 nets to route
    PASS  equiv        6 of 6 items passed, 31 s

The seven nets are `guard_done`, its copy for the take cones, `coef_idle` and the handshake's idle term, the two
buffered copies of `awake` that lost pins, and the pixel reset copy that gained the OA211's A2. On release 1.3's
top the spares' tie nets come on top.

The fix on release 1.3's top (run 29)
-------------------------------------

Run 29 built release 1.3's top and made the fix on it (`make r14-top`, 20 minutes on eight threads, with the GDS
and the stock views). The script took the nearest free BUFx2 and AO21 of group 24 and left 9 nets to route; the held
route routed them in one round, and the router patched no held net:

::

    Coefficient ECO: 43 take registers, 44 pins on awake in their cones, 1 in the acknowledge cone
    Coefficient ECO: spares used: spare_g24_02_BUFx2 spare_g24_08_AO21x1; 9 nets to route
    ECO route, round 1: 9 nets routed; the router's report lists 0 violations on this stage's nets and 25 among released nets
    ECO route: 9 nets routed, rounds: 1; every other net's wiring unchanged

The two nets beyond trial 27a's seven are the tie nets that the two spares' inputs left. The stage admits
violations in the router's report only where they touch no net of the stage and no new cell; the 25 were not read
one by one here (in releases 1.1 and 1.3 such entries were the released clock nets against their non-default
spacing, which sign-off holds to the LEF's), and sign-off's routing check passes. Sign-off's
checks of the result, in folders of their own (runs/release_1_4_run29.txt):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - `[frozen]` from release 1.3's final DEF
     - PASS, 7 of 7 keeps
   * - goals
     - 0 cells added, removed, resized or moved; 9 nets rerouted (at most 15)
   * - equivalence with release 1.4's RTL, crossings, structure, size
     - PASS (6, 8, 7 and 2 items), on release 1.3's stock slice views
   * - LVS, routing, placement
     - PASS (7, 6 and 4 items)
   * - timing on release 1.4's characterized slice views
     - setup +4.3 ps at SS, hold +3.7 ps at FF (release 1.3: +3.6 and +2.5 ps), 39 slack items
   * - bench, power, electrical, clocks and the constraint checks
     - PASS; 2.2419 Gpixel/s and 408.65 mW, as release 1.3

The flow's own final report reads setup +11.2 ps, hold +8.3 ps at SS and +3.3 ps at FF, on the slice's stock
views.

Not checked
-----------

- Before run 29, lock, design, bench, coverage, mutants and faults ran on release 1.4's sources, and equivalence on
  the netlists of trial 27a and probe 29b. On run 29's layout the checks in the table above ran first; run 29's own
  steps then ran the whole sign-off of the top (31 checks passed, `levels` failed on the slice's verdict from
  before its record row), the flat run (only the listed skew inside a slice fails) and both boundary checks (+1.0
  ps at worst), and the top's sign-off run again on the same build after the slice's gave SIGNOFF PASS, 32 checks
  (runs/release_1_4_run29.txt).
- The 10 ns margin for a write accepted during the reset is argued above and swept at one pair of clocks only.
- After a pixel reset `STATUS.locked` stays high about 32 `clk_pix` cycles longer, and with enable set the scaler
  arms again that much later (interface note, section Resets). The bench checks neither figure, and the other eleven
  runs pass.
- The coefficient steps of `test=reset_pix` and `test=reset_both` still carry release 1.0's second reset and spare
  lanes, and their comments describe the old rule. They pass unchanged.
