Route trial 10
==============

Route trial 10 was to be the closing run of release 1.2: ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` of commit ``c7f35cc`` from an empty build
folder, in a detached checkout of its own that nothing moved or edited, with
the pending list that the commit holds (empty). It stopped after 2 h 20 min
in the ECO's hold round, whose whole-block detailed route found two clock
buffers that drove nothing:

::

   [ERROR DRT-0222] Pin clkbuf_clone_33/Y is not visited by any guide
   [ERROR DRT-0222] Pin clkbuf_4_3__f_u_ingress.u_stage0_gate.gated_clk/Y is not visited by any guide
   Error: eco.tcl, 196 detailed route of the ECO stopped: DRT-0222

Sign-off, the threshold-voltage stages, the hold patch, fill, the own checks
and the views did not run, so release 1.2 was not made. Release 1.1 (route
trial 9) stands. The figures below come from the stages that ran, and from
the own clock-slew and port-skew checks run by hand on the routed database
and its SPEF (``route.odb``, ``route.spef``).

What changed since route trial 9
--------------------------------

- Both SDCs set the specification's 60 ps as a clock-path transition limit,
  held at every corner, and state the BUFx2 driving cell on ``clk``.
- The tree stage takes the tree builder's spacing rules off, routes the tree
  globally, puts a root buffer at the ``clk`` pin, and mends every clock net
  over 40 ps at SS on the global routes: a buffer is sized up, or cloned with
  its loads shared by place, and a clock gate is sized up. It then balances
  the port registers' leaves (a BUFx4 ahead of a leaf's driver, about 25 ps
  at SS, and the driver's size for a few ps either way). The global-route
  stage does both again on its last route, after its timing repair.
- Every stage that times after the tree reads its wires before its
  constraints (stage timing record).
- The hold patch times func and shift at SS, TT and FF, splits groups over
  eight loads, and judges a changed clock wire by the clock arrivals at FF and
  SS (review rows H4, H7, H8).
- The own clock-slew check holds every clock-network pin to the SDC's limit
  at each corner and to 60 ps at TT.

Clock slew
----------

Worst clock slew, own clock-slew check in func, on route trial 9's final
database and on this run's routed database (ps):

.. list-table::
   :header-rows: 1

   * - pins
     - route trial 9, SS
     - route trial 9, TT
     - route trial 10, SS
     - route trial 10, TT
     - route trial 10, FF
   * - ``clk`` port net (root buffer input)
     - 113.0
     - 76.4
     - 15.6
     - 10.4
     - 7.8
   * - worst pin of the network
     - 113.0 (``clkbuf_0_clk/A``)
     - 103.2 (``clkbuf_leaf_27_clk_regs/A``)
     - 45.1 (``clkbuf_macro_11/Y``)
     - 36.7 (``decay_shift_replica[31]/CLK``)
     - 35.7
   * - pins over 60 ps
     - 56 of 15,345
     - 23
     - 0 of 15,615
     - 0
     - 0

By level, the worst of route trial 9 at SS sat at the leaf buffer inputs of
the ungated register tree (112.9 ps) and inside the tree of
``u_ingress.stage[5]`` (74.3 ps). On this run no level reads more than
41.3 ps at SS except the macro clock buffers' outputs (45.1 ps).

The clock-slew check passes at SS, TT and FF on the routed database. The
ECO's routes, the hold patch and fill did not run, so the final database was
not checked.

The tree stage read 117.7 ps on the ``clk`` net and 127.7 ps on
``clknet_2_0__leaf_clk_regs`` on its first global route, and left 2 nets over
40 ps after six passes (94 size changes of buffers and gates, 28 buffers cloned).
The global-route stage found 15 nets over 40 ps on its own route and left 1
(13 sized up, 7 cloned, a second buffer at the ``clk`` pin), and its last
report reads at most 40.2 ps at any level. The tree has 1,994 clock buffers
on the routed database against 1,859 in route trial 9 (7.3% more buffer
area). Clock power was not measured, since sign-off's power check did not
run.

Port registers
--------------

Spread of the core clock's 563 port registers (own check, or the stage's
report by group), at SS unless marked:

.. list-table::
   :header-rows: 1

   * - database
     - spread (ps)
     - range (ps)
   * - route trial 9, final, own check
     - 67.6 (FF 60.6)
     - 398.4 to 466.0
   * - tree stage, its last global route
     - 27.7
     - 367.0 to 394.7
   * - global-route stage, its last route
     - 21.5
     - 413.0 to 434.5
   * - routed database, own check
     - 42.3 (FF 23.5)
     - 397.5 to 439.7
   * - ECO setup round, after moving 37 registers
     - 26.2
     - 405.5 to 431.7

The own check fails at SS on the routed database and passes at FF. The
detailed route moved the leaves 21 ps further apart than the global route
had left them, latest at ``u_ingress.carried[765]``. The mean arrival of the
port registers came down from 426.2 to 419.6 ps at SS and rose from 246.3 to
256.8 ps at FF.

Timing along the flow
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
     - route trial 9, setup
   * - tree stage, after its repair (placement wires)
     - +0.24 / 0
     - -3.80 / -8.3
     - -9.98 / -127
   * - global route, after its repair and the clock steps
     - -37.1 / -4,540
     - -26.1 / -7,538
     - -37.8 / -1,048
   * - extracted, before the ECO
     - -74.5 / -16,590
     - -27.2 / -5,664
     - -89.7 / -10,898
   * - ECO setup round (its own estimate, new nets unrouted)
     - +20.0 / 0
     -
     - +20.0 / 0

Worst endpoints on the extracted wires before the ECO (route stage report):

::

   max_delay/setup group core_clk
   u_leaf_tables.age_bits[1977]/D (SDFHx1_ASAP7_75t_L) 1171.55 1246.04  -74.49 (VIOLATED)
   min_delay/hold group core_clk
   tm_ing_desc_reg[66]/SI (SDFHx1_ASAP7_75t_L)  412.51  390.55  -21.96 (VIOLATED)

The tree stage's hold repair inserted 4,091 buffers and left -3.80 ps,
where route trial 9's inserted 45 and left -73.6 ps; its area grew 2.7%
against 3.3%. The cause was not traced. The
global-route stage's clock steps came after its timing repair, which is why
its TNS is four times route trial 9's. The detailed route ended clean after
its rounds (31,769 violations in the first).

The routed layout, M2 to M7 (``scripts/gds_image.py`` on a GDS streamed from
the routed database):

.. image:: route_trial_10.png

The failure
-----------

The ECO's setup round moves a port register more than 12 ps from the mean to
another leaf of the same gate within 25 um. It moved 37, and two leaves lost
every register. Their drivers then drove nets with no load, and the hold
round's global route gave those nets no guide, so its detailed route stopped
on their output pins. Two more such buffers had been left by the tree stage
(``clkbuf_leaf_12_clk_regs``, ``clkbuf_clone_1``) and were routed without a
word by the route stage.

From ``924709c`` every register move ends by removing each clock buffer
whose net has no load, and then any buffer above it that is left without
loads. On this run's ECO setup database the step removed six buffers
(the four above and the two delay buffers ahead of them) and left no clock
net without a load. The ECO was then started again on this run's routed
database with ``924709c``'s scripts, in a build folder of its own: its setup
round removed the same six buffers, and its hold round was still in its
detailed route when this record was written, so its outcome is not known.

CI
--

``.ci/run`` on a clean clone of ``c7f35cc`` with an empty HOME passed in
812 s (13.5 minutes) on four threads, beside this run's first stages on 12
threads.

Not run, and left open
----------------------

- Sign-off, the threshold-voltage stages, the hold patch with its new checks
  in the flow, fill, GDS, the own checks on a final database and the views.
- Clock power and the Liberty views' port timing with the new tree.
- The port-register spread at SS after the detailed route (42.3 ps) is over
  the specification's 30 ps. The global route does not hold the leaves'
  arrivals to within the few ps that the balance needs.
- The root buffer at the pin was cloned by the global-route stage's repair,
  and a second buffer was then put at the pin; a buffer at the pin should
  only be sized up.
