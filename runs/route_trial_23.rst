Route trial 23
==============

Route trial 23 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``f8092cc`` in a detached checkout of its own, in route trial 22's
build folder. The stamps kept every stage up to the routed database
(``route.odb``, with no violation), since ``f8092cc`` changed only the ECO
rounds' script, and the run started at the ECO setup round.

ECO setup round
---------------

The round's repair was route trial 22's (781 cells resized, 684 of them by
flavour alone, one buffer, +20.13 ps on its estimate). With the flavour
swaps locked and the incremental global route without layer margins, the
round counted 136 cells changed and 406 nets to route again, 3 of them clock
nets. The global router still cleared the wires of the flavour-swapped
cells' nets (design review, row M1), so more nets were routed than counted.
The incremental detailed route ended clean after 8 rounds (15,489, 2,847,
1,959, 309, 56, 30, 30, 0 violations; route trial 22's round began at 1,390
and ended clean after 7).

On the round's extracted wires setup stood at **-0.11 ps** at SS (TNS
-0.11 ps, one endpoint, ``u_leaf_tables.leaf_table[0].forward_data3[1][9]/D``;
route trial 22: -149.15 ps) and hold at +9.15 ps at SS.

ECO hold round
--------------

The hold round read -6.66 ps at FF and put in 871 hold buffers for its 8 ps
margin (route trial 22: 399 from -7.27 ps), then routed 1,891 nets again.
The run was in that route when this record was written; its later stages
have no figures here.
