Route trial 20
==============

Route trial 20 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``97f2fa2`` from an empty build folder, in a detached checkout of its
own. Its inputs up to the global-route stage are route trial 19's (the flow
files that changed between ``0ca6723`` and ``97f2fa2`` are read only after
the detailed route). It was stopped by hand in its global-route stage, 54
minutes in, once its placement and tree databases had been read, to start
route trial 21 with a less dense layout of the two bit arrays. Nothing of it
reached the router.

Synthesis took 6 minutes, the floorplan, the grid and scan 6, global
placement 9, placement 4 and the tree stage 25 (12 threads, 2.0 GHz).

Density of the bit arrays
-------------------------

``scripts/density_bins.tcl`` counts the placed standard-cell area in square
bins over the core, less the macros and hard blockages under each bin, and
the signal pins. On this run's placement and tree databases, in 10 um bins
(229 bins that are at least a quarter free):

.. list-table::
   :header-rows: 1

   * - database
     - mean of the bins
     - bins at 80% or more
     - bins at 70% or more
     - densest bins
   * - placement (81,483 cells)
     - 50.8%
     - 11
     - 34
     - 83.5% (x 61 um, y 41 um, age array), 83.4% (x 11 um, y 61 um,
       changed-bit array)
   * - tree (91,816 cells)
     - 56.9%
     - 28
     -
     - 95.8% (x 61 um, y 41 um), 95.5% (x 11 um, y 41 um)

Every bin at 80% or more at placement lies in the changed-bit array (x 3 to
36 um, y 30 to 99 um) or in the age array (x 39 to 92 um, y 40 to 86 um),
the places where route trial 19's detailed route gathered its violations.
The tree stage adds clock buffers (20 to 30 in such a bin), clock gates and
hold buffers to them.

Hold buffers of the tree stage
------------------------------

A count on the tree database (a short script in the build folder, not kept)
found 7,292 cells named ``hold*``, all ``BUFx2_ASAP7_75t_R``, ahead of about
3,900 pins. 3,060 of those pins are scan inputs (``SI``) of flip-flops. On
3,045 of them the chain runs straight from a neighbouring register (2.4 um
apart on average), and the capture clock at FF arrives from 34.9 ps before
to 67.7 ps after the launch clock (median 5.7 ps after). The kit's scan
input holds at -4 ps at FF, so such a path fails only through the
specification's 8 ps hold uncertainty and the stage's 6 ps margin, and
nearly every scan hop then gets one or two buffers. The platform's
``*xp*`` rule bars the kit's hold cells (``HB1xp67`` to ``HB4xp67``), so
the repair builds its delay from ``BUFx2``. This was not changed here.

Global-route margins
--------------------

On this run's placement database, global routes with the route stage's
layer margins (0.40 on M2, 0.25 on M3 and M4, 0.10 above) ended with no
overflow at 55.7% of M2, 46.6% of M3 and 39.6% of M4. With 0.55, 0.45 and
0.40 and 0.20 above, the router had not removed its overflow after 30
rounds. A margin over the two arrays alone
(``set_global_routing_region_adjustment``) gave derated resources above the
original ones (M2 2,445,391 against 700,058), so that command was not used.
These runs were scripts in the build folder, one thread each, and are not
kept.

Next
----

Route trial 21 (``3e0f37c``) spreads the changed-bit array over three
placement rows for each array row, centred on the core's height, and the age
array over a free row after every second and 60 um.
