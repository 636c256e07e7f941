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
     -
   * - 23
     - 18
     -
   * - 24
     - 13
     -
   * - 25
     - 13
     -
   * - 26
     - 12
     -
   * - 27
     - 12
     -

Route trial 3 ended its two rounds at 70,962 and 32,379. Here round 0 began
with half as many, and rounds 3 and 4 cut them to a few hundred. From round 5
on the count stalls for a few rounds and then falls again (394 to 392, then
320, 236, 123), stays between 46 and 59 from round 13 to 21, and falls to
18, 13 and 12 by round 27. The rounds
take 2 to 6 minutes with 1 to 3 threads busy, since few regions are left to
repair. The router reports where the violations lie only when it stops, so
their place is not known yet. The route was still running (round 28) when
this record was written, and no database of it has reached fill, GDS or
sign-off.

Not yet run on this route: the timing ECO (setup at SS, then hold at FF),
fill and GDS, the whole sign-off and the own checks. Route trial 3 remains
the last whole sign-off run.
