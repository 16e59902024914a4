Guillemot-SCL interface
=======================

Guillemot-SCL takes RGB video of up to 3840 columns on a valid/ready stream and renders it onto the subpixels of a
7680-column RGBW panel. Every cycle it delivers one 80-bit word on `pix_data`, which holds one 10-bit subpixel from
each of the eight column slices. The panel interface paces the output by line requests. Software programs the scaler
over APB while it is stopped, loads the coefficient table, and then enables it.

This note gives what is seen at the ports and registers. The arithmetic behind each output value is in the
specification (Guillemot-SCL plan, section Data path). The pixel clock is `clk_pix` (889 ps), the register clock is
`clk_apb` (10 ns), and the two are asynchronous.

Ports
-----

All ports are sampled or driven on the rising edge of their clock. A value driven at rising edge c is on the port in
cycle c and is sampled by the other side at edge c + 1, and an input sampled at edge c is in cycle c. Edges after a
change of a pin are counted from the first rising edge after the change, which is the 1st.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - `clk_pix`
     - in
     - 1
     -
     - pixel clock, 1.125 GHz
   * - `rst_pix_n`
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - `clk_apb`
     - in
     - 1
     -
     - register clock, 100 MHz
   * - `rst_apb_n`
     - in
     - 1
     - async
     - register domain reset, active low
   * - `src_valid`
     - in
     - 1
     - `clk_pix`
     - source pixel present
   * - `src_ready`
     - out
     - 1
     - `clk_pix`
     - block takes the pixel in this cycle if `src_valid` is high
   * - `src_data`
     - in
     - 30
     - `clk_pix`
     - red [29:20], green [19:10], blue [9:0]
   * - `src_sof`
     - in
     - 1
     - `clk_pix`
     - first pixel of a frame
   * - `src_eol`
     - in
     - 1
     - `clk_pix`
     - last pixel of a line
   * - `pix_line_req`
     - in
     - 1
     - `clk_pix`
     - request for the next output line (one cycle)
   * - `pix_frame_req`
     - in
     - 1
     - `clk_pix`
     - with `pix_line_req`: the request is for the first line of a frame
   * - `pix_valid`
     - out
     - 1
     - `clk_pix`
     - `pix_data` holds eight subpixels
   * - `pix_data`
     - out
     - 80
     - `clk_pix`
     - subpixel of slice k in bits [10k+9:10k]
   * - `pix_sof`
     - out
     - 1
     - `clk_pix`
     - first word of the first line of a frame
   * - `pix_eol`
     - out
     - 1
     - `clk_pix`
     - last word of a line
   * - `apb_psel`, `apb_penable`, `apb_pwrite`
     - in
     - 1
     - `clk_apb`
     - APB controls
   * - `apb_paddr`
     - in
     - 12
     - `clk_apb`
     - byte address; bits [1:0] are ignored
   * - `apb_pwdata`
     - in
     - 32
     - `clk_apb`
     - write data
   * - `apb_prdata`
     - out
     - 32
     - `clk_apb`
     - read data
   * - `apb_pready`
     - out
     - 1
     - `clk_apb`
     - transfer completes
   * - `apb_pslverr`
     - out
     - 1
     - `clk_apb`
     - transfer refused, with no effect
   * - `scan_en`, `test_mode`
     - in
     - 1
     - both
     - 0 in function mode, 1 in shift mode
   * - `scan_in`, `scan_out`
     - in, out
     - 36
     - both
     - scan chains; `scan_out` is 0 in the RTL

Source stream
-------------

A pixel is taken at a rising edge of `clk_pix` where `src_valid` and `src_ready` are both high. `src_data`, `src_sof`
and `src_eol` must be stable while `src_valid` is high and `src_ready` low. `src_ready` does not depend on `src_valid`
in the same cycle.

While the scaler is armed or runs, the block counts columns and lines of the source frame:

- A pixel with `src_sof` high is column 0 of line 0.
- Each following pixel is the next column. A pixel with `src_eol` high is the last of its line, and the next pixel is
  column 0 of the next line.
- Pixels taken before the first `src_sof` after the scaler is enabled are discarded.
- A pixel whose column is `SRC_SIZE.width` or more is discarded. A line that ends at another column than
  `SRC_SIZE.width` - 1 counts one source line error in `LINE_COUNTS`. Columns of such a line that were not received
  hold earlier data, and output values that read them are not specified.
- A `src_sof` in the middle of a frame starts a new frame at line 0. The line that it cuts is discarded, and counts
  one source line error unless exactly `SRC_SIZE.width` of its pixels had arrived.
- Lines with a number of `SRC_SIZE.height` or more are discarded as they arrive, with `src_ready` high.

The block holds one line being filled. After the pixel with `src_eol` is taken, `src_ready` stays low until that line
has been taken into the line banks or discarded, so the source is paced by the output. At 2x the source is busy less
than half of the time. While the scaler is armed, a complete line 0 waits in the fill bank, with `src_ready` low, until
the first frame request acts.

While the scaler is stopped, and out of reset, `src_ready` is high and every pixel is taken and discarded, so a source
that was held in the middle of a frame can always reach its next `src_sof`.

Panel interface and output lines
--------------------------------

The panel interface asks for each output line with a one-cycle pulse on `pix_line_req`. Each cycle in which
`pix_line_req` is high is one request. For the first line of a frame `pix_frame_req` is high in the same cycle.
`pix_frame_req` without `pix_line_req` is ignored.

A line is a burst of exactly 3840 words with `pix_valid` high in every cycle, `pix_eol` high on the last word and
`pix_sof` high on the first word of line 0. `pix_sof` and `pix_eol` are low whenever `pix_valid` is low. From the first
rising edge of `clk_pix` after `rst_pix_n` rises, `pix_data` is 0 in every cycle in which `pix_valid` is low, except
while `rst_pix_n` is low, when it can still carry words of the burst that the reset cut off. Output line y of a frame
holds, in word j (0 to 3839), the subpixel of panel column 960k + j/4 (integer division) for slice k, channel j mod 4
(0 red, 1 green, 2 blue, 3 white).

Timing of bursts:

- A request is due 64 cycles after the cycle in which `pix_line_req` is sampled high. The burst of its line starts at
  its due cycle, so the first word is on the port in cycle t + 64 for a request sampled at edge t.
- A burst starts later than its due cycle if the previous burst started less than 3856 cycles before, or if the source
  lines that it needs are not yet in the banks. Such a line counts one underrun in `LINE_COUNTS` and starts as soon as
  both conditions are met, at most 128 cycles after the last pixel of its newest source line is taken.
- Requests that arrive during a burst, or while an earlier request waits, are queued and served in order. At most 15
  requests can wait; a further one is lost. From release 1.1 every lost request is counted in `LOST_REQUESTS`.
- A frame request abandons every queued line of the current frame 40 cycles before it is due (the exact cycles are
  given below), and sets the banks to wait for line 0 of a source frame. A line that it abandons counts no underrun.
  Output line 0 of the new frame is served next. Source lines already in the tap rows are not reused across a frame
  request, but a complete line 0 that waits in the fill bank is taken, so a source that runs ahead lets line 0 start
  in its due cycle. The line waiting in the fill bank can therefore be taken or discarded, and `src_ready` rise, from
  40 cycles before the frame request is due, and a frame request that stops the scaler does so from then on.
- Once requests for all `OUT_SIZE.height` lines of a frame have joined the queue, further line requests are discarded
  until a frame request.

The block takes each request 24 cycles before it is due, and decides each burst 24 cycles before the burst starts. A
taken request joins the end of the queue and claims the next line of the frame, and a burst takes the oldest request
from the queue. A request is lost when it finds 15 requests waiting as it is taken, even if a burst leaves the queue
in the same cycle. A lost request claims no line. A request taken while no frame runs, or after requests for all
`OUT_SIZE.height` lines of the frame have joined the queue, is discarded and never counted as lost.

A frame request acts on the queue 40 cycles before it is due, 16 cycles before the block takes the frame request
itself. A burst that starts up to 17 cycles before the frame request is due has been decided by then and is sent in
full. Every other queued line is abandoned, and so is a request taken in the same cycle (a request due 16 cycles
before the frame request), which is not counted as lost. The panel interface must leave at least 40 cycles between a
line request and a following frame request. With a shorter gap, the lines and counts up to the next frame request are
not specified.

The fastest pace is one line every 3856 cycles, or 7680 panel pixels per 3856 x 0.889 ns, which is 2.24 Gpixel/s.

Source lines needed by output line y are lines clamp(L - 1, 0, H - 1) to clamp(L + 1, 0, H - 1), where H is
`SRC_SIZE.height` and L is the integer part of `VSTART` + y x `VSTEP`. The block takes source lines into the banks in
order. A complete line in the fill bank is taken if it is the next line that the banks need (line 0 after a frame
request, else the line after the newest one held), and discarded if the banks need a line and it is another one. The
block never waits on a line that cannot arrive, because every number below H arrives in each source frame.

Start and stop
--------------

The scaler is stopped after reset. Setting `CONTROL.enable` arms it. The configuration registers are then copied to
the pixel domain, and the scaler starts with the next frame request. A `src_sof` is counted from the 10th rising edge
of `clk_pix` after the `clk_apb` edge that completes the write (one edge later if the synchronizer misses the first),
or later while a coefficient lane crosses or a pixel reset has just ended (section Resets), and earlier pixels are
discarded as while stopped. A frame request starts a frame only if it acts at the 13th rising edge after that
`clk_apb` edge or later (the 14th if the synchronizer misses the first).

The scaler runs until `CONTROL.enable` is cleared, and then stops after the last line of the frame in which enable was
cleared, or at the next frame request, whichever comes first. The frame request that finds enable cleared starts no
new frame. A burst in progress is always completed, and the scaler is stopped at most 512 cycles after the last word
of its last line. An armed scaler that has not started a frame stops as soon as it sees enable cleared. If enable is
set again before the scaler has stopped, it stops as above and is then armed again.

The pixel domain keeps its own copy of the configuration. Software can change the registers only while the scaler is
stopped, so a running frame never sees a change, whatever happens on the APB side.

Registers
---------

APB transfers complete without wait states while the register domain is out of reset. `apb_pslverr` is driven in the
access phase, and a refused transfer has no effect. Reads never wait on the pixel domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - `CONTROL`
     - rw
     - [0] enable
   * - 0x004
     - `STATUS`
     - ro
     - [0] running, [1] locked, [2] coef_busy
   * - 0x008
     - `SRC_SIZE`
     - rw, locked
     - [11:0] width (1 to 3840), [27:16] height (1 to 2160)
   * - 0x00C
     - `OUT_SIZE`
     - rw, locked
     - [12:0] height, output lines per frame (1 to 4320)
   * - 0x010
     - `HSTEP`
     - rw, locked
     - [15:0] source columns per subpixel, unsigned with 16 fraction bits (1 to 16384)
   * - 0x014
     - `VSTEP`
     - rw, locked
     - [16:0] source lines per output line, unsigned with 16 fraction bits (1 to 65536)
   * - 0x018
     - `VSTART`
     - rw, locked
     - [27:0] source line of output line 0, two's complement with 16 fraction bits
   * - 0x01C
     - `LINE_COUNTS`
     - ro
     - [15:0] underruns, [31:16] source line errors
   * - 0x020
     - `COEF_ADDR`
     - rw, locked
     - [7:0] table address, [9:8] lane (0 to 2)
   * - 0x024
     - `COEF_DATA`
     - wo, locked
     - [31:0] four coefficients of one lane; reads as 0
   * - 0x028
     - `LOST_REQUESTS`
     - ro
     - [15:0] line requests lost to a full queue (release 1.1)
   * - 0x040 + 16k
     - `SLICE_FIRST` k
     - rw, locked
     - [11:0] first source column stored by slice k
   * - 0x044 + 16k
     - `SLICE_WIDTH` k
     - rw, locked
     - [8:0] source columns stored by slice k (1 to 488)
   * - 0x048 + 16k
     - `SLICE_HSTART` k
     - rw, locked
     - [25:0] source position of word 0 of slice k, in columns from `SLICE_FIRST` k, two's complement with 16
       fraction bits

Every register resets to 0. Unused bits read as 0. k runs from 0 to 7. Reads and writes of any other offset get
`apb_pslverr`, and so do writes to `STATUS`, `LINE_COUNTS` and `LOST_REQUESTS`. In release 1.0 the offset 0x028 is
not a register, so every access to it gets `apb_pslverr`.

`STATUS.running` is high while the pixel domain is armed or running. `STATUS.locked` is high when a write to a
register marked locked would be refused. It is high while `CONTROL.enable` is set, for 4 `clk_apb` cycles after it is
cleared, and until the pixel domain reports, through a synchronizer, that it is out of reset, stopped, and holds no
coefficient transfer. `STATUS.coef_busy` is high from an accepted `COEF_DATA` write until its transfer to the pixel
domain has completed, which takes at most 8 `clk_apb` cycles while the pixel domain is out of reset.

A write to a locked register while `STATUS.locked` is high gets `apb_pslverr` and has no effect. A write to `COEF_DATA`
while `STATUS.coef_busy` is high also gets `apb_pslverr` and has no effect. Writes to `CONTROL` are always taken.

`LINE_COUNTS` and `LOST_REQUESTS` are copies of counters in the pixel domain, brought over together by a free-running
handshake. A count reaches its register within 40 `clk_apb` cycles. The three counters are cleared when the scaler is
armed and by a pixel reset, and saturate at 65535. During a pixel domain reset both registers hold the last values
brought over, and they still hold them in the first 2 `clk_apb` cycles after `rst_pix_n` rises. The cleared counts
reach them within 40 `clk_apb` cycles after that.

Coefficient table
-----------------

The table has 256 words. Each word is one kernel of 3 x 4 signed 8-bit coefficients, for the three tap rows and four
tap columns. The coefficient for tap row r and tap column i is in bits [32r+8i+7:32r+8i], so lane r of a word is one tap
row, and bits [127:96] are stored as 0. Address bits [7:5] give the set (0 the isotropic set, 1 to 4 the directions
horizontal, vertical, falling diagonal and rising diagonal), [4:3] the vertical phase and [2:0] the horizontal phase.
Sets 5 to 7 are never read.

A write to `COEF_DATA` sends the lane `COEF_ADDR.lane` of word `COEF_ADDR.address` to every slice. The lane field then
steps by one, and after lane 2 or 3 it returns to 0 and the address steps by one (address 255 is followed by 0). Lane 3
reaches the slices, but no slice stores it. A slice collects the three lanes of a word in any order and stores the word
into both copies of its table when its last missing lane arrives, at the address given with that lane. A lane sent
again before the word is complete replaces the one collected. A word is never stored with a lane missing. The table is
not readable, and it keeps its contents through both resets.

Resets
------

Both resets are asynchronous at the pins and are synchronized in their own domain, so each clock must run while its
reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - `rst_pix_n`
     - 16 `clk_pix` cycles
     - The pixel domain stops, its configuration copy, counters and line state are cleared, and partly collected
       coefficient words are discarded. `pix_valid` and `src_ready` are low from the 2nd rising edge of `clk_pix`
       after `rst_pix_n` falls. The APB registers are unchanged.

       From release 1.4 a coefficient lane in flight when the reset starts is either taken before it, and stored
       only if it completes its word, or lost. A `COEF_DATA` write that is accepted after `rst_pix_n` falls, before
       `STATUS.locked` shows the reset, is lost as well. The pixel domain reports the coefficient transfer idle from
       the 36th rising edge of `clk_pix` after `rst_pix_n` rises (later while a coefficient lane crosses), and
       `STATUS.locked` can read low from the 3rd rising edge of `clk_apb` after that edge (one edge later if the
       synchronizer misses the first). Once it reads low, software reloads every word that it was writing when the
       reset came, and each lane written from then on is taken. Up to release 1.3 a lane in flight can instead be
       taken after the reset ends, or taken twice, and the reload can then store wrong words.

       If enable is still set, the scaler is armed again. A `src_sof` is then counted from the 43rd rising edge of
       `clk_pix` after `rst_pix_n` rises (the 11th up to release 1.3), or later while a coefficient lane crosses,
       and pixels taken before then are discarded as while stopped. A frame request starts a frame only if it acts
       at the 46th rising edge or later (the 14th up to release 1.3). These are also the earliest edges when enable
       is set after the reset.
   * - `rst_apb_n`
     - 4 `clk_apb` cycles
     - The registers return to their reset values, and `apb_pready` is low from the 1st rising edge of `clk_apb`
       after `rst_apb_n` falls. Enable is therefore cleared, so a running scaler completes its frame and stops, with
       the configuration it started with. A coefficient transfer in flight is completed or dropped as a whole.

`src_ready` is high again from the 8th rising edge of `clk_pix` after `rst_pix_n` rises, and `apb_pready` from the 3rd
rising edge of `clk_apb` after `rst_apb_n` rises. No transfer is taken on either interface while the logic behind it
is in reset. Line requests during the pixel reset, and those sampled at the first 8 rising edges after `rst_pix_n`
rises, are ignored.

In shift mode (`test_mode` high) each reset synchronizer passes its pin straight through, so scan patterns control the
resets.
