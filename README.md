# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![leaf_lb, release 1.1 (route trial 9, RTL f3454d0): twelve register-file macros in six pairs, cell rows, the reserved M7 bands and the M8/M9 supply straps](runs/route_trial_9_overview.png)

## Where the design stands

**The current RTL has no finished layout, no sign-off and no hand-off
views.** The last finished layout is release 1.1's (`0cd27fd`, RTL
`f3454d0`), which still has both decision faults below. The closing run of
the current RTL, route trial 24 (`make signoff THREADS=12
SIGNOFF_ARGS=--record` of `0bc995a` from an empty build folder), had not
finished when this commit was made: it had begun the slew patch, after the
ECO rounds and the repair stage. The setup round ended at -0.11 ps at SS on its extracted
wires; the hold round put in 871 buffers at FF and its incremental route
stopped at 412 violations, whose repair took the wires off 5,906 nets, 418
of them clock nets, clean after 9 rounds, with +2.55 ps of hold at FF.
No patch, sign-off or view of the current RTL exists
yet. This machine routes at about half route trial 22's speed
(detailed route 89 minutes against 48), so the run takes more than one
session here; it goes on from its build folder, whose stamps hold every
finished stage. Every stage up to the detailed route repeated route trial 22 to the last
digit: global route with no overflow at +3.86 ps of setup and +3.16 ps of
hold (worst of SS and FF, global-route wires), and a detailed route with no
violation after round 11 of 20, at -47.36 ps of setup at SS and -6.59 ps of
hold at FF on its extracted wires. The run records give each stage.

The RTL on `main` (RTL files unchanged since `d6befa1`) repairs two decision
faults of requirement 1 that the RTL of release 1.1 (`f3454d0`) still has.
The feedback search of each destination leaf starts at a count of that
leaf's own descriptors, so a changed from-leaf entry is carried at least
once in any 17 descriptors to its leaf, and each flowlet set keeps two
young-half flip-flops, with old entries retired by a timestamp write, so a
flowlet entry idle for 2^13 ticks or more is never live (`GAP` has 13 bits).
The interface, the reference model and the bench follow; `test=feedback`
and `test=flowlets` fail on the earlier RTL and pass on this one. The design
review gives the change in rows L1 to L8. The outline stays as frozen at
`f3454d0`; synthesis of the current RTL gives 71,891 logic cells, 58.2% of
the frozen core (route trial 24).

| target | specification | release 1.1 (route trial 9, RTL `f3454d0`, final database) | current RTL (`d6befa1`) | status |
|---|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`); the final netlist passes every bench run in gate-level simulation | 100% and 100% (sign-off's bench of `0bc995a`, `test=workload`); no final netlist yet | met in the RTL |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | 6 cycles (sign-off's bench of `0bc995a`) | met in the RTL |
| changed from-leaf entry carried to its leaf | requirement 1 (the far leaf's copy must follow) | can be passed over for ever | at least once in any 17 descriptors to the leaf (interface; `test=feedback`) | met in the RTL, not laid out |
| flowlet entry idle past the gap | restarts (requirement 1) | comes back live after multiples of 2^14 ticks | never live after 2^13 ticks or more idle (`test=flowlets`) | met in the RTL, not laid out |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | +7.36 ps at SS, +137.3 ps at TT, +201.1 ps at FF (sign-off) | -47.36 ps at SS on the detailed route's extracted wires before the ECO, -0.11 ps after its setup round (route trial 24) | open |
| hold | WNS >= 0 | +2.85 ps at FF in func and shift (sign-off) | -6.59 ps at FF on the detailed route's extracted wires before the ECO, +2.55 ps after the hold round and its repair (route trial 24) | open |
| routing | no overflow, no DRC | no overflow, no router violation; sign-off's routing, DRC and LVS pass | no global-route overflow and no router violation after the detailed route (route trial 24) | open |
| data slew | 0.32 ns | sign-off's electrical check passes | no final database | open |
| clock slew | 60 ps | register and macro clock pins 46.8 ps at TT (sign-off); inside the tree 113.0 ps at SS (own report) | no final database | open |
| port-register skew | within 30 ps | 67.6 ps at SS, 60.6 ps at FF (own check fails); sign-off's port skew 43.2 ps against 44.4 ps | leaves at 438.4 to 459.6 ps at SS on global-route wires (route trial 24); no final database | open |
| SLVT share | at most 25% | 3.4% (own check) | 3.2% after the global-route stage (route trial 24) | met in 1.1 |
| clock-gated flip-flops | at least 80% | 94.6% (own check) | no final database | met in 1.1 |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | sign-off 1.95% (13.6 mV) at 124.9 mW; 17.05 mV on VDD and 16.90 mV on VSS at 1.25 times (own IR report) | no final database | met in 1.1 |
| outline | 1.5:1 at 52%, at most 23,964 um2 | 189.648 x 126.360 um (23,963.9 um2); 59.9% after the ECO | same outline; 65% of the core after the global-route stage | met |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,647 logic cells, 85,659 cells in all | 72,332 logic cells, 93,192 in all after the global-route stage | see the specification, section Size |

## Closed

Specification and interface, review tables, reference model, RTL at full
size, testbench, coverage and mutants: sign-off's lock, design, bench,
coverage and mutant checks of `0bc995a` (`signoff run --only
lock,design,bench,coverage,mutants`) pass, with every bench item passing (14 of 14),
100% of lines and 99.7% of branches covered, and 96.7% of all mutants and
100% of control mutants caught. Constraints of both modes. The flow from
synthesis to the hand-off views, which finished on release 1.1; on the
current RTL it has not yet finished (see above). The outline is frozen: the specification's utilization of its scan
netlist (8,944.8 um2 of standard cells and 3,183.5 um2 of macros over 0.52,
as 1.5:1) gives a die of 189.648 x 126.360 um (23,963.9 um2) with a core of
187.488 x 124.200 um, held in `flow/outline.tcl`. CI (`make ci`) passed on `65adb28`
in 15 min 29 s on a fresh clone with an empty HOME, beside a layout run on
12 threads.

## Open

- **A signed-off layout of the current RTL** (see above). On this machine
  a closing run from an empty build folder needs more than one session.
- Port-register spread and clock slew stay listed in `signoff/pending`
  until a final database of the current RTL meets them: release 1.1's own
  port-skew check read 67.6 ps at SS against 30 ps, and route trial 14
  (`e489041`, the RTL before the repair) failed sign-off's clock check on
  one port-register leaf (65.66 ps at TT against 60 ps).
- The ECO hold round's incremental route stops at about 400 violations
  beside its new buffers, with or without the layer margins (route trials
  22 to 24). In route trial 24, 151 of the 412 name a neighbour's net whose
  wire the route never took up, which points to the incremental route
  keeping the wires of nets that the round did not change; that is not yet
  tested. The repair stage takes the violations, at the cost of routing
  5,906 nets again, 418 of them clock nets, whose effect on the clock
  checks no finished run has yet shown.
- The repair stage ends, where a patch's own route would try again, when
  its detailed route stops on a pin without an access point (DRT-1231;
  review row F5).
- The hold patch's route can rewire a clock net next to its new buffers,
  which its check then fails on (review row H8); nothing keeps the router
  off the clock nets. Its electrical check did not report clock pins over
  the SDC's clock-path slew limit in route trial 14; only the own
  clock-slew check and sign-off hold that limit, and the cause is not known.
- The ECO rounds swap cells in flavour inside their open incremental route,
  and the global router clears those cells' nets (review row M1, made in
  part); what the layer margins and those swaps each cost alone is not
  measured (row M2).
- The port-register patch's whole-step round routes clock nets again, and
  its slew guard (review row E6) has not run on a routed round.
- The tree stage balances the leaves at SS alone (review row T3) and its
  hold repair puts in 7,127 buffers on the current RTL (route trial 22).
  The global-route stage delays nearly every leaf to the latest one, which
  raises the port registers' insertion delay by a step. After the clock
  tree the current RTL stands at 65% utilization against the frozen RTL's
  58%.
- The slew patch keeps whole the nets whose loads lack setup for a buffer
  and leaves them to the threshold-voltage stage's flavour swaps (review
  row S9).
- Review row P5 is made in part: every fixed cell of the two bit arrays is
  checked against the macros and the core, but the age array's row lookup
  and the counts of fixed gates are not checked.
- One mutant survives: an inverted write clock on one leaf-table macro. The
  macro then writes half a cycle early with the same inputs, and no read of
  the array can tell, so no zero-delay simulation shows it at the ports. A
  bench check bound to the two register-file models, which fails when a
  macro's `wclk` or `rclk` rises away from a rising edge of `clk`, caught
  it on a side branch, but sign-off's design check fails a bench that binds
  into the design, so that check is not in the bench and the survivor stays
  listed.

## Release

Release 1.1 is commit `0cd27fd` (RTL `f3454d0`), on which `make signoff`
from an empty build folder (route trial 9) gave **SIGNOFF PASS**, and
`signoff run signoff/leaf_lb.toml --release` on its build folder passed as
well (29 checks). It is **not signed off**: the own port-skew check failed
on it (67.6 ps at SS against 30 ps), so its `make signoff` ended with an
error after the views, and its RTL has both decision faults. It is rebuilt
from a checkout of `0cd27fd`; `main` builds the current RTL and flow. Its
views, which `make views` builds into `build/flow/views` (the integration
notes describe them), passed every view check on route trial 9: the LEF
against the database (874 pins, sides, layers, size, the 16 M7 bands free),
each Liberty view against OpenSTA on the final netlist and SPEF at SS, TT
and FF (1,396 port times a corner, largest difference 0.000 ps), and the six
standalone SDCs in a fresh `sta`. The register-file macros have a typical
timing view only, no layout and no power data of their own, so paths
through them and their power are estimates, and their cells are empty in
the GDS. Sign-off counts each macro at 8.2 mW (the kit Liberty's pin energy,
6.1 mW at 1.125 GHz, and the specification's 2.0 mW together), and the grid
is sized for that figure. Release 1.0 (`68830f5`, route trial 8) was not
signed off.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants beside the flow through placement (without timing weights, timing repair or the congestion estimate), the bump map against the committed one, the early sign-off of constraints and taps, and the floorplan check with its self-test |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route` | the clock tree (root buffer at the `clk` pin, clock nets mended to 40 ps at SS and the port registers' leaves balanced, both on global routes); global route with repair, the same clock steps on its last route and repair again after them; detailed route, whose last violations go to the repair stage |
| `make eco` | the timing ECO: a setup round at SS and a hold round at FF, one corner a session, each routing only the nets that it changed (the whole-block route as fallback); the slew patch (nets over the 320 ps slew limit at SS split behind buffers, only the new nets routed); the port-register patch (the leaves balanced again on extracted wires by the flavour of each leaf's driver and of the buffer ahead of it, and by whole delay buffers with only their nets routed where more than 25 ps remain); the threshold-voltage stages for the last setup and slew misses (LVT to SLVT) and hold misses (LVT to RVT), which route nothing; the hold patch (buffers ahead of the last hold endpoints under 3 ps at FF in either mode, only their nets routed; its check fails on any hold miss in func or shift, a setup or electrical miss, or a clock net whose wire changed) |
| `make finish` | fill, the final database and the GDS |
| `make signoff` | every stage to GDS, the whole sign-off run, the own checks and the hand-off views with their checks, which run whatever sign-off's verdict (`SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`) |
| `make views`, `make views-check` | the hand-off views from the final database into `build/flow/views` (GDS, LEF, Liberty late and early views and SPEF at SS, TT and FF, netlists, standalone SDCs, pin order, grid report) and their checks; `make views-check-selftest` shows each check failing on a bad input |
| `make overview` | the layout picture at the top of this page, from the final database (give it the run's `THREADS`, or the stamps ask for the early stages again) |
| `make own-checks` | the project's own checks; `make own-checks-selftest` shows each failing on a bad input, and runs `check-restitch`, the scan-restitching case |

The repair stage (`flow/drc_repair.tcl`) takes the violations that a
detailed route leaves, of any number: it takes the wires off every net
with a pin within a halo of each violation and routes them again, in up to
four rounds with halos of 0.5, 1, 2 and 4 um, the cells at each violation
padded and legalized from the third round on. It stops before its first round when that round
would route more than a fifth of the routed nets again. It serves the
detailed route, the ECO rounds, the slew patch and the hold patch; for the
hold patch it keeps every clock net of the patch's own record and stops on a
violation that names one.

Make redoes a stage when the content of its scripts, constraints or input
databases changes, or a variable that it reads (such as `THREADS`, `OUTLINE`
or `PLACE_QUICK`). New file dates alone rebuild nothing. A stage's database
is held while later stages are made by naming it with `-o` (for example
`make -o build/flow/cts.odb route`). `build/` holds every result and is not
committed.

Scripts outside the flow, run by hand to draw the run records' pictures:
`scripts/gds_image.py`, `scripts/ir_map.py`, `scripts/violation_image.py`,
`scripts/views/integration_figures.py` and `scripts/views/port_timing.tcl`.
Every ECO and patch script in `flow/` runs in `make signoff`.

## Documents

- the specification (`doc/specification.rst`), with floorplan, clocks and
  clock tree, power grid and budgets
- the interface (`doc/interface.rst`): ports, registers and every ordering
  rule
- the integration notes (`doc/integration.rst`) for the chip top
- the design review (`doc/design_review.rst`): review cases and their fixes
- the runs (`runs/runs.rst`): the table of runs and the run records
