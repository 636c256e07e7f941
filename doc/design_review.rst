Design review
=============

The plan was reviewed against the requirements before design work started, by
reviews that had no part in writing it and that worked concrete cases through
it. A second set of cases was found later by reading the plan, and the revised
plan was reviewed again in the same way. Each row gives the failing case as it
held for the plan under review, the fix, and the test or run that covers it.
Bench runs are named as in ``design.json`` (``test=collisions`` and so on).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An ingress read of a leaf row falls on the edge at which an egress
       write of that row lands, and a flowlet write-back meets the read of
       another descriptor in the other half of the same row. A model that
       corrupts the whole row cannot be repaired by forwarding the written
       field.
     - high
     - The macro model corrupts only the bits being written, and the design
       forwards those. The rule is a requirement on the production macro in
       the integration notes.
     - ``test=collisions`` (same set, other half of the row and same leaf
       row, distances 0 to 5)
   * - R2
     - The AXI divider enable was registered before the clock gate, so the
       block's AXI edges fell one core cycle after the fabric's. The enable
       also matched the 890 ps AXI budget.
     - high
     - ``clk_axi_en`` drives the gate's enable directly with a 400 ps
       ``core_clk`` budget; only AXI channel ports start with ``axi_``.
     - ``test=axi`` (fabric clock gated from ``clk_axi_en``); early sign-off
       of the port budgets
   * - R3
     - Registering each of the 1,720 macro input pins with its own hold
       buffers fills a 10 um channel to 66 to 100%.
     - high
     - One register per distinct signal of a pair, one hold delay ahead of
       each fanout, self-test muxes ahead of the registers.
     - placement 8 (all 1,176 channel registers packed in their channels)
       and route trial 1 (hold at the macro pins after the tree, still -11 ps)
   * - R4
     - ``rst_n`` falls just after an edge during traffic, and the
       synchronizer keeps ready high for two more edges.
     - medium
     - Every ready and valid output is gated by its raw reset.
     - ``test=resets`` (each reset in mid-traffic, every ready and valid
       checked on the following edges)
   * - R5
     - ``bist_start`` under traffic lets March writes and write-backs share a
       write port and leaves forwarding and changed-bit state stale.
     - medium
     - The self-test lowers both readys, drains, runs, zeroes the tables and
       clears the changed bits; a start during a run is ignored.
     - ``test=bist``
   * - R6
     - Feedback for leaves 0 to 63 in every egress descriptor keeps the
       to-leaf macro's write port busy, so the aging pass never ages again.
     - medium
     - Superseded by S4: the age bits are flip-flops and aging needs no
       write port.
     - ``test=feedback``
   * - R7
     - Two descriptors of one flow in consecutive cycles to one leaf both
       read the changed row before the first's clear lands, so each changed
       entry is sent twice.
     - medium
     - I5 removes the previous descriptor's clear from the row when the leaves
       match; a set wins over a clear at one edge.
     - ``test=collisions`` (one flow at line rate with several changed
       entries)
   * - R8
     - The unit estimates sum to 34,600, so the range is 45,000 to 59,000
       cells, and hold buffers are in no synthesis count.
     - medium
     - Estimate corrected; logic cells of the first synthesis are compared
       with 48,000, and the count after the clock tree is recorded.
     - first synthesis record, route trial 1 (80,171 cells and 4,886 hold
       buffers after the tree), route trial 3 (79,808 cells and 4,247
       hold buffers after the tree, 80,419 cells routed) and route trial 4
       (80,981 cells and 8,694 hold buffers after the tree, 82,154 cells
       routed)
   * - R9
     - Counters, AXI, self-test, changed bits and west-edge logic crowd the
       west of the block while the east is a quarter full.
     - medium
     - The counters move to the south-east and are read over a registered
       bus.
     - placement 8 layout picture; route trial 3, whose router violations
       lie four fifths west of x = 48 um (changed-bit array and leaf-table
       pairs); placements 12 and 13 and route trial 4, whose global-route
       overflow (141) lies wholly west of x = 48 um, and whose nine
       detailed-route violations lie between x = 33 and 38 um; placement 14,
       whose global route overflows by 76, all west of x = 48 um: the west is
       still the block's crowded side

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset alone pulls a raised ``axi_rvalid`` low without a
       handshake, and an ``axi_awready`` cut by the raw reset just before an
       AXI edge can still be seen high by the fabric, which then waits for a
       response that never comes.
     - high
     - The AXI outputs are gated by ``rst_axi_n`` only. While the core is in
       reset the slave lowers its readys, holds raised responses until
       accepted and answers caught requests with SLVERR.
     - ``test=axi`` and ``test=resets`` (core reset alone during AXI
       transfers)
   * - S2
     - An egress update of entry (L, 5) taken three cycles after an ingress
       descriptor for leaf L sets the changed bit after that descriptor's row
       was read. The descriptor sends the older metric and clears the bit two
       edges later, so the newer metric is marked as sent.
     - medium
     - A clear is not issued when an egress update of the same entry was
       taken after the metric that is being sent.
     - ``test=collisions`` (clear against a later update at distances 1 to
       5)
   * - S3
     - The plan did not say which metric goes into the outgoing descriptor.
       With ``max(local, remote)``, an old remote metric is folded back by
       the spines and returned as feedback, and the path reports it for as
       long as the flowlet sends.
     - medium
     - The field carries the local estimator metric of the chosen path, for
       hits and new flowlets alike.
     - every run (the model builds the field from the local metric)
   * - S4
     - With feedback for one half of the leaves in every cycle, the aging pass
       takes the to-leaf write port after an interval and drops a feedback
       write that the block is required to make.
     - medium
     - The age bits move into flip-flops beside the changed bits, so aging
       uses no write port and drops nothing; the drop counter is gone.
     - ``test=feedback``
   * - S5
     - Feedback written one cycle before the aging pass reaches its row is
       aged at once and reads as remote metric 0.
     - medium
     - A 16-bit mask records which paths of the next row got feedback during
       the interval, and only the other paths are aged.
     - ``test=feedback`` (a path fed during the interval keeps its age bit
       clear)

Review of the revised plan
--------------------------

The revision moved the age bits into flip-flops, changed the feedback and
clear rules, and fixed the AXI reset behaviour. It was reviewed again in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With no changed entry, every descriptor resent the entry of a rotating
       path. An old metric 7 for a path that leaf A no longer uses came back
       from leaf B every 16 descriptors, counted as fresh feedback and was
       never aged, so A avoided the path for ever.
     - high
     - Only changed entries are sent, and only valid feedback clears an age
       bit or keeps a path from being aged.
     - ``test=feedback`` (an unused path ages out while the far leaf keeps
       sending)
   * - F2
     - The feedback metric was read after *s* + 1 but the changed row after
       *s* + 3, so one update taken at *s* + 2 was sent three times, twice
       with the old value.
     - medium
     - Every input of the decision is taken after *s* + 3; the leaf tables
       merge the three newest updates, and only an update taken at *s* + 3
       cancels a clear.
     - ``test=collisions``
   * - F3
     - An AXI handshake could take place at the first edge of the core reset,
       and the outcome of a request whose apply edge fell in the reset was
       not defined.
     - medium
     - A request met by the core reset at any AXI edge from its handshake to
       its response gets SLVERR, and the slave takes no new request while it
       sees the reset. The readys stay on AXI registers, because a core
       register cannot meet the AXI output budget.
     - ``test=axi``, ``test=resets``
   * - F4
     - A write taken just before ``rst_axi_n`` fell was still applied,
       against the stated drop, and a slave not yet reset by its synchronizer
       could drive random outputs once the raw reset rose.
     - medium
     - The interface states that such a write is applied and only its
       response is lost; the outputs stay low until the synchronizer
       releases, and ``clk_axi_en`` must alternate during the reset.
     - ``test=resets`` (AXI reset in each cycle of a transfer)
   * - F5
     - A registered and a combinational ready both met the stated AXI
       handshake, so two correct slaves returned different data for a read
       and a write of one address.
     - medium
     - The handshake edge and the meaning of a waiting write are stated
       exactly.
     - ``test=axi``
   * - F6
     - The age array adds about 6,000 cells that no estimate held, and placed
       beside the leaf tables it crowds the west again.
     - medium
     - The size estimate includes it. It is laid out as an array in the band
       between the leaf-table pairs, from their west edge east to flowlet
       ways 0 and 2 (see P1 to P6).
     - first synthesis run record; placement 17 and its global route
   * - F7
     - Counter increment edges and the counts of a descriptor with no path
       were not exact.
     - low
     - Exact edges and counts are stated.
     - ``test=axi``, ``test=flowlets``
   * - F8
     - An interval timer written to 0 and back had three readings.
     - low
     - The timer is set to 0 at every edge while its interval is 0.
     - ``test=feedback``
   * - F9
     - The self-test phases summed to 918 cycles against an end at *B* +
       920, and the status edges were missing.
     - low
     - The two finishing cycles and the status edges are stated.
     - ``test=bist``
   * - F10
     - A report taken at edge *E* fell into the last reset edge and was lost
       against the stated rule.
     - low
     - Reports are taken at every edge after *R*.
     - ``test=resets``

Review of the timing changes
----------------------------

After placement moved the flowlet write-back, the leaf-table merge, the
changed-bit search, the counter edges, the AXI readys and the aging visit,
those changes were reviewed again. No fault was found in the first four or in
the held aging visit.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - ``rst_n`` falls one core cycle before an AXI edge at which the slave's
       ready is already high. The handshake takes place while the registers
       are in reset, and the request is answered with SLVERR.
     - medium
     - None. Gating the readys with the raw ``rst_n`` would also need the raw
       reset in the slave's own state logic, or the slave would take a
       request that the master never saw, and then return an unrequested
       response. The slave itself is not in reset, and the interface states
       the SLVERR outcome.
     - ``test=resets``, ``test=axi`` (core reset in each cycle of an AXI
       transfer)
   * - A2
     - A master whose valids fall only at its next clock edge after
       ``rst_axi_n`` falls can have a write applied that it never saw
       accepted.
     - low
     - None. AXI requires the master's valids to be low while its reset is
       low, and the interface states it. Feeding the raw reset into the
       slave's state logic would make it asynchronous to its clock.
     - not tested: the bench master follows the rule

Review of the age-bit array
---------------------------

Placement 16 fixed the 2,048 age bits as an array before global placement.
The change to ``flow/global_place.tcl`` and the floorplan text of the
specification were reviewed by a review that had no part in them, from the
script, the leaf-table RTL and the placement 16 record, without a database.
No fault was found in the freeing of the fixed cells for repair, their
legality on the frozen outline, the fit of a bit and its gates in the bit
pitch, the shared procedures' result for the changed-bit array, scan
restitching or the row clock gating.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Each age row's clock spans about 50 um, so the tree must still buffer
       below all 128 row gates, and the fault that the array is meant to cure
       (route trial 5: age leaves 285 ps late, setup -285 ps, hold -216 ps at
       the age bits' scan inputs) is not shown at placement.
     - medium
     - None in the flow. The tree and global route of placement 17 show it:
       the worst setup endpoint at global route is an age bit at -26.7 ps,
       and the worst core-clock hold is at an age bit's scan input at
       +5.1 ps.
     - route trial 6 record (tree, global route, and sign-off's clocks
       check, which passes after the setup ECO)
   * - P2
     - Placement setup grew worse (placement 16: -5.5 ps, TNS -134 ps against
       -2.7 and -13), the record named no endpoint, and the script's comment
       places the array towards readers that the RTL does not put there.
     - medium
     - The comment no longer names the readers. Placement 17's worst
       endpoints are in feedback selection, the path counters and the
       estimator accumulators, none in the age array.
     - route trial 6 record (placement 17, ``place_timing.txt``)
   * - P3
     - The specification placed the array between the leaf-table pairs, but
       it runs 27 um east of them, between flowlet ways 0 and 2.
     - low
     - The floorplan text gives the array's extent from the pairs' west edge
       to ways 0 and 2.
     - specification, Floorplan, against the ``age-bit array`` line of the
       global placement log
   * - P4
     - Review row F6 still placed the array east of the to-leaf pair.
     - low
     - F6 is updated.
     - this table
   * - P5
     - The script's row lookup does not check that a row spans the array's
       width, ``free_x`` ignores macros, and the counts of fixed gates are
       printed but not checked. A core lower than about 114 um would fix age
       bits on the way 0 and 2 macros without an error.
     - low
     - Made in part. Every cell that the script fixes is checked against
       the macros and the core, and an overlap stops the stage. The row
       lookup and the counts of fixed gates are still not checked.
     - the stage's fixed-cell part on route trial 20's scan database with a
       free row after every age row: 341 overlaps and a stop; with the
       committed layout, 24,040 fixed cells clear of the macros
   * - P6
     - Placement 16 ran on one thread on a database with the older M7 straps,
       so its figures are not shown to be what the committed flow gives.
     - low
     - None needed. Placement 17 is the committed flow from a clean build on
       14 threads: estimated overflow 19, no global-route overflow.
     - route trial 6 record


Review of the power grid
------------------------

Route trial 7 made the grid denser for static drop (``e025137``) and let the
placer read the global route's layer margins (``f273289``). Both changes
and the specification's power-grid text were reviewed by a review that had
no part in them. It built the grid again on one thread from the committed
script and ran the kit's deck on the supply shapes alone, without a placed
or routed database. No fault was found in strap widths and spacings, the
via arrays (V5 from the macro grid to M6 included), the M7 bands across the
whole die, the spacing of macro-grid and core-grid M5 straps (1.105 um at
the closest), or the bump map, which the script writes byte for byte as
committed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - M6 straps every 2.7 um take 31.4% of the M6 tracks (15.7% before),
       over the macro rows too, where M6 is the only east-west layer, and the
       first placement on the new grid diverged.
     - high
     - The placer reads the global route's margins (``f273289``). The global
       route and detailed route of route trial 7 are the test.
     - route trial 7 record (global route overflow 0, detailed route clean
       in 14 rounds)
   * - G2
     - The band check of the second M7 pair compared the strap's centre line
       with the band edge, so a strap could reach 0.272 um into a band
       without an error, and the comment gave a clearance of 0.39 um where
       the strap keeps 0.116 um.
     - medium
     - The check uses the strap's edge and the comment gives 0.116 um. The
       grid built by the new script is the same shape for shape (130,338
       supply shapes) as route trial 7's.
     - the floorplan own check on the final database (M7 bands)
   * - G3
     - The macro grid's M5 straps take 59 of the 174 M5 tracks over each
       macro (29 before), and 35 of the 109 north and south pins over the
       macros now sit on a blocked track.
     - medium
     - None needed while the route is clean: the nearest pin is 0.857 um from
       a strap end.
     - route trial 7's detailed route and sign-off's routing check
   * - G4
     - The two layer-margin lines stand in four scripts (placement, global
       placement, global route, ECO), so they can drift apart again.
     - medium
     - The layers and margins are set once, in ``set_routing_resources`` of
       ``flow/setup.tcl``, which every stage calls (``d23624a``).
     - the floorplan own check's routing-layer item reads the setting
   * - G5
     - The drop figures behind the grid stood only in a script comment and a
       commit message.
     - medium
     - The route trial 7 record gives the study and its tables, and the
       script's comment is cut to the reason.
     - route trial 7 record
   * - G6
     - The specification said that the SRAM model has no power data and then
       that its pins carry energy, and 6.1 + 2.0 mW is not 8.2 mW without
       the data pins' share.
     - low
     - The text separates the array's missing power from the pins' energy
       and names the data pins.
     - specification, Power grid
   * - G7
     - 174 partial V5 cuts stand at the macros' edges. They pass the kit's
       deck on the supply shapes, but sign-off's drc reads 50 of its 247
       windows.
     - low
     - None.
     - sign-off's drc (in part)
   * - G8
     - The bump map is compared with the committed one only by
       ``make signoff``, not in CI.
     - low
     - ``make ci`` compares the grid build's bump map with the committed one
       after placement (``d23624a``).
     - ``make ci``


Faults found in closure
-----------------------

Route trial 7's sign-off left four misses. Each was traced to a fault of the
flow, fixed in the stage that made it, and judged at the cheapest stage that
shows it before the next full run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The ECO's hold round repaired to a 10 ps margin, and the whole-block
       route after it moved the clocks of two gated age rows 15.3 ps apart
       at FF (the first net of one row's tree held 18.1 fF before the round
       and 6.9 fF after it), leaving -3.35 ps on scan shifts between rows.
       A route that keeps the clock nets' wires stopped with DRT-0206 after
       198,035 violations in its first round.
     - high
     - The hold round repairs to 16 ps (``ECO_HOLD_MARGIN``), and a
       threshold-voltage stage makes LVT cells on the last hold paths RVT.
       Route trial 8 still missed by -9.26 ps after the route and -7.80 ps
       after that stage, which also made capturing registers RVT with a
       longer hold time. From ``2023a55`` the stage leaves capturing
       registers alone, and a hold patch stage after it buffers the last
       endpoints under 3 ps and routes only the new nets (K6, K7).
     - route trial 8 and 9 records
   * - K2
     - The register ``quant_shift_replica[18]`` (SDFHx1) drove 8 loads 47 um
       away from the west end of its net, where its input pulled it at no
       cost to the output net's length. Its slew was 183 ps at SS on
       placement wires, 225 ps after the detailed route and 332 ps after the
       ECO's route, against 320 ps.
     - medium
     - At global route, a register output over 150 ps at a load drives a
       BUFx4f placed beside the register. The threshold-voltage stage
       reports every register output over 304 ps.
     - route trial 8: sign-off's electrical check passes, and no register
       output is over 304 ps (worst 235 ps)
   * - K3
     - The tree builder left single registers on upper nets of the tree
       (six on placement 18's tree). One of them,
       ``u_flowlet.way[0].half[1].u_sram.write_enable``, sat on a level-2
       net of 15 loads 47 um from its driver and read 73.6 ps of clock slew
       at TT against 60 ps.
     - medium
     - After the tree is built, such a register moves to the leaf below its
       net with the nearest pin.
     - route trial 8: sign-off's clocks check passes, worst register clock
       pin 46.8 ps at TT
   * - K4
     - The port registers sit behind three clock gates and on the ungated
       register tree, and the tree builder left the gated groups 24 to 36 ps
       ahead of the ungated one at SS (placement 18's tree), so that moving
       single registers between leaves could not bring the spread under
       30 ps.
     - medium
     - A gated group more than 12 ps ahead of the ungated one gets a BUFx8
       after its gate, at the tree stage and again in the ECO on the
       extracted tree. Leaf buffers for early registers left the ungated
       registers spread over 44 ps on the tree stage's test and were
       dropped. Route trial 8 came out at 67.7 ps at SS, because the
       placement estimates put one gated group 26 ps earlier than the
       extracted wires did. Open.
     - route trial 8 record, own port-skew check
   * - K5
     - The ungated register tree has one level-2 net a quadrant, each a
       BUFx12 driving 12 to 15 leaf buffers over about 70 x 60 um. The far
       leaf buffers read 105 ps of slew at TT and 114 ps at SS (route
       trial 7). Sign-off's clock check reads register and macro clock pins
       only, where the worst is 54 ps at SS.
     - low
     - Splitting those nets by a new level gave their leaves one more level
       than the quadrant that was not split (51 ps of port-register spread).
       From release 1.2 a slow net's buffer is cloned instead, so the branch
       keeps its depth, and the leaves are balanced after it (rows C1, C4).
     - own clock-slew check on the closing run
   * - K6
     - The flow's stages read the constraints before the extracted wires.
       The port budgets take their reference register from the mean clock
       arrival when the SDC is read, so without wires they timed the ports
       against another register than sign-off does. On route trial 8's
       first patched database the hold patch saw the path from
       ``scan_in[9]`` at +3 ps or more where sign-off read -7.03 ps.
     - high
     - Every stage that times after the tree, and the project's own timing
       checks, load the wires first: the ECO rounds and the
       threshold-voltage stages their SPEF, the tree and global-route
       stages their wire estimates. On route trial 9's final database each
       stage's set-up then gives sign-off's reference registers and every
       endpoint's slack at SS and FF within 0.001 ps, where the old order
       was off by up to 19 ps on about 690 endpoints.
     - run record "Stage timing against sign-off"
   * - K7
     - A hold buffer ahead of one load of a multi-load net takes that
       load's wire off the net, so the other loads get faster. On route
       trial 8 a macro input went from +3.04 to -4.10 ps at FF that way.
     - medium
     - The hold patch buffers every load of the net within 10 ps of its
       margin together, and its check times the whole block afterwards.
     - route trial 9 record

Review of the hold patch stage
------------------------------

The hold patch stage (``flow/eco_hold_patch.tcl``) was reviewed from its
script, the Makefile recipe, the constraints and the kit's Liberty, by a
review with no part in writing it, before the closing run used it. Nothing
was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The check step only printed its figures, so a hold or setup miss or a
       broken slew, capacitance or fanout limit still gave a database that
       fill and sign-off took.
     - high
     - The check fails on a hold miss at either corner, a setup miss at SS
       and any electrical violator.
     - seen to fail at FF on route trial 8's first patched database
       (-7.03 ps), and to pass at SS there
   * - H2
     - A load under the margin that failed the setup test stayed on the
       net while the rest of its group moved behind the buffer, which makes
       it faster.
     - high
     - A group is buffered whole or not at all, and a group left alone is
       named in the log.
     - the stage's check (H1)
   * - H3
     - Output ports that miss hold were skipped without a word.
     - medium
     - They are named in the log, and the check fails on them.
     - the stage's check (H1)
   * - H4
     - The stage times func alone, where shift has its own port budgets
       from the scan clock's mean arrival.
     - medium
     - The stage lists the endpoints under 3 ps at FF in func and in shift
       and buffers every net of either list once, with the larger buffer
       count. Its check times both modes at SS, TT and FF and fails on a
       hold miss in either. On route trial 9's hold threshold-voltage
       database shift read -8.11 ps against -6.95 ps in func, and seven
       uplink estimator inputs were under 3 ps in shift alone.
     - the check in shift at FF fails on that database (-8.11 ps); on the
       database that the stage routed from it (109 nets, 102 in func and
       72 in shift) hold reads +3.04 ps at FF in shift and +2.85 ps in func
   * - H5
     - Loads 13 ps or more above the margin stay on the driving net, whose
       wire is routed again, so they get faster.
     - medium
     - The check times the whole block after the route.
     - the stage's check (H1)
   * - H6
     - The delays counted per buffer were below the kit's tables: at least
       12.8 ps at FF and 30 to 45 ps at SS against 9 and 25 ps.
     - medium
     - Setup is tested at 45 ps a buffer. The hold count keeps 9 ps, which
       can only give more delay than needed, and setup is tested for it.
     - the stage's check (H1)
   * - H7
     - A group has no limit on its loads, and one BUFx4f drives them all.
     - medium
     - A group of more than eight loads is split along its longer side
       into equal parts of at most eight, each behind its own buffers at
       its own centre. Every part leaves the net, as H2 requires.
     - the stage on route trial 9's database: the 9 macro inputs on
       ``net10961`` went behind two BUFx4f (5 and 4 loads)
   * - H8
     - The retry on DRT-1231 takes the wires off every net of the cell,
       clock nets included, and nothing checks that clock arrivals stay
       where they were.
     - medium
     - Before it changes anything the stage records a SHA-256 digest of
       the wire encoding of every clock net (those marked as clock nets
       and those that the timer traces, 2,240 on route trial 9) and the
       rising arrival of every clock pin in func (10,394 register, macro
       and clock gate pins) at FF and at SS. Each check compares the
       digests and fails on a clock net that is lost, unrouted or new. A
       changed wire alone is reported. The checks in func at FF and SS
       compare every recorded arrival and fail if one moved by more than
       1.0 ps, or if the record is missing or unreadable. The checks at
       TT and in shift report the changed nets only, because the wires
       are shared by both modes and the shift constraints give no arrival
       at most clock pins. The retry on DRT-1231 takes the wires off the
       cell's signal nets only and stops on a clock pin. The rule that any
       changed clock wire fails is not held. The router rewrites pin
       access of clock nets beside the new buffers and cannot be told to
       keep those wires (fixed wires stall it). On route trial 9's
       database it rewired ``clknet_leaf_1_clk_regs`` and
       ``clknet_leaf_27_clk_regs``, whose 45 clock pins moved by at most
       0.27 ps at FF. Over all recorded pins the largest change is 0.52 ps
       at FF and 0.88 ps at SS (``request_write/CLK``).
     - the stage on route trial 9's database, with all six checks passing;
       the check in func at FF fails when one pin of its arrival record is
       moved by 2 ps (``tests/cases/clock_arrival_shift.tcl``). From
       ``dacdac7`` the literal rule is held: a clock net whose wire changed
       fails every check, and arrivals are reported only. In route trial 13
       the arrival rule had failed with no clock wire changed (coupling to
       the new wires moved 31 pins by up to 1.48 ps at SS), and the literal
       rule then failed on two rewired leaf nets (6.31 ps at SS). With a
       1 um stub on ``axi_clk`` (``tests/cases/clock_wire_stub.tcl``) on
       route trial 13's database after the threshold-voltage stages, the
       check in func at FF failed with "1 clock nets rewired: axi_clk",
       beside that database's known hold miss of -3.42 ps. In route trial 14
       the patch rewired no clock net. In the continuation on that run's
       database its 17 buffers rewired one age-bit leaf at a register's
       clock pin beside a new buffer, and with two sites of padding around
       the buffers another one, so the rule fails there. Open
   * - H10
     - The ECO's hold round routes the whole block after the setup round's
       slew split, and nothing after it splits a net. Route trial 13 left
       ``net13029`` (a BUFx5 to 73 scan-enable pins) at 334.6 ps against
       320 ps at SS, and the hold patch's electrical check failed.
     - high
     - In ``dacdac7`` the hold patch split nets over 300 ps at a load at
       SS into groups behind buffers. In route trial 13 the route of those
       buffers rewired two clock leaf nets among the age bits, and the
       checks failed. The split then moved to a slew patch stage after the
       ECO and ahead of the port-register patch (rows S6 to S13). Not yet
       run in a closing run. Open.
     - route trial 13 record
   * - H9
     - The stage did not insist on one corner, kept an old router report
       and did not check parasitic annotation. Its stamp does not name the
       hold round's SPEF or the port-budget procedures of the sign-off
       installation.
     - low
     - One corner is required and the old report is removed. The SPEF
       changes only with the hold round's database, which the stamp names
       through the threshold-voltage stages. Annotation is left to
       sign-off's parasitics check.
     - sign-off's parasitics check

Review of the feedback start and flowlet age
--------------------------------------------

Two decision faults changed the architecture. The feedback search started at
a count of all ingress descriptors, so one leaf's start could stay on one path
for ever while the paths ahead of a changed one kept changing. A flowlet
entry's liveness compared a 14-bit age modulo 2^14, so an entry idle for
*n* x 2^14 + *d* ticks with *d* below ``GAP`` read as live. The search start
became a count per leaf, and each flowlet set got two young-half flip-flops
with retirement of old entries by a timestamp write, ``GAP`` becoming 13
bits. The specification and interface texts of both were reviewed by a
review that had no part in them, from the requirements and the plan alone,
with a cycle model of the rule against the mechanism. It found the per-leaf
count exact (back-to-back descriptors to one leaf, bubbles, no-path
descriptors, traffic to other leaves) and the bound of 17 descriptors tight,
and the retired entries, ``GAP`` at 0 and 8,191, ``TICK`` writes, the first
write-back after reset, self-test and initialization as the interface states.
It did not check timing, power, IR drop or scan balance, and it did not read
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The text made a set young at the write edge *x* + 7, so a turn of
       bit 13 at *x* + 4 to *x* + 6 was lost. An entry that the decision
       found young on its last half could then read young after a second
       turn and hit on a path idle for more than 2^14 ticks.
     - high
     - The RTL carries the set's halves with the write-back and turns them
       at each of those edges. The text now says so.
     - bench, ``test=flowlets``; route trial 15's sign-off bench
   * - L2
     - The flip-flops are read in I2, and turns at *s* + 2 and *s* + 3 were
       not said to apply, so an entry written at the first tick of a half
       read young with age 0 two turns later.
     - high
     - The RTL turns the read halves in I3 and I4. The text now says so.
     - bench, ``test=flowlets``
   * - L3
     - The I5 correction did not cover the retirement mask. With two
       back-to-back lookups of one set, the first replacing an old entry and
       the second writing another way, the second's I4 view still marked
       the first's new entry old and retired it.
     - high
     - The RTL drops the previous descriptor's written way from the mask
       when the set index is equal. The text now says so.
     - bench, ``test=flowlets``
   * - L4
     - Retirements were not forwarded. A lookup at distance 5 reads on the
       retirement's write edge and gets the complement of the new timestamp
       bits, which can read young with age 0.
     - high
     - Copies of the retirement mask follow the write-back register, and a
       way retired at distance 5 is taken as old in I4.
     - bench, ``test=flowlets``: six lookups at distance 5 behind two
       write-backs of one set that both retire its old way, which hit the
       retired way on the RTL of ``ebbffbe`` (before the guard) and restart
       on the current RTL
   * - L5
     - The change raises the standard-cell area at the frozen outline from
       8,225.7 to 9,516.6 um2 in synthesis, 57.9% starting utilization
       against the 52% that set the outline (58.2% in the floorplan of route
       trial 15, with the flip-flops at their scan area).
     - high
     - None. The outline stays as frozen, because the chip top places it
       eight times, and the 1,536 new flip-flops are the least state that
       keeps liveness exact with no spare bit in the macro word. The layout
       run on the changed netlist is the test. Open: route trial 15 routed
       globally with no overflow, but its detailed route was still 1
       violation short after 48 of 64 rounds when the session ended, at 65%
       utilization after the clock tree against the frozen RTL's 58%.
     - route trial 15
   * - L6
     - The Size section's estimate and range no longer matched synthesis,
       and its rule for the number of ways was already exceeded.
     - medium
     - The section gives the synthesis counts of the frozen and the changed
       RTL. The ways stay at 4: one way's logic (about 3,000 cells) would
       not bring the outline back to 52%, and requirement 1 plans 2,048
       flowlets in four ways.
     - reading
   * - L7
     - The text did not say that the self-test's clear leaves the per-leaf
       counts, which sit behind the same row gates.
     - medium
     - The counts step only for a valid descriptor leaving I5 and reset
       only with the core. The text now says so.
     - bench, ``test=bist``
   * - L8
     - Wording: the I3 add lacked "when it goes to the same leaf", the
       memories section still drove all 64 mask pins by a half select, and
       the floorplan did not place the new flip-flops.
     - low
     - Fixed in the text.
     - reading

Faults found after release 1.1
------------------------------

Release 1.1 (route trial 9) gave SIGNOFF PASS, but the own port-skew check
failed on it, its clock tree missed the specification inside the tree, and its
flow timed some stages against other port constraints than sign-off. Each row
was fixed in the flow. Route trial 10, the closing run meant for release 1.2,
stopped in the ECO's hold round (row C6), and route trial 11 failed sign-off's
clock check on one leaf that the ECO had overloaded (row C7).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Neither SDC named a clock-path slew limit, so nothing held the tree
       to the specification's 60 ps: sign-off's clock check reads register
       and macro clock pins only (46.8 ps at TT), while the own report read
       103.2 ps at TT and 112.9 ps at SS at the input of
       ``clkbuf_leaf_27_clk_regs``, and 74.3 ps at SS inside the tree of
       ``u_ingress.stage[5]``.
     - high
     - Both SDCs set ``set_max_transition -clock_path 60`` on their clocks,
       held at every corner. The tree stage and the global-route stage mend
       every clock net over 40 ps at SS on the global routes (rows T1, T2).
     - own clock-slew check on route trial 10's routed database: no pin
       over 60 ps at SS, TT or FF (worst 45.1 ps at SS, from 113.0 ps). The
       final database and sign-off's electrical check are not yet run
   * - C2
     - The own clock-slew check printed PASS, "not applicable", when the
       SDC set no limit.
     - medium
     - The check holds every clock-network pin to the SDC's limit at each
       corner and to 60 ps at TT, and fails when a clock has no limit.
     - its self-test (a 5 ps limit, and an SDC with no limit); route trial
       9's database fails at every corner (56 pins over at SS)
   * - C3
     - The ``clk`` port's net ran from the south pin to a root buffer near
       the core's centre: 113.0 ps at SS and 76.4 ps at TT at
       ``clkbuf_0_clk/A`` with the SDC's BUFx2 driving cell.
     - medium
     - A root buffer sits at the pin. The SDC states the BUFx2 driving cell
       on ``clk`` with its reason, and the integration notes give the edge
       that the top must deliver.
     - own clock-slew check on route trial 10's routed database: 15.6 ps at
       SS at the root buffer's input
   * - C4
     - The core clock's 563 port registers spread over 67.6 ps at SS and
       60.6 ps at FF against the specification's 30 ps. The tree stage had
       balanced them on placement estimates, and the late end sat on the
       slowest leaf of the ungated tree.
     - high
     - The tree stage and the global-route stage balance each leaf of port
       registers on the global routes, by a buffer ahead of its driver and
       by the driver's size (trial: 19.0 ps at SS on the last global route).
     - own port-skew check on route trial 10's routed database: 23.5 ps at
       FF, 42.3 ps at SS (the detailed route moved the leaves 21 ps further
       apart than the global route left them); route trial 11's final
       database: 66.9 ps at SS, 38.1 ps at FF (row C7). Open
   * - C5
     - Route trial 9 moved its checkout across four commits during the run
       and had its pending list put in place by a script.
     - medium
     - The closing run reads one commit in a checkout of its own, with the
       pending list that the commit holds.
     - route trial 10 record
   * - C6
     - The ECO's setup round moved every register off two leaves of the
       tree, and the hold round's whole-block detailed route stopped with
       DRT-0222 on their buffers, which drove nets with no load (route
       trial 10). The tree stage had left two more such buffers.
     - high
     - Every register move ends by removing each clock buffer without a
       load, and any buffer above it left without a load in turn.
     - route trial 10's ECO setup database: six buffers removed, no clock
       net without a load left; route trial 11 removed one and its ECO
       routed clean
   * - C7
     - The ECO's setup round moved 33 port registers between leaves on the
       extracted tree and put 28 on a BUFx4 leaf. After the hold round's
       whole-block route that leaf read 436.9 to 447.3 ps at SS and 89.4 ps
       of clock slew at its registers, and sign-off failed its clock slew
       at TT (66.6 ps) and port skew (44.8 ps from the mean against 44.4 ps)
       there (route trial 11).
     - high
     - The ECO moves no register and delays no clock gate. A port-register
       patch after the ECO balances the leaves on the extracted wires of
       its route, and routes only the nets that it changes (rows E1 to E4).
     - planned on route trial 11's ECO database: 25.6 ps at SS, that leaf
       within it. Not yet run in a closing run
   * - C8
     - The global-route stage cloned the buffer at the ``clk`` pin, an
       SLVT BUFx12 that its list of sizes did not hold, so the port drove
       two buffers (route trial 10).
     - low
     - The buffer at a clock pin is only sized up, in its own flavour.
     - route trial 10's tree-stage database: BUFx12 to BUFx16f to BUFx24,
       then left alone

Review of the clock-tree stage
------------------------------

The tree stage of release 1.2 (``flow/cts.tcl`` with ``flow/clock_repair.tcl``
and ``flow/port_clocks.tcl``) was reviewed from its scripts and from the logs
and databases of its trial on route trial 9's placement, by a review with no
part in writing it. The review ran its own global routes of the trial's
database at SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The stage judged slew and port-register arrivals on a global route
       made with the tree builder's double-spacing rules still on the clock
       nets, and before its own timing repair (4,002 hold buffers) and
       detailed placement moved cells. A fresh global route of its database
       without the rules read 106.7 ps of clock slew at SS and spread the
       port registers over 52.9 ps, where the stage had reported 57.5 ps
       and 26.1 ps.
     - high
     - The rules come off before the stage's own global route. The
       global-route stage mends the slew and balances the leaves again on
       its last route, after its timing repair, and the detailed route
       follows that route.
     - global-route stage report (``grt_clock.txt``) and own checks of the
       closing run
   * - T2
     - A cloned driver's copies load the net above it, so a parent that
       met the target went over it once its children were cloned
       (``clknet_1_0_0_clk_regs``: within 40 ps, then 69.1 and 77.5 ps),
       and a net could be left over the target without an error.
     - high
     - The slow nets of a pass are mended deepest first, and the passes
       go on until none is left (six in each stage). A net still over is
       reported, not stopped on, because the global-route estimate reads
       above the extracted wires (route trial 9: 135.0 against 112.9 ps),
       and the own clock-slew check on the final database is the judge.
     - own clock-slew check of the closing run
   * - T3
     - The leaves are balanced at SS alone, and the own check holds SS and
       FF. On a fresh global route of the trial database FF spread over
       30.7 ps where SS spread over 37.0 ps.
     - medium
     - Not made. FF followed SS within the SS figure in every trial seen
       (route trial 9: 60.6 ps at FF against 67.6 ps at SS).
     - own port-skew check at FF on the closing run
   * - T4
     - The figures the review was given came from a run of earlier files
       (four passes where the script asked for six).
     - medium
     - The closing run rebuilds every stage from one commit, and its
       records give the figures.
     - closing run record
   * - T5
     - A port-register leaf driven by a clock gate itself gets its delay
       buffer after the gate, and its net then drops out of the leaf list,
       which stopped the step measure with an unknown key.
     - low
     - The step is measured only on leaves that are still listed. No
       port register sits directly on a gate today.
     - none; found by reading
   * - T6
     - A macro's clock buffer was cloned, which put its read and write
       clock pins on two buffers, against the rule that each macro has one
       clock buffer of its own.
     - low
     - A net that clocks a macro is sized up and never cloned.
     - closing run: each macro's ``rclk`` and ``wclk`` on one net
   * - T7
     - Comments and the specification claimed more than the code does: that
       the ECO repeats the whole balance (it delays gated groups and moves
       single registers only), that no branch gets a new level (the root
       buffer at the pin and a repeater do), and that leaves end within
       half a buffer of the latest leaf.
     - low
     - The comments and the specification's clock-tree section say what
       the code does.
     - reading


Review of the port-register patch
---------------------------------

The port-register patch (``flow/port_patch.tcl``) balances the port
registers' leaves again on the extracted wires of the ECO's whole-block
route, and routes only the nets that it changes. It was reviewed from its
script and from planning runs on route trial 10's routed database, by a
review with no part in writing it. The review timed the plan at SS and FF
and ran no detailed route.

Rows E5 to E9 come from three later reviews, each with no part in the
change it read: of the crash fallback (``0b918ec``), of the slew guard
(``419a17e``) and of the flavour round (``bf91f36``). They read the scripts
and the make file and ran no tool on the design. The scratch runs named in
the rows were made on route trial 13's ECO database behind the slew patch's
first version, with the detailed route replaced by a stop where a row says
that nothing was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan was timed with the extracted wires of every net whose pins
       changed dropped, not only those of the new buffers' nets, so it read
       19.8 ps where the same plan reads 24.9 ps with those wires kept. A
       buffer ahead of a large driver moved its leaf by 17 to 18 ps, not
       the 25 ps that the plan assumes, and the stage handed on its result
       whatever the spread after the route.
     - medium
     - The SPEF is read again after the edits, so that only the new
       buffers' nets are without wires (the plan then reads 21.1 ps). Each
       round's routed database and wires are kept, and the stage hands on
       the one with the smallest spread, its input included. A second
       round runs when the first leaves more than 25 ps.
     - routed trial of the stage (run record)
   * - E2
     - The stage moves whole leaves at FF by up to the hold round's 16 ps
       margin after that round has run: on the plan, six stepped leaves
       moved by -15.0 to +16.7 ps at FF, and a new worst hold endpoint
       appeared at -29.4 ps against -27.2 ps before the ECO.
     - medium
     - Not changed in the stage. The threshold-voltage hold stage and the
       hold patch run after it and time hold on its wires, and the hold
       patch check fails on any hold miss in func or shift.
     - hold patch check of the closing run
   * - E3
     - Where a delay buffer drives the registers itself, after a clock
       gate, taking it out removes the leaf's net, and a second removal on
       the same leaf stopped with an unknown net.
     - low
     - The leaf takes the name of the net that its registers join. No leaf
       is driven so on route trial 10.
     - reading
   * - E4
     - A new buffer could take the name of one that the round had taken
       out, so that an earlier SPEF put old wires on the new nets.
     - low
     - Buffers go in before any comes out in a round.
     - planning run: no new name matches a removed one
   * - E5
     - A crash of the router in a later round (signal 11 in a second
       round, on route trial 13's ECO database behind the slew patch's
       first version) ended the process before it handed anything on, so
       the closing run would stop although the first round's database was
       on disk. A second plan of whole steps had timed worse (37.8 ps
       before sizing) than the routed first round (29.9 ps).
     - high
     - The best database and the report are written before the first
       round and around each route, renamed into place together with the
       time of writing, and the make file hands them on after a crash with
       a line in the report. A later round only resizes (from
       ``bf91f36``, swaps flavours), and a plan that does not time 1 ps
       under the best measured spread is not used. In ``e489041``.
     - scratch run of ``0b918ec`` on that database: the second round
       planned 28.9 ps against 29.9 ps and was not routed
   * - E6
     - The router can take a rerouted clock net far round its old path.
       In the scratch run a leaf whose BUFx8 driver was sized to BUFx16f
       went from 40 to 98 um of wire and 66.2 ps of slew at SS, over the
       SDC's 60 ps, while the 26 clock nets of route trial 13's own patch
       stayed within 37.6 ps.
     - high
     - A routed round whose routed nets, or any clock net whose wire
       digest changed, leave a clock net over 50 ps at SS and more than
       1 ps slower than on the input is not handed on and ends the stage.
       From ``bf91f36`` the leaves are first balanced without any route
       (row E7). Not in ``e489041``.
     - the stage's log; no routed round has run with it
   * - E7
     - Sizes change the driver's footprint, so every sized leaf's net was
       routed again, which caused row E6.
     - high
     - The first round swaps the threshold-voltage flavour of each leaf's
       buffer driver and of the buffer ahead of it (same footprint and
       pins), chosen among the nine pairs for the mean nearest the centre
       with both nets' loads under 40 ps or no slower than before. It
       routes nothing and is timed on the extracted wires, once every
       clock net's wire digest is seen unchanged. Whole steps with their
       route follow only over 25 ps, and a flavour round that does not
       help is undone first so that they can still run.
     - scratch run on that database: 27 swaps, 41.1 to 20.4 ps at SS with
       no route; own checks 20.4 ps at SS and 15.7 ps at FF, clock slew
       56.7 ps at SS and 52.0 ps at TT on a net the stage does not touch
   * - E8
     - The flavour round checked the leaf net's slew alone, not that of
       the net from the buffer ahead to the driver, and held the global
       router's incremental session open while no wire changed.
     - medium
     - Both nets are held to the limit. The incremental session is opened
       only for whole steps.
     - reading
   * - E9
     - The stage's stamp did not list ``flow/clock_wires.tcl``, which it
       sources.
     - low
     - Listed.
     - reading


Review of the ECO's incremental hold route
------------------------------------------

From ``776b70a`` the ECO's hold round routes only the nets that the ECO
changed and keeps every other wire, and the make file runs the round again
with the whole-block route when that route stops, leaves violations or leaves
a net without wires. From the commit that follows route trial 17 both rounds
route this way, violations go to the repair stage, and the whole-block route
follows only a route that stops. The change was reviewed from ``flow/eco.tcl``, the make
file's ECO rules, the two patch stages and the records of route trials 6, 11
and 12, by a review with no part in writing it, before any run of the change.
The review ran no tool. Rows I1 to I6 were fixed in ``fe0878a``, before the
closing run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The setup round's ``repair_timing`` may remove a buffer. Its loads
       then join a net whose cells are all unchanged, so that net kept its
       old wire, which ends at the removed buffer's pin. The incremental
       route skips a net that has wires, and the unrouted check passed. The
       whole-block route had hidden this.
     - high
     - Each round records every net's pins before repair, and a net whose
       pins changed loses its wires too.
     - the round's log line of nets with other pins; sign-off's LVS and
       routing checks of the closing run
   * - I2
     - A net from a port to one cell pin was neither marked for the
       incremental global route nor counted as unrouted.
     - medium
     - Ports count as pins in both places.
     - reading
   * - I3
     - On DRT-1231 the retry took the wires off every net of the cell, clock
       nets included, which moves clock arrivals after the hold repair.
     - medium
     - An incremental route stopped on a cell with a clock pin, and the
       make file then routed the whole block. From the commit that follows
       route trial 17 that cell's clock net loses its wire too and is named
       in the log, since the whole-block route takes hours on the repaired
       RTL. The router can also rewire pin access beside new cells on a
       kept clock net, which is not compared here. The port-register patch
       and the hold patch time the clocks after the ECO.
     - hold patch arrival checks and sign-off's clock check of the closing
       run
   * - I4
     - With ``ALLOW_DRC=1`` an incremental route with violations was written
       as the round's result, with no fallback.
     - low
     - Violations always fail an incremental route.
     - reading
   * - I5
     - With ``ECO_SETUP_ROUTE=1`` the setup round would route incrementally
       without a fallback, the case that crashed in route trial 6.
     - low
     - The setup round took the whole-block route whenever it routed. From
       the commit that follows route trial 17 it routes incrementally, with
       the make file's fallback, since the crash of route trial 6 had
       another cause (row I9).
     - reading
   * - I6
     - The round's violation report and its ``_drc`` database from an
       earlier attempt were not deleted before the route, and the
       fallback's message named the log without its folder.
     - low
     - Both are deleted before the route, and the message gives the log's
       path.
     - reading
   * - I7
     - Taking a pin off its net and putting it back (to mark the nets that
       the setup round left unrouted) reaches the global router, OpenSTA and
       the resizer. A cell set ``dont_touch`` would stop it.
     - low
     - Not changed. Those nets have no extracted wires, the constraints
       name ports only, and no cell is ``dont_touch`` in the hold round.
     - reading
   * - I8
     - The hold margin of 16 ps was set for a whole-block route, which
       moved two gated rows' clocks 15.3 ps apart (route trial 7). An
       incremental route moves the clocks far less.
     - low
     - From the commit that follows route trial 17 the incremental route
       is the rule and the margin is 8 ps, the clock's hold uncertainty.
       Route trial 13's round at 16 ps inserted 5,849 buffers. The hold
       patch after the threshold-voltage stages takes what is left under
       3 ps, and a whole-block fallback with this margin may leave more.
       A clock net rewired after a DRT-1231 stop (row I3) is not covered by
       the margin. Run in route trials 22 to 24: 399, 871 and 871 buffers
       from -7.27, -6.66 and -6.66 ps at FF.
     - route trial 18 record
   * - I9
     - If the incremental global route does not count the kept wires, the
       route of some 12,000 changed nets may meet crowding that it did not
       plan for, and a late failure plus the two-hour fallback would not fit
       in one session.
     - medium
     - In route trial 13 the incremental detailed route of 11,414 nets
       crashed after 12,760 checkConnectivity breaks, as route trial 6's
       had. The cause was the round's own extraction, not the count of
       nets: ``extract_parasitics`` rewrites the wire of every net in the
       session that runs it, and the detailed router cannot read those
       wires back. On the kit's small ``gcd`` block, routed by the stock
       flow, an incremental route of every fiftieth signal net ended clean
       on the routed database, and on the same database written after an
       extraction it found 10 nets broken and crashed (route trial 18
       record). From the commit that follows route trial 17 the rounds read
       the SPEF that the previous stage wrote after its database, and both
       rounds route incrementally. Run in route trials 22 to 24 with no
       crash: the setup round's route ended clean in each, and the hold
       round's stopped at about 400 violations, which go to the repair
       stage.
     - route trial 18 record


Review of the slew patch stage
------------------------------

The slew patch (``flow/slew_patch.tcl``) splits the nets that the ECO's
whole-block route leaves over the slew limit, ahead of the port-register
patch, so that the hold patch adds hold buffers only (row H10). Its first
version was reviewed from its script, the make file and the stages around it,
by a review with no part in writing it. The review ran no tool. The fixes
below were made before the stage's first run in the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S6
     - Nothing compared the clock wires around the stage's route, and the
       port-register patch times only the port registers' leaves, so a
       rewired leaf elsewhere would go unseen and become part of the hold
       patch's record.
     - medium
     - The stage records every clock net's wire digest before the route
       (procedures shared with the hold patch in ``flow/clock_wires.tcl``)
       and reports the rewired nets after it. It does not fail on them,
       because the later stages time setup, hold and the port registers on
       these wires. Arrivals are not compared.
     - the stage's log
   * - S7
     - The hold patch's own split still ran, so a net skipped here could
       be split in the last stage, the case of row H10.
     - medium
     - The split is taken out of the hold patch, whose electrical check
       fails on any net left over. The selection code now stands in the
       slew patch and in the ECO's setup round (``flow/slew_split.tcl``),
       which the stamps of the finished stages kept unchanged.
     - the hold patch's log
   * - S8
     - At 300 ps the stage splits nets between 300 and 320 ps that the
       threshold-voltage stage would mend by a flavour swap, at the cost of
       buffers and a route.
     - medium
     - Nets over 320 ps are split, and nets over 300 ps only where the
       driver is a register or a clock gate, which keep their flavour.
     - the stage's log against the threshold-voltage stage's swap count
   * - S9
     - A net with one load, driven by a port or by more than one driver,
       was skipped without a message. A net with a load short of setup is
       skipped whole, and nothing times the new wires.
     - medium
     - Every net over 300 ps that is not split is reported with its reason.
       A net short of setup stays whole, and the hold patch's electrical
       check judges the new wires. Open.
     - the stage's log; hold patch checks
   * - S10
     - No check for nets left without wires after the route.
     - medium
     - The stage fails on any net with two or more pins and no wires.
     - the stage's log
   * - S11
     - Selection tested clock nets by the timer, wire removal by the
       database's net type, and the DRT-1231 retry stopped on any clock net
       of the cell.
     - low
     - Only nets that the database types SIGNAL and that no clock pin
       joins are split. The retry still stops on a cell with a clock pin.
     - reading
   * - S12
     - Nets with a macro pin were not excluded, although the macros have a
       typical-only timing view.
     - low
     - They are skipped with a message.
     - reading
   * - S13
     - Comments in the make file, the README and row H10 said the split
       lived elsewhere, and the stage's header told history.
     - low
     - The texts say what the code does. The 45 ps buffer delay of the
       setup test was set for BUFx2 and BUFx4f, not for a BUFx6f driving
       40 loads. Not changed.
     - reading


Review of the incremental ECO rounds and the route repair
---------------------------------------------------------

From ``2c43fd5`` both ECO rounds read the SPEF of the stage before, route
only their changed nets, fall back to the whole-block route only when that
route stops, and hand violations to the repair stage. The detailed route
stops after 20 rounds and its violations go to the same repair stage, and
the global-route stage repairs again after the port-register balance. The
change was reviewed from its diff and the stages around it, by a review
with no part in writing it, before any run of it on this design. The review
ran no tool on the design. The fixes were made in ``581fee2`` and the
commits after it, before the closing run of ``0ca6723``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A violation database from an earlier attempt could be taken by the
       make file for this round's and repaired, since the round deleted it
       only just before its route, and the repair stage wrote its own
       failure over its input.
     - high
     - The make file deletes it before the round, the round deletes its
       reports, SPEF and marker at its start, and the repair stage writes
       its failure as ``NAME_repair_drc.odb``.
     - reading
   * - R2
     - The repair stage's timing report took the name of the last net that
       it touched.
     - medium
     - The stage's name has a variable of its own.
     - reading
   * - R3
     - A round that failed after writing its database and SPEF, in a report
       or at exit, was thrown away for a whole-block route.
     - medium
     - The round writes ``eco_KIND.done`` after its last report, and the
       make file takes a round with that marker as made.
     - reading
   * - R4
     - More violations than the repair stage takes (then 200) end the flow,
       and the stage had never run on a routed database.
     - medium
     - The stage takes any number of violations. It fails before its first
       route when that would take the wires off more than a fifth of the
       routed nets (a whole-block route then serves better), and when
       violations remain after its last round. A copy without the limit
       cleared route trial 23's 412 in one round (5,906 nets routed again,
       418 of them clock nets), and the guard was seen to fail on a
       floorplan database with every net listed.
     - route trial 23 record
   * - R5
     - Rows I3, I5, I8 and I9 and the README did not yet say what the change
       does, and the crash's cause rested on a reproduction with no record.
     - medium
     - The rows and the README were rewritten, and route trial 18's record
       gives the reproduction. The change is marked as not yet run on this
       design.
     - reading
   * - R6
     - A round with ``ECO_ROUTE=0`` wrote no SPEF, and the next round could
       read an old one. ``clean-flow`` kept the SPEFs.
     - low
     - The option is gone, and ``clean-flow`` removes SPEFs and markers.
     - reading
   * - R7
     - The ECO stamps missed ``ALLOW_DRC`` and the SPEFs that the rounds
       read.
     - low
     - Both are stamped, and each SPEF is made with its database.
     - reading
   * - R8
     - Where the repair stage made a stage's database, older route reports
       stayed in place, and no antenna check ran.
     - low
     - Each stage deletes its reports at its start, the route stage was
       split from its repair, and the repair stage runs the antenna check.
     - reading
   * - R9
     - The new legalization in the global-route stage could move the
       balanced leaves.
     - low
     - Every cell that the repair left alone is locked around it.
     - reading


Review of the ECO rounds' flavour swaps and margins
---------------------------------------------------

Commit ``f8092cc`` changed the ECO rounds after route trial 22's setup round
lost 102 ps on detours: the incremental global route runs without the layer
margins, and a flavour-only swap keeps its cell locked and is not counted as
changed. The change was reviewed from its diff, by a review with no part in
writing it, while route trial 23 ran it. The review ran small sessions on a
copy of the kit's ``gcd`` block and no tool on this design. Rows M3, M4 and
M5 are made, and row M1 in part; row M2 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The global router is opened for incremental routing before repair,
       so it sees the flavour swaps: on ``gcd``, 5 cells swapped from R to
       L under an open incremental route left all 10 of their nets without
       wires after ``global_route -end_incremental``, and the detailed route
       laid at least 2 of them differently. The same swaps with no
       incremental route open kept every wire. The round's count of nets
       routed again leaves those nets out, and the port-register patch's
       second round swaps flavours the same way.
     - high
     - In part. Each round now counts and names the nets outside its own
       list that the global router left without wires, and the detailed
       route lays them again. The swaps stay inside the open route, since
       route trial 23's setup round, which swapped so, routed clean and
       ended at -0.11 ps at SS; failing such a round would hand it to the
       whole-block route, which takes hours here. The port-register patch's
       second round still swaps under an open route, and judges every clock
       net whose wire changed.
     - the review's ``gcd`` sessions
   * - M2
     - The margins were taken off on global-route guide lengths alone:
       without the flavour swaps, guides were 15,317.6 um with the margins
       and 15,269.2 um without. Neither a detailed route nor timing was
       measured for either part alone, and the hold round now also routes
       without them.
     - medium
     - Open. Measure each part alone on route trial 22's routed database.
     - route trial 22 record
   * - M3
     - The layer margins set in the round are written with its database, so
       eco_setup.odb, eco.odb and the violation databases carry zero
       margins. Every later stage that routes sets its margins first.
     - low
     - The round sets the route margins again after its detailed route and
       before the database is written.
     - reading
   * - M4
     - The first comment on the change said that a flavour swap routes no
       net again, which row M1 disproves.
     - low
     - The comment now says what the router does.
     - this table
   * - M5
     - The round's report no longer counts flavour swaps among its changed
       cells, nor the nets that the global router cleared.
     - low
     - The round reports the cells swapped in flavour alone and the nets
       that the global router cleared outside its list.
     - reading


Review of the repair stage without its limit, and the patches' fallbacks
------------------------------------------------------------------------

Commits ``4bf2fc9`` to ``23d96e5`` let the repair stage take any number of
violations, make the ECO rounds count what the global router clears, and
hand the violations that the slew and hold patches' routes leave to the
repair stage. Each change was reviewed from its diff, by a review with no
part in writing it, before it ran on this design. The reviews ran no tool
on the design; one ran the new recipes in a shell with a stub router. Every
row below is made in the commit after ``23d96e5``, except row F5.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With no limit at all, a whole-block route that leaves thousands of
       violations (route trial 19: 2,998 after round 4) would go to the
       repair stage and take the wires off most of the block for hours.
     - medium
     - The stage stops before its first route when that would route more
       than a fifth of the routed nets again. Route trial 23's 412
       violations took 5,906 nets, about 6%.
     - seen to fail on a floorplan database with every net listed
   * - F2
     - The hold patch's repair kept clock nets by the database's signal
       type, while the hold patch's checks judge every net that its record
       lists, which includes nets that the timer traces to a clock pin.
     - medium
     - The repair reads the hold patch's own record and keeps exactly the
       nets that it lists; no cell on one of them moves.
     - reading, and a session on the placed database with a record of 50
       nets
   * - F3
     - The comments said that the hold patch's repair keeps every clock
       wire; the detailed route can still redo a clock pin's access beside
       a net that it routes again.
     - medium
     - The comments say what the option does, and that the hold patch's
       checks catch a redone pin access.
     - reading
   * - F4
     - A violation that names a recorded clock net would still take its
       wires off, so the checks would fail only after the whole repair.
     - low
     - The stage stops before its first route on such a violation.
     - reading
   * - F5
     - A route of the repair stage that stops on a pin without an access
       point (DRT-1231) ends the stage, where the patches' own routes try
       again.
     - low
     - Open.
     - reading
   * - F6
     - The repair path did not name the clock nets that it routes again.
     - low
     - Each round names them in its log.
     - reading
   * - F7
     - The ECO round's list of cleared nets printed an empty tail when
       there were none, and its comment said that every such net belongs
       to a swapped cell.
     - low
     - The names are printed only when there are any, and the comment says
       "mostly".
     - reading
