Route trial 16
==============

Route trial 16 was meant as the closing run of the repaired RTL: ``make
signoff THREADS=12 SIGNOFF_ARGS=--record`` of commit ``69e9f5b`` from an
empty build folder, in a detached checkout of its own. That commit gave the
global route 45% of M2 and 35% of M3 as margin, against the kit's 25%, so
that the detailed router would find more room for pin access than in route
trial 15. Placement and the tree keep the kit's margins. The run stopped in
the global-route stage after 59 minutes, because the route overflowed.

Synthesis, floorplan, placement and tree gave route trial 15's figures to
the last digit (71,891 logic cells, 58.2% in the floorplan, placement 60%
and -13.08 ps, tree 65%, -1.04 ps setup and -27.46 ps hold).

Global route
------------

The margins moved demand from M2 and M3 to the layers above, and 30 rounds
left 97 overflowed edges there::

   Layer    Resource   Demand   Usage   Overflow
   M2         359584   201526   56.04%         0
   M3         567595   317639   55.96%         0
   M4         537798   254770   47.37%        23
   M5         593532   202369   34.10%        54
   M6         426736   186382   43.68%        16
   M7         265150    46938   17.70%         4
   [ERROR GRT-0116] Global routing finished with congestion.

The global-route stage was then run by hand on this run's tree database with
three other margins, in scratch folders with copies of the flow scripts, on
4 threads each. All three routed with no overflow:

.. list-table::
   :header-rows: 1

   * - margins (M2, M3, M4, M5 to M7)
     - M2 and M3 used
     - setup after the stage's repair
     - setup and hold at the stage's end (worst of both corners)
   * - 35%, 30%, 25%, 10%
     - 56.6%, 51.5%
     - -9.44 ps
     - -124.89 ps, -81.86 ps
   * - 40%, 25%, 25%, 10%
     - 58.1%, 49.6%
     - +14.98 ps
     - -169.50 ps, -22.33 ps
   * - 45%, 35%, 20%, 5%
     - 59.0%, 53.9%
     - -29.76 ps
     - not read

The second is committed as ``eaa3970``. Its worst path at the stage's end
runs from ``egress0_leaf[6]`` to the enable of a changed-bit row gate, and
loses most of its time in one weak gate on a long net, which the ECO's
setup round resizes::

   17   23.7  130.3   74.2 1026.6 ^ place9803/Y (BUFx3_ASAP7_75t_R)
    1   27.7  439.6  211.4 1238.0 ^ _139539_/Y (OR3x1_ASAP7_75t_R)
             463.1   57.4 1295.3 ^ u_changed_bits.row[72].u_row_gate.u_gate/ENA
                        -169.5   slack (VIOLATED)

The next paths, at -66 to -45 ps, run into the leaf tables' forwarding
registers, the feedback selector and other row-gate enables.

Detailed route on the second margins
------------------------------------

The route stage of ``eaa3970`` ran by hand on that scratch database with
four search-and-repair rounds (``DROUTE_ITERATIONS=3``) and 10 threads.

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time
   * - first pass
     - 46,544 (route trial 15: 48,556)
     - 17 min 48 s
   * - 1
     - 20,172
     - 16 min 33 s
   * - 2
     - 21,594
     - 15 min 57 s
   * - 3
     - 5,040
     - 11 min 27 s

Peak memory was 30.8 GB. After the first pass most violations were
end-of-line keep-out faults on M2 (11,532), then shorts on M2 (3,237) and
metal spacing on M3 (3,664). The wider M2 margin took only 4% off the first
pass, so it is not what slows the route. On the extracted wires of those four
rounds setup read -213.34 ps and hold -17.57 ps (worst of both corners).

Open
----

- What holds the detailed route back is not found. The margins changed the
  first pass by 4%.
- The setup loss at the end of the global-route stage, above.
