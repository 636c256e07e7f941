Placement 16
============

Route trial 5 took placement 15's tree database through a global route with
the 0.544 um M7 straps of ``1324bfc`` (the grid was taken off the tree
database and built again by ``flow/pdn.tcl``'s commands: same shapes and
vias as the grid built at the floorplan, same bump map). The global route
(14 threads, repair of slew but not of timing) overflowed by 53, every gcell
of it in the changed-bit array's east half, and the nets named were again
the age bits' row clocks and row enables and the changed bits' row enables.
Its timing estimate showed why the age bits matter beyond congestion
(``grt_timing.txt``, both corners loaded)::

    setup core_clk  u_leaf_tables.leaf_table[0].forward_data3[0][11]/D  -285.23
    setup core_clk  u_leaf_tables.age_row_bits[19].u_row_gate.u_gate/ENA -281.74
    hold  core_clk  u_leaf_tables.age_bits[1703]/SI                     -215.88

     664.41 source latency u_leaf_tables.age_bits[1703]/CLK ^
    -379.27 target latency u_leaf_tables.leaf_table[0].forward_data3[0][23]/CLK ^

The age bits' row clocks reached flops spread over 100 um, and one row's
leaf came 285 ps later than the registers around it. The detailed route of
route trial 5 was stopped after its first round (32,523 violations) in
favour of this placement.

Placement 16 lays the 2,048 age bits out as an array, as the changed bits
are (``c92ea6e``): array row r on one placement row, a free row after every
third, bit i at a sixteenth of 52 um, from 2 um east of the leaf-table
macros' west edge, centred between the south and north pairs (x 39.5 to
91.5 um, y 40.2 to 86.1 um). Each bit's own gates (6,144) and the first-level
read gates (3,082) are fixed beside the bits, like the changed bits'. The
fixed cells fill 61% of the array's area (89% in a first layout at 48 um
and no free rows, which was not run further). The changed-bit array's
placement code became shared procs; a comparison of every instance's place
and orientation before global placement showed the changed-bit array, its
gates and the channel registers unchanged.

Run: RTL ``f3454d0``, synthesis of ``a022923``, placement 15's scan
database (0.8 um M7 straps), global placement and placement of ``c92ea6e``
on one thread; the grid was then built again with the 0.544 um straps as in
route trial 5, ahead of the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 15
     - placement 16
   * - estimated overflow at placement
     - 675
     - 39
   * - estimated wirelength (um)
     - 764,024
     - 663,751
   * - legalized HPWL (um)
     - 536,039
     - 480,495
   * - setup WNS, TNS at SS after placement (ps)
     - -2.7, -13
     - -5.5, -134
   * - hold WNS after placement (ps)
     - -9.8
     - -11.0
   * - standard cells, utilization
     - 70,191, 54%
     - 71,726, 54%

Estimated overflow by 16 um tile: the changed-bit array's overflow is gone,
and what is left lies at the age array's east end, where the nets named are
mostly the age rows' clocks, which the tree has not yet buffered::

         64    80    96
    80    0    11     0
    64    0    23     0
    48    0     5     0

    M2 12, M3 1, M4 21, M6 5; total usage 32.42% (placement 15: 38.13%)

``signoff run --only equiv`` with the placed database as the final one
passes, and the shift-mode constraints are clean on it. Restitching kept
the sources of all 153,469 functional pins both times.

.. image:: placement_16.png
