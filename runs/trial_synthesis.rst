Trial synthesis and the tap count
=================================

The first synthesis of the slice was run at each allowed tap count to set `VTAPS` against the estimate of 24,000
cells per slice and 204,000 in all. Two synthesis set-ups were run on the same RTL: a flat Yosys and ABC mapping to
ASAP7 RVT at SS, and the project flow (`make slice-synth`: Kogge-Stone adders, LVT flops, ABC at 750 ps over LVT, RVT
and SLVT). Counts are standard cells before scan and placement, macros aside.

.. list-table::
   :header-rows: 1

   * - `VTAPS`
     - flat RVT mapping
     - project flow
     - flops
     - macros per slice
   * - 3
     - 23,875
     - 25,611
     - 3,706
     - 6
   * - 4
     - 30,826
     - 33,107
     - 4,646
     - 7
   * - 5
     - 36,623
     - 39,512
     - 5,565
     - 9

Cells by unit in the project flow:

.. list-table::
   :header-rows: 1

   * - unit
     - `VTAPS` = 3
     - `VTAPS` = 4
   * - filter
     - 8,807
     - 11,707
   * - window, pick, white and luma
     - 5,574
     - 7,402
   * - gradients
     - 3,189
     - 3,642
   * - blend
     - 3,062
     - 4,056
   * - sample delay
     - 1,974
     - 2,534
   * - coefficient staging
     - 1,036
     - 1,365
   * - banks and ring select
     - 833
     - 1,415
   * - phase
     - 782
     - 822

Decision
--------

`VTAPS` = 3 lands nearest the estimate, at 7% over it in the project flow against 38% at `VTAPS` = 4. We chose 3.
A slice then holds four line banks and two coefficient copies, and the block 48 macros instead of the 56 that the
planned tap count gives. The top synthesizes to 10,276 cells, so the block is about 215,000 cells against the 204,000
estimate. About 3,600 of each slice's cells are inverters on the QN outputs of the kit's flops.

Not checked: image quality of three against four vertical taps beyond the model's error figures.
