Route trial 9
=============

Route trial 9 is the closing run: ``make signoff THREADS=12
SIGNOFF_ARGS=--record`` from an empty build folder (RTL ``f3454d0``), in a
checkout of its own. Make was started on ``fd210e2``. The hold patch script
was changed three times while the run was in its first stages (``0bef061``,
``57586bc``, ``0cd27fd``), and the checkout was moved to each before make
reached the stage, so every stage read the content of ``0cd27fd``. The
Makefile, which make reads once, is the same in all four commits. The
pending list without the hold row (``a5522a7``) was put in place after the
hold patch's own checks had passed and before sign-off read it.

The placement stage's script changed since route trial 8 (CI's quick
placement leaves out the congestion estimate's global route), so make ran
every stage. The tree and global-route stamps, which hold their input
databases' sums, came out equal to route trial 8's, the detailed route
counted the same violations in every round, and the detailed route and the
ECO's hold round wrote byte-identical databases (``route.odb``,
``eco.odb``): the flow repeats exactly at 12 threads.

Hold at FF
----------

Route trial 8 ended with -7.80 ps at FF. Its hold threshold-voltage stage
had also made capturing registers RVT, whose scan-input hold time at FF is
10.1 ps against about 5.5 ps for LVT; from ``2023a55`` the stage leaves them
alone, which gave -6.91 ps (TNS -31 ps) on route trial 8's database. The
misses that remain are at scan inputs and at the inputs of way 2's macros,
where no cell on the path can change flavour.

The hold patch (``flow/eco_hold_patch.tcl``) puts buffers in front of the
last endpoints under 3 ps at FF, where setup at SS allows, and routes only
the new nets. It was developed on route trial 8's database in a scratch
folder, in three steps.

1. One BUFx2 ahead of each endpoint (70 endpoints, 71 buffers). The
   incremental detailed route ended clean in 26 minutes (12 threads, peak
   30.6 GB), but hold at FF read -4.10 ps: a buffer ahead of one macro input
   had taken that load's wire off the net of ``hold15241`` (BUFx8, 8 macro
   inputs), whose load fell from 42.6 to 24.3 fF, and the other inputs on
   that net became 7 ps faster (``leaf_table[1].half[0]`` ``wmask_in[40]``
   from +3.04 to -4.10 ps).
2. Every load of the driving net within 10 ps of the margin is buffered
   with it (35 nets, 36 buffers ahead of 82 endpoints, BUFx4f for more than
   two loads). Clean in 34 minutes (8 threads); hold at FF -6.91 -> +2.86 ps
   and setup at SS +7.38 ps in the stage's own timing. Of 10,394 register
   and macro clock pins, none moved by more than 0.26 ps at FF.
3. Sign-off on that database, run by hand after fill and GDS (stopped after
   the power check, to leave memory to this run's detailed route), read
   hold -7.03 ps at FF on 18 input-port endpoints: ``scan_in[9]`` to
   ``u_flowlet.way[2].half[1].u_sram.write_enable/SI`` and the uplink
   estimators' ``added`` registers from ``ul_tx_valid`` and ``ul_tx_bytes``
   (-3.40 ps). Every other check that ran passed: lock, placement, size,
   structure, design, grid, crossings, equivalence, bench, coverage, macros,
   LVS, electrical, parasitics, corners, DRC and power. The stage had read the constraints before the wires. The
   port budgets take their reference register from the mean clock arrival
   when the SDC is read, so without wires the stage timed the ports against
   another register and saw those paths 10 ps better. With the SPEF read
   first, as sign-off does, the stage read -7.03 ps on the same database and
   listed sign-off's 18 endpoints among 68 nets under 3 ps, each with at
   least 101 ps of setup at SS.

Before the closing run the stage was changed after a review of the script
(rows H1 to H9 of the design review), so that its own check fails on any
miss instead of only reporting it.

Results
-------

The stages before the hold patch gave route trial 8's figures exactly.
Stage times on 12 threads: synthesis to the
global route 51 minutes, detailed route 74 minutes (clean, beside the hold
patch trials on 8 threads), the ECO's two rounds 66 minutes, the
threshold-voltage stages 4 minutes, the hold patch 22 minutes, fill and GDS
2 minutes, sign-off 15 minutes; 3 h 54 min from an empty folder to SIGNOFF
PASS.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - threshold-voltage stage (setup)
     - setup -45.3 -> +11.0 ps at SS; no register output over 304 ps, worst
       235.0 ps (``stage1_key[20]``)
   * - hold threshold-voltage stage
     - 485 hold endpoints under 8 ps at FF, 179 LVT cells on their paths,
       176 to RVT and 3 kept for setup; hold -9.26 -> -6.91 ps at FF in its
       own check (constraints read before the wires)
   * - hold patch
     - wires read first: hold -6.95 ps at FF, TNS -63.3 ps; 102 driving
       nets, 104 buffers ahead of 149 endpoints, none kept for setup; 206
       nets routed clean after 4 rounds (13 min, peak 30.9 GB); its check:
       hold +2.85 ps at FF and +23.8 ps at SS, setup +7.36 ps at SS, no
       electrical violator
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults, record

Sign-off (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - item
     - route trial 8
     - route trial 9
   * - setup at SS, TT, FF (func)
     - +7.4, +137.3, +201.1 ps
     - +7.36, +137.3, +201.1 ps
   * - hold at SS, TT, FF (func)
     - +23.1, +3.7, -7.80 ps
     - +23.8, +13.5, +2.85 ps
   * - hold at FF (shift)
     - -7.80 ps
     - +2.85 ps
   * - worst register or macro clock pin slew at TT
     - 46.8 ps
     - 46.8 ps
   * - port skew (sign-off's measure, against 44.4 ps)
     - 43.1 ps
     - 43.2 ps
   * - static drop
     - 1.95% (13.6 mV)
     - 1.95% (13.6 mV)
   * - power
     - 124.9 mW
     - 124.9 mW
   * - cells, utilization
     - 85,555, 59.8%
     - 85,659, 59.9%
   * - signal wire, vias
     - not recorded
     - 593,532 um, 938,407

The own checks and the views followed in the same make run. Every view
check passed (LEF, Liberty at SS, TT and FF against OpenSTA with a largest
difference of 0.000 ps, six standalone SDCs). The own port-skew check
failed, so make ended with an error after the views (252 min in all).

``signoff run --release`` then ran on this run's build folder with its own
``--out``: SIGNOFF PASS, 29 passed (the record check passes too, against the
row that ``--record`` wrote).

The worst hold path at FF now ends at a macro input of way 2, at +2.8 ps
(``u_flowlet.way[2].half[0].u_sram.write_data[24]`` to the macro), and the
worst setup path at SS runs from ``u_flowlet.write_back_way[3]`` to
``u_flowlet.way_eligible4[3]`` at +7.4 ps.

IR maps at 1.25 times the workload's power (``scripts/ir_map.py`` on
sign-off's voltages): VDD 17.05 mV worst at (60.0, 111.2) um, VSS 16.90 mV
worst at (134.4, 3.2) um, as on route trial 8.

.. image:: route_trial_9_ir_vdd.png

.. image:: route_trial_9_ir_vss.png

The routed layout, M2 to M7 (``scripts/gds_image.py``):

.. image:: route_trial_9.png

Port-register spread
--------------------

The own check still fails: the core clock's port registers spread over
67.6 ps at SS and 60.6 ps at FF against 30 ps (axi_clk 6.5 ps). Sign-off's
own port-skew check, each register within 5% of the period of the mean,
passes at 43.2 ps. By group on the final database, at SS:

.. list-table::
   :header-rows: 1

   * - port registers
     - count
     - clock arrival at SS (ps)
     - latest
   * - ungated register tree
     - 244
     - 398.4 to 466.0, mean 423.7
     - ``stage0_valid`` (leaf ``clkbuf_leaf_27_clk_regs``)
   * - ``u_ingress.u_stage0_gate``
     - 137
     - 442.6 to 454.4, mean 448.6
     - ``u_ingress.carried[800]``
   * - ``u_leaf_tables.u_egress_gate``
     - 22
     - 430.7 to 434.6, mean 432.6
     - ``egress0_path[1]``
   * - ``u_ingress.u_output_gate``
     - 160
     - 403.7 to 416.7, mean 410.1
     - ``tm_ing_desc_reg[159]``

The ungated registers alone spread over 67.6 ps: two registers on one late
leaf (``stage0_valid`` at 466.0 ps, on ``clkbuf_leaf_27_clk_regs``, whose
input reads 103.2 ps of slew at TT, the worst of the tree in the own
clock-slew report) and one on an early leaf
(``decided_valid`` at 398.4 ps) set the ends, and the uplink estimators'
leaves lie in two clusters, 405 to 415 ps and 436 to 441 ps. The stage0
group is 25 ps after the ungated mean and the output group 14 ps before it.
A fix needs the tree stage to build the port registers' leaves to one
arrival on the extracted wires; the four attempts of route trial 8's record
and route trial 7's 52.9 ps without the step are the best figures so far.
The hold patch moved no clock pin, so these figures are route trial 8's to
0.1 ps.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed for ``43c3dee`` in
17.9 minutes (1,074 s) on four threads, beside this run's first stages on
12 threads and the hold patch trial on 8. The congestion estimate's global
route had taken 6.5 of CI's 21.9 minutes for ``04f096b``; nothing in CI read
it.

Not run, and left open
----------------------

- The hold patch times func alone; sign-off's shift mode passed on this
  run (review row H4).
- The ECO rounds and the threshold-voltage stages still read the
  constraints before the wires (review row K6); the hold patch after them
  is timed as sign-off is.
- The level-2 nets of the ungated register tree and the clock port's net
  keep their buffer-input slews (route trial 8's record).
