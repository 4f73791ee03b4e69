Release 1.8: the mended RTL laid out again
==========================================

Release 1.8 carries the LMS step that keeps the four taus' sum, the
synchronous resets in front of the memory pins, the applied settings and the
bridge request, and SNAP refused during a core reset, in all four products
(doc/releases.rst). The runs that led to the layouts are in runs/mend.rst.

The release build is a clean clone of commit 6d68d2e in an empty build
folder under /var/cache, running ``make signoff SIGNOFF_FLAGS=--record``.
It signed off the 133.3 MHz product and the 150 MHz grade and passed their
own checks, and was interrupted during the compact derivative's
sign-off. The same clone was then brought to commit 2b60209, which changes
only documents and pictures after 6d68d2e, and the steps of make signoff
that remained were run in it: ``make GRADE=compact signoff-grade`` and
``make GRADE=stat1k signoff-grade`` with ``SIGNOFF_FLAGS=--record``, then
``make prove-gates check-bad-proof`` and ``make GRADE=stat1k
prove-stat-read check-bad-stat-read``. The compact layout had been finished
before the cut and no stage input had changed, so no stage was run again;
the statistics-memory derivative was laid out from synthesis onwards in
that clone. Every step ended with exit status 0. runs/signoff.csv of the
checkout holds the four rows that this build recorded.

The four final DEF files and netlists of the release build are byte for byte
those of the working build, and eco/release-1.8-<product>.sha256 holds
their hashes (make check-release-1.8, which make signoff now runs for each
product; checked against another product's file it fails).

After this build the bench changed (commit db81191, section Bench after the
release build below). The four ``--release`` runs were made after that
change, on the release build's layouts.

133.3 MHz product
-----------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2081 s
   SIGNOFF PASS delaware_tsc: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run release-1.8)
     - Release 1.2 (run release-1.7)
   * - Setup, func, slow / typ / fast
     - +0.526 / +2.450 / +3.066 ns
     - +0.643 / +2.395 / +3.069 ns
   * - Hold, func, slow / typ / fast
     - +0.237 / +0.145 / +0.089 ns
     - +0.235 / +0.145 / +0.093 ns
   * - Hold, shift, slow / typ / fast
     - +0.250 / +0.153 / +0.087 ns
     - +0.351 / +0.187 / +0.098 ns
   * - Power on the workload
     - 59.58 mW (clock 12.64 mW)
     - 59.5 mW
   * - Static IR drop
     - 1.70 mV (0.14%)
     - 1.59 mV (0.13%)
   * - Placed cells, standard-cell area
     - 60,585, 932,213 um2 (56.3% final, 52.9% at the floorplan)
     - 58,067, 914,439 um2
   * - Hold-fix cells
     - 1,849 (2.51%)
     - 1,791 (2.44%)
   * - Clock insertion at slow
     - clk_core 2.064, clk_cfg 1.996, clk_scan 2.616 ns
     - clk_core 1.941, clk_cfg 1.726, clk_scan 2.484 ns
   * - Clock skew at slow
     - clk_core 0.376, clk_cfg 0.061 ns
     - clk_core 0.525, clk_cfg 0.074 ns
   * - clk_cfg pin moved against clk_core, every crossing met
     - early 0.296, late 0.305 ns at fast; 0.507 / 0.460 typ; 0.913 / 0.729 slow
     - early 0.257, late 0.338 ns at fast
   * - DRC, LVS
     - 0 markers, LVS pass
     - the same
   * - Lines, branches
     - 99.7%, 98.7%
     - 99.8%, 99.2%
   * - Mutants, all and control
     - 93.3% (28 of 30), 95% (19 of 20)
     - 96.7%, 100%
   * - Sign-off faults of the SLVERR term
     - 5 of 5 caught
     - 5 of 5
   * - Spares
     - 676 cells in 52 groups, 0.82%
     - 676 cells in 52 groups, 0.84%
   * - Memory access power counted from the enables
     - +0.123 mW (59.71 mW)
     - +0.123 mW

Power by group (make power-breakdown): clock network 12.674, registers
36.497, combinational 10.406, memories 0.008 mW. Every own check of the
product passed with its bad inputs (make checks, path-classes,
check-bad-inputs, check-bad-paths, power-breakdown, check-bad-power,
memory-power, check-bad-memory-power, check-reset-fanin,
check-bad-reset-fanin); the estimate check is not run on this product
(Makefile, section Sign-off).

The layout is no longer release 1.1's with spares connected: the RTL of
release 1.8 changes registers throughout the coefficient, statistics and
snapshot units, which a metal-only change cannot carry. Its pins stand where
release 1.1 has them (make checks: 253 pins as in eco/release-1.1.pins).

The products of the 150 MHz clock
---------------------------------

.. code-block:: text

   150 MHz grade      PASS  drc   3 of 3 items passed, 1852 s
                      SIGNOFF PASS delaware_tsc_150: 30 passed; not applicable: frozen, rebuilt, levels, record
   compact            PASS  drc   3 of 3 items passed, 1470 s
                      SIGNOFF PASS delaware_tsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   statistics memory  PASS  drc   3 of 3 items passed, 1369 s
                      SIGNOFF PASS delaware_tsc_stat1k: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (run release-1.8)
     - 150 MHz grade
     - Compact
     - Statistics memory
   * - Setup, func, slow / typ / fast (ns)
     - +0.431 / +1.539 / +2.161
     - +0.405 / +1.621 / +2.190
     - +0.509 / +1.810 / +2.238
   * - Hold, func, slow / typ / fast (ns)
     - +0.237 / +0.151 / +0.065
     - +0.209 / +0.152 / +0.089
     - +0.292 / +0.183 / +0.108
   * - Hold, shift, slow / typ / fast (ns)
     - +0.329 / +0.188 / +0.109
     - +0.181 / +0.088 / +0.035
     - +0.209 / +0.148 / +0.108
   * - Power on the workload (clock network)
     - 55.87 mW (11.06)
     - 56.49 mW (10.93)
     - 54.61 mW (10.34)
   * - Memory access power counted from the enables
     - +0.139 mW (56.00 mW)
     - +0.139 mW (56.63 mW)
     - +0.204 mW (54.81 mW)
   * - Static IR drop
     - 1.92 mV (0.16%)
     - 2.32 mV (0.19%)
     - 2.17 mV (0.18%)
   * - Placed cells, standard-cell area
     - 60,748, 937,894 um2
     - 61,034, 937,751 um2
     - 58,916, 904,901 um2
   * - Utilization at the floorplan, final
     - 53.1%, 56.5%
     - 66.0%, 70.2%
     - 65.7%, 69.4%
   * - Hold-fix cells
     - 1,968 (2.55%)
     - 2,290 (2.94%)
     - 1,393 (1.90%)
   * - Clock insertion at slow, clk_core / clk_cfg / clk_scan (ns)
     - 2.166 / 2.069 / 2.515
     - 2.036 / 1.781 / 2.397
     - 1.994 / 1.843 / 2.325
   * - Clock skew at slow, clk_core / clk_cfg (ns)
     - 0.401 / 0.036
     - 0.414 / 0.026
     - 0.442 / 0.036
   * - Skew at the crossings, 426 register pairs
     - at most 0.125 ns
     - at most 0.138 ns
     - at most 0.075 ns
   * - clk_cfg pin moved against clk_core, every crossing met, early / late (ns)
     - fast 0.357 / 0.271, typ 0.604 / 0.418, slow 1.099 / 0.638
     - fast 0.376 / 0.339, typ 0.645 / 0.506, slow 1.185 / 0.757
     - fast 0.348 / 0.287, typ 0.596 / 0.421, slow 1.072 / 0.608
   * - Spares
     - 507 cells in 39 groups, 0.61%
     - 468 cells in 36 groups, 0.56%
     - 585 cells in 45 groups, 0.73%
   * - Pins (make checks)
     - 253 as in eco/release-1.1.pins
     - 253 as in eco/release-1.6.pins
     - 253 as in eco/release-1.7.pins
   * - DRC, LVS
     - 0 markers, LVS pass
     - 0 markers, LVS pass
     - 0 markers, LVS pass
   * - Lines, branches
     - 99.7%, 98.8%
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - Mutants, all and control
     - 90% (27 of 30), 95%
     - 90% (27 of 30), 95%
     - 90% (27 of 30), 95%
   * - Sign-off faults of the SLVERR term
     - 5 of 5
     - 5 of 5
     - 5 of 5

Power by group (make power-breakdown), clock network / registers /
combinational / memories in mW: 150 MHz 11.094 / 33.092 / 11.671 / 0.008,
compact 10.951 / 33.179 / 12.353 / 0.008, statistics memory 10.365 / 32.906
/ 11.325 / 0.011. Every own check of the three products passed with its bad
inputs (the list of the 133.3 MHz product, and estimate-check and
check-bad-estimate on each; over-capacity and check-bad-over-capacity on the
statistics-memory derivative, which counts 78 gcells over the adjusted
capacity and none short of physical tracks). The statistics-memory
derivative's mutant run left four survivors: the three of the other
products that stand in the README's Open list, and the inversion of
``axi_grant || axi_reject`` in tsc_stats_1k.v's axi_busy, which the bench
change below catches.

Proofs at the release build
---------------------------

- make prove-gates: the four gated units of the 150 MHz grade pass 12-cycle
  k-induction against the 133.3 MHz RTL (tsc_stats 20 s, tsc_coef 34 s,
  tsc_snapshot 2 s, tsc_estimator 32 s), every cover point is reached, and
  check-bad-proof finds a counterexample in every unit.
- make GRADE=stat1k prove-stat-read: the statistics unit's checks hold by
  16-cycle induction, every cover point is reached, and each of the 18 bad
  inputs of check-bad-stat-read fails.

Bench after the release build
-----------------------------

The meet run read a statistics word across the block end that writes it
from four start offsets, and the axi_busy mutant, which hangs a read that
is up while the block end's words are written, survived it. Its reads now start from 16 consecutive clk_core
offsets (commit db81191). With the axi_busy mutant planted by hand in
tsc_stats_1k.v the statistics-memory run fails: read 18b8 gets no response
in 1,000 port cycles, and every later read of the sweep fails with it. On
the RTL of the four products the run passes.

Release runs
------------

``signoff run signoff/<configuration>.toml -D build=<product's folder> --out
build/release-runs/<configuration> -j 10 --release`` in the release build's
clone at commit b527a36, one product after the other; each compares its
figures with runs/signoff.csv (the record item).

.. code-block:: text

   SIGNOFF PASS delaware_tsc: 31 passed; not applicable: frozen, rebuilt, levels          (13 min)
   SIGNOFF PASS delaware_tsc_150: 31 passed; not applicable: frozen, rebuilt, levels      (13 min)
   SIGNOFF PASS delaware_tsc_compact: 31 passed; not applicable: frozen, rebuilt, levels  (11 min)
   SIGNOFF PASS delaware_tsc_stat1k: 31 passed; not applicable: frozen, rebuilt, levels   (12 min)

Their timing, power, IR drop, DRC and LVS figures equal the release
build's. The bench figures, with the meet run's 16 read offsets:

.. list-table::
   :header-rows: 1

   * - Product
     - Lines, branches
     - Mutants, all and control
     - Survivors
   * - 133.3 MHz
     - 99.7% (913 of 916), 98.7% (393 of 398)
     - 90% (27 of 30), 95% (19 of 20)
     - coef.v:76 core_bank reset, fir.v:127 bit 1, bridge.v:162 mreq_sel, snapshot.v:152 axi_busy reset value
   * - 150 MHz
     - 99.7% (938 of 941), 98.8% (401 of 406)
     - 90% (27 of 30), 95% (19 of 20)
     - the same four
   * - Compact
     - 99.7% (938 of 941), 98.8% (401 of 406)
     - 90% (27 of 30), 95% (19 of 20)
     - the same four
   * - Statistics memory
     - 99.7% (935 of 938), 98.8% (401 of 406)
     - 93.3% (28 of 30), 95% (19 of 20)
     - the same without fir.v:127, which was proved equivalent; the tsc_stats_1k.v axi_busy mutant of the release build is caught

The FIR mutant was proved equivalent in the 133.3 MHz product's run of the
release build (93.3%, 28 of 30), where mutant 30 was drawn in its place,
and survives in its release run; the two runs' mutants.csv list the same
mutants with the same verdicts otherwise.

CI on a clean clone of commit b527a36 with an empty HOME: 13 passed,
0 failed, 831 s.

Checks run on the final RTL
---------------------------

- make sim on each product: 12 of 12 runs pass; test=tone316 reads the four
  taus after every write-back, and their sum stays at its programmed value.
- make check-reset-fanin: 0 violations on the 133.3 MHz (781 targets),
  150 MHz (781) and statistics-memory (752) netlists. Before the mends the
  150 MHz netlist gave 10,747 violations at 705 targets.
- make prove-gates and make GRADE=stat1k prove-stat-read: in the release
  build (section Proofs at the release build).
- make GRADE=150 check-read-gates and the reset and bad-input targets: pass.
- CI on a clean clone of commit 8822a91 with an empty HOME: 13 passed,
  0 failed, 820 s; at commit b527a36, 13 passed, 0 failed, 831 s.
