# Delaware-TSC

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples enter on the west edge in every clk_core
cycle and four corrected 14-bit samples leave on the east edge 13 cycles
later. A background estimator correlates each channel of the corrected output
with its neighbours and adjusts the skew coefficients once per block of 1,024
cycles. Coefficients, statistics and two snapshot buffers sit in eight SRAM
macros behind an AXI4-Lite port on clk_cfg (`doc/interface.rst`; the plan,
which is the specification, is `doc/plan.rst`). The block is built on IHP
SG13G2 as one flat level on a 2,479.68 x 1,239.84 um die, as two products with
the same function, outline and pins:

| Product | clk_core | Throughput | Layout | Sign-off configuration |
|---|---|---|---|---|
| 133.3 MHz, release 1.2 | 7.5 ns | 533 MS/s | release 1.1 with a metal-only ECO, 58,067 placed cells | `signoff/delaware_tsc.toml` |
| 150 MHz, release 1.4 | 6.666 ns | 600 MS/s | its own, from `rtl/`, 59,307 placed cells | `signoff/delaware_tsc_150.toml` |

![Placement with the eight SRAM macros labelled](doc/layout.png)

Both products are signed off. Every figure below comes from run release-1.5
(record in `runs/release-1.5.rst`), the release build of commit efe1963 from a
clean checkout, which gave SIGNOFF PASS in both configurations, with and
without `--release`, rebuilt every released layout to its hashes, and proved
the clock gates of release 1.4 against release 1.2's RTL.

## Targets and results

| Target | Specification | 133.3 MHz (release 1.2) | 150 MHz (release 1.4) |
|---|---|---|---|
| Throughput on the workload run | at least 533 MS/s, 600 MS/s for the 150 MHz grade | 533 MS/s | 600 MS/s |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | 13 cycles in all four lanes |
| Setup slack, func, slow / typ / fast | at least 0 | +0.643 / +2.395 / +3.069 ns | +0.502 / +1.676 / +2.229 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.235 / +0.145 / +0.093 ns | +0.207 / +0.156 / +0.056 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.351 / +0.187 / +0.098 ns | +0.317 / +0.204 / +0.106 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.257, late 0.338 ns at fast; 0.447 / 0.490 typ; 0.812 / 0.739 slow | early 0.331, late 0.312 ns at fast; 0.562 / 0.498 typ; 0.992 / 0.770 slow |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 1.941, clk_cfg 1.726, clk_scan 2.484 ns | clk_core 2.109, clk_cfg 1.940, clk_scan 2.660 ns |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.525, clk_cfg 0.074, clk_scan 0.525 ns at slow | clk_core 0.415, clk_cfg 0.049, clk_scan 0.415 ns at slow |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.189 ns over 426 register pairs | at most 0.126 ns over 426 register pairs |
| Hold-fix cells (make checks) | under 8% of cell area | 2.44% (1,791 cells, 22,357 um2) | 2.41% (1,827 cells, 22,118 um2) |
| Static IR drop, worst rail | at most 3% | 1.59 mV (0.13%), the block's share | 1.44 mV (0.12%), the block's share |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 | the same |
| Signal pins (make checks) | the positions of release 1.1 | the same | the same, all 253 |
| Starting utilization (make checks) | 53% | 52.5% at the floorplan, 55.7% final | 52.6% at the floorplan, 55.9% final |
| Spare cells (make checks) | 0.5 to 1% of cell area | 676 cells in 52 groups, 0.84% | 507 cells in 39 groups, 0.62% |
| Routing layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | pass | pass |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass |
| Power on the workload run | at most 60.0 mW for release 1.4 | 59.5 mW | 55.4 mW |
| Coverage, lines and branches | at least 90% | 99.8%, 99.2% | 99.8%, 99.2% |
| Mutants caught, all and control logic | at least 85% and 70% | 96.7%, 100% | 96.7%, 100% |
| Mutants of the release-1.2 change (sign-off faults) | every one caught | 5 of 5 | 5 of 5 |
| Metal-only change (sign-off frozen, against release 1.1) | same cells in the same places, tree, pins, outline, ports and grid | 0 cells added, removed, resized or moved; 10 nets rerouted | not applicable |
| Masks changed (make masks) | metal and via layers only, grid unchanged | Metal2, Via1, Via2, Metal3 | not applicable |

## Open

- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves each final netlist against the RTL except the next
  states of 976 registers in each product, which rest on 64 random runs of
  20,000 cycles: the partial products of the datapath's multipliers, some
  d_data and y_data bits and 15 bits of the write-back's wb_partial.
- The clock-gate proof (`make prove-gates`) is in functional mode only, and
  cuts the estimator's two multipliers, which are the same file in both
  releases, with their operands compared; the multipliers rest on
  simulation. A read lost in the first cycle of a core reset changes no
  output that release 1.2 shows, so only the read gate checker catches it.
- One mutant survives, bit 1 of the lane-2 h2 pre-add, which no input
  reaches at TAPS = 5. Three branches are not reached by the bench: the port
  state machine's default arm (no state code leads there), the bridge's
  drain after a cfg reset in the cycle between the core's answer and the
  release of the request, and the negative saturation of a block's y*d sum.
- STATUS.stat_sat does not record a saturated block written during a
  cfg-only reset, as `doc/interface.rst` states; the block's words carry the
  flag.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds the
  block, so it is the block's own share of the 3% limit. The crossing check
  moves the clk_cfg pin as a whole against clk_core. Power leaves out glitch
  power.
- The 150 MHz layout's clk_scan insertion of 2.660 ns stands 0.04 ns under
  the limit, hold at the memories' write pins is +0.056 ns at fast, and its
  clk_core tree has more, smaller leaves than release 1.3's (1,117 against
  839), which was not explained. These wait for the next layout.

## Building and sign-off

The flow needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` must be a link
to a folder under `/var/cache`. `GRADE=150` runs a target for the 150 MHz
product, in `build/grade-150`. The history of the releases, and how make
rebuilds each of them, is in `doc/releases.rst`.

| Command | Result |
|---|---|
| `make` | Releases 1.1, 1.2 (final layout and views in `build/final/`, `build/views/`), 1.3 and 1.4 (`build/grade-150/`), each held to its hashes |
| `make signoff` | Everything above, a whole sign-off run on each product, and the own checks on both layouts with their bad inputs |
| `make checks`, `make GRADE=150 checks` | The own checks alone on one product's final layout |
| `make sim`, `make GRADE=150 sim` | Every testbench run on release 1.2's RTL or on `rtl/` |
| `make GRADE=150 check-read-gates` | The testbench runs on `rtl/` with the read gate checker bound in |
| `make prove-gates`, `make check-bad-proof` | The proof of the release-1.4 clock gates against release 1.2's RTL, and its bad input (not in CI) |
| `make ci` | The test command: function checks of both products, the read gate checks, the 150 MHz flow through scan stitching with its checks, equivalence and early sign-off |

`.ci/run` installs what the checks use and runs `make ci`.
