Route trial 15
==============

Route trial 15 is the first layout of the RTL that repairs two decision
faults: the feedback search of a destination leaf now starts at a count of
that leaf's own descriptors, and each flowlet set keeps two young-half
flip-flops, so that an entry idle for 2^13 ticks or more is never live
(``GAP`` has 13 bits). It ran ``make finish THREADS=12`` of commit
``d6befa1`` from an empty build folder, in a detached checkout that nothing
moved, with the flow and constraints of the release 1.2 candidate (route
trial 14's flow, with the changed-bit array taking only the changed-bit
flops of each row gate, ``5a4ddd2``). The plan was to run ``make signoff``
on the finished database from the first commit whose bench held the new
reference model, since the layout stages read nothing of the model or the
bench. The detailed route came down to 1 violation in its search-and-repair
rounds and was still in them when the session ended, so the flow
never reached the ECO and nothing of this run has been signed off.

By stage
--------

.. list-table::
   :header-rows: 1

   * - stage
     - route trial 15 (``d6befa1``)
     - frozen RTL (route trials 12 to 14; placement and tree of ``e36266f``
       again in this session)
   * - synthesis
     - 71,891 logic cells, 11,575 flip-flops, 509 clock gates, 9,515.9 um2
     - 62,647 logic cells, 9,990 flip-flops, 380 clock gates, 8,225.7 um2
   * - floorplan (flip-flops at scan area)
     - 58.2% of the frozen core
     - 52%
   * - placement
     - 60%, WNS -13.08 ps (ideal clocks)
     - 54%, WNS -9.56 ps (ideal clocks)
   * - clock tree
     - 65%, setup -1.04 ps, hold -27.46 ps; 1,195 hold buffers, hold repair
       stopped at -31.96 ps
     - 58%, setup +0.24 ps, hold -3.80 ps; 4,079 hold buffers
   * - global route
     - no overflow (38.4% of the resource used, M2 53.0%), 831,819 um;
       setup -59.98 ps, hold -17.99 ps at SS
     - no overflow; setup -27.45 ps, hold -24.73 ps
   * - detailed route
     - 1 violation on M3 after 48 of 64 iterations, 3 h 28 min in (48,556
       after the first pass, 177 after 12, 100 after 16 and 17, 3 after 33
       and 41), 689,575 um, still running when the session ended; the stage
       fails on any violation left
     - 0 violations in 43 min 52 s for 585,147 um (route trial 13)

The router's violations by type and layer after iteration 17 and during
iterations 33 to 41::

   Viol/Layer          M2     M3     V3     M4     V4
   CutSpcTbl            0      0      5      0      2
   EOL                  5      2      0      1      0
   Metal Spacing        2     16      0      0      0
   Short               17      8      0      5      0
   eolKeepOut          24      7      0      6      0

   Viol/Layer          M3
   Metal Spacing        2
   Short                1

Cause of the slow route
-----------------------

The violations sat on M2 to M4, in pin access, and the last ones on M3 (one
metal-spacing fault after iteration 48).
The placer lifted its target density from 0.6 to about 0.74 on its
routability rounds (3,000 to 3,300 estimated overflowed tiles, 4 to 4.5%).
A count of placed cell area in 10 um bins, run by hand outside the flow on
this run's databases and on the frozen RTL (``e36266f``, ``make place`` and
``make cts`` with 10 threads in a build folder of its own), gave:

.. list-table::
   :header-rows: 1

   * - database
     - utilization
     - bins at 85% or more
     - bins at 80% or more
     - densest bin
   * - frozen RTL, placement
     - 54%
     - 0 of 241
     - 8
     - 83.9%
   * - frozen RTL, clock tree
     - 58%
     - 16
     - 28
     - 95.7%
   * - this run, placement
     - 60%
     - 0
     - 8
     - 84.9%
   * - this run, clock tree
     - 65%
     - 19
     - 30
     - 93.9%

The dense bins are the same in both, the changed-bit array at the west edge
(x 10 to 30 um, y 30 to 80 um) and the band of the age array between the
leaf-table pairs (x 40 to 90 um, y 40 to 90 um), where the tree stage's clock
and hold buffers land. Of the new flip-flops, one search-start count and 22
young-half flip-flops lie in them. The arrays are therefore not what is new.
What is new is seven points more utilization everywhere after the tree (65%
against 58%) and 18% more wire (689,560 um against route trial 13's 585,147
um), which the router met with 48,556 violations after its first pass and
one that it had not cleared after 48 rounds. Lower utilization, by less
area for the young halves and the search-start counts or by fewer hold and
clock buffers, is the first thing to try, judged by the router's first
passes as well as at global route, which showed no overflow here.

Setup at global route
---------------------

The worst path runs from the egress leaf register to the enable of a
changed-bit row gate. The row gate sits high in the tree (clock at 292.2 ps)
and the launching register low (499.9 ps), so the path loses 208 ps to the
tree::

   499.9   clock network delay at egress0_leaf[1]/CLK
   1188.7  arrival at u_changed_bits.row[112].u_row_gate.u_gate/ENA
   1181.1  clock network delay at the gate's CLK, one period later
   -59.98  slack

The port registers' leaves read 487.7 to 512.6 ps at global route. Route
trial 14's port registers averaged 392.1 ps at sign-off; its global-route
figure was not kept. The 129 more clock gates and 1,585 more flip-flops
deepen the tree. Every path from a late
register to an early clock gate loses that much. The ECO's setup round did
not run on this database, so whether it recovers the difference is not
known.

Checks on the RTL of this run
-----------------------------

On ``710cffa`` (the RTL of ``d6befa1`` with the new model and bench),
sign-off's coverage and mutant checks passed (``--only coverage,mutants``),
and on ``b62784f`` its design and bench checks passed with all 11 bench runs
and its mutant check caught 29 of 30 mutants over all modules and 20 of 20
in control logic. The one survivor is the known one, an inverted write clock
on one leaf-table macro. These are partial sign-off runs (``SIGNOFF
PARTIAL``), not a closing run.

Open
----

- The detailed route did not finish (1 violation left after 48 rounds), and
  nothing after it ran: the ECO, the patches, fill, sign-off, the own checks
  and the views. Where the last violation lies was not read, since the
  router writes its report only at the end.
- Utilization after the clock tree, above.
- The setup loss to the deeper tree, above.

The placement of this run, drawn by ``scripts/layout_image.py`` in the place
stage:

.. image:: route_trial_15_place.png
