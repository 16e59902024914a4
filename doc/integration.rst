Guillemot-SCL integration notes
===============================

Guillemot-SCL is delivered as one hard block, `guillemot`, with eight copies of the hardened slice
`guillemot_slice` inside. These notes give what the chip needs to place, clock, power and time the block. Port
behaviour is in the Guillemot-SCL interface note.

Views
-----

`make` builds every view from the repository. Nothing below is committed, because each is generated.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - slice
   * - layout
     - `build/top/final.gds`
     - `build/slice/final.gds`
   * - abstract
     - `build/top/guillemot.lef`
     - `build/slice/guillemot_slice.lef`
   * - timing model
     - `build/top/guillemot_{slow,typical,fast}.lib`
     - `build/slice/guillemot_slice_{slow,typical,fast}.lib`
   * - netlist
     - `build/top/final.v` (the top with slices as instances) and the flat netlist `build/flat/guillemot.v`
     - `build/slice/final.v`
   * - parasitics
     - `build/top/final.spef`
     - `build/slice/final.spef`
   * - constraints
     - `constraints/guillemot.func.sdc`, `constraints/guillemot.shift.sdc`
     - `constraints/guillemot_slice.func.sdc`, `constraints/guillemot_slice.shift.sdc`

Each timing model is written in an OpenROAD session of its own corner, from constraints without a driving cell, so
that the fast view carries the fast clock-to-output. The kit has one set of extraction rules, so one SPEF serves the
slow and the fast corner. `make handoff` builds all of these.

Outline and pins
----------------

The block is a 589.68 x 294.84 um rectangle, wide. Signal pins sit on M4 and M5 on three edges:

- west, at the spine: `src_valid`, `src_ready`, `src_data`, `src_sof`, `src_eol`
- east, at the spine: `pix_line_req`, `pix_frame_req`, `pix_valid`, `pix_data`, `pix_sof`, `pix_eol`
- south: `clk_pix` at the middle, the APB port to its west, resets, `scan_en`, `test_mode`, `scan_in` and
  `scan_out` to its east

The north edge has no pins. The block routes signals on M1 to M7, so chip routing over it is limited to M8 and M9,
which carry the block's own power straps.

Clocks
------

`clk_pix` runs at 1.125 GHz (889 ps) and `clk_apb` at 100 MHz, asynchronous to each other. In shift mode both run at
10 ns. The insertion delay from the `clk_pix` pin to every flop and SRAM clock pin is at most 595 ps at SS, and the
skew across both levels at most 100 ps. The source and panel interfaces trade pixels with the block unretimed, so the
chip must balance the clocks of the timing generator and the panel interface to the block's insertion delay. The port
budgets below count from the mean clock arrival at the block's port registers, and each of those registers is held
within 5% of the period (44 ps) of that mean at every corner.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - `src_*`
     - func
     - 0, 400 ps
     - 0, 400 ps
   * - `pix_*`
     - func
     - 0, 400 ps
     - 0, 355 ps
   * - `apb_*`
     - func
     - 0, 5 ns
     - 0, 5 ns
   * - `scan_in`, `scan_out`
     - func
     - 0, 200 ps
     - 0, 200 ps
   * - every port
     - shift
     - 0, 4 ns
     - 0, 4 ns

Inputs are timed as driven by a BUFx4 of the kit, and outputs with a load of 5 fF. The two resets are asynchronous
inputs, bounded by one period of their own clock.

Slice budgets
~~~~~~~~~~~~~

The slice is timed with one set of port budgets for all eight placements. Every functional slice input is registered
on entry and every output comes from a register.

.. list-table::
   :header-rows: 1

   * - slice ports
     - budget
   * - `rst_pix_n`, `fill_*`, `seq_*`, `cfg_*`, `coef_*`, `scan_in`
     - input delay 0 to 400 ps from the mean clock arrival
   * - `out_*`, `scan_out`
     - output delay 0 to 400 ps from the mean clock arrival
   * - every port in shift mode
     - 0 to 4 ns

The 862 ps left after 27 ps of setup uncertainty is split about in half. The top's spine register reaches a slice pin
within about 340 ps at SS, and a slice input needs about 130 ps from its pin to its entry register.

Resets and test
---------------

Both resets are asynchronous at the pins and synchronized in their own domain, so each clock must run while its
reset is asserted. The minimum lengths are 16 `clk_pix` cycles and 4 `clk_apb` cycles. In shift mode `scan_en` and
`test_mode` are 1, and the reset synchronizers pass their pins through. The block has 36 scan chains of up to about
1,000 flops: bits 4k to 4k + 3 run through slice k, bits 32 to 34 through the top's pixel domain and bit 35 through
its APB domain. Every chain inverts at each scan flop, because the kit's scan flop has only a QN output.

Power
-----

VDD and VSS come in on M9 straps, 1.6 um wide at a 10.8 um pitch across the whole block. The static IR drop limit of
3% per rail, counted from the M9 straps, is shared out between the levels, because their drops add: 1.5% in the top's
grid down to the slice pins and the top's cells, and 1.5% in each slice's own grid. The figures assume 3 mW for each
`fakeram_256x64` and 5 mW for each `fakeram_256x128`.
