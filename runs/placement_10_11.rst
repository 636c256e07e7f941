Placements 10 and 11
====================

Placement 9 left half of its estimated overflow over the from-leaf pair. The
congestion report named the nets: the changed-bit flops and their write and
read logic lay on both sides of the pair (x 5 to 76 um, y 0 to 35 um), so
their nets crossed it, and over a macro only M6 runs east to west (capacity 6
a gcell against 19 to 24 beside it). Both runs start from placement 9's scan
database (RTL ``f3454d0``) with six threads.

- Placement 10 (flow ``8e845c7``) fixes the 2,048 changed-bit flops during
  global placement as the array they are, row r of the array in placement
  row r and bit j in column j, directly north of the from-leaf pair (x 16.9 to
  78.9, y 30.2 to 64.8 um). The same commit sets each channel cell's
  orientation before its location: channel packing had put the cells of
  flipped rows one row low, 1,628 overlaps among the fixed cells of every
  earlier placement, which the detailed placer then moved.
- Placement 11 (flow ``88d355e``) stands the array between the west edge and
  the leaf-table pairs (x 3.1 to 35.5, y 30.2 to 99.4 um), eight bits in
  each placement row and an array row in two placement rows.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 9
     - placement 10
     - placement 11
   * - WNS before repair (ps)
     - -206
     - -113
     - -140
   * - WNS after placement (ps)
     - -12.9
     - -5.2
     - -4.6
   * - TNS after placement (ps)
     - -19
     - -28
     - -9.4
   * - hold WNS before repair (ps)
     - -8.2
     - -8.3
     - -8.2
   * - routing usage of the placement estimate
     - 43.2%
     - 48.9%
     - 44.4%
   * - overflow of the placement estimate
     - 4,970
     - 8,234
     - 4,903
   * - placed cells
     - 70,405
     - 71,619
     - 70,658

Placement 10 made it worse. The flops stood where they were put, but 6,162
cells of their write and read logic (509 um2) stayed spread over x 0 to 96
um and y 0 to 80 um, much of it round the pair again, and the array's own
rows added their row clocks: overflow at the pair 4,700 and in the array
another 3,000.

Placement 11, estimate by 16 um tile (y upward, x to the right, um)::

      112     0     0   469     0 ...
       96     0    13   606     0 ...
       80     0   353    53     0 ...
       64     1   637    29     0 ...
       48     2   765    57     0 ...
       32     0   502    47     0 ...
       16     0    25   566     0 ...
        0     0     0   776     1 ...
              0    16    32    48

    M2   512685  277273  54.08%   8 / 0 / 2073
    M4   537798  245638  45.67%   6 / 0 / 1877
    M6   389062  169475  43.56%   4 / 0 /  766
    Total                44.43%  20 / 13 / 4903

The overflow over the leaf-table pairs fell from about 3,500 to 2,400, and
2,300 moved into the array (x 16 to 32 um), where the ingress descriptor
nets from the west-edge ports (``prs_ing_desc``) cross the array's row
nets. The total is the same as placement 9's; setup is better (-4.6 ps).
The picture (``runs/placement.png``) shows the array's columns at the west
edge. Placement 11 goes on to the tree and global route.
