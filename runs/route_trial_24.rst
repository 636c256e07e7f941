Route trial 24
==============

Route trial 24 is ``make signoff THREADS=12 SIGNOFF_ARGS=--record`` of
commit ``0bc995a`` from an empty build folder on a new machine, in a
detached checkout of its own that nothing moved or edited. It began at
06:26 UTC. Its RTL is that of ``d6befa1`` and its flow that of
``0bc995a``: the ECO rounds of ``f8092cc`` with the report changes of
``4bf2fc9`` and ``65adb28``, and the repair stage of ``4bf2fc9`` to
``0bc995a`` (no limit on the number of violations, a stop before the first
round that would route over a fifth of the routed nets again, the slew and
hold patches' hand-over to it, and the hold patch's clock nets kept). An
earlier start of the same commit, in the previous machine's build folder,
ended with its session in the first rounds of the detailed route, and left
no result.

Placement, tree and global route
--------------------------------

Every stage up to the detailed route gave route trial 22's figures to the
last digit: -27.92 ps of setup, -764.28 ps of TNS and -10.86 ps of hold at
placement; 7,127 hold buffers in the tree stage, which ended at -1.54 ps of
setup and -11.50 ps of hold on its estimates (91,315 cells, 65% of the
core); and in the global-route stage 841,054 um of wire with no overflow,
the 54 port-register leaves at 438.4 to 459.6 ps at SS after the balance,
and +3.86 ps of setup and +3.16 ps of hold after the last repair (worst of
SS and FF on global-route wires; 93,192 cells, 72,332 of them logic, 3.2%
SLVT). Synthesis to the tree database took 71 minutes and the global-route
stage 63 minutes on 12 threads (route trial 22: 49 and 39 minutes on the
previous machine).

The global router's last congestion report, equal to route trial 22's::

   Layer   Resource   Demand   Usage   Overflow
   M2        391534   229053   58.50%  0
   M3        678597   345172   50.87%  0
   M4        537798   235745   43.84%  0
   M5        593532   162922   27.45%  0
   M6        426736   171812   40.26%  0
   M7        265150    29295   11.05%  0
   Total    2893347  1173999   40.58%  0

The placement (``route_trial_24_place.png``, from the placement stage's
report: macros red, the reserved M7 bands hatched orange, the channels
between macro pairs hatched green, flip-flops dark blue):

.. image:: route_trial_24_place.png

Detailed route
--------------

The detailed route also repeated route trial 22: 38,749, 10,969, 9,453,
865, 187, 62, 14, 3, 2, 2, 2 and 0 violations in its rounds, so it ended
clean after round 11 of 20, with 1,064,277 vias, and the repair stage was
not needed. It took 89 minutes (route trial 22: 48). On its extracted wires
setup stood at -47.36 ps at SS (TNS -1,857.57 ps) and hold at -6.59 ps at
FF, route trial 22's figures.

ECO setup round
---------------

The setup round repeated route trial 23's: 781 cells resized and one buffer
for +20.13 ps at SS on its estimate; 136 cells new, resized or moved and 594
swapped in flavour alone; 406 nets to route again, 3 of them clock nets, and
1,553 more nets, 5 of them clock nets, left without wires by the
incremental global route (the nets of the flavour swaps, review row M1). Its
incremental detailed route ended clean after 8 rounds (15,489, 2,847,
1,959, 309, 56, 30, 30, 0 violations). On its extracted wires setup stood
at **-0.11 ps** at SS (TNS -0.11 ps) and hold at +9.15 ps at SS, route trial
23's figures. The worst endpoints after the round (the round's timing
report, SS)::

   u_leaf_tables.leaf_table[0].forward_data3[1][9]/D   1202.13  1202.24   -0.11 (VIOLATED)
   u_leaf_tables.leaf_table[0].forward_data3[0][14]/D  1207.61  1204.81    2.80 (MET)
   u_leaf_tables.leaf_table[0].forward_data3[1][10]/D  1202.92  1199.72    3.21 (MET)

The round took 69 minutes, 16 of them in each of the first two
rounds of its detailed route, at a peak of 33.9 GB.

ECO hold round
--------------

The hold round read -6.66 ps at FF (TNS -62.97 ps, 1,011 endpoints) and put
in 871 hold buffers for its 8 ps margin; with the 75 cells that the
legalizer moved to make room, 946 cells were new or moved, and 1,891 nets
were routed again, none of them clock nets, and one more net that the
incremental global route left without wires. These are route trial 23's
figures. Its incremental detailed route stood at 1,898 and then 412
violations and stopped on a pin without an access point (DRT-1231,
``u_ingress.local4[19]/SI``); the round took the wires off that cell's 4
nets, one of them the clock leaf
``clknet_4_13__leaf_u_ingress.stage[4].u_gate.gated_clk``, and routed again,
as it is written to do (review row I3). That route went on from the same
state (2,320, 827, 765, 426, 418, 414 violations) and stayed at 412 from
its round 8 to its round 20, as route trial 23's had: 198 shorts, 126
end-of-line keep-outs, 53 metal spacings, 22 end-of-line spacings, 11 cut
spacings and 2 cut shorts. The round ended at 13:05, 1 h 42 min after it
began, and handed the 412 violations to the repair stage.

The violations were read against the round's databases in scratch sessions
(scripts outside the repository, not kept), with the instance names of the
setup round's database as the cells before the round and a digest of each
named net's wire in both databases:

- 411 of the 412 name a net of one of the new hold buffers, and 296 lie
  within 0.3 um of a new buffer (189 of those on M2).
- The violations name 432 signal nets: 140 new nets of the hold buffers,
  205 nets whose wires the round laid again, and 87 nets whose wires are
  the same as before the round. 151 violations name one of those 87, so
  the incremental route left the wire of a neighbour that it did not route
  in the way of a new cell's net for 20 rounds; 33 more are against a
  supply net, and 228 lie between nets that it routed.

This points to the incremental route not taking up the wires of nets that
the round did not change, round the new buffers. It was not tested here
by a route that also takes those wires off.

Repair stage
------------

The repair stage read the 412 violations. Its first round, with a halo of
0.5 um, took the wires off 5,906 nets, 418 of them clock nets (326 leaf
nets, 39 root nets of the small gated groups, such as
``clknet_0_u_changed_bits.row[105].bits_clk``, and 11 nets of cloned tree
buffers among them), well under its stop at a fifth of the routed nets;
route trial 23's run of the same stage by hand took the same counts. Its
detailed route came down from 27,721 violations to none in 9 rounds
(27,721, 4,760, 3,366, 588, 71, 25, 21, 21, 0), as in route trial 23's run
by hand, and the stage wrote ``eco.odb`` at 14:04, 59 minutes after it
began. On its extracted wires hold stood at **+2.55 ps** at FF (the stage's
timing report, fast corner). The slew patch had just begun when this record
was last written; no later stage of this run had run.

