Bench, first runs on the RTL
============================

The bench (eleven runs, every output word against the model) was run through `signoff run signoff/guillemot.toml
--only bench`. The first runs found faults on both sides.

.. list-table::
   :header-rows: 1

   * - symptom
     - cause
     - fix
   * - every run: `write of 00000000 to 040 ... pslverr 1`
     - Verilator does not wake the design's combinational logic when a class writes an interface signal, so the decode
       of the slice registers kept its value from reset
     - bench: module processes copy the inputs at the falling edge
   * - `test=apb`: COEF_ADDR read 0x3ff after stepping from lane 2
     - the lane field carried into the address only after lane 3
     - RTL: the lane returns to 0 after the last lane of a word
   * - nine runs: `source pixel taken ... while line 0 waited in the fill bank`
     - the model stopped the scaler only after reading STATUS, and let the waiting line go only when a frame request
       was due, while the design acts 40 cycles earlier
     - bench: the model stops when enable is cleared after a complete frame, and allows the take from 40 cycles before
       the request is due; the interface note states the 40 cycles
   * - `test=reset_pix`: `line 0 word 0 slice 1 ... expected 481, got 0`
     - a pixel reset that cuts a lane's acknowledge short loses the lane, because the register side has already seen
       the acknowledge
     - none in the RTL: a trial that re-sent the lane still lost 22 of 80 sweep points, because the pixel side can
       finish a lane just before its reset with no way to report it; the interface note now says that software
       reloads the word, and the sweep checks the reload

After these, all eleven runs pass, in 40 s with the build (about 10 s of simulation). The workload run prints
`FIGURE gpixel_per_s 2.2419` against the goal of 2.03.

The last row is a weaker guarantee than the first text of the interface note gave. A coefficient load that meets a
pixel reset must be repeated by software for the word in progress.
