Stage timing against sign-off
=============================

The port budgets of ``constraints/leaf_lb_func.sdc`` count from a reference
register that ``at_mean_arrival`` picks as the one nearest the mean clock
arrival at the moment the SDC is read. Sign-off extracts the wires, reads
the SPEF and then the SDC. The ECO rounds and both threshold-voltage stages
read the SDC first, so the mean was taken on a tree without wires and the
ports were timed against another register (review row K6). Only the hold
patch already read the wires first.

Change
------

The ECO rounds (``flow/eco.tcl``) now extract and read their SPEF before the
constraints, the threshold-voltage stages (``flow/eco_vt.tcl``,
``flow/eco_vt_hold.tcl``) read the SPEF they are given before the
constraints, and the detailed-route stage (``flow/route.tcl``) reads the
constraints only for its report, after its SPEF. The route itself needs no
constraints.

The global-route stage (``flow/grt.tcl``) estimates placement wires before
it reads the constraints. Its own estimates come only after the global
route, and the router reads the clocks from the SDC: routed without
constraints, route trial 9's tree database gave 711,021 um of wire against
709,233 um in route trial 9 itself. With placement estimates first it gave
709,219 um (692,226 vias against 692,067), so the new order changes the
route slightly. The reference register of ``core_clk`` is then
``u_leaf_tables.leaf_table[1].captured[40]``, where the same database on
global-route estimates would give ``u_changed_bits.changed[1990]``. Both
lie near the mean, and the stage's repair works against the first.

The constraints are not read a second time after a stage changes the
netlist. OpenSTA cannot replace an input delay that has a reference pin, and
a ``set_load`` read after timing is wrong until the SPEF is read again. The
ECO rounds' report after their route therefore keeps the reference registers
chosen before the round, and every later stage picks its own on the
database and SPEF that it reads.

Check
-----

Each stage's timing set-up was repeated on route trial 9's final database
and its SPEF (``build/flow/final/leaf_lb.odb`` and ``leaf_lb.spef``) by a
short script in the build folder, which is not kept. It sources
``flow/setup.tcl`` and runs the stage's own steps (``load_design``,
``read_spef``, ``load_constraints``, ``release_scan_enable``) with the
stage's corner alone, once in the old order and once in the new, one
session for each stage, order and corner on one thread. The ECO rounds
extract their own SPEF from the database they read. The final SPEF was read
in their place here, since it was extracted from this database by the same
rules. Every endpoint's worst slack was then compared with sign-off's timing
of the same database (``timing/func/SS`` and ``timing/func/FF`` of route
trial 9's sign-off run).

.. code-block:: sh

   STAGE=eco_setup ORDER=new CORNERS=slow FLOW_DIR=... DB=.../leaf_lb.odb \
     SPEF=.../leaf_lb.spef openroad -exit -no_init -threads 1 setup_only.tcl

The stages at SS (the ECO setup round, the threshold-voltage stage and the
hold threshold-voltage stage's swap step) load the same corner with the
same steps and gave identical figures, as did the stages at FF (the ECO hold
round and the hold threshold-voltage stage's find step).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - old order
     - new order
   * - reference register at SS (``core_clk``, ``axi_clk``)
     - ``stage2_leaf[6]``, ``request_write_data[11]``
     - ``u_flowlet.way[3].captured[10]``, ``request_write_data[0]``
     - as sign-off
   * - worst setup at SS (``u_flowlet.way_eligible4[3]/D``)
     - +7.36 ps
     - +7.36 ps
     - +7.36 ps
   * - worst output setup at SS (``prs_egr_ready``)
     - +109.66 ps
     - +99.69 ps
     - +109.66 ps
   * - hold at SS, ``prs_ing_desc[123]`` to ``u_ingress.carried[785]/D``
     - +23.76 ps
     - +14.27 ps
     - +23.76 ps
   * - endpoints more than 1 ps from sign-off at SS (setup, hold)
     -
     - 661 of 22,300, 690 of 22,296 (up to 9.97 ps)
     - none (largest 0.001 ps)
   * - reference register at FF (``core_clk``, ``axi_clk``)
     - ``u_ingress.carried[506]``, ``request_write_data[18]``
     - ``uplink[0].u_estimator.added[0]``, ``request_write_data[0]``
     - as sign-off
   * - worst hold at FF (macro input ``wdata_in[56]`` of
       ``u_flowlet.way[2].half[0]``)
     - +2.85 ps
     - +2.85 ps
     - +2.85 ps
   * - hold at FF, ``ul_tx_valid[6]`` to
       ``uplink[6].u_estimator.report_taken/D``
     - +2.99 ps
     - +21.47 ps
     - +2.99 ps
   * - worst output hold at FF (``scan_out[13]``)
     - +32.43 ps
     - +13.95 ps
     - +32.43 ps
   * - endpoints more than 1 ps from sign-off at FF (setup, hold)
     -
     - 695, 692 (up to 19.3 ps)
     - none (largest 0.001 ps)

The worst setup and hold paths run between registers and a macro, so they
read the same in both orders. The paths from and to the ports moved by up to
19 ps in the old order. At FF the old order saw the uplink reports' hold
about 18 ps better than sign-off does, so a hold round could leave such a
path short. Endpoints are compared on the same startpoint where an endpoint
has a clocked path and a reset bound. The flow times ``scan_en`` as an input
where sign-off holds it by case analysis, and no endpoint differed by more
than 1 ps for that.

Not checked
-----------

- No stage was run whole in the new order, and no database was built with
  it. The global route alone ran on two threads, where the closing run had
  twelve.
- The setup round changes the port registers' clock tree before repair, and
  repair keeps the reference registers that were chosen before that change.
- The global-route stage's placement estimates are made before any clock is
  defined, so the clock nets take the signal wire resistance and
  capacitance there. Only the choice of reference register rests on them.
