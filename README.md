# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![routed layout of route trial 6 after its setup ECO, M2 to M7](runs/route_trial_6_eco.png)

![static drop on VDD in route trial 6, worst 23.3 mV at the leaf-table macros](runs/route_trial_6_ir_vdd.png)

The block is **not signed off**. Route trial 6 ran the committed flow from a
clean build folder (RTL `f3454d0`, flow of `c92ea6e`, 14 threads): the
global route has no overflow and the detailed route ended with no
violation. The setup round of the timing ECO (`flow/eco.tcl` of `16a457b`)
then split 18 slow nets, repaired setup and routed the whole block again,
clean. Fill, GDS and the whole sign-off in both modes ran on that database:
SIGNOFF FAIL, where the one failed check (clocks) only asks to remove its
pending row, and setup, hold, slew and IR drop are open, each in
`signoff/pending` with its figure. The bench figures come from commit
`f3454d0` (the frozen RTL) and the sign-off and own-check figures from
route trial 6 after its setup ECO (sign-off configuration of `16a457b`);
`runs/runs.rst` gives the run behind each figure.

| target | specification | measured | status |
|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`, on the RTL); the final netlist passes every bench run in gate-level simulation | met |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | met |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | -32.1 ps at SS after the setup ECO (sign-off, 98 endpoints in feedback selection and the age-bit read; -75.8 ps before it); met at TT and FF | open |
| hold at FF | WNS >= 0 | -11.9 ps at FF after the setup ECO (sign-off, 40 input-port paths into the ingress registers); the ECO's hold round has not run | open |
| routing | no overflow, no DRC | no global-route overflow, no router violation, sign-off's routing, DRC and LVS pass | met |
| port-register skew, clock slew | within 30 ps; 60 ps at TT | sign-off's clocks check passes; own check 51.5 ps spread at SS and 29.8 ps at FF against 30 | open (own check at SS) |
| data slew | 0.32 ns | 6 pins over at SS (worst 0.40 ns) and 14 at FF after the setup ECO (375 at SS before it) | open |
| SLVT share | at most 25% | 1.6% on the final database (own check) | met |
| clock-gated flip-flops | at least 80% | 94.6% on the final database (own check) | met |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | 29.1 mV on VDD at 1.25 times the workload's 124.3 mW (own check); sign-off 3.33% against 2.4% at the workload's power; worst at the leaf-table macros, 19.4 mV on standard cells | open |
| outline | 1.5:1 at 52% | 189.648 x 126.360 um, frozen at `f3454d0`; 57.6% after the ECO | frozen |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,944 logic cells and 80,593 cells in all on the final database | see `doc/specification.rst`, Size |

## Status

Closed: specification and interface, review tables, reference model, RTL at
full size, testbench (all runs pass under `signoff run --only
lock,design,bench`), coverage (100% of lines, 99.7% of branches) and mutants
(both pass, and both run in CI), constraints of both modes, the flow from
synthesis to a clean detailed route, the ECO's setup round, fill and GDS,
the project's own checks with their self-tests. On route trial 6 after its
setup ECO sign-off passes placement, size, grid, design, structure,
crossings, equivalence, RTL, bench, gate-level simulation, macros, coverage,
mutants, routing, DRC, LVS, power, parasitics, corners, clocks, constrained,
exceptions and SDC, and the own checks pass the floorplan (placed and
final), the scan shift through all 16 chains of the final netlist, the
four-state reset run, the SLVT and clock-gated shares and port skew at FF.

RTL freeze: the RTL is frozen at `f3454d0`. The outline that the
specification's utilization gives from its scan netlist (8,944.8 um2 of
standard cells and 3,183.5 um2 of macros over 0.52, as 1.5:1) is a die of
189.648 x 126.360 um (23,963.9 um2) with a core of 187.488 x 124.200 um, and
`flow/outline.tcl` holds it.

Open (each in `signoff/pending` with its figure): setup at SS after the
ECO's setup round, and hold on input-port paths at FF and TT, whose round
(`ECO=hold`) has not run on this database; data slew on 6 pins at SS and 14
at FF; port-register skew at SS (own check 51.5 ps against 30 ps); IR drop,
worst at the points that feed the leaf-table macros and above the limit on
standard cells in the pair channels too. The clock-slew own check is not
applicable, because the SDCs set no clock-path slew limit. The four-state
reset simulation runs on the design as Yosys reads it, because Icarus cannot
parse two RTL files. Two mutants survive: an inverted write clock on one
leaf-table macro, which no output shows because the design forwards every
bit written on a read edge, and bit 18 of a path counter, which no short run
reaches. `make signoff` has not run end to end: route trial 6 ran `make grt`
and `make route` from a clean build folder, and the ECO's setup round, fill,
GDS, sign-off and the own checks by their recipes. Review row P5 (no macro
check in the age array's row lookup) is open.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the flow through placement (without timing weights or timing repair), the early sign-off of constraints and taps, and the floorplan check with its self-test (19.5 minutes on four threads for commit `22975c4` on a clean clone with an empty HOME, beside a sign-off timing run, and 15.5 minutes for `c92ea6e` beside synthesis and placement on 14 threads, against an aim of 20) |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the clock tree, global route with repair, detailed route, the timing ECO (setup at SS, then hold at FF, one corner a session, each routing the whole block again), fill, views and GDS |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks (not yet run end to end: route trial 6 ran the stages through the detailed route with make, and the ECO's setup round, fill, GDS and sign-off by their recipes) |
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
