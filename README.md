# BRAEMAR-LB leaf load balancer

`leaf_lb` is the congestion-aware load balancer of one 1.6 Tb/s packet
pipeline of a 12.8 Tb/s leaf switch. Every cycle it takes one ingress
descriptor, keeps a live flowlet on its path or starts a new flowlet on the
eligible uplink with the least max(local, remote) congestion, and takes one
egress descriptor whose spine-folded metric and piggybacked feedback update
its leaf tables. It is a flat ASAP7 block at 1.125 GHz with twelve 1R1W
register-file macros, placed eight times by the chip top.

![leaf_lb, route trial 9: twelve register-file macros in six pairs, cell rows, the reserved M7 bands and the M8/M9 supply straps](runs/route_trial_9_overview.png)

The block is **signed off**: route trial 9, `make signoff THREADS=12
SIGNOFF_ARGS=--record` from an empty build folder (RTL `f3454d0`, flow of
`0cd27fd`), gives **SIGNOFF PASS** with 28 checks passed and none open.
Make was started on `fd210e2`; the hold patch script changed three times
before make reached it, and the checkout followed, so every stage read the
content of `0cd27fd` (the Makefile is the same in all four commits). One
own check fails: the port registers' clock spread, 67.6 ps at SS against the
specification's 30 ps (`signoff/pending`), while sign-off's own port-skew
check passes at 43.2 ps. The bench figures come from commit `3989ce3`'s
bench (RTL `f3454d0`) and sign-off's bench run on route trial 9, and every
other figure from route trial 9; `runs/runs.rst` and
`runs/route_trial_9.rst` give the runs.

| target | specification | measured (route trial 9) | status |
|---|---|---|---|
| ingress and egress rate, sustained workload | 100% | 100% and 100% (bench, `test=workload`, on the RTL); the final netlist passes every bench run in gate-level simulation | met |
| latency, descriptor in to decision out | at most 8 cycles | 6 cycles (bench) | met |
| core clock setup at SS, 0.63 V, 100 C | 888.9 ps, WNS >= 0 | +7.36 ps at SS, +137.3 ps at TT, +201.1 ps at FF (sign-off) | met |
| hold | WNS >= 0 | +2.85 ps at FF, +13.5 ps at TT, +23.8 ps at SS in func, and the same at FF and TT in shift (sign-off) | met |
| routing | no overflow, no DRC | no global-route overflow, no router violation; sign-off's routing, DRC and LVS pass | met |
| data slew | 0.32 ns | sign-off's electrical check passes; no register output over 304 ps, worst 235 ps (threshold-voltage stage report) | met |
| clock slew | 60 ps at TT | sign-off's clocks check passes; worst register or macro clock pin 46.8 ps at TT | met |
| port-register skew | within 30 ps | sign-off's port skew passes (43.2 ps against its 44.4 ps); own check 67.6 ps spread at SS and 60.6 ps at FF | open |
| SLVT share | at most 25% | 3.4% (own check) | met |
| clock-gated flip-flops | at least 80% | 94.6% (own check) | met |
| static IR drop at 1.25 x peak power | 3% (19 mV) per rail | sign-off 1.95% (13.6 mV) at the workload's 124.9 mW; 17.05 mV on VDD and 16.90 mV on VSS at 1.25 times (own IR report) | met |
| outline | 1.5:1 at 52%, at most 23,964 um2 | 189.648 x 126.360 um (23,963.9 um2), frozen at `f3454d0`; 59.9% after the ECO | met |
| cells | about 48,000 (ceiling 96,000); revised estimate 54,000 | 62,647 logic cells, 85,659 cells in all on the final database | see `doc/specification.rst`, Size |

## Status

Closed: specification and interface, review tables, reference model, RTL at
full size, testbench (14 runs, all passing), coverage (100% of lines, 99.7%
of branches), mutants (96.7% of all and 100% of control mutants caught),
constraints of both modes, the flow from synthesis through the timing ECO,
the two threshold-voltage stages and the hold patch to fill and GDS, `make
signoff` from an empty build folder, setup and hold at every corner in both
modes, data and clock slew, the power grid against the IR limit and goal,
the outline goal, the hand-off views with their checks, and the project's
own checks with their self-tests. On route trial 9 sign-off passes lock,
size, placement, structure, grid, design, crossings, equivalence, bench,
coverage, LVS, parasitics, electrical, slack, corners, macros, DRC, power,
mutants, routing, RTL, IR, gate-level simulation, exceptions, clocks,
constrained, SDC and goals. The own checks pass the floorplan (placed and
final), the scan shift through all 16 chains of the final netlist, the
four-state reset run on the RTL and on the final netlist, the SLVT and
clock-gated shares and the IR report. CI passes within 20 minutes.

RTL freeze: the RTL is frozen at `f3454d0`. The outline that the
specification's utilization gives from its scan netlist (8,944.8 um2 of
standard cells and 3,183.5 um2 of macros over 0.52, as 1.5:1) is a die of
189.648 x 126.360 um (23,963.9 um2) with a core of 187.488 x 124.200 um, and
`flow/outline.tcl` holds it.

Open:

- Port-register spread (own check), 67.6 ps at SS and 60.6 ps at FF against
  30 ps. The ungated register tree alone spreads over 67.6 ps: one late leaf
  with two registers (`stage0_valid`, 466.0 ps; its leaf buffer's input
  reads 103.2 ps of slew at TT, the worst of the tree) and one early one
  (`decided_valid`, 398.4 ps) set the ends, and the gated groups lie within
  them (`u_ingress.u_stage0_gate` 442.6 to 454.4 ps, `u_ingress.u_output_gate`
  403.7 to 416.7 ps). The tree stage delays gated groups to meet the
  ungated one, but judges them on placement wire estimates; four attempts
  at the tree stage are in route trial 8's record, and route trial 7 gave
  52.9 ps without the step. The tree stage needs to build the port
  registers' leaves to one arrival on extracted wires.
- The level-2 nets of the ungated register tree read up to 103.2 ps of slew
  at TT at the leaf buffers' inputs, and the clock port's net 76.4 ps at the
  root buffer (own clock-slew report by level, route trial 9). Sign-off's clocks check reads
  register and macro clock pins, where the worst is 46.8 ps.
- Review row P5 (no macro check in the age array's row lookup) stays open.
- One mutant survives: an inverted write clock on one leaf-table macro. The
  macro then writes half a cycle early with the same inputs, and no read of
  the array can tell, so no zero-delay simulation shows it.

Sign-off counts each register-file macro at 8.2 mW, the kit Liberty's pin
energy (6.1 mW at 1.125 GHz) and the specification's 2.0 mW together, and
the grid is sized for that figure. The clock-slew own check is not
applicable, because the SDCs set no clock-path slew limit; it reports the
worst slew at each level of the tree. The four-state reset simulation runs
twice: on the RTL as Yosys reads it (Icarus cannot parse two RTL files) and
on the final netlist, with the kit's cells modelled from their Liberty
functions at check time.

## Release

Release 1.1 is commit `0cd27fd`, on which `make signoff` from an empty build
folder gave the figures above (route trial 9) and **SIGNOFF PASS**.
`signoff run signoff/leaf_lb.toml --release` on route trial 9's build
folder (its own `--out`) gives SIGNOFF PASS as well, 29 checks passed, with
the release bars and the recorded figures compared. The own check of the
port registers' spread fails on it (67.6 ps at SS, 60.6 ps at FF, against
30 ps), and stands in `signoff/pending`; `make signoff` therefore ends with
an error after the views, which it builds and checks whatever the own
checks give.
Release 1.0 (`68830f5`, route trial 8) was not signed off: hold at FF missed
by 7.80 ps. The commits after `0cd27fd` change documents, run records and
the text of the pending row only.

The chip team takes the views that `make views` builds from that database
into `build/flow/views` (see `doc/integration.rst`). On route trial 9 every
view check passes: the LEF against the database (874 pins, sides, layers,
size, the 16 M7 bands free), each Liberty view against OpenSTA on the final
netlist and SPEF at SS, TT and FF (1,396 port times a corner, largest
difference 0.000 ps), and the six standalone SDCs in a fresh `sta` with no
message. The grid report gives 124.9 mW a rail at the workload, 156.1 mW at
1.25 times, and a worst drop at 1.25 times of 17.05 mV on VDD at a leaf-table
macro (60.0, 111.2 um) and 16.90 mV on VSS at `clkbuf_macro_6`
(134.4, 3.2 um); the maps are `runs/route_trial_9_ir_vdd.png` and
`runs/route_trial_9_ir_vss.png`. Memory BIST over all twelve macros passes
in sign-off's gate-level simulation of the final netlist from four starts
(`gatesim/final/run.test=bist.seed1.log`: "bist ended after 5062 cycles with
0 mismatches", then "BENCH PASS"; the bench fails on `bist_fail` or a late
`bist_done`). On the final netlist the scan shift passes through all 16
chains (11,034 bits over 1,314 shifts) and the four-state reset run leaves
no control output unknown after reset (own checks).
The register-file macros have a typical timing view only, no layout and no
power data of their own, so paths through them and their power are
estimates, and their cells are empty in the GDS.

## Use

The tools are those of the machine: Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` on lock, design, bench, coverage and mutants beside the flow through placement (without timing weights, timing repair or the congestion estimate), the bump map against the committed one, the early sign-off of constraints and taps, and the floorplan check with its self-test (on a clean clone with an empty HOME, four threads: 12.2 minutes for commit `ccf88f9` with the machine otherwise idle, 14.2 minutes for `84fb965` beside route trial 9's ECO hold round on 12 threads, and 17.9 minutes for `43c3dee` beside route trial 9's first stages on 12 threads and a detailed route on 8; 21.9 minutes for `04f096b`, before the congestion estimate left CI) |
| `make place` | synthesis, floorplan, power grid, scan, global placement (with the scan chains stitched again from it), placement repair |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the clock tree, global route with repair, detailed route, the timing ECO (setup at SS, then hold at FF, one corner a session; the hold round routes the whole block once for both), the threshold-voltage stages for the last setup and slew misses (LVT to SLVT) and hold misses (LVT to RVT) without new wires, the hold patch (buffers ahead of the last hold endpoints under 3 ps at FF, with only their nets routed; its check fails on any hold, setup or electrical miss), fill and GDS |
| `make signoff` | every stage to GDS, the whole sign-off run, the own checks and the hand-off views with their checks, which run whatever sign-off's verdict (`SIGNOFF_ARGS=--record` records the figures); route trial 9 took 3 h 39 min on 12 threads from an empty folder to GDS and 3 h 54 min to the sign-off verdict |
| `make views`, `make views-check` | the hand-off views from the final database into `build/flow/views` (GDS, LEF, Liberty late and early views and SPEF at SS, TT and FF, netlists, standalone SDCs, pin order, grid report) and their checks; `make views-check-selftest` shows each check failing on a bad input |
| `make overview` | the layout picture at the top of this page, from the final database |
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
