# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![routed layout of route trial 3, M2 to M7](runs/route_trial_3.png)

![placement 13, the placement of route trial 4](runs/placement.png)

The block is **not signed off**. Its first full pass, route trial 3, took
placement 11 through the clock tree, global route, two rounds of detailed
routing, fill, GDS and the whole sign-off in both modes: SIGNOFF FAIL, with
every miss listed in `signoff/pending`. Route trial 4 took placement 13, whose
scan chains are stitched from the placement and whose changed bits have their
own gates beside them, through the tree and a global route that overflows by
141 (5,741 in trial 3); its detailed route was at 12 violations after
28 rounds, and still running, when these records were written. The bench figures come from
commit `f3454d0` (the frozen RTL); the sign-off figures from route trial 3
(RTL `f3454d0`, placement flow of `88d355e`, later stages and the sign-off
configuration of `2a0742f`); the placement and global-route figures of this
table from route trial 4 (flow of `35958a8`). `runs/runs.rst` gives the run
behind each figure.

| target | specification | measured | status |
|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`; sign-off of route trial 3) | met |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | met |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | -547 ps on the broken route of trial 3 (sign-off); trial 4: -7.2 ps at placement 13, -5.4 ps after its tree, +0.02 ps after repair on the global route, -267 ps at one path after its last incremental route | open |
| hold at FF | WNS >= 0 | -68 ps on trial 3 (sign-off, 439 endpoints) | open |
| routing | no overflow, no DRC | trial 4: global route overflows by 141; 12 router violations after 28 detailed-route rounds (33,658 after the first), route still running | open |
| port-register skew, clock slew | within 30 ps; 60 ps at TT | trial 3: 126 ps at SS (own check), 81 ps against sign-off's 44; 108 ps at TT on 27 pins | open |
| SLVT share | at most 25% | 0.7% on the routed database of trial 3 (own check); 1.3% after trial 4's global route | met so far |
| clock-gated flip-flops | at least 80% | 94.6% on the routed database of trial 3 (own check) | met so far |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | not measured: sign-off's power run stopped on trial 3, whose registers bore their ports' names (renamed from `a022923`) | open |
| outline | 1.5:1 at 52% | 189.648 x 126.360 um, frozen at `f3454d0`; 58.3% after routing trial 3, 59% after trial 4's global route | frozen |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,647 logic cells at synthesis, 82,154 cells after trial 4's global route | see `doc/specification.rst`, Size |

## Status

Closed: specification and interface, review table, reference model, RTL at
full size, testbench (all ten runs pass under `signoff run --only
lock,design,bench`), coverage (100% of lines, 99.7% of branches) and mutants
(both pass, and both run in CI), constraints of both modes, the flow through
placement, the project's own checks with their self-tests. On the routed
database of route trial 3 sign-off passes frozen, placement, macros, grid,
antenna, corners, crossings, equivalence, gate simulation and RTL, and the own
checks pass the floorplan, the scan shift through all 16 chains of the final
netlist, the four-state reset run, the SLVT and clock-gated shares.

RTL freeze: the RTL is frozen at `f3454d0`. The outline that the
specification's utilization gives from its scan netlist (8,944.8 um2 of
standard cells and 3,183.5 um2 of macros over 0.52, as 1.5:1) is a die of
189.648 x 126.360 um (23,963.9 um2) with a core of 187.488 x 124.200 um, and
`flow/outline.tcl` holds it.

Open (each in `signoff/pending` with its figure): routing, whose global
route still overflows by 141 in the changed-bit array and over the west
macros of the leaf-table pairs, and whose detailed route has not been brought
to zero violations (`runs/route_trial_4.rst`); with it DRC, LVS shorts,
electrical limits and setup, measured only on the broken route of trial 3;
hold at all corners; port-register skew and clock slew; parasitics, power and
the IR drop. Changes since route trial 3 that no sign-off run has judged yet:
the registers that drive output ports are renamed (the cause of the
parasitics, power and IR stops), the 169 unread inputs and 2 constant
response bits are listed as allowed, tree leaves are held within 20 um for
clock slew, and the timing ECO (`flow/eco.tcl`) moves port registers to
leaves clocked near the mean. The timing ECO stage has run only up to its
detailed route, on trial 3's database. The four-state reset simulation runs
on the design as Yosys reads it, because Icarus cannot parse two RTL files.
Two mutants survive: an inverted write clock on one leaf-table macro, which
no output shows because the design forwards every bit written on a read edge,
and bit 18 of a path counter, which no short run reaches. The Makefile
rebuilds a stage when an input's date is newer, not its content.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants, the flow through placement (without timing weights or timing repair), the early sign-off of constraints and taps, and the floorplan check with its self-test (26 minutes on four threads for commit `1bc33ba` on a clean clone with an empty HOME, beside a detailed route on 14 threads, against an aim of 20) |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the clock tree, global route with repair, detailed route, the timing ECO (setup at SS, then hold at FF, one corner a session), fill, views and GDS |
| `make signoff` | every stage to GDS, the whole sign-off run and the own checks (not yet run end to end: route trial 3 ran its stages one by one, and the detailed route stops on its violations unless `ALLOW_DRC=1`) |
| `make own-checks` | the project's own checks; `make own-checks-selftest` shows each failing on a bad input |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocks, power
  grid and budgets
- `doc/interface.rst`: ports, registers and every ordering rule
- `doc/integration.rst`: integration notes for the chip top
- `doc/design_review.rst`: review cases and their fixes
- `runs/runs.rst`: the table of runs and the run records
