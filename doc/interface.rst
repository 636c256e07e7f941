Leaf load balancer interface
============================

The leaf load balancer (``leaf_lb``) assigns an uplink path to every ingress
descriptor of one packet pipeline and learns path congestion from every egress
descriptor. This document gives everything that can be seen at its ports and
registers. Times are counted in rising edges of ``clk``. "Edge *s*" is the
edge at which a transfer takes place (valid and ready both high), and "after
edge *e*" means the state held during the clock cycle that follows edge *e*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz in functional mode, scan clock in shift mode
   * - ``clk_axi_en``
     - in
     - 1
     - core
     - enable of the AXI clock divider gate, high every second core cycle
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode; 1 bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable; also opens every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan
     - scan chains, connected during layout
   * - ``prs_ing_valid``, ``prs_ing_ready``, ``prs_ing_desc[159:0]``
     - in, out, in
     - 162
     - core
     - ingress descriptors from the parser
   * - ``prs_egr_valid``, ``prs_egr_ready``, ``prs_egr_desc[159:0]``
     - in, out, in
     - 162
     - core
     - egress descriptors from the fabric, through the parser
   * - ``tm_ing_valid``, ``tm_ing_desc[159:0]``
     - out
     - 161
     - core
     - decided ingress descriptors to the traffic manager (no ready)
   * - ``ul_tx_valid[15:0]``, ``ul_tx_bytes[223:0]``
     - in
     - 240
     - core
     - transmit-byte reports, uplink *i* on ``ul_tx_bytes[14*i+13:14*i]``
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - AXI
     - AXI4-Lite slave, 12-bit address, 32-bit data, no PROT signals
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 3
     - core
     - memory built-in self-test

The AXI clock is ``clk`` gated by ``clk_axi_en``: an AXI edge is a core edge
that follows a cycle in which ``clk_axi_en`` was high. The AXI fabric must be
clocked from the same enable. ``clk_axi_en`` must alternate 1, 0, 1, 0 from
before either reset is released.

Descriptor layout
-----------------

Ingress and egress descriptors share one 160-bit layout. Bits that the table
does not name are passed from ``prs_ing_desc`` to ``tm_ing_desc`` unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - ingress input
     - ingress output
     - egress input
   * - 31:0
     - flow hash
     - read
     - unchanged
     - ignored
   * - 38:32
     - destination leaf
     - read
     - unchanged
     - ignored
   * - 52:39
     - length in bytes
     - read
     - unchanged
     - ignored
   * - 59:53
     - source leaf
     - ignored
     - ``LEAF_ID``
     - read
   * - 63:60
     - path
     - ignored
     - chosen path
     - read
   * - 66:64
     - congestion metric
     - ignored
     - local metric of the chosen path
     - read
   * - 67
     - no path
     - ignored
     - 1 when no path was eligible
     - ignored
   * - 68
     - feedback valid
     - ignored
     - 1 when a changed entry is carried
     - read
   * - 72:69
     - feedback path
     - ignored
     - picked path
     - read
   * - 75:73
     - feedback metric
     - ignored
     - from-leaf metric of the picked path
     - read
   * - 159:76
     - other fields
     - passed
     - unchanged
     - ignored

The flow hash is split as follows: set index ``hash[8:0]`` (macro select
``hash[8]``, row ``hash[7:1]``, half ``hash[0]``), tag ``hash[21:9]``, and
path start index ``hash[25:22]``.

Normal operation
----------------

Handshakes
~~~~~~~~~~

``prs_ing_ready`` and ``prs_egr_ready`` are high together in normal operation
and are never lowered by traffic. They are low during the core reset, during
initialization and during a self-test. A descriptor is taken at every edge at
which its valid and ready are both high. Ingress and egress are independent
and may both transfer at every edge.

The decision for the ingress descriptor taken at edge *s* appears on
``tm_ing_valid`` and ``tm_ing_desc`` in the cycle after edge *s* + 6, for
exactly one cycle. The latency is therefore 6 cycles, fixed, and the order of
descriptors is kept. ``tm_ing_desc`` holds its last value while
``tm_ing_valid`` is low, and is 0 after the core reset.

State
~~~~~

The block keeps these tables. The first five are zero after initialization
and after a self-test. The rate estimators are zero after the core reset and
are not touched by a self-test, because uplink traffic goes on meanwhile.

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - flowlet table
     - 4 ways x 512 sets, each entry valid, path (4), tag (13), timestamp (14)
   * - from-leaf table
     - metric (3) for each of 128 source leaves x 16 paths
   * - changed bits
     - one bit for each from-leaf entry
   * - to-leaf table
     - metric (3) and age bit for each of 128 destination leaves x 16 paths
   * - rate estimators
     - accumulator (24) and local metric (3) for each of 16 uplinks

Egress descriptors
~~~~~~~~~~~~~~~~~~

An egress descriptor taken at edge *t* with source leaf *L*, path *p* and
metric *m* updates the tables at edge *t* + 1:

- from-leaf[*L*][*p*] becomes *m*, and changed[*L*][*p*] is set;
- when its feedback valid bit is set, with feedback path *q* and feedback
  metric *n*, to-leaf[*L*][*q*] becomes *n* and its age bit is cleared.

Table views
~~~~~~~~~~~

The ingress descriptor taken at edge *s* uses the from-leaf and to-leaf
tables, the age bits, the local metrics, the registers ``LEAF_ID``, ``GAP``,
``TICK`` and ``ELIGIBLE``, and the cycle count *C* as they stand after edge
*s* + 3. It therefore sees every egress descriptor taken at or before edge
*s* + 2, and none taken later. This is more than the rule that an egress
update must reach an ingress read in the next cycle. *C* is 0 in the first
cycle after the core reset is released (edge *R* below) and grows by one at
every later edge. The current time in ticks is
``now = (C >> TICK) mod 2^14``.

The flowlet table behaves as if descriptors were decided one at a time in the
order taken: descriptor *s* sees the write-backs of every earlier descriptor,
however close.

Flowlet decision
~~~~~~~~~~~~~~~~

The descriptor looks up the set given by its set index. For each way *w*
the entry's age is ``(now - timestamp) mod 2^14``, and its turn count *n* is
the number of edges at which bit 13 of ``now`` changed, counted up to 2, from
edge *x* + 4 to edge *s* + 3, where *x* is the edge at which the descriptor
that wrote the entry was taken. The entry is **live** when it is valid, *n* is
at most 1 and its age is less than ``GAP``. While ``TICK`` is not written, an
entry is therefore live exactly when it has been idle for fewer than ``GAP``
ticks, however long it stays in its set, because ``GAP`` is below 2^13.

1. **Hit.** An entry with the descriptor's tag is valid, live and its path
   is eligible. The descriptor takes that path. The entry's timestamp is
   written as ``now``.
2. **Restart.** An entry with the tag is valid but not live, or its path is
   not eligible. A new flowlet is started in the same way.
3. **Miss.** No valid entry has the tag. A new flowlet is started in the
   first invalid way, else in the first way whose entry is not live, else in
   the way with the greatest age (the lowest way on a tie), which counts a
   live eviction.

A new flowlet takes the eligible path with the least cost, where the cost of
path *p* is ``max(local[p], remote[p])`` and ``remote[p]`` is 0 when the
to-leaf age bit of the destination leaf and *p* is set and the to-leaf metric
otherwise. Of equal costs the first path in the order ``start``,
``start + 1``, ..., ``start + 15`` (modulo 16) wins, ``start`` being
``hash[25:22]``. The entry ``{valid 1, path, tag, now}`` is written to the
chosen way. When no path is eligible the output carries path 0, metric 0 and
the no-path bit, the flowlet table is not written, and ``NO_PATH`` counts the
descriptor.

A set never holds one tag in two valid entries, because a matching tag is
always replaced in its own way. With ``GAP`` = 0 no entry is live and every
descriptor starts a flowlet.

Output descriptor
~~~~~~~~~~~~~~~~~

The congestion metric field carries the local metric of the chosen path (the
estimator's own value, never the remote one), for hits and new flowlets alike,
so that the spines fold only current local utilization into it. The source
leaf field carries ``LEAF_ID``.

Feedback pick
~~~~~~~~~~~~~

Each ingress descriptor can carry one changed from-leaf entry back to its
destination leaf *D*. Let *k* be the number of ingress descriptors to leaf
*D* taken since the core reset before this one. The search starts at path
``f = k mod 16``.
The descriptor uses changed row *D* as it stands after edge *s* + 3, less the
bit that the previous descriptor clears at edge *s* + 4 (when the previous
descriptor was taken at edge *s* - 1, went to leaf *D* and issued its clear).
The feedback path is the first path in the order ``f``, ``f + 1``, ... whose
bit is set. The feedback metric is from-leaf[*D*][path] as it stands after
edge *s* + 3, and the feedback valid bit is set. When no bit is set the
feedback valid bit and the feedback path and metric fields are 0, because an
unchanged entry would keep the far leaf's copy from ever ageing.

A picked bit's clear is issued unless an egress descriptor taken at edge
*s* + 3 carried source leaf *D* and the same path, since that update is newer
than the metric sent. An issued clear takes effect at edge *s* + 5. A set at
the same edge (an egress descriptor taken at *s* + 4) wins over the clear. As
a result a changed bit is cleared only when the metric that was sent is the
newest one, and no changed entry is sent twice by consecutive descriptors.
While changed[*D*][*p*] stays set, path *p* is carried by every descriptor to
*D* whose *f* is *p*, or by the descriptor to *D* just before it, so at least
once in any 17 consecutive descriptors to *D*, whatever the traffic to other
leaves.

To-leaf aging
~~~~~~~~~~~~~

An aging pass visits one to-leaf row every ``AGING`` cycles, rows 0 to 127 in
turn. At a visit, the age bit of every path of that row is set, except the
paths that received feedback during the interval that ends at the visit. The
age bits are flip-flops, so aging never uses a table write port and never
delays or drops feedback. The interval timer *G* and the row pointer are 0
after the core reset. At every edge, when ``AGING`` is not 0 and
``G >= AGING - 1``, the visit takes place and *G* becomes 0. Otherwise *G*
grows by one while ``AGING`` is not 0, and is set to 0 while it is 0. A
visit at edge *V* spares the paths of its row that got feedback landing at
the edges after the previous visit up to and including *V*, and the record
of fed paths starts empty again after *V*. Feedback landing at *V* for
another row does not count for that row's visit. Only feedback with its
valid bit set counts. A self-test clears the age bits at its last edge but
leaves the row pointer, the timer and the record of fed paths as they are,
and a visit at that edge is overridden by the clear.

Rate estimators
~~~~~~~~~~~~~~~

Each uplink *i* has an accumulator *X* of 24 bits and a local metric of 3
bits. Reports are taken at every edge after *R*. A report taken at edge *t*
(``ul_tx_valid[i]`` high) adds its bytes to *X* at edge *t* + 1, saturating
at ``2^24 - 1``. A decay timer, which works
like the aging timer with the interval ``DECAY.interval``, decays every
accumulator at its visits: ``X <- X - (X >> DECAY.shift) + bytes``,
saturating likewise. The local metric after edge *e* is ``min(7, X >>
DECAY.quant)`` of the accumulator and ``DECAY.quant`` after edge *e* - 1.

Counters
~~~~~~~~

Every counter is 32 bits and wraps. The ingress descriptor taken at edge *s*
is counted at edge *s* + 7, and the egress descriptor taken at edge *t* at
edge *t* + 2. A write of 1 to ``COUNTER_CLEAR`` bit 0 zeroes every counter
(offsets 0x040 to 0x1BC) at its apply edge, and an increment at that edge is lost.

Registers
---------

Every register is 32 bits wide at a word address. Bits not named read as 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C42_0100
     - block identification
   * - 0x004
     - ``LEAF_ID``
     - RW
     - 0
     - [6:0] number of this leaf
   * - 0x008
     - ``GAP``
     - RW
     - 0x0100
     - [12:0] flowlet gap in ticks
   * - 0x00C
     - ``TICK``
     - RW
     - 4
     - [3:0] a tick is ``2^TICK`` core cycles
   * - 0x010
     - ``ELIGIBLE``
     - RW
     - 0xFFFF
     - [15:0] path *p* is eligible when bit *p* is set
   * - 0x014
     - ``DECAY``
     - RW
     - 0x0A03_0100
     - [15:0] interval in cycles (0 stops decay), [19:16] shift, [27:24] quant
   * - 0x018
     - ``AGING``
     - RW
     - 0x0400
     - [15:0] aging interval in cycles, 0 stops aging
   * - 0x01C
     - ``STATUS``
     - RO
     - 
     - [0] initializing, [1] self-test running, [2] ``bist_done``, [3] ``bist_fail``
   * - 0x020
     - ``COUNTER_CLEAR``
     - WO
     - 
     - [0] write 1 to zero every counter
   * - 0x040
     - ``INGRESS``
     - RO
     - 0
     - ingress descriptors decided
   * - 0x044
     - ``EGRESS``
     - RO
     - 0
     - egress descriptors taken
   * - 0x048
     - ``HITS``
     - RO
     - 0
     - flowlet hits
   * - 0x04C
     - ``NEW_FLOWLETS``
     - RO
     - 0
     - flowlets started (restarts and misses with a path)
   * - 0x050
     - ``LIVE_EVICTIONS``
     - RO
     - 0
     - misses that replaced a live entry
   * - 0x054
     - ``NO_PATH``
     - RO
     - 0
     - new flowlets with no eligible path
   * - 0x058
     - ``RESTARTS``
     - RO
     - 0
     - matching tags that had expired or lost eligibility
   * - 0x05C
     - ``FEEDBACK_SENT``
     - RO
     - 0
     - ingress descriptors that carried a changed entry
   * - 0x060
     - ``FEEDBACK_RECEIVED``
     - RO
     - 0
     - egress descriptors with feedback valid
   * - 0x100 + 4 *p*
     - ``PATH_DESCRIPTORS[p]``
     - RO
     - 0
     - ingress descriptors sent on path *p*
   * - 0x140 + 4 *p*
     - ``PATH_FLOWLETS[p]``
     - RO
     - 0
     - flowlets started on path *p*
   * - 0x180 + 4 *p*
     - ``PATH_BYTES[p]``
     - RO
     - 0
     - sum of the length field of descriptors on path *p*
   * - 0x1C0 + 4 *p*
     - ``PATH_METRIC[p]``
     - RO
     - 0
     - [2:0] local metric, [31:8] accumulator

A descriptor with no eligible path counts in ``INGRESS`` and ``NO_PATH``,
and in ``FEEDBACK_SENT`` when it carries a changed entry, and in nothing else.
A restart with a path counts in ``RESTARTS`` and ``NEW_FLOWLETS``. A hit
counts in ``HITS``. Every descriptor with a path counts in
``PATH_DESCRIPTORS`` and ``PATH_BYTES`` of that path, and a new flowlet also
in ``PATH_FLOWLETS``.

AXI4-Lite behaviour
-------------------

The slave serves one request at a time. While idle it samples the valids at
every AXI edge *a*. When ``axi_awvalid`` and ``axi_wvalid`` are both high at
*a*, it raises ``axi_awready`` and ``axi_wready`` for the next AXI cycle, and
the write's handshake takes place at edge *a* + 1. Otherwise, when
``axi_arvalid`` is high at *a*, it raises ``axi_arready`` for the next AXI
cycle and the read's handshake takes place at *a* + 1. A write is therefore
taken first when both are waiting, and an address without its data does not
hold back a read. Here *a* + 1 is the next AXI edge, two core edges later.

A write is applied at the first AXI edge after its handshake, and
``axi_bvalid`` rises at that edge. A read samples the register at the first
AXI edge after its handshake (a counter, at offsets 0x040 to 0x1BC, one core
cycle earlier), and
``axi_rvalid`` rises one AXI edge later. A counter read returns the count
before its sampling edge. ``axi_wstrb`` selects the bytes written. Responses
are held until accepted. The slave is idle again from the edge at which the
response is accepted and samples the valids again from the next AXI edge.

An access to an offset that the table does not list, or that is not a
multiple of 4, returns SLVERR with read data 0 and writes nothing. A write to
a read-only register is ignored and returns OKAY, and ``COUNTER_CLEAR`` reads
as 0. As AXI requires, the master holds its valids low while ``rst_axi_n`` is
low.

Initialization and self-test
----------------------------

Let *E* be the first edge at which ``rst_n`` is sampled high after a core
reset, and *R* = *E* + 1 the edge at which the core reset is released
internally. Every row of every memory is then written to zero, and the
changed and age bits are zero. ``prs_ing_ready`` and ``prs_egr_ready`` are
first high in the cycle after edge *R* + 130, so the first descriptor can be
taken at edge *R* + 131. ``STATUS[0]`` reads 1 from the cycle after edge *R*
to the cycle that ends at edge *R* + 130.

A self-test starts at an edge *B* at which ``bist_start`` is sampled 1, was
sampled 0 at edge *B* - 1, and both readys are high (its reset value is taken
as 1, so a level held through reset starts nothing). A ``bist_start`` at any
other time is ignored. A descriptor can still be taken at edge *B*. The readys
are low from the cycle after edge *B*. The test lets the pipeline drain for 8
cycles, runs a March C- test on every memory in parallel (six elements of 130
cycles), writes every row to zero again (130 cycles), and ends at edge
*B* + 920 (the phases take 918 cycles and two more finish the last compare
and the result). At that edge ``bist_done`` rises, ``bist_fail`` shows
whether any read returned a wrong value, the changed and age bits are
cleared, and the readys are high again in the following cycle. ``STATUS[1]``
reads 1 from the cycle after edge *B* to the cycle that ends at edge *B* +
920, and ``bist_done`` and ``bist_fail`` are low from the cycle after edge
*B*. Every table is zero afterwards,
as after initialization; counters, registers, the cycle count, the timers and
the feedback start counts are not changed. ``bist_done`` and ``bist_fail`` are
cleared at the start of the next self-test and by the core reset.

Resets
------

Each reset is synchronized to its own clock in two stages and acts
synchronously inside. Every ready and valid output is also gated by its raw
reset input, so that no transfer takes place at an edge where that reset is
low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - gated outputs
     - effect
   * - ``rst_n``
     - 4 core cycles
     - ``prs_ing_ready``, ``prs_egr_ready``, ``tm_ing_valid``
     - descriptors in flight are discarded; tables, registers, counters,
       estimators and the self-test state return to reset; initialization
       follows
   * - ``rst_axi_n``
     - 4 AXI cycles (8 core cycles), with ``clk_axi_en`` alternating
       throughout
     - every AXI valid and ready output
     - the AXI slave returns to idle; a write taken before the reset is still
       applied and only its response is lost; core traffic and registers are
       not affected

The AXI outputs are low while ``rst_axi_n`` is low and while its synchronizer
still holds the slave in reset. The slave samples the valids again from the
third AXI edge that samples ``rst_axi_n`` high, so the first handshake can
take place at the fourth.

The AXI outputs are not gated by ``rst_n``, because a valid that falls
without a handshake breaks the AXI protocol. The core is in reset from the
second edge that samples ``rst_n`` low up to edge *R*. The core is in reset at
an AXI edge from the third edge that samples ``rst_n`` low up to and including
edge *R*. ``bist_done``, ``bist_fail`` and ``tm_ing_desc`` are 0 from the cycle
after the third edge that samples ``rst_n`` low. The slave takes no new
request while it sees the core in reset at its sampling edge, and it holds
every raised ``axi_bvalid`` and ``axi_rvalid`` until accepted. A request gets
SLVERR (read data 0, no write) when the core is in reset at any AXI edge from
its handshake to the edge at which its response rises. The slave's readys
come from AXI registers, because a register on ``core_clk`` may change one
core cycle before an AXI edge and would leave nothing of the 890 ps output
budget, so a handshake can still take place at the first AXI edge of a core
reset and is then answered with SLVERR. Both resets may be asserted together
or in either order.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two ingress descriptors on one flowlet set, at any distance
     - the later sees the earlier's write-back (sequential order)
   * - ingress on one set and another in the other half of the same row
     - independent, each sees its own half as written
   * - egress update of leaf *L* taken at or before *s* + 2, ingress to *L*
       taken at *s*
     - the ingress sees the update (views after *s* + 3)
   * - egress update of leaf *L* taken at *s* + 3 or later
     - not seen by the ingress taken at *s*
   * - two egress updates of one from-leaf or to-leaf entry
     - the later one stays
   * - changed-bit set and clear of one bit at one edge
     - the set wins
   * - clear of an entry that a later egress descriptor has rewritten
     - the clear is not issued (see Feedback pick)
   * - feedback and an aging visit of the same row
     - the feedback clears its age bit; the path is not aged
   * - AXI write and read pending together
     - the write is taken first
   * - AXI read of a counter that increments at the sampling edge
     - the count before the increment is returned
   * - counter clear and increment at one edge
     - the clear wins
   * - ``bist_start`` during initialization or a self-test
     - ignored
