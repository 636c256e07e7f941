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

Sign-off
--------

``signoff run signoff/leaf_lb.toml --record`` on the finished route (17.5
minutes, beside the first ECO attempt) ends in SIGNOFF FAIL, but every
check that failed did so only because its pending row named a miss that is
gone. Routing, DRC (on 50 of 247 windows, as the command draws them), LVS,
equivalence with the synthesised netlist and with the RTL, gate-level
simulation of all bench runs and power pass for the first time, and
structure, grid, crossings, macros, parasitics, corners, exceptions,
constraints and SDC pass again. What is left::

    OPEN  slack        setup/func/SS: -0.07575 ns, u_leaf_tables.low_select[1]/QN to
                       u_leaf_tables.leaf_table[0].forward_data3[1][12]/D; 435 of 22080 endpoints
                       hold/func/FF, hold/shift/FF: -0.000312 ns, local_metric[36]/QN to
                       tm_ing_desc_reg[8]/SI; 1 endpoint
    OPEN  electrical   slew/func/SS: 375 pins over; worst _110063_/B 0.5417 ns (at most 0.32)
    OPEN  clocks       port_skew/func/SS/core_clk: 0.048489 ns (at most 0.044444), egress0_valid
                       slew/func/TT: 63.279 ps (at most 60), stage1_key[15]/CLK; 6 of 9990 pins
    OPEN  ir           drop/VDD: 3.3256 % (at most 2.4), 23.3 mV at leaf_table[1].half[1] macro
                       drop/VSS: 3.1271 % (at most 2.4), 21.9 mV at leaf_table[0].half[0] macro
    OPEN  goals        ir_drop_mv: 23.279 (at most 15.2)
    figures: power_mw=124.26 setup_slack_ns=-0.07575 hold_slack_ns=-0.000312 wire_length_um=5.6219e+05

The worst setup path runs from a row-select register of the leaf tables
through three levels of buffers (fanout 11, 19 and 33) into the 128-row
AND-OR of the age-bit read, where one AO32 takes 178 ps at the end of the
33-load net. The slew misses sit on a few nets with about a hundred loads:
``_110063_/B`` hangs on a 111-load net (``net9078``) whose driver sees
249 ps and whose far loads 541 ps, because the resistance of its detailed
wires dominates. The resizer does not read the SPEF (``EST-0027``, wire-load
models), so the flow's repair saw 8 slew violations on this database and
global-route estimates read 0.36 ns on the same pin.

The IR map of VDD (``scripts/ir_map.py`` on sign-off's voltages, worst drop
in each 1 um square, white none and dark red 23.3 mV) shows the drop in the
pair channels and the centre band, with the worst values at the points where
the analysis feeds each leaf-table macro's current. Standard cells reach
19.4 mV at the south end of the from-leaf pair's channel, also above the
2.4% (16.8 mV) limit, so the grid over the pair channels needs more straps
as well as the macros' connections.

.. image:: route_trial_6_ir_vdd.png

The own checks (``make -k own-checks`` on the same databases) pass the
floorplan on the placed and final databases, the scan shift through all 16
chains (11,034 bits over 1,314 shifts), the four-state reset run, the SLVT
share (1.5%) and the clock-gated share (94.6%). The clock-slew check is not
applicable, because the SDCs set no clock-path slew limit. Port skew and IR
fail::

    FAIL port_skew SS: core_clk 563 registers, insertion 382.7 to 468.1 ps, spread 85.4 ps,
         latest at u_leaf_tables.egress0_feedback_path[0], against 30.0 ps
    FAIL port_skew FF: core_clk spread 51.5 ps
    FAIL ir_report: worst 29.10 mV on VDD at 1.25 times the workload's power, limit 19.0 mV

Timing ECO
----------

The ECO (``flow/eco.tcl``, setup at SS alone on the routed database) took
five attempts. The first ran beside sign-off and was killed by the kernel
at 27.5 GB, while sign-off's gate-level simulations compiled, so the ECO
runs alone. Its log also showed why the flow's repairs miss the slew::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 8 slew violations.

The resizer reads no SPEF, so it sizes with wire-load models, and sign-off
counted 375 pins. A second repair on global-route estimates stopped first on
``EST-0005`` (the estimate needs the changed nets' global routes) and then
on ``RSZ-0074`` (a net whose global route reaches one of its pins; 1,001
pins of the loaded route have no global route, ``EST-0026``). The slew is
therefore repaired on the extracted wires by ``flow/slew_split.tcl``: every
net with a load over 300 ps is cut along its longer side into groups of at
most 40 loads, each with a buffer at its centre. Run after timing repair it
found 9 nets, because the nets that repair had changed had lost their
extracted wires (``net9078`` at 542 ps was not among them). Run first, with
the new buffers kept out of repair, it found 18 nets and made 40 groups::

    slew split: 18 nets over 300 ps into 40 groups: net10553 (32 loads, 319 ps),
      net10591 (33 loads, 329 ps), ... net9078 (111 loads, 542 ps), net9084 (111 loads, 424 ps), ...
    [INFO RSZ-0094] Found 344 endpoints with setup violations.
        final | ... |    0.133 | ... | u_leaf_tables.leaf_table\[0\].forward_data3\[0\]\[0\]/D
    ECO setup: 213 cells new, resized or moved; 592 nets to route again

The incremental detailed route of those 592 nets then found fresh global
routes off the kept wires of nets all over the block and crashed::

    Error: _064458_ 2 pin not visited #guides = 6
    Error: checkConnectivity break, net test_mode          (14,568 nets)
    Segmentation fault

With ``ECO_REROUTE=1`` the round takes every wire off and routes the whole
block again after repair, which the detailed route of this trial showed to
converge in under an hour.
The setup round with ``ECO_REROUTE=1`` (14 threads, 63 minutes) made the
same repair, and its detailed route of the whole block ended clean after
14 rounds (55 minutes, peak 30.2 GB, 563,194 um). On its extracted wires,
setup at SS went from -75.8 ps to -32.1 ps and TNS from -7,223 to -867 ps.
The worst endpoints are now in feedback selection and still in the age-bit
read::

    u_feedback_select.second4[6]/D                    1223.24  1255.35  -32.11 (VIOLATED)
    u_leaf_tables.leaf_table[0].forward_data3[0][0]/D 1231.48  1260.95  -29.47 (VIOLATED)

The hold round at FF was not run: it would take another hour of routing.

.. image:: route_trial_6_eco.png

Sign-off after the setup ECO
----------------------------

Fill, GDS and the whole sign-off ran again on the ECO's database, with its
own extraction as the final SPEF (``signoff run signoff/leaf_lb.toml
--record``, 23 minutes, alone on the machine). Clocks now pass too, so 23
checks pass and the only failed one asks to remove its pending row::

    OPEN  electrical   slew/func/SS: 6 pins over; worst _096494_/A 0.4001 ns (at most 0.32)
                       slew/func/FF: 14 pins over; worst _120677_/A 0.3279 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.032111 ns, u_changed_bits.read_high[14]/QN to
                       u_feedback_select.second4[6]/D; 98 of 22080 endpoints miss, by 0.8674 ns in all
                       hold/func/FF: -0.011744 ns, prs_ing_desc[99] to u_ingress.carried[761]/D;
                       39 of 22076 endpoints
    FAIL  clocks       fail pending/*: nothing fails under the pending row leaf_lb:clocks: remove the row
    OPEN  ir           drop/VDD: 3.3259 % (at most 2.4); drop/VSS: 3.1273 % (at most 2.4)
    figures: power_mw=124.28 setup_slack_ns=-0.032111 hold_slack_ns=-0.011946 wire_length_um=5.6319e+05

The hold misses are input-port paths into the ingress registers, which the
ECO's hold round would repair; it was not run. The IR drop is unchanged,
because the grid is.

.. list-table::
   :header-rows: 1

   * - figure
     - route, no ECO
     - after the setup ECO
   * - setup WNS, TNS at SS (ps, sign-off)
     - -75.8, -7,223
     - -32.1, -867
   * - setup endpoints missing
     - 435
     - 98
   * - hold WNS at FF (ps, sign-off)
     - -0.3 (1 endpoint)
     - -11.9 (40 endpoints)
   * - pins over the slew limit at SS, TT, FF
     - 375, 130, 141
     - 6, 0, 14
   * - port-register skew, sign-off (ps, against 44.4)
     - 48.5
     - within
   * - port-register spread, own check at SS, FF (ps, against 30)
     - 85.4, 51.5
     - 51.5, 29.8
   * - static IR drop, VDD (sign-off)
     - 3.33%
     - 3.33%
   * - cells, SLVT share
     - 80,552, 1.5%
     - 80,593, 1.6%

The own checks on the ECO's database pass as before, and port skew now
passes at FF (29.8 ps) but not at SS (51.5 ps, latest at
``u_leaf_tables.egress0_feedback_path[2]``); IR fails with the same 29.1 mV
at 1.25 times the workload's power.

