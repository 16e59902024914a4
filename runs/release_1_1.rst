Release 1.1: the lost-request count as an ECO (run 17)
======================================================

Release 1.1 adds `LOST_REQUESTS` (interface note, section Registers) as a functional ECO on release 1.0's routed
top. The RTL and bench change is `eco/release_1_1.patch`, which make applies to a copy of `rtl/`, `tb/` and `model/`
in `build/release_1_1/src`. The slices do not change. Every trial below started from the top of run 15, which the
clean-checkout run of release 1.0 (run 16) rebuilt byte for byte.

The change
----------

Synthesis of the patched top gave 49 new registers (the request flag in the sequencer, the 16-bit count, 16 more
bits of the transfer copy and the 16-bit register-side copy) and 17 changed ones (the read data bits 15:0 and the
error flag of the APB slave, whose next state now depends on offset 0x028). `flow/eco_cones.tcl` follows their
fan-in back to register outputs, ports and the slices and finds 768 gates and 481 boundary nets. Every other register
keeps its next-state function, which sign-off's equivalence check proves on the result.

`flow/eco_insert.tcl` copies the cones into the database under the prefix `eco_`, takes each boundary signal from its
nearest buffered copy (never from a port's own net), sweeps the changed registers' old cones (411 gates), places the
new gates at the mean place of their pins with every released cell locked, and puts each new flop beside a released
register of the same role: on its clock leaf, on its scan enable, and in its scan chain just ahead of it.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 17a
     - incremental global routing around the netlist edits
     - first hung in maze routing, because locking the released cells inside the incremental window marked every net
       for rerouting; with the locks moved out, it stopped with a segmentation fault in `updateDirtyRoutes`
   * - 17b
     - full global routing, detailed routing in the database, no repair
     - routed with no violation, but new gates placed between the spine and the APB registers drove up to 3.7 ns of
       slew, the read path from `apb_paddr[2]` missed setup by 13.7 ps, and a released path in the sequencer missed by
       6.6 ps, because the router had rewired 46 of the 534 clock nets, trunks among them (flow skew 181.8 to 188.8 ps)
   * - 17c
     - every other net held as special wiring in a scratch design from the DEF, only the changed nets routed
     - did not converge: 11,102 violations after the first iteration and 7,247 after the third; with the nets whose M1
       or M2 wires cross a new cell freed as well, 7,733 and then 4,121 after the third
   * - 17d
     - repair of slew and load on placement estimates before routing, with released logic held, then routing in the
       database, which reports every wire it changed
     - repair before routing added 5 buffers on three nets and left a setup miss of 0.9 ps on a released path on
       placement estimates; the route ran past a one-hour limit on eight threads without finishing and was stopped
       (one worker ran alone for the last 25 minutes). A second attempt on ten threads was stopped after 56 minutes, still in the detailed route's tail on one or
       two threads.

Why 17d's route does not end
----------------------------

A global route of the patch with `-allow_congestion` and five iterations (8 s) leaves 104 overflowing gcells with 142
tracks of overflow, every one of them in an 11 x 21 um patch of the spine, x 265.6 to 276.5 um and y 137.9 to
158.5 um::

    violation type: Horizontal congestion
        srcs: net:_02603_ net:_02624_ net:_02663_ net:eco__03797_ net:eco__04025_ net:eco__03692_ net:eco__03668_
        comment: capacity:4 usage:7 overflow:3
        bbox = (271.3200, 139.6500) - (271.8900, 140.2200) on Layer -

The placement by mean pin position pulls most of the copied read multiplexer onto the few free sites beside the
transfer registers in the middle of the spine, and the legalizer packs it there. The global router with 50
iterations spends minutes on that spot, and the detailed router's last workers run alone on it. Padding each new cell
by two sites on both sides while it is legalized made it worse, 249 gcells and 340 tracks over in the same spot,
because the horizontal wires between the spine's registers and the multiplexer still cross it. Moving each new cell to
the nearest site that a swept gate left (the old cones spread over x 220 to 320 um of the spine) made it worse again,
310 gcells and 390 tracks. The demand is in the nets themselves: every register that the read multiplexer selects now
drives a second wire to the copied cone, beside the wire to the part of the old cone that the upper read bits keep,
and across the spine, where the released wires are held, there are not tracks for both. A patch that keeps the old
cones and adds only the new term (for read data bit i, an OR with the read of offset 0x028 and bit i of the new
register, and for the error flag an AND with its inverse) would need some 40 gates and no new wire to those
registers. This ECO was set up to copy the resynthesized cones, so the choice between the two is left open, and both
would be judged at global routing before any detailed route.

Cells and chains
----------------

.. list-table::
   :header-rows: 1

   * - item
     - 17d (after the patch stage)
   * - cells added, estimate written before the first ECO run
     - 900 (817 in the copied cones and new flops, up to 83 for repair); the configuration's goal is at most 1,350
   * - cells added
     - 817 copied, 5 repair buffers before routing
   * - cells removed
     - 411, the old cones of the 17 changed registers
   * - cells resized or moved among the released ones
     - none
   * - top cells
     - 13,666 (13,255 released)

The new pixel-domain flops all stand beside registers of chain 33, which grows from 607 to 640 flops and so has an
even number of inverting flops now. The 16 register-domain flops join chain 35, from 599 to 615. The floorplan check
reads these chains on the patched database (`check_floorplan.tcl` on `patch.odb`, all four top chains PASS).

Function checks
---------------

`signoff run signoff/guillemot_eco.toml --only lock,design,bench,coverage,mutants,faults` on the patched copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - PASS
   * - bench
     - PASS, 12 runs, `bench_gpixel_per_s` 2.2419
   * - coverage
     - PASS, 99.4% of lines (795 of 800) and 96.6% of branches (280 of 290)
   * - mutants
     - PASS, 30 of 30 caught, control 20 of 20
   * - faults
     - PASS, 8 of 8 caught by the bench

The new run `test=lost` fails on release 1.0's RTL with
`BENCH FAIL test=lost, queue overfilled in a burst: read of 028 at 24765.642 ns got pslverr`, and passes on the
patched RTL with the eleven other runs. Each of the eight faults in `tests/cases/eco_lost_*.patch` was also run on its
own against the bench before it was listed, and each one failed it.

The specification
-----------------

Writing the new run from the interface note showed that the note of release 1.0 misdescribed when a frame request
acts on the request queue. The block takes each request, and decides each burst, 24 cycles before it is due, so a
burst that starts up to 17 cycles before a frame request is due is still sent, and a request due 16 cycles before it
is abandoned. The note now says so, the RTL is unchanged, and the bench's model follows the corrected text. The note
also asks the panel interface to keep 40 cycles between a line request and a following frame request, because a
closer pair is not specified.

What failed or was not run
--------------------------

- The ECO's layout is not finished, so the ECO's sign-off on a layout (timing, frozen keeps, goals, DRC, LVS, IR drop,
  equivalence with the resynthesized netlist), the own checks on the changed top and its hand-off views were not run.
  The item stands in signoff/pending.
- The detailed router rewires neighbours of the changed nets in the database (17b), which the requirement that only
  changed nets are routed again rules out, and holding the other wires (17c) did not converge. Neither is solved.
- Release 1.1 has no clean-checkout record.
