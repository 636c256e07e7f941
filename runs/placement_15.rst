Placement 15
============

Placement 15 is placement 14 with the scan-restitching fault fixed
(``70a7ebf``): RTL ``f3454d0``, synthesis of ``a022923``, the floorplan and
power grid of route trial 4 (M7 straps still 0.8 um wide: the 0.544 um
straps of ``1324bfc`` came after this run began), scan stage and global
placement of ``70a7ebf`` on 8 threads.

Restitching ran twice, as before, and its new guard compared the source of
153,469 functional pins before and after each run: unchanged both times (the
second run removed 65 buffers that fed only scan inputs). ``signoff run
--only equiv`` with placement 15's placed database as the final one passes
equivalence with the synthesised netlist (placement 14's and route trial 4's
databases differed in 145 registers).

.. list-table::
   :header-rows: 1

   * - figure
     - placement 14
     - placement 15
   * - estimated overflow at placement
     - 679
     - 675
   * - setup WNS, TNS at SS after placement (ps)
     - -2.7, -13
     - -2.7, -13
   * - hold WNS after placement (ps)
     - -9.8
     - -9.8
   * - legalized HPWL (um)
     - 536,421
     - 536,039
   * - standard cells, utilization
     - 70,192, 54%
     - 70,191, 54%

Estimated overflow by 16 um tile::

         0    16    32    48
    80   0    26     0     0
    64   0    66     0     0
    48   0   147     0     0
    32   0   167     2     0
    16   0    13   171     2
     0   0     0    80     1

The tree (flow of ``70a7ebf``, 8 threads): setup -3.3 ps at SS (TNS -13),
hold -64.9 ps with both corners loaded (``core_clk``: -54.5 ps at an age-bit
scan input), 7,433 hold buffers and 2,310 clock buffers, 79,980 cells, 58%,
SLVT 1.1%.

Global route (25% margin on M2 to M4, 10% on M5 to M7, 30 rounds, 8
threads): overflow 49 (placement 14: 76), all west of x = 48 um::

         0    16    32
    80   0     4     0
    64   0     4     0
    48   0    16     0
    32   0    17     0
    16   0     3     5

    M2 52.04% 23, M3 51.49% 1, M4 41.66% 11, M5 26.76% 0, M6 33.40% 13,
    M7 11.95% 1; total usage 38.46%, wirelength 845,120 um

The nets named are again the changed bits' row enables and the age bits' row
clocks and enables, among the array's own nets. The repair that follows the
route was still running when this record was written.
