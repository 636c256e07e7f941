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

Open
----

The run was in progress when this record first landed.
