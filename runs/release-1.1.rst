Release 1.1
===========

Release 1.1 gives the chip a skew allowance between the clk_cfg and clk_core
pins. RTL, port budgets, clocks, outline and every other target are those of
release 1.0; the flow now repairs the paths between the two clocks for 0.15 ns
of pin skew either way, extracts routed resistance from the technology LEF,
and repairs routed nets for capacitance before the routed hold repair (run
crossing-1).

Run release-1.1 is the release build of commit 8e81b5b, from a clean clone
with build/ linked to an empty folder under /var/cache. One command rebuilt
everything and signed it off::

    make signoff SIGNOFF_FLAGS=--record

It ran synthesis, the flow to GDS, the views and the routed picture, one whole
run of the sign-off command on the final layout, then the project's own checks
(the new crossing check among them) and their bad inputs. It took 42 minutes
on 8 threads, 39 of them in DRC (2,321 s with the kit's extra rules). The
final layout is that of run crossing-1e, byte for byte. The verdict of the
whole run::

    SIGNOFF PASS delaware_tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv (14 figures, not compared, since a
recording run sets them). Then, on the same build::

    signoff run signoff/delaware_tsc.toml --release -D build=build --out build/signoff/release -j 8

applied the release bars, with nothing open in signoff/pending, and compared
the figures against the runs/signoff.csv just written. It took 11 minutes,
DRC without the kit's extra rules (645 s), as a release of over 10,000 cells
runs it. Its verdict::

    SIGNOFF PASS delaware_tsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Afterwards, on the same build, make integration-ports wrote
doc/integration_ports.rst (every port arc of the three timing models within
8 ps of the flat block) and make doc/layout.png drew the placement picture.
The routed picture of this layout is runs/release-1.1.png.

Later commits change no build input but one comment in constraints/flow.sdc,
which corrects the extraction figures it quotes; the flow rebuilt from that
commit gave the same final DEF and netlist, byte for byte, and a GDS that
differs only in the dates of its library and structure headers.

Crossing allowance
------------------

make checks timed the routed netlist with the whole run's parasitics
(build/signoff/delaware_tsc/parasitics) and the func constraints, with the
clk_cfg pin moved by a source latency of -0.15 and +0.15 ns against clk_core.
Every path between the two clocks met setup and hold at both shifts at every
corner. Largest pin skew taken, and worst crossing slack with the pins
aligned (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_cfg early by up to
     - clk_cfg late by up to
     - cfg to core setup / hold
     - core to cfg setup / hold
   * - slow
     - 0.812
     - 0.739
     - +2.692 / +0.812
     - +3.202 / +0.739
   * - typ
     - 0.447
     - 0.491
     - +4.650 / +0.447
     - +4.642 / +0.491
   * - fast
     - 0.257
     - 0.338
     - +5.734 / +0.257
     - +5.480 / +0.338

The same check on the release-1.0 layout with the parasitics of its own
sign-off run took 0.068 ns early and 0.282 ns late at fast, and failed at
0.15 ns early with -0.082 ns on u_bridge.request_addr[5] to
u_bridge.mreq_addr[5]. make check-bad-inputs ran it at -0.5 and +0.5 ns on the
release-1.1 layout, where it failed as it must (fast: -0.243 ns early on
u_axi.cfg_temp_bin[2] to u_coef.core_temp[2], -0.162 ns late on
u_bridge.core_rdata[29] to u_axi.s_axi_rdata[29]). Run by hand once, on the
release-1.1 netlist with the parasitics of an earlier layout (crossing-1a), it
stopped on 18,332 loaded drivers without parasitics. That guard got a bad
input of its own after the release run (the fast parasitics without the net
of adc_data[0], tests/cases/spef_drop_net.awk), part of make
check-bad-inputs. Its target alone ran on the release-1.1 build, where the
check failed on that one driver, as it must.

The crossing paths at fast, from build/checks/crossings/fast.rpt::

    shift   check               slack  path
     -0.150 cfg_core_hold      +0.107  u_axi.cfg_temp_bin[2]$_SDFF_PP0_/Q -> u_coef.core_temp[2]$_DFFE_PN0P_/D
     -0.150 core_cfg_setup     +5.330  u_core_reset_sync.stages[1]$_DFF_PN0_/Q -> u_core_state_sync.stages[0]$_DFF_P_/D
     +0.150 cfg_core_setup     +5.584  u_axi.cfg_apply_toggle$_SDFFE_PP0P_/Q -> u_coef.core_taps[12]$_DFFE_PN0P_/D
     +0.150 core_cfg_hold      +0.188  u_bridge.core_rdata[29]$_SDFFE_PP0P_/Q -> u_axi.s_axi_rdata[29]$_DFFE_PN0P_/D

The early side is bound by the temperature bin's copy into the core (clk_cfg
to clk_core), where the clk_core leaf reaches the capture flop 0.24 ns after
the clk_cfg leaf reaches the launch flop and one delay cell (0.24 ns) holds
the path. The late side is bound by the bridge's read data into the AXI read
register (clk_core to clk_cfg), which has no delay cell: its clk_cfg leaf is
0.06 ns ahead of the clk_core leaf.

Targets
-------

Figures from the whole run (build/signoff/delaware_tsc/report.json) and from
make checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - release-1.0
     - release-1.1
   * - Throughput on the workload run
     - at least 533 MS/s
     - 533 MS/s
     - 533 MS/s
   * - Latency, each lane
     - at most 14 cycles, equal in every lane
     - 13 in lanes 0 to 3
     - 13 in lanes 0 to 3
   * - Setup slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.782 / +2.509 / +3.105
     - +0.643 / +2.395 / +3.069
   * - Hold slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.227 / +0.143 / +0.066
     - +0.235 / +0.145 / +0.093
   * - Hold slack, shift, slow / typ / fast (ns)
     - at least 0
     - +0.342 / +0.185 / +0.084
     - +0.351 / +0.187 / +0.098
   * - clk_cfg pin skew taken against clk_core at fast, early / late (make checks, ns)
     - 0.15 each way at every corner
     - 0.068 / 0.282
     - 0.257 / 0.338
   * - Clock insertion, func, slow (make checks, ns)
     - at most 2.7
     - clk_core 1.830, clk_cfg 1.696
     - clk_core 1.941, clk_cfg 1.726
   * - Clock insertion, shift, slow (make checks, ns)
     - at most 2.7
     - clk_scan 2.356
     - clk_scan 2.484
   * - Skew in each domain, macro clock pins included, worst corner (make checks, ns)
     - at most 0.6
     - clk_core 0.449, clk_cfg 0.055, clk_scan 0.449 (slow)
     - clk_core 0.525, clk_cfg 0.074, clk_scan 0.525 (slow)
   * - Skew at the clk_core and clk_cfg crossings (make checks, ns)
     - at most 0.6
     - at most 0.132 (426 register pairs)
     - at most 0.189 (426 register pairs, fast)
   * - Hold-fix cells (make checks)
     - under 8% of cell area
     - 2.17% (1,570 cells, 19,828 um2)
     - 2.44% (1,791 cells, 22,357 um2)
   * - Static IR drop, worst rail
     - at most 3%, block share 1.5%
     - 1.60 mV, 0.13%
     - 1.59 mV, 0.13%
   * - Power on the workload run
     -
     - 59.3 mW
     - 59.5 mW (clock 12.7, sequential 36.7, combinational 10.2)
   * - Die area (goal)
     - 3,040,000 to 3,100,000 um2
     - 3,074,406 um2
     - 3,074,406 um2 (2,479.68 x 1,239.84 um)
   * - Utilization, floorplan / final (make checks)
     - 53% at the start
     - 52.5% / 55.6%
     - 52.5% / 55.7%
   * - Cells: synthesized, placed; cell area
     -
     - 48,651, 57,877; 912,583 um2
     - 48,651, 58,067; 914,439 um2
   * - Spare cells (make checks)
     - 0.5 to 1% of cell area
     - 676 in 52 groups, 7,642 um2, 0.84%
     - 676 in 52 groups, 7,642 um2, 0.84%
   * - Router violations, DRC markers, LVS
     - none, no waiver
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 90%
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 96.7% (29 of 30), 100% (20 of 20)
     - 96.7% (29 of 30), 100% (20 of 20)

What moved, and why:

- Setup at slow fell from +0.782 to +0.643 ns. The worst path is now the
  coefficient write-back, from the coefficient memory's output register
  u_coef.coef_b_q[34] to u_coef.wb_magnitude[12], through a buffer driving
  0.40 pF; the repair on global routes took a different course once the
  crossing hold cells stood. No crossing path is within 2 ns of it.
- Hold at fast rose from +0.066 to +0.093 ns: the crossing path that bound
  release 1.0 now has its margin, and the worst func hold path is a write into
  u_stats.u_stat2's memory.
- Insertion and skew in make checks rose by 0.03 to 0.13 ns with no change to
  the tree (7_cts.def is that of release 1.0): the checks read the flow's own
  parasitics, which now take the technology LEF's resistance, as sign-off
  does. Sign-off's own clock figures moved the other way (skew 0.386 ns against
  0.446, latency 2.217 against 2.209).
- 221 hold-fix cells more: 81 for the allowance, 140 from the routed hold
  repair on the more resistive, truer extraction (run crossing-1).

Worst paths
-----------

Printed by scripts/path_lines.py from the whole run's timing reports.

The worst setup path at slow is the coefficient write-back. Its launch flop
drives a long wire through one buffer to the write-back's magnitude logic,
and the rest of the cycle is the serial multiplier's carry chain::

    Startpoint: u_coef.coef_b_q[34]$_DFF_P_ (clk_core)
    Endpoint: u_coef.wb_magnitude[12]$_DFFE_PN0P_ (clk_core)
                        0.0784    0.0045    1.7187 ^ u_coef.coef_b_q[34]$_DFF_P_/CLK
                                            8.0431   data arrival time
                        0.0775    0.0008    9.1786 ^ u_coef.wb_magnitude[12]$_DFFE_PN0P_/CLK
                                 -0.2200    8.9586   clock uncertainty
                                  0.0647    9.0233   clock reconvergence pessimism
                                 -0.3374    8.6859   library setup time
                                            0.6429   slack (MET)

The worst hold path at fast in func mode is a write into a statistics
memory, from its data register to the macro's data pin, against the macro's
0.40 ns hold time::

    Startpoint: u_stats.bank_din[135]$_SDFFE_PP0P_ (clk_core)
    Endpoint: u_stats.u_stat2.u_macro (clk_core)
                        0.0326    0.0016    0.7963 ^ u_stats.bank_din[135]$_SDFFE_PP0P_/CLK
                                            1.3040   data arrival time
                                  0.0500    0.8483   clock uncertainty
                                 -0.0344    0.8140   clock reconvergence pessimism
                                  0.3974    1.2114   library hold time
                                            0.0927   slack (MET)

The worst hold path at fast in shift mode runs between two coefficient
registers, limited by the direct connection and the capture flop's hold::

    Startpoint: u_coef.lms_sigma[6]$_DFFE_PN0P_ (clk_scan)
    Endpoint: u_coef.set_sigma[0]$_DFFE_PN0P_ (clk_scan)
                                            1.0941   data arrival time
                                  0.0500    1.1429   clock uncertainty
                                 -0.0516    1.0913   clock reconvergence pessimism
                                 -0.0952    0.9961   library hold time
                                            0.0980   slack (MET)

Paths between clk_cfg and clk_core are in the crossing allowance section
above. The release-1.0 record named +2.881 ns (clk_core to clk_cfg) as the
worst crossing setup; the crossing check finds +2.550 ns on that layout, from
u_axi.cfg_apply_toggle to u_coef.core_taps[12], which the sign-off tables,
holding one path per endpoint, did not list (R4-3 in doc/design_review.rst).

Own checks
----------

make checks ran on the same layout and passed: scan shift through all eight
chains (1,058 or 1,059 flops on clk_core, 148 and 149 on clk_cfg), the
four-state run from reset, clock insertion and skew in both modes at every
corner, the crossing allowance at every corner, the hold-fix share,
utilization and outline, and the floorplan check on the final layout. make
check-bad-inputs then showed each of them, and the port figures, failing on
its bad input.

Not run, or not checked
-----------------------

- The crossing check moves the clk_cfg pin as a whole. A chip tree that skews
  the two pins differently at the four copies of the block is covered only as
  far as each copy stays within the figures above.
- Density rules were not run, and the SRAM macros are black boxes in DRC and
  LVS (the kit's own layouts).
- The rtl check leaves 977 of 22,246 compare points, in the serial multiplier
  of the coefficient write-back (u_coef.wb_partial), to 20,000 random cycles.
- One mutant survives at seed 1: bit 1 of the lane-2 h2 pre-add stuck at 0
  (rtl/tsc_fir.v, line 127), which no input reaches at TAPS = 5 (reason in
  runs/release-1.0.rst).
- Power is taken from a simulation without cell delays, so glitch power is
  left out.
