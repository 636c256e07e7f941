Leaf load balancer integration notes
====================================

``leaf_lb`` is the load balancer of one packet pipeline. It is a flat hard
block of 189.648 x 126.360 um with its origin at the lower-left corner of the
die, and the chip top places it eight times, once for each pipeline. Every
copy is the same layout and the same netlist. This document gives what the top
must provide for each copy and what it may rely on.

Figures measured on a layout come from route trial 9, the closing run, and its
final database after the hold patch. Sign-off gives SIGNOFF PASS on it. The
project's own check of the clock spread across the port registers fails
(67.6 ps at SS against 30 ps), while sign-off's port-skew check passes. Each
measured figure is given once, in a table that names its source, so that the
tables can be refreshed from the closing run.
Budgets and rules come from the Leaf load balancer specification and do not
change with a run.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/flow/views``, and ``make views-check`` compares the abstract with the
database, compares each Liberty view with a flat OpenSTA run of the netlist
and parasitics, and reads every SDC in a fresh session. ``make signoff`` builds
and checks the views after the sign-off run, because the grid report takes its
power and drop from that run. When the last sign-off run analysed another
database, the grid report leaves them out and says so.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - use
   * - layout
     - ``leaf_lb.gds``
     - the merged GDS that sign-off reads, with empty register-file cells
   * - abstract
     - ``leaf_lb.lef``
     - outline, signal pins, VDD and VSS pins on the M9 straps, obstructions
       on M1 to M8 with the M7 bands left open
   * - netlists
     - ``leaf_lb.v``, ``leaf_lb_pg.v``
     - the final netlist, without and with supply connections
   * - late timing models
     - ``leaf_lb_ss.lib``, ``leaf_lb_tt.lib``, ``leaf_lb_ff.lib``
     - read with ``read_liberty -max``
   * - early timing models
     - ``leaf_lb_ss_early.lib``, ``leaf_lb_tt_early.lib``,
       ``leaf_lb_ff_early.lib``
     - read with ``read_liberty -min``, always together with the late view of
       the same corner
   * - parasitics
     - ``leaf_lb_ss.spef``, ``leaf_lb_tt.spef``, ``leaf_lb_ff.spef``
     - one extraction under three names, because the kit has one set of
       extraction rules
   * - constraints
     - ``leaf_lb_func_ss.sdc``, ``leaf_lb_func_tt.sdc``,
       ``leaf_lb_func_ff.sdc``, ``leaf_lb_shift_ss.sdc``,
       ``leaf_lb_shift_tt.sdc``, ``leaf_lb_shift_ff.sdc``
     - standalone block constraints for each mode and corner, read with the
       netlist and the kit's Liberty alone
   * - pin order
     - ``leaf_lb_pins.csv``
     - edge, order along the edge, port, direction, layer and centre in um of
       every signal pin
   * - power grid
     - ``leaf_lb_grid.rpt``
     - bump map, straps of every layer, reserved M7 bands, power and worst
       static drop of each rail
   * - notes
     - ``notes.txt``
     - how each view is written and how it is read

The timing models are written from the functional mode with propagated clocks
and no driving cell. Derates, port delays and loads are the top's to set. The
scan chain order is not a view. Global placement writes it to
``build/flow/scan_chains.txt``.

Placement
---------

Every copy is placed in orientation R0 (N). The abstract declares no
``SYMMETRY``, so a placer cannot flip it. A mirror about the y axis would move
the M7 bands off the tracks that the top keeps for its buses and would put the
parser pins on the east edge. A mirror about the x axis or a turn by 180
degrees would swap the uplink pins on the north edge with the control and test
pins on the south edge. Every flipped orientation also moves the first VDD
bump of the block off the bump grid.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``prs_*``
     - 324
     - M4 and M6, alternating
   * - east
     - ``tm_*``
     - 161
     - M4 and M6, alternating
   * - north
     - ``ul_*``
     - 240
     - M5, between the M7 bands
   * - south
     - ``axi_*``, ``clk``, ``clk_axi_en``, resets, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, ``bist_*``
     - 147
     - M5, between the M7 bands

The supply enters from the chip's bumps on a 50 um pitch, with VDD and VSS in
a checkerboard. Each copy must be placed with its origin on that grid, at a
point where the bump 25 um to the right of and 25 um above the origin is VDD.
The power-grid stage places the block's feed points for exactly that bump map,
and sign-off analyses the drop from them. The bump map that sign-off reads is
compared with the power-grid stage's feed points in CI and before every
sign-off run. The top must keep every bump of that map over every copy, on its
net.

Two copies whose origins differ by (50 *i*, 50 *j*) um both find VDD at
(25, 25) um only when *i* + *j* is even. Copies in one row therefore step by
at least 200 um along x. A copy above another steps by 200 um along y, or by
150 um along y with a shift of 50 um along x. The bumps at y = 125 um lie
1.36 um inside the north edge, so their pads reach 6.64 um past it, and only
the part over the die feeds the block.

A copy's pins and bands are placed on tracks counted from its own origin. The
kit's pitches are 0.048 um on M4 and M5 and 0.064 um on M6 and M7, and 50 um
is a whole number of neither. Unless the top's track grids start at a copy's
origin, that copy's pins and bands fall between the top's tracks, so the top
must route to them off its grid or give each copy a grid of its own. The bands
of copies in different columns do not fall on one chip-wide pattern either,
because no practical step on the bump grid is a whole number of band periods.

Reserved M7 bands
-----------------

One third of the M7 tracks over the block belong to the top's buses. They lie
in vertical bands that cross the whole die, in which the block draws no shape.
The abstract leaves the bands open and obstructs M7 between them, where the
block has its own M7 power straps.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - bands
     - 16, each crossing the die from the south edge to the north edge
     - grid report, route trial 9
   * - width
     - 4.032 um, edges between tracks
     - floorplan check, route trial 9
   * - pitch
     - 12.096 um
     - floorplan check, route trial 9
   * - first band
     - from x = 4.016 um to 8.048 um
     - grid report, route trial 9
   * - last band
     - from x = 185.456 um to 189.488 um
     - grid report, route trial 9
   * - reserved tracks
     - 1,008 of 2,963 M7 tracks (34.0%)
     - floorplan check, route trial 9

Power grid and IR drop
----------------------

The block has one supply pair, VDD and VSS, and every cell and macro sits
between them, so each rail carries the whole power of the block. The M8 and
M9 straps below are the top's connection to the grid. The abstract shows the
M9 straps as the VDD and VSS pins and the M8 straps as obstructions.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of one net
     - first VDD centre
     - first VSS centre
     - straps (VDD, VSS)
   * - M8
     - horizontal
     - 2.0 um
     - 6.0 um
     - y = 6.080 um
     - y = 3.080 um
     - 20, 21
   * - M9
     - vertical
     - 2.0 um
     - 6.0 um
     - x = 6.080 um
     - x = 3.080 um
     - 31, 31

The strap figures come from the grid report of route trial 9. Each bump lands
on a 16 um pad on M9, and its feed points are its own net's M9 strap points
under the pad, every 2 um along each strap. The feed points of route trial 9
are, by bump (grid report):

.. list-table::
   :header-rows: 1

   * - bump row
     - x = 25 um
     - x = 75 um
     - x = 125 um
     - x = 175 um
   * - y = 25 um
     - VDD, 24 points
     - VSS, 24 points
     - VDD, 24 points
     - VSS, 16 points
   * - y = 75 um
     - VSS, 16 points
     - VDD, 16 points
     - VSS, 24 points
     - VDD, 24 points
   * - y = 125 um
     - VDD, 12 points
     - VSS, 12 points
     - VDD, 12 points
     - VSS, 8 points

The block takes 19 mV (3%) of the chip's static drop budget on each rail,
measured from its bump feed points at 1.25 times the power of the peak
workload, as the Leaf load balancer specification sets it in its section
Power grid. The drop of the top from the package to those feed points
adds to the block's and must fit in the rest of the chip's budget, in every
copy at once.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - power of the sustained workload (``test=workload``, mode ``func``, TT,
       0.7 V), carried by each rail
     - 124.9 mW
     - sign-off, route trial 9
   * - of which the twelve register-file macros
     - 98.4 mW
     - sign-off, route trial 9
   * - power at 1.25 times the workload
     - 156.1 mW
     - grid report, route trial 9
   * - current in each rail at 1.25 times the workload
     - 223.0 mA
     - grid report, route trial 9
   * - worst static drop on VDD at 1.25 times the workload
     - 17.05 mV (2.44% of 0.7 V) at (60.016, 111.168) um on M1, in the east
       macro of the to-leaf pair
     - grid report, route trial 9
   * - worst static drop on VSS at 1.25 times the workload
     - 16.90 mV (2.41% of 0.7 V) at (134.352, 3.240) um on M1, at the clock
       buffer ``clkbuf_macro_6`` in the channel of flowlet way 3
     - grid report, route trial 9

Clocks and timing at the boundary
---------------------------------

``clk`` is the core clock (``core_clk``, 888.889 ps) in the functional mode
and the scan clock (``scan_clk``) in the shift mode. It enters on the
south edge and drives one clock tree, which also clocks the macros. The AXI
clock (``axi_clk``) is made inside the block by a clock gate on ``clk`` whose
enable is ``clk_axi_en``.

``clk_axi_en`` must be the same enable with which the chip clock controller
gates the AXI fabric's clock, driven to every copy without a register, so that
the eight copies and the fabric see the same AXI edges. It alternates 1, 0, 1,
0 from before either reset is released. Inside, it drives the enable of the
divider's clock gate through buffers only.

The block's constraints time each port against the clock at the register
nearest the block's mean clock arrival. A port budget therefore counts from the
clock edge at that register, and the top meets the budgets when the registers
on the other side of each port take the same edge at about the same time as
that register. The
timing models carry the block's own tree in their arcs, so a top that times
the copies with them needs no latency figure of its own. The insertion delay
of the tree is given by the models as the clock tree path of ``clk``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` pin capacitance
     - earliest register, rise
     - latest register, rise
     - mean arrival, ``core_clk``
     - mean arrival, ``axi_clk``
     - ``clk_axi_en`` setup to ``clk``
     - ``clk_axi_en`` hold from ``clk``
   * - SS (0.63 V, 100 C)
     - 13.25 fF
     - 275.8 ps
     - 391.1 ps
     - 394.8 ps
     - 369.5 ps
     - -65.3 ps
     - 180.7 ps
   * - TT (0.70 V, 25 C)
     - 13.43 fF
     - 209.2 ps
     - 296.2 ps
     - 287.7 ps
     - 267.3 ps
     - -58.7 ps
     - 144.0 ps
   * - FF (0.77 V, 0 C)
     - 13.71 fF
     - 169.0 ps
     - 245.7 ps
     - 227.2 ps
     - 210.2 ps
     - -52.2 ps
     - 127.7 ps

The capacitance, the earliest and latest register (the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of ``clk``) and the ``clk_axi_en`` arcs come
from the late timing models of route trial 9, and the setup and hold figures
are the worse of rise and fall. The mean arrivals come from the sign-off
timing of route trial 9, which applies the constraints' on-chip variation. A
negative setup time means that ``clk_axi_en`` may settle after the ``clk``
edge at the pin, because the divider's gate takes the clock late in the tree.

The AXI ports are timed against ``axi_clk`` inside the block. In the timing
models their arcs refer to ``clk`` through the divider's clock gate, and the
AXI registers take only the ``clk`` edges that ``clk_axi_en`` allows, so the
top must time the AXI ports as two-cycle paths of ``core_clk`` or against its
own divided clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay outside
     - output delay outside
   * - ``prs_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``tm_*``
     - ``core_clk``
     -
     - 400 ps
   * - ``ul_*``
     - ``core_clk``
     - 490 ps
     -
   * - ``clk_axi_en``, ``bist_start``
     - ``core_clk``
     - 400 ps
     -
   * - ``bist_done``, ``bist_fail``
     - ``core_clk``
     -
     - 400 ps
   * - ``axi_*``
     - ``axi_clk``
     - 890 ps
     - 890 ps
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``scan_clk``
     - 4,000 ps
     - 4,000 ps

Every minimum delay outside is 0. The block was closed with a ``BUFx2`` driver
on every input and 5 fF on every output. In ``func`` the scan ports keep the
south edge's budget, and in ``shift`` the functional ports keep their ``func``
budgets against ``scan_clk``.

The block's own timing in sign-off is given below, as worst slack in ps. The
last hold margin at FF, +2.85 ps, lies at inputs of flowlet way 2's macros
inside the block. Input ports reach it within about 3 ps too: the paths from
``ul_tx_valid`` and ``ul_tx_bytes`` to the uplink rate estimators read
+3.0 ps at FF, against the budgets' minimum delay of 0 outside, so the top
must not deliver those inputs earlier than the block's constraints assume.

.. list-table::
   :header-rows: 1

   * - corner
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
     - source
   * - SS
     - +7.36
     - +23.76
     - +3,836.3
     - +23.54
     - sign-off, route trial 9
   * - TT
     - +137.3
     - +13.51
     - +3,927.5
     - +13.51
     - sign-off, route trial 9
   * - FF
     - +201.1
     - +2.85
     - +3,978.5
     - +2.85
     - sign-off, route trial 9

Resets
------

``rst_n`` resets the core and ``rst_axi_n`` the AXI slave. Both are
asynchronous and active low, and each is synchronized inside to its own clock
in two stages. Every ready and valid output is also gated by its raw reset, so
no transfer takes place at an edge where that reset is low. The AXI outputs
are gated only by ``rst_axi_n``, because a valid that falls without a
handshake would break the AXI protocol. Both resets may be asserted together
or in either order. The minimum low times are those of the Leaf load balancer
specification, section Resets.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - gated outputs
   * - ``rst_n``
     - 4 core cycles
     - ``prs_ing_ready``, ``prs_egr_ready``, ``tm_ing_valid``
   * - ``rst_axi_n``
     - 4 AXI cycles (8 core cycles), with ``clk_axi_en`` alternating
       throughout
     - every AXI valid and ready output

The traffic manager must be reset with the core reset, because the block
discards the descriptors in flight. After the core reset the block writes
every memory to zero before it raises its readys. The cycle counts are in the
Leaf load balancer interface, section Initialization and self-test.

The reset ports are bounded by maximum delays instead of clocked checks. In
``func`` the bound is 1,000 ps from each reset port to the synchronizers and
to the ready and valid outputs that it clears, and 1,490 ps to the AXI
outputs. In ``shift`` it is 5,000 ps, half the scan period. The reset ports
have no hold requirement. The timing models give recovery and removal arcs for
both resets and the arcs to the outputs that they clear.

Memory self-test
----------------

The self-test controller in the block tests all twelve macros in parallel in
the functional mode, on the core clock. The chip's test controller drives
``bist_start`` and reads ``bist_done`` and ``bist_fail``.

A self-test starts at an edge at which ``bist_start`` is sampled 1 after it
was sampled 0, while both readys are high. A descriptor can still be taken at
that edge. The block then lowers both readys, lets its pipelines drain, runs
March C- on every macro, writes every row to zero again and clears the changed
and age bits. At the end ``bist_done`` rises, ``bist_fail`` shows whether any
read returned a wrong value, and the readys rise in the following cycle. Both
outputs are low while the test runs, and are cleared at the start of the next
self-test and by the core reset. A ``bist_start`` during initialization or a
self-test is ignored, and a level held through reset starts nothing. Counters,
registers and timers keep their values. ``STATUS`` reads the same state over
AXI.

A self-test takes 920 core cycles from its starting edge to the rise of
``bist_done``, as the Leaf load balancer interface gives in its section
Initialization and self-test.

Scan
----

Every flip-flop is a scan flip-flop on one of 16 chains, and chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``. Each pair of scan pins sits together
on the south edge, and the pairs are spread along it (pin table). The chains
shift at 100 MHz on ``clk`` (``scan_clk``) with ``test_mode`` and ``scan_en``
high. ``scan_en`` selects every scan input and opens every clock gate, the AXI
divider's too, so every register shifts on ``scan_clk``. ``test_mode`` bypasses
both reset synchronizers, and the tester holds both resets steady while the
chains shift. In ``func`` both are held low.

The scan flip-flop has only an inverted output, so every flip-flop inverts. A
chain of odd length gives out the complement of what was shifted in.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops each
     - ``scan_out`` against ``scan_in``
     - source
   * - 0 to 5
     - 625
     - inverted
     - scan chain file, route trial 9
   * - 6 to 15
     - 624
     - same polarity
     - scan chain file, route trial 9
   * - all 16
     - 9,990 in all, every flip-flop of the block
     -
     - scan chain file, route trial 9

The chains are stitched from the placement of each run, so their order
changes from run to run, and they stay balanced within one flip-flop. The scan
shift simulation of the final netlist of route trial 9 passes through all 16
chains.

Production macros
-----------------

The design relies on one property of the 1R1W macros that the production
memory must have: when a row is read at the edge that writes it, every bit
whose write-mask bit is clear reads the stored value. Bits being written may
read any value, because the design forwards them. Both ports are clocked by
``core_clk``.

The block is built with the kit's ``fakeregfile_128x64`` (eight, for the
flowlet table) and ``fakeregfile_64x64`` (four, for the leaf tables). The kit
gives each of them a LEF abstract and one typical Liberty view (TT, 0.7 V,
25 C), with no layout and no power data for the array. Their cells are empty
in ``leaf_lb.gds``, so the production memories must be merged at the top, with
the same footprint and pins, and checked there for DRC and LVS.

Estimates
---------

The following figures rest on the register-file macros' typical-only or
abstract views and are estimates until the production memories' views
replace them.

.. list-table::
   :header-rows: 1

   * - figure
     - why it is an estimate
   * - power per rail, current and static drop
     - each macro counts 8.2 mW, the kit Liberty's pin energy (6.1 mW at
       1.125 GHz) and the specification's 2.0 mW for the array, and the
       macros carry most of the block's power
   * - timing at SS and FF inside the block
     - the macros' typical view is used at every corner with a 10% derate in
       place of 5%
   * - clock insertion delay
     - the macros' clock pins load the tree with the capacitance of the
       typical view at every corner
   * - DRC, LVS and the drop inside a macro
     - the macros have no layout, so neither their shapes nor their own
       supply grid is checked or modelled

No path from an input port reaches a macro, and no path from a macro reaches
an output port, so the port arcs of the timing models do not depend on the
macros' timing.
