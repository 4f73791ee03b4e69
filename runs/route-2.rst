Routed run with shift-mode ports in the flow constraints
========================================================

route-2 follows route-1d with one cause fixed at its source. The flow's
constraints now free scan_in and time every data port against clk_scan as
well as against its functional clock, so hold repair at the clock tree stage
already sees the shift-mode port paths that route-1a missed. The router's own
extraction command moved into the tool layer at the same time, which reran
every stage from the floorplan. The run takes about eight minutes from
synthesis to the hand-off views on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1d
     - route-2
   * - Setup WNS, slow / typ / fast (ns)
     - +0.778 / n.a. / n.a.
     - +0.923 / +2.650 / +3.080
   * - Hold, slow / typ / fast (ns)
     - +0.259 / +0.162 / +0.100
     - +0.234 / +0.153 / +0.102
   * - Standard-cell area (um2)
     - 920,168
     - 919,202
   * - Hold-fix cells
     - 1,767, 20,798 um2, 2.26%
     - 1,651, 21,156 um2, 2.30%
   * - clk_core insertion, skew at slow (ns)
     - 1.93, 0.37
     - 2.00, 0.47
   * - clk_cfg insertion, skew at slow (ns)
     - 1.79, 0.07
     - 1.75, 0.07
   * - clk_scan insertion at slow (ns)
     - 2.49
     - 2.57
   * - Router violations
     - 0
     - 0

The clk_core skew rose from 0.37 to 0.47 ns, still under the 0.6 ns limit.
Memory clock pins lead the registers that write them by 0.11 to 0.29 ns at
slow and by 0.05 to 0.15 ns at fast, short of the planned 0.25 ns at fast,
and hold repair made up the rest on the memory inputs.

Sign-off on this layout, with every check but the function, power and IR
groups (run signoff-layout-1): size, placement, structure, grid, antenna,
macros, crossings, equiv, parasitics, electrical, slack, corners, constrained,
clocks, exceptions, sdc, routing and lvs pass.
