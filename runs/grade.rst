Runs grade-1 to grade-6
=======================

These runs took the block to 150 MHz (clk_core 6.666 ns, clk_cfg 13.332 ns)
on the outline of release 1.1. Each was run on 8 threads from the stage that
it changed, and judged at placement and global route before it was routed.
Sign-off figures come from `signoff run` with --only slack, clocks and
electrical on the run's final layout, at the sign-off's own parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, before and after repair (ns)
     - Gcell edges over capacity
     - Final, flow (ns)
     - Sign-off setup / hold (ns)
     - clk_core skew, make checks (ns)
   * - grade-1
     - None: release-1.1 RTL and flow at 6.666 ns
     - -0.034 / +0.314
     - 2,299
     - +0.303 (before the hold ECOs)
     - +0.248 / +0.050
     - 0.632 at slow, fails
   * - grade-2
     - Pins from release 1.1, control band 175 um, LEF via resistance, tree repair on global routes, memory clock lead
     - -0.767 / -0.648
     - 5
     - stopped before detailed routing
     -
     -
   * - grade-3
     - Write-back registers in a region under the coefficient banks, two repair rounds on global routes
     - -1.284 / +0.592, then +0.469
     - 20
     - +0.526 / +0.103 hold
     - setup and hold pass, fanout 9 on one clock buffer
     - 0.513 at slow
   * - grade-4
     - One repair round again
     - -1.284 / +0.592
     - 20
     - +0.558 / +0.103 hold
     - not run
     -
   * - grade-5
     - Lead only to a buffer with a free load
     - -1.284 / +0.592
     - 20
     - +0.518 / +0.101 hold
     - +0.599 / +0.082
     - 0.496 at slow
   * - grade-6
     - Registers at the coefficient banks' pins joined the region, 60 um deep
     - -0.269 / +0.520
     - 7
     - +0.507 / +0.109 hold
     - +0.480 / +0.106
     - 0.546 / 0.423 / 0.358 at slow / typ / fast

grade-1
-------

The RTL and flow of release 1.1 were placed and routed with only the clock
periods of constraints/func.sdc changed (a scratch copy, whose RTL lacks
release 1.2's one AXI term). Setup closed at sign-off, but three findings
stood:

- The global route overflowed. Its report and the congestion map
  (runs/grade-1-congestion.png, red gcells over capacity on the placement)
  put 912 of 972 congested gcells in the control band's west half, where
  u_stat2's and u_stat0's pins face each other:

  ::

      Metal2          209601         58379           27.85%             0 /  4 / 179
      Metal3          362702        126541           34.89%             5 /  0 / 1606
      Metal5          696226        204084           29.31%             3 /  0 / 506
      Total          1866910        498286           26.69%             8 /  6 / 2299

- The clock check of make checks failed on the routed layout:
  ``FAIL clk_core skew 0.632 ns over 0.600 ns``. The tree had 0.282 ns on
  placement estimates. The late sinks were the 1,070 behind clock gates,
  whose branches hang from tree nets that cross the spine; routed, such a
  net goes round a spine end.
- The pin placer moved 228 of the 253 signal pins away from release 1.1's
  positions, which the chip's floorplan cannot take.

The worst setup path was a memory read, u_stat2 A_DOUT[9] to
u_stats.bank_q[137] at +0.248 ns, with the memory's clock 0.45 ns after its
capture register's.

grade-2
-------

The pins came from eco/release-1.1.pins, the control band grew to 175 um
(173.86 um on the row grid), estimates took the technology LEF's via
resistance, the router's own tree repair ran on the global routes, and each
memory's clock pin moved up its branch. Overflow fell to 5 gcell edges. The
tree repair's round was undone by the tool, since it raised skew and lost
setup:

::

    [INFO CTS-0905] Round 1 undone: skew of clk_core 344.2 ps, ... setup slack -804.8 ps

After repair on the global routes, setup missed by 0.648 ns on 20 write-back
endpoints. In the worst, u_coef.coef_a_q[33] drove an sg13g2_inv_1 placed
north of the spine at (1273, 919) um, while the register stands at the
coefficient banks' south-facing pins, and its output carried 0.36 pF:

::

     2    0.36    2.25    1.53    3.51 ^ _043368_/Y (sg13g2_inv_1)

The stage stopped, as the flow does below -0.1 ns on global routes.

grade-3 and grade-4
-------------------

The write-back registers (u_coef.wb_*) went into a region 40 um deep under
the coefficient banks. The write-back paths closed, and setup after the first
repair round on global routes was +0.592 ns. A second round, meant for nets
that the first adds across the spine, lowered it to +0.469 ns, so grade-4
went back to one round (+0.558 ns final). Sign-off's electrical check failed
in grade-3 on one clock buffer with a fanout of 9 against Liberty's 8, which
the memory clock lead had added.

grade-5
-------

The lead now moves a memory's clock pin only to a buffer with a free load.
u_stat2 kept its leaf, since the one buffer within 0.45 ns had eight loads.
Sign-off passed setup (+0.599 ns), hold (+0.082 ns) and the electrical and
clock checks. The gated sinks had come back into the tree: u_coef.set_sigma[0]
at 1.600 ns at slow against 2.072 ns in grade-1, and every register between
1.55 and 1.86 ns. Routed, with sign-off's parasitics, the memories led their
capture registers and their writers by:

.. list-table::
   :header-rows: 1

   * - Memory
     - A_CLK (ns)
     - Lead over capture registers (ns)
     - Lead over writers (ns)
   * - u_coef_a
     - 1.465
     - 0.338
     - 0.292
   * - u_coef_b
     - 1.452
     - 0.328
     - 0.324
   * - u_snap_cor
     - 1.445
     - 0.326
     - 0.331
   * - u_snap_raw
     - 1.468
     - 0.302
     - 0.301
   * - u_stat0
     - 1.455
     - 0.405
     - 0.353
   * - u_stat1
     - 1.468
     - 0.316
     - 0.318
   * - u_stat2 (leaf kept)
     - 1.646
     - 0.195
     - 0.154
   * - u_stat3
     - 1.445
     - 0.335
     - 0.334

The write paths into the memories kept +3.8 ns of setup at slow, and A_DIN
and A_ADDR hold at fast was +0.086 ns. But the region, which is closed to
every other cell, had pushed coef_a_q and coef_b_q 50 to 95 um from the
banks' pins.

grade-6
-------

u_coef.coef_a_* and u_coef.coef_b_* joined the region's group, and the region
went to 60 um. It holds 496 registers at 33% density, and coef_a_q stands on
average 27 um below the banks' edge, which is the 20 um halo and the first
rows. Setup on global routes before repair improved from -1.284 to
-0.269 ns, and 7 gcell edges were over capacity, none by more than two
tracks. make checks passed its clock, area, floorplan, pin and scan checks on
the final layout, and the spares came to 507 cells in 39 groups (0.62% of
cell area), since the lower datapath band holds two rows of groups instead of
three. The worst sign-off setup path is now u_stat2's read at +0.479 ns, the
one memory without a lead. This is the grade's released layout
(runs/release-1.3.rst).

Not done
--------

- The tree was not split at the spine, and the router's tree repair was tried
  once only, on global routes.
- The via-resistance comparison of estimates with routed extraction was made
  at slow on two sinks of grade-1, not at fast.
- Grade-1 ran on release 1.1's RTL. Every later run used rtl/ of release 1.2.
