Route trial 18
==============

Route trial 18 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of the
commit that this record lands with, in a detached checkout of its own. Its
build folder held the stages from synthesis to the clock tree of commit
``6574c8d``, made in this session with the same stage inputs and threads,
which the stamps took as made. Every later stage ran from this commit.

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
