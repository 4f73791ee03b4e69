# Delaware-TSC

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples enter on the west edge in every 7.5 ns
clk_core cycle (533 MS/s) and four corrected 14-bit samples leave on the east
edge 13 cycles later. A background estimator correlates each channel of the
corrected output with its neighbours and adjusts the skew coefficients once per
block of 1,024 cycles. Coefficients, statistics and two snapshot buffers sit in
eight SRAM macros behind an AXI4-Lite port on clk_cfg. The block is built on
IHP SG13G2 as one flat level: 58,067 placed cells and eight macros on a
2,479.68 x 1,239.84 um die.

![Placement with the eight SRAM macros labelled](doc/layout.png)

Release 1.2 is signed off. From a clean checkout of commit dbb46c3, `make
signoff SIGNOFF_FLAGS=--record` rebuilt the release-1.1 layout, made the
release-1.2 ECO on it, ran the whole sign-off, which gave SIGNOFF PASS, and
the project's own checks, which passed. `signoff run --release` on the same
build then gave SIGNOFF PASS. Every figure below comes from that run,
release-1.2 (record in `runs/release-1.2.rst`).

## Targets and results

| Target | Specification | Release 1.2 |
|---|---|---|
| Throughput on the workload run | at least 533 MS/s | 533 MS/s |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes |
| Setup slack, func, slow / typ / fast | at least 0 | +0.643 / +2.395 / +3.069 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.235 / +0.145 / +0.093 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.351 / +0.187 / +0.098 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.257, late 0.338 ns at fast; 0.447 / 0.490 typ; 0.812 / 0.739 slow |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 1.941, clk_cfg 1.726, clk_scan 2.484 ns |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.525, clk_cfg 0.074, clk_scan 0.525 ns at slow |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.189 ns over 426 register pairs |
| Hold-fix cells (make checks) | under 8% of cell area | 2.44% (1,791 cells, 22,357 um2) |
| Static IR drop, worst rail | at most 3% | 1.59 mV (0.13%), the block's share |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 |
| Starting utilization (make checks) | 53% | 52.5% at the floorplan, 55.7% final |
| Spare cells (make checks) | | 676 cells in 52 groups, 0.84% of cell area |
| Routing layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | pass |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass |
| Power on the workload run | | 59.5 mW |
| Coverage, lines and branches | at least 90% | 99.8%, 99.2% |
| Mutants caught, all and control logic | at least 85% and 70% | 96.7%, 100% |
| Mutants of the release-1.2 change (sign-off faults) | every one caught | 5 of 5 |
| Metal-only change (sign-off frozen, against release 1.1) | same cells in the same places, tree, pins, outline, ports and grid | 0 cells added, removed, resized or moved; 10 nets rerouted |
| Masks changed (make masks) | metal and via layers only, grid unchanged | Metal2, Via1, Via2, Metal3 |

The outline was sized at the RTL freeze for 53% and kept when two later RTL
changes removed cells, which is why the layout starts at 52.5%.

## Release 1.2

Release 1.2 was built from commit dbb46c3. A write to the read-only registers
ID or BLOCKS now returns SLVERR and changes nothing (`doc/interface.rst`,
section Register responses). The change is metal-only: the base layers of
release 1.1 are kept as fabricated, and three spare cells of group
spare_control_0_3 (a MUX2, an AOI21 and an inverter) add the term to the
write response flop (`doc/plan.rst`, section Metal-only ECO). No cell was
added, removed, moved or resized, and ten nets changed their wiring, all on
Metal1 to Metal3. The masks that change, from the two GDS files compared
layer by layer (`make masks`):

| Mask | GDS layer | Shapes that differ |
|---|---|---|
| Metal2 | 10/0 | 46 |
| Via1 | 19/0 | 7 |
| Via2 | 29/0 | 62 |
| Metal3 | 30/0 | 30 |

Every front-end layer, Metal1 (three new via enclosures lie inside existing
shapes), Via3 to Metal5 and the grid layers (TopVia1, TopMetal1, TopVia2,
TopMetal2) are unchanged. rtl/ and tb/ hold release 1.2. The change to the
RTL and testbench is kept as `eco/release-1.2.patch`: `make release-1.1` takes
it back out of a copy in `build/release-1.1/src` and rebuilds release 1.1 from
that copy, with a DEF and netlist equal to the release's.

## Release 1.1

Release 1.1 was built from commit 8e81b5b. It gives the chip an allowance for
skew between the clk_cfg and clk_core pins: every path between the two clocks
meets setup and hold with clk_cfg 0.15 ns early or late at every corner, and
the layout takes 0.257 ns early and 0.338 ns late at fast, the binding corner
(`doc/integration.rst`, section Clocks). RTL, port budgets, clocks and outline
are those of release 1.0. The flow repairs the crossing paths for that skew
once the clock tree stands, takes routed resistance from the technology LEF as
sign-off does, and repairs routed nets for capacitance and slew before each
hold repair on routed parasitics (run crossing-1). `make checks` gained the crossing check, which
times the routed layout with the sign-off run's parasitics and the clk_cfg pin
moved (`scripts/check_crossings.tcl`). Its record is `runs/release-1.1.rst`.

## Release 1.0

Release 1.0 was built from commit b0a0315 and signed off from a clean checkout
in the same way (record in `runs/release-1.0.rst`). It was closed with the two
clock pins aligned and takes only 0.068 ns of early clk_cfg at fast, which
release 1.1 replaces.

## Hand-off

The hand-off views of release 1.2 are built by `make views` and are not
committed: GDS with the SRAMs merged, LEF abstract, routed netlist, SPEF and
Liberty at slow, typical and fast, and the func and shift constraints. The
integration notes (`doc/integration.rst`) give the port figures of each
timing model beside the flat block at each corner, and what the chip must
guarantee.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, as in release 1.2 |
| `tb/` | Self-checking testbench with its reference model, as in release 1.2 |
| `eco/` | The release-1.2 change to `rtl/` and `tb/` as a patch, from which make recovers release 1.1, and the hashes of the release-1.1 DEF and netlist |
| `constraints/` | SDC for the func and shift modes, and the flow's own SDC |
| `flow/` | Layout scripts by stage: floorplan, macros, pins, scan, grid, placement, spares, clock tree, repair, routing, ECO, metal-only spare ECO, finish, views, picture |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | Own checks: floorplan, scan shift, four-state, clocks, crossing allowance, hold-fix share and outline; port figures; worst-path excerpts; mask list and wiring changes of the ECO |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs the project writes for its own checks |
| `tests/faults/` | Mutants of the release-1.2 change, planted by the sign-off's faults check |

## Building

The flow needs the installed tools listed in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` must be a link to a folder under `/var/cache`.

| Command | Result |
|---|---|
| `make` | The release-1.1 layout, the release-1.2 ECO on it, views and pictures |
| `make place` | Synthesis through detailed placement with spares |
| `make release-1.1` | The release-1.1 layout in `build/base/` with its GDS, checked against the release's DEF and netlist hashes |
| `make eco-spares` | The spare cells of release 1.2 connected on the release-1.1 database and routed, with the patch's timing at three corners |
| `make final` | Release 1.2: final DEF, netlist, SPEF and GDS in `build/final/` |
| `make views` | GDS, LEF abstract, Liberty at three corners, SPEF, netlist and the func and shift SDC in `build/views/` |
| `make signoff` | The flow, a whole sign-off run, the own checks and their bad inputs |
| `make checks` | The own checks alone, on the final layout; the crossing check reads the parasitics of the last `make signoff` |
| `make integration-ports` | The port figures of `doc/integration_ports.rst` |
| `make sim` | Every testbench run of release 1.2 in the four-state simulator |
| `make check-bad-bench` | The axi run of the bench on the RTL of release 1.1, which must fail |
| `make masks` | The mask list: the release-1.1 and release-1.2 GDS compared layer by layer |
| `make eco-picture` | A picture of the area of the release-1.2 change |
| `make ci` | The test command: bench, lock and design checks, flow through stitching with its checks, equivalence, and the early sign-off |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

Closed: every target above, with nothing in `signoff/pending`. What the runs
leave unchecked:

- The release-1.2 bench makes no new request while a write response waits
  for BREADY, so its back-to-back cases keep one idle clk_cfg cycle between
  transfers, save a write and a read presented in the same cycle. It reads
  no BLOCKS during a core reset, and its scan run writes neither register.
- The rebuilt release-1.1 GDS was compared with the release's own by hand
  (no layer differs, only header dates), not by a make target.
- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves the final netlist against the RTL except 976 compare
  points in the coefficient write-back's serial multiplier, which rest on
  20,000 random cycles.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds the
  block, so it is the block's own share of the 3% limit.
- One mutant survives, bit 1 of the lane-2 h2 pre-add, which no input reaches
  at TAPS = 5 (reason in `runs/release-1.0.rst`).
- The crossing check moves the clk_cfg pin as a whole against clk_core; the
  chip keeps each copy of the block within the allowance.
- Power leaves out glitch power, since its activity comes from a simulation
  without cell delays.
