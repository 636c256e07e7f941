Route trial 21
==============

Route trial 21 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``3e0f37c`` in a detached checkout of its own. Its synthesis,
floorplan, grid and scan stages have route trial 20's inputs; from global
placement on it lays the two bit arrays out anew (placement 19): the
changed-bit array on three placement rows for each array row, evenly
pitched and centred on the core's height (x 3.1 to 35.5 um, y 11.3 to
115.0 um; route trial 20 had two rows, y 30.2 to 99.4 um), and the age array
with a free row after every second row over 60 um (x 39.5 to 99.5 um, y 37.5
to 89.1 um; it was every third row over 52 um). The placement stage's check
of every fixed cell against the macros and the core found 24,040 fixed cells
clear of both.

It ended with the session in its global-route stage, so it has no
global-route figures and nothing routed. The figures below were read from
its placement and tree databases and logs.

Placement
---------

The global placer chose a target density of 0.66 (warning GPL-0302). At the
placement stage the worst setup slack at SS on placement wires was -27.92 ps
(endpoint ``u_changed_bits.row[2].count[1]/D``), the total -764 ps, and the
worst hold slack -10.86 ps. The placement stage's global-route estimate
ended with no overflow and 774,144 um of wire (route trial 20: 747,566 um,
so 3.6% more), at 52.5% of M2 and 49.7% of M3.

``scripts/density_bins.tcl`` in 10 um bins, against route trial 20:

.. list-table::
   :header-rows: 1

   * - database
     - mean of the bins
     - bins at 80% or more
     - bins at 70% or more
     - densest bin
   * - placement, route trial 20
     - 50.8%
     - 11
     - 34
     - 83.5% (age array)
   * - placement, route trial 21
     - 50.9%
     - 0
     - 23
     - 78.8%
   * - tree, route trial 20
     - 56.9%
     - 28
     -
     - 95.8% (age array); 95.5% (changed-bit array)
   * - tree, route trial 21
     - 56.6%
     - 16 (7 at 85% or more)
     -
     - 90.2% (x 81 um, y 71 um, the age array's east end beside the macros
       of ways 0 and 2); 81.4% in the changed-bit array

The densest bins after the tree hold about 70 hold buffers each.

Tree stage
----------

Setup repair after the tree went from -133.7 ps to +0.013 ps at SS, and hold
repair from -167.97 ps (``u_flowlet.kept[764]/SI``) to -11.885 ps at FF, with
7,127 hold buffers (3.6% more standard-cell area) and 91,315 cells in all.
The port-register groups' clock arrivals lay at 438.0 to 462.2 ps in the
tree stage's report.

On the tree database, 3,247 scan inputs lie behind hold buffers, with up to
41.9 ps of clock skew between launch and capture (a short script in the
build folder, not kept).

Next
----

Route trial 22 runs the same flow from an empty build folder on a new
machine.
