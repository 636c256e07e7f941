Route trial 3
=============

Placement 11 (RTL ``f3454d0``, flow of ``88d355e``) went through the clock
tree, global route and detailed route, with the flow of ``2a0742f`` from the
global route on. Placement 9 went through the tree and global route beside it
as a fallback. Timing before detailed routing is on placement or global-route
estimates, with both corners in one session unless said otherwise.

The tree
--------

.. list-table::
   :header-rows: 1

   * - figure
     - placement 9
     - placement 11
   * - setup WNS and TNS at SS after the tree (ps)
     - -4.2, -14
     - -7.4, -11
   * - hold WNS after the tree, both corners loaded (ps)
     - -41 (``axi_rdata[31]/SI``)
     - -46 (``request_write_data[3]/SI``)
   * - hold buffers
     - 4,088
     - 4,247
   * - ``core_clk`` insertion at SS, flops to macro clock pins (ps)
     -
     - 339 to 478
   * - standard cells after the tree, SLVT
     - 80,002, 0.6%
     - 79,808, 0.7%

Of placement 9's 4,088 hold buffers, 2,808 drive a scan input directly and
2,244 more stand in chains ahead of them; 604 end at macro pins.

With the fast corner loaded alone, the tree of placement 11 reads hold on the
AXI scan shifts as met (+8.1 ps at ``counter_read_address[4]/SI``): with both
corners loaded, the divided clock took the slow corner's latency to its
divider (source latency 114 to 238 ps at the fast corner, against 136 to 157
ps alone). The same fast-only run shows core-clock scan shifts at -15.4 ps
(``u_flowlet.cycle_count[12]/SI``, TNS -1.7 ns) that the two-corner repair
did not see. From ``2a0742f`` the stage scripts can load one corner
(``CORNERS``), and the ECO stage repairs hold with the fast corner alone.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - rounds
     - overflow
   * - placement 9, tree above
     - 30
     - 7,306
   * - placement 9, same database again
     - 20
     - 29,972
   * - placement 11, tree above
     - 30
     - 5,741

The two runs of placement 9 differ only in the number of rounds: the router's
overflow does not fall steadily from round to round, so a bound on rounds
does not bound the overflow. Placement 9's first run read -620 ps of setup on
the global-route estimate over 5,049 endpoints, and timing repair made no
pass in ten minutes; it was stopped, and from ``c9aa325`` a trial may leave
timing to the routed database (``GRT_REPAIR_TIMING=0``).

Placement 11 by 16 um tile (y upward, x to the right, um)::

      112     0     0   591     0 ...
       96     0   130   754     1 ...
       80     0   562   161     0 ...
       64     2   534    34     0 ...
       48     3   583    24     0 ...
       32     1   514    42     0 ...
       16     0   220   874     0 ...
        0     0     0   695     0 ...
              0    16    32    48

    M2   512647  312319  60.92%   8 / 0 / 1467
    M4   537798  271705  50.52%   6 / 0 / 1387
    M6   389062  167093  42.95%   6 / 1 / 1913
    Total                50.14%  23 / 14 / 5741

Nets most often named in overflowing gcells: the changed-bit row clock-gate
enables (966), the ingress descriptor inputs from the west edge (476). The
rest of the die routes. On the global-route estimate setup reads -487 ps
(``u_changed_bits.changed[1020]/D``) and hold -91 ps. Global route took 32
minutes, repair_design 15 (610 buffers for 299 slew and 19 capacitance
misses).

Detailed route
--------------

The global route above went to detailed routing with two rounds of the
detailed router on 14 threads (``DROUTE_ITERATIONS=1``, which runs rounds 0
and 1; a first start with 24 rounds was stopped in round 0, since 24 rounds
of that size would outrun the session). Round 0 took 41 minutes and ended
with 70,962 violations, round 1 with 32,379; the whole run took 61 minutes
and 32 GB at its peak. No timing ECO was run: the database went straight to
fill and GDS (``FINISH_IN``), so the sign-off below judges a route that is
known to be broken.

Router violations by 16 um tile (28,171 in the router's report, whose lists
stop at 10,000 a kind; y upward, x to the right, um)::

      112    55    88   145     4     6     2     0     8     0     5    30     6
       96   120   744  1043    30    16     8     0    12     4    32    47    12
       80   298  2967  2373    94    39    24    63    38    51    29    58    14
       64   180  2134   939    47    54    52    67    50    54    86    96    45
       48   227  2152   816   150   293   272   250    93    77   118   108    23
       32   282  2733  1963   204   348   236   283   206    60    75    68    38
       16   211  2020  1485    48   145     6     7    35     2    13    47    11
        0   114   310   259     6    50     2     1    23     1     3    17    11
               0    16    32    48    64    80    96   112   128   144   160   176

    by kind: end-of-line keep-out 10,000 (list full), short 7,145, metal
    spacing 4,827, end-of-line spacing 3,199, cut spacing 2,272
    by layer: M3 7,935, M4 7,194, M2 6,374, M5 2,558, M6 1,316

Four fifths of the violations lie between x = 0 and 48 um: the changed-bit
array and the two leaf-table pairs, where the global route overflowed. East of
x = 48 um the block routes to a few hundred violations a tile.

Timing on the router's own extraction, both corners loaded (``route_timing``)::

    setup  u_changed_bits.changed[1020]/D           -546.91 ps
           u_feedback_select.second4[7]/D            -461.39 ps
           axi_rdata[12]/D (axi_clk)                  -31.94 ps
    hold   u_leaf_tables.egress0_feedback_valid/D    -75.78 ps
           request_write_data[3]/SI (axi_clk)         -49.67 ps
    setup TNS -156 ns; hold TNS -6.2 ns

The worst setup paths run from the changed-bit array to the feedback pick,
over nets that detour round the overflow or are cut by shorts.

The picture ``runs/route_trial_3.png`` shows the routed M2 to M7 wires of the
GDS (drawn by ``scripts/gds_image.py``).

Sign-off
--------

``signoff run signoff/leaf_lb.toml --record`` ran whole, in both modes at SS,
TT and FF, on the finished database of this trial (``final/leaf_lb.odb`` and
its GDS), from commit ``2a0742f``'s constraints and configuration, in 38
minutes on 11 cores. Verdict: SIGNOFF FAIL. The figures went to
``runs/signoff.csv``.

Passed: lock, design, bench, coverage, mutants, size, exceptions,
constrained, sdc, and, on the routed layout, frozen, placement, macros, grid,
antenna, corners, crossings, equiv, gatesim and rtl. The last ten failed only
because the pending list still named them; their rows are gone.

Missed, each with its figure (all listed in ``signoff/pending``)::

    slack        setup/func/SS -0.547 ns, egress0_leaf[6]/QN to u_changed_bits.changed[1020]/D,
                 2499 of 22080 endpoints; setup/func/TT -0.158 ns
                 hold/func/FF -0.068 ns, prs_egr_desc[68] to u_leaf_tables.egress0_feedback_valid/D,
                 439 of 22076 endpoints; hold -0.030 ns at SS, -0.053 ns at TT; shift mode alike
    clocks       port_skew/func/SS/core_clk 0.081 ns (at most 0.044); slew/func/TT 108 ps
                 (at most 60) at u_leaf_tables.age_bits[611]/CLK, 27 of 9990 pins
    electrical   slew/func/SS 649 pins over, worst 1.05 ns at wire20657/A; capacitance 4 pins,
                 54 fF at _117898_/Y
    parasitics   192 of 81034 nets without full parasitics (axi_rdata[*], tm_ing_desc[*], ...)
    power, ir    stopped: pin tm_ing_desc[91]:10 not found in the extracted SPEF
    routing      38 of 42 rule items fail (cut spacing V3 1172, V4 790, cut shorts, ...)
    drc          15 of 18 items fail (M4.S.2 701, M4.AUX.3 338, M4.S.1 296, M5.S.2 276, ...)
    lvs          643 shorts, VDD to VSS among them
    structure    axi_bresp[0], axi_rresp[0] constant; 169 unread inputs not yet listed
    goals        ir_drop_mv not measured

The power run's stop has one cause that this trial exposed and that a clean
route will not remove: the registers that drive output ports carry the ports'
names (``axi_rdata[12]``, ``tm_ing_desc[91]``), so an internal node of such a
port's net (``tm_ing_desc[91]:10``) reads as pin 10 of the register. The 192
nets without full parasitics are those nets. The port registers are to be
renamed in synthesis.

Own checks on the same database (``make -k own-checks`` targets, run one by
one with the stage databases held as made)::

    PASS floorplan: 8 items on build/flow/final/leaf_lb.odb (utilization 57.7% placed)
    PASS scan_shift: 11034 bits through 16 chains over 1314 shifts
    PASS reset_x: every control output known at 550 edges after reset
    PASS slvt_share: 0.7% (556 of 80419 cells); gated_share: 94.6% (9448 of 9990 flops)
    FAIL port_skew SS: core_clk 563 registers, insertion 425.2 to 551.2 ps, spread 125.9 ps
         against 30.0 ps (latest at u_leaf_tables.egress0_feedback_valid); FF 108.8 ps
    PASS clock_slew: not applicable, the SDC sets no clock-path transition limit (six runs)
    FAIL ir_report: the sign-off report holds no workload power

The first attempt to run the own checks went through make, which judged the
stage databases out of date by their files' dates and began to rebuild the
flow in the run's folder (synthesis, floorplan, grid and scan were rewritten
with the same content, and placement was stopped before it wrote). Make
compares dates, not content: a known weakness of the flow's Makefile.
