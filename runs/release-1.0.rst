Release 1.0
===========

Run release-1.0 is the release build of commit b0a0315, from a clean clone
with build/ linked to an empty folder under /var/cache. One command rebuilt
everything and signed it off::

    make signoff SIGNOFF_FLAGS=--record

It ran synthesis, the flow to GDS, the views and the routed picture, one whole
run of the sign-off command on the final layout, then the project's own checks
and their bad inputs. It took 43 minutes on 8 threads, most of it in DRC
(2,395 s with the kit's extra rules). The layout is the one of run closure-1,
byte for byte (the final DEF compares equal). The verdict of the whole run::

    SIGNOFF PASS delaware_tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv (14 figures, not compared, since a
recording run sets them). Then, on the same build::

    signoff run signoff/delaware_tsc.toml --release -D build=build --out build/signoff/release -j 8

applied the release bars, with nothing open in signoff/pending, and compared
the figures against the runs/signoff.csv just written. It took 11 minutes,
because a release of over 10,000 cells runs DRC without the kit's extra rules
(678 s); the recording run above ran them. Its verdict::

    SIGNOFF PASS delaware_tsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Afterwards, on the same build, make integration-ports wrote
doc/integration_ports.rst (every port arc of the three timing models within
6 ps of the flat block), and make equivalence proved the stitched netlist
equal to the RTL. The routed picture of this layout is runs/release-1.0.png.

Targets
-------

Figures from the whole run (build/signoff/delaware_tsc/report.json) and from
make checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - signoff-1
     - release-1.0
   * - Throughput on the workload run
     - at least 533 MS/s
     - 533 MS/s
     - 533 MS/s
   * - Latency, each lane
     - at most 14 cycles, equal in every lane
     - 13
     - 13 in lanes 0 to 3
   * - Setup slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.768 / +2.518 / +3.066
     - +0.782 / +2.509 / +3.105
   * - Hold slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.236 / +0.137 / +0.056
     - +0.227 / +0.143 / +0.066
   * - Hold slack, shift, slow / typ / fast (ns)
     - at least 0
     - +0.339 / +0.159 / +0.056
     - +0.342 / +0.185 / +0.084
   * - Clock insertion, func, slow (make checks, ns)
     - at most 2.7
     - clk_core 1.86, clk_cfg 1.81
     - clk_core 1.830, clk_cfg 1.696
   * - Clock insertion, shift, slow (make checks, ns)
     - at most 2.7
     - clk_scan 2.41
     - clk_scan 2.356
   * - Skew in each domain, macro clock pins included, worst corner (make checks, ns)
     - at most 0.6
     - clk_core 0.33
     - clk_core 0.449, clk_cfg 0.055, clk_scan 0.449 (slow)
   * - Skew at the clk_core and clk_cfg crossings (make checks, ns)
     - at most 0.6
     - at most 0.14
     - at most 0.132 (426 register pairs)
   * - Hold-fix cells (make checks)
     - under 8% of cell area
     - 2.11%
     - 2.17% (1,570 cells, 19,828 um2)
   * - Static IR drop, worst rail
     - at most 3%, block share 1.5%
     - 1.36 mV, 0.11%
     - 1.60 mV, 0.13%
   * - Power on the workload run
     -
     - 59.2 mW
     - 59.3 mW (clock 12.6, sequential 36.6, combinational 10.1)
   * - Die area (goal)
     - 3,040,000 to 3,100,000 um2
     - 3,074,406 um2
     - 3,074,406 um2 (2,479.68 x 1,239.84 um)
   * - Utilization, floorplan / final (make checks)
     - 53% at the start
     - 52.9% / 55.8%
     - 52.5% / 55.6%
   * - Cells: synthesized, placed; cell area
     -
     - 49,286, 58,246; 918,204 um2
     - 48,651, 57,877; 912,583 um2
   * - Spare cells (make checks)
     - 0.5 to 1% of cell area
     - none
     - 676 in 52 groups, 7,642 um2, 0.84%
   * - Router violations, DRC markers, LVS
     - none, no waiver
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 90%
     - 99.8%, 97.5%
     - 99.8%, 99.2%
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 90%, 80%
     - 96.7% (29 of 30), 100% (20 of 20)

The setup and hold figures move by a few tens of picoseconds from signoff-1,
as the netlist lost the dead tap storage and gained the spares and the
write-back hold. The IR drop rose from 1.36 to 1.60 mV at the same power. It
is fed at all 16 TopMetal2 pin shapes of each rail, as the chip grid will feed
the block, so it is the block's own share of the 3% limit.

Worst paths
-----------

Printed by scripts/path_lines.py from the whole run's timing reports.

The worst setup path at slow is the estimator's y*d multiplier, from the
operand register through the partial-product adder tree. It is limited by the
depth of that partial product in one cycle, with 0.22 ns of uncertainty and
0.35 ns of library setup on the scan flop::

    Startpoint: u_estimator.operand_y[0]$_DFF_PN0_ (clk_core)
    Endpoint: u_estimator.u_mult_yd.partial_low[23]$_DFF_P_ (clk_core)
                                        7.8340   data arrival time
                             -0.2200    8.8438   clock uncertainty
                              0.1221    8.9659   clock reconvergence pessimism
                             -0.3498    8.6161   library setup time
                                        0.7821   slack (MET)

The worst hold path at fast in func mode is a crossing, from the bridge's
request register on clk_cfg to its core-side copy on clk_core. The clk_core
leaf reaches the capture flop 0.19 ns after the clk_cfg leaf reaches the
launch flop, and the path carries 0.21 ns of data delay against that, 0.05 ns
of hold uncertainty and 0.10 ns of library hold::

    Startpoint: u_bridge.request_addr[5]$_SDFFE_PP0P_ (clk_cfg)
    Endpoint: u_bridge.mreq_addr[5]$_SDFFE_PP0P_ (clk_core)
                    0.0210    0.0028    0.6586 ^ u_bridge.request_addr[5]$_SDFFE_PP0P_/CLK
                                        0.8700   data arrival time
                    0.0357    0.0018    0.8525 ^ u_bridge.mreq_addr[5]$_SDFFE_PP0P_/CLK
                              0.0500    0.9025   clock uncertainty
                             -0.0988    0.8037   library hold time
                                        0.0663   slack (MET)

The worst hold path at fast in shift mode runs between two coefficient
registers on the same leaf, limited only by the direct connection and the
hold time of the capture flop::

    Startpoint: u_coef.pending_word0[63]$_DFF_P_ (clk_scan)
    Endpoint: u_coef.set_sigma[30]$_DFFE_PN0P_ (clk_scan)
                                        1.0715   data arrival time
                              0.0500    1.1330   clock uncertainty
                             -0.0517    1.0813   clock reconvergence pessimism
                             -0.0939    0.9874   library hold time
                                        0.0841   slack (MET)

Between clk_cfg and clk_core, the worst hold path is the one above (+0.066 ns
at fast). The worst setup path is from the core reset synchronizer's output
(clk_core) into the first stage of the synchronizer that brings the core's
reset state to clk_cfg, at +2.881 ns at slow; it is timed for one clk_core
period like every path between the two domains::

    from u_core_reset_sync.stages[1]$_DFF_PN0_/Q (clk_core)
    to   u_core_state_sync.stages[0]$_DFF_P_/D (clk_cfg)

Own checks
----------

make checks ran on the same layout and passed: scan shift through all eight
chains (1,058 or 1,059 flops on clk_core, 148 and 149 on clk_cfg), the
four-state run from reset, clock insertion and skew in both modes at every
corner, the hold-fix share, utilization and outline, and the floorplan check
on the final layout (keep-outs, pin sides, macro orientation, chains, routing
layers and the spares). make check-bad-inputs then showed each of them, and
the port figures, failing on its bad input.

Not run, or not checked
-----------------------

- Density rules were not run, and the SRAM macros are black boxes in DRC and
  LVS (the kit's own layouts).
- The rtl check leaves 979 of 22,246 compare points, in the serial multiplier
  of the coefficient write-back (u_coef.wb_partial), to 20,000 random cycles.
- One mutant survives at seed 1: bit 1 of the lane-2 h2 pre-add stuck at 0
  (rtl/tsc_fir.v, line 127). At TAPS = 5 that pre-add subtracts lane 0 of one
  cycle from lane 0 of the next, and lane 0 is trimmed as 8r (0 on an invalid
  cycle), so bits 2:0 of the difference are always 0 and no input reaches it.
- Power is taken from a simulation without cell delays, so glitch power is
  left out.
