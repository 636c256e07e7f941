Route trial 4
=============

Placement 13 (RTL ``f3454d0``, synthesis of ``a022923``, placement flow of
``e02a8ac``) went through the clock tree (flow of ``e02715f``), global route
and detailed route. Timing before detailed routing is on placement or
global-route estimates, with both corners in one session.

The tree
--------

.. list-table::
   :header-rows: 1

   * - figure
     - placement 12
     - placement 13
   * - setup WNS and TNS at SS after the tree (ps)
     - -6.3, -16
     - -5.4, -36
   * - hold WNS after the tree, both corners loaded (ps)
     - -48 (AXI)
     - -45 (AXI)
   * - hold buffers
     - 6,097
     - 8,694
   * - ``core_clk`` insertion at SS, flops to macro clock pins (ps)
     - 303 to 455
     - 305 to 480
   * - standard cells after the tree
     - 79,668
     - 80,981

Leaf clusters are now held to 20 um (``e02715f``). Of placement 13's hold
buffers, 2,749 drive a scan input and 389 a data input directly; the rest
stand in chains ahead of them. They are spread over the die, 157 of them in
the changed-bit array.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - margin on M2 to M4, M5 to M7
     - overflow after 30 rounds
   * - placement 12
     - 25%, 25%
     - 4,820 (stopped)
   * - placement 13
     - 25%, 25%
     - 1,162 (stopped)
   * - placement 13
     - 25%, 10%
     - 141

Placement 12's route kept its largest overflow on M6 (1,836), and placement
13's in the array and over the west macros of the leaf-table pairs, where only
M6 runs east to west. M5 to M7 carry no pins, so the margin kept there for the
detailed router was lowered to 10% (``35958a8``); the global route of
placement 13 then overflowed by 141, in gcells spread over the array::

       96     0    21
       80    18     2
       64    23     0
       48    23     0
       32    16     3
       16     2    12
              16    32

    M2 52.28% 34, M3 51.83% 4, M4 41.75% 41, M5 26.88% 12, M6 32.28% 48,
    M7 10.72% 2; total usage 38.32%, overflow 141

The route took 19 minutes. Repair then fixed 191 slew and 2 capacitance
misses (341 buffers), and timing repair on the global-route wires brought
setup from -296 ps (2,975 endpoints) to +0.02 ps; hold repair added 31
buffers. After the last incremental route the stage's own report read setup
-267 ps at ``u_leaf_tables.leaf_table[0].forward_data3[1][1]/D`` (TNS
-1.6 ns) and hold -38 ps (AXI, both corners loaded); 82,154 cells, 59%.
That path starts at an age bit of the leaf tables, whose read inverter drives
a long net (``grt_timing.txt``)::

    509.08 ^ u_leaf_tables.age_bits[1544]/CLK
     1.87 fF  582.42 v u_leaf_tables.age_bits[1544]/QN
    39.45 fF  slew 637.91  798.89 ^ _071521_/Y (INVx1_ASAP7_75t_R)
     4.52 fF  1108.49 ^ _071522_/Y (AO32x1_ASAP7_75t_R)
    ...       1510.99 ^ u_leaf_tables.leaf_table[0].forward_data3[1][1]/D
    required 1244.30, slack -266.69

The age bits (2,048 flops, one clock gate a row, like the changed bits) are
spread by global placement from the south-west corner to x = 128 um, and
their row clocks and enables are among the nets named in the remaining
overflow.

Detailed route
--------------

The global route above went to the detailed router with up to 64 rounds on
14 threads (``ALLOW_DRC=1``, so that a route with violations still reaches
fill and GDS). Violations at the end of each round:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - minutes
   * - 0
     - 33,658
     - 20.5
   * - 1
     - 10,399
     - 21.6
   * - 2
     - 11,141
     - 15.3
   * - 3
     - 1,607
     - 8.8
   * - 4
     - 782
     - 4.9
   * - 5
     - 496
     - 4.3
   * - 6
     - 416
     - 3.4
   * - 7
     - 394
     - 3.3
   * - 8
     - 392
     - 4.2
   * - 9
     - 320
     - 5.2
   * - 10
     - 236
     - 5.0
   * - 11
     - 123
     - 5.4
   * - 12
     - 97
     - 6.2
   * - 13
     - 59
     - 4.1
   * - 14
     - 59
     - 4.7
   * - 15
     - 56
     - 4.5
   * - 16
     - 56
     - 4.0
   * - 17
     - 58
     - 6.1
   * - 18
     - 50
     - 2.2
   * - 19
     - 50
     - 2.4
   * - 20
     - 46
     - 1.6
   * - 21
     - 46
     - 1.7
   * - 22
     - 18
     - 9.0
   * - 23
     - 18
     - 3.0
   * - 24
     - 13
     - 1.3
   * - 25
     - 13
     - 5.7
   * - 26
     - 12
     - 0.6
   * - 27
     - 12
     - 0.6
   * - 28
     - 10
     - 7.9
   * - 29
     - 9
     - 0.9

Route trial 3 ended its two rounds at 70,962 and 32,379. Here round 0 began
with half as many, and rounds 3 and 4 cut them to a few hundred. From round 5
on the count stalls for a few rounds and then falls again (394 to 392, then
320, 236, 123), stays between 46 and 59 from round 13 to 21, and falls to
18, 13 and 12 by round 27. The rounds take 1 to 9 minutes with 1 to 3
threads busy, since few regions are left to repair.

The first route of this database was stopped at round 30 and lost (9
violations). The same route was run again from the same global-route
database on 14 threads with ``DROUTE_ITERATIONS=29``: every round ended with
the same count as before, and the route stopped after round 29 with 9
violations, 2 h 59 min after it began (30.7 GB at peak). All nine lie where
the changed-bit array meets the west leaf-table pairs (``route_drc.rpt``)::

    Metal Spacing  M3  (36.525, 32.923)  net10087 to VSS
    Metal Spacing  M3  (36.525, 33.496)  net11179 to VSS
    Metal Spacing  M3  (36.525, 31.843)  net12112 to VSS
    Metal Spacing  M3  (33.825, 33.463)  net8908 to VSS
    Metal Spacing  M3  (33.825, 35.083)  net17331 to VSS
    Metal Spacing  M4  (37.523, 98.496)  _023861_ to the leaf_table[0].half[0] macro
    Short          M6  (37.429, 27.840)  net11162 to leaf_table[1].half[0] read_data[48]
    Short          M2  (37.291, 31.356)  net17268 to net18518
    Short          M2  (37.471, 31.770)  _020587_ to _020589_

Timing on the extracted route (both corners in one session, each read with
its own SPEF): setup -355.6 ps at SS (TNS -19.1 ns), on the same age-bit path
as at global route (``u_leaf_tables.leaf_table[0].forward_data3[1][1]/D``);
hold -25.4 ps in ``core_clk`` (``u_leaf_tables.age_bits[1339]/SI``) and
-39.4 ps in ``axi_clk`` (``u_axi_slave.state[3]/SI``); 82,154 cells, 59%,
SLVT 1.3%.

Timing ECO
----------

The setup round of ``flow/eco.tcl`` (SS alone, extracted wires, 6 threads)
ran on this route: 26 of 563 ``core_clk`` port registers moved to another
leaf (mean arrival 430.7 ps), repair fixed 71 slew misses (27 buffers, 9
resized cells), and setup repair took the estimate from -355.6 ps (600
endpoints) to +0.05 ps (319 cells resized, 60 pin swaps, one buffer); 312
cells were new, resized or moved and 936 nets were routed again. Its
detailed route was killed by the kernel for lack of memory (32 GB resident),
27 minutes after the round began, while the sign-off below and three
equivalence runs shared the machine. No ECO database exists; the hold round did not run.

Fill, GDS and sign-off
----------------------

The detailed route without ECO was filled and streamed to GDS
(``FINISH_IN=route.odb``, flow of ``476f4de``) and went through the whole
sign-off, both modes, SS, TT and FF, ``--record``, with the configuration of
``b7df319``, in a copy of the checkout (so ``lock`` read nothing to compare).
SIGNOFF FAIL. Passed: placement, size, grid, design, crossings, corners,
bench, macros, coverage, mutants, constrained, exceptions, sdc. The
structure and parasitics items passed, so their pending rows (written for
route trial 3) are removed; no net lacks parasitics now that the port
registers are renamed. Misses, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - route trial 3
     - route trial 4
   * - routing (router violations)
     - 32,379
     - 9
   * - drc
     - spacing, bend and width on M4 to M7, V3 (M4.S.2 701 and more)
     - M7.W.2 28: every 0.8 um M7 power strap (0.544 um from ``1324bfc``)
   * - lvs shorts
     - 643
     - 3
   * - setup at SS (ps)
     - -547 (2,499 endpoints)
     - -356 (672 endpoints), no ECO
   * - hold at FF (ps)
     - -68 (439 endpoints)
     - -25.4 (58 endpoints, age-bit scan shifts), no ECO
   * - port-register skew at SS (ps, bound 44.4)
     - 81
     - 47.9 (1 of 599 registers)
   * - clock slew at TT (ps, bound 60)
     - 108 (27 pins)
     - 242 (50 pins, age-bit row clocks)
   * - slew misses at SS
     - 649
     - 593
   * - nets without full parasitics
     - 192
     - 0
   * - equiv, rtl, gatesim, power, ir
     - passed, passed, passed, stopped, stopped
     - 145 registers differ, 141 differ, 4 tests fail, stopped, stopped

Worst setup path (``slack`` at SS): ``u_leaf_tables.age_bits[1544]`` to
``u_leaf_tables.leaf_table[0].forward_data3[1][1]/D``, -0.356 ns; the
worst slew pin at SS is ``_071522_/B1`` at 0.80 ns, on the same age-bit read
net. Worst hold at FF: ``u_leaf_tables.age_bits[1737]`` to
``u_leaf_tables.age_bits[1339]/SI``, -0.025 ns. No IR figure: the power run
stops when the workload fails on the final netlist.

The restitching fault
---------------------

The equivalence check found 145 registers whose next states differ from
the synthesised netlist. Run on this trial's earlier databases
(``signoff run --only equiv`` with each database as the final one): the
floorplan and scan databases pass, the global-placement, placement, tree and
global-route databases fail on the same 145 registers. A comparison of every
input pin's source (followed through buffers) between the scan and
global-placement databases showed 14 functional pins moved, each from the
last flop of a chain (``u_aging_timer.count_plus_one[16]``, ``eligible[15]``,
``u_changed_bits.changed[2033]`` ...) to another flop. Timing-driven global
placement had buffered the last flop of those chains for its functional
loads and its scan-out buffer together; restitching walked back from
``scan_out`` through that shared buffer and reconnected its input to the new
last flop. ``70a7ebf`` stops the walk at such a buffer and makes
``restitch_chains`` stop on any changed functional connection;
``make check-restitch`` builds the case on a scan database (the walk of
``b7df319`` fails the guard, the new one passes). Every database of route
trials 4 and placement 14 carries the fault; route trial 3's chains were
stitched once, on the scan stage, and its equivalence passed.

The layout (GDS, M2 to M7, drawn by ``scripts/gds_image.py``):

.. image:: route_trial_4.png
