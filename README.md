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

The block is **not signed off yet**: the open items stand in
`signoff/pending` and below.

## Targets and results

Figures come from the run named in the last column (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at least 533 MS/s | 533 MS/s | bench, test=workload |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | bench, test=workload |
| Setup, slow corner, func | slack at least 0 | +0.923 ns | route-2 |
| Hold, slow / typ / fast | slack at least 0 | +0.234 / +0.153 / +0.102 ns | route-2 |
| Sign-off slack, clocks, electrical, sdc | pass | pass | signoff-layout-1 |
| Clock insertion | at most 2.7 ns | clk_core 2.00, clk_cfg 1.75, clk_scan 2.57 ns at slow | route-2 |
| Clock skew in each domain | at most 0.6 ns | clk_core 0.47, clk_cfg 0.07 ns at slow | route-2 |
| Hold-fix cells | under 8% of cell area | 2.30% (1,651 cells, 21,156 um2) | route-2 |
| Outline | 2:1, long west to east | 2,479.68 x 1,239.84 um | route-2 |
| Starting utilization | 53% | 52.9% | place-1 |
| Routing layers | signals on Metal1 to Metal5 | pass | signoff-layout-1 |
| DRC, LVS | clean | LVS pass; DRC see below | signoff-layout-1 |
| Static IR drop | at most 3% per rail | not run yet | |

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
| `make ci` | The test command: bench, lock and design checks, flow through stitching with its checks, equivalence, and the early sign-off |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

See `signoff/pending` for each open item with its figure, and `runs/` for the
history.
