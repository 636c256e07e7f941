Leaf load balancer specification
================================

The leaf load balancer is the congestion-aware path selector of one 1.6 Tb/s
packet pipeline of a 12.8 Tb/s leaf switch. Each ingress descriptor gets one
of 16 uplink paths. A packet inside a live flowlet keeps the path of that
flowlet, and a new flowlet takes the eligible path whose worse of local and
remote congestion is least. Each egress descriptor carries the metric that the
spines folded into it along its path, and may carry one feedback entry from
the far leaf. The block is built once in ASAP7 as the flat level ``leaf_lb``
and placed eight times by the chip top.

What is seen at the ports and registers, with every ordering rule, is given in
the Leaf load balancer interface. This document gives the structure behind it,
its clocks, floorplan, power grid and budgets.

Function
--------

.. list-table::
   :header-rows: 1

   * - function
     - rule
   * - throughput
     - one ingress and one egress descriptor every cycle, which is line rate
       for packets of 180 bytes and larger
   * - latency
     - 6 cycles from the accepting edge to ``tm_ing_valid``, fixed, against a
       limit of 8
   * - flowlet table
     - 4-way set associative, 2,048 flowlets, gap time in ticks
   * - path choice
     - least ``max(local, remote)`` over the eligible paths, rotating
       tie-break from the flow hash
   * - local congestion
     - 16 discounting rate estimators fed by uplink byte reports, quantized to
       3 bits
   * - remote congestion
     - to-leaf table, 128 leaves x 16 paths, from piggybacked feedback
   * - feedback
     - from-leaf table, 128 leaves x 16 paths, changed entries sent first
   * - control
     - AXI4-Lite at half the core clock

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``lb_ingress``
     - input register, descriptor pipeline gated by stage valid, overlay
       write, output register
   * - ``lb_flowlet_table``
     - address and write registers at the macros, read capture, forwarding
       of write-backs in flight, tag compare, expiry, victim choice,
       write-back, young halves of every set and retirement of old entries
   * - ``lb_path_select``
     - per-path ``max(local, remote)``, eligibility, least cost with rotating
       start
   * - ``lb_leaf_tables``
     - to-leaf and from-leaf macro interfaces, forwarding of the egress write
       that meets a read, age bits and the aging pass
   * - ``lb_changed_bits``
     - 128 x 16 changed-bit flip-flops, row read, set and clear, feedback
       search start of every leaf
   * - ``lb_feedback_select``
     - the feedback entry for the destination leaf, changed entries first,
       clear cancellation
   * - ``lb_rate_estimator``
     - one per uplink: byte accumulator, periodic decay, 3-bit quantizer
   * - ``lb_interval_timer``
     - decay and aging intervals
   * - ``lb_counters``
     - per-path and global event counters, registered read bus
   * - ``lb_axi_slave``
     - AXI4-Lite slave on ``axi_clk``
   * - ``lb_registers``
     - configuration and status registers on ``core_clk``, read mux
   * - ``lb_bist``
     - power-on zero sweep, March C- of all twelve macros, result
   * - wrappers
     - ``lb_sram_128x64``, ``lb_sram_64x64``, ``lb_clock_gate``,
       ``lb_reset_sync``

Ingress pipeline
~~~~~~~~~~~~~~~~

Stage I\ *n* registers at edge *s* + *n*, where *s* is the accepting edge.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - I0
     - ``prs_ing`` handshake, input register beside the west pins
   * - I1
     - set index, tag and leaf row into the read address registers beside
       each macro pair
   * - I2
     - the macros sample the read address (flowlet, to-leaf, from-leaf)
   * - I3
     - macro outputs of the addressed macro captured in flip-flops beside
       each pair; age-bit row read; the three newest leaf-table updates
       merged into a forwarding register for each path
   * - I4
     - merge of in-flight flowlet writes, tag compare and expiry per way,
       forwarding select and ``max(local, remote)`` per path, first two
       levels of the least-cost tree, changed-bit row read and its first two
       changed paths in search order
   * - I5
     - least-cost path, hit or new flowlet corrected by the previous
       descriptor's write-back, victim way, feedback pick, write-back
       registered beside the decision, changed-bit clear applied
   * - I6
     - output register beside the east pins, ``tm_ing_valid``; flowlet
       write registers in the way channels loaded from the write-back

The flowlet macros write the entry at *s* + 7, one edge after the decision has
left the block.

The egress side has two stages. E0 is the input register beside the west pins.
E1 loads the write registers of the from-leaf and to-leaf macros, sets the
changed bit and clears the age bit. The macros write at the next edge.

Memories
--------

.. list-table::
   :header-rows: 1

   * - table
     - macro
     - count
     - word
   * - flowlet, way *w*
     - ``fakeregfile_128x64``
     - 2 a way, 8 in all
     - two entries of 32 bits: valid 1, path 4, tag 13, timestamp 14
   * - to-leaf
     - ``fakeregfile_64x64``
     - 2 (leaves 0 to 63, 64 to 127)
     - 16 paths x (metric 3, spare 1)
   * - from-leaf
     - ``fakeregfile_64x64``
     - 2
     - 16 paths x (metric 3, spare 1)

A flowlet set index is 9 bits of the hash: macro select, row and half. A lookup
reads only the addressed macro of each way and writes one 32-bit half by mask,
or only the timestamp of a half when it retires an old entry.
The macros are 1R1W with separate read and write clocks, both on ``core_clk``.
The write data of a way is 32 bits driven to both halves of the word, and a
half select drives the mask pins of its half, all 32 of them for an entry or
only the 14 timestamp bits for a retirement. A leaf table is written one 4-bit field
at a time by mask.

The kit ships no usable model of these macros, so the project models them from
their LEF ports (``model/``). When a row is read at the edge that writes it,
the model returns the stored value in every bit whose mask bit is clear and
the complement of the new data in every bit being written. The design
forwards the written bits and relies on nothing else. The same rule is a
requirement on the production macro (Leaf load balancer integration notes).

Ordering rules
--------------

**Flowlet read-modify-write.** A write-back (entry, way and set index) is
registered at *s* + 5 in one register beside the decision logic. The way
channels load their write registers from it at *s* + 6, and the macros write
at *s* + 7. A descriptor taken at *s* + *d* reads at *s* + *d* + 2, so the
descriptors at distances 1 to 5 read before the write is in the array, the
last of them on the write edge. Distance 1 is corrected in I5 in the same
cycle, using set-index and tag equality of the neighbours computed ahead of
use. Distances 2 to 5 are merged in I4 from the write-back register and three
older copies of it. The correction and the merge read only these registers,
never the channel registers, because the channels sit by the macros a long
wire away and the same-set loop must close within one cycle. Forwarding
matches the whole set index, and the other half of the row is safe by the
masked-write rule.

**Leaf tables.** An egress update taken at *t* is in the macro write registers
after edge *t* + 1 and in the array after *t* + 2. An ingress descriptor
taken at *s* reads at *s* + 2 and uses the tables as they stand after *s* +
3, like every other input of its decision. The updates taken at *s*, *s* + 1
and *s* + 2 are not in the word read (the first of them lands on the read
edge). During I3 they sit in the egress input register and in two egress
records that follow it, and are merged, newest first, into a forwarding
register for each path. I4 then needs only a 2:1 select. The records are kept
beside the merge and not taken from the macro write registers, which sit in
the channels and also drive the macro pins. The self-test writes only through
the write registers and never meets a descriptor, so the records hold the same
updates.

**Changed bits.** The row is read in I4 from the flip-flops. The previous
descriptor's clear lands at the edge that ends I4, so I5 removes it from the
row when both descriptors go to the same leaf. The metric sent and the row
are both taken after *s* + 3, so only an update taken at *s* + 3 can be newer
than the metric. That update is in the egress input register during I4,
where it is compared with the descriptor's leaf, and I5 does not issue the
clear of a matching path. A set at the edge of the clear wins. A metric is
therefore never marked as sent unless the newest one was sent. Only changed
entries are sent, because an unchanged entry sent again would be taken as
fresh feedback by the far leaf and keep it from ageing a path that no longer
carries traffic.

The clear fans out to every changed-bit flip-flop, so little logic may lie
ahead of it in I5. I4 finds the first and the second changed path in search
order and registers both. The previous descriptor's clear removes at most one
path, so I5 takes the second only when that clear, registered already masked
by leaf equality, took the first. The row select of the clear is registered
with the stage valid, so each row needs one gate for it.

**To-leaf aging.** The age bits are 2,048 flip-flops beside the leaf tables,
so the aging pass writes no macro and never displaces feedback. A 16-bit mask
records which paths of the next row to be visited received feedback during the
current interval, and only the other paths of that row are aged at the visit.
An entry with its age bit set reads as remote metric 0. The interval tick
comes late, so a visit at edge *V* is held in a register and written into its
row at *V* + 1. Feedback landing at *V* + 1 still wins, a self-test clear at
*V* drops the held visit, and the I3 row read adds the held visit back, so the
age bits behave exactly as the interface states.

**Flowlet age.** The timestamp has 14 bits and no spare bit sits beside it,
so the age ``(now - timestamp) mod 2^14`` is exact only for entries written
in the current or the previous half of the timestamp range. Each set keeps two
flip-flops, one for each value of timestamp bit 13, that say which of its
entries are young in that sense. A write-back makes the whole set young as of
its decision, and it retires every valid entry that its lookup found old by
writing only the timestamp, as the start of the half that ``now`` is not in.
Such an entry reads at least 2^13 old, which no gap reaches (``GAP`` has 13
bits), until the top bit of ``now`` turns, and from then on it is old. The
first turn of the top bit of ``now`` after the decision keeps only the half
that ``now`` had, and the second clears both. The write-back carries its
set's halves from the decision and turns them at every edge, so the set's
flip-flops, which change at the edge that writes the write-back into the
macros (*x* + 7), count the turns from *x* + 4 on. A lookup reads them in I2
with the macros, so it sees either both the old entries and the old halves
or both new, and I3 and I4 turn them at edges *s* + 2 and *s* + 3. The
write-back register and its three copies carry the turns of their entry, so
a forwarded entry is judged the same way. A retirement at distance 5 lands on
the read edge, where the macro returns the complement of the written
timestamp bits, so I4 takes that way as old from the copies of the
retirement mask, which follow the write-back register like its way. In I5 the
way that the previous descriptor writes is dropped from the retirement mask
when the set index is equal, since its I4 view predates that write.

**Feedback start.** The search start of each leaf is a 4-bit count in the
leaf's changed-bit row, stepped by the row select of the clear, which marks a
valid descriptor leaving I5 whether or not it issues a clear. The self-test's
clear of the changed bits leaves the counts. I3 reads the count of the
descriptor's leaf and adds one when the descriptor then in I5 goes to the
same leaf, and I4 adds one more when the descriptor in I5 at that edge does.
A leaf's start therefore steps once for each of its own
descriptors, and a changed entry cannot be passed over for ever by traffic to
other leaves.

**Path choice.** Each of the 16 costs carries one more bit, set when its path
lies below the start index, and a balanced tree of four levels compares cost
and that bit and keeps the lower path on a tie. The first path at or after the
start index therefore wins, with no rotation. With no eligible path the
descriptor carries the no-path bit and is counted. It never picks a disabled
path.

Initialization and self-test
----------------------------

After the core reset every row of every macro is written to zero in 128
cycles, and both readys stay low until that ends. A self-test lowers both
readys, lets I1 to I6 and E0 to E1 drain, runs March C- on all macros in
parallel, repeats the zero sweep and clears the changed and age bits before
the readys rise again. The 64-row macros take part in the first half of each
March element. Reads and writes are pipelined one address apart, so no row is
read and written at one edge. A ``bist_start`` during a run is ignored. The
exact cycle counts are in the Leaf load balancer interface.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - estimate (generic cells)
   * - ``lb_ingress``
     - 1,500
   * - ``lb_flowlet_table``
     - 9,000
   * - ``lb_path_select``
     - 700
   * - ``lb_leaf_tables`` with the age array
     - 8,500
   * - ``lb_changed_bits``
     - 7,500
   * - ``lb_feedback_select``
     - 400
   * - ``lb_rate_estimator`` (16)
     - 3,500
   * - ``lb_counters``
     - 6,000
   * - ``lb_axi_slave``, ``lb_registers``
     - 3,500
   * - ``lb_bist``
     - 4,000
   * - total
     - 44,600

ASAP7 mapping has run 1.3 to 1.7 times a generic count on similar designs,
so synthesis should give 58,000 to 76,000 logic cells, against the plan's
48,000 before the age bits moved into flip-flops. Hold buffers at the macros
and on scan paths come later and are counted apart. Synthesis counts logic
cells (buffers and ties aside). The RTL frozen at ``f3454d0`` gave 62,647,
and the young halves of the flowlet sets and the leaves' search-start counts
bring it to 71,891 (9,515.9 um2 of standard cells), 58.2% of the frozen core
with the flip-flops at their scan area. ``FLOWLET_WAYS`` stays at 4: one
way's logic (about 3,000 cells) would not bring the core back to 52%, and
requirement 1 plans 2,048 flowlets in four ways.

Resets
------

Each reset is synchronized to its own clock by ``lb_reset_sync`` and acts as a
synchronous reset inside, because the ASAP7 scan flip-flops have no
asynchronous reset. ``test_mode`` bypasses both synchronizers. Every ready and
valid output is also gated by its raw reset, so a transfer happens only at an
edge where its reset input is high.

The minimum low time of ``rst_n`` is 4 core cycles. It covers the two
synchronizer stages, one edge of synchronous reset in every register, and the
AXI slave's view of the core reset, which is sampled at AXI edges and needs
two core cycles. The minimum low time of ``rst_axi_n`` is 4 AXI cycles (8 core
cycles) for the same reasons on the slower clock.

A core reset alone does not reset the AXI slave. The slave lowers its readys
while it sees the core in reset, holds every raised response until it is
accepted, and answers a request caught by the reset with SLVERR. Gating the
AXI outputs with ``rst_n`` would drop a raised ``axi_rvalid`` or
``axi_bvalid`` without a handshake and could hang the master, so only
``rst_axi_n`` gates them.

Clocks and test
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - source
     - period
   * - ``core_clk``
     - ``func``
     - port ``clk``
     - 888.889 ps
   * - ``axi_clk``
     - ``func``
     - output of the divider clock gate, divide by 2 of ``core_clk``
       (edges 1, 2, 5)
     - 1,777.778 ps
   * - ``scan_clk``
     - ``shift``
     - port ``clk``
     - 10 ns

``clk_axi_en`` comes from the chip clock controller, which gates the AXI
fabric's clock with the same enable. It drives the enable of the block's
divider gate through buffers only, so both gates pass the same core edge and
the eight copies and the fabric stay in phase. Only ``lb_axi_slave`` runs on
``axi_clk``. The register block samples its requests in the core cycle in
which ``clk_axi_en`` is high, which ends at an AXI edge, so every AXI access
takes effect exactly once.

Every register bank with an enable sits behind an ``lb_clock_gate`` (an ICG
cell whose test enable is ``scan_en``). Every flip-flop becomes a scan
flip-flop (SDFH, which has only an inverted output) in 16 chains, stitched by
placement and balanced within one flip-flop. No chain ends on the first stage
of a reset synchronizer. In ``shift`` every clock gate is open, so the AXI
registers shift on ``scan_clk`` too. The macro clock pins join the register
tree.

Clock tree
----------

``clk`` drives one tree for every register, clock gate and macro. Its root
buffer sits at the ``clk`` pin, so the top's driver sees one buffer input and
a short wire. The top drives ``clk`` as it drives every other input, which the
constraints state as a ``BUFx2`` driving cell.

Clock slew is at most 60 ps at every pin of the tree: the ``clk`` port, tree
buffers, clock gates, and register and macro clock pins. A slow clock edge
adds to a flip-flop's clock-to-output delay and setup time and makes each
sink's arrival depend on its own wire, so skew that the tree builder balanced
on its estimates grows once the tree is routed. Both SDCs set the limit as a
clock-path transition limit, which holds at every corner, so the tree meets
60 ps at SS, where slews run about 10% above TT.

The tree builder sizes its nets on its own wire estimate. The tree stage
therefore routes the tree globally and mends every net whose slowest load
reads more than 40 ps at SS on the global routes, which leaves a third of the
limit for the detours of the detailed route. A buffer on a short net is
sized up, and a buffer on a long net is cloned, its loads shared between the
copies by place, so that the branch keeps its depth. A clock gate is sized
up. Only the root buffer at the pin, and a repeater on a net whose loads lie
far from their driver, add a level. The global-route stage mends the tree
again on its last route, which the detailed route follows.

The registers behind the input ports and ahead of the output ports
(563 on ``core_clk``) are clocked within 30 ps of each other at SS and at FF,
so that every port budget counts from nearly the same edge. Sign-off's own
bar, 5% of the period from their mean, is looser. The tree stage and the
global-route stage balance them on the global routes at SS: gated groups by a
buffer after their gate, single registers by moving them to a nearer leaf,
and each leaf of port registers by a buffer ahead of its driver (about 25 ps
at SS) and the size of the driver (a few ps either way). FF is not balanced
on its own, and the project's own check holds both corners.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget outside
     - left inside
   * - parser input to first register
     - 400 ps
     - 888.9 - 400 - 27 = 462 ps
   * - uplink report input to first register
     - 490 ps
     - 888.9 - 490 - 27 = 372 ps
   * - register to traffic-manager output
     - 400 ps
     - 462 ps
   * - AXI4-Lite, on ``axi_clk``
     - 890 ps
     - 1,777.8 - 890 - 27 = 861 ps
   * - ``clk_axi_en`` to the divider gate
     - 400 ps
     - 462 ps less the gate's setup

Setup is met at SS (0.63 V, 100 C) with 27 ps of uncertainty and 5% on-chip
variation on cells and wires. Hold is met at SS and at FF (0.77 V, 0 C) with 8
ps of uncertainty. The macros have only a typical view, so they carry a 10%
derate: 240 ps from clock to output and 55 ps of setup. A macro read therefore
gets only a capture register in its cycle. The macros need 50 ps of hold and a
scan flip-flop gives about 40 ps at FF, so one hold delay sits ahead of each
fanout of a channel register. SLVT is at most 25% of the cells.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall at 52% starting
utilization, the standard-cell area of the scan netlist plus the macro area
over the core area. It is fixed at RTL freeze in ``flow/outline.tcl``, which
gives the derivation from the synthesis run that set it.

Macros stand in two rows flush with the north and south core edges. Each row
holds three facing pairs: one macro of a pair is mirrored so that both pin
edges face a 10 um channel between them, which holds the pair's address,
write and capture registers. The north row holds, west to east, the to-leaf
pair and flowlet ways 0 and 1; the south row the from-leaf pair and ways 2
and 3. The middle band carries the ingress pipeline from west to east: input
registers and egress logic at the west edge, the changed-bit array west of
the leaf-table pairs, over the middle five sixths of the core's height with
three placement rows for each array row, and path selection beside the
from-leaf pair. The age array lies in the band between the two leaf-table
pairs and runs 60 um east from their west edge, past the west macros of
flowlet ways 0 and 2 to those pairs' channels. Each of its rows takes one
placement row, with a free row after every second. The flowlet
decision is in the centre, and the output registers at the east edge. The
young halves of the flowlet sets and the leaves' search-start counts are left
to global placement. The
rate estimators sit under the north pins. The counters sit in the south-east
beside the I5 and I6 decisions that increment them, and the AXI slave,
registers and self-test controller in the south-west.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``prs_*``
     - 324
   * - east
     - ``tm_*``
     - 161
   * - north
     - ``ul_*``
     - 240
   * - south
     - ``axi_*``, clocks, resets, test, ``bist_*``
     - 147

Signals use M1 to M7. The chip top reserves one third of the M7 tracks for its
buses as vertical bands across the whole width, and no block shape lies in a
band. M8 and M9 carry power only.

Power grid
----------

Supply enters at bumps on a 50 um pitch over the block, VDD and VSS in a
checkerboard, the first VDD bump at (25, 25) um from the block's origin. The
top places each copy with its origin on that bump grid. Each bump lands on a
16 um pad on M9, and its feed points are that net's M9 strap points under the
pad. The grid is M1 and M2 rails, M5, M6 and M7 straps outside the bands, and
an M8 and M9 mesh:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails on every row
   * - M5
     - 0.12 um every 2.7 um a net over the core, and every 1.35 um over each
       macro, tied to each macro's M4 supply bars
   * - M6
     - 0.288 um every 2.7 um a net
   * - M7
     - two 0.544 um straps a net in each 8.064 um stretch between two bands
   * - M8, M9
     - 2.0 um every 6 um a net, the kit's widest straps at its closest spacing

The grid is sized for a static drop of 3% (19 mV) at 1.25 times the power of
the peak workload, which is the sustained testbench run at minimum packet size
with every descriptor starting a flowlet and all macros reading and writing
every cycle. The SRAM model has no power data for the array, so each macro
counts 2.0 mW. The kit's Liberty view of the register files does give energy
on its pins (1.345 pJ on each edge of both clocks, 6.1 mW a macro at
1.125 GHz, and a little on the data pins), and sign-off adds the 2.0 mW to
it, so it counts about 8.2 mW a macro. The grid is sized for that larger
figure.
Because static drop is linear in the load current, the limit at the
workload's own power is 3% / 1.25 = 2.4% (15.2 mV). The chip top's own drop
adds to the block's, so the top must keep its share within the rest of its
own budget.

Verification
------------

The reference model (``model/leaf_lb_model.sv``) is cycle-exact to the Leaf
load balancer interface. The self-checking testbench compares every output
with it in every cycle and adds directed checks. Its runs are short and
include the sustained workload at one ingress and one egress descriptor a
cycle, which measures throughput and latency and gives the activity for
power. The others cover collisions at every distance up to the pipeline depth,
sustained feedback with aging, gap and eligibility edges, every reset alone
and together at its minimum length, AXI access against a fabric clock gated
from ``clk_axi_en``, the self-test under traffic, and random traffic.

One run is longer than the rest together (``test=counters``, about 264,000
cycles). With only path 9 eligible and ``GAP`` at 0, it sends 262,400
descriptors on each port back to back, which carries ``INGRESS``, ``EGRESS``,
``NEW_FLOWLETS``, ``FEEDBACK_RECEIVED`` and the descriptor and flowlet
counters of path 9 past bit 18, and wraps ``PATH_BYTES`` of path 9 with
lengths near the 14-bit maximum. It then reads the counters over AXI,
checks each against the traffic that the bench sent, and checks that a
counter clear zeroes them.

The project's own scripts cover a scan shift through every chain, a
four-state reset simulation in Icarus, the M7 bands, the SLVT share,
utilization, the clock-gated share of flip-flops, skew at port registers, and
the IR report at 1.25 times the workload's power.
