Guillemot-SCL integration notes
===============================

Guillemot-SCL is delivered as one hard block, `guillemot`, a 589.68 x 294.84 um rectangle. It holds eight copies of
the hardened column slice `guillemot_slice` (instances `u_slice_0` to `u_slice_7`) and the top logic in the spine
between them. Each slice contains six SRAM macros, four `fakeram_256x64` line banks and two `fakeram_256x128`
coefficient tables, which makes 48 in the block. The pixel clock runs at 1.125 GHz. These notes give what the chip needs
to place, clock, power and time the block. Port behaviour is in the Guillemot-SCL interface note, and the data path,
floorplan and clock structure are in the Guillemot-SCL plan.

The final layouts are the slice of run 13 and the top of run 15, which run 16 rebuilt byte for byte from a clean
checkout of release 1.0. Run 15 is run 13's top with its ECO run again, so that every slice input is held to the
kit's 320 ps slew limit. Both levels gave SIGNOFF PASS on these layouts. The
flat timing run times the slice of run 13 inside the top of run 15, and its figures are labelled run 15. Each table
names the run that its figures come from.

Views
-----

`make handoff` collects the views of both levels into `build/handoff` and writes `FILES.txt` there. For each file
the list gives what it holds, the flow step and log that wrote it, and the time. Its header names the commit of the
checkout and any uncommitted changes. The step refuses a file in the folder that is not a view of the build. Nothing
in the folder is committed.

.. list-table::
   :header-rows: 1

   * - files
     - view
     - made by
     - corners
   * - `guillemot.gds`, `guillemot_slice.gds`
     - layout
     - `flow/gds.tcl`, which streams the final DEF through KLayout with the kit's cell GDS
     - none
   * - `guillemot.lef`, `guillemot_slice.lef`
     - abstract
     - `flow/abstract.tcl`, in the SS session
     - none
   * - `guillemot_slow.lib`, `guillemot_typical.lib`, `guillemot_fast.lib`, and the same three of `guillemot_slice`
     - timing model, function mode only
     - `flow/abstract.tcl`, `write_timing_model`, one session per corner
     - SS, TT, FF
   * - `guillemot.v`, `guillemot_slice.v`
     - final netlist of each level
     - `flow/fill.tcl`
     - none
   * - `guillemot_flat.v`
     - flat netlist of both levels
     - `flow/flatten.tcl` (Yosys)
     - none
   * - `guillemot.spef`, `guillemot_slice.spef`
     - parasitics
     - `flow/fill.tcl`, OpenRCX with the kit's `rcx_patterns.rules`
     - one file a level for SS, TT and FF
   * - `guillemot.MODE.CORNER.sdc`, `guillemot_slice.MODE.CORNER.sdc` (MODE `func` or `shift`, CORNER `slow`,
       `typical` or `fast`)
     - stand-alone constraints
     - `flow/handoff_sdc.tcl`, one session per mode and corner
     - SS, TT, FF

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAM views
   * - slow
     - SS, 0.63 V, 100 C
     - TT, 0.7 V, 25 C
   * - typical
     - TT, 0.7 V, 25 C
     - TT, 0.7 V, 25 C
   * - fast
     - FF, 0.77 V, 0 C
     - TT, 0.7 V, 25 C

Layout
~~~~~~

The top's GDS has the slice merged in at its eight placements. The SRAM cells `fakeram_256x64` and `fakeram_256x128`
are empty in both GDS files and must be filled from the macros' own layout.

Abstracts
~~~~~~~~~

Each LEF obstructs the metal of its level over the whole outline, M1 to M9 for the top, where M8 and M9 carry the
supply mesh, and M1 to M6 for the slice. Both also obstruct the threshold-voltage implant layers (LVTN, LVTP, RVTN,
RVTP, SLVTN and SLVTP) over the outline. The supply pins are the top's M9 straps and the slice's M6 straps.

Timing models
~~~~~~~~~~~~~

Releases 1.0 and 1.1 carry `write_timing_model` views in function mode only, written in one session per corner from
the function-mode SDC with `set_driving_cell` taken out. Their check arcs are single values at an ideal input
transition and their inputs have no `max_transition`, so they hold only near the conditions of that session.

Release 1.2 replaces them by characterized views of the same layouts (`flow/characterize.tcl`). Each level has a
view for each mode and corner, and one view a corner for both modes, which is what the top's sign-off reads for the
slices. The session loads one corner, reads the level's routed database and SPEF and the mode's SDC without driving
cell, port loads or clock uncertainty, and times the extracted clock tree as propagated. It then sets each
combination of the table indices on the ports and reads the slack at every port.

- Setup and hold at every input are tables over the input's transition and the clock pin's transition. They count
  from the clock edge at the block's clock pin and contain the block's own 5% OCV derates (and the 10% derate of
  the SRAM views in the slice), because timers do not derate check arcs. A port bounded by `set_max_delay` (the
  resets in function mode) counts from that bound, not from the period.
- Clock-to-output at every output is a table over the clock pin's transition and the output load, nominal, without
  derates. The chip must derate these arcs by its own OCV, as the top's sign-off derates the slices by 5%. The kit's
  pins have smaller capacitances in early analysis than in late, so each output has two `rising_edge` arcs: the late
  one, and an early one conditioned `when` the clock pin is high, which it is just after its rising edge. A timer
  takes the larger in late analysis and the smaller in early analysis. Neither level has a combinational arc.
- The clock tree paths are tables over the clock pin's transition. At the slice they give the earliest and latest
  arrival over its registers; at the top the early and late latency of the reference register of the port budgets.
- An input's capacitance is its net inside the block, early and late (`rise_capacitance_range`). A clock pin's net is
  long, and its resistance hides part of its capacitance, so a clock pin gives the lumped capacitance that loads the
  clock driver of the level above as the extracted net does: BUFx12f for the slice (the top's tap buffers) and BUFx4
  for the top (the hand-off SDC's driver).
- Every input carries a `max_transition` and every output a `max_capacitance` at the largest index characterized.
- The slice's outputs are characterized in the top's context. A Liberty pin splits each output net in two, the
  slice's part and the top's, which a timer then times apart: the slice's driver sees the top's load lumped,
  unshielded by the top's wire, and the top's wire degrades the transition from the pin alone, which comes out faster
  than over the whole net. Where the slice's own net to the pin is resistive (the scan outputs, whose BUFx2 drives
  7.6 fF of wire) that made the earlier views 2 to 3.5 ps optimistic. Release 1.2's slice view therefore raises each
  output's late transition for the largest Elmore delay that release 1.1's top hangs on that pin, and takes the
  early tables with the load behind the top's most resistive wire there, scaled with the load. It holds for release
  1.1's top; in a top whose wires at the slice outputs were more resistive its late transitions would be raised too
  little. The top's own outputs are driven by buffers beside the pins, and its view takes the hand-off's lumped loads.

.. list-table:: Table indices and limits
   :header-rows: 1

   * - level
     - data input transition
     - clock pin transition
     - output load
     - limits the chip must honour
   * - slice
     - 5, 10, 20, 30, 40, 60, 80, 120, 160, 200, 240, 280, 320 ps
     - 16 to 40 ps in steps of 4
     - 0.5, 1, 2, 3, 4, 6, 8, 12, 16, 20, 24, 32 fF
     - 320 ps at inputs, 40 ps at `clk_pix`, 32 fF at outputs
   * - top
     - as the slice
     - 8, 12, 16, 20, 24, 30, 36, 42, 48 ps
     - 1, 1.5, 2, 3, 5, 7.5, 10, 15, 20 fF
     - 320 ps at inputs, 48 ps at `clk_pix` and `clk_apb`, 20 fF at outputs

The reasons for the ranges are in the run record (Timing models). The views are not valid outside these limits, or
where several inputs that meet in one gate before the first register see different transitions, because each was
characterized with every input at the same transition. The clock pin capacitance holds for a driver near the
reference one. The SRAM views exist at the typical corner only, so the SRAM derate is the same at all corners.

Netlists
~~~~~~~~

Each level's netlist is written after fill from the final database. It is scan stitched and has no power pins. Tie
cells are kept, and fillers and taps are left out. The layouts contain no decap, antenna or endcap cells. The flat
netlist is the two final netlists flattened by Yosys into one module, `guillemot`. The top netlist has the same
module name, and the two must not be read together. Names inside a slice become escaped identifiers such as
`\u_slice_0._00000_`, which neither SPEF uses. The flat netlist serves gate-level simulation, and timing with
parasitics uses the netlists of the two levels.

.. list-table:: Physical-only cells, slice of run 13, top of run 15
   :header-rows: 1

   * - netlist
     - tie cells, kept
     - fillers, left out
     - taps, left out
   * - `guillemot_slice.v`
     - 81
     - 239,720
     - 2,207
   * - `guillemot.v`
     - 22
     - 776,449
     - 11,152
   * - `guillemot_flat.v`
     - 670
     - 2,694,209
     - 28,808

Parasitics
~~~~~~~~~~

Each level is extracted after fill. One SPEF per level serves all three corners, because the kit has one set of
extraction rules. With the kit's cell libraries of the corner and the two SRAM views read, the slice SPEF is read at
each slice instance of `guillemot.v`, as the flat timing check does:

.. code-block:: tcl

   read_verilog guillemot_slice.v
   read_verilog guillemot.v
   link_design guillemot
   read_spef guillemot.spef
   foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7} {
     read_spef -path $slice guillemot_slice.spef
   }
   read_sdc guillemot.func.slow.sdc

The SRAM derates stand only in the slice constraints. A timing run of the whole block must also apply the four
`set_timing_derate` lines on `fakeram_256x64` and `fakeram_256x128` from `guillemot_slice.MODE.CORNER.sdc`.

Constraints
~~~~~~~~~~~

The project's SDC files in `constraints/` count the stream, panel and APB budgets from a register's clock pin, which
they find on the routed design through the sign-off tool's SDC procedures. `flow/handoff_sdc.tcl` reads each mode's
SDC at one corner on the routed database with its SPEF and propagated clocks, writes it back with `write_sdc`, and
replaces each `-reference_pin` delay by a number. An input delay gets the reference register's clock latency added
and an output delay gets it subtracted, the late latency for `-max` and the early latency for `-min`, as OpenSTA
counts a reference pin. The header of each file names the reference register of each clock and its early and late
latency. The files need nothing else, and their numbers hold for this layout and corner only. The slice files hold
one set of budgets for all eight placements.

Outline and pins
----------------

The slices stand in two rows of four, the north row R0 and the south row MX, with all slice ports facing the spine
between the rows. Slices `u_slice_2n` (north) and `u_slice_2n+1` (south) form column n, counted from the west, and
slice k delivers `pix_data` bits [10k+9:10k]. Signal pins are 0.024 um wide and 0.216 um deep on the die edge.

.. list-table:: Pins of the top, run 15
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - west
     - M4
     - `src_valid`, `src_ready`, `src_data[29:0]`, `src_sof`, `src_eol` (34)
     - y = 142.13 to 154.82 um at a 0.384 um pitch, at the middle of the spine
   * - east
     - M4
     - `pix_data[79:0]`, `pix_eol`, `pix_frame_req`, `pix_line_req`, `pix_sof`, `pix_valid` (85)
     - y = 140.45 to 156.60 um at a 0.192 um pitch, at the middle of the spine
   * - south
     - M5
     - `apb_*` (81), `rst_apb_n`, `clk_apb`
     - x = 261.02 to 294.07 um, west of `clk_pix`
   * - south
     - M5
     - `clk_pix`
     - x = 294.82 um, the middle of the edge
   * - south
     - M5
     - `rst_pix_n`, `scan_en`, `test_mode`, `scan_in[35:0]`, `scan_out[35:0]`
     - x = 295.58 to 327.10 um, east of `clk_pix`
   * - north
     -
     - none
     -
   * - whole outline
     - M9
     - `VDD` (54 straps), `VSS` (55 straps)
     - 1.6 um wide at a 10.8 um pitch, y = 1.071 to 293.769 um

The block routes signals on M1 to M7 and carries its supply up to M9. Because the top LEF obstructs M1 to M9 over
the whole outline, chip routing cannot cross the block.

Clocks
------

`clk_pix` runs at 1.125 GHz (889 ps) and `clk_apb` at 100 MHz, asynchronous to each other. In shift mode both run at
10 ns. `clk_pix` enters at the middle of the south edge, and its trunk runs north up the central channel to an H-tree
that feeds the clock pins of both slices in each column. The specification allows at most 595 ps of insertion delay
from the `clk_pix` pin to every flop and SRAM clock pin, and at most 100 ps of skew across both levels. The flat
timing run over both levels with extracted parasitics measures both.

.. list-table:: Insertion delay and skew in the flat run, function mode, run 15
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - insertion delay
     - skew
   * - `clk_pix`
     - SS
     - 31,357
     - 476.3 to 579.8 ps
     - 87.4 ps
   * - `clk_pix`
     - FF
     - 31,357
     - 289.9 to 378.8 ps
     - 78.0 ps
   * - `clk_apb`
     - SS
     - 609
     - 257.3 to 317.4 ps
     - 54.7 ps
   * - `clk_apb`
     - FF
     - 609
     - 158.1 to 219.8 ps
     - 53.0 ps

The skew is derated, counted below the last buffer that each pair of clock pins shares. Inside a slice the same run
reads 32.2 to 32.3 ps at SS and 30.3 ps at FF in function mode, and 28.6 ps and 25.8 ps in shift mode. Function
mode misses the plan's 30 ps budget for it.

Latency to balance
~~~~~~~~~~~~~~~~~~

The timing generator and the panel interface trade pixels with the block unretimed, and the chip must balance their
clocks to the block. The stream and panel budgets count from the mean clock arrival over the top's own `clk_pix`
registers, 1,829 of them, with the slices, their registers and the SRAMs left out. Sign-off measures the port delays
from this mean. The constraints take the register nearest the mean as the reference register, and the flat run finds
the same register through `at_level_registers` in `constraints/clock_reference.tcl`. The top's Liberty view carries
the reference register's early and late latency as the `clk_pix` `min_clock_tree_path` and `max_clock_tree_path`
(`flow/abstract.tcl`), so chip timing sees the latency to balance. `write_timing_model` alone would give a maximum
below the minimum, because the slices' latency is hidden in their own views.

Sign-off holds every port register within the port skew limit of 44.45 ps (5% of the period) of the mean, and run
15's sign-off read at most 28.8 ps (FF). The mean over the port registers alone is not used, because sign-off holds
the budgets to the mean over the level's registers (Guillemot-SCL plan, section Clocks and resets).

.. list-table:: Pixel clock reference of the top, run 15, function mode
   :header-rows: 1

   * - corner
     - mean over 1,829 registers
     - reference register
     - reference register, early and late
     - Liberty view, `clk_pix` min and max clock tree path, rise (fall)
   * - SS
     - 525.6 ps
     - `u_gather.data_stage[266]`
     - 488.3 and 563.0 ps
     - 480.0 and 551.9 ps (524.3 and 599.5 ps)
   * - TT
     - 397.8 ps
     - `u_config.slice_first[72]`
     - 370.1 and 425.6 ps
     - 364.8 and 418.6 ps (382.2 and 438.6 ps)
   * - FF
     - 324.2 ps
     - `u_config.slice_hstart[145]`
     - 302.5 and 346.0 ps
     - 298.6 and 340.8 ps (311.0 and 356.3 ps)

All figures count from the `clk_pix` pin and come from STA sessions on the routed top of run 15, one corner to a
session. The mean and the reference register's latency are taken with the SDC's driving cell (a BUFx4) on
`clk_pix`, and the hand-off SDC adds that latency to its budgets. The reference register differs from corner to
corner, because it is the register nearest the mean at the corners that the session loads. The Liberty view is
written without the driving cell, and its tree paths are scalars that do not follow the slew of the chip's driver.

The APB budgets count from the mean arrival over the 609 `clk_apb` registers, 287.8 ps at SS, 219.0 ps at TT and
181.2 ps at FF on run 15's routed top. The Liberty view gives `clk_apb` the tree paths of `write_timing_model`.

Port budgets
------------

The budgets are the specification's. The stream and panel ports count from the `clk_pix` reference above, and the
APB ports from the `clk_apb` mean.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - `src_valid`, `src_data`, `src_sof`, `src_eol`
     - `clk_pix`
     - func
     - 0, 400 ps
     -
   * - `src_ready`
     - `clk_pix`
     - func
     -
     - 0, 400 ps
   * - `pix_line_req`, `pix_frame_req`
     - `clk_pix`
     - func
     - 0, 400 ps
     -
   * - `pix_valid`, `pix_data`, `pix_sof`, `pix_eol`
     - `clk_pix`
     - func
     -
     - 0, 355 ps
   * - `apb_*`
     - `clk_apb`
     - func
     - 0, 5 ns
     - 0, 5 ns
   * - `scan_in[34:0]`, `scan_out[34:0]`
     - `clk_pix`
     - func
     - 0, 200 ps
     - 0, 200 ps
   * - `scan_in[35]`, `scan_out[35]`
     - `clk_apb`
     - func
     - 0, 5 ns
     - 0, 5 ns
   * - pixel domain ports, `rst_pix_n`, scan bits 0 to 34
     - `clk_pix`
     - shift
     - 0, 4 ns
     - 0, 4 ns
   * - register domain ports, `rst_apb_n`, scan bit 35
     - `clk_apb`
     - shift
     - 0, 4 ns
     - 0, 4 ns

Both clocks have 27 ps of setup and 8 ps of hold uncertainty, and cells and nets are derated by 5% each way. The
inputs are driven by a `BUFx4_ASAP7_75t_R`, and the outputs drive 5 fF each.

- In function mode each reset reaches only the reset pins of its synchronizer. It is bounded to 889 ps from the pin,
  without clock latency, and has no hold check.
- `scan_en` and `test_mode` are held at 0 in function mode and at 1 in shift mode. Neither is timed, and no capture
  mode is timed.
- Paths between `clk_pix` and `clk_apb` pass a two-flop synchronizer or a held four-phase handshake. They are bounded
  to one pixel period (889 ps, 10 ns in shift mode) without clock latency and have no hold check.
- The pixel chains' scan ports get 200 ps, not the stream's 400 ps, because a chain from a north slice crosses the
  block to the south pins without a register at the top. In function mode they carry nothing that the chip samples.

Resets
------

Both resets are active low, asynchronous at the pins and synchronized by two flops in their own domain. Each clock
must therefore run while its reset is asserted. A reset of one domain leaves the other running, and no transfer is
taken on either interface while the logic behind it is in reset. The coefficient table keeps its contents through
both resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - while asserted
     - after release
   * - `rst_pix_n`
     - 16 `clk_pix` cycles
     - `src_ready` and `pix_valid` are low from the 2nd rising edge of `clk_pix` after the fall, and line requests
       are ignored. The APB registers keep their values.
     - `src_ready` is high again from the 8th rising edge of `clk_pix` after the rise, and line requests sampled at the
       first 8 rising edges are ignored. If enable is still set, the scaler is armed again, and a frame request starts
       a frame once it is armed.
   * - `rst_apb_n`
     - 4 `clk_apb` cycles
     - `apb_pready` is low from the 1st rising edge of `clk_apb` after the fall. The registers return to their reset
       values, which clears enable. A running scaler completes its frame and stops.
     - `apb_pready` is high again from the 3rd rising edge of `clk_apb`.

From release 1.4 a pixel reset loses a coefficient lane in flight unless the lane was taken before the reset, and it
loses a `COEF_DATA` write that is accepted after the reset starts, before `STATUS.locked` shows it. Software must
reload each word that it was writing, once `STATUS.locked` reads low. Up to release 1.3 such a lane can instead be
taken after the reset ends. In shift mode each synchronizer passes its pin straight through, which gives the scan
patterns control of the resets. The full rules, with the edges at which the scaler is armed again, are in the
Guillemot-SCL interface note, section Resets, and the table counts edges as that note does (section Ports).

Scan
----

All flops except the top's 18 synchronizer flops are scan flops on a chain. The chains are stitched by location after
placement, one clock domain per chain, and the slice chains pass through the top's scan ports unregistered.

.. list-table:: Scan chains, slice of run 13, top of run 15
   :header-rows: 1

   * - `scan_in`, `scan_out` bits
     - level
     - clock
     - flops
   * - 4k to 4k + 3
     - slice k (`u_slice_k`)
     - `clk_pix`
     - 921, 921, 921 and 922
   * - 32 to 34
     - top
     - `clk_pix`
     - 607 each
   * - 35
     - top
     - `clk_apb`
     - 599

In shift mode `scan_en` and `test_mode` are 1 and both clocks run at 10 ns. In function mode both are 0. The kit's scan
flop has only a QN output, and a chain inverts at each flop. A chain of an odd number of flops therefore delivers its
data inverted at `scan_out`. The RTL has the scan ports at both levels with `scan_out` tied low, and the chains exist
only in the netlists.

The scan shift simulation (Icarus, `scripts/scan_shift.sh`) shifted 64 bits through each of the 36 chains on the
netlists of the slice of run 13 and the top of run 15, with none wrong. No capture patterns were generated or
simulated, and fault coverage was not measured.

Power
-----

VDD and VSS enter on the M9 straps in the pin table. Below them an M8 mesh of the same width and pitch joins M7 straps
(0.544 um wide at a 9.648 um pitch), which carry a VDD and VSS pair on each slice's centre line and drop onto the
slices' M6 straps. M5 and M6 straps at a 5.4 um pitch and M1 and M2 rails feed the cells of the top. The slice brings
its supply on M6 straps across its whole width (25 VDD and 25 VSS pins, 0.288 um wide at a 5.4 um pitch), and the
SRAMs' M4 rails join the M5 straps that pass over them.

The specification limits static IR drop to 3% per rail. Because the drops of the two levels add, we share the limit
out equally. The top's grid may drop 1.5% from the M9 pins down to the slice pins and the top's cells, and each
slice's grid 1.5% from its M6 pins.

.. list-table:: Power and static IR drop at TT, sign-off of the slice of run 13 and the top of run 15
   :header-rows: 1

   * - level
     - power, workload
     - IR drop, VDD
     - IR drop, VSS
     - limit
   * - top, whole block
     - 408.6 mW
     - 0.896% (6.27 mV)
     - 1.098% (7.69 mV)
     - 1.5%
   * - slice, each
     - 50.5 mW
     - 0.48% (3.39 mV)
     - 0.51% (3.57 mV)
     - 1.5%

The sum of the two levels is at most 1.61% (VSS) and 1.38% (VDD) of 0.7 V. Power comes from the bench's sustained
workload in function mode. The activity comes from a simulation without cell delays and leaves out glitch power. The
block figure counts each slice at 50.52 mW. The drop is static, with ideal supplies at the pins, and takes 3 mW for each
`fakeram_256x64` and 5 mW for each `fakeram_256x128`. Power and drop therefore rest on estimates for the SRAMs.

Slice
-----

The slice is 133.056 x 133.92 um. Its ports sit on the spine edge on M5 with the clock pin at the middle, and it routes
M1 to M6.

Slice budgets
~~~~~~~~~~~~~

One set of port budgets serves all eight placements. Next to the slice, a spine register drives each slice input
and registers each slice output. Inside it, each functional input is registered on entry and each functional output
comes from a register.

.. list-table::
   :header-rows: 1

   * - slice ports
     - mode
     - input delay (min, max)
     - output delay (min, max)
   * - `rst_pix_n`, `fill_*`, `seq_*`, `cfg_*`, `coef_*`, `scan_in[3:0]`
     - func
     - 0, 400 ps
     -
   * - `out_*`, `scan_out[3:0]`
     - func
     -
     - 0, 400 ps
   * - the same ports
     - shift
     - 0, 4.5 ns
     - 0, 4.5 ns

The budgets count from the mean clock arrival over the slice's registers, which run 13's sign-off put at 164.3 ps at
SS, 123.1 ps at TT and 101.6 ps at FF from the slice's `clk_pix` pin. Each side gets 400 ps of the 862 ps left after
setup uncertainty. In shift mode the slice allows 0.5 ns more than the top's 4 ns for the wires from the top's pins.
`scan_en` and `test_mode` are wired straight to their loads and held constant in each mode, as at the top. The SRAM
delays are derated by 10% each way, because their views exist at TT only.

Closure in all eight placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Against these budgets the slice signs off at +9.8 ps setup (SS) and +7.4 ps hold (FF) in run 13. The top, timed on
the slice's views, signs off at +1.0 ps setup (SS) and +4.1 ps hold (FF, +6.5 ps at SS) in run 15.

The flat timing run (`make check-flat-timing`, `scripts/flat_timing.tcl`) reads both final netlists with both SPEF
files, the top constraints and the slice's SRAM derates, with propagated clocks. It counts the stream and panel
budgets from the same reference register as the top's sign-off and times the bank-to-window paths of all eight
instances. In function mode run 15 meets setup by +1.0 ps at SS and hold by +6.5 ps at SS and +4.1 ps at FF, and
shift mode meets both too. The run also reports every pin over its slew limit across both levels. Run 15 has none.
Run 13 had 50 at SS, on the slices' first cells behind inputs that the top drove slowly, before the top's ECO held
the slice inputs to the kit's 320 ps (run record Slew into the slices).

.. list-table:: Bank-to-window paths in the flat run, function mode, run 15
   :header-rows: 1

   * - instance
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - `u_slice_0`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_1`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_2`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_3`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_4`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_5`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_6`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps
   * - `u_slice_7`
     - +443.6 ps
     - +186.3 ps
     - +515.1 ps
     - +190.9 ps

These paths are not timed in shift mode. They include the SRAM access, and the figures are therefore estimates with
the 10% derate.

Timing model at the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make check-model-boundary` (`scripts/model_boundary.tcl`) times the top twice, once on the slice's Liberty view and
once flat with the slice netlist and SPEF in all eight instances, and compares the worst slack through each slice pin:
setup at SS and TT and hold at TT and FF, in both modes. The difference is the view's slack less the flat slack, so a
positive difference means that the view is optimistic, and the check fails beyond 2 ps of optimism.

On release 1.1's top, release 1.0's views (which release 1.1 keeps) are optimistic by up to +70.3 ps of setup at SS
(`u_slice_7/cfg_hstep[3]`) and +7.1 ps of hold at FF (`u_slice_3/fill_column[0]`), because their arcs are single
values at an ideal input transition. Release 1.2's views (run 23, as in trial 22a) are within +1.0 ps of flat timing
at every pin, mode and corner. Their outputs are pessimistic by up to 9.0 ps of hold at TT (`u_slice_0/out_data[9]`) and 5.9 ps of
setup at SS (`u_slice_3/scan_out[0]`), the price of taking them behind the top's nets (section Timing models). The
per-group figures are in the run record (Timing models). Across the slice boundary the flat run stays the reference.

Release 1.1
-----------

Release 1.1 adds one read-only register, `LOST_REQUESTS` at offset 0x028 (Guillemot-SCL interface note, section
Registers), as a functional ECO on release 1.0's top. For integration it changes little:

- Nothing changes at the pins: the same ports, pin shapes, pin order and outline. The slices are release 1.0's.
- An APB read of 0x028 now completes without `apb_pslverr` and returns the count; a write still gets `apb_pslverr`.
- The 49 new flops join the scan chains of the released registers beside which they stand. Chain 33 grows from 607
  to 640 flops and chain 35 from 599 to 615. Chains 32 and 34 and the slice chains do not change. Chain 33 now has an
  even number of inverting flops, so its data leaves `scan_out[33]` true where release 1.0 delivered it inverted.
  Chain 35 stays odd. The scan shift simulation reads the chain table from the layout, so it follows the change.
- The interface note now gives the exact cycles in which a frame request acts on the request queue, and it asks
  the panel interface to leave at least 40 cycles between a line request and a following frame request. The RTL of
  release 1.0 behaves the same way.

The figures that move, from sign-off of release 1.1 (run 19 in the Release 1.1 record, whose layout is byte for
byte that of the development run trial 18b): setup slack at SS +2.1 ps (release 1.0: +1.0 ps),
hold slack at FF +3.2 ps (+4.1 ps), standard-cell area of the top 1,900.9 um2 (1,863.8 um2) with 258 cells added and
none moved, wire length 236,290 um (231,117 um), power 408.65 mW (408.57 mW), sign-off's clock latency 528.9 ps
(525.6 ps) and skew 45.8 ps (42.6 ps); IR drop is unchanged at 7.687 mV. In the flat run over both levels, hold at FF
is +2.8 ps (+4.1 ps).

Release 1.2
-----------

Release 1.2 changes the Liberty views of both levels (section Timing models) and nothing else: the layouts, netlists,
SPEF, LEF, GDS and SDC files are release 1.1's. `make handoff RELEASE=1.2` writes its views to
`build/release_1_2/handoff`, with release 1.1's files and, for each level, a view per mode and corner
(`guillemot_func_slow.lib` and so on, `guillemot_slice_func_slow.lib` and so on) and one per corner for both modes
(`guillemot_slow.lib`, `guillemot_slice_slow.lib` and so on). The top's sign-off of release 1.2 reads the slices'
views for both modes.

Release 1.2 is commit 3f0b839, built in run 23 from a clean checkout in one `make signoff`. Its top, timed through
the new slice views, gives SIGNOFF PASS with setup +2.1 ps at SS and hold +2.8 ps at FF, as flat timing does. Like
releases 1.0 and 1.1 it goes to integration with the skew inside a slice listed (section Clocks).

For integration:

- Time the block with `guillemot_MODE_CORNER.lib` in each mode, or with `guillemot_CORNER.lib` in both.
- Derate the delay arcs by the chip's own OCV and the check arcs not at all, since the block's derates are inside
  them.
- Hold `clk_pix` and `clk_apb` to 48 ps of transition, the data inputs to 320 ps and the outputs to 20 fF.
- Balance the chip's clock to the clock tree paths of the view, which give the reference register's early and
  late latency over the clock pin's transition.

Spare cells
-----------

Release 1.3 adds spare groups to both levels for a later metal-only fix (run record Spare cells). The slice holds 17
groups of 24 spares, 408 in all, over its standard-cell area. The top holds 35 groups, 242 spares, where its own
cells are: 13 logic groups of 10 spares on the spine, 4 at the APB registers on the south edge and in the middle
channel, and 18 repeater groups of 4 spares in the channels and edge strips. Every function cell lies within 30 um
(Manhattan) of a group's centre at its own level: at most 26.2 um in the slice and 27.6 um at the top. Nothing
changes at the pins, and the LEF of each level is release 1.1's.

Every spare and tie instance is named `spare_gNN_...` (`spare_g03_07_NOR2x1`, tie cell `spare_g03_tie1`, tie net
`spare_g03_tie1_low`), so an ECO script finds them with `get_cells spare_*` or by the prefix in odb. The hand-off
lists each spare with its cell, group, place and orientation in `guillemot_slice.spares.txt` and
`guillemot.spares.txt`, with each group's centre. The slice's list holds for all eight instances, at the place of the
instance.

A metal-only fix may use:

- the spares: DFFHQNx1, INVx1, INVx2, BUFx2, BUFx4f, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1 and
  OAI22x1 (slice), AO21x1, OA21x2 (slice), XOR2x2, XNOR2x2 (slice) and MAJx2 (slice), all LVT;
- a tie cell's output for a constant 0, and an unused spare inverter on a tie net for a constant 1.

Each spare input is tied low through its group's tie cells and each output is open, so a fix must first cut the
input's tie wire. The threshold voltage of a spare cannot change in metal, so a fix that needs RVT or SLVT timing
must be taken as LVT.

The spare flops are off the clock tree and the scan chains. A fix that connects a spare flop's clock to a leaf of the
tree adds that pin's load to the leaf, which moves the leaf's arrival and the skew, so the tree must be timed again
with the new load. A spare flop is on no scan chain, so a fix that uses one loses scan access to that register:
its state cannot be shifted in or out, and test patterns must treat it as uncontrolled.

Release 1.3's figures, from run 24 (Spare cells record), against releases 1.0 and 1.2: slice setup at SS +9.4 ps
(+9.8 ps) and hold at FF +7.4 ps (unchanged); top setup +3.6 ps (+2.1 ps) and hold +2.5 ps (+2.8 ps), on release
1.3's slice views; flat over both levels, setup +3.6 ps at SS and hold +2.5 ps at FF, with insertion delay and skew
unchanged. The slice's views are characterized again on release 1.3's slice and differ little from release 1.2's:
pin capacitances by at most 0.006 fF, and table values by at most 0.56 ps at SS, 0.49 ps at TT and 0.37 ps at FF.
Sign-off's `clock_tree` keep counts each added flop as a change, so both configurations list the spare flops under
the `[frozen]` table's `except`, and `make check-clock-tree` shows the released trees unchanged. The slice gives
SIGNOFF PASS so (run 25).

Known weaknesses and what was not run
-------------------------------------

- The skew inside a slice misses the plan's 30 ps budget in function mode (section Clocks), and three attempts have
  not closed it. The skew across both levels meets the specification's 100 ps. The clock trims balance at SS only,
  and the clock pins inside a slice spread wider at FF (19.5 ps) than at SS (12.2 ps) in the slice of run 13. The
  plan gives the budget in section Clocks and resets.
- The SRAM timing views are typical only and are read at all corners with a 10% derate. Each figure that includes
  an SRAM path is therefore an estimate. The SRAM power is taken as 3 mW and 5 mW a macro, which makes power and IR
  drop estimates too.
- The ASAP7 FF Liberty is characterized at 0.77 V and 0 C, and the kit has no other fast corner. Hold at FF was
  checked at 0 C only.
- No device-level LVS was run. The kit has no LVS deck, and `make lvs` of OpenROAD-flow-scripts gives no LVS on ASAP7
  as installed. Sign-off runs an LVS of its own, which traces the GDS metal and vias to the cells' pins without
  extracting devices. It found no short and no open in the slice of run 13 or the top of run 15, stopping at the
  slice pins at the top and taking the SRAMs as black boxes.
- Sign-off DRC ran on a sample of windows (354 of 1,770 at the top in run 15, 40 of 196 in the slice in run 13),
  and markers in rules that stock blocks break too are not judged.
- In releases 1.0 and 1.1, shift mode has no Liberty view, and the Liberty tree paths do not follow the slew of the
  chip's clock driver. Release 1.2's views have both (section Timing models).
- No capture patterns were run, and fault coverage is unknown. Dynamic IR drop, electromigration and crosstalk were
  not analysed.
- The slice's timing model of releases 1.0 and 1.1 is optimistic at inputs that the top drives slowly and, by about
  6 ps of hold, at its outputs. Release 1.2's is within 1.0 ps of optimism at every slice pin (run 23), and
  pessimistic at its outputs by up to 9.0 ps of hold; it is taken behind release 1.1's top's nets and holds for that
  top (section Timing model at the slice boundary). The flat run is the reference.
- Release 1.3's top has not been signed off with the spare flops excepted: run 24 gave SIGNOFF OPEN on the
  `clock_tree` keep before the `except` entry, and run 25 stopped before the top was built.
- The spares sit where the released M2 left their pins free, so a group's spares spread over up to 8 um around its
  point and a fix's wire to a spare may be longer than the reach alone suggests. Spare flops are DFFHQNx1 without a
  scan input.
- The characterized views assume that every input of a level sees one transition, since each was characterized
  with all inputs at the same value. Where inputs with different transitions meet in one gate before the first
  register (the APB decode of the top), a timer reads the view with the transition of the pin alone.
