Route trial 22
==============

Route trial 22 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``f680ac4`` from an empty build folder on a new machine, in a
detached checkout of its own that nothing moved or edited. Its flow files
are those of ``3e0f37c`` (placement 19, the two bit arrays spread); the
commits between changed only documents. It is the first run of the current
RTL through a finished detailed route.

Placement and tree
------------------

Placement and tree gave route trial 21's figures to the last digit: target
density 0.66, -27.92 ps of setup, -764.28 ps of TNS and -10.86 ps of hold at
placement, 774,144 um of estimated wire with no overflow, and in the tree
stage setup repair from -133.688 ps to +0.013 ps and hold repair from
-167.968 ps to -11.885 ps with 7,127 hold buffers. The stages took 49
minutes from synthesis to the tree database (12 threads).

Global route
------------

The global-route stage took 39 minutes and ended with no overflow and
841,054 um of wire (M2 58.5%, M3 50.9%, M4 43.8%, M5 27.5%, M6 40.3%, M7
11.1%). Before its repair after the port-register balance it read -14.87 ps
of setup and -16.04 ps of hold; after it, +3.86 ps of setup and +3.16 ps of
hold (worst of SS and FF on global-route wires; route trial 19: -20.72 and
-15.88 ps). The port-register leaves lay at 436.8 to 461.2 ps at SS, 93,192
cells at 65% of the core.

Detailed route
--------------

The router found its pin access in 3 minutes and ended with no violation
after round 11 of 20, 48 minutes in all (route trial 19: 2,998 violations
after round 4, 94 minutes for those rounds). Violations by round:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 10
     - 11
   * - route trial 22
     - 38,749
     - 10,969
     - 9,453
     - 865
     - 187
     - 62
     - 14
     - 3
     - 2
     - 0
   * - route trial 19
     - 47,480
     - 21,186
     - 21,777
     - 5,410
     - 2,998
     -
     -
     -
     -
     -

The 187 violations after round 4 (70 end-of-line keep-outs, 49 shorts, 36
metal spacings, 16 end-of-line spacings, 15 cut spacings, 1 cut short) are
drawn in ``route_trial_22_violations.png``: a few small groups in the middle
of the block and beside the changed-bit array, none in the array rows
themselves. The repair stage was not needed. The routed block has 696,817 um
of wire and 1,064,277 vias. On its extracted wires, setup stood at -47.36 ps
at SS (TNS -1,857.57 ps, ``u_leaf_tables.leaf_table[0].forward_data3[0][13]/D``)
and hold at -6.59 ps at FF (``u_ingress.carried[714]/D``).

ECO rounds
----------

The setup round resized 781 cells (684 of them by flavour alone) and put in
one buffer, for +20.13 ps at SS on its estimate, and then routed 1,954 nets
again, 8 of them clock nets, clean after 7 rounds of its incremental detailed
route (1,390, 203, 57, 25, 3, 3, 0 violations; 27 minutes). On its extracted
wires setup fell to **-149.15 ps** at SS (TNS -3,550.92 ps), all on the
leaf-table 0 forward registers:

::

   place11506/Y  BUFx6f   26 loads    45.16 -> 66.54 fF, wire 41.2 -> 84.2 ps
   place11504/Y  BUFx2 -> BUFx12f     15.63 -> 42.40 fF, wire  7.4 -> 108.0 ps
   u_leaf_tables.leaf_table[0].forward_data3[0][14]/D   -46.11 -> -149.15 ps

The resized buffer moved 1.78 um, but its nets came back much longer: 2,993
nets changed length, by 1,881.6 um in all, ``net11504`` from 43.1 to 188.4
um, ``net11506`` from 150.7 to 267.4 um and ``net11449`` from 107.1 to 231.7
um. The incremental global route had warned of congestion (GRT-0115, and
GRT-0704 for the 10% margin). The same round's global route alone, repeated
in scratch sessions on the routed database (scripts outside the repository,
not kept), gave these guide lengths (the sum over each net's guide boxes,
about 1.6 times the wire):

.. list-table::
   :header-rows: 1

   * - global route of the setup round
     - nets routed again
     - guides of those nets
     - ``net11504``
     - ``net11506``
     - ``net11449``
   * - before the round (global-route stage)
     -
     -
     - 77.0 um
     - 242.2 um
     - 166.4 um
   * - as run (layer margins, flavour swaps routed again)
     - 1,954
     - 77,206.8 um
     - 328.9 um
     - 489.1 um
     - 384.8 um
   * - without the layer margins
     - 1,954
     - 71,741.3 um
     - 108.3 um
     - 256.5 um
     - 201.8 um
   * - flavour swaps kept in place with their wires
     - 406
     - 15,317.6 um
     - 76.4 um
     - 195.5 um
     - 155.6 um
   * - both
     - 406
     - 15,269.2 um
     - 76.4 um
     - 194.4 um
     - 153.3 um

The kit's R, L and SL cells of one name have the same outline and pins in
their LEF (compared over all 212 names; only the threshold-voltage layer
differs), so a flavour swap needs no new wire. Commit ``f8092cc`` makes
both changes in the ECO rounds.

The hold round of this run (399 hold buffers at FF for an 8 ps margin, from
-7.27 ps) routed 1,877 nets again, and its incremental route stayed at 399
violations from its round 7 to its round 20 (244 of them on M2, 45 against
the supply nets, most in the west third of the block). Its repair stage
routed 5,505 nets again, 387 of them clock nets. The run was stopped by hand
there, 4 h 17 min in, since its setup round's database could not pass
sign-off, and route trial 23 went on from its detailed route with the
changed ECO rounds.
