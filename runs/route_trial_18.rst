Route trial 18
==============

Route trial 18 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
``f2e50f6``, in a detached checkout of its own, and route trial 19 the same
of ``0ca6723`` after it stopped. Their build folder held the stages from
synthesis to the clock tree of ``6574c8d``, made in this session with the
same stage inputs and threads, which the stamps took as made. The tree gave
route trial 15's figures to the last digit (-1.04 ps setup, -27.46 ps hold).

Route trial 18 stopped in the global-route stage after 55 minutes. The new
repair after the port-register balance found the estimator holding nets
that the balance had resized as stale::

   before the repair after the balance:
   worst slack max -169.50
   worst slack min -22.33
   [ERROR EST-0104] inconsistent parasitics state

The figures before the repair equal route trial 17's at the stage's end. From
``0ca6723`` the repair estimates afresh, on placement and then on the global
routes, before it starts, and a repair that still stops is reported and the
stage goes on.

Why the incremental ECO route crashed
-------------------------------------

The ECO rounds of route trials 6 and 13 routed only their changed nets and
crashed in the detailed route after thousands of checkConnectivity breaks on
nets that they had not touched. Each round had run ``extract_parasitics``
on its input database in its own session, before repair and routing. On the
kit's small ``gcd`` block, routed by the stock flow in a scratch folder
outside the repository (2 threads), the wire of every one of its 431 routed
nets had another encoding after an extraction in the same session (the
``dbWire`` opcode count of net ``_001_`` went from 37 to 17, for example).
Every fiftieth signal net then lost its wires and was routed again
incrementally::

   database                                   checkConnectivity breaks   result
   5_2_route.odb as routed                    0                          0 violations
   the same, written after an extraction      10                         segmentation fault

The ECO rounds now read the SPEF that the stage before them wrote after its
database, and extract only after writing their own.

The repair stage on a routed database
------------------------------------

``flow/drc_repair.tcl`` had not run on a routed database. On the same
``gcd`` block (its ``5_route.odb``, 2 threads, slow corner, without the SPEF
step, whose constraints name this block's ports) it read a report of two
short violations written by hand in the router's format, each on the pin
box of one net. Its first round took the wires off 62 nets within the
0.5 um halo, 2 of them clock nets, and routed them with the rest kept, from
58 violations after the first pass to 0 after the fourth, and it wrote the
database. That shows the stage's reading, ripping and routing on a routed
database. It does not show that it clears real violations of this block.

A copy of the stage that moved the cells at the violations from its first
round (its third otherwise) stopped with DPL-0036 on ``gcd``: with two sites
of padding and every other cell locked, two flip-flops found no room. From
``5051c35``'s successor the stage then puts those cells back where they
were and goes on, which the same copy then did, ending with 0 violations.
Each round also looks up the cells near each violation in 10 um bins, where
it had compared every cell with every violation.

Changes in this run
-------------------

- Both ECO rounds route only the nets that they changed. A route that stops
  falls back to the whole-block route, and violations go to the repair stage.
- The hold round's margin is 8 ps (16 ps before, for the whole-block route).
- The detailed route stops after 20 rounds and hands violations left to the
  repair stage (``flow/drc_repair.tcl``).
- The global-route stage repairs design, setup and hold again after the
  port-register balance, with every other cell locked while the new and
  resized ones are legalized.

Route trial 19
--------------

Route trial 19 started at the global-route stage, since grt.odb had not been
written, and took 71 minutes for it. The repair after the balance ran on the
fresh estimate, which read -80.93 ps where the stale one had read
-169.50 ps::

   Iter  | Removed | Resized | Inserted | Cloned | WNS     | Viol | Worst
   0*    |       0 |       0 |        0 |      0 | -80.925 |  661 | u_changed_bits.row[112].u_row_gate.u_gate/ENA
   final |       1 |     293 |       12 |      1 | +15.131 |    0 | u_counters.path_bytes[439]/D
   hold: 369 buffers, -22.33 ps to -15.88 ps (RSZ-0064, not all within the margin)

After legalization and the last global route the stage ended as follows,
against route trial 17's end on the same tree:

.. list-table::
   :header-rows: 1

   * - figure (global-route wires)
     - route trial 17
     - route trial 19
   * - worst setup, SS
     - -169.50 ps
     - -20.72 ps (``u_leaf_tables.age_row_bits[100].u_row_gate.u_gate/ENA``)
   * - worst hold, FF
     - -22.33 ps
     - -15.88 ps (``request_write_data[24]/SI``, axi_clk)
   * - overflow
     - 0
     - 0
   * - cells, utilization
     - 93,440, 66%
     - 94,163 (72,331 logic, SLVT 2.2%), 66%
   * - port-register leaves at SS
     - not kept
     - 483.2 to 520.3 ps

The detailed route then ran on 12 threads. Its violations after each round,
with route trial 17's for the same rounds::

   round           0        1        2        3       4
   route trial 17  46,544   20,172   21,594   5,040   2,672
   route trial 19  47,480   21,186   21,777   5,410   2,998

Pin access took 7 minutes and the rounds 21, 26, 22, 16 and 9 minutes on
this machine (2.0 GHz). The report of round 4 (2,998 violations) has 1,365
end-of-line keep-out faults, 673 shorts, 381 metal spacing and 306
end-of-line spacing faults, 966 on M2, 875 on M3 and 666 on M4. Nearly all
lie in two places, the changed-bit array at the west edge and a column
through the age array west of the leaf-table macros, the same dense spots
that route trial 15's placement record named:

.. image:: route_trial_19_violations.png

Drawn by ``klayout -zz -r scripts/violation_image.py -rd
boxes=build/flow/reports/place_boxes.txt -rd
drc=build/flow/reports/route_drc.rpt-4.rpt -rd png=...``, over the cells as
placed before the tree.

Open
----

- The rest of route trial 19: rounds 5 to 19, the repair stage on a real
  database, both incremental ECO rounds, the patches, sign-off and the views.
  A closing run of this RTL takes more than one session on this machine, so
  it goes on from the build folder where the stamps allow.
- The density of the changed-bit array and of the age array's column, where
  the router's faults gather. Lowering it there is the next change to judge,
  at the router's first rounds.
