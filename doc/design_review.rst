Guillemot-SCL design review
===========================

The plan was reviewed before design work by engineers who had no part in it and read only the requirements and the
plan. Each worked concrete cases through it and reported only faults that a case shows. A second set of cases was
worked through the plan later. This table keeps every finding, its fix, and the test or run that covers it. Bench runs
are named by their plusargs (`test=NAME`) in the testbench of the top.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lines that need no new source line start right after the previous one. At 2x every second line reaches the
       panel about 400 cycles early, because the panel takes a line only every 4,256 cycles and `pix_valid` has no
       ready.
     - high
     - Line requests (`pix_line_req`, `pix_frame_req`) pace the output. A burst starts 64 cycles after its request,
       and a late line counts an underrun.
     - `test=pacing`, `test=underrun`
   * - R2
     - A coefficient write while video runs corrupts a kernel read or stalls `apb_pready`, and a status read during a
       pixel reset never completes.
     - high
     - Locked registers are refused with `apb_pslverr` while the scaler is enabled or the pixel domain is busy or in
       reset. Status and counts are read from copies in the APB domain. The coefficient handshake resets to idle on
       both sides.
     - `test=apb`, `test=reset_pix`, `test=reset_apb`
   * - R3
     - A scan enable registered on entry to the slice misses the first shift edge and then shifts its own scan data.
     - high
     - `scan_en`, `test_mode` and `scan_in` go straight to their loads and are timed in shift mode.
     - Scan shift simulation through every chain of the top with all slices (`make check-scan`), passed on the final
       netlists of both levels: 36 chains, the longest 922 flops
   * - R4
     - Spine registers fed at the clock taps arrive about 210 ps before slice registers, and the skew split sums to
       about 120 ps in the flat derated figure.
     - high
     - Skew is budgeted as the flat derated figure: 30 ps in a slice, 25 ps between slice pins, top registers in the
       slices' arrival window on branches delayed by the slice's own pin-to-register latency.
     - Flat timing run over both levels (`make check-flat-timing`). On the routed layouts (slice of run 13, top of
       run 15) the insertion delay is at most 579.8 ps at SS, and the skew over both levels is 87.4 ps at SS and
       78.0 ps at FF. The 30 ps inside a slice is missed (32.3 ps at SS, 30.3 ps at FF, from 57.8 ps before the
       slice's clock gates were hung on its register tree) and stays open after three attempts
   * - R5
     - An APB reset alone changes `cfg_*` under a running slice, and a disable cuts a line short.
     - medium
     - The pixel domain keeps its own copy of the configuration, loaded only while stopped. The scaler starts at a frame
       request and stops after the last line of the frame.
     - `test=reset_apb`, `test=disable`
   * - R6
     - Lane writes to a macro without a write mask clobber the other lanes. At `VTAPS` = 5 two lane bits cannot reach a
       fifth row.
     - medium
     - Lanes are collected in a staging register and the word is stored into both copies when all lanes have arrived.
       The lane field is sized by `VTAPS`.
     - `test=coef`
   * - R7
     - Blended coefficients rounded to 8 bits change the kernel's DC gain with the strength.
     - medium
     - The blend is kept at 12 bits and rounded once after the filter.
     - `test=coef` (flat fields at every strength), model self-check
   * - R8
     - A 2:1 pixel select after the bank select puts logic in the bank read cycle.
     - low
     - The window holds whole words and the columns are picked in the next stage.
     - Flat timing of the bank-to-window paths in all eight instances on the routed layouts of runs 6 and 8, with
       propagated clocks: +429 ps setup at SS and +176 ps hold
   * - R9
     - At 4x, 16 horizontal and 4 vertical phases need 64 kernels a set, so five sets do not fit 256 words.
     - low
     - Horizontal phases are quantized to eight. The model reports the position error.
     - Model phase error figures in the plan
   * - R10
     - A size limit above the planned cell count lets a slice grow well past the plan and still pass the size check.
     - medium
     - The limits give the specification's estimates, 24,000 cells a slice and 12,000 at the top, so sign-off's size
       check admits at most 36,000 and 18,000 synthesized cells, buffers and ties aside. `VTAPS` is set nearest the
       planned 24,000 cells at trial synthesis, and every run record reports cells against the plan.
     - Trial synthesis record in runs/; sign-off's size check on every configuration (run 26)

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - With 355 ps of output delay and 500 ps of insertion delay at the output registers, the `pix_*` outputs seem to
       fail by 18 ps, and `src_ready` by 63 ps.
     - high
     - None needed in the tree. Port budgets count from the mean clock arrival over the level's own registers, to
       which the chip balances the timing generator and panel interface. The port registers are held within the port
       skew limit of that mean.
     - Port timing and port skew at sign-off: the slice's port registers lie within 5.5 ps of the mean (run 13), the
       top's within 28.8 ps (run 15), against 44.45 ps
   * - S2
     - A write completes without error between the enable write and the moment the pixel side reports that it runs, and
       reaches the tables while kernels are read.
     - high
     - Locked registers are refused while enable is set, for 4 cycles after it clears, and until the pixel domain
       reports that it is stopped with no transfer pending. The pixel domain arms only with no transfer pending.
     - `test=apb`
   * - S3
     - A coefficient write during a pixel reset is accepted, and its lanes are lost or the bus waits.
     - high
     - The pixel domain counts as busy while in reset, so a write is refused once `STATUS.locked` shows the reset. A
       write accepted before then, in about the first 30 ns of the reset, is lost from release 1.4, and software
       reloads it (interface note, section Resets). A busy handshake refuses a further `COEF_DATA` write, and a word
       is stored only when all its lanes have arrived.
     - `test=apb`, `test=reset_pix`, `test=coef_reset` (release 1.4)
   * - S4
     - A source held in the middle of a frame while the scaler is stopped can never reach `src_sof`, and the restart
       waits for it forever.
     - high
     - While stopped and out of reset, the block takes and discards every source pixel. Once armed, it discards pixels
       until `src_sof`.
     - `test=stream`
   * - S5
     - A line request during a late burst is dropped, and every later line of the picture is displaced.
     - medium
     - Requests are queued and served in order. A frame request abandons unsent lines and realigns the banks to the next
       source frame.
     - `test=pacing`, `test=stream`
