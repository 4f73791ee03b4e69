Runs power-1 to power-6
=======================

These runs took the 150 MHz grade from release 1.3's 66.7 mW to release
1.4. Each was run on 8 threads from the stage that it changed, on the RTL
with the 17 new clock gates (power-3 on, with read_done without reset), and
judged on the flow's own reports before sign-off was asked. Power is
sign-off's power_mw on the workload at 6.666 ns from `signoff run --only`
with power, and for power-2 and power-6 also slack, clocks and electrical.
Power-3 had a whole sign-off run. The skew and insertion columns are the
flow's final clock report at slow, macro clock pins included.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Power (mW)
     - Final setup / hold, flow (ns)
     - clk_core arrivals at slow (ns)
     - Hold-fix cells
     - Sign-off
   * - power-1
     - Gated RTL, release 1.3's flow
     - 55.239
     - +0.355 / +0.101
     - 1.573 to 2.266, skew 0.694
     - 1,741, 2.39%
     - power only
   * - power-2
     - No memory clock lead; the coefficient banks' gates and read_done in the write-back region
     - 55.427
     - +0.455 / +0.079
     - 1.515 to 1.907, skew 0.392
     - 1,596, 2.31%
     - setup +0.520, hold +0.046, clocks pass; electrical fails on adc_valid
   * - power-3
     - read_done without reset; port buffers held through the placement's setup repair
     - 56.083
     - +0.444 / +0.098
     - 1.697 to 2.041, skew 0.344
     - 1,974, 2.60%
     - whole run: 30 of 31 checks pass, record fails on release 1.3's recorded figures
   * - power-4
     - Memory clock pins led against their writers, at least 0.15 ns and within 0.5 ns of the latest register
     - not run
     - +0.285 / +0.079
     - 1.651 to 2.089, skew 0.439
     - 1,992, 2.61%
     - not run
   * - power-5
     - Hold repaired to 0.05 ns on global routes instead of 0.1 ns
     - not run
     - +0.318 / +0.097
     - 1.712 to 2.067, skew 0.355
     - 2,165, 2.72%
     - not run
   * - power-6
     - Power-3's flow with a clock tree of buffers alone
     - 55.418
     - +0.424 / +0.063
     - 1.764 to 2.205, skew 0.441
     - 1,827, 2.41%
     - setup +0.502, hold +0.056, clocks and electrical pass

Power-1
-------

The gates alone took 11.5 mW off, but the tree missed the skew limit. The
route stage still moved each memory's clock pin up its branch against its
read registers, which now trail behind gates, so the memories reached their
clocks at 1.573 to 1.691 ns. At the other end, coef_a_din and coef_b_din
reached 2.25 ns through their gates, which the placer had put outside the
closed write-back region, 250 um away on the spine::

    2.252 clkbuf_leaf_0__000524_       sg13g2_buf_8   fan=8 at 638 559
    2.106 clkbuf_2_0__f__000524_       sg13g2_buf_8   fan=4 at 765 559
    1.943 clkbuf_0__000524_            sg13g2_buf_8   fan=2 at 908 559
    1.777 u_coef.u_coef_a_write_gate   sg13g2_slgcp_1 fan=1 at 895 559

Power-2 and power-3
-------------------

Without the memory lead and with the coefficient banks' gates in the
region, skew fell to 0.392 ns. Sign-off's electrical check then failed on
adc_valid, which met logic with no port buffer. The placement's setup repair
had removed 1,198 buffers, the port buffer among them. The same repair ran
in release 1.3 and left the port buffers by chance, so the 150 MHz flow now
holds them through it. Power-3 also takes the reset off read_done, after a
bench of its own showed that a read in the first cycle of a core reset never
reached its read register (make check-read-gate-reset).

Power-3 passed every check of a whole sign-off run but the record, which
compares with release 1.3's figures, at 56.1 mW. Its hold-fix share was
2.60%, over release 1.3's 2.56%. By class (make path-classes at fast):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Power-3
     - Power-6
   * - Memory write pins
     - 908 cells, 1.28%
     - 1,080 cells, 1.46%
     - 890 cells, 1.19%
   * - AXI outputs
     - 0.44%
     - 0.44%
     - 0.45%
   * - Crossings
     - 0.43%
     - 0.25%
     - 0.29%
   * - One clock
     - 0.09%
     - 0.17%
     - 0.11%
   * - Total
     - 2.56%
     - 2.60%
     - 2.41%

The memories' writers now stand behind gates, and the tree builder balances
them against the memories' leaves, so at fast they trailed by -0.03 to
+0.10 ns, where release 1.3's lead had given -0.07 to +0.17 ns.

Power-4 and power-5
-------------------

Power-4 led the memories against their writers instead. Three memories moved
up one level, the delay chains at A_DIN held 925 cells against 970 (counted
on the final netlist), but the share stayed at 2.61% and setup fell to +0.285 ns.
Power-5 left the memories on their leaves and repaired hold on global routes
to the ECO's margin of 0.05 ns. The ECO on the routed layout then added 551
cells where it had added 358, and the share rose to 2.72%. Both changes
were dropped.

Power-6
-------

Power-3's tree held 507 inverters among its 1,532 cells, while release 1.3's
had none. With -no_inverters the builder makes 1,378 buffers for clk_core
(power-3 1,460, release 1.3 1,024), at 1.645 to 1.925 ns on estimates. The
gated writers then trail their memories by 0.07 to 0.20 ns at fast, the
memory write pins take 890 hold-fix cells (1.19%), and the share is 2.41%. The clock
network draws 10.88 mW (power-3 11.55 mW) and the workload 55.4 mW. This
is the release's flow.

What was not done: the clk_core tree still has more leaf buffers than
release 1.3's (1,117 against 839), smaller on average (716 of them
sg13g2_buf_2), and we did not find what makes the builder cluster the
sinks more finely. Power-4 and power-5 were judged on the flow's reports
alone.
