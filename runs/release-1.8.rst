Release 1.8: the mended RTL laid out again
==========================================

Release 1.8 carries the LMS step that keeps the four taus' sum, the
synchronous resets in front of the memory pins, the applied settings and the
bridge request, and SNAP refused during a core reset, in all four products
(doc/releases.rst). The runs that led to the layouts are in runs/mend.rst.

The release build is a clean clone of commit 6d68d2e in an empty build
folder under /var/cache, running ``make signoff SIGNOFF_FLAGS=--record``.
It had signed off the 133.3 MHz product and finished its own checks, and
signed off the 150 MHz grade, whose own checks were running, when this
record was written; the compact and statistics-memory derivatives and both
proofs had not been reached, and no ``--release`` run was made. runs/signoff.csv is therefore
unchanged in the checkout. The same layouts were built in the working
build, where the 133.3 MHz DEF and netlist are byte for byte those of the
release build.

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

150 MHz grade
-------------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1852 s
   SIGNOFF PASS delaware_tsc_150: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.431 / +1.539 / +2.161 ns and hold +0.237 / +0.151 / +0.065 ns
(func), +0.329 / +0.188 / +0.109 ns (shift) at slow, typical and fast;
55.9 mW on the workload (clock 11.06 mW) against release 1.4's 55.4 mW and
the 60.0 mW goal; IR drop 1.92 mV (0.16%); DRC 0, LVS pass; 60,748 placed
cells; lines 99.7%, branches 98.8%; mutants 90% (27 of 30) and 95%; faults
5 of 5. Its sign-off timing equals the working build's, whose layout is the
same.

The 150 MHz grade and the derivatives in the working build
----------------------------------------------------------

Their layouts in the working build passed ``signoff --only electrical,slack``
(19 of 19 and 39 of 39 items each) after the capacitance margin of mend-4:

.. list-table::
   :header-rows: 1

   * - Product
     - Setup, func, slow / typ / fast (ns)
     - Hold, func, slow / typ / fast (ns)
     - Hold, shift, slow / typ / fast (ns)
   * - 150 MHz
     - +0.431 / +1.539 / +2.161
     - +0.237 / +0.151 / +0.065
     - +0.329 / +0.188 / +0.109
   * - Compact
     - +0.405 / +1.621 / +2.190
     - +0.209 / +0.152 / +0.089
     - +0.181 / +0.088 / +0.035
   * - Statistics memory
     - +0.509 / +1.810 / +2.238
     - +0.292 / +0.183 / +0.108
     - +0.209 / +0.148 / +0.108

The 150 MHz grade's whole sign-off of mend-1, on the layout before the
bridge's cancel and the scan clock change, passed every check but record.
No whole sign-off of the three final layouts, no own check beyond the clock
checks of mend-2 and mend-3, and no proof on the final RTL beyond the runs
below had finished when this record was written.

Checks run on the final RTL
---------------------------

- make sim on each product: 12 of 12 runs pass; test=tone316 reads the four
  taus after every write-back, and their sum stays at its programmed value.
- make check-reset-fanin: 0 violations on the 133.3 MHz (781 targets),
  150 MHz (781) and statistics-memory (752) netlists. Before the mends the
  150 MHz netlist gave 10,747 violations at 705 targets.
- make prove-gates, check-bad-proof (run before the bridge change, which is
  outside the four units): the four units pass by 12-cycle
  k-induction against the 133.3 MHz RTL, and the bad input fails.
- make GRADE=stat1k prove-stat-read, check-bad-stat-read (the same): pass,
  and the 18 bad inputs fail as listed.
- make GRADE=150 check-read-gates and the reset and bad-input targets: pass.
- CI on a clean clone of commit 8822a91 with an empty HOME: 13 passed,
  0 failed, 820 s.
