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

Seven mutants survived inside the bars. None is answered by a better test
yet, so each stays open here:

- tsc_reset_sync line 32, the scan bypass of the cfg reset stuck at 0 (no run
  uses scan_mode = 1 with scan_en = 0)
- tsc_fir line 127, bit 1 of the lane-2 pre-add for h2 stuck at 0 (its slope
  error rounds away with the taps and skews the runs use)
- tsc_stats line 54, the block-write condition of the saturation toggle
  inverted (no run reads STATUS.stat_sat through a stream without saturation)
- tsc_coef line 566, the offset bus taking the pending set before its boundary
  (no set change with different offsets is checked between load and commit)
- tsc_coef line 486, committed_valid stuck at 1 (only visible before the first
  commit after a core reset)
- tsc_coef line 118, bank A not locked for AXI while a write-back to bank A is
  pending (the bench has the case for bank B only)
- tsc_coef line 326, the top digit of the serial square (no run writes back a
  tau of 4,096 or more)

The project's own checks ran on the same layout (make checks): scan shift
through all eight chains, the four-state run, clock insertion and skew in
both modes at every corner, and the hold-fix share, utilization and outline.
