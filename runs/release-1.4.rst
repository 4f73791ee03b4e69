Run release-1.4
===============

Release 1.4 is the 150 MHz grade with 17 more clock gates and a clock tree
of buffers alone, at 55.4 mW on the workload against release 1.3's 66.7 mW.
It was built from a clean clone of commit f51e4b1 into an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` held the recovery patches to
the checkout, rebuilt release 1.1 and the release-1.2 ECO on it (both DEF
and netlist hashes OK), signed off release 1.2, rebuilt release 1.3 from
its recovered sources (DEF and netlist hashes OK, GDS on all 36 layers of
its mask list), built release 1.4 and signed it off, and ran the project's
checks on both layouts. It took 6,109 s and exited 0. `signoff run
--release` then ran on each configuration on that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - delaware_tsc (release 1.2), --record
     - SIGNOFF PASS, 31 passed; rebuilt, levels and record not applicable
   * - delaware_tsc_150 (release 1.4), --record
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and record not applicable
   * - delaware_tsc, --release
     - SIGNOFF PASS, 32 passed (818 s)
   * - delaware_tsc_150, --release, first run
     - SIGNOFF FAIL, 30 passed, record failed: power_mw 55.418 against a recorded 66.737
   * - delaware_tsc_150, --release, repeated
     - SIGNOFF PASS, 31 passed (892 s)

The first --release run of the 150 MHz configuration compared its figures
with release 1.3's, because runs/signoff.csv of the release clone had been
put back to its committed state while the port table was written. With the
file that the --record run wrote restored, the run was repeated on the same
build.

doc/integration_ports.rst was written by make integration-ports on this
build at commit 21bf495, after commit 831d93e let the port table find
release 1.2's recovered RTL in the synthesis stamp; the layouts are those
above (SHA-256 ae6dbf818fea and 72bf9e2199b3).

The release-1.4 DEF is the one of run power-6 (SHA-256 72bf9e21...), so the
runs in runs/power.rst describe this layout.

Figures
-------

Release 1.2's figures are those of run release-1.3, since its layout
rebuilt with the same hashes and its recorded figures stand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power on the workload at 6.666 ns (goal at most 60.0 mW)
     - 66.7 mW
     - 55.4 mW
   * - Throughput, latency
     - 600 MS/s, 13 cycles in every lane
     - 600 MS/s, 13 cycles in every lane
   * - Setup, func, slow / typ / fast
     - +0.480 / +1.712 / +2.259 ns
     - +0.502 / +1.676 / +2.229 ns (this record first gave +2.237, which the report does not hold)
   * - Hold, func, slow / typ / fast
     - +0.267 / +0.177 / +0.106 ns
     - +0.207 / +0.156 / +0.056 ns
   * - Hold, shift, slow / typ / fast
     - +0.278 / +0.203 / +0.106 ns
     - +0.317 / +0.204 / +0.106 ns
   * - clk_cfg pin allowance, early / late, fast; typ; slow (make checks)
     - 0.349 / 0.327; 0.635 / 0.460; 1.158 / 0.685 ns
     - 0.331 / 0.312; 0.562 / 0.498; 0.992 / 0.770 ns
   * - Insertion at slow, clk_core / clk_cfg / clk_scan (make checks)
     - 1.970 / 1.746 / 2.528 ns
     - 2.109 / 1.940 / 2.660 ns
   * - Skew at slow with the memories, clk_core / clk_cfg
     - 0.546 / 0.054 ns
     - 0.415 / 0.049 ns
   * - Skew at the crossings
     - at most 0.286 ns
     - at most 0.126 ns
   * - Hold-fix cells
     - 1,763, 2.56%
     - 1,827, 2.41%
   * - Spares
     - 507 in 39 groups, 0.62%
     - 507 in 39 groups, 0.62%
   * - Utilization at the floorplan, final
     - 52.7%, 55.8%
     - 52.6%, 55.9%
   * - Placed cells, standard-cell area
     - 58,569, 917,419 um2
     - 59,307, 919,467 um2
   * - Static IR drop, worst rail
     - 2.10 mV (0.17%)
     - 1.44 mV (0.12%), VSS
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 96.5%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Registers left to random runs by the RTL check
     - 983
     - 976

clk_scan's insertion of 2.660 ns stands 0.04 ns under the limit of 2.7 ns.
Branch coverage fell because a gated register now sees a clock edge only
when it loads, so the RTL's implicit hold branch under its enable is never
taken (for example rtl/tsc_coef.v:526). The bench did not change.

Power
-----

make power-breakdown on each sign-off run's power table
(scripts/power_breakdown.py). Release 1.3's figures are from the same
script on the release-1.3 sign-off.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.3 cells, mW
     - Release 1.4 cells, mW
   * - Clock network
     - 1,112, 13.946
     - 1,477, 10.881
   * - Registers
     - 6,691, 41.301
     - 6,699, 33.124
   * - Combinational
     - 50,761, 11.482
     - 51,129, 11.404
   * - Memories (rests on the macro model)
     - 8, 0.008
     - 8, 0.008
   * - Total
     - 66.737
     - 55.418

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.3 mW
     - Release 1.4 mW
   * - u_fir
     - 16.282
     - 16.359
   * - Clock tree
     - 13.891
     - 10.786
   * - u_corrector
     - 12.014
     - 12.001
   * - u_estimator
     - 7.787
     - 6.501
   * - u_coef
     - 4.685
     - 2.335
   * - u_trim
     - 4.219
     - 4.185
   * - u_stats
     - 3.339
     - 0.204
   * - u_snapshot
     - 1.725
     - 0.304
   * - u_window, u_bridge, u_axi and the rest
     - 2.795
     - 2.743

.. list-table::
   :header-rows: 1

   * - Measure
     - Registers
     - Estimate mW
     - Release 1.3 mW
     - Release 1.4 mW
     - Gained mW
   * - Read capture, eight gates, with the eight read_done registers
     - 496 + 8
     - 3.1
     - 3.117
     - 0.082
     - 3.035
   * - Write data and addresses, six gates
     - 545
     - 3.1
     - 3.151
     - 0.026
     - 3.124
   * - Block end and LMS step, three gates
     - 382
     - 2.0
     - 2.032
     - 0.008
     - 2.024
   * - Clock network
     -
     - 2.0
     - 13.946
     - 10.881
     - 3.065
   * - Total
     -
     - 10.1
     - 66.737
     - 55.418
     - 11.319

The clock network gained more than its estimate: the leaves below the
gates stopped, and the tree of buffers alone drew less than power-3's with
its inverters (11.55 mW).

Clock-gating coverage
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate, release 1.3
     - Behind a gate, release 1.4
     - Gates, 1.3 / 1.4
   * - u_stats
     - 581 / 585
     - 0
     - 561
     - 0 / 6
   * - u_coef
     - 1,239 / 1,241
     - 493
     - 884
     - 5 / 10
   * - u_estimator
     - 898
     - 336
     - 583
     - 4 / 6
   * - u_snapshot
     - 278 / 280
     - 16
     - 240
     - 2 / 6
   * - u_corrector, u_fir, u_trim, u_axi
     - 3,353
     - 281
     - 281
     - 4 / 4
   * - u_bridge, u_window, top, synchronizers
     - 342
     - 0
     - 0
     - 0 / 0
   * - Total
     - 6,691 / 6,699
     - 1,126 (16.8%)
     - 2,549 (38.1%)
     - 15 / 32

The enables of the new gates were high on 0.00 to 0.81% of the workload's
cycles, and each gate passed the same share of clock edges:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable duty
   * - u_stats.u_block_gate
     - 273
     - 0.135%
   * - u_stats.u_address_gate
     - 32
     - 0.807%
   * - u_stats.read_gates[0..3]
     - 64 each
     - 0.168% each
   * - u_coef.u_coef_a_read_gate, u_coef_b_read_gate
     - 64, 64
     - 0.011%, 0.346%
   * - u_coef.u_coef_a_write_gate, u_coef_b_write_gate
     - 64, 64
     - 0.062%, 0.376%
   * - u_coef.u_lms_pair_gate
     - 135
     - 0.315%
   * - u_estimator.u_gradient_gate, u_step_gate
     - 176, 71
     - 0.084%, 0.079%
   * - u_snapshot write gates (raw, corrected)
     - 48, 64
     - 0.051%, 0.051%
   * - u_snapshot read gates (raw, corrected)
     - 48, 64
     - 0%, 0% (the workload reads no snapshot)

Worst paths by class
--------------------

make path-classes with the sign-off parasitics, setup at slow and hold at
fast:

.. list-table::
   :header-rows: 1

   * - Class
     - Setup 1.3
     - Setup 1.4
     - Hold 1.3
     - Hold 1.4
   * - Macro read
     - +0.479
     - +0.618
     - +1.485
     - +1.583
   * - Macro write
     - +3.751
     - +3.646
     - +0.108
     - +0.056
   * - Clock gate enables
     - (no class)
     - +0.701
     - (no class)
     - +0.291
   * - Coefficient write-back
     - +0.761
     - +0.692
     - +0.165
     - +0.145
   * - FIR
     - +0.537
     - +0.502
     - +0.115
     - +0.111
   * - Corrector
     - +0.580
     - +0.582
     - +0.115
     - +0.120
   * - Estimator
     - +0.627
     - +0.538
     - +0.124
     - +0.134
   * - clk_cfg to clk_core
     - +1.964
     - +2.307
     - +0.349
     - +0.331
   * - clk_core to clk_cfg
     - +2.982
     - +3.254
     - +0.327
     - +0.312
   * - Register to output
     - +0.563
     - +0.510
     - +0.187
     - +0.181
   * - Scan inputs
     - +3.326
     - +3.763
     - +0.106
     - +0.106

The worst read is now u_stat1's at +0.618 ns, with the read registers
clocked behind their gates after the memory's leaf; u_stat2, release 1.3's
worst path at +0.479 ns, no longer leads the list. The worst setup of the
release is a FIR multiplier path at +0.502 ns, and the worst hold is
coef_b_addr[1] into the coefficient bank at +0.056 ns at fast, one of 17
memory write pins under 0.1 ns.

Hold-fix cells by class at fast:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3
     - Release 1.4
   * - Memory write pins
     - 908, 1.28%
     - 890, 1.19%
   * - AXI outputs
     - 262, 0.44%
     - 272, 0.45%
   * - cor_* outputs
     - 147, 0.20%
     - 112, 0.19%
   * - Crossings
     - 259, 0.43%
     - 216, 0.29%
   * - Register to register in one clock
     - 88, 0.09%
     - 141, 0.11%
   * - Scan inputs only
     - 99, 0.12%
     - 196, 0.17%
   * - Total
     - 1,763, 2.56%
     - 1,827, 2.41%

Estimates against routed arrivals
---------------------------------

make estimate-check (scripts/estimate_check.tcl) routes the repaired
placement globally as the route stage does and compares the clk_core
arrival at 13 sinks with the routed layout on sign-off's parasitics. At
slow the routed arrivals came +0.013 to +0.067 ns later (mean +0.040 ns),
at fast 0.027 to 0.083 ns earlier (mean -0.053 ns), all within the check's
0.1 ns. The sign of the difference follows the corner because the
estimates take the nominal capacitance at every corner, while the routed
parasitics scale it by 1.12 at slow and 0.88 at fast. Release 1.3's
comparison (u_coef.set_sigma[0], 2.169 against 2.183 ns at slow) now reads
2.064 against 2.095 ns at slow and 0.977 against 0.915 ns at fast.

IR drop
-------

Static, on the workload's power at typical, fed at all 16 TopMetal2 pin
shapes of each rail: 1.41 mV on VDD and 1.44 mV on VSS, 0.12% of 1.2 V,
against release 1.3's 2.10 mV at 66.7 mW.

What was not run
----------------

- The read gate checker runs on the RTL with the locked bench and its own
  core-reset bench, not on the netlist. It shows the gated read registers
  equal to registers loading every cycle after their bank's first read on
  those runs only; a request withdrawn after its grant is not in the bench.
- No equivalence proof compares release 1.4's RTL with release 1.3's. The
  write-data, block-end and LMS groups keep their own load conditions inside
  their gated processes, which is read from the RTL, not proved.
- The tree was not split at the spine, and the builder's finer clustering
  (1,117 leaf buffers against 839) was not explained.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
