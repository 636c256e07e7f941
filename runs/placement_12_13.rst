Placements 12 and 13
====================

Both start from the same synthesis (flow of ``a022923``, which renames the
registers that drive output ports and changes nothing else; ABC then maps
62,647 logic cells against 62,902 before) and the frozen outline.

Scan nets over the array
------------------------

Route trial 3 overflowed where the changed-bit array stands. Counting the
nets whose pins lie on both sides of x = 25 um, over the array's middle
(y = 32 to 96 um), placement 11 had 2,666 of them: up to 459 in an 8 um band,
against about 375 horizontal tracks after the router's 25% margin. A third
were scan nets. The chains had been stitched on the initial placement, before
the channel registers and the array were laid out, so a bit's scan output ran
to a neighbour of the initial placement anywhere in the array.

From ``ef10fdc`` the chains are ordered again (the same strips and the same
rules, ``flow/chains.tcl``) once the fixed cells are in place and again after
global placement. Scan-input wiring, driver to flop:

.. list-table::
   :header-rows: 1

   * - placement
     - scan wiring
     - nets over x = 25 um
     - estimated overflow
     - setup WNS, TNS (ps)
   * - 11
     - 110.3 mm
     - 2,666
     - 4,903
     - -4.6, -9.4
   * - 12 (chains stitched again)
     - 24.9 mm
     - 2,104
     - 3,969
     - -4.5, -38
   * - 13 (and each bit's own gates fixed)
     - 24.8 mm
     - not counted
     - 1,143
     - -7.2, -22

Gates beside their bits
-----------------------

On placement 12 the nets over the array's middle were mostly a bit's own:
its next-state gate (AOI21) driving D from up to 14 um east, and its output
to its AO21 and read inverter there. Global placement pulled these gates
towards the row and column buffers east of the array. Placement 13 fixes the
gates that serve one bit alone (the next-state gate, the gates that feed
only it, and an inverter on the bit's output alone) east of the bit, 7,538
in all, with the flops during global placement (``e02a8ac``).

Placement 13's estimate by 16 um tile (y upward, x to the right, um)::

       96     0    23     0
       80    94     0     0
       64   185     3     0
       48   246    10     0
       32   160    23     1
       16     3   186     1
        0     0   208     0
              16    32    48

    M2   50.54%   515      M4   39.38%   413      M6   35.08%   181
    total usage 37.33% (placement 11: 50.14%), overflow 1,143

What remains lies inside the array (x = 16 to 32 um) and over the west macro
of the from-leaf pair, where only M6 runs east to west: 395 nets of
placement 12 crossed that macro within the south row, among them the row
clocks of the leaf tables' age bits, which global placement spreads from the
south-west corner to x = 128 um. The picture ``placement.png`` shows
placement 13.

Repair after the second stitching crashed placement 12's first run in
``repair_design`` (the database was written before it). Global placement
therefore ends in a session of its own (``global_place.odb``), and the
repair starts afresh from it.
