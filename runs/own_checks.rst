Own checks, first runs
======================

The project's own checks cover the targets that `signoff` does not measure (`make checks`, defined in
scripts/checks.mk). Each was run on the databases of runs 2 to 4, and each was run once more on a damaged input to see
it fail (the `*-fault` targets).

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
     - damaged input, and what it printed
   * - floorplan and scan targets
     - slice place, global place and final, top place
     - pass: slice start 52.5% (3,442.0 um2 of cells and 5,617.9 um2 of macros over 17,246.9 um2), outline 2.0000,
       widest channel 11.664 um, chains of 926 to 927 flops in the slice and 599 to 607 in the top, each on one clock
     - one SRAM turned: `FAIL orientation`, `keepout`; one SI link cut: `FAIL scan chain 0, broken after 918 flops`
   * - four-state simulation (Icarus)
     - RTL of the top
     - pass: no control output unknown over 13,929 `clk_pix` and 1,237 `clk_apb` cycles after reset
     - X on `rst_apb_n`: `apb_pready is x`
   * - SLVT share and clock-path slew
     - slice final, top place
     - pass: SLVT 6.3% slice, 3.1% top, 6.1% in all; no SDC sets a clock-path slew limit, so none is measured
     - 40% of slice cells moved to SLVT: FAIL at 46.3%
   * - scan shift through every chain
     - netlists written from both placed databases
     - pass: 36 chains, 64 bits each, none wrong (13.5 minutes in Icarus)
     - one SI link cut at the top: chain 33 FAIL, 38 of 64 bits wrong
   * - flat timing across both levels
     - slice final with its parasitics, top placed, ideal clocks
     - FAIL: bank-to-window setup +456.7 ps and hold +215.3 ps in all eight slices, but `scan_out[0]` misses its
       function-mode budget by 97.3 ps, and insertion delay and skew cannot be measured before the top has a tree
     - a 1 ps skew limit: FAIL

Two faults found here are open:

- In function mode `scan_out[0]` runs from slice 0's last chain-0 flop to its pin 97 ps late against the 400 ps budget.
  The top's own run read +437 ps because the slice view then came from the unplaced slice.
- In shift mode, removal at the pixel reset synchronizer misses by 20.3 ps at SS and 13.1 ps at FF (placed, ideal
  clocks). The flow repairs only function mode, where the reset pins have no hold check.

The four-state run is weak on resets: an RTL simulation passed a 2-cycle pixel reset, so it does not test the 16-cycle
minimum, which the bench covers instead.
