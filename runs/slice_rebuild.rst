Slice rebuild at RTL freeze
===========================

The slice was built again from synthesis to GDS and views (`make slice-gds slice-views`, 8 threads, run 6) for three
reasons:

- At `VTAPS` = 3 gradient rows 2 and 3 are the same tap row, so two of the six vertical distances are always zero. The
  netlist of run 4 held them as twenty flops (`u_gradient.vertical_q[20]` to `[29]` and `[50]` to `[59]`) whose D came
  from the constant-0 net of the unused line bank bits. Commit 5be0c1d makes them constants. This is the last RTL change.
- The flow's hold margin in the slice went from 5 to 12 ps, because flat timing reads hold inside a block 4 to 6 ps
  worse than the block alone.
- The layout of run 4 still carried about 950 hold buffers on `scan_en`, from before the flow left the scan controls
  unconstrained for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - worst hold SS / FF (ps)
   * - synthesis
     - 25,513
     -
     -
   * - detailed placement
     - 28,607
     - +0.1
     - +10.3 / -14.4 (before the tree)
   * - clock tree
     - 30,603
     - -1.9
     - +28.8 / +11.9
   * - global route, repaired
     - 30,711
     - -1.1
     - +23.1 / +12.0
   * - detailed route, extracted
     - 30,711
     - +3.8
     - +5.1 / +1.3
   * - ECO, final
     - 30,799
     - +3.5
     - +17.9 / +11.9

Detailed routing ended with no violation. A whole `signoff run signoff/guillemot_slice.toml` on the final layout ended::

    SIGNOFF PASS guillemot_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 (Slice sign-off)
     - run 6
   * - setup slack, SS
     - +1.3 ps
     - +3.5 ps
   * - hold slack, FF
     - +3.5 ps
     - +10.0 ps
   * - clock latency, SS
     - 181.6 ps
     - 182.2 ps
   * - clock skew over the registers
     - 23.3 ps
     - 25.5 ps
   * - port register skew
     - 13.5 ps
     - 9.3 ps
   * - clock slew, TT
     - 32.6 ps
     - 33.1 ps
   * - static IR drop
     - 0.46%
     - 0.46% (3.2 mV)
   * - power from the workload
     - 50.4 mW
     - 50.4 mW, 41.0 mW of it in the SRAMs
   * - cell area after routing
     - 4,128 um2
     - 4,161 um2 (57.1% with the macros)
   * - mutants caught
     - 90% of 30, 95% of 20
     - 90% of 30, 95% of 20

The SRAM views are typical only, so every slack through an SRAM is an estimate under a 10% derate.

The new mutant draw left four survivors in the slice. A bench step with windows beyond the stored range at 4x
(commit 86b7694) catches two of them (rtl/slice_phase.sv:154 and :226, at the picture edges). The other two are not
observable at the ports under the interface note:

- rtl/clock_gate.sv:9, lane 1's staging register clocked on the falling edge: the register differs only in the
  second half of the cycle in which the lane arrives, and the table takes the staging data only in the cycle after
  a word's last lane. Lanes cannot arrive one pixel cycle apart, because `COEF_DATA` is refused while the previous
  transfer is busy (interface note, Registers).
- rtl/slice_coef.sv:40, the store's write term inverted: the word is stored one cycle later with the same address
  and data, which differs only if a pixel reset lands in that cycle, where the note allows the lane in flight to be
  lost (interface note, Resets).

With the new bench, the slice's bench, coverage, gate simulation and mutants passed again on the run 6 layout
(48 caught, 2 set aside by rule, the 2 survivors above).
