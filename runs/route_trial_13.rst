Route trial 13
==============

Route trial 13 was the closing run meant for release 1.2: ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` of commit ``fe0878a`` from an empty build
folder, in a detached checkout of its own. It is the first run in which the
ECO's hold round tried an incremental route, and the first whose
port-register patch reached a detailed route. It stopped in the hold patch's
checks after 3 h 30 min, so the run reached neither sign-off nor the views.
Release 1.2 was not made, and release 1.1 stands.

The stages up to the extracted timing before the ECO gave route trial 12's
figures to the last digit (the tree stage +0.24 / -3.80 ps, global route
-27.45 / -24.73 ps, extracted -75.99 ps setup and -23.35 ps hold). This
machine was faster: the route stage's detailed route took 43 min 52 s
(1 h 44 min in route trial 12) for the same 585,147 um of wire.

The ECO's hold round
--------------------

The setup round resized 364 cells, added 2 repair buffers and 5 slew
buffers, and split 30 slow nets. It found 126 nets whose pins had changed
while their cells had not (review row I1), and left 1,075 nets, 6 of them
clock nets, for the hold round to route. The hold round inserted 5,849
buffers and tried to route its 11,414 changed nets with every other wire
kept. The detailed route crashed as route trial 6's had::

   Error2: bp.y() >= ep.y()( 116901 53037 ) ( 116901 53037 )
   checkConnectivity break ...                    (12,760 lines)
   Segmentation fault

The make file's fallback then ran the round again from its input with the
whole-block route, which ended clean in 44 min 9 s (peak 31.4 GB). The
incremental attempt cost 18 minutes. From ``3e94493`` the whole-block route
is the default again, and review row I9 keeps the cause open.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS / TNS at FF (ps)
   * - extracted, before the ECO
     - -75.99 / -12,725
     - -23.35 / -1,870
   * - after the hold round's whole-block route
     -
     - -4.07 / -13.3
   * - threshold-voltage stage (601 + 18 cells to SLVT)
     - -45.03 -> +1.44
     -
   * - hold threshold-voltage stage (63 cells to RVT)
     -
     - -4.07 -> -3.42 / -4.0

The setup margin after the threshold-voltage stage, +1.44 ps in the stage's
own timing, is smaller than route trial 11's +10.7 ps. One endpoint stayed
under the stage's 10 ps margin with no cell left to swap. Sign-off did not
time this database.

Port-register patch
-------------------

The patch read the port registers' 50 leaves at 387.5 to 432.1 ps at SS
(44.7 ps) on the hold round's extracted wires. Its first round put in five
delay buffers, took out two and resized nine drivers, planned 24.5 ps, and
routed its 26 nets clean in 10 min 47 s. On the new extracted wires the
leaves read 402.0 to 426.4 ps, and the round's database was handed on.

The own checks were run on this database after the threshold-voltage stages
(the hold patch had not completed), filled by ``flow/finish.tcl`` with
``FINISH_IN`` in a scratch folder, with the patch's SPEF:

.. list-table::
   :header-rows: 1

   * - own check
     - SS
     - TT
     - FF
   * - port-register spread, ``core_clk`` (563 registers)
     - 24.3 ps (402.0 to 426.4 ps), pass
     -
     - 15.8 ps (244.0 to 259.8 ps), pass
   * - clock slew, every clock-network pin (15,581)
     - 56.8 ps, pass
     - 52.0 ps, pass
     - 50.3 ps, pass

These are the first figures within the specification's 30 ps and 60 ps on a
routed and extracted database. The worst clock pin is
``clkbuf_1_0_0_u_registers.lane[9].u_gate.gated_clk/A`` in both modes.
Sign-off's clock group, run alone on the same files (``signoff run
signoff/leaf_lb.toml --only clocks`` with its own output folder), passed 13
of 13 items in 758 s::

   port_skew/func/SS/core_clk  0.040037 ns (at most 0.044444), u_flowlet.way[3].half[1].u_sram.write_enable/CLK at 0.3314, mean 0.3714
   port_skew/func/FF/core_clk  0.023243 ns (at most 0.044444)
   slew/func/TT                46.514 ps (at most 60), u_leaf_tables.egress2_data[4]/CLK; 0 of 9990 pins over

Sign-off's port skew left 4.4 ps (1.2 ps in release 1.1), and its earliest
pin is a macro's clock, which the own check does not count.

The hold patch
--------------

The hold patch of ``fe0878a`` buffered 28 endpoints and routed clean, but
its checks failed at SS in both modes on the electrical limits, and in func
at FF and SS on clock arrivals (29 and 31 pins over 1.0 ps)::

   u_changed_bits.row[65].u_row_gate.u_gate/SE  320.00  334.62  -14.62 (VIOLATED)
   clock wires: 0 of 2358 nets differ from the record (none)
   clock arrivals at slow: largest change 1.48 ps at uplink[10].u_estimator.added[2]/CLK over 10394 pins

The slow net is ``net13029``, a BUFx5 driving 73 scan-enable pins (92.6 fF,
216.6 ps at the driver). The setup round splits nets over 280 ps on the
route stage's wires, but the hold round's whole-block route laid this net
again, and nothing after it splits a net. No clock wire had changed, but the
new wires beside the clock nets moved 31 clock pins by 1.0 to 1.48 ps at SS
through coupling, and the check failed on its 1.0 ps rule.

Commit ``dacdac7`` changed the hold patch in two ways. Nets over 300 ps at a
load at SS are split into groups behind buffers, as the setup round does. A
clock net whose wire changed now fails the checks, which is the rule that
review row H8 asked for, and arrivals are only reported. The hold patch and
the stages after it were then run again in the same build folder from that
commit. This continuation is a trial, not a closing run, since its checkout
changed during the run. The patch split ``net13029`` and
``stage2_leaf[2]$_DFF_P_.Q`` (5 loads, 310.5 ps) and put 28 buffers ahead of
28 endpoints, and its route ended clean. The checks then failed in every mode
and corner on two rewired clock nets::

   clock wires: 2 of 2358 nets differ from the record (clknet_1_0__leaf_u_leaf_tables.age_row_bits\[21\].row_clk, clknet_4_8__leaf_u_ingress.u_stage0_gate.gated_clk)
   clock arrivals at slow: largest change 6.31 ps at u_leaf_tables.age_bits[263]/CLK over 10394 pins

No hold, setup or electrical miss was left in either mode at any corner:
hold +0.60 ps at FF in func and +1.04 ps in shift, setup +1.35 ps at SS, in
the stage's checks.
The buffers of the split sit among the age bits, whose leaf nets the router
then rewired. The stricter clock rule caught a real change (6.31 ps at SS),
which the old arrival rule would also have failed.

Slew patch trial
----------------

The first version of the slew patch stage (before its review, splitting
every net over 300 ps) was run on this trial's ECO database and SPEF in a
scratch folder, followed by the port-register patch of ``dacdac7``, as a
script in that folder rather than through make. It split seven nets with 14
buffers (``net13029``, 73 loads at 334.6 ps, among them) and routed them
clean in about 20 minutes. Three nets over the limit kept their loads, which
lacked setup for a buffer (the threshold-voltage stage mended them in the
closing run).

The port-register patch then read the leaves at 385.6 to 426.7 ps at SS
(41.1 ps, against 44.7 ps on the ECO's own wires). Its first round planned
21.2 ps and routed clean, but read 29.9 ps on its extracted wires (399.3 to
429.1 ps). That is over the 25 ps at which a second round runs, and the
second round's plan read 34.7 ps. After listing its 23 nets to route, that
round's process stopped with ``Signal 11 received`` before the detailed
route printed anything, so the stage wrote no database. Its catch of a
failed round cannot hold a crash of the process. The first round's
database is on disk. The trial ended there, when the session was near its
end, and the threshold-voltage stages, the hold patch and sign-off did not
run on it.

Open
----

- The hold patch's slew split rewires clock nets. From ``75a1337`` a slew
  patch stage splits the slow nets after the ECO and ahead of the
  port-register patch, whose extracted wires are then timed for the
  port-register spread, and the hold patch adds hold buffers only, which
  rewired no clock net in its first attempt here.
- Setup after the threshold-voltage stage is +1.44 ps in the stage's own
  timing, against route trial 9's +7.36 ps at sign-off.
- The incremental route of the ECO's hold round crashes (review row I9), and
  so did a second round of the port-register patch in the slew patch trial.
  That stage needs a fallback outside the process that hands on its best
  round's database. Its first round also read 29.9 ps where it planned
  21.2 ps on those wires.

The layout of the database that the own checks read, drawn by
``scripts/overview_image.py`` from its DEF:

.. image:: route_trial_13.png
