Run release-1.6
===============

Release 1.6 is the compact derivative of the 150 MHz grade: release 1.4's
RTL, bench, constraints, memories, spares and checks on a 2,230.08 x
1,115.10 um die (2,486,762 um2) at 65.4% starting utilization, against
release 1.4's 3,074,406 um2 at 52.6%. The plan is doc/plan.rst, section
Compact derivative, and the runs that led to this layout are compact-0 to
compact-6 (runs/compact.rst); its layout is compact-6's flow.

It was built from a clean clone of commit 87d0e15 into an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` held the recovery patches to
the checkout, rebuilt release 1.1 and the release-1.2 ECO (both DEF and
netlist hashes OK), signed off release 1.2, rebuilt release 1.3 (hashes OK,
GDS on all 36 layers of its mask list), built release 1.4 and signed it off
(hashes OK), built the derivative and signed it off, ran the project's
checks on all three layouts with their bad inputs, and proved release 1.4's
clock gates. It took 9,746 s and exited 0. `signoff run --release` then
ran on each configuration on that build.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - delaware_tsc (release 1.2), --record
     - SIGNOFF PASS, 31 passed; rebuilt, levels and record not applicable
   * - delaware_tsc_150 (release 1.4), --record
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and record not applicable
   * - delaware_tsc_compact (release 1.6), --record
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and record not applicable
   * - delaware_tsc, --release
     - SIGNOFF PASS, 32 passed (1,169 s)
   * - delaware_tsc_150, --release
     - SIGNOFF PASS, 31 passed (1,102 s)
   * - delaware_tsc_compact, --release
     - SIGNOFF PASS, 31 passed (1,090 s)

The derivative's --record run, as make signoff printed it (each line's time
is from the start of the run):

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        39 of 39 items passed, 220 s
    PASS  clocks       13 of 13 items passed, 342 s
    PASS  routing      6 of 6 items passed, 573 s
    PASS  rtl          7 of 7 items passed, 588 s
    PASS  power        5 of 5 items passed, 659 s
    PASS  lvs          11 of 11 items passed, 743 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  drc          3 of 3 items passed, 2281 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 153 s
    SIGNOFF PASS delaware_tsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

(17 further groups passed and are left out here.) The derivative's sign-off passed the lock check (0 of 4 locked files
missing or changed, signoff/delaware_tsc_compact.limits.toml among them)
and its goals: die_area_um2 2,486,762 (at most 2,510,000), power_mw 56.62
(at most 60), bench_msps 600 (at least 600) and period_ns 6.666.

The release build's DEF and netlist of the derivative (SHA-256
63d055b84e68 and bed3740de4f1) equal those of the working build of the
same flow files in another folder. eco/release-1.6.sha256 holds them and
make check-release-1.6 compares them (commit 0e16dc0, after this build), as
make compact and make signoff now do; it passed on the working build and
failed there with one digit of the DEF's hash changed.

The compact layout's post-sign-off checks ran in one make for the first
time in this build. The path-class check had failed on an earlier dry run
of the same layout, because the shift mode's hold repair puts two cells on
scan_out[*], which the functional constraints leave untimed, so no late
path ran through them. Commit 8535840 gives such cells a class of their own
(scan outputs, setup column "untimed"); every other class still needs a
late path. The class's label is longer than the report's column.

doc/integration_ports.rst was written by make integration-ports at commit
87d0e15 on a copy of this build (the sign-off folders left out), so that
the --release runs read a build that no make touched.

Figures
-------

Release 1.4's figures are those of its sign-off in this build, which
equal run release-1.5's, since its layout rebuilt with the same hashes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.6
   * - Die, core
     - 2,479.68 x 1,239.84 um (3,074,406 um2), core 2,446.08 x 1,202.04 um
     - 2,230.08 x 1,115.10 um (2,486,762 um2), core 2,196.48 x 1,077.30 um
   * - Utilization at the floorplan, final (make checks)
     - 52.6%, 55.9%
     - 65.4%, 69.8%
   * - Placed standard cells, area
     - 59,307, 919,467 um2
     - 59,663, 927,383 um2
   * - Power on the workload at 6.666 ns (goal at most 60.0 mW)
     - 55.4 mW
     - 56.6 mW
   * - Throughput, latency
     - 600 MS/s, 13 cycles in every lane
     - 600 MS/s, 13 cycles in every lane
   * - Setup, func, slow / typ / fast
     - +0.502 / +1.676 / +2.229 ns
     - +0.442 / +1.603 / +2.156 ns
   * - Hold, func, slow / typ / fast
     - +0.207 / +0.156 / +0.056 ns
     - +0.312 / +0.148 / +0.057 ns
   * - Hold, shift, slow / typ / fast
     - +0.317 / +0.204 / +0.106 ns
     - +0.159 / +0.130 / +0.057 ns
   * - clk_cfg pin allowance, early / late, fast; typ; slow (make checks)
     - 0.331 / 0.312; 0.562 / 0.498; 0.992 / 0.770 ns
     - 0.337 / 0.301; 0.580 / 0.449; 1.009 / 0.657 ns
   * - Insertion at slow, clk_core / clk_cfg / clk_scan (make checks)
     - 2.109 / 1.940 / 2.660 ns
     - 2.048 / 1.963 / 2.411 ns
   * - Skew at slow with the memories, clk_core / clk_cfg / clk_scan
     - 0.415 / 0.049 / 0.415 ns
     - 0.339 / 0.053 / 0.339 ns
   * - Skew at the crossings, 426 register pairs, every corner
     - at most 0.126 ns
     - at most 0.123 ns
   * - Clock leaf buffers, clock network cells
     - 1,117, 1,477
     - 929, 1,213
   * - Hold-fix cells (make checks)
     - 1,827, 2.41%
     - 1,998, 2.58%
   * - Spares (make checks)
     - 507 in 39 groups, 0.62%
     - 468 in 36 groups, 0.57%
   * - Static IR drop, worst rail
     - 1.44 mV (0.12%), VSS
     - 2.31 mV (0.19%), VSS
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Scan chains (make checks)
     - six of 1,060 or 1,061 flops on clk_core, 148 and 149 on clk_cfg
     - the same
   * - Signal pins (make checks)
     - 253 at release 1.1's positions
     - 253 on release 1.1's edges in its order, at eco/release-1.6.pins

The worst hold of the derivative in both modes, +0.057 ns at fast, is a
scan input: u_coef.pending_word1[17] into the SCD pin of pending_word2[6],
repaired to the ECO's 0.05 ns in shift mode. Release 1.4's was a memory
write pin (below).

Floorplan: derived and measured
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (section Compact derivative)
     - Measured
   * - Die, rows, sites
     - 2,230.08 x 1,115.10 um, 295 rows, 4,646 sites
     - the same (make checks, floorplan)
   * - Utilization at the floorplan
     - 65.40%
     - 65.4% (make checks, area)
   * - Utilization final
     - about 69%, at most 72%
     - 69.8%
   * - Control band, datapath band
     - 192.76 um, 322.44 um
     - the same (floorplan check: macro corners)
   * - Control band's worst cut
     - 587 nets on 619 tracks, 95% (compact-4 placement)
     - the same placement (compact-4 to compact-6 share it)
   * - Datapath band's worst cut
     - 686 nets on 1,035 tracks, 66%
     - the same placement
   * - Placement density by part
     - near the global cap of 0.62 everywhere
     - 58.2% datapath band, 60.0% south gap, 60.2% and 57.7% spine ends, 61.0% control band, 58.2% north gap
   * - TopMetal2 straps
     - 14 on VDD, 15 on VSS
     - 14 on VDD, 15 on VSS (abstract)
   * - Static IR drop
     - 6.9 mV bound fed at the strap ends, about 2 mV fed along the straps
     - 2.31 mV on VSS, 2.02 mV on VDD (sign-off)
   * - Spares
     - 36 groups, 468 cells
     - 36 groups, 468 cells, 0.57%
   * - Hold-fix share
     - 2.58% (compact-6)
     - 2.58%

Congestion
----------

The route stage's global route on the repaired placement left 82 gcell
edges over the adjusted capacity by 85 tracks in all, each with free
physical tracks (none short of tracks); its tightest area, 103% of what
detailed routing can fill, lies in the west spine end at x = 259 to 288 um,
y = 590 to 619 um, and no part of the die is over 100%. After the repair
on global routes and its incremental route, 75 edges were over the adjusted
capacity by 79 tracks, again all with free tracks, and detailed routing finished with no
violation (router's report and the sign-off's DRC). Setup on global routes
was -0.637 ns before repair and +0.220 ns after; hold-fix cells stood at
1,357 (2.03%) there.

.. image:: release-1.6-congestion.png

runs/release-1.6-congestion.png: global-route congestion of the repaired
placement (scripts/congestion_map.py; red where the usage exceeds the
adjusted capacity). runs/release-1.6.png is the layout.

.. image:: release-1.6.png

Worst paths by class
--------------------

make path-classes with the sign-off parasitics, setup at slow and hold at
fast (ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Setup 1.4
     - Setup 1.6
     - Hold 1.4
     - Hold 1.6
   * - Macro read
     - +0.618
     - +0.449
     - +1.583
     - +1.614
   * - Macro write
     - +3.646
     - +3.378
     - +0.056
     - +0.141
   * - Reset pins
     - +0.811
     - +0.975
     - +0.252
     - +0.315
   * - Scan inputs
     - +3.763
     - +3.352
     - +0.106
     - +0.057
   * - Clock gate enables
     - +0.701
     - +0.635
     - +0.291
     - +0.343
   * - Corrector
     - +0.582
     - +0.553
     - +0.120
     - +0.125
   * - Coefficient write-back
     - +0.692
     - +0.528
     - +0.145
     - +0.214
   * - FIR
     - +0.502
     - +0.442
     - +0.111
     - +0.126
   * - Estimator
     - +0.538
     - +0.588
     - +0.134
     - +0.154
   * - clk_cfg to clk_core
     - +2.307
     - +1.864
     - +0.331
     - +0.337
   * - clk_core to clk_cfg
     - +3.254
     - +3.180
     - +0.312
     - +0.301
   * - Input to register
     - +1.035
     - +1.166
     - +0.672
     - +0.639
   * - Register to output
     - +0.510
     - +0.487
     - +0.181
     - +0.218
   * - Other
     - +0.592
     - +0.526
     - +0.132
     - +0.127

Endpoints under the report's threshold of 0.1 ns: at fast hold, 13 scan
inputs (SCD) in the derivative, where release 1.4 had 17 memory write pins;
none at slow setup in either. The derivative's worst setup is a FIR path
(u_window.current[33] into fir_lane[1].fir_tap[1].s6_pair[16]) at
+0.442 ns, 0.06 ns under release 1.4's, and its worst memory read is the
corrected snapshot's at +0.449 ns against release 1.4's +0.618 ns (u_stat1);
that path was not traced further. The memory write pins hold +0.141 ns at fast.

Hold-fix cells by class at fast (make path-classes):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.6
     - Worst setup through them, 1.6 (ns)
   * - Memory write pins
     - 890, 1.19%
     - 1,345, 1.60%
     - +5.380
   * - AXI outputs
     - 272, 0.45%
     - 251, 0.43%
     - +3.378
   * - cor_* outputs
     - 112, 0.19%
     - 115, 0.20%
     - +2.166
   * - scan_out (shift only)
     - (no class)
     - 2, 0.00%
     - untimed in func
   * - Crossings
     - 216, 0.29%
     - 156, 0.24%
     - +4.618
   * - Register to register in one clock
     - 141, 0.11%
     - 25, 0.02%
     - +5.012
   * - Scan inputs only
     - 196, 0.17%
     - 104, 0.08%
     - +6.013
   * - Total
     - 1,827, 2.41%
     - 1,998, 2.58%
     -

The memory write pins take 455 more cells than in release 1.4 for their
0.12 ns target (below); the faster leaves leave the other classes less.

Clock findings
--------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Release 1.4
     - Aim (plan)
     - Release 1.6
   * - clk_scan insertion at slow (make checks)
     - 2.660 ns, 0.04 ns under the limit
     - 2.5 ns or less routed
     - 2.411 ns
   * - Hold at the memories' write pins at fast (sign-off parasitics)
     - +0.056 ns, 17 pins under 0.1 ns
     - +0.1 ns or more
     - +0.141 ns
   * - clk_core leaves; clock network power
     - 1,117 leaves; 10.881 mW
     - within about 0.1 mW of 10.88 mW, block 3 mW under its goal
     - 929 leaves; 10.971 mW, block 56.620 mW

clk_scan: the cfg tree's delay now stands in front of its mux on the clk_cfg
side, the scan branches are matched at the bridge's registers, and the port
drives the two branch buffers directly, so clk_scan no longer passes the
cfg delay or the split buffer. Memory write pins: the routed ECO repairs
them to 0.12 ns, the rest to 0.05 ns. Leaves: the builder, left to choose,
sized each cluster to a small buffer (release 1.4's 789 leaves for 3,988
ungated registers under the clk_core mux, run compact-0); sg13g2_buf_4
named as cluster driver gives 532 there (7.5 registers a leaf), and 929 in
all.

IR drop
-------

Static, on the workload's power at typical, fed at every TopMetal2 pin
shape of each rail (14 on VDD, 15 on VSS): 2.02 mV on VDD at a cell near
(1,253, 415) um and 2.31 mV on VSS at a clock buffer near (1,934, 722) um,
0.19% of 1.2 V, against release 1.4's 1.44 mV at 55.4 mW. The plan
expected about 2 mV from the same power through 1.38 times the current
density in the rows' via stacks and rails (section Compact derivative,
Power grid); the measured drop is 1.6 times release 1.4's.

Power
-----

make power-breakdown on each sign-off run's power table
(scripts/power_breakdown.py):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4 cells, mW
     - Release 1.6 cells, mW
   * - Clock network
     - 1,477, 10.881
     - 1,213, 10.971
   * - Registers
     - 6,699, 33.124
     - 6,696, 33.159
   * - Combinational
     - 51,129, 11.404
     - 51,752, 12.481
   * - Memories (rests on the macro model)
     - 8, 0.008
     - 8, 0.008
   * - Total
     - 55.418
     - 56.620

The combinational group draws 1.08 mW more and holds 623 more cells, 171
of them hold-fix cells; how the difference splits between hold fixing and
setup repair was not measured. The clock network draws 0.09 mW more with
264 fewer cells, its leaves now sg13g2_buf_4.

What was not run
----------------

- The derivative's layout was not compared with release 1.4's by any
  equivalence beyond the sign-off's own (rtl, equiv): both are built from
  the same RTL and each is proved against it.
- Density rules and the memories' insides were not checked (the kit's
  layouts are black boxes in DRC and LVS), as for releases 1.2 and 1.4.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds
  the block; no chip-level grid was modelled.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
