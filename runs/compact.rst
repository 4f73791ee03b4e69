Runs compact-0 to compact-6
===========================

These runs took the 150 MHz grade from release 1.4's outline to the compact
derivative, release 1.6 (doc/plan.rst, section Compact derivative). Each ran
on 8 threads from the synthesis of release 1.4's RTL, which is unchanged, and
was judged at placement and global route before the routed figures were
read. Clock figures marked "make checks" come from the clock check on the
final layout with the project's own extraction; "estimate" figures are the
flow's clock report after the tree, at slow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - First global route, overflowed edges
     - Setup on global routes after repair (ns)
     - clk_scan insertion at slow (ns)
     - Hold-fix cells
     - Outcome
   * - compact-0
     - Release 1.4's flow and outline, rebuilt through the clock tree
     - not run
     - not run
     - 2.563 (estimate)
     - not run
     - Reference: cut counts, band densities, leaf clustering
   * - compact-1
     - Compact outline (295 rows, 4,646 sites), control band 173.86 um, release 1.4's clock flow
     - 88
     - +0.425
     - 2.989 (estimate)
     - not run
     - Routed with no violation; clk_scan far over its aim
   * - compact-2
     - sg13g2_buf_8 cluster driver, cfg delay in front of its mux, scan branches matched at the bridge, routed hold margin 0.1 ns everywhere
     - 160
     - +0.159
     - 2.524 (estimate), 2.787 (flow's final report)
     - 3,182, 3.46%
     - Whole sign-off: 29 checks pass, power_mw 60.514 over 60.0
   * - compact-3a
     - No split buffer on clk_scan
     - 235
     - +0.015
     - 2.455 (estimate)
     - not run
     - Control band's worst cut at 102% of its tracks
   * - compact-4
     - Control band five rows taller (192.76 um), memory write pins repaired to 0.12 ns, 0.05 ns elsewhere
     - 96
     - +0.315
     - 2.452 (make checks)
     - 2,573, 3.11%
     - Own checks pass; clock power of compact-2's leaves
   * - compact-5
     - The builder's own cluster drivers
     - 99
     - +0.420
     - 2.762 (make checks)
     - 2,418, 3.12%
     - clk_scan insertion over 2.7 ns
   * - compact-6
     - sg13g2_buf_4 cluster driver
     - 85
     - +0.220
     - 2.411 (make checks)
     - 1,998, 2.58%
     - Taken for release 1.6

compact-0
---------

Release 1.4's flow rebuilt in this build folder through the clock tree on its
own outline, to measure what the compact floorplan would change. On its
placement, scripts/cut_demand.py counted 516 nets across the control band's
worst vertical cut (x = 1,400 um, over u_stat1) and 790 across the datapath
band's (x = 1,600 um). The bands held 49% (datapath), 40% (south gap), 8% and
18% (spine ends), 43% (control) and 36% (north gap) of their rows.

The clock tree had 1,155 leaf buffers on estimates. The 32 gated groups
clustered close to eight registers a leaf, but the ungated registers under
the clk_core mux took 789 leaves for 3,988 registers:

.. code-block:: text

    fanout histogram: 1 9 2 15 3 23 4 81 5 457 6 235 7 56 8 279
    u_core_clock_mux.u_mux       leaves  789 sinks  3988  min leaves  499
    u_stats.u_block_gate.u_gate  leaves   35 sinks   273  min leaves   35

The tree step was repeated on the same placement with one option changed at a
time: a cluster diameter of 80 um gave 823 leaves under the mux and 150 um
gave 795, sg13g2_buf_4 as cluster driver 647 and sg13g2_buf_8 525. The
builder picks a small buffer for the clusters and sizes each cluster to its
drive.

clk_scan reached the core mux at 0.573 ns and the cfg mux at 0.511 ns on
estimates, through the split buffer, a branch buffer, about 1,300 um of wire
to each mux, and on the core side one sg13g2_buf_4 of padding.

compact-1
---------

The compact outline with release 1.4's flow: 65.4% at the floorplan, die
2,230.08 x 1,115.10 um. Placement held 58 to 61% in every band. The first
global route overflowed 88 gcell edges, in two places: at the west end of the
write-back region beside u_coef_a and under the west end of u_stat3 in the
control band (runs/compact-1-congestion.png). Repair on global routes closed
setup to +0.425 ns, and detailed routing finished with no violation.

The clock tree put clk_scan's insertion at 2.989 ns on estimates. Its cfg
branch runs from the south pin round the west spine end to the cfg mux at the
north pin, about 1,900 um, and arrived there at 0.875 ns; the core branch was
padded with four buffers to match it at the mux pins, and both then passed
the functional trees, the cfg one with its seven-buffer delay.

compact-2
---------

Three clock changes and one repair change. The cluster driver was named
sg13g2_buf_8; the cfg tree's delay went in front of its mux on the clk_cfg
side; the scan branches were matched at the bridge's registers of both
domains; and hold was repaired to 0.1 ns on routed parasitics at every
endpoint. The tree had 885 leaves (525 under the clk_core mux), and clk_scan
came to 2.524 ns on estimates. Routed, the flow's final report read clk_core
at 1.844 to 2.345 ns (skew 0.501 ns) and clk_scan up to 2.787 ns: the latest
register, u_coef.load_sel[6] in the control band, hangs on a leaf driven from
a buffer south of the spine (0.52 ns on that one net), one of 14 clock nets
with loads on both sides of the spine. Hold-fix cells rose to 3,182 (3.46%).

A whole sign-off run on this layout passed 29 checks, DRC included (2,046 s),
and failed the power goal:

.. code-block:: text

    FAIL  goals        3 of 4 items passed, 0 s
            fail power_mw: 60.514 (at most 60)
    PASS 60.514 mW: clock network 15.050, registers 33.201, combinational 12.255, memories 0.008

Against release 1.4's 10.881 mW, the clock network drew 4.17 mW more, from the
larger leaf buffers, and the combinational group 0.85 mW more, from the
hold-fix cells. On the compact placement the worst cut of the control band
crossed 572 nets against its 559 tracks.

compact-3a
----------

The port drives the two clk_scan branch buffers without the split buffer:
clk_scan reached the core mux at 0.325 ns and its insertion came to 2.455 ns
on estimates. The first global route overflowed 235 edges and setup on global
routes after repair came to +0.015 ns (runs/compact-3a-congestion.png).

compact-4
---------

The control band was made five rows taller (192.76 um) and the datapath band
five lower (322.44 um). The control band's worst cut then crossed 587 nets
against 619 tracks (95%), the datapath band's 686 against 1,035 (66%). The
first global route overflowed 96 edges, and setup on global routes after
repair came to +0.315 ns (runs/compact-4-congestion.png). The ECO gave the
memory clock pins a hold uncertainty of 0.12 ns and kept 0.05 ns elsewhere.
make checks passed the clocks (clk_core 2.116 ns, skew 0.374 ns; clk_scan
2.452 ns), the hold-fix share (2,573 cells, 3.11%), the floorplan (70.3%
final), scan shift and the pins. The leaves were still sg13g2_buf_8, so its
clock power would have been compact-2's.

compact-5
---------

The builder's own cluster drivers, to win back compact-2's clock power. The
tree came to 2.213 ns on estimates, but routed its weak leaves lost more:
make checks read clk_core at 2.444 ns (skew 0.520 ns) and clk_scan at
2.762 ns, over the 2.7 ns limit.

.. code-block:: text

    FAIL clk_scan insertion delay 2.762 ns over 2.700 ns

compact-6
---------

sg13g2_buf_4 drives the clusters: 929 leaves (532 under the clk_core mux,
7.5 registers a leaf). The first global route overflowed 85 edges and setup
on global routes after repair came to +0.220 ns. make checks read clk_core at
2.048 ns (skew 0.339 ns), clk_cfg at 1.963 ns and clk_scan at 2.411 ns, and
the hold-fix share fell to 1,998 cells (2.58%): the faster leaves leave the
memory write pins less to repair. `signoff run --only power` on it:

.. code-block:: text

    PASS  power        5 of 5 items passed, 113 s
    figures: power_mw=56.62
    PASS 56.620 mW: clock network 10.971, registers 33.159, combinational 12.481, memories 0.008

Its layout is release 1.6's; runs/release-1.6.rst records its sign-off.
