First top route
===============

The top was taken through its clock tree and routing with the routed slice's views (`make top-route`). Its netlist
is the synthesis of 00:42, which predates the COEF_ADDR fix of commit 62f7ba8, so this layout is a timing and
routing trial and must be rebuilt from synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ps)
     - worst hold SS (ps)
     - worst hold FF (ps)
   * - detailed placement
     - 10,822
     - -5.7
     - -5.7
     - +20.0
     - +0.2
   * - clock tree
     - 11,929
     - -26.8
     - -113.6
     - +1.1
     - 0.0
   * - global route, before repair
     - 11,929
     - -94.3
     - -21,689.3
     - -9.2
     - -7.4
   * - global route, repaired
     - 12,227
     - -61.8
     - -1,070.9
     - +0.7
     - -0.3
   * - detailed route
     - 12,227
     - -31.6
     - -180.7
     - -12.3
     - -11.2

Global routing had no overflow (10.6% of resources used, M7 at 0.9%), and the router's own check found no violation.

The top's clock tree is far from the plan. Its report reads::

    Clock clk_pix
      199.6         network latency u_status_transfer.error_count[13]$_SDFF_PP0_/CLK
              501.4 network latency u_scatter.spine_column[21]$_DFF_P_/CLK
      199.6   501.4 latency
              301.7 skew

The plan puts every top register inside the slices' arrival window, which is the slice pin arrival plus the slice's
own 182 ps. Here the spine registers of the scatter arrive latest and the status registers earliest, 302 ps apart,
and the path and hold misses above follow from that spread. A later round rebuilt the tree with its own branch for the
south registers and fixed the tree buffers in place, and added a scripted ECO and GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS / TNS (ps)
     - worst hold SS / FF (ps)
   * - clock tree
     - 11,923
     - -21.2 / -872
     - +5.3 / +5.0
   * - detailed route, extracted
     - 12,342
     - -70.2 / -1,804
     - +3.3 / -2.2
   * - ECO, final
     - 12,452
     - -81.2 / -1,937
     - +14.7 / +4.4

The top's own pixel registers then arrive at 403 to 472 ps (69 ps apart), the slice clock pins at 263 to 306 ps, so the
worst insertion is about 472 ps against 595. A first sign-off of timing and layout on this final top found setup
-57 ps from `src_valid` into the source logic placed mid-spine, hold -10.7 ps at FF on `src_data`, shift-mode removal
-106 ps at the pixel reset synchronizer, and clock slew of 75 ps against 60 under one clock gate (signoff/pending).
The ECO mends setup by threshold swaps and sizing only, because repair on the routed database crashed. Flat skew over
both levels was not measured.

The picture of this trial layout was not kept. images/top_final.png shows the rebuilt top (Top rebuild at RTL freeze).
