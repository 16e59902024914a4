Guillemot-SCL plan
==================

Guillemot-SCL scales RGB video of up to 3840 x 2160 onto the subpixels of a 7680 x 4320 RGBW panel, with no
intermediate RGB grid. Eight copies of one hardened column slice (`guillemot_slice`, instances `u_slice_0` to
`u_slice_7`) each render one 10-bit subpixel per cycle for 960 panel columns. The top (`guillemot`) holds the APB
registers, the line sequencer, the scatter of source columns to the slices and the gather of their subpixels into one
80-bit word per cycle. The kit is ASAP7 and the pixel clock `clk_pix` runs at 1.125 GHz (889 ps) at SS, 0.63 V,
100 C. The register clock `clk_apb` runs at 100 MHz and is asynchronous to it.

What is seen at the ports and registers is given in the Guillemot-SCL interface note. This plan gives the arithmetic
behind each output value, the pipeline, and the floorplan and clocking that carry it.

Sizing
------

The vertical tap count `VTAPS` is a parameter of both levels (3 to 5, planned at 4). A slice has `VTAPS` + 1 line
banks (`fakeram_256x64`) and two copies of the coefficient table (`fakeram_256x128`, one word a kernel up to
`VTAPS` = 4). The slice and the model are written for any `VTAPS`, and the choice was made at the first synthesis
against the estimate of 24,000 cells per slice and 204,000 in all.

.. list-table::
   :header-rows: 1

   * - `VTAPS`
     - slice cells
     - macros per slice
     - block cells (8 slices and top)
   * - 3
     - 23,875
     - 6
     - about 203,000
   * - 4
     - 30,826
     - 7
     - about 259,000
   * - 5
     - 36,623
     - 9
     - about 305,000

The counts come from a flat synthesis of the slice with ABC on ASAP7 RVT at SS, before scan and placement (run
record in runs/, trial synthesis). We set `VTAPS` = 3, which is nearest the estimate, so a slice holds four line banks
and two coefficient copies, 48 macros in all. The filter, window and blend scale with the tap count and hold about two
thirds of the cells. Three taps cost some sharpness in the vertical interpolation, and throughput does not change.

Throughput is 8 subpixels per cycle. A line of 3840 words starts at most every 3856 cycles, which gives
7680 / (3856 x 0.889 ns) = 2.24 Gpixel/s against the 2.03 Gpixel/s that 8K60 panel timing needs.

Data path
---------

Each slice owns 960 panel columns and stores up to 488 source columns of each line: the 480 that its own columns map
to at 2x, and an apron of four columns beyond each seam. Software sets the stored range of slice k with `SLICE_FIRST`
and `SLICE_WIDTH`. All column numbers below are local to the slice (0 is `SLICE_FIRST`), and W is `SLICE_WIDTH`. H is
`SRC_SIZE.height`.

Positions
~~~~~~~~~

Word j of a line (0 to 3839) is subpixel j mod 4 (red, green, blue, white) of panel column j/4 of the slice. Its
source position is

    x(j) = `SLICE_HSTART` + j x `HSTEP`

in columns with 16 fraction bits, a two's complement number. The integer part x0 = floor(x) may be negative at the
left picture edge. The horizontal phase p is bits [15:13] of x, so eight phases are used.

Output line y has the vertical position v(y) = `VSTART` + y x `VSTEP`. Its integer part is L and its vertical phase q
is bits [15:14] of v, so four phases are used. The position x is kept in 28 bits and v in 30 bits, two's complement,
which no register value in its stated range can overflow.

The table holds 5 sets of 8 x 4 kernels (160 words). At 4x the positions step by 1/16 of a column, so every second
position is taken to the phase below. The kernel for phase p is designed for the centre of its interval, p/8 + 1/16,
and the kernel for vertical phase q for q/4 + 1/8, so the position error is at most 1/16 of a source column
horizontally and 1/8 of a source line vertically. The model
reports the error figures for 2x and 4x (section Model).

Window
~~~~~~

Tap row r (0 to `VTAPS` - 1) of line y reads source line

    l(r) = clamp(L - C + r, 0, H - 1),   C = floor((VTAPS - 1) / 2)

so at `VTAPS` = 3 the rows are lines L - 1 to L + 1. Tap column i (0 to 3) of word j reads local column

    c(i) = clamp(x0 - 1 + i, 0, W - 1)

so the outermost line and column of the picture are repeated. Window pixel P(r, i) is that source pixel, with red,
green and blue of 10 bits each. Its white is min(R, G, B) and its luma is Y = (R + 2G + B) >> 2, truncated.

The sample S(r, i) for word j is the channel j mod 4 of P(r, i): red, green, blue or white.

Gradients, direction and strength
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gradients are taken on the luma of four rows, a = 0 to 3, which are tap rows clamp(C - 1 + a, 0, VTAPS - 1), and
the four tap columns, b = 0 to 3. Write Y[a][b] for that luma and d(u, w) for the absolute difference of u and w.
The four sums are

- horizontal: gh = d(Y10, Y11) + d(Y11, Y12) + d(Y12, Y13) + d(Y20, Y21) + d(Y21, Y22) + d(Y22, Y23)
- vertical: gv = d(Y01, Y11) + d(Y11, Y21) + d(Y21, Y31) + d(Y02, Y12) + d(Y12, Y22) + d(Y22, Y32)
- falling diagonal: gd = 2 d(Y11, Y22) + d(Y01, Y12) + d(Y12, Y23) + d(Y10, Y21) + d(Y21, Y32)
- rising diagonal: ga = 2 d(Y12, Y21) + d(Y02, Y11) + d(Y11, Y20) + d(Y13, Y22) + d(Y22, Y31)

Each is at most 6 x 1023, so 13 bits. The direction is the index of the smallest sum, in the order gh (0), gv (1),
gd (2), ga (3), and the first one wins a tie. Interpolation then runs along the direction in which the picture varies
least. The strength is s = min(15, (gmax - gmin) >> 4), where gmax and gmin are the largest and smallest of the four.

Coefficients and blend
~~~~~~~~~~~~~~~~~~~~~~

The isotropic kernel is read from copy 0 of the table at address {3'd0, q, p} and the directional kernel from copy 1 at
{3'd1 + direction, q, p}. Both copies hold the same table. With a(r, i) and e(r, i) the isotropic and directional
coefficients (signed 8-bit), the blended coefficient is

    b(r, i) = (16 - s) x a(r, i) + s x e(r, i)

a signed 12-bit value. A kernel whose coefficients add to 64 has unit gain, which the blend keeps at 1024 for every
strength. Rounding b to 8 bits here would change the gain with the strength, so the four fraction bits of the blend are
dropped only once, in the final rounding.

Filter
~~~~~~

    acc = sum over r and i of S(r, i) x b(r, i)
    out = clamp((acc + 512) >> 10, 0, 1023)

acc is a signed sum of 4 x `VTAPS` products of a 10-bit sample and a 12-bit coefficient, and the shift is arithmetic.

Slice
-----

Ports
~~~~~

The ring position that a tap row reads (0 to `VTAPS` - 1) and a lane number each take E = clog2(`VTAPS`) bits, which
is 2 at 3 and 4 taps and 3 at 5.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - `clk_pix`, `rst_pix_n`
     - in
     - 1
     - clock, synchronous reset from the top (active low)
   * - `fill_valid`
     - in
     - 1
     - source pixel for the fill bank
   * - `fill_column`
     - in
     - 9
     - its local column
   * - `fill_data`
     - in
     - 30
     - the pixel
   * - `fill_last`
     - in
     - 1
     - last pixel of the line for this slice; flushes a half-filled word
   * - `seq_start`
     - in
     - 1
     - start an output line
   * - `seq_sof`
     - in
     - 1
     - with `seq_start`: the line is line 0 of a frame
   * - `seq_rotate`
     - in
     - 1
     - the fill bank becomes the newest tap row
   * - `seq_vphase`
     - in
     - 2
     - with `seq_start`: vertical phase q
   * - `seq_edge`
     - in
     - E x `VTAPS`
     - with `seq_start`: ring position read by each tap row (field r in bits [E r + E - 1 : E r])
   * - `cfg_hstart`
     - in
     - 26
     - `SLICE_HSTART` of this slice
   * - `cfg_hstep`
     - in
     - 16
     - `HSTEP`
   * - `cfg_width`
     - in
     - 9
     - `SLICE_WIDTH` of this slice
   * - `coef_write`
     - in
     - 1
     - one lane of a kernel word
   * - `coef_address`
     - in
     - 8
     - table address
   * - `coef_lane`
     - in
     - E
     - tap row of the lane
   * - `coef_data`
     - in
     - 32
     - four coefficients
   * - `out_valid`, `out_sof`, `out_eol`
     - out
     - 1
     - word present, first word of a frame, last word of a line
   * - `out_data`
     - out
     - 10
     - the subpixel
   * - `scan_en`, `test_mode`
     - in
     - 1
     - shift mode controls, wired straight to their loads
   * - `scan_in`, `scan_out`
     - in, out
     - 4
     - scan chains; `scan_out` is 0 in the RTL

Every functional input is registered on entry and every functional output comes from a register, so one set of port
budgets holds in all eight placements. The `cfg_*` ports are static while the scaler runs.

Line banks
~~~~~~~~~~

The `VTAPS` + 1 banks form a ring. Ring positions 0 to `VTAPS` - 1 hold the tap lines, oldest first, and position
`VTAPS` is the fill bank. The bank at ring position n is (pointer + n) mod (`VTAPS` + 1). `seq_rotate` steps the
pointer by one, so the fill bank becomes the newest tap line and the oldest becomes the fill bank.

A fill bank word holds local columns 2a (bits [29:0]) and 2a + 1 (bits [59:30]) at address a, with bits [63:60] zero.
The slice keeps each even column until its odd neighbour arrives and writes the word then. `fill_last` on an even
column writes the word with the upper pixel zero. The fill bank is never a tap row, so a fill write never meets a read
of the same bank.

With each `seq_start` the slice takes `seq_edge` and the pointer, and keeps the bank of each tap row for the whole line,
so a later rotation does not disturb the words still in flight. A `seq_rotate` in the same cycle as `seq_start` takes
effect after the line has taken the pointer, so the top rotates at least one cycle ahead of the line it prepares. The top rotates only between lines, and the next fill
write reaches the new fill bank after the last read of the old tap row.

Pipeline
~~~~~~~~

One word enters every cycle of a line, and every stage carries its word's phase, channel and markers in lockstep.

1. Phase. The accumulator steps by `cfg_hstep` each cycle from `cfg_hstart`. It gives x0, p and the channel.
2. Bank read. The window holds three words per tap row, the words with addresses floor((x0 - 1) / 2) to that plus 2.
   When that first address steps, the word with the new last address (clamped to the stored range) is read from the
   bank of every tap row. At the start of a line three reads fill the window before the first word leaves this stage.
3. Window. The read data passes the ring select (a (`VTAPS` + 1):1 select for each tap row) straight into the window
   register. This cycle holds only the SRAM access, its wire and the select.
4. Pick. The four tap columns are picked from the six held pixels by x0 and the clamps, and white and luma are formed.
5. Gradients, direction and strength, in as many stages as the clock needs.
6. Coefficients. Both copies are read in the same cycle at the addresses above, and their outputs are registered
   before any logic.
7. Blend, then filter: 4 x `VTAPS` products, an adder tree, rounding and the clamp, in as many stages as the clock
   needs.

Read address to window register is two cycles, and the plan allows at most three, because the phase pipeline runs in
lockstep with the window. The slice latency from `seq_start` at its port to the first `out_valid` is a parameter of the
slice, `LATENCY`, of at most 36 cycles, and the top builds its delays from it.

Coefficient load
~~~~~~~~~~~~~~~~

The slice collects the lanes of a word in a staging register with one flag per lane. When the last missing lane
arrives, the word is written into both copies at the address given with it, and the flags are cleared. A lane
numbered `VTAPS` or more is ignored. Writes come only while the scaler is stopped, so they never meet a kernel read.

Reset
~~~~~

A reset of the slice drops the line in flight, so `out_valid` stays low until the next `seq_start`. It also returns
the ring pointer to 0 and clears the lane flags of the coefficient staging. The line banks and both table copies keep
their contents.

Top
---

Scatter
~~~~~~~

The source register stands at the west edge. A pipeline along the spine, one stage per slice column, carries the pixel,
its column and markers east. Slices 2n (north) and 2n + 1 (south) stand in column n. At each stage the top compares the
column with the stored range of both slices there and drives their `fill_*` ports, so a column of an apron goes to both
slices at a seam.

Sequencer
~~~~~~~~~

The sequencer follows the rules of the interface note. Each request enters a 64-cycle delay line beside its frame flag,
so a request becomes due at a fixed time and queued requests keep their order. The sequencer counts due requests,
tracks the newest line in the banks, takes or discards the complete fill line, rotates the banks between lines, and
issues `seq_start` with the vertical phase and ring positions to all slices through a pipeline of equal depth, so the
slices run in lockstep.

From release 1.1 the sequencer also flags each request that becomes due while 15 requests wait and the frame still has
lines to claim. A 16-bit saturating counter beside the underrun counter counts these lost requests, and it is cleared
on arming and by a pixel reset like the line counts.

For output line y the newest line needed is N(y) = clamp(L + VTAPS - 1 - C, 0, H - 1). Before the line starts, the
sequencer rotates while the newest line held is below N(y). With the newest line n in ring position `VTAPS` - 1, tap
row r reads ring position `VTAPS` - 1 - (n - l(r)).

Gather
~~~~~~

Each slice's `out_*` is registered in the spine next to it, then pipelined east at equal depth for every slice into the
`pix_data` register at the east edge.

APB and crossings
~~~~~~~~~~~~~~~~~

The register file lives in the `clk_apb` domain near the south edge. Every signal between the domains crosses in one of
these ways:

- Single bits (enable towards the pixel domain, running and busy back) through two-flop synchronizers.
- The configuration registers are held stable while the pixel side copies them, because writes are refused while
  `CONTROL.enable` is set, and the copy is taken after enable has passed its synchronizer.
- A coefficient lane crosses by a four-phase handshake. Address, lane and data are held until the request is
  acknowledged, and both sides reset to idle.
- The line counts cross by a free-running four-phase handshake with held data. From release 1.1 the held word is 48
  bits, the lost-request count above the two line counts, and it lands in `LINE_COUNTS` and `LOST_REQUESTS` in the same
  cycle.

Clocks and resets
-----------------

`clk_pix` enters at the middle of the south edge. Its trunk runs north up the central channel to the spine and branches
as an H-tree to four taps, each between a north and a south slice, where it feeds both slices' clock pins. SRAM clock
pins hang on the register tree. `clk_apb` is a small tree in the south-centre APB region. The insertion delay from the
block clock pin to every flop and SRAM clock pin is at most 595 ps, and the skew across both levels at most 100 ps.

The top's own registers hang on branches of their own from the H-tree: those of the inner columns from the hub's
wires, those of the outer columns from the branch buffers, the clock gates' from the hub, and the registers by the
south pins from the hub too. Every branch therefore shares the trunk and hub with the slices, and the 5% derate of
the flat skew counts only below the hub. Delay cells are low Vt buffers (BUFx2 LVT), so that a branch balanced at SS
stays near balance at FF.

The top's tree is first balanced on placement estimates, which put the slice clock pins up to 30 ps away from their
extracted arrival and spread the top's registers over 70 ps at SS. After routing, both clock trees are balanced
again on extracted parasitics, in two passes that are each routed and extracted. A slice counts at its clock pin
plus the mean of the slow view's shortest and longest clock paths, derated by the SDC's late 1.05 as every other
arrival in the pass is (168 ps), and a register leaf at its registers' mean. From the root down, a node whose whole
subtree is early gets a chain of delay cells ahead of its input, and a node whose whole subtree is late loses delay
from a chain of the first pass. The first pass aims at the latest arrival, the second at the middle of the spread
that remains. The chains are built from delay cells measured in place and corrected against the timing after
insertion, and the routed result still moves by 10 to 25 ps a chain. A trim then swaps the threshold voltage of
clock buffers on the part of the tree that feeds a single leaf or tap, which keeps every footprint and wire, so it
needs no further routing.

Inside a slice the register tree comes from the tree builder, on SLVT buffers, since the 5% derate of the flat skew
grows with the latency below the last buffer that two clock pins share. Each SRAM clock pin gets a leaf buffer of
its own beside the pin, fed from the net of the nearest leaf buffer. The tree builder clocks the six clock gates (three
window rows, three coefficient lanes) from a tree of their own beside the register tree, so a gated and an ungated
register share no buffer and the derate counts over their whole latency. The gates are therefore taken off that tree
and hung on the register tree: each is tried on every net of it with at least an eighth of the registers below, on
the net and behind a buffer of its own, and stays where its registers' mean arrival on placement estimates comes
nearest that of the ungated registers. The window rows, with two buffer levels below their gates, go on the tree's
root net behind a buffer; the coefficient lanes on its first branching net. After routing, a trim swaps clock buffers
to slower threshold voltages, from the root down, so that the middle of each subtree's arrivals at SS comes nearest
the middle of all arrivals; it keeps every footprint and wire. The slice's budget is 30 ps, counted as flat timing
counts it, with the derate below the last shared buffer.

The source stream and panel budgets count from the mean clock arrival over the top's own `clk_pix` registers at each
corner, with the slices, their registers and the SRAMs left out. That is the latency the chip balances the timing
generator and the panel interface to. Every top register, the port registers among them, hangs on a branch delayed
to the slices' pin-to-register latency, so the port registers lie within the port skew limit of that mean, and it is
the mean that sign-off holds the port delays and port registers to. The mean over the port registers alone lies 2 to
6 ps later and is not used, because sign-off measures the budgets from the level's mean. The mean over every clock pin
of both levels, which flat timing took before, is dominated by the slices' 29,528 clock pins and lies 9 ps after the
top's registers, so a budget counted from it is not the one the chip closes at the block's pins. The top's SDC, the
flat run and the top's Liberty view (its `clk_pix` clock-tree paths) use the same reference register.

Both trees are built to the sign-off limit on clock-pin slew, 60 ps at TT, with the tree builder's own buffer
characterization. The SDC sets no transition limit on the clock paths, so clock slew is held by that sign-off check
and by the kit's maximum transition. Run 13 read 30.4 ps in the slice and 49.8 ps at the top, at TT.

Both resets are asynchronous at the pins and enter a two-flop synchronizer in their own domain, whose flops reset
asynchronously. All other logic resets synchronously, because ASAP7 scan flops have no asynchronous reset. The slices
receive the pixel reset as a registered signal. In `test_mode` each synchronizer output follows its pin.

Floorplan
---------

Slice
~~~~~

The slice core is sized from the synthesized netlist at 53% starting utilization (cells and macros over the core) and
kept square, which gives 130.9 x 131.8 um inside a 1.08 um margin. Each of the west and east columns holds a
coefficient copy in its south corner and a line bank at the north edge, and the other banks stand along the north edge
between them. Every macro faces its pins to the middle, and the gaps between the northern banks are as wide as the
number of pin edges that face them. A 2.16 um strip along every SRAM pin edge is kept free of logic by the global
placer, so that the hold buffers of the SRAM inputs are legalized next to the pins. Every port sits on the spine edge
on M5, with the clock pin at the middle. The slice routes M1 to M6 and has its power straps and pins on M6.

Top
~~~

The slices stand in two rows of four, the north row R0 and the south row MX, so that all ports face the spine between
the rows. With 133.06 um slices and 11.66 um channels, four columns take 567.2 um. The outline is twice as wide as high,
so every micron added to the side margins adds half a micron of height, all of it to the spine. The spine carries the
scatter and gather pipelines, the configuration and coefficient buses to all eight slices, and the register file, and
its centre is the busiest part of the block. At 4.75 um side margins the spine was 14.0 um high, and global routing
overflowed there. We therefore use 11.23 um side margins, which give a 589.68 x 294.84 um outline and a 20.5 um spine.

The source logic is held by a placement region to the west end of the spine, next to its pins, because the 400 ps input
delay of the stream leaves too little of the period to cross the block ahead of the first register. The panel word
leaves from the gather's last register at the east end. The south edge carries the clock pin at its middle, with the
APB port to its west and the resets and test ports to its east. The top routes M1 to M7, crosses the slices on M7 only,
and carries its power on M7 straps to the slices' M6 pins and an M8 and M9 mesh. The drop analysis draws a slice's
current at the middle of each of its M6 straps, so a VDD and VSS pair of M7 straps stands on every slice's centre line,
at a fifteenth of the 144.72 um column pitch (9.648 um). The slices' grid takes no halo. With the 1.08 um placement
halo as grid halo, the core grid's M5 straps stopped short of the spine's first row rail, whose cells then drew
their ground along M1 and M2 alone (1.83% of drop on VSS).

Nets from the spine to cells in the north or south margin cross a slice on M7 alone, where no buffer can stand. After
routing, each such net whose slew is over 85% of the limit gets a buffer in the nearest channel, halfway up the slice
row, and a weak buffer driving a long net elsewhere is sized up. Each ECO round does the same on the extracted slews
at 80% of the limit before its own repair, because a buffer that repair_design puts beside the driver leaves the
long M7 wire as it was.

Scan
----

Every flop but the synchronizers' is a scan flop (SDFH, whose QN output makes chains invert). Chains are stitched by
location after placement, one clock domain per chain, about 1,000 flops each: four in each slice, three pixel chains
and one APB chain in the top. Scan ports stand in the RTL at both levels, outputs tied low there. `scan_in` and
`scan_out` bits 4k to 4k + 3 belong to slice k, bits 32 to 34 to the top's pixel chains and bit 35 to its APB chain.
In shift mode `scan_en` and `test_mode` are 1, and in function mode both are 0.
