# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![leaf_lb, route trial 9: twelve register-file macros in six pairs, cell rows, the reserved M7 bands and the M8/M9 supply straps](runs/route_trial_9_overview.png)

Release 1.1 (commit `0cd27fd`) gave **SIGNOFF PASS** and is **not signed
off**, because the own port-skew check failed on it (67.6 ps at SS against
30 ps). Route trial 9, `make signoff THREADS=12 SIGNOFF_ARGS=--record` from
an empty build folder (RTL `f3454d0`), gave SIGNOFF PASS with 28 checks
passed and none open, and the picture above is its layout. Its tree met
sign-off's clock check at the register and macro clock pins, but read up to
113.0 ps of clock slew at SS inside the tree.

**The RTL has changed since** to repair two decision faults, so release 1.1
does not hold the current design. The feedback search of each destination
leaf starts at a count of that leaf's own descriptors, so a changed
from-leaf entry is carried at least once in any 17 descriptors to its leaf,
and each flowlet set keeps two young-half flip-flops, with old entries
retired by a timestamp write, so a flowlet entry idle for 2^13 ticks or more
is never live (`GAP` has 13 bits). The interface, the reference model and
the bench follow (`test=feedback` and `test=flowlets` fail on the earlier
RTL and pass now), and the change is reviewed in the design review, rows L1
to L8. The outline stays as frozen. Synthesis went from 62,647 to 71,891
logic cells, 58.2% of the frozen core, and 65% after the clock tree.

**The current RTL has no signed-off layout and no hand-off views.** The last
finished layout is release 1.1's (`0cd27fd`, RTL `f3454d0`), which still has
both decision faults. Commit `3e0f37c` spreads both bit arrays (placement
19), and with it the current RTL routes: route trial 22 (`make signoff
THREADS=12 SIGNOFF_ARGS=--record` of `f680ac4` from an empty build folder)
ended its global route with no overflow at +3.86 ps of setup and +3.16 ps of
hold (worst of SS and FF, global-route wires), and its detailed route with
no violation after 11 of 20 rounds, in 48 minutes (route trial 19, on the
earlier array layout, stood at 2,998 violations after round 4). On the
extracted wires of that route, setup stood at -47.36 ps at SS and hold at
-6.59 ps at FF. Its ECO setup round then lost 102 ps on detours of its
incremental route, so it was stopped; commit `f8092cc` keeps cells swapped
in flavour alone locked and routes the ECO rounds without the layer margins
(review rows M1 to M5: the global router still clears the nets of those
cells, and the rounds now count them). Route trial 23 (`make signoff THREADS=12 SIGNOFF_ARGS=--record` of
`f8092cc`, from route trial 22's build folder, whose stamps kept every stage
up to the detailed route) brought the setup round to -0.11 ps at SS on its
extracted wires (406 nets routed again, clean after 8 rounds). Its hold
round put in 871 buffers and its incremental route stayed at 412
violations from round 8 to round 20 (route trial 22's, with the margins, at
399), which the repair stage then refused (over 400), so route trial 23
stopped there. The repair stage now takes any number of violations (review
row R4). The patches, sign-off and the views of the current RTL have no
result yet.

The ECO rounds now route only the nets that they changed. Their incremental
routes had crashed in route trials 6 and 13 because each round extracted
its wires in its own session, which rewrites every net's wire (review row
I9, run record of route trial 18); they now read the SPEF of the stage
before. The last violations of the detailed route go to a repair stage
(`flow/drc_repair.tcl`). Route trial 22's detailed route left none, so that
stage has run on this design only on the 399 violations that route trial
22's hold round left (the run was stopped in it, with 5,505 nets, 387 of
them clock nets, routed again in its first round); the setup round's
incremental route has run in route trials 22 and 23.

Route trial 14, the last closing run of the RTL before the repair
(`e489041`), passed 27 sign-off checks and failed the clock check on six
registers of one port-register leaf (65.66 ps of clock slew at TT against
60 ps), after its port-register patch routed that leaf round a detour. The
port-register patch now balances the leaves by threshold-voltage flavour,
which changes no wire, and routes only where whole delay buffers are still
needed. The figures below name their run, and the run records give the
runs. The table's layout figures are of the RTL before the repair.

| target | specification | release 1.1 (route trial 9, final database) | route trial 14 (`e489041`, final database) | status |
|---|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`, on the RTL); the final netlist passes every bench run in gate-level simulation | the same (sign-off's bench and gate-level checks pass) | met |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | RTL unchanged | met (6 cycles on the bench of `b62784f` too) |
| changed from-leaf entry carried to its leaf | requirement 1 (the far leaf's copy must follow) | could be passed over for ever | the same | met in the RTL from `ebbffbe`: at least once in any 17 descriptors to the leaf (interface; `test=feedback`) |
| flowlet entry idle past the gap | restarts (requirement 1) | came back live after multiples of 2^14 ticks | the same | met in the RTL from `ebbffbe` (`test=flowlets`); not yet laid out |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | +7.36 ps at SS, +137.3 ps at TT, +201.1 ps at FF (sign-off) | +1.53 ps at SS, +127.4 ps at TT, +192.1 ps at FF (sign-off) | met in 1.1 |
| hold | WNS >= 0 | +2.85 ps at FF, +13.5 ps at TT, +23.8 ps at SS in func, and the same at FF and TT in shift (sign-off) | +3.22 ps at FF, +8.68 ps at TT, +19.88 ps at SS, in func and in shift (sign-off) | met in 1.1 |
| routing | no overflow, no DRC | no global-route overflow, no router violation; sign-off's routing, DRC and LVS pass | the same | met in 1.1 |
| data slew | 0.32 ns | sign-off's electrical check passes | sign-off's electrical check passes | met in 1.1 |
| clock slew | 60 ps | register and macro clock pins 46.8 ps at TT (sign-off); inside the tree 103.2 ps at TT and 113.0 ps at SS (own report) | 65.66 ps at TT on the six registers of one leaf (sign-off fails); own check 69.5 ps at SS, 65.7 ps at TT, every other pin within the limit | open |
| port-register skew | within 30 ps | 67.6 ps at SS, 60.6 ps at FF (own check); sign-off's port skew 43.2 ps against its 44.4 ps | 41.0 ps at SS, 31.6 ps at FF (own check); sign-off 36.7 ps against 44.4 ps | open |
| SLVT share | at most 25% | 3.4% (own check) | 2.7% (own check) | met |
| clock-gated flip-flops | at least 80% | 94.6% (own check) | 94.6% (own check) | met |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | sign-off 1.95% (13.6 mV) at the workload's 124.9 mW; 17.05 mV on VDD and 16.90 mV on VSS at 1.25 times (own IR report) | sign-off 1.96% (13.7 mV) at 125.86 mW; 17.13 mV on VDD and 16.94 mV on VSS at 1.25 times (own IR report) | met |
| outline | 1.5:1 at 52%, at most 23,964 um2 | 189.648 x 126.360 um (23,963.9 um2), frozen at `f3454d0`; 59.9% after the ECO | same outline; 59.4% placed in the final database | met |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,647 logic cells, 85,659 cells in all | 62,647 logic cells, 85,745 in all | see the specification, section Size |

## Status

Closed: specification and interface, review tables, reference model, RTL at
full size, testbench (11 runs, all passing on `b62784f`), coverage (100% of
lines, 99.7% of branches on `710cffa`), mutants (96.7% of all and 100% of
control mutants caught on `b62784f`), constraints of both modes and the flow
from synthesis to GDS. The repair of the two decision faults is closed in
the RTL, the interface, the model and the bench, with its review; its layout
is open. Release 1.1 gave SIGNOFF PASS with `make signoff` from an empty
build folder, and its hand-off views and their checks passed, but it is not
signed off, because the own port-skew check failed on it. CI passes within
20 minutes (595 s for `c71781f` on a fresh clone with an empty HOME on a new
machine, beside route trial 22's global-route stage on 12 threads).

RTL freeze: the RTL was frozen at `f3454d0`, and changed from `ebbffbe`
for the two decision faults, with the outline kept. The outline that the
specification's utilization gives from its scan netlist (8,944.8 um2 of
standard cells and 3,183.5 um2 of macros over 0.52, as 1.5:1) is a die of
189.648 x 126.360 um (23,963.9 um2) with a core of 187.488 x 124.200 um, and
`flow/outline.tcl` holds it.

Open:

- A signed-off layout of the current RTL (see above). The ECO hold round's
  incremental route stalls at about 400 violations with or without the
  layer margins (route trials 22 and 23), spread over the block, and the
  cause is not known. The repair stage takes them: a copy without its old
  limit of 400, run by hand on route trial 23's 412 (run record), cleared
  them in one round, with 5,906 nets routed again, 418 of them clock nets,
  and left +2.55 ps of hold at FF and -4.56 ps of setup at SS. After the
  clock tree the current RTL stands at 65% utilization against the frozen
  RTL's 58%.
- Release 1.2. The flavour-only port-register patch, which takes out the
  cause of route trial 14's clock-slew miss, has not yet run in a closing
  run.
- The hold patch's route can still rewire a clock net next to its new
  buffers (review row H8). In route trial 14 it rewired none, but in the
  continuation on that run's database, with the flavour-balanced leaves,
  its 17 buffers rewired one age-bit leaf net at a register's clock pin
  next to a new buffer (`clknet_1_1__leaf_u_leaf_tables.age_row_bits[121].row_clk`,
  arrivals within 1.48 ps at SS), which its check fails on. Two sites of
  placement padding around the new buffers, tried once there, moved the
  fault to another age-bit leaf. Nothing yet keeps the router off the
  clock nets.
- The hold patch's electrical check did not report the clock pins over the
  SDC's clock-path slew limit in route trial 14; only the own clock-slew
  check and sign-off hold that limit. The cause is not known.
- Setup margin: +1.53 ps at SS in route trial 14's sign-off, against
  release 1.1's +7.36 ps. The worst path runs from `prs_ing_valid` to the
  enable of the ingress stage-0 clock gate, whose clock arrives 185 ps
  before the port registers' mean, from which the input budget counts.
- The port-register patch's whole-step round routes clock nets again and
  keeps the slew guard of review row E6, which has not yet run on a routed
  round.
- Both ECO rounds route only the nets that they changed, with a hold
  margin of 8 ps (review rows I8 and I9). This has not yet run on this
  design. A register's clock net that the router stops on (DRT-1231) is
  routed again, which no margin covers (row I3).
- Port-register spread and clock slew stay listed in `signoff/pending`
  until a final database meets them. The global-route stage still delays
  nearly every leaf to the latest one, which raises the port registers'
  insertion delay by a step (route trial 19: leaves at 483.2 to 520.3 ps at
  SS on global-route wires).
- Tree stage weaknesses from its review and run: the leaves are balanced at
  SS alone (review row T3). The tree stage's hold repair inserts about 4,100
  buffers, where route trial 9's stopped after 45 at -73 ps on scan-enable
  pins and left the work to the ECO's hold round (4,692 there).
- The slew patch keeps nets whose loads lack setup for a buffer (route
  trial 14: three nets from 329 to 345 ps), and leaves them to the
  threshold-voltage stage's flavour swaps (review row S9).
- Review row P5 is made in part: every fixed cell of the two bit arrays is
  checked against the macros and the core, but the age array's row lookup
  and the counts of fixed gates are not checked.
- One mutant survives: an inverted write clock on one leaf-table macro. The
  macro then writes half a cycle early with the same inputs, and no read of
  the array can tell, so no zero-delay simulation shows it at the ports. A
  bench check bound to the two register-file models, which fails when a
  macro's `wclk` or `rclk` rises away from a rising edge of `clk`, caught
  it (mutant check on a side branch: 30 of 30 and 20 of 20 caught, all 14
  bench runs passing), but sign-off's design check fails a bench that binds
  into the design (`bench/inside`), so that check is not in the bench and
  the survivor stays listed.

Sign-off counts each register-file macro at 8.2 mW, the kit Liberty's pin
energy (6.1 mW at 1.125 GHz) and the specification's 2.0 mW together, and
the grid is sized for that figure. The own clock-slew check holds every pin
of the clock network to the SDC's clock-path limit at SS, TT and FF and to
60 ps at TT, and fails when an SDC sets no limit. The four-state reset
simulation runs twice: on the RTL as Yosys reads it (Icarus cannot parse two
RTL files) and on the final netlist, with the kit's cells modelled from
their Liberty functions at check time.

## Release

Release 1.1 is commit `0cd27fd`, on which `make signoff` from an empty build
folder gave route trial 9's figures and **SIGNOFF PASS**; `signoff run
signoff/leaf_lb.toml --release` on its build folder passes as well (29
checks). The own port-skew check failed on it, so its `make signoff` ended
with an error after the views. Release 1.1 is rebuilt from a checkout of
`0cd27fd`; `main` builds the changed flow and the changed RTL, which have
not yet completed a closing run together. Release 1.0 (`68830f5`, route trial 8) was not signed off.

The chip team takes release 1.1's views, which `make views` builds into
`build/flow/views` (the integration notes describe them). On route trial 9
every view check passes: the LEF against the database (874 pins, sides,
layers, size, the 16 M7 bands free), each Liberty view against OpenSTA on
the final netlist and SPEF at SS, TT and FF (1,396 port times a corner,
largest difference 0.000 ps), and the six standalone SDCs in a fresh `sta`.
The grid report gives 124.9 mW a rail at the workload, 156.1 mW at 1.25
times, and a worst drop at 1.25 times of 17.05 mV on VDD and 16.90 mV on
VSS; the maps are `runs/route_trial_9_ir_vdd.png` and
`runs/route_trial_9_ir_vss.png`. Memory BIST over all twelve macros passes
in sign-off's gate-level simulation of the final netlist, and the scan shift
passes through all 16 chains. The register-file macros have a typical
timing view only, no layout and no power data of their own, so paths
through them and their power are estimates, and their cells are empty in
the GDS.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants beside the flow through placement (without timing weights, timing repair or the congestion estimate), the bump map against the committed one, the early sign-off of constraints and taps, and the floorplan check with its self-test (on a clean clone with an empty HOME, four threads: 11.5 minutes for `71a7009` beside the closing run of `fe0878a` in its placement stages on 12 threads, 13.5 minutes for `c7f35cc` beside route trial 10's first stages on 12 threads, 12.2 minutes for commit `ccf88f9` with the machine otherwise idle, 14.2 minutes for `84fb965` beside route trial 9's ECO hold round on 12 threads, and 17.9 minutes for `43c3dee` beside route trial 9's first stages on 12 threads and a detailed route on 8; 21.9 minutes for `04f096b`, before the congestion estimate left CI) |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the clock tree (root buffer at the `clk` pin, clock nets mended to 40 ps at SS and the port registers' leaves balanced, both on global routes), global route with repair, the same clock steps on its last route and repair again after them, detailed route with the repair of its last violations, the timing ECO (setup at SS, then hold at FF, one corner a session, each routing only the nets that it changed, with the whole-block route as fallback), the slew patch (nets that the ECO's route left over the 320 ps slew limit at SS split behind buffers, with only the new nets routed), the port-register patch (the leaves balanced again on the ECO's extracted wires by the flavour of each leaf's driver and of the buffer ahead of it, with no new wires, and by whole delay buffers with only their nets routed where more than 25 ps remain), the threshold-voltage stages for the last setup and slew misses (LVT to SLVT) and hold misses (LVT to RVT) without new wires, the hold patch (buffers ahead of the last hold endpoints under 3 ps at FF in either mode, with only their nets routed; its check fails on any hold miss in func or shift, a setup or electrical miss, or a clock net whose wire changed), fill and GDS |
| `make signoff` | every stage to GDS, the whole sign-off run, the own checks and the hand-off views with their checks, which run whatever sign-off's verdict (`SIGNOFF_ARGS=--record` records the figures); route trial 14 took 3 h 52 min on 12 threads from an empty folder to the sign-off verdict |
| `make views`, `make views-check` | the hand-off views from the final database into `build/flow/views` (GDS, LEF, Liberty late and early views and SPEF at SS, TT and FF, netlists, standalone SDCs, pin order, grid report) and their checks; `make views-check-selftest` shows each check failing on a bad input |
| `make overview` | the layout picture at the top of this page, from the final database (give it the run's `THREADS`, or the stamps ask for the early stages again) |
| `make own-checks` | the project's own checks; `make own-checks-selftest` shows each failing on a bad input, and runs `check-restitch`, the scan-restitching case |

Make redoes a stage when the content of its scripts, constraints or input
databases changes, or a variable that it reads (such as `THREADS`, `OUTLINE`
or `PLACE_QUICK`). New file dates alone rebuild nothing. A stage's database
is held while later stages are made by naming it with `-o` (for example
`make -o build/flow/cts.odb route`).

`build/` holds every result and is not committed.

## Documents

- the specification (`doc/specification.rst`), with floorplan, clocks and
  clock tree, power grid and budgets
- the interface (`doc/interface.rst`): ports, registers and every ordering
  rule
- the integration notes (`doc/integration.rst`) for the chip top
- the design review (`doc/design_review.rst`): review cases and their fixes
- the runs (`runs/runs.rst`): the table of runs and the run records
