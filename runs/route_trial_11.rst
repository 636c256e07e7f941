Route trial 11
==============

Route trial 11 was the closing run meant for release 1.2: ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` of commit ``8ceeb09`` from an empty build
folder, in a detached checkout of its own that nothing moved or edited, with
the pending list that the commit holds. It ran every stage to GDS, sign-off,
the own checks and the views in 5 h 21 min, and sign-off failed in one
group:

::

   FAIL  clocks       10 of 13 items passed, 1325 s
           fail port_skew/func/SS/core_clk: 0.044804 ns (at most 0.044444), u_ingress.carried[743]/CLK at 0.4171, mean 0.3723; 4 of 597 port registers over
           fail slew/func/TT: 66.646 ps (at most 60), u_ingress.carried[743]/CLK; 17 of 9990 pins over
           fail slew/shift/TT: 66.646 ps (at most 60), u_ingress.carried[743]/CLK; 17 of 9990 pins over
   SIGNOFF FAIL leaf_lb (not signed off): 27 passed; failed: clocks

Release 1.2 was not made, and release 1.1 (route trial 9) stands. The
``--record`` option wrote this run's figures into the checkout's copy of
``runs/signoff.csv``; the committed file keeps release 1.1's.

Cause
-----

Both failures sit on one leaf, ``clknet_4_2__leaf_u_ingress.u_stage0_gate.gated_clk``.
The ECO's setup round moved 33 port registers between leaves on the extracted
tree and put 28 registers on that leaf, whose driver is a BUFx4. After the
hold round's whole-block route the leaf read 436.9 to 447.3 ps at SS, with
83.1 ps at the driver's output, while the other 45 leaves read 380.1 to
430.8 ps. The own checks on the final database agree:

.. list-table::
   :header-rows: 1

   * - own check, final database
     - SS
     - TT
     - FF
   * - clock slew, worst pin
     - 89.4 ps, 30 pins over 60 ps
     - 66.6 ps, 17 pins over
     - 56.4 ps, none over
   * - port-register spread
     - 66.9 ps (380.1 to 446.9 ps)
     -
     - 38.1 ps

Apart from that leaf, every clock pin meets 60 ps: the worst of the other
levels is 56.3 ps at SS (``clkbuf_leaf_49_clk/A``).

The fix is in two parts. From ``79817d6`` the ECO moves no register and
delays no clock gate. From ``9e08070`` a port-register patch follows the
ECO: it balances the leaves on the extracted wires of the ECO's route by
delay buffers and driver sizes, and routes only the nets that it changes.
Planned on this run's ECO database, it moves three delay buffers in and
three out, sizes 12 drivers and predicts 25.6 ps at SS (399.7 to
425.3 ps, the late leaf included). Neither change ran in this trial.

Timing and the rest of sign-off
-------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - tree stage, after its repair (placement wires)
     - +0.24 / 0
     - -3.80 / -8.3
   * - global route, after its repair and the clock steps
     - -27.5 / -623
     - -24.7 / -2,413
   * - extracted, before the ECO
     - -76.0 / -12,725
     - -23.4 / -1,870
   * - after the ECO's hold round
     -
     - -15.9 / -112
   * - after the threshold-voltage stages
     - +10.7 / 0
     - -11.7 / -31 (32 endpoints under 8 ps)
   * - sign-off
     - +11.2 (func), +3,829 (shift)
     - +3.19 (func), +3.02 (shift)

The tree stage's hold repair inserted 4,079 buffers and the ECO's hold
round 5,845. The hold patch put 16 buffers ahead of 14 endpoints, and its
route changed none of the 2,354 clock nets (the arrival check passed at
SS, TT and FF in both modes). Sign-off passed lock, placement, size,
structure, grid, design, crossings, equivalence, bench, coverage, macros,
LVS, electrical, parasitics, slack, corners, DRC, power, mutants, routing,
RTL, gate-level simulation, IR, exceptions, constrained, SDC and goals.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - route trial 9
     - route trial 11
   * - setup at SS
     - +7.36 ps
     - +11.21 ps
   * - hold at FF
     - +2.85 ps
     - +3.02 ps (shift), +3.19 ps (func)
   * - power
     - 124.89 mW
     - 125.90 mW (clock 9.51 mW)
   * - IR drop
     - 13.6 mV
     - 13.7 mV (1.96%)
   * - cells
     - 85,659
     - 85,738
   * - wire length
     - 593,532 um
     - 596,109 um

The clock tree's root buffer now sits at the ``clk`` pin (15.4 ps at its
input at SS, 113.0 ps in route trial 9). The detailed routes of the route
stage, the ECO and the hold patch ended with no violation.

After the run, a ``make overview`` in the run's checkout, without the
run's thread count, started the floorplan, grid, scan and placement stages
again in its build folder. It was stopped during placement. Those stages'
databases and logs in the folder are from then, and every later stage's are
from the run.

The final database, drawn by ``scripts/overview_image.py`` from its DEF:

.. image:: route_trial_11.png
