Route trial 14
==============

Route trial 14 was the closing run meant for release 1.2: ``make signoff
THREADS=12 SIGNOFF_ARGS=--record`` of commit ``e489041`` from an empty build
folder, in a detached checkout of its own that nothing moved or edited. It is
the first closing run with the slew patch stage and with the port-register
patch's crash fallback. It reached sign-off in 3 h 52 min, and **sign-off
failed** in its clock check on one port-register leaf, so release 1.2 was not
made and release 1.1 stands.

The stages up to the ECO gave route trial 13's figures (setup -75.99 ps and
TNS -12,716 ps extracted before the ECO, 1,075 nets left for the hold round,
which inserted 5,849 buffers and routed the whole block clean in 45 min). The
slew patch split the four nets that its selection had found on route trial
13's ECO database (``net13029`` at 334.6 ps among them) with 8 buffers and
routed them clean. Three nets between 329 and 345 ps were kept for setup and
left to the threshold-voltage stage, whose slew step swapped 7 drivers.

Sign-off
--------

::

   SIGNOFF FAIL leaf_lb (not signed off): 27 passed; failed: clocks
   slew/func/TT   65.658 ps (at most 60), u_ingress.carried[794]/CLK; 6 of 9990 pins over
   slew/shift/TT  65.658 ps (at most 60), u_ingress.carried[794]/CLK; 6 of 9990 pins over
   port_skew/func/SS/core_clk  0.036688 ns (at most 0.044444)

Every other check passed: setup +1.53 ps at SS, hold +3.22 ps at FF in func
and shift, routing, DRC and LVS clean, power 125.86 mW, IR 1.96% (13.7 mV),
SLVT 2.7% (own check). The six pins over the clock slew limit are the
registers of one leaf, ``clknet_4_11__leaf_u_ingress.u_stage0_gate.gated_clk``.

Cause
-----

The port-register patch read 41.2 ps across the leaves on the slew patch's
wires. Its first round put in 2 delay buffers, took out 3 and resized 11
leaf drivers for a planned 28.2 ps, and then routed the 26 nets of the
changed cells again. That leaf's driver had gone from BUFx8 to BUFx16f and
moved by the legalizer, and the router took its net far round the old path.
In the scratch run on route trial 13's database (below) the same leaf went
from 40 to 98 um of wire, most of the new length on M5 to M7, and from 34.7
to 66.2 ps of load slew at SS. Here the round read 41.1 ps after its route
(388.6 to 429.7 ps), 0.1 ps under its input, so the stage handed it on.
The second round's sizes planned 41.1 ps and were not routed. The hold
patch's electrical check (``report_check_types -max_slew``) did not report
the leaf against the SDC's clock-path limit, and sign-off then found it.

Own checks
----------

The run was stopped in its own checks by a script of the session that was
meant to end it before the views (its pattern matched the echo of the
``signoff`` recipe). The own checks were then run again with ``make -k
own-checks`` in the same checkout and build, and gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - port_skew
     - fails: 41.0 ps at SS, 31.6 ps at FF (limit 30 ps)
   * - clock_slew
     - fails: 69.5 ps at SS, 65.7 ps at TT, 65.0 ps at FF on the same six
       registers; every other clock-network pin within the limit
   * - reset_x netlist
     - fails: no model for ``ICGx4_ASAP7_75t_L``, a size that the tree
       stage now uses. From ``0524756`` the check has models for ICGx1 to
       ICGx5 in every flavour, and this netlist then passes
   * - floorplan, scan_shift, reset_x rtl, slvt_share, gated_share, cell_mix
     - pass

The views were not built, since sign-off had failed.

Continuation on this run's database
-----------------------------------

From ``bf91f36`` the port-register patch balances the leaves by the
threshold-voltage flavour of each leaf's driver and of the buffer ahead of
it, which keeps every cell's footprint and pins, so it routes nothing. Whole
steps and their route run only where more than 25 ps remain (review rows E5
to E9). It was first tried on route trial 13's ECO database behind the slew
patch's first version: 27 swaps took the leaves from 41.1 to 20.4 ps at SS
with no route, the own port-skew check read 20.4 ps at SS and 15.7 ps at FF,
and the own clock-slew check 56.7 ps at SS and 52.0 ps at TT. On this run's
slew-patched database the patch of ``3a86602`` gave the same 27 swaps and
20.4 ps (398.5 to 418.9 ps).

That database was then taken through the later stages of ``3a86602``
outside make, in a scratch folder, with the stages' own commands: the
threshold-voltage stage (575 cells to SLVT, setup -45.01 to +1.03 ps), the
hold threshold-voltage stage (63 cells to RVT), the hold patch (17 buffers
ahead of 17 endpoints, 2 kept for setup, 34 nets routed), a finish of its
database and ``signoff run --only clocks,slack,electrical,parasitics,corners``.
This is not a closing run, and the other sign-off checks did not run on it.

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   slew/func/TT                46.512 ps (at most 60); 0 of 9990 pins over
   port_skew/func/SS/core_clk  0.036598 ns (at most 0.044444)
   port_skew/func/FF/core_clk  0.02002 ns (at most 0.044444)

Setup was +1.38 ps at SS and hold +3.23 ps at FF in func and shift. The own
port-skew check read 20.4 ps at SS and 15.8 ps at FF, and the own clock-slew
check 56.8 ps at SS, 52.1 ps at TT and 50.3 ps at FF, on a net that no patch
touches. Sign-off's port skew counts the macros' clock pins, the earliest of
which (``u_flowlet.way[3].half[1].u_sram.write_enable/CLK``, 329.6 ps) sets
its 36.6 ps.

The hold patch's own checks failed, though, on its clock-wire rule (review
row H8)::

   clock wires: 1 of 2355 nets differ from the record
     (clknet_1_1__leaf_u_leaf_tables.age_row_bits\[121\].row_clk)
   clock arrivals at slow: largest change 1.48 ps at uplink[10].u_estimator.added[2]/CLK

In route trial 14 itself the hold patch's 11 buffers rewired no clock net.
Here its route of 17 buffers rewired one leaf net among the age bits, and
coupling moved other arrivals by up to 1.48 ps. The changed segments lie at
one register's clock pin (68.8, 83.7 um), 0.3 um from a new buffer that
abutted it, so the router had redone that pin's access. The patch was run
again in the scratch folder with two free sites of placement padding on each
side of every new buffer. It then rewired another age-bit leaf
(``age_row_bits[64].row_clk``), and hold in shift at FF fell to -3.34 ps,
so that change was not kept. Nothing in the flow keeps the router off the
clock nets yet, so a closing run of the flavour patch can still stop at this
check.

Setup margin
------------

Setup at SS is +1.53 ps against release 1.1's +7.36 ps. The worst path, in
this run and in the continuation, runs from ``prs_ing_valid`` through its
input buffer and one AND2 to the enable of the ingress stage-0 clock gate::

   392.1   clock network delay (propagated), port budget reference
   400.0   input external delay
    89.3   prs_ing_valid (in), 22.1 fF, 183.6 ps slew
   207.3   clock network delay at the gate's CLK
   -58.7   library setup time of ICGx1_ASAP7_75t_L
    +1.20  slack (threshold-voltage stage of the continuation)

The input's budget counts from the port registers' mean clock arrival, and
the gate is clocked 185 ps earlier. Every ps that the tree adds to the port
registers' insertion delay ahead of that gate comes off this path, and the
port registers' mean arrival at SS rose with the root buffer at the pin and
the slew repairs of the tree stage. Both cells are already SLVT. Not changed
in this run.

Open
----

- The clock check: the next closing run is of the flavour patch, which met
  it in the continuation above.
- The hold patch's route can rewire a clock net (the continuation above).
- The hold patch's electrical check did not report a clock pin over the
  SDC's clock-path limit, which only the own clock-slew check and sign-off
  hold. The cause is not known.
- The setup margin above.

The layout of the final database, drawn by ``scripts/overview_image.py``
from its DEF:

.. image:: route_trial_14.png
