First placement
===============

Both levels were taken from synthesis through detailed placement with the project flow (`make slice-place
top-place`), scan flops swapped in and chains stitched, at 889 ps with OCV and uncertainty. The goal was placed WNS no
worse than -45 ps at both levels.

Slice
-----

The first run used the `VTAPS` = 4 netlist and reached -27.4 ps. Before repair the worst paths ran from the blend and
sample delay into the filter's partial products::

    u_blend.coefficient / u_sample_delay -> u_filter.*_product_q   -35 ps (global placement, before repair)

After the tap count was set to 3 (Trial synthesis and the tap count), the same flow gave:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - floorplan (scan flops in)
     - 25,604
     - 3,712.1
     - 5.3%
     - not timed
     - not timed
   * - global placement
     - 28,690
     - 3,971.8
     - 3.5%
     - -35.5
     - -738.9
   * - detailed placement
     - 28,691
     - 3,972.1
     - 4.0%
     - 0.0
     - 0.0

The core is 130.896 x 131.760 um at 52.5% starting utilization. The bank read path (SRAM clock-to-output 240 ps with
the 10% derate, ring select, window register) has +488 ps of slack before the clock tree, so the macro ring leaves
the read cycle comfortable. A trial global route used 15% of the routing resources with no overflow.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
   * - floorplan
     - 10,266
     - 1,559.4
     - 5.0%
     - not timed
     - not timed
   * - global placement
     - 10,798
     - 1,622.7
     - 2.7%
     - -79.3
     - -2,085.5
   * - detailed placement
     - 10,838
     - 1,634.9
     - 3.1%
     - +13.4
     - 0.0

The worst path before repair ran from `src_valid` into the source counters, with no register between (-79 ps, +16.5
after repair). The `pix_data` outputs have +13 ps against the 355 ps budget. A trial global route used 8.9% of the
resources with no overflow.

Not judged here: paths into and out of the slices, because the slice views then came from the unplaced slice with an
ideal clock (its output arcs read about -350 ps). Those paths are timed only from the routed slice's views.

Pictures: images/slice_place.png and images/top_place.png, now of runs 6 and 8.
