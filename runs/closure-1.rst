Re-closure on the released RTL
==============================

Run closure-1 is the flow from synthesis to GDS and views at commit 82b5fbf,
on the RTL with the two changes made after the freeze (the write-back hold and
the stored taps), the frozen outline, and the spare cells. Floorplan, grid,
macro placement, pins and every closure setting are those of route-3b. The run
took 2 minutes 40 seconds on 8 threads.

Synthesis gave 48,659 cells, 6,652 of them registers, against 49,286 at the
freeze. The outline is the frozen 2,479.68 x 1,239.84 um, which now starts at
52.5% (the floorplan report counts cells after scan, before the spares). The
spares add 676 cells and 7,642 um2.

Judged before routing
---------------------

At placement, with ideal clocks, the worst clk_core path was the gain
multiplier of lane 3 in the trim stage (u_trim.gain[47] to
u_trim.trim_lane[3].u_gain_mult.partial_high[23]) at +0.93 ns, and the
reset recovery paths from rst_core_n had 1.72 ns. After the clock tree and
global routing, before repair, the worst path at slow was the coefficient
loader's address (u_coef.set_tag[4] to u_coef.coef_a_addr[3]) at -0.005 ns,
the only endpoint below zero. Repair at global route took it to +0.758 ns,
with the estimator's y*d multiplier then worst
(u_estimator.operand_y[0] to u_estimator.u_mult_yd.partial_low[22]).

Global routing converged in 35 extra iterations to 165 gcell edges over their
adjusted capacity by 173 tracks, every one with free tracks left, and no edge
short of tracks. The hot spots lie in the control band under the east end of
u_stat2 (x = 620 to 790 um, y = 930 to 1,015 um), where the nets of the
statistics data buses (u_stats.bank_din, u_stats.bank_q) cross it. Detailed routing ended with no violations, so the run went on to
the ECO stages without a change.

Result
------

Figures from the flow's final reports (build/reports/final_summary.rpt), with
route-3b for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3b
     - closure-1
   * - Setup WNS, slow / typ / fast (ns)
     - +0.689 / +2.551 / +3.042
     - +0.680 / +2.587 / +3.052
   * - Worst hold, slow / typ / fast (ns)
     - +0.244 / +0.148 / +0.098
     - +0.240 / +0.151 / +0.098
   * - Standard-cell area (um2)
     - 918,090
     - 912,529
   * - Hold-fix cells, area, share
     - 1,568, 19,387 um2, 2.11%
     - 1,570, 19,828 um2, 2.17%
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0

The worst setup path at the end is the estimator's y*d multiplier at +0.68 ns.
Without the spares, the same RTL and outline gave +0.289 ns at slow (run at
commit 1845484). Setup at slow has moved between +0.29 and +0.79 ns over five
runs of nearly the same netlist, always on a multiplier's partial-product
path, so no setup cost of the spares can be read from it. Their 52 flops add
sinks to the clock trees; the clock figures are in release-1.0.rst.

The whole sign-off and the project's own checks on this layout are recorded
in release-1.0.rst, which was built from a clean checkout.
