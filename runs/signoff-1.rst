First whole sign-off
====================

Run signoff-1 is one whole run of the sign-off command on route-3b
(`signoff run signoff/delaware_tsc.toml -j 8 --record`), in both modes at the
slow, typical and fast corners, with parasitics extracted from the final
layout. It took 64 minutes, most of it in DRC (3,851 s with the kit's extra
rules). The verdict::

    SIGNOFF PASS delaware_tsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures it recorded are in runs/signoff.csv, which the command wrote and
later runs compare against.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typ / fast (ns)
     - +0.768 / +2.518 / +3.066
   * - Hold slack, func, slow / typ / fast (ns)
     - +0.236 / +0.137 / +0.056
   * - Hold slack, shift, slow / typ / fast (ns)
     - +0.339 / +0.159 / +0.056
   * - Mean clock arrival at slow: clk_core, clk_cfg, clk_scan (ns)
     - 1.796, 1.767, 2.345
   * - Clock skew at port registers, clock slew
     - 0.267 ns, 88 ps
   * - Power on the workload run
     - 59.2 mW (clock 12.6, sequential 36.4, combinational 10.2)
   * - Static IR drop, worst rail
     - 1.36 mV, 0.11%
   * - Router violations, DRC markers
     - 0, 0
   * - Coverage, lines and branches
     - 99.8%, 97.5%
   * - Mutants caught, all and control
     - 90%, 80%
   * - Placed cells, cell area, utilization
     - 58,246, 918,204 um2, 55.8%

The IR drop is fed at all 16 TopMetal2 pin shapes of each rail, as the chip
grid will feed the block, so it shows the block's own share only. The block's
share of the specification's 3% is 1.5%, and the rest stays with the chip grid.

The equivalence proof of the final netlist against the synthesized one is
complete. The rtl check leaves 975 of 22,606 compare points, in the
serial multiplier of the coefficient write-back (u_coef.wb_partial), to
20,000 random cycles.

Seven mutants survived inside the bars. The bench then gained a meet run and
a scan run and more checks, which catch five of them (seed 1: 29 of 30 over
all modules, 19 of 20 in control logic). Two remain: bit 1 of the lane-2
pre-add for h2 is always 0 at TAPS = 5, because lane 0 is trimmed as 8r, so no
input reaches it; and the stuck top-digit case of the serial square only
reloads a value that the bank lock keeps unchanged, so it needs a second
fault to show.

The meet run also found a fault: an AXI write of a high half to the bank just
swapped out, issued from 4 cycles before to 12 cycles after the block end, is
answered OKAY without waiting for the LMS write-back, which then rewrites its
tau and sigma. It fails with +early_writes and stands in signoff/pending.

The project's own checks ran on the same layout (make checks): scan shift
through all eight chains, the four-state run, clock insertion and skew in
both modes at every corner, and the hold-fix share, utilization and outline.
