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
| 150 MHz compact | 6.666 ns | 600 MS/s | its own, from `rtl/`, 2.487 mm2 at 65.4% starting utilization | `signoff/delaware_tsc_compact.toml` |
| Statistics memory | 6.666 ns | 600 MS/s | its own, from `design_stat1k.json`, 2.305 mm2 at 65.4% starting utilization | `signoff/delaware_tsc_stat1k.toml` |

Release 1.8 is the current release of all four: LMS steps that sum to zero,
synchronous resets in front of the memory pins, the applied settings and
the bridge request, and SNAP refused during a core reset, each product laid
out again (`doc/releases.rst`).

![The 150 MHz grade's placement with the eight SRAM macros labelled](doc/layout.png)

## Targets and results

The 133.3 MHz and 150 MHz columns come from run release-1.8, the release
build of commit 6d68d2e from a clean checkout (`runs/release-1.8.rst`). It
signed both products off and passed the 133.3 MHz product's own checks; the
150 MHz grade's own checks and both derivatives had not finished when this
README was written. The derivatives' columns give the sign-off command's
timing of the same layouts in the working build (`--only
electrical,slack`, which passed) and the flow's own figures; "open" marks a
figure that no run of the final layout has measured yet.

| Target | Specification | 133.3 MHz | 150 MHz | 150 MHz compact | Statistics memory |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 passed | PASS, 30 passed | open | open |
| Throughput on the workload run | at least 533 MS/s, 600 MS/s for the 150 MHz grade | 533 MS/s | 600 MS/s in simulation (make GRADE=150 sim) | as 150 MHz | 600 MS/s in simulation |
| Port-to-port latency | at most 14 cycles, equal in every lane | 13 cycles in all four lanes | 13 cycles in simulation | as 150 MHz | 13 cycles in simulation |
| Setup slack, func, slow / typ / fast | at least 0 | +0.526 / +2.450 / +3.066 ns | +0.431 / +1.539 / +2.161 ns | +0.405 / +1.621 / +2.190 ns | +0.509 / +1.810 / +2.238 ns |
| Hold slack, func, slow / typ / fast | at least 0 | +0.237 / +0.145 / +0.089 ns | +0.237 / +0.151 / +0.065 ns | +0.209 / +0.152 / +0.089 ns | +0.292 / +0.183 / +0.108 ns |
| Hold slack, shift, slow / typ / fast | at least 0 | +0.250 / +0.153 / +0.087 ns | +0.329 / +0.188 / +0.109 ns | +0.181 / +0.088 / +0.035 ns | +0.209 / +0.148 / +0.108 ns |
| clk_cfg pin skew against clk_core that every crossing path takes (make checks) | 0.15 ns early and late, every corner | early 0.296, late 0.305 ns at fast; 0.507 / 0.460 typ; 0.913 / 0.729 slow | open | open | open |
| Clock insertion at slow (make checks) | at most 2.7 ns | clk_core 2.064, clk_cfg 1.996, clk_scan 2.616 ns | clk_scan 2.515 ns (mend-3, before the capacitance margin) | open | open |
| Clock skew in each domain, macro clock pins included (make checks) | at most 0.6 ns | clk_core 0.376, clk_cfg 0.061 ns at slow | open | open | open |
| Skew at the clk_core and clk_cfg crossings (make checks) | at most 0.6 ns | at most 0.117 ns over 426 register pairs | open | open | open |
| Hold-fix cells | under 8% of cell area | 2.51% (1,849 cells, 23,429 um2) | 2.55% (flow) | 2.94% (flow) | 1.90% (flow) |
| Static IR drop, worst rail | at most 3% | 1.70 mV (0.14%), the block's share | 1.92 mV (0.16%), the block's share | open | open |
| Outline | 2:1, long west to east, 3.04 to 3.10 mm2; compact at most 2.51 mm2, statistics memory at most 2.36 mm2 | 2,479.68 x 1,239.84 um, 3.074 mm2 | the same | 2,230.08 x 1,115.10 um, 2.487 mm2 | 2,147.04 x 1,073.52 um, 2.305 mm2 |
| Signal pins (make checks) | the positions of release 1.1; for the derivatives its edges and order | all 253 where release 1.1 has them | placed from the same table | from `eco/release-1.6.pins` | from `eco/release-1.7.pins` |
| Starting utilization (make checks) | 53%; at least 65% for the derivatives | 52.9% at the floorplan, 56.3% final | open | open | open |
| Spare cells (make checks) | 0.5 to 1% of cell area | 676 cells in 52 groups, 0.82% | open | open | open |
| Routing layers, DRC, LVS | signals on Metal1 to Metal5; clean, no waiver | pass; 0 markers, LVS pass | pass; 0 markers, LVS pass | open | open |
| Power on the workload run | at most 60.0 mW for the 150 MHz grade and the derivatives | 59.6 mW | 55.9 mW | open | open |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 99.7%, 98.8% | open | open |
| Mutants caught, all and control logic | at least 85% and 70% | 93.3%, 95% | 90%, 95% | open | open |
| Sign-off faults of the SLVERR term | every one caught | 5 of 5 | 5 of 5 | open | open |
| Reset fan-in (make check-reset-fanin) | no asynchronously reset register in front of a memory pin register, an applied setting, the apply toggle or the bridge request | 0 of 781 targets | 0 of 781 targets | as 150 MHz (the same RTL) | 0 of 752 targets |

## Open

- The release build of release 1.8 (`make signoff SIGNOFF_FLAGS=--record`
  from a clean checkout) has signed off the 133.3 MHz product and the
  150 MHz grade. The 150 MHz grade's own checks, the compact and
  statistics-memory derivatives' sign-off runs and own checks, both proofs
  on the final commit and the four `--release` runs have not finished, and
  runs/signoff.csv still holds release 1.7's figures.
- Sign-off's power run gives each memory about a hundredth of its access
  energy on the workload, a figure of the size of the enables' duties
  multiplied as if independent. `make memory-power` counts the accesses
  from the enables instead: they add 0.123 mW to the 133.3 MHz product
  (59.71 mW, run release-1.8). The figures in the table are the
  sign-off's.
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
- Three mutants survive the bench in the release-1.8 runs, each by
  reasoning equivalent and none proved so: the settings copy's bank without
  its reset (the first cycle after a reset reloads it), the bridge loading
  mreq_sel in every state (request_sel does not change while a request is
  served) and the snapshot grant's busy register reset to 1 (it clears
  before the bridge can present a request). The FIR mutant of earlier runs,
  bit 1 of the lane-2 h2 pre-add, which no input reaches at TAPS = 5, is
  proved equivalent in some runs and survives in others.
- The SRAM macros are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- The rtl check proves each final netlist against the RTL except the next
  states of about 980 registers, which rest on 64 random runs of 20,000
  cycles: the partial products of the datapath's multipliers, some d_data
  and y_data bits and 15 bits of the write-back's wb_partial.
- Three lines and five branches are not reached by the bench (run
  release-1.8, 133.3 MHz): the port's two default arms (no state code leads
  there), two arms of the bridge's cancel handling (a cfg reset while an
  answer is held and the request is still up, and a request still up in the
  drain state with no cancel), and the negative saturation of a block's y*d
  sum.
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
- Release 1.8's layouts are not held to DEF and netlist hashes as the
  earlier releases were. The working build and the release build gave the
  same 133.3 MHz DEF and netlist.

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
| `make signoff` | Everything above, the check of `eco/release-1.4-rtl.patch`, a whole sign-off run on each product, the own checks on all four layouts with their bad inputs, and both proofs |
| `make grade-150`, `make compact`, `make stat1k` | One product alone, with its views |
| `make checks` (with `GRADE=`) | The own checks alone on one product's final layout |
| `make check-reset-fanin`, `make check-bad-reset-fanin` (with `GRADE=`) | No register with an asynchronous reset in front of a memory pin register, an applied setting, the apply toggle or the bridge request, on the product's synthesized netlist, and the check's bad input |
| `make memory-power`, `make check-bad-memory-power` (with `GRADE=`) | The memories' access power counted from their enables on one product's sign-off run, beside sign-off's figure, and its two bad inputs |
| `make sim` (with `GRADE=`) | Every testbench run on the product's RTL |
| `make GRADE=150 check-read-gates` | The testbench runs on `rtl/` with the read gate checker bound in |
| `make prove-gates`, `make check-bad-proof` | The proof of the 150 MHz grade's clock gates against the 133.3 MHz RTL, and its bad input (not in CI) |
| `make prove-stat-read`, `make check-bad-stat-read` | The proof of the derivative's two-cycle statistics read, write sequence, block count and answer cycles, and its 18 bad inputs |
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
