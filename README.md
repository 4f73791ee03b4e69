# Delaware-TSC

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples enter on the west edge in every clk_core
cycle and four corrected 14-bit samples leave on the east edge 13 cycles
later. A background estimator correlates each channel of the corrected output
with its neighbours and adjusts the skew coefficients once per block of 1,024
cycles. Coefficients, statistics and two snapshot buffers sit in eight SRAM
macros behind an AXI4-Lite port on clk_cfg (`doc/interface.rst`; the plan,
which is the specification, is `doc/plan.rst`). The block is built on IHP
SG13G2 as one flat level, as four products with the same function and the
same pins on the same edges in the same order: two on a 2,479.68 x 1,239.84 um
die with the same pin positions, a compact derivative of the 150 MHz grade
on a 2,230.08 x 1,115.10 um die, and the statistics-memory derivative, which
holds the statistics in one 1024 x 64 SRAM in place of four, five macros in
all, on a 2,147.04 x 1,073.52 um die:

| Product | clk_core | Throughput | Layout | Sign-off configuration |
|---|---|---|---|---|
| 133.3 MHz, release 1.2 | 7.5 ns | 533 MS/s | release 1.1 with a metal-only ECO, 58,067 placed cells | `signoff/delaware_tsc.toml` |
| 150 MHz, release 1.4 | 6.666 ns | 600 MS/s | its own, from `rtl/`, 59,307 placed cells | `signoff/delaware_tsc_150.toml` |
| 150 MHz compact, release 1.6 | 6.666 ns | 600 MS/s | its own, from `rtl/`, 2.487 mm2 at 65.4% starting utilization, 59,663 placed cells | `signoff/delaware_tsc_compact.toml` |
| Statistics memory, release 1.7 | 6.666 ns | 600 MS/s | its own, from `design_stat1k.json`, 2.305 mm2 at 65.4% starting utilization, 57,411 placed cells | `signoff/delaware_tsc_stat1k.toml` |

![Release 1.4's placement with the eight SRAM macros labelled](doc/layout.png)

![Release 1.6, the compact derivative, with the same macros](runs/release-1.6.png)

![Release 1.7, the statistics-memory derivative, with five macros](runs/stat1k-14.png)

The pictures are releases 1.4, 1.6 and 1.7 (run stat1k-14, whose picture
the release build drew byte for byte). All four products are signed
off. Every figure below comes from run release-1.7 (record in
`runs/release-1.7.rst`), the release build of commit 5331ddc from a clean
checkout, which gave SIGNOFF PASS in all four configurations, with
`--record` and with `--release`, rebuilt every earlier layout to its
hashes, proved the clock gates of release 1.4 against release 1.2's RTL and
proved the derivative's statistics read sequence. Releases 1.2, 1.4 and 1.6
rebuilt with the hashes of their release builds, so their figures are those
of runs release-1.5 and release-1.6, which the release-1.7 reports repeat.

## Targets and results

| Target | Specification | 133.3 MHz (release 1.2) | 150 MHz (release 1.4) | 150 MHz compact (release 1.6) | Statistics memory (release 1.7) |
|---|---|---|---|---|---|
| Throughput on the workload run | at least 533 MS/s, 600 MS/s for the 150 MHz grade | 533 MS/s | 600 MS/s | 600 MS/s | 600 MS/s |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | 13 cycles in all four lanes | 13 cycles in all four lanes | 13 cycles in all four lanes |
| Setup slack, func, slow / typ / fast | at least 0 | +0.643 / +2.395 / +3.069 ns | +0.502 / +1.676 / +2.229 ns | +0.442 / +1.603 / +2.156 ns | +0.481 / +1.669 / +2.266 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.235 / +0.145 / +0.093 ns | +0.207 / +0.156 / +0.056 ns | +0.312 / +0.148 / +0.057 ns | +0.300 / +0.190 / +0.093 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.351 / +0.187 / +0.098 ns | +0.317 / +0.204 / +0.106 ns | +0.159 / +0.130 / +0.057 ns | +0.213 / +0.166 / +0.093 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.257, late 0.338 ns at fast; 0.447 / 0.490 typ; 0.812 / 0.739 slow | early 0.331, late 0.312 ns at fast; 0.562 / 0.498 typ; 0.992 / 0.770 slow | early 0.337, late 0.301 ns at fast; 0.580 / 0.449 typ; 1.009 / 0.657 slow | early 0.294, late 0.298 ns at fast; 0.554 / 0.448 typ; 1.021 / 0.682 slow |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 1.941, clk_cfg 1.726, clk_scan 2.484 ns | clk_core 2.109, clk_cfg 1.940, clk_scan 2.660 ns | clk_core 2.048, clk_cfg 1.963, clk_scan 2.411 ns | clk_core 1.904, clk_cfg 1.779, clk_scan 2.235 ns |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.525, clk_cfg 0.074, clk_scan 0.525 ns at slow | clk_core 0.415, clk_cfg 0.049, clk_scan 0.415 ns at slow | clk_core 0.339, clk_cfg 0.053, clk_scan 0.339 ns at slow | clk_core 0.339, clk_cfg 0.033, clk_scan 0.339 ns at slow |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.189 ns over 426 register pairs | at most 0.126 ns over 426 register pairs | at most 0.123 ns over 426 register pairs | at most 0.044 ns over 426 register pairs |
| Hold-fix cells (make checks) | under 8% of cell area | 2.44% (1,791 cells, 22,357 um2) | 2.41% (1,827 cells, 22,118 um2) | 2.58% (1,998 cells, 23,881 um2) | 1.82% (1,336 cells, 16,237 um2) |
| Static IR drop, worst rail | at most 3% | 1.59 mV (0.13%), the block's share | 1.44 mV (0.12%), the block's share | 2.31 mV (0.19%), the block's share | 1.98 mV (0.17%), the block's share |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2; release 1.6 at most 2.51 mm2, release 1.7 at most 2.36 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 | the same | 2,230.08 x 1,115.10 um, 2.487 mm2 | 2,147.04 x 1,073.52 um, 2.305 mm2 |
| Signal pins (make checks) | the positions of release 1.1; for releases 1.6 and 1.7 its edges and order | the same | the same, all 253 | all 253 on release 1.1's edges in its order (`eco/release-1.6.pins`) | all 253 on release 1.1's edges in its order (`eco/release-1.7.pins`) |
| Starting utilization (make checks) | 53%; at least 65% for releases 1.6 and 1.7 (plan, sections Compact derivative and Statistics memory derivative) | 52.5% at the floorplan, 55.7% final | 52.6% at the floorplan, 55.9% final | 65.4% at the floorplan, 69.8% final | 65.4% at the floorplan, 68.8% final |
| Spare cells (make checks) | 0.5 to 1% of cell area | 676 cells in 52 groups, 0.84% | 507 cells in 39 groups, 0.62% | 468 cells in 36 groups, 0.57% | 585 cells in 45 groups, 0.74% |
| Statistics read in two cycles (path classes, make prove-stat-read) | the exception proved or asserted | not applicable | not applicable | not applicable | +4.958 ns setup at slow, +2.468 ns hold at fast; proved by k-induction |
| Routing layers | signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2 | pass | pass | pass | pass |
| DRC, LVS | clean, no waiver | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass | 0 markers, LVS pass |
| Power on the workload run | at most 60.0 mW for releases 1.4, 1.6 and 1.7 | 59.5 mW | 55.4 mW | 56.6 mW | 55.1 mW |
| Coverage, lines and branches | at least 90% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% | 99.8%, 99.2% |
| Mutants caught, all and control logic | at least 85% and 70% | 96.7%, 100% | 100%, 100% | 96.7%, 100% | 96.7%, 100% |
| Mutants of the release-1.2 change (sign-off faults) | every one caught | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Metal-only change (sign-off frozen, against release 1.1) | same cells in the same places, tree, pins, outline, ports and grid | 0 cells added, removed, resized or moved; 10 nets rerouted | not applicable | not applicable | not applicable |
| Masks changed (make masks) | metal and via layers only, grid unchanged | Metal2, Via1, Via2, Metal3 | not applicable | not applicable | not applicable |

## Open

- Sign-off's power run gives each memory about a hundredth of its access
  energy on the workload, a figure of the size of the enables' duties
  multiplied as if independent. `make memory-power` counts the accesses
  from the enables instead: they add 0.204 mW to release 1.7 (55.26 mW),
  0.139 mW to releases 1.4 and 1.6 and 0.123 mW to release 1.2, each still
  under its power limit (`runs/release-1.7.rst`, section Power). The
  figures in the table are the sign-off's.
- In release 1.7 a statistics read that meets a block end's four writes
  returns the old word in the block end's own cycle and waits up to four
  clk_core cycles after it, where release 1.6 waited one cycle and returned
  the new word (`doc/interface.rst`, section Statistics memory of release
  1.7). The locked bench has no directed case for a core reset, a cfg
  reset or scan entry during the writes, and the read proof covers the
  core reset only; the proof and the bench's read across a write cover the
  sequence. The memory's datasheet states no cycle time and its Liberty no
  minimum period.
- Release 1.7's surviving mutant is the statistics grant's busy register
  inverted, which the simulator's one-cycle memory cannot show; the read
  proof fails on it. The proof's first reset check, written from
  the plan's sentence that the writes stop at the first edge that samples
  the synchronous reset low, failed: the unit still takes the word that was
  on the pins at that edge. The plan's sentence was corrected to what the
  unit does (no write after that edge), which the proof holds; block k's
  words are not defined after such a reset in either reading. Its global
  route leaves 43 gcell edges over
  the router's adjusted capacity, all with physical tracks left
  (`runs/stat1k-14-over-capacity.txt`), and detailed routing ends clean.
- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves each final netlist against the RTL except the next
  states of 976 registers in releases 1.2 and 1.4 and 979 in release 1.6,
  which rest on 64 random runs of 20,000 cycles: the partial products of the
  datapath's multipliers, some d_data and y_data bits (three more in release
  1.6) and 15 bits of the write-back's wb_partial.
- The clock-gate proof (`make prove-gates`) is in functional mode only, and
  cuts the estimator's two multipliers, which are the same file in both
  releases, with their operands compared; the multipliers rest on
  simulation. A read lost in the first cycle of a core reset changes no
  output that release 1.2 shows, so only the read gate checker catches it.
- One mutant survives in releases 1.2 and 1.6, bit 1 of the lane-2 h2
  pre-add, which no input reaches at TAPS = 5. In the same release build
  the sign-off proved it equivalent in the runs of releases 1.4 and 1.7, so
  its proof does not end the same way in every run, and release 1.4 caught
  30 of 30 there. Three branches are not reached by the bench: the port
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
- Release 1.4 keeps the thin clock figures of its layout (clk_scan
  insertion 2.660 ns, hold at the memories' write pins +0.056 ns at fast,
  1,117 clk_core leaves), since it is only rebuilt. Release 1.6 fixes them
  at their cause: 2.411 ns, +0.141 ns and 929 leaves (`runs/release-1.6.rst`,
  section Clock findings). Release 1.3's leaf count stands as 839 in
  `runs/power.rst` and 878 in the plan; neither was recounted.
- Release 1.6's worst hold, +0.057 ns at fast in both modes, is a scan
  input (the SCD pin of u_coef.pending_word2[6]), repaired to the ECO's
  0.05 ns target. The route stage's global route left 82 gcell edges over
  the router's adjusted capacity, each with free tracks, and detailed
  routing finished clean.
- Release 1.6's 65% starting utilization is the derivative's own target;
  the specification gives 53% for the block's outline, which releases 1.2
  and 1.4 keep.

## Building and sign-off

The flow needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` must be a link
to a folder under `/var/cache`. `GRADE=150` runs a target for the 150 MHz
product, in `build/grade-150`, `GRADE=compact` one for the compact
derivative, in `build/compact`, and `GRADE=stat1k` one for the
statistics-memory derivative, in `build/stat1k`. The history of the releases, and how make
rebuilds each of them, is in `doc/releases.rst`.

| Command | Result |
|---|---|
| `make` | Releases 1.1, 1.2 (final layout and views in `build/final/`, `build/views/`), 1.3, 1.4 (`build/grade-150/`) and 1.6 (`build/compact/`), each held to its hashes, and release 1.7 (`build/stat1k/`) |
| `make signoff` | Everything above, a whole sign-off run on each product, the own checks on all four layouts with their bad inputs, and both proofs |
| `make compact` | Release 1.6 alone, with its views in `build/compact/views/`, held to its hashes |
| `make stat1k` | Release 1.7 alone, with its views in `build/stat1k/views/`, held to its hashes |
| `make checks`, `make GRADE=150 checks`, `make GRADE=compact checks`, `make GRADE=stat1k checks` | The own checks alone on one product's final layout |
| `make memory-power`, `make check-bad-memory-power` (with `GRADE=`) | The memories' access power counted from their enables on one product's sign-off run, beside sign-off's figure, and its two bad inputs |
| `make sim`, `make GRADE=150 sim` | Every testbench run on release 1.2's RTL or on `rtl/` |
| `make GRADE=150 check-read-gates` | The testbench runs on `rtl/` with the read gate checker bound in |
| `make prove-gates`, `make check-bad-proof` | The proof of the release-1.4 clock gates against release 1.2's RTL, and its bad input (not in CI) |
| `make prove-stat-read`, `make check-bad-stat-read` | The proof of release 1.7's two-cycle statistics read, write sequence, block count and answer cycles, and its 18 bad inputs |
| `make ci` | The test command: function checks of the 133.3 MHz, 150 MHz and release-1.7 RTL, the read gate checks, the statistics read proof, the flows of the 150 MHz grade and both derivatives through scan stitching with their checks and early sign-off, and the 150 MHz equivalence |

`.ci/run` installs what the checks use and runs `make ci`.
