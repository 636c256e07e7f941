Route trial 6
=============

Route trial 6 is the committed flow of ``c92ea6e`` run from a clean build
folder, every stage on 14 threads (``make grt THREADS=14
ALLOW_CONGESTION=1``, then ``make route THREADS=14 ALLOW_CONGESTION=1
ALLOW_DRC=1 DROUTE_ITERATIONS=30``). It is the first run in which the power
grid is built with the 0.544 um M7 straps at the floorplan, and the age bits
are laid out as an array from the start. Its placement is placement 17.

Placement 17 differs from placement 16 in the thread count and in the grid it
was placed on. Its estimate overflows by 19, all at the age array's east end
on the age rows' clocks before the tree, and its worst setup endpoints are in
feedback selection, the path counters and the estimator accumulators::

    u_feedback_select.second4[12]/D   826.52  829.62  -3.10 (VIOLATED)
    u_counters.path_bytes[82]/D       838.98  841.70  -2.73 (VIOLATED)
    accumulators[115]/D               827.85  830.18  -2.33 (VIOLATED)

The tree added 70 delay buffers to balance latency, and its hold repair
inserted 2,810 hold buffers (4,022 endpoints at -165 ps before). Core-clock
latency runs from 343 to 489 ps, the latest at the flowlet macros' read
clocks. The global route has no overflow, the first of any run::

    Total          3156163        952029           30.16%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 685466 um

Its timing estimate (``grt_timing.txt``, both corners loaded) has the age
bits at the top of setup, 27 ps short, where route trial 5 had them 285 ps
short, and the worst core-clock hold is +5.1 ps at an age bit's scan input::

    setup core_clk  u_leaf_tables.age_bits[1749]/D                    -26.71
    setup core_clk  u_leaf_tables.leaf_table[0].forward_field3[3]/D    -9.70
    hold  axi_clk   request_write_data[16]/SI                         -57.92
    hold  axi_clk   counter_read_address[5]/SI                        -57.59
    hold  core_clk  u_leaf_tables.age_bits[712]/SI                      5.13

The three AXI hold misses are scan shifts between AXI flops. With both
corners loaded, OpenSTA gives the divided clock the slow corner's latency up
to its divider at the fast corner too (see ``flow/setup.tcl``), so these
figures are not the fast corner's. Sign-off times each corner alone.

.. list-table::
   :header-rows: 1

   * - figure
     - placement 16
     - placement 17
   * - estimated overflow at placement
     - 39
     - 19
   * - estimated wirelength (um)
     - 663,751
     - 640,817
   * - setup WNS, TNS at SS after placement (ps)
     - -5.5, -134
     - -3.1, -22
   * - hold WNS after placement (ps)
     - -11.0
     - -11.0
   * - standard cells after placement, tree, global route
     - 71,726
     - 71,444, 80,171, 80,551
   * - global-route overflow
     - not run
     - 0
   * - setup, hold WNS at global route (ps, both corners)
     - not run
     - -26.7, -57.9

.. image:: placement_17.png

The detailed route (14 threads, 54 minutes, peak 28.7 GB) ended clean,
with no violation left and no antenna report to judge (the kit has no
antenna rules)::

    violations by round: 30777 9212 8214 988 476 278 192 130 81 34 16 7 7 0
    Total wire length = 562187 um.
    Total number of vias = 891758.

With its extracted parasitics and both corners loaded (``route_timing.txt``),
setup is 76 ps short at the age-bit read into ``leaf_table[0]``'s
forwarding registers, on 16 bits of ``forward_data3[1]`` and
``forward_field3``, and TNS is -7,227 ps. The tree and global route
estimated these paths at -27 ps, so the routed age-bit read nets are longer
than their estimate. Hold is 47 ps short on the three AXI scan shifts and
a few ps short on four core-clock endpoints::

    setup  u_leaf_tables.leaf_table[0].forward_data3[1][12]/D   -75.75
    setup  u_leaf_tables.leaf_table[0].forward_data3[1][13]/D   -74.12
    hold   request_write_data[16]/SI                            -46.68
    hold   u_counters.path_bytes[353]/SI                         -3.03

Fill, views and GDS ran on the routed database (``flow/finish.tcl`` with
``FINISH_IN`` set to it, and its SPEF as the final one), ahead of the timing
ECO, so that sign-off judges the route as it stands.

.. image:: route_trial_6.png
