# Delaware-TSC

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples enter on the west edge in every 7.5 ns
clk_core cycle (533 MS/s) and four corrected 14-bit samples leave on the east
edge 13 cycles later. A background estimator correlates each channel of the
corrected output with its neighbours and adjusts the skew coefficients once per
block of 1,024 cycles. Coefficients, statistics and two snapshot buffers sit in
eight SRAM macros behind an AXI4-Lite port on clk_cfg. The block is built on
IHP SG13G2 as one flat level, about 55,000 placed cells and eight macros on a
2,480 x 1,240 um die.

![Routed layout](doc/layout.png)

One whole run of the sign-off command on the final layout gave SIGNOFF PASS
(run signoff-1), and the project's own checks pass on the same layout. The
block is not handed off as signed off yet, because the testbench has since
found one functional fault, listed in `signoff/pending`. The RTL is frozen at commit 582e631.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).
"make checks" names the project's own checks on that run's layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 533 MS/s | 533 MS/s | signoff-1, bench test=workload |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | bench test=workload |
| Setup slack, func, slow / typ / fast | at least 0 | +0.768 / +2.518 / +3.066 ns | signoff-1 |
| Hold slack, func, slow / typ / fast | at least 0 | +0.236 / +0.137 / +0.056 ns | signoff-1 |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.339 / +0.159 / +0.056 ns | signoff-1 |
| Clock insertion, slow / typ / fast | at most 2.7 ns | clk_core 1.86 / 1.23 / 0.87, clk_cfg 1.81 / 1.14 / 0.77, clk_scan 2.41 / 1.59 / 1.12 ns | route-3b, make checks |
| Clock skew in each domain, macro clock pins included, slow | at most 0.6 ns | clk_core 0.33, clk_cfg 0.05, clk_scan 0.33 ns | route-3b, make checks |
| Skew at clk_core and clk_cfg crossings | at most 0.6 ns | at most 0.14 ns (490 register pairs) | route-3b, make checks |
| Hold-fix cells | under 8% of cell area | 2.11% (1,568 cells, 19,387 um2) | route-3b, make checks |
| Static IR drop | at most 3% per rail | 0.11% (1.36 mV) | signoff-1 |
| Outline | 2:1, long west to east | 2,479.68 x 1,239.84 um | route-3b |
| Starting utilization | 53% | 52.9% (55.8% final) | route-3b, signoff-1 |
| Routing layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | pass | signoff-1 |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass | signoff-1 |
| Power on the workload | | 59.2 mW | signoff-1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | Self-checking testbench with its reference model |
| `constraints/` | SDC for the func and shift modes, and the flow's own SDC |
| `flow/` | Layout scripts by stage: floorplan, macros, pins, scan, grid, placement, clock tree, repair, routing, ECO, finish, views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | Own checks: floorplan, scan shift, four-state, clocks, hold-fix share and outline |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs the project writes for its own checks |

## Building

The flow needs the installed tools listed in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` must be a link to a folder under `/var/cache`.

| Command | Result |
|---|---|
| `make place` | Synthesis through detailed placement |
| `make final` | Clock tree, repair, routing, ECOs, final DEF, netlist, SPEF and GDS in `build/final/` |
| `make views` | LEF abstract, Liberty at three corners, SPEF, netlist and SDC in `build/views/` |
| `make signoff` | A whole sign-off run, then the own checks |
| `make checks` | The own checks alone, on the final layout |
| `make sim` | Every testbench run in the four-state simulator |
| `make ci` | The test command: bench, lock and design checks, flow through stitching with its checks, equivalence, and the early sign-off |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

`signoff/pending` lists one open fault. What the runs leave unchecked:

- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts).
- The rtl check proves the final netlist against the RTL except 975 compare
  points in the coefficient write-back's serial multiplier, which rest on
  20,000 random cycles.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds the
  block, so it is the block's own share of the 3% limit.
- Density rules were not run.
- Two mutants survive inside the mutant bars, for the reasons given in
  runs/signoff-1.rst.
- An AXI write to the bank just swapped out, in the first 12 cycles after a
  block end, is overwritten by the pending LMS write-back. It stands in
  `signoff/pending`; the RTL is not yet fixed.
