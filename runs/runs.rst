Runs
====

Each row is one run of the flow. Slack is at SS with placement wire
estimates and ideal clocks, in ps. Overflow is the global router's total
overflow from the placement stage's congestion estimate. DRC is counted only
after detailed routing. Area is the placed standard-cell count and the
utilization of the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - synthesis 1
     - 9e6de3e
     - synthesis
     -
     -
     -
     -
     -
     - 56,132 logic cells, 10,566 um2 with macros
   * - placement 1
     - 9e6de3e
     - placement
     - -165 (no wires)
     - not recorded
     - not recorded
     - not recorded
     -
     - 67,543 cells
   * - placement 2
     - 2d75594
     - placement
     - -445
     - -128,386
     - -0.6
     - not recorded
     -
     - 76,635 cells, 54.9%
   * - placement 3
     - 0785a66 (flow scripts between 72aa365 and 5172e6c)
     - placement
     - -278
     - -124,643
     - -3.6
     - 22,641
     -
     - 80,028 cells, 52.1% at start
   * - placement 4
     - 5172e6c
     - placement
     - -260
     - -132,100
     - -2.7
     - 8,896
     -
     - 79,604 cells, 52.1% at start
   * - placement 5
     - a389f53 without the flowlet change
     - placement
     - -36.9
     - -194
     - -3.4
     - 5,388
     -
     - 72,085 cells
   * - placement 6
     - a389f53
     - placement
     - -11.9
     - -91
     - -2.8
     - 5,507
     -
     - 70,125 cells
   * - placement 7
     - f3454d0
     - placement
     - -5.5
     - -19
     - -2.0
     - 6,375
     -
     - 70,736 cells
   * - route trial 1
     - f3454d0 (placement 7)
     - global route
     - -1.3 at the tree
     - -3
     - -84.4 at the tree
     - 12,747 (ten rounds)
     - not routed
     - 80,171 cells
   * - placement 8
     - f3454d0 (flow of ce359db)
     - placement
     - -4.1
     - -16
     - -8.4
     - 7,048
     -
     - 70,658 cells
   * - route trial 2
     - f3454d0 (placement 8)
     - global route
     - -8.0 at the tree
     - -29
     - -33.0 at the tree
     - 10,595 (15 rounds)
     - not routed
     - 80,972 cells
   * - placement 9
     - f3454d0 (flow of b76cd1e)
     - placement
     - -12.9
     - -19
     - -8.2
     - 4,970
     -
     - 70,405 cells
   * - placement 10
     - f3454d0 (flow of 8e845c7)
     - placement
     - -5.2
     - -28
     - -8.3
     - 8,234
     -
     - 71,619 cells
   * - placement 11
     - f3454d0 (flow of 88d355e)
     - placement
     - -4.6
     - -9.4
     - -8.2
     - 4,903
     -
     - 70,658 cells
   * - route trial 3 (placement 11)
     - f3454d0 (flow of 2a0742f)
     - detailed route (2 rounds), GDS, sign-off
     - -547 (extracted, SS)
     - -145,100
     - -68 (FF)
     - 5,741 (global route)
     - 32,379 (router)
     - 80,419 cells, 58.3%
   * - placement 12
     - f3454d0 (flow of ef10fdc)
     - placement
     - -4.5
     - -38
     - -13.7
     - 3,969
     -
     - 70,097 cells, 54%
   * - placement 13
     - f3454d0 (flow of e02a8ac)
     - placement
     - -7.2
     - -22
     - -12.7
     - 1,143
     -
     - 69,948 cells, 54%
   * - route trial 4 (placement 13)
     - f3454d0 (flow of 476f4de)
     - whole sign-off without timing ECO (SIGNOFF FAIL)
     - -356 (sign-off, SS)
     - -17,730 (sign-off, 672 endpoints)
     - -25.4 (sign-off, FF)
     - 141 (global route)
     - 9 (router, round 29); drc M7.W.2 28
     - 82,154 cells, 59%
   * - placement 14
     - f3454d0 (flow of b7df319)
     - global route
     - -2.7 (placement); -193 (global route, after repair)
     - -13 (placement)
     - -9.8 (placement); -76 (global route, AXI, both corners)
     - 679 (estimate); 76 (global route)
     -
     - 70,192 cells, 54% (placement)
   * - placement 15
     - f3454d0 (flow of 70a7ebf)
     - global route (equivalence passes at placement)
     - -2.7 (placement); -3.3 (tree)
     - -13
     - -9.8 (placement)
     - 675 (estimate); 49 (global route)
     -
     - 70,191 cells, 54%
   * - route trial 5 (placement 15, 0.544 um M7 straps)
     - f3454d0 (flow of 1324bfc)
     - detailed route, round 0 (stopped)
     - -285 (global route, no timing repair)
     -
     - -216 (global route, both corners)
     - 53 (global route)
     - 32,523 (router, round 0)
     -
   * - placement 16
     - f3454d0 (flow of c92ea6e)
     - placement (equivalence passes)
     - -5.5
     - -134
     - -11.0
     - 39 (estimate)
     -
     - 71,726 cells, 54%
   * - route trial 6 (placement 17)
     - f3454d0 (flow of c92ea6e)
     - whole sign-off without timing ECO (SIGNOFF FAIL: only rows to remove; open slack, slew, clocks, IR)
     - -3.1 (placement); -26.7 (global route); -75.8 (sign-off, SS)
     - -22 (placement); -7,223 (sign-off)
     - -0.3 (sign-off, FF)
     - 19 (estimate); 0 (global route)
     - 0 (router, round 14)
     - 80,552 cells, 58%
   * - route trial 6, setup ECO
     - f3454d0 (flow of 16a457b)
     - whole sign-off after the ECO's setup round (SIGNOFF FAIL: one row to remove; open slack, slew, IR)
     - -32.1 (sign-off, SS)
     - -867 (sign-off)
     - -11.9 (sign-off, FF)
     - 0 (global route)
     - 0 (router, round 14)
     - 80,593 cells, 58%
   * - route trial 7 (placement 18), ``make signoff``
     - f3454d0 (flow of f273289)
     - whole sign-off after the ECO's setup and hold rounds (SIGNOFF FAIL: clock slew on one pin, two rows to remove; open slack, slew)
     - -9.6 (placement); -0.9 (global route); -47.0 (sign-off, SS)
     - -48 (placement); -1,033 (sign-off)
     - -3.35 (sign-off, FF)
     - 7 (estimate, new margins); 0 (global route)
     - 0 (router, round 14; ECO route, round 14)
     - 82,528 cells, 58%
   * - route trial 7, threshold-voltage ECO
     - f3454d0 (flow of 1a95755)
     - whole sign-off after the threshold-voltage ECO (SIGNOFF OPEN: open slack (hold), clocks, electrical)
     - +10.0 (sign-off, SS)
     - 0
     - -3.35 (sign-off, FF)
     - 0 (global route)
     - 0 (router)
     - 82,528 cells, 58%
   * - route trial 8 (placement 18), ``make signoff``
     - f3454d0 (flow of d23624a; hold stage, sign-off and views of 68830f5)
     - whole sign-off after the ECO and both threshold-voltage stages (SIGNOFF OPEN: open slack (hold))
     - -9.6 (placement); -37.8 (global route); -89.7 (extracted, before the ECO); +7.4 (sign-off, SS)
     - 0 (sign-off)
     - -7.80 (sign-off, FF)
     - 0 (global route)
     - 0 (router, round 10; ECO route)
     - 85,555 cells, 59.8%
   * - route trial 9 (placement 18), ``make signoff``
     - f3454d0 (flow of 0cd27fd)
     - whole sign-off after the ECO, both threshold-voltage stages and the hold patch (SIGNOFF PASS, 28 passed)
     - -9.6 (placement); -37.8 (global route); -89.7 (extracted, before the ECO); +7.36 (sign-off, SS)
     - 0 (sign-off)
     - +2.85 (sign-off, FF)
     - 0 (global route)
     - 0 (router, round 10; ECO route; hold patch route)
     - 85,659 cells, 59.9%
   * - route trial 10 (placement 18), ``make signoff``
     - f3454d0 (flow of c7f35cc)
     - ECO hold round, stopped by DRT-0222 on two clock buffers without loads
     - -37.1 (global route); -74.5 (extracted, before the ECO)
     - -16,590 (extracted, before the ECO)
     - -27.2 (extracted, before the ECO)
     - 0 (global route)
     - 0 (router)
     - not recorded
   * - route trial 11 (placement 18), ``make signoff``
     - f3454d0 (flow of 8ceeb09)
     - whole sign-off, own checks and views (SIGNOFF FAIL: clocks, on one overloaded leaf)
     - -27.5 (global route); -76.0 (extracted, before the ECO); +11.2 (sign-off, SS)
     - 0 (sign-off)
     - +3.02 (sign-off, FF)
     - 0 (global route)
     - 0 (router; ECO route; hold patch route)
     - 85,738 cells, 60.0%
   * - route trial 12 (placement 18), ``make signoff``
     - f3454d0 (flow of 9d7264a)
     - ECO hold round's whole-block detailed route, ended by the session
     - -27.5 (global route); -76.0 (extracted, before the ECO)
     - -12,725 (extracted, before the ECO)
     - -23.4 (extracted, before the ECO)
     - 0 (global route)
     - 0 (router)
     - not recorded
   * - route trial 13 (placement 18), ``make signoff``
     - f3454d0 (flow of fe0878a, hold patch again from dacdac7)
     - hold patch checks, failed (slew, then two rewired clock nets)
     - -27.5 (global route); -76.0 (extracted, before the ECO); +1.35 (hold patch check, SS)
     - -12,725 (extracted, before the ECO)
     - +0.60 (hold patch check, FF)
     - 0 (global route)
     - 0 (router; ECO whole-block route; port patch route; hold patch route)
     - 79,803 cells, 58% (routed, before the ECO)
   * - route trial 14 (placement 18), ``make signoff``
     - f3454d0 (flow of e489041)
     - sign-off, failed (clock slew on one port-register leaf)
     - -76.0 (extracted, before the ECO); +1.53 (sign-off, SS)
     - -12,716 (extracted, before the ECO)
     - +3.22 (sign-off, FF)
     - 0 (global route)
     - 0 (router; sign-off's routing and DRC)
     - 85,745 cells, 59.4% (final)
   * - route trial 15 (placement 18), ``make finish``
     - d6befa1 (flow of 5a4ddd2)
     - detailed route, not finished (1 violation after 48 of 64 iterations)
     - -13.08 (placement); -59.98 (global route)
     - -607.6 (global route)
     - -17.99 (global route)
     - 0 (global route)
     - 1 (router, iteration 48)
     - 93,003 cells, 65% (global route)
   * - route trial 16 (placement 18), ``make signoff``
     - d6befa1 (flow of 69e9f5b)
     - global route, stopped (overflow 97 on M4 to M7)
     - -13.08 (placement)
     -
     -
     - 97 (global route)
     -
     - 65% (tree)
   * - route trial 17 (placement 18), ``make signoff``
     - d6befa1 (flow of eaa3970)
     - detailed route, not finished (291 violations after 14 of 24 rounds)
     - -169.50 (global route); -213.34 (extracted after 4 rounds, scratch)
     -
     - -22.33 (global route)
     - 0 (global route)
     - 291 (router, round 13)
     - 93,440 cells, 66% (global route)
   * - route trial 18 (placement 18), ``make signoff``
     - d6befa1 (flow of f2e50f6)
     - global route, stopped (EST-0104 in the repair after the balance)
     - -169.50 (global route, before that repair)
     -
     - -22.33 (global route, before that repair)
     - 0 (global route)
     -
     - 66% (global route)
   * - route trial 19 (placement 18), ``make signoff``
     - d6befa1 (flow of 0ca6723)
     - detailed route, ended with the session (2,998 violations after round 4 of 20)
     - -20.72 (global route)
     - -107.9 (global route)
     - -15.88 (global route)
     - 0 (global route)
     - 2,998 (router, round 4)
     - 94,163 cells, 66% (global route)
   * - route trial 20 (placement 18), ``make signoff``
     - d6befa1 (flow of 97f2fa2)
     - global route, stopped by hand after the tree
     -
     -
     -
     -
     -
     - 91,816 cells (tree)
   * - route trial 21 (placement 19), ``make signoff``
     - d6befa1 (flow of 3e0f37c)
     - global route, ended with the session
     - -27.92 (placement)
     - -764 (placement)
     - -10.86 (placement); -11.885 (tree, FF)
     - 0 (placement)
     -
     - 91,315 cells (tree)
   * - route trial 22 (placement 19), ``make signoff``
     - d6befa1 (flow of f680ac4)
     - ECO hold round's repair, stopped by hand (setup round at -149.15 ps on detours)
     - -27.92 (placement); +3.86 (global route); -47.36 (extracted, before the ECO); -149.15 (after the setup round)
     - -764 (placement); -1,857.6 (extracted, before the ECO)
     - -10.86 (placement); +3.16 (global route); -6.59 (extracted, FF)
     - 0 (placement; global route)
     - 0 (router, round 11); 399 (hold round's incremental route)
     - 93,192 cells, 65% (global route)
   * - route trial 23 (placement 19), ``make signoff``
     - d6befa1 (flow of f8092cc, stages to the detailed route from route trial 22)
     - ECO hold round, failed (412 violations, refused by the repair stage)
     - -0.11 (after the setup round, extracted)
     - -0.11 (after the setup round, extracted)
     - -6.66 (before the hold round, FF)
     - 0 (route trial 22's global route)
     - 0 (setup round's route, round 7); 412 (hold round's route)
     -
   * - route trial 24 (placement 19), ``make signoff``
     - d6befa1 (flow of 0bc995a)
     - slew patch (in progress at the last record)
     - -27.92 (placement); +3.86 (global route); -47.36 (extracted, before the ECO); -0.11 (after the setup round)
     - -764 (placement); -1,857.6 (extracted, before the ECO); -0.11 (after the setup round)
     - -10.86 (placement); +3.16 (global route); -6.59 (extracted, FF); -6.66 (before the hold round, FF); +2.55 (after the hold round's repair, FF)
     - 0 (placement; global route)
     - 0 (router, round 11); 0 (setup round's route, round 7); 412 (hold round's route); 0 (repair stage, round 1)
     - 93,192 cells, 65% (global route)

RTL freeze
----------

The RTL is frozen at commit f3454d0. Its scan netlist has 8,944.8 um2 of
standard cells, and the macros add 3,183.5 um2. Over 0.52, as a 1.5:1
rectangle on the row and site grid, that gives a die of 189.648 x 126.360 um
(23,963.9 um2) and a core of 187.488 x 124.200 um, which ``flow/outline.tcl``
holds from commit 86ffd9a on. The RTL changed from ``ebbffbe`` for two
decision faults (the feedback search start per leaf and the flowlet sets'
young halves), and the outline was kept. Its synthesis at ``d6befa1`` is
71,891 logic cells, 58.2% of the frozen core.

Records
-------

- `first_synthesis.rst`: size against the plan and the choice of ways
- `placement_1_2.rst`: the first placements and the RTL changes they called for
- `placement_3.rst`: the placement with local flowlet forwarding
- `placement_4.rst`: Sklansky adders and the flow's later placement settings
- `placement_5_7.rst`: register replicas, carry-save sums, the prefix search and
  placement repair, which meet the trial netlist's setup bar
- `route_trial_1.rst`: the clock tree and global route of placement 7, and the
  channel-register fault that its overflow showed
- `placement_8.rst`: the channel registers in their channels
- `route_trial_2.rst`: the clock tree and global route of placement 8, whose
  overflow is left in the leaf-table column
- `placement_9.rst`: the leaf-table read select packed into the channel
- `placement_10_11.rst`: the changed-bit array laid out as an array, north of
  the from-leaf pair and then at the west edge
- `route_trial_3.rst`: placement 11 through the tree, global and detailed
  route, GDS and the whole sign-off, with every miss and the own checks
- `placement_12_13.rst`: scan chains stitched again from the placement, and
  each changed bit's own gates beside it
- `route_trial_4.rst`: placement 13 through the tree, a global route that
  overflows by 141, a detailed route with 9 violations, fill, GDS and the
  whole sign-off; the scan-restitching fault that it found
- `placement_14.rst`: the changed-bit array's first-level read gates at their
  bits
- `placement_15.rst`: placement 14 with the restitching fault fixed, and its
  equivalence
- `placement_16.rst`: route trial 5 on placement 15 with the new M7 straps,
  stopped, and the age bits laid out as an array
- `route_trial_6.rst`: the committed flow from a clean build through a clean
  detailed route and the whole sign-off, with the worst paths, slew nets, the
  IR map and the own checks
- `route_trial_7.rst`: the first ``make signoff`` from a clean build folder,
  with the power-grid study behind the denser grid, the ECO's two rounds on
  one detailed route, the threshold-voltage ECO and the sign-off before and
  after it
- `route_trial_8.rst`: the closing run, with the trials on route trial 7's
  databases behind each fix, both threshold-voltage stages, the worst hold
  path, the port-register groups and the IR maps of both rails
- `route_trial_9.rst`: the closing run, with the hold patch stage developed
  on route trial 8's database, the constraints-before-wires fault that its
  first sign-off found, the port-register groups and the CI time
- `route_trial_10.rst`: the closing run of the new clock tree, stopped in the
  ECO's hold round, with the clock slew by place and the port-register spread
  at each stage
- Route trial 11: the closing run of ``8ceeb09``, whose sign-off failed on
  one port-register leaf that the ECO had overloaded, with the own checks and
  timing by stage
- `route_trial_12.rst`: the closing run of ``9d7264a``, ended by the session
  in the ECO's hold round, with the port-register groups on the extracted
  wires of an ECO that moves no register
- `route_trial_13.rst`: the closing run of ``fe0878a``, with the crash of the
  ECO's incremental hold route, the port-register patch's first routed round
  (24.3 ps at SS, sign-off's clock group passing on its database) and the
  hold patch's failed checks
- `route_trial_14.rst`: the closing run of ``e489041``, whose sign-off failed
  on the clock slew of one leaf that the port-register patch's route had
  taken round a detour, with the flavour-only patch tried on its database
- `route_trial_15.rst`: the first layout of the RTL with the feedback search
  start per leaf and the flowlet sets' young halves, whose detailed route was
  still 1 violation short when the session ended, with the density and
  setup by stage
- `route_trial_16.rst`: wider global-route margins on M2 and M3, whose
  global route overflowed, and three other margins routed by hand on its tree
- `route_trial_17.rst`: the closing run of ``eaa3970``, whose detailed route
  had not finished when the session ended
- `route_trial_18.rst`: route trials 18 and 19, the closing runs with both
  ECO rounds routed incrementally, after the crash of route trials 6 and 13
  was traced to the rounds' own extraction, with the global-route stage's
  repair after the balance and the router's faults of round 4 drawn
- `route_trial_20.rst`: route trial 20, stopped after its tree stage, with
  the density of the two bit arrays and the tree stage's hold buffers
- `route_trial_21.rst`: route trial 21, the arrays spread (placement 19),
  ended with the session in its global-route stage, with its density against
  route trial 20's
- `route_trial_22.rst`: route trial 22, the first detailed route of the
  current RTL to finish (clean after 11 rounds), with its setup round's
  detours and the change to the ECO rounds behind them
- `route_trial_23.rst`: route trial 23, route trial 22's routed database
  through the changed ECO rounds
- `route_trial_24.rst`: route trial 24, the closing run of ``0bc995a`` from
  an empty build folder
- `stage_timing.rst`: each timing stage's set-up against sign-off's on route
  trial 9's final database, with the constraints read before and after the
  wires
