Placement 14
============

Placement 14 is placement 13 with one change (``b7df319``): the changed-bit
array's first-level read gates are fixed at their bits during global
placement. RTL ``f3454d0``, synthesis of ``a022923``; the floorplan, power
grid and scan netlist are those of route trial 4, copied. Global placement
and placement repair ran on one thread, the tree on two, the global route on
two and then four.

Why
---

In route trial 4 the global route overflowed horizontally on M2, M4 and M6
in the east half of the changed-bit array (x = 16 to 32 um). The nets named
in those gcells were read from the global-route database: most are a bit's
own wires (a bit to its next-state gate and its read inverter) and the nets
of the read tree. Following every changed bit's output through its inverter
to the gates that read it, 723 of those reading pins lay east of x = 40 um,
outside the array (the array ends at 35.5 um), on about 300 read-tree gates
(``AO32x1`` taking two bits of one column and two row selects, ``NOR2x1``,
``OR3x1``). Global placement had pulled the first level of each column's
read tree out of the array, and each of those gates drew two or three
horizontal wires across the array's east half.

The gates that read a bit (directly or through its own inverter) and are not
the bit's own gates, 1,451 of them, are now fixed at the centre of the bits
that they read, on the nearest row with room, during global placement, like
the bits and their own gates. They are free again for repair and detailed
placement.

One row order for the array does not help instead: each column's read tree
pairs other rows (synthesis shapes each column's tree on its own). Ordered by
column 0's tree, column 0's first-level gates span one row on average (38
with the present order), but the other columns' spans grow (columns 1, 5, 8,
13, 15: 30 to 48 rows against 22 to 33).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement 13
     - placement 14
   * - estimated overflow at placement (25% margin on M2 to M7)
     - 1,143
     - 679
   * - setup WNS, TNS at SS after placement (ps)
     - -7.2, -22
     - -2.7, -13
   * - hold WNS after placement, ideal clocks (ps)
     - -12.7
     - -9.8
   * - legalized HPWL (um)
     - 521,554
     - 536,421
   * - standard cells, utilization after placement
     - 69,948, 54%
     - 70,192, 54%
   * - setup WNS, TNS at SS after the tree (ps)
     - -5.4, -36
     - -3.3, -13
   * - hold WNS after the tree, both corners loaded (ps)
     - -45 (AXI)
     - -65 (AXI scan shift, ``request_write_data[24]/SI``)
   * - hold buffers, clock buffers after the tree
     - 8,694, 2,289
     - 7,431, 2,310
   * - global-route overflow after 30 rounds (25% margin on M2 to M4, 10% on
       M5 to M7)
     - 141
     - 76

Estimated overflow at placement by 16 um tile (x across, y up)::

    placement 13                         placement 14
         0    16    32    48                  0    16    32    48
    96   0     0    23     0             96   0     0     0     0
    80   0    94     0     0             80   0    25     0     0
    64   0   185     3     0             64   0    67     0     0
    48   0   246    10     0             48   0   159     1     0
    32   0   160    23     1             32   0   195     3     1
    16   0     3   186     1             16   0     8   132     2
     0   0     0   208     0              0   0     0    85     1

Global-route overflow of placement 14 by 16 um tile, and by layer::

         0    16    32
    80   0     3     0
    64   0     6     0
    48   0    21     0
    32   0    32     0
    16   0     2     7

    M2 52.54% 39, M3 51.88% 2, M4 41.97% 22, M5 26.41% 0, M6 32.81% 12,
    M7 11.65% 1; total usage 38.49%, overflow 76

The overflow left lies in the south half of the array and beside the
south-west leaf-table pair. Among the named nets are the changed-bit row
enables and the row clocks of the leaf tables' age bits; the 2,048 age bits
are still spread by global placement from the south-west corner to
x = 128 um (read from placement 14's database: 452 of them within 32 um of the south-west
corner, the rest between x = 32 and 128 um below y = 80 um).

The same database was routed again with ``ALLOW_CONGESTION=1`` (4 threads),
so that its repair and timing could be read: the same 76 of overflow; repair
fixed 149 slew misses (269 buffers, 44 resized cells), and setup repair on
the global-route wires went from 2,795 failing endpoints to 1,400, ending at
-118.9 ps (route trial 4 reached +0.02 ps). The stage's final report reads
-192.5 ps at ``u_leaf_tables.leaf_table[0].forward_data3[1][16]/D``, again an
age-bit read into the to-leaf table (TNS -45.1 ns), and hold -75.7 ps (AXI
scan shift, both corners loaded); 81,424 cells, 59%, SLVT 1.9%.

Placement 14 carries the scan-restitching fault that route trial 4's sign-off
found (its chains were stitched again after global placement by the walk of
``b7df319``), so its netlist is not equivalent to the synthesised one, and
it was not taken further. Placement 15 is the same flow with the fault fixed
(``70a7ebf``).
