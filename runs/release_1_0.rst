Release 1.0 from a clean checkout (run 16)
==========================================

Release 1.0 was rebuilt from a clean clone of commit 113ac54 with `build/` an empty link to a new folder, and the
release steps were run there in the order a new user would: `make signoff` (eight threads, the Makefile's default),
then `make handoff`, then `signoff run --release` on the slice and on the top, each with its own `--out`. The commit is
the one that the README names as release 1.0. Nothing was copied into the folder, and no stage was restarted by hand.

Rebuild
-------

The run rebuilt the slice of run 13 and the top of run 15 exactly. The final netlists, the final DEF files and the
synthesized netlists of both levels are byte for byte those of the runs that release 1.0 was signed off on, and the
SPEF files differ only in the date line of their header.

.. list-table::
   :header-rows: 1

   * - step
     - started (UTC)
     - ended (UTC)
     - result
   * - `make signoff`
     - 14:51
     - 18:10
     - make stopped with an error, from flat timing only (see below)
   * - `make handoff`
     - 18:10
     - 18:16
     - 27 views and `FILES.txt` in `build/handoff`
   * - `signoff run --release`, slice
     - 18:16
     - 18:27
     - SIGNOFF PASS, 29 checks
   * - `signoff run --release`, top
     - 18:27
     - 18:52
     - SIGNOFF PASS, 30 checks

The whole sequence took 4 h 01 min on this machine, with other work sharing its cores throughout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - not applicable
   * - slice
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
   * - top
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults

The README quoted 28 and 29 checks for the two levels before this run. The one more at each level is `record`, the
comparison of the figures with `runs/signoff.csv`, which passed here and is not among the passed checks of the
reports of runs 13 and 15.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets, slice
     - PASS
   * - four-state simulation
     - PASS
   * - flat timing, function mode
     - FAIL on the skew inside each slice only: 32.2 to 32.3 ps at SS and 30.3 ps at FF against the plan's 30 ps
   * - flat timing, shift mode
     - PASS
   * - other targets (SLVT share, starting utilization, channels)
     - PASS (slice 6.6%, top 3.7%, block 6.5% SLVT, 52.4% start, 11.664 um channels)
   * - scan shift through all 36 chains
     - PASS, 64 bits through each chain, none wrong

Lines from the flat timing run (`build/checks/flat/func_slow.log`)::

    PASS func     slow   insertion clk_pix          max 579.8 ps at u_slice_7/u_banks.pointer_q[1]$_SDFFE_PN0P_/CLK
    PASS func     slow   skew clk_pix               87.4 ps below clkbuf_hub/Y, at most 100 ps
    FAIL func     slow   skew clk_pix in slice      u_slice_0: 32.3 ps below u_slice_0/clkbuf_regs_0_clk_pix/Y, at most 30 ps
    PASS func     fast   worst hold                 4.1 ps at u_registers.slice_hstart[172]$_SDFFE_PN0P_/SI

Every other item of the flat run passed: setup and hold in both modes and corners, slew, insertion delay, skew over
both levels and every bank-to-window path in the eight slices. The failing item is the one that release 1.0 already
lists as open, so `make signoff` ends with an error, as the README says it will.

Hand-off views
--------------

`make handoff` wrote 27 files and their list, `FILES.txt`, whose header names the checkout 113ac54 with no
uncommitted changes:

- layout: `guillemot.gds`, `guillemot_slice.gds` (the fakeram cells empty, to be filled from the macros' own GDS)
- abstracts: `guillemot.lef`, `guillemot_slice.lef`
- timing models: `guillemot_slow.lib`, `guillemot_typical.lib`, `guillemot_fast.lib` and the same three of
  `guillemot_slice`, each written in a session of its corner alone
- netlists: `guillemot.v`, `guillemot_slice.v` and the flat `guillemot_flat.v`
- parasitics: `guillemot.spef`, `guillemot_slice.spef`
- constraints: `guillemot.MODE.CORNER.sdc` and `guillemot_slice.MODE.CORNER.sdc` for the modes func and shift and the
  corners slow, typical and fast (12 files)

What failed or was not checked
------------------------------

- The skew inside a slice, as above. It stays in the pending list.
- `make signoff` at this commit does not build release 1.1, which came later.
