Tap count from the first synthesis
==================================

The plan asks for the tap count between 5 and 9 that comes nearest 32,000
placed cells. We synthesized the full block at each odd tap count with the
same script and settings as the flow (slow corner, functional constraints,
register policy keep, 4 threads), changing only the top parameter TAPS. The
run is build/taps (script build/taps/synth_taps.tcl, a copy of the flow's
synthesis script with the parameter added).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Buffers and ties
     - Flip-flops
     - Standard-cell area (um2)
     - Estimated slack at 7.5 ns (ns)
   * - 5
     - 49,286
     - 1,494
     - 6,772
     - 735,277
     - +0.18
   * - 7
     - 55,769
     - 1,558
     - 7,208
     - 815,880
     - +0.20
   * - 9
     - 61,677
     - 1,522
     - 7,644
     - 889,599
     - +0.18

Cells exclude the eight macros. Slack is the synthesis tool's estimate with
wires, clock tree and port buffers, before placement.

Every count lies above the planned 32,000, because the kit has no full-adder
cell, so each 17 x 16 multiplier maps to about 1,200 gates. A step of two taps
moves four tap multipliers and about 6,300 cells. We set TAPS = 5, which is
nearest the plan at 49,286 cells (1.54 times the estimate, inside the locked
ceiling of 64,000). The floorplan is sized from this count.
