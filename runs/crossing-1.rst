Run crossing-1
==============

Run crossing-1 closed the paths between clk_cfg and clk_core for 0.15 ns of
skew between the two clock pins, either way, from the RTL and floorplan of
release 1.0. Each variant was run from the stage that it changed, on 8
threads, and judged with sign-off's parasitics where it got that far. The
crossing check (scripts/check_crossings.tcl) times every path between the two
clocks with the clk_cfg pin moved by a source latency; "takes" below is the
largest pin skew at which every crossing path keeps setup and hold.

Starting point
--------------

On the release-1.0 layout, with the parasitics of the release-1.0 sign-off
run, the check failed at fast: clk_cfg 0.15 ns early left -0.082 ns of hold on
u_bridge.request_addr[5] to u_bridge.mreq_addr[5].

.. list-table::
   :header-rows: 1

   * - Corner
     - cfg to core hold
     - core to cfg hold
     - cfg to core setup
     - core to cfg setup
     - takes early / late
   * - slow
     - +0.429
     - +0.624
     - +2.550
     - +2.890
     - 0.429 / 0.624
   * - typ
     - +0.183
     - +0.418
     - +4.565
     - +4.451
     - 0.183 / 0.418
   * - fast
     - +0.068
     - +0.282
     - +5.685
     - +5.357
     - 0.068 / 0.282

Only the early side at fast and typical falls short. Setup has more than
2.5 ns at slow in both directions, so 0.15 ns of skew costs setup nothing.

The same check with the flow's own routed parasitics read +0.146 ns where
sign-off read +0.068 ns. The path's clk_core leaves came out 0.11 ns later in
sign-off's extraction: on the net driven by clkbuf_7_2__f__000509_, for
instance, the flow's file summed 359 ohm and sign-off's 982 ohm for the same
capacitance. The flow extracted with the rules file's resistance, whose vias
are about a tenth of the technology LEF's 20 ohm a cut; with the LEF's
resistance (extract_parasitics -lef_res) it read +0.082 ns, and on the whole
layout fast hold 0.082 against sign-off's 0.068 (was 0.098) and slow setup
0.700 against 0.782 (was 0.680).

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Hold-fix cells
     - Flow's slow setup (ns)
     - Takes at fast, early / late (ns)
     - Verdict
   * - release-1.0
     - none
     - 1,570 (2.17%)
     - +0.680
     - 0.068 / 0.282
     - fails at 0.15 ns early
   * - 1a
     - LEF resistance; crossing hold uncertainty 0.25 ns and setup +0.15 ns in the flow constraints from the floorplan on
     - 2,419 (3.00%)
     - +0.551
     - 0.311 / 0.306
     - passes, with twice the margin needed: the 0.05 ns guard and the routed hold margin both counted
   * - 1b
     - LEF resistance alone
     - 1,710 (2.28%)
     - +0.700
     - not timed
     - the cost of the extraction alone: 140 more cells, from the hold repair on routed parasitics (278 cells against 121)
   * - 1c
     - as 1a with 0.20 ns
     - 2,537 (3.10%)
     - +0.586
     - not timed
     - placement changed with the constraints, and the tree then clocked five memories after their writers at fast (u_snap_raw by 0.129 ns); 757 hold cells on routed parasitics, at least 380 of them ahead of memory write pins (A_DIN)
   * - 1d
     - 0.20 ns and setup +0.15 ns only once the tree stands; placement and tree of release 1.0 (7_cts.def equal)
     - 1,791 (2.44%)
     - +0.574
     - not timed
     - sign-off's electrical check failed on one buffer's routed wire, rebuffer2084/X at 321.5 fF against 300
   * - 1e
     - 1d with repair_design on the routed parasitics ahead of the routed hold repair
     - 1,791 (2.44%)
     - +0.574
     - 0.257 / 0.338
     - kept
   * - 1f
     - 1e with the estimates' vias at the LEF's 20 ohm from the tree on
     - 1,792 (2.47%)
     - +0.224
     - not timed
     - the tree moved the other way: clk_core reached the crossing registers 0.11 to 0.16 ns after clk_cfg (1e: 0.08), and setup at slow fell to +0.224 ns; discarded

The hold-fix cells of 1e against 1b, on the same placement and tree, are the
cost of the allowance: 81 cells (1,272 against 1,145 at repair, 216 against
237 on global routes, 279 against 278 and 24 against 50 on routed
parasitics). Against release 1.0 the allowance and the extraction together
cost 221 cells, 2,529 um2, 0.27% of the cell area.

Variant 1e in detail
--------------------

- Global route before repair: setup +0.007 ns at slow (release 1.0:
  -0.005); after repair on global routes +0.298 ns. The global router left
  1,177 tracks over the adjusted capacity on 1,019 edges, all with free tracks
  (release 1.0: 173 on 165), tightest at 101% of what detailed routing can
  fill around (705, 1022) um, among the bridge's and the AXI copies' registers
  where the crossing hold cells sit. Detailed routing ended with no violation.
- Sign-off's timing group on the final layout: setup +0.643 ns, hold
  +0.093 ns, slack, clocks, constraints and exceptions passed.
- Crossing check with those parasitics: takes 0.812 / 0.739 ns at slow,
  0.447 / 0.491 at typical and 0.257 / 0.338 at fast (early / late).
- The worst setup path at slow in the flow's final report moved to the
  coefficient write-back (u_coef.coef_b_q[34] to u_coef.wb_magnitude[12],
  +0.57 ns), through a buffer driving 0.40 pF; no crossing path comes within
  2 ns of it.

Centering
---------

The cfg tree is delayed after its mux until the bridge registers of both
clocks see the same mean arrival, measured on placement estimates at slow. On
routed parasitics with the LEF's resistance, clk_core reaches the 662
crossing register pairs 0.075, 0.087 and 0.083 ns later than clk_cfg on
average at slow, typical and fast (1e, final clock report). The offset is
nearly the same at every corner, but the estimate the tree is balanced on
does not show it: on the tree of 1e it read -0.044 ns at slow and +0.020 ns
at fast at the bridge, and -0.011 and +0.068 on the same tree with the LEF's
via resistance. 1f rebuilt the tree on those estimates, and it landed further
off. Centering would move about 0.04 ns from the late side to the early side,
so the margin is taken on the paths instead.
