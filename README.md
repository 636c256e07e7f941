# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![routed layout of route trial 4, M2 to M7](runs/route_trial_4.png)

![placement 14: the changed-bit array at the west edge, with its first-level read gates among its bits](runs/placement.png)

The block is **not signed off**. Route trial 4 took placement 13 through the
clock tree, a global route that overflows by 141, a detailed route that
ended with 9 violations, fill, GDS and the whole sign-off in both modes,
without a timing ECO: SIGNOFF FAIL, with every miss listed in
`signoff/pending`. That run found a fault in the flow: restitching the scan
chains after global placement moved the functional loads of shared buffers
at the chains' tails to other flops, so every database of route trial 4 is
not equivalent to its synthesised netlist (145 registers). It is fixed in
`70a7ebf`: placement 15, with the fix, passes equivalence at placement, and
its global route overflows by 49; no detail-routed database has the fix yet. Placement 14 (`b7df319`) fixes
the changed-bit array's read gates at their bits and brings the global
route's overflow to 76. The bench figures come from commit `f3454d0` (the
frozen RTL); the sign-off figures from route trial 4 (RTL `f3454d0`, flow of
`476f4de`, sign-off configuration of `b7df319`); `runs/runs.rst` gives the
run behind each figure.

| target | specification | measured | status |
|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`, on the RTL); the final netlist of route trial 4 fails the workload (restitching fault) | met on the RTL |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | met |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | -356 ps at SS on route trial 4 without timing ECO (sign-off, 672 endpoints; one age-bit read net with a 0.80 ns slew); met at TT and FF. The ECO's setup round reached +0.05 ps on its estimate before its detailed route was stopped | open |
| hold at FF | WNS >= 0 | -25.4 ps at FF on route trial 4 without ECO (sign-off, 58 age-bit scan-shift endpoints) | open |
| routing | no overflow, no DRC | route trial 4: global route overflows by 141 (placement 14: 76, placement 15: 49); 9 router violations after 30 rounds, 3 LVS shorts, 28 M7.W.2 markers on the 0.8 um M7 power straps (0.544 um from `1324bfc`) | open |
| port-register skew, clock slew | within 30 ps; 60 ps at TT | route trial 4: 81.5 ps spread at SS (own check), 47.9 ps from the mean against sign-off's 44.4 (1 of 599); 242 ps at TT on 50 age-bit clock pins | open |
| SLVT share | at most 25% | 1.3% on the routed database of route trial 4 (own check) | met so far |
| clock-gated flip-flops | at least 80% | 94.6% on the routed database of route trial 4 (own check) | met so far |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | not measured: sign-off's power run stops when the workload fails on route trial 4's final netlist (the restitching fault) | open |
| outline | 1.5:1 at 52% | 189.648 x 126.360 um, frozen at `f3454d0`; 59% after routing trial 4 | frozen |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,647 logic cells at synthesis, 82,154 cells after trial 4's detailed route | see `doc/specification.rst`, Size |

## Status

Closed: specification and interface, review table, reference model, RTL at
full size, testbench (all ten runs pass under `signoff run --only
lock,design,bench`), coverage (100% of lines, 99.7% of branches) and mutants
(both pass, and both run in CI), constraints of both modes, the flow through
placement, the project's own checks with their self-tests. On the routed
database of route trial 4 sign-off passes placement, size, grid, design,
crossings, corners, bench, macros, coverage, mutants, constrained,
exceptions, sdc, structure and parasitics, and the own checks pass the
floorplan, the scan shift through all 16 chains of the final netlist, the
four-state reset run, the SLVT and clock-gated shares.

RTL freeze: the RTL is frozen at `f3454d0`. The outline that the
specification's utilization gives from its scan netlist (8,944.8 um2 of
standard cells and 3,183.5 um2 of macros over 0.52, as 1.5:1) is a die of
189.648 x 126.360 um (23,963.9 um2) with a core of 187.488 x 124.200 um, and
`flow/outline.tcl` holds it.

Open (each in `signoff/pending` with its figure): routing (global-route
overflow 141 on placement 13, 76 on placement 14 and 49 on placement 15, 9 detailed-route
violations, 3 shorts, 28 M7 width markers); equivalence, RTL, gate-level
simulation, power and IR, all stopped by the scan-restitching fault (fixed in
`70a7ebf`, `make check-restitch`); setup and slew on one age-bit read net and
hold, without the timing ECO (`flow/eco.tcl`), whose setup round has run to
its detailed route and whose hold round has not run; port-register skew and
the age bits' clock slew. The leaf tables' 2,048 age bits are spread by
global placement from the south-west corner to x = 128 um; they carry the
worst setup path, the clock-slew misses and part of the remaining overflow.
The four-state reset simulation runs on the design as Yosys reads it,
because Icarus cannot parse two RTL files. Two mutants survive: an inverted
write clock on one leaf-table macro, which no output shows because the design
forwards every bit written on a read edge, and bit 18 of a path counter,
which no short run reaches. `make signoff` has not run end to end.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the flow through placement (without timing weights or timing repair), the early sign-off of constraints and taps, and the floorplan check with its self-test (23.8 minutes on four threads for commit `1324bfc` on a clean clone with an empty HOME, beside a placement on 8 threads, against an aim of 20) |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the clock tree, global route with repair, detailed route, the timing ECO (setup at SS, then hold at FF, one corner a session), fill, views and GDS |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks (not yet run end to end: route trial 3 ran its stages one by one, and the detailed route stops on its violations unless `ALLOW_DRC=1`) |
| `make own-checks` | the project's own checks; `make own-checks-selftest` shows each failing on a bad input, and runs `check-restitch`, the scan-restitching case |

Make redoes a stage when the content of its scripts, constraints or input
databases changes, or a variable that it reads (such as `THREADS`, `OUTLINE`
or `PLACE_QUICK`). New file dates alone rebuild nothing. A stage's database
is held while later stages are made by naming it with `-o` (for example
`make -o build/flow/cts.odb route`).

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocks, power
  grid and budgets
- `doc/interface.rst`: ports, registers and every ordering rule
- `doc/integration.rst`: integration notes for the chip top
- `doc/design_review.rst`: review cases and their fixes
- `runs/runs.rst`: the table of runs and the run records
