Route trial 12
==============

Route trial 12 was the closing run meant for release 1.2: ``make signoff
THREADS=14 SIGNOFF_ARGS=--record`` of commit ``9d7264a`` from an empty build
folder, in a detached checkout of its own that nothing moved or edited. It is
the first run with the ECO that moves no register (``79817d6``), the
port-register patch (``9e08070``, with a failed round handing on the best
database from ``9d7264a``) and the pin buffer that is only sized up
(``fb5961a``). The session ended while the ECO's hold round was still in its
whole-block detailed route, about 5 h 30 min after the start, so the run reached
neither the patch nor sign-off. Release 1.2 was not made, and release 1.1
stands.

What it reached
---------------

Up to the route stage the run repeats route trial 11 on 14 threads instead of
12: the tree stage, the global route and the extracted timing before the ECO
give the same figures to the last digit.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - tree stage, after its repair (placement wires)
     - +0.24 / 0
     - -3.80 / -8.3
   * - global route, after its repair and the clock steps
     - -27.45 / -622.5
     - -24.73 / -2,413
   * - extracted, before the ECO
     - -75.99 / -12,725
     - -23.35 / -1,870

The global-route stage balanced 50 port-register leaves against 411.4 ps and
delayed 48 of them by a step (leaves 402.3 to 422.3 ps on its own routes),
as in route trial 11. The tree stage's hold repair started from 3,539
endpoints at -105.4 ps.

The detailed route of the route stage took 1 h 44 min. One violation stayed
from the 12th iteration to the 31st, and the 32nd ended clean (585,147 um of
wire, 899,435 vias):

::

   10th 3.   12th 1.   ...   31st 1.   32nd 0.

The global route had no overflow (32.9% of the resources in use, M2 the
fullest at 46.5%), and the worst setup path on the route stage's extracted
wires was the one of route trial 11:

::

   Endpoint                                              Required  Actual   Slack
   u_leaf_tables.leaf_table[0].forward_field3[3]/D        1206.61  1282.60  -75.99 (VIOLATED)

The routed database held 79,803 standard cells at 58% utilization, 1.8% of
them SLVT. Its layout, drawn by ``scripts/overview_image.py`` from a DEF
written from the route stage's database, is below.

The ECO's setup round resized 364 cells (324 of them to another flavour) and
put in 2 buffers. Unlike route trial 11's, it moved no port register. It
reports the groups of port registers on the extracted tree:

::

   port registers behind u_leaf_tables.u_egress_gate.u_gate: 22, 408.9 to 412.3 ps
   port registers behind port: 244, 384.9 to 417.7 ps
   port registers behind u_ingress.u_stage0_gate.u_gate: 137, 401.5 to 421.3 ps
   port registers behind u_ingress.u_output_gate.u_gate: 160, 397.8 to 408.9 ps

So the port registers spread over 36.4 ps at SS on the route stage's
extracted wires, against 30 ps, with no leaf overloaded. The hold round found
5,179 endpoints under its margin at FF and put in 5,824 hold buffers (5,845
in route trial 11), and then routed the whole block again.

Not run
-------

The port-register patch, the threshold-voltage stages, the hold patch, fill
and GDS, sign-off, the own checks and the views did not run. No figure of
this trial says whether the clock check now passes.

Time
----

The run is slower than route trial 11 (5 h 21 min in all on 12 threads)
mainly in its detailed routes. The route stage's spent half its time on one
violation, and the ECO's whole-block route of the hold round had run for
about 2 h, most of it on one thread, when the session ended. Both routes are whole-block routes of
about 80,000 nets, and the hold round's is needed only because the hold
buffers are spread over the block. A closing run needs a session of its
own with the hour of sign-off and views after about 6 h of stages.

.. image:: route_trial_12.png
