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
| 133.3 MHz | 7.5 ns | 533 MS/s | its own, from the 133.3 MHz RTL (`rtl/` without the 150 MHz grade's clock gates) on release 1.1's outline and pins | `signoff/delaware_tsc.toml` |
| 150 MHz | 6.666 ns | 600 MS/s | its own, from `rtl/`, on release 1.1's outline and pins | `signoff/delaware_tsc_150.toml` |
| 150 MHz compact | 6.666 ns | 600 MS/s | its own, from `rtl/`, 2.487 mm2 at 66.0% starting utilization | `signoff/delaware_tsc_compact.toml` |
| Statistics memory | 6.666 ns | 600 MS/s | its own, from `design_stat1k.json`, 2.305 mm2 at 65.7% starting utilization | `signoff/delaware_tsc_stat1k.toml` |

Release 1.8 is the current release of all four: LMS steps that sum to zero,
synchronous resets in front of the memory pins, the applied settings and
the bridge request, and SNAP refused during a core reset, each product laid
out again (`doc/releases.rst`).

![The 150 MHz grade's placement with the eight SRAM macros labelled](doc/layout.png)

## Targets and results

Every column comes from run release-1.8, the release build from a clean
checkout (`make signoff SIGNOFF_FLAGS=--record`, commit 6d68d2e, resumed
at 2b60209 after an interruption; `runs/release-1.8.rst`). Coverage and
mutant figures are those of the `--release` runs, made after the bench
change of commit db81191 on the same layouts. A figure marked "(make
checks)" is one of the project's own checks, which ran on each product in
that build with their bad inputs.

| Target | Specification | 133.3 MHz | 150 MHz | 150 MHz compact | Statistics memory |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 passed; `--release` PASS, 31 passed | the same | the same | the same |
| Throughput on the workload run | at least 533 MS/s, 600 MS/s for the 150 MHz grade | 533 MS/s | 600 MS/s | 600 MS/s | 600 MS/s |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | 13 cycles | 13 cycles | 13 cycles |
| Setup slack, func, slow / typ / fast | at least 0 | +0.526 / +2.450 / +3.066 ns | +0.431 / +1.539 / +2.161 ns | +0.405 / +1.621 / +2.190 ns | +0.509 / +1.810 / +2.238 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.237 / +0.145 / +0.089 ns | +0.237 / +0.151 / +0.065 ns | +0.209 / +0.152 / +0.089 ns | +0.292 / +0.183 / +0.108 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.250 / +0.153 / +0.087 ns | +0.329 / +0.188 / +0.109 ns | +0.181 / +0.088 / +0.035 ns | +0.209 / +0.148 / +0.108 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.296, late 0.305 ns at fast; 0.507 / 0.460 typ; 0.913 / 0.729 slow | 0.357 / 0.271 fast; 0.604 / 0.418 typ; 1.099 / 0.638 slow | 0.376 / 0.339 fast; 0.645 / 0.506 typ; 1.185 / 0.757 slow | 0.348 / 0.287 fast; 0.596 / 0.421 typ; 1.072 / 0.608 slow |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 2.064, clk_cfg 1.996, clk_scan 2.616 ns | 2.166, 2.069, 2.515 ns | 2.036, 1.781, 2.397 ns | 1.994, 1.843, 2.325 ns |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.376, clk_cfg 0.061 ns at slow | 0.401, 0.036 ns | 0.414, 0.026 ns | 0.442, 0.036 ns |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.117 ns over 426 register pairs | at most 0.125 ns | at most 0.138 ns | at most 0.075 ns |
| Hold-fix cells | under 8% of cell area | 2.51% (1,849 cells, 23,429 um2) | 2.55% (1,968, 23,883 um2) | 2.94% (2,290, 27,552 um2) | 1.90% (1,393, 17,235 um2) |
| Static IR drop, worst rail | at most 3% | 1.70 mV (0.14%), the block's share | 1.92 mV (0.16%) | 2.32 mV (0.19%) | 2.17 mV (0.18%) |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2; compact at most 2.51 mm2, statistics memory at most 2.36 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 | the same | 2,230.08 x 1,115.10 um, 2.487 mm2 | 2,147.04 x 1,073.52 um, 2.305 mm2 |
| Signal pins (make checks) | the positions of release 1.1; for the derivatives its edges and order | all 253 where release 1.1 has them | the same | all 253 as in `eco/release-1.6.pins` | all 253 as in `eco/release-1.7.pins` |
| Starting utilization (make checks) | 53%; at least 65% for the derivatives | 52.9% at the floorplan, 56.3% final | 53.1%, 56.5% | 66.0%, 70.2% | 65.7%, 69.4% |
| Spare cells (make checks) | 0.5 to 1% of cell area | 676 cells in 52 groups, 0.82% | 507 in 39, 0.61% | 468 in 36, 0.56% | 585 in 45, 0.73% |
| Routing layers, DRC, LVS | signals on Metal1 to Metal5; clean, no waiver | pass; 0 markers, LVS pass | the same | the same | the same |
| Power on the workload run | at most 60.0 mW for the 150 MHz grade and the derivatives | 59.6 mW | 55.9 mW | 56.5 mW | 54.6 mW |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 99.7%, 98.8% | 99.7%, 98.8% | 99.7%, 98.8% |
| Mutants caught, all and control logic | at least 85% and 70% | 90% (27 of 30), 95% | 90% (27 of 30), 95% | 90% (27 of 30), 95% | 93.3% (28 of 30), 95% |
| Sign-off faults of the SLVERR term | every one caught | 5 of 5 | 5 of 5 | 5 of 5 | 5 of 5 |
| Reset fan-in (make check-reset-fanin) | no asynchronously reset register in front of a memory pin register, an applied setting, the apply toggle or the bridge request | 0 of 781 targets | 0 of 781 targets | 0 of 781 targets | 0 of 752 targets |

## Open

- Sign-off's power run gives each memory about a hundredth of its access
  energy on the workload, a figure of the size of the enables' duties
  multiplied as if independent. `make memory-power` counts the accesses
  from the enables instead: in run release-1.8 they add 0.123 mW to the
  133.3 MHz product (59.71 mW), 0.139 mW to the 150 MHz grade (56.00 mW)
  and to the compact derivative (56.63 mW) and 0.204 mW to the
  statistics-memory derivative (54.81 mW). The figures in the table are
  the sign-off's.
- The reset fan-in check holds the registers whose outputs reach a memory
  pin register, an applied setting, the apply toggle or the bridge request
  through logic. One register further back, the estimator's LMS step, tag
  and valid and the datapath's other control bits keep the asynchronous
  core reset; a register of the first level that samples one of them while
  the reset acts has a cycle to settle before a pin register reads it, and
  a write-back reaches its write cycle at least nine cycles after its step
  (plan, section Resets). No simulation shows an LMS write-back or an
  APPLY cut by a reset between clock edges, which a zero-delay simulation
  cannot; the structural check stands for them.
- In the statistics-memory derivative a statistics read that meets a block
  end's four writes returns the old word in the block end's own cycle and
  waits up to four clk_core cycles after it (`doc/interface.rst`, section
  Statistics memory of release 1.7). The bench has no directed case for a
  core reset, a cfg reset or scan entry during the writes, and the read
  proof covers the core reset only. The memory's datasheet states no cycle
  time and its Liberty no minimum period.
- Three mutants survive the bench in every product's `--release` run of
  release 1.8, each by reasoning equivalent and none proved so: the
  settings copy's bank without its reset (the first cycle after a reset
  reloads it), the bridge loading mreq_sel in every state (request_sel does
  not change while a request is served) and the snapshot grant's busy
  register reset to 1 (it clears before the bridge can present a request).
  The FIR mutant, bit 1 of the lane-2 h2 pre-add, which no input reaches at
  TAPS = 5, survives in the 133.3 MHz, 150 MHz and compact runs and is
  proved equivalent in the statistics-memory run.
- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves each final netlist against the RTL except the next
  states of about 980 registers, which rest on 64 random runs of 20,000
  cycles: the partial products of the datapath's multipliers, some d_data
  and y_data bits and 15 bits of the write-back's wb_partial.
- Three lines and five branches are not reached by the bench (the
  `--release` runs of release 1.8, every product): the port's two default
  arms (no state code leads there), two arms of the bridge's cancel
  handling (a cfg reset while an answer is held and the request is still
  up, and a request still up in the drain state with no cancel), and the
  negative saturation of a block's y*d sum.
- The clock-gate proof (`make prove-gates`) is in functional mode only, and
  cuts the estimator's two multipliers, which are the same file in both
  RTLs, with their operands compared; the multipliers rest on simulation.
- STATUS.stat_sat does not record a saturated block written during a
  cfg-only reset, as `doc/interface.rst` states; the block's words carry the
  flag.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds the
  block, so it is the block's own share of the 3% limit. The crossing check
  moves the clk_cfg pin as a whole against clk_core. Power leaves out glitch
  power.
- The derivatives' 65% starting utilization is their own target; the
  specification gives 53% for the block's outline, which the 133.3 MHz
  product and the 150 MHz grade keep.
- Release 1.8's layouts are held to the hashes of one build on this
  machine (`eco/release-1.8-*.sha256`); the working build gave the same
  four DEF files and netlists, but no build on another machine has been
  compared.

## Building and sign-off

The flow needs the installed tools listed in `tools/README.rst`, which also
says which tool runs each step, the IHP SG13G2 kit under `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. `build/` must be a link
to a folder under `/var/cache`. `GRADE=150` runs a target for the 150 MHz
grade, in `build/grade-150`, `GRADE=compact` one for the compact
derivative, in `build/compact`, and `GRADE=stat1k` one for the
statistics-memory derivative, in `build/stat1k`; the default is the 133.3 MHz
product, in `build/`.

| Command | Result |
|---|---|
| `make` | The four products' final layouts with their views and pictures (`build/final/`, `build/views/` and the same under each product's folder) |
| `make signoff` | Everything above, the check of `eco/release-1.4-rtl.patch`, a whole sign-off run on each product, the own checks on all four layouts with their bad inputs, the check of each layout against release 1.8's hashes, and both proofs |
| `make grade-150`, `make compact`, `make stat1k` | One product alone, with its views |
| `make checks` (with `GRADE=`) | The own checks alone on one product's final layout |
| `make check-reset-fanin`, `make check-bad-reset-fanin` (with `GRADE=`) | No register with an asynchronous reset in front of a memory pin register, an applied setting, the apply toggle or the bridge request, on the product's synthesized netlist, and the check's bad input |
| `make memory-power`, `make check-bad-memory-power` (with `GRADE=`) | The memories' access power counted from their enables on one product's sign-off run, beside sign-off's figure, and its two bad inputs |
| `make sim` (with `GRADE=`) | Every testbench run on the product's RTL |
| `make GRADE=150 check-read-gates` | The testbench runs on `rtl/` with the read gate checker bound in |
| `make prove-gates`, `make check-bad-proof` | The proof of the 150 MHz grade's clock gates against the 133.3 MHz RTL, and its bad input (not in CI) |
| `make prove-stat-read`, `make check-bad-stat-read` | The proof of the derivative's two-cycle statistics read, write sequence, block count and answer cycles, and its 18 bad inputs |
| `make check-release-1.8` (with `GRADE=`) | The product's final DEF and netlist against release 1.8's hashes in `eco/`; `make release-1.8-hashes` writes them |
| `make release-1.4-rtl-patch` | Writes `eco/release-1.4-rtl.patch` again from git after a change to `rtl/` |
| `make ci` | The test command: function checks of the 133.3 MHz, 150 MHz and statistics-memory RTL, the read gate checks, the statistics read proof, the reset fan-in check, the flows of the 150 MHz grade and both derivatives through scan stitching with their checks and early sign-off, and the 150 MHz equivalence |

`.ci/run` installs what the checks use and runs `make ci`.

The layouts of releases 1.1 to 1.7 are rebuilt to their hashes and masks by
`make` and `make signoff` at commit 5bec218. The files that do it stay in the
tree and are outside the build and CI: the patches, hash and mask lists in
`eco/`, `scripts/recover_release.sh`, `scripts/masks.mk`,
`scripts/compare_masks.py`, `flow/eco_spares.tcl` and
`scripts/eco_picture.tcl`. The history of the releases is in
`doc/releases.rst`.
