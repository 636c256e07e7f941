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
margin (route trial 22: 399 from -7.27 ps), then routed 1,891 nets again,
without the layer margins. Its incremental detailed route (18 minutes)
stayed at 412 violations from its round 8 to its round 20 (1,898, 412,
2,320, 827, 765, 426, 418, 414, 412, ...): 198 shorts, 126 end-of-line
keep-outs, 53 metal spacings, 22 end-of-line spacings, 11 cut spacings and
2 cut shorts, 244 of them on M2, 33 against a supply net, and 242 with a
net of the round's new buffers. They lie one or two together all over the
block, most thickly in its west third (``route_trial_23_hold_violations.png``,
drawn over the placement, which does not show the new buffers). Route trial
22's hold round, with the margins, had stopped at 399 in the same way, so
the margins are not the cause.

The repair stage refused the 412 violations, as more than a repair of the
last ones should take (review row R4), and ``make`` stopped at ``eco.odb``,
5 h 56 min after route trial 22 began (1 h 33 min of route trial 23). No
patch, sign-off or view of this run exists.

The repair stage without its limit
----------------------------------

``flow/drc_repair.tcl`` was then run by hand on the hold round's violation
database, in a scratch folder outside the build folder, from a copy whose
only change was a limit of 100,000 violations in place of 400 (not kept;
12 threads, fast corner, as the make file runs it). Its first round, with
a halo of 0.5 um, routed 5,906 nets again, 418 of them clock nets, and its
detailed route came down from 27,721 violations to none in 9 rounds, 46
minutes in all. On that database's extracted wires hold stood at +2.55 ps
at FF, and setup at -4.56 ps at SS (TNS -8.40 ps,
``u_leaf_tables.leaf_table[0].forward_data3[0][14]/D``), read in a separate
session with the func constraints. The clock nets routed again were not
timed against the tree here. None of this is in the build folder, and no
later stage ran on it.
