# Delaware-TSC

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples enter on the west edge in every clk_core
cycle and four corrected 14-bit samples leave on the east edge 13 cycles
later. A background estimator correlates each channel of the corrected output
with its neighbours and adjusts the skew coefficients once per block of 1,024
cycles. Coefficients, statistics and two snapshot buffers sit in eight SRAM
macros behind an AXI4-Lite port on clk_cfg. The block is built on IHP SG13G2
as one flat level on a 2,479.68 x 1,239.84 um die, in two speed grades with
the same function, outline and pins:

| Grade | clk_core | clk_cfg | Throughput | Layout | Sign-off configuration |
|---|---|---|---|---|---|
| 133.3 MHz, release 1.2 | 7.5 ns | 15.0 ns | 533 MS/s | release 1.1 with a metal-only ECO, 58,067 placed cells | `signoff/delaware_tsc.toml` |
| 150 MHz, release 1.4 | 6.666 ns | 13.332 ns | 600 MS/s | its own, built from `rtl/` with 32 clock gates, 59,307 placed cells, 55.4 mW | `signoff/delaware_tsc_150.toml` |

Release 1.3, the first layout of the 150 MHz grade (66.7 mW), is kept as it
was: `make release-1.3` rebuilds it from its recovered sources.

![Placement with the eight SRAM macros labelled](doc/layout.png)

Release 1.4 is signed off in both configurations. From a clean checkout of
commit f51e4b1, `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1
and the release-1.2 ECO on it, signed off release 1.2, rebuilt release 1.3
and held it to its hashes and mask list, built release 1.4 and signed it off,
which gave SIGNOFF PASS twice, and ran the project's own checks on both
layouts, which passed. `signoff run --release` on each configuration on the
same build then gave SIGNOFF PASS. Every release-1.2 and release-1.4 figure
below comes from that run, release-1.4 (record in `runs/release-1.4.rst`);
the release-1.3 column is run release-1.3.

## Targets and results

| Target | Specification | 133.3 MHz (release 1.2) | 150 MHz (release 1.3) | 150 MHz (release 1.4) |
|---|---|---|---|---|
| Throughput on the workload run | at least 533 MS/s, 600 MS/s for the 150 MHz grade | 533 MS/s | 600 MS/s | 600 MS/s |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | 13 cycles in all four lanes | 13 cycles in all four lanes |
| Setup slack, func, slow / typ / fast | at least 0 | +0.643 / +2.395 / +3.069 ns | +0.480 / +1.712 / +2.259 ns | +0.502 / +1.676 / +2.237 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.235 / +0.145 / +0.093 ns | +0.267 / +0.177 / +0.106 ns | +0.207 / +0.156 / +0.056 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.351 / +0.187 / +0.098 ns | +0.278 / +0.203 / +0.106 ns | +0.317 / +0.204 / +0.106 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.257, late 0.338 ns at fast; 0.447 / 0.490 typ; 0.812 / 0.739 slow | early 0.349, late 0.327 ns at fast; 0.635 / 0.460 typ; 1.158 / 0.685 slow | early 0.331, late 0.312 ns at fast; 0.562 / 0.498 typ; 0.992 / 0.770 slow |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 1.941, clk_cfg 1.726, clk_scan 2.484 ns | clk_core 1.970, clk_cfg 1.746, clk_scan 2.528 ns | clk_core 2.109, clk_cfg 1.940, clk_scan 2.660 ns |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.525, clk_cfg 0.074, clk_scan 0.525 ns at slow | clk_core 0.546, clk_cfg 0.054, clk_scan 0.546 ns at slow | clk_core 0.415, clk_cfg 0.049, clk_scan 0.415 ns at slow |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.189 ns over 426 register pairs | at most 0.286 ns over 426 register pairs | at most 0.126 ns over 426 register pairs |
| Hold-fix cells (make checks) | under 8% of cell area | 2.44% (1,791 cells, 22,357 um2) | 2.56% (1,763 cells, 23,493 um2) | 2.41% (1,827 cells, 22,118 um2) |
| Static IR drop, worst rail | at most 3% | 1.59 mV (0.13%), the block's share | 2.10 mV (0.17%), the block's share | 1.44 mV (0.12%), the block's share |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 | the same | the same |
| Signal pins (make checks) | the positions of release 1.1 | the same | the same, all 253 | the same, all 253 |
| Starting utilization (make checks) | 53% | 52.5% at the floorplan, 55.7% final | 52.7% at the floorplan, 55.8% final | 52.6% at the floorplan, 55.9% final |
| Spare cells (make checks) | 0.5 to 1% of cell area | 676 cells in 52 groups, 0.84% | 507 cells in 39 groups, 0.62% | 507 cells in 39 groups, 0.62% |
| Routing layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | pass | pass | pass |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| Power on the workload run | at most 60.0 mW for release 1.4 | 59.5 mW | 66.7 mW | 55.4 mW |
| Coverage, lines and branches | at least 90% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 96.5% |
| Mutants caught, all and control logic | at least 85% and 70% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Mutants of the release-1.2 change (sign-off faults) | every one caught | 5 of 5 | 5 of 5 | 5 of 5 |
| Metal-only change (sign-off frozen, against release 1.1) | same cells in the same places, tree, pins, outline, ports and grid | 0 cells added, removed, resized or moved; 10 nets rerouted | not applicable | not applicable |
| Masks changed (make masks) | metal and via layers only, grid unchanged | Metal2, Via1, Via2, Metal3 | not applicable | not applicable |

The outline was sized at the RTL freeze for 53% and kept when two later RTL
changes removed cells, which is why the layout starts under 53%.

## Release 1.4

Release 1.4 was built from commit f51e4b1. It is the 150 MHz grade
re-laid out for power (`doc/plan.rst`, section Power recovery): 55.4 mW on
the workload at 6.666 ns against release 1.3's 66.7 mW, under the goal of
60.0 mW that `signoff/delaware_tsc_150.toml` now holds. Function, the bench,
the latency, the outline and the pins are those of release 1.3.

Seventeen new clock gates (`tsc_clock_gate`, scan_en as test enable) stop
the clock of 1,423 registers that release 1.3 clocked every cycle while they
held. Eight of them clock the memories' read registers only in the cycle
after a read of their bank, which the bank's output needs, and
`make check-read-gates` shows with the locked bench that each such register
equals a register loading every cycle after its bank's first read. The rest
keep each register's own load condition, with the core reset. In the
layout, the memories stay on their clock leaves, since their read registers
now trail them through the gates, the coefficient banks' gates stand with
their registers in the write-back region, the port buffers are held through
the placement's setup repair, and the clock trees are built of buffers
alone. Registers drew 33.1 mW (41.3), the clock network 10.9 mW (13.9) and
the rest 11.4 mW (11.5). The runs that led there are in `runs/power.rst`,
and the routed layout is `runs/release-1.4.png`.

rtl/ now holds release 1.4, so release 1.2's RTL is recovered from it by
`eco/release-1.4-rtl.patch` into `build/release-1.2/src/`, which
`design.json` names for the 133.3 MHz sign-off, and release 1.1's from
that. Release 1.3's build files come back by `eco/release-1.4.patch`, and
`make release-1.3` rebuilds its layout with the DEF and netlist hashes of its
release build (`eco/release-1.3.sha256`) and its GDS on the masks of
`eco/release-1.3.masks`.

## Release 1.3

Release 1.3 was built from commit e16825c. It adds the 150 MHz grade
(`doc/plan.rst`, section 150 MHz grade) and leaves release 1.2 as it was:
rtl/ and tb/ then held release 1.2, `make release-1.1` recovers release 1.1
by taking `eco/release-1.2.patch` back out of a copy, and release 1.2
rebuilds with the DEF and netlist hashes of its release build
(`eco/release-1.2.sha256`) and both rebuilt GDS files with the masks listed
in `eco/release-1.1.masks` and `eco/release-1.2.masks`.

The grade is timed by the same constraints with CORE_PERIOD_NS at 6.666 ns and
signed off by its own configuration with the same locked limits and two goals
of its own (600 MS/s, 6.666 ns). Its layout keeps release 1.1's outline, die
and pin positions. Inside, the control band is 37.8 um taller, the write-back
registers stand with the coefficient banks' pin registers in a region under
those banks, the flow's estimates take the technology LEF's via resistance,
and each memory's clock pin leads its read capture registers. The runs that
led there are in `runs/grade.rst`, and no RTL change was needed. The routed
grade is `runs/release-1.3.png`, its congestion map
`runs/release-1.3-congestion.png`.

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
TopMetal2) are unchanged.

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

The hand-off views of each grade are built by `make views` (release 1.2, in
`build/views/`) and `make grade-150` (the 150 MHz grade, in
`build/grade-150/views/`), and are not committed: GDS with the SRAMs merged,
LEF abstract, routed netlist, SPEF and Liberty at slow, typical and fast, and
the func and shift constraints, the func file with its grade's clock period.
Both abstracts have the same outline and pins. The integration notes
(`doc/integration.rst`) give what the chip must guarantee for each grade and
the port figures of each timing model beside the flat block at each corner
(`doc/integration_ports.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, as in release 1.4 |
| `tb/` | Self-checking testbench with its reference model, as in release 1.2, which later releases did not change |
| `design.json`, `design_150.json` | The design files of the 133.3 MHz and 150 MHz grades: release 1.2's RTL as make recovers it in `build/release-1.2/src/` at 7.5 ns, and `rtl/` at 6.666 ns |
| `eco/` | The patches from which make recovers earlier releases (release 1.2 from `rtl/` by `release-1.4-rtl.patch`, release 1.1 from that by `release-1.2.patch`, release 1.3's build files by `release-1.4.patch`, the last two written by `make release-1.4-patch`); the DEF and netlist hashes and mask lists of releases 1.1, 1.2 and 1.3; the signal pins of release 1.1 |
| `constraints/` | SDC for the func and shift modes, and the flow's own SDC |
| `flow/` | Layout scripts by stage: floorplan, macros, pins, scan, grid, placement, spares, clock tree, repair, routing, ECO, metal-only spare ECO, finish, views, picture |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | Own checks: floorplan, pins, scan shift, four-state, clocks, crossing allowance, hold-fix share and outline; paths and hold-fix cells by class; clock estimates against routed arrivals; power by group, unit, register and clock gate; port figures; worst-path excerpts; mask lists and wiring changes of the ECO; recovery of release 1.3; congestion map |
| `signoff/` | Sign-off configurations of both grades, what they share, the locked limits and the pending list |
| `doc/` | Plan (the specification), interface, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tests/` | The read gate checker and its core-reset bench, run with the locked bench (`make check-read-gates`, `make check-read-gate-reset`) |
| `tests/cases/` | Inputs the project writes for its own checks, bad ones among them |
| `tests/faults/` | Mutants of the release-1.2 change, planted in `rtl/` by the sign-off's faults check and carried into release 1.2's recovered RTL |

## Building

The flow needs the installed tools listed in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. `build/` must be a link to a folder under `/var/cache`.
`GRADE=150` runs a target for the 150 MHz grade, in `build/grade-150`.

| Command | Result |
|---|---|
| `make` | Release 1.1, release 1.2, release 1.3 and the 150 MHz grade (release 1.4), with their views and pictures |
| `make release-1.1` | The release-1.1 layout in `build/base/` from the recovered sources, with its GDS, checked against the release's DEF and netlist hashes |
| `make release-1.2` | The release-1.2 ECO on it, final layout and views in `build/final/` and `build/views/`, checked against the release's DEF and netlist hashes and both rebuilt GDS files against their mask lists |
| `make release-1.3` | Release 1.3's build files recovered in `build/release-1.3/src/`, its layout rebuilt there by its own make and checked against its DEF and netlist hashes and its mask list |
| `make grade-150` | The 150 MHz grade, release 1.4: final layout, views, pictures and congestion map in `build/grade-150/` |
| `make release-1.4-patch`, `make check-release-1.4-patch` | Write the recovery patches from git, and check that the committed ones match the checkout and recover commit e16825c |
| `make place`, `make GRADE=150 place` | Synthesis through detailed placement with spares |
| `make eco-spares` | The spare cells of release 1.2 connected on the release-1.1 database and routed, with the patch's timing at three corners |
| `make signoff` | Everything above, a whole sign-off run on each configuration (release 1.2 and release 1.4), release 1.3 rebuilt and held to its hashes, and the own checks on both layouts with their bad inputs |
| `make checks`, `make GRADE=150 checks` | The own checks alone, on one grade's final layout; the crossing check reads the parasitics of the last `make signoff` |
| `make path-classes` | Worst paths and hold-fix cells by class at each corner, with the last sign-off run's parasitics |
| `make integration-ports` | The port figures of both grades in `doc/integration_ports.rst` |
| `make power-breakdown`, `make GRADE=150 power-breakdown` | Power by group, unit and register, and the clock-gating coverage, from the last sign-off run's power table |
| `make GRADE=150 estimate-check` | Clock arrivals on global routes beside the routed ones with sign-off's parasitics, at slow and fast |
| `make sim`, `make GRADE=150 sim` | Every testbench run, on release 1.2's RTL or on `rtl/`, in the four-state simulator |
| `make GRADE=150 check-read-gates` | Every testbench run on `rtl/` with the read gate checker bound in, and the core reset dropped into a read (`check-read-gate-reset`) |
| `make check-bad-bench` | The axi run of the bench on the RTL of release 1.1, which must fail |
| `make masks` | The release-1.1 and release-1.2 GDS compared layer by layer |
| `make eco-picture` | A picture of the area of the release-1.2 change |
| `make ci` | The test command: function checks of both configurations, the read gate checks with their bad inputs, the 150 MHz grade's flow through stitching with its checks, its equivalence and its early sign-off |

`.ci/run` installs what the checks use and runs `make ci`.

## Status

Closed: every target above, with nothing in `signoff/pending`. What the runs
leave unchecked:

- The bench makes no new request while a write response waits for BREADY,
  so its back-to-back cases keep one idle clk_cfg cycle between transfers,
  save a write and a read presented in the same cycle. It reads no BLOCKS
  during a core reset, and its scan run writes neither register.
- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves each final netlist against the RTL except the next
  states of 976 registers in each grade, which rest on 64 random runs of
  20,000 cycles. They are the partial products of the datapath's
  multipliers, with some d_data and y_data bits and 15 bits of the
  write-back's wb_partial (release 1.3's statement put them all in the
  write-back, which was wrong); no register behind a new gate is among them.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds the
  block, so it is the block's own share of the 3% limit.
- One mutant survives, bit 1 of the lane-2 h2 pre-add, which no input reaches
  at TAPS = 5 (reason in `runs/release-1.0.rst`).
- The crossing check moves the clk_cfg pin as a whole against clk_core; the
  chip keeps each copy of the block within the allowance.
- Power leaves out glitch power, since its activity comes from a simulation
  without cell delays.
- In release 1.4 every memory keeps its clock leaf, and the worst read is
  u_stat1's at +0.618 ns. The clk_core tree was not split at the spine, and
  its leaves are more and smaller than release 1.3's (1,117 against 839),
  which was not explained. clk_scan's insertion of 2.660 ns stands 0.04 ns
  under the limit.
- The gated read registers are shown equal to registers loading every cycle
  by an assertion checker on the RTL, with the locked bench and a core-reset
  bench of its own, not by a proof; the other new gates keep each register's
  own load condition, which is read from the RTL, not proved against
  release 1.3. Branch coverage fell to 96.5%, because a gated register never
  takes the hold branch under its enable.
- The clock estimates run about 0.04 ns early at slow and 0.05 ns late at
  fast against the routed layout (make estimate-check), since they take the
  nominal capacitance at every corner.
- The first global route of release 1.4 left 10 gcell edges over capacity,
  none short of tracks, which detailed routing cleared.
