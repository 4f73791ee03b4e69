Run release-1.7
===============

Release 1.7 is the statistics-memory derivative of release 1.6: one
RM_IHPSG13_1P_1024x64_c2_bm_bist in place of the four 256 x 64 statistics
banks, five macros in all, on a 2,147.04 x 1,073.52 um die (2,304,890 um2)
at 65.4% starting utilization, against release 1.6's 2,486,762 um2. The
plan is doc/plan.rst, section Statistics memory derivative, and the runs
that led to this layout are stat1k-1 to stat1k-14 (runs/stat1k.rst); its
layout is stat1k-14's flow.

It was built from a clean clone of commit 5331ddc into an empty build
folder. `make signoff SIGNOFF_FLAGS=--record` held the recovery patches to
the checkout, rebuilt release 1.1 and the release-1.2 ECO (both DEF and
netlist hashes OK, both GDS files on their mask lists), signed off release
1.2, rebuilt release 1.3 (hashes OK, GDS on all 36 layers of its mask list),
built release 1.4 and signed it off (hashes OK), built release 1.6 and
signed it off (hashes OK), built the derivative and signed it off, ran the
project's checks on all four layouts with their bad inputs, proved release
1.4's clock gates and, six at a time, the derivative's statistics read
sequence with its 18 bad inputs. It took 9,494 s and exited 0.
`signoff run --release` then ran on each configuration on that build, one
at a time.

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
   * - delaware_tsc_stat1k (release 1.7), --record
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, levels and record not applicable
   * - delaware_tsc, --release
     - SIGNOFF PASS, 32 passed (712 s)
   * - delaware_tsc_150, --release
     - SIGNOFF PASS, 31 passed (708 s)
   * - delaware_tsc_compact, --release
     - SIGNOFF PASS, 31 passed (659 s)
   * - delaware_tsc_stat1k, --release
     - SIGNOFF PASS, 31 passed (692 s)

Each --release run's record check compared its figures with the rows that
the --record runs had written to runs/signoff.csv (16, 16, 16 and 17 items
passed). The derivative's --record run, as make signoff printed it (each line's time
is from the start of the run):

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  slack        39 of 39 items passed, 114 s
    PASS  clocks       13 of 13 items passed, 199 s
    PASS  routing      6 of 6 items passed, 346 s
    PASS  power        5 of 5 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 378 s
    PASS  ir           2 of 2 items passed, 419 s
    PASS  lvs          12 of 12 items passed, 566 s
    PASS  drc          3 of 3 items passed, 1328 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 102 s
    SIGNOFF PASS delaware_tsc_stat1k: 30 passed; not applicable: frozen, rebuilt, levels, record

(17 further groups passed and are left out here.) The
derivative's sign-off passed the lock check and its goals: die_area_um2
2,304,890 (at most 2,360,000), power_mw 55.06 (at most 60), bench_msps
600 (at least 600) and period_ns 6.666.

The release build's DEF and netlist of the derivative (SHA-256
e0e34a9587e7 and b873e4305eb4) equal those of run stat1k-14, built from
the same flow files in another folder. eco/release-1.7.sha256 holds them and
make check-release-1.7 compares them (commit c223069, after this
build), as make stat1k and make signoff now do; it passed on the working
build and failed there with one digit of the DEF's hash changed.

doc/integration_ports.rst was written by make integration-ports at commit
5331ddc on a copy of this build (the sign-off folders left out), so that
the --release runs read a build that no make touched.

Figures
-------

Release 1.6's figures are those of its sign-off in this build, which equal
run release-1.6's, since its layout rebuilt with the same hashes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - Macros, area (LEF)
     - 8, 723,114 um2
     - 5, 614,338 um2
   * - Die, core
     - 2,230.08 x 1,115.10 um (2,486,762 um2), core 2,196.48 x 1,077.30 um
     - 2,147.04 x 1,073.52 um (2,304,890 um2), core 2,113.44 x 1,035.72 um
   * - Utilization at the floorplan, final (make checks)
     - 65.4%, 69.8%
     - 65.4%, 68.8%
   * - Placed standard cells, area
     - 59,663, 927,383 um2
     - 57,411, 891,482 um2
   * - Power on the workload at 6.666 ns (goal at most 60.0 mW), sign-off
     - 56.62 mW
     - 55.06 mW
   * - The same with the memories' accesses counted (make memory-power)
     - 56.76 mW
     - 55.26 mW
   * - Throughput, latency
     - 600 MS/s, 13 cycles in every lane
     - 600 MS/s, 13 cycles in every lane
   * - Setup, func, slow / typ / fast
     - +0.442 / +1.603 / +2.156 ns
     - +0.481 / +1.669 / +2.266 ns
   * - Hold, func, slow / typ / fast
     - +0.312 / +0.148 / +0.057 ns
     - +0.300 / +0.190 / +0.093 ns
   * - Hold, shift, slow / typ / fast
     - +0.159 / +0.130 / +0.057 ns
     - +0.213 / +0.166 / +0.093 ns
   * - clk_cfg pin allowance, early / late, fast; typ; slow (make checks)
     - 0.337 / 0.301; 0.580 / 0.449; 1.009 / 0.657 ns
     - 0.294 / 0.298; 0.554 / 0.448; 1.021 / 0.682 ns
   * - Insertion at slow, clk_core / clk_cfg / clk_scan (make checks)
     - 2.048 / 1.963 / 2.411 ns
     - 1.904 / 1.779 / 2.235 ns
   * - Skew at slow with the memories, clk_core / clk_cfg / clk_scan
     - 0.339 / 0.053 / 0.339 ns
     - 0.339 / 0.033 / 0.339 ns
   * - Skew at the crossings, 426 register pairs, every corner
     - at most 0.123 ns
     - at most 0.044 ns
   * - Clock leaf buffers, clock network cells
     - 929, 1,213
     - 945, 1,232
   * - Hold-fix cells (make checks)
     - 1,998, 2.58%
     - 1,336, 1.82%
   * - Spares (make checks)
     - 468 in 36 groups, 0.57%
     - 585 in 45 groups, 0.74%
   * - Static IR drop, worst rail
     - 2.31 mV (0.19%), VSS
     - 1.98 mV (0.17%), VDD
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - Mutants, all and control
     - 29 of 30 (1 proved equivalent), 20 of 20
     - 29 of 30 (2 proved equivalent, 1 set aside by rule), 20 of 20
   * - Scan chains (make checks)
     - six of 1,060 or 1,061 flops on clk_core, 148 and 149 on clk_cfg
     - six of 1,022 flops on clk_core, 148 and 149 on clk_cfg
   * - Signal pins (make checks)
     - 253 on release 1.1's edges in its order, at eco/release-1.6.pins
     - 253 on release 1.1's edges in its order, at eco/release-1.7.pins

The worst hold of the derivative in both modes, +0.093 ns at fast, is a
scan input: u_corrector.correct_lane[0].u_curve_mult.partial_low[3] into
the SCD pin of u_fir.fir_lane[3].s8_difference[14]. Its worst setup,
+0.481 ns at slow, is an estimator path (u_estimator.product_channel[0]
into accumulators[1].sum_yy[39]); the worst output, s_axi_rdata[30], keeps
+0.528 ns against the sign-off's port budget and +0.445 ns against the
output delay of constraints/func.sdc, which make path-classes reads. The
derivative's surviving mutant in this run inverts the statistics grant's
busy register, which the bench's one-cycle memory model cannot show; the
read proof fails on it (runs/stat1k.rst). The FIR mutant that survives in
releases 1.2 and 1.6 (bit 1 of a lane-2 pre-add stuck at 0) was drawn in
the derivative's and release 1.4's runs too, and there the sign-off proved
it equivalent; in release 1.2's and 1.6's runs of the same build it
survived unproved, so the sign-off's proof of that mutant does not end the
same way in every run. Release 1.4 caught 30 of 30 in this build, where
run release-1.6 gave 29 of 30.

Floorplan: derived and measured
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (section Statistics memory derivative)
     - Measured
   * - Die, rows, sites
     - 2,147.04 x 1,073.52 um, 284 rows, 4,473 sites
     - the same (make checks, floorplan)
   * - Cells after scan, macros
     - 817,104 um2, 614,338 um2
     - the same (floorplan report of this build)
   * - Utilization at the floorplan
     - 65.39%
     - 65.4% (make checks, area)
   * - Utilization final
     - at most 72% (floorplan check)
     - 68.8%
   * - Datapath band, control band
     - 188.98 um, 190.54 um
     - the same (floorplan check: macro corners)
   * - Datapath band's worst cut
     - 397 nets, 66% (stat1k-13 placement)
     - not counted again on this build, which repeats stat1k-13's flow
   * - Control band's worst cut
     - 548 nets, 90% (stat1k-13)
     - not counted again
   * - Spine ends' worst cut (vertical)
     - 603 and 557 nets, 37% and 35% (stat1k-13)
     - not counted again
   * - Placement density by part
     - 56% to 62% in every part (stat1k-13)
     - not measured again; stat1k-13's placement gave 61.4% datapath band, 56.9% and 56.6% beside the memory, 60.4% control band, 59.4% north gap, 58.4% south gap
   * - TopMetal2 straps
     - 14 on each net
     - 14 on VDD, 14 on VSS (DEF)
   * - Static IR drop
     - 6.6 mV bound fed at the strap ends, about 2.4 mV fed along the straps
     - 1.98 mV on VDD (sign-off)
   * - Spares
     - 45 groups, 585 cells, 6,613 um2
     - 45 groups, 585 cells, 0.74%
   * - clk_core insertion and skew
     - about 2.048 ns, skew under 0.35 ns
     - 1.904 ns, 0.339 ns
   * - clk_scan insertion at slow
     - 2.5 ns or less
     - 2.235 ns
   * - Memory write pins, hold at fast
     - +0.1 ns or more
     - +0.100 ns
   * - Clock network power
     - about 10.8 mW
     - 10.70 mW
   * - Statistics read at slow (setup), fast (hold)
     - +4.8 ns, +2.4 ns (plan's budget table)
     - +4.958 ns, +2.468 ns (make path-classes)

Congestion
----------

The route stage's global route on the repaired placement left 51 tracks on
43 gcell edges over the router's adjusted capacity, none short of physical
tracks, with the tightest spot at 98% of what detailed routing can fill,
east of the memory. After the repair on global routes and its incremental
route, 37 edges stood 41 tracks over, all with free tracks (router's log).
The congestion report written then lists 34 gcells 39 tracks over the
adjusted capacity, and make over-capacity gives each with the physical
tracks left: every one keeps at least one free track
(runs/stat1k-14-over-capacity.txt; the release build's list holds the same
gcells). The adjusted capacity reserves room for the pin
access of standard cells (Metal2 65%, Metal3 50%, Metal4 and Metal5 15%),
and a gcell that a memory partly covers keeps only the tracks beside it,
which is why the edges over it lie along the memory's north-east corner
and under u_coef_a's south-east corner (plan, section Track demand).
Detailed routing finished with no violation (router's report and the
sign-off's DRC). Release 1.6 started detailed routing with 82 such edges.

.. image:: stat1k-13-congestion.png

Global-route congestion of the repaired placement (scripts/congestion_map.py;
red where the usage exceeds the adjusted capacity). The release build's map
(make congestion-map) is byte for byte runs/stat1k-13-congestion.png, and
its layout picture (make picture) runs/stat1k-14.png, so neither is
committed twice.

.. image:: stat1k-14.png

Worst paths by class
--------------------

make path-classes with the sign-off parasitics, setup at slow and hold at
fast (ns). The statistics read is its own class: the memory's clock pin to
u_stats.read_data under the two-cycle exception.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup 1.6
     - Setup 1.7
     - Hold 1.6
     - Hold 1.7
   * - Statistics read (two cycles)
     - (in macro read)
     - +4.958
     - (in macro read)
     - +2.468
   * - Macro read, one cycle
     - +0.449
     - +0.554
     - +1.614
     - +1.670
   * - Macro write
     - +3.378
     - +1.766
     - +0.141
     - +0.100
   * - Reset pins
     - +0.975
     - +1.390
     - +0.315
     - +0.239
   * - Scan inputs
     - +3.352
     - +4.413
     - +0.057
     - +0.093
   * - Clock gate enables
     - +0.635
     - +0.595
     - +0.343
     - +0.343
   * - Corrector
     - +0.553
     - +0.557
     - +0.125
     - +0.096
   * - Coefficient write-back
     - +0.528
     - +0.678
     - +0.214
     - +0.200
   * - FIR
     - +0.442
     - +0.486
     - +0.126
     - +0.096
   * - Estimator
     - +0.588
     - +0.481
     - +0.154
     - +0.119
   * - clk_cfg to clk_core
     - +1.864
     - +2.321
     - +0.337
     - +0.294
   * - clk_core to clk_cfg
     - +3.180
     - +3.108
     - +0.301
     - +0.298
   * - Input to register
     - +1.166
     - +1.110
     - +0.639
     - +0.691
   * - Register to output
     - +0.487
     - +0.445
     - +0.218
     - +0.200
   * - Other
     - +0.526
     - +0.593
     - +0.127
     - +0.112

Endpoints under the report's threshold of 0.1 ns: at fast hold, one memory
write pin (u_coef_b's A_DIN[44], +0.100 ns), one corrector, two FIR and two
scan-input endpoints in the derivative, where release 1.6 had 13 scan
inputs; none at slow setup in either.

The worst one-cycle memory read is now a coefficient bank's, u_coef_b's
A_DOUT[7] into coef_b_q[7] at +0.554 ns, 0.105 ns more slack than release
1.6's corrected snapshot read (+0.449 ns). The statistics read keeps
+4.958 ns under its exception, 0.16 ns over the plan's budget of +4.8 ns.
The memory write class has less setup than in release 1.6 (+1.766 ns
against +3.378 ns): its worst path now starts at the write sequence's
channel register and passes the word multiplexer into the statistics
memory (u_stats.write_channel[0] into A_DIN[43]).

Hold-fix cells by class at fast (make path-classes):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.6
     - Release 1.7
     - Worst setup through them, 1.7 at fast (ns)
   * - Memory write pins
     - 1,345, 1.60%
     - 713, 0.88%
     - +4.664
   * - AXI outputs
     - 251, 0.43%
     - 260, 0.45%
     - +3.347
   * - cor_* outputs
     - 115, 0.20%
     - 166, 0.21%
     - +2.268
   * - scan_out (shift only)
     - 2, 0.00%
     - 0
     - untimed in func
   * - Crossings
     - 156, 0.24%
     - 139, 0.23%
     - +4.700
   * - Register to register in one clock
     - 25, 0.02%
     - 17, 0.01%
     - +4.921
   * - Scan inputs only
     - 104, 0.08%
     - 41, 0.04%
     - +6.042
   * - Total
     - 1,998, 2.58%
     - 1,336, 1.82%
     -

The memory write pins take 632 fewer cells, since one statistics memory has
77 write pins where four banks had 300 and the 0.12 ns hold target now
reaches fewer of them.

Clock findings
--------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Release 1.6
     - Aim (plan)
     - Release 1.7
   * - clk_core insertion and skew at slow (make checks)
     - 2.048 ns, 0.339 ns
     - about 2.048 ns, under 0.35 ns
     - 1.904 ns, 0.339 ns
   * - clk_scan insertion at slow (make checks)
     - 2.411 ns
     - 2.5 ns or less routed
     - 2.235 ns
   * - Hold at the memories' write pins at fast (sign-off parasitics)
     - +0.141 ns
     - +0.1 ns or more
     - +0.100 ns
   * - Clock network power
     - 10.971 mW
     - about 10.8 mW
     - 10.719 mW

The clock pins of the statistics memory and of the coefficient banks set
the clk_core skew (0.339 ns between u_coef_a's clock pin and
u_coef.lms_ready_tag[0]), as release 1.6's banks did. The insertion is
0.144 ns under release 1.6's, and clk_scan's 0.176 ns. One memory write
pin sits exactly on the aim of +0.100 ns at fast (u_coef_b's A_DIN[44]);
the flow repairs these pins to 0.12 ns on its own parasitics.

IR drop
-------

Static, on the workload's power at typical, fed at every TopMetal2 pin
shape of each rail (14 on each): 1.98 mV (0.17% of 1.2 V) on VDD, the worst
rail, against release 1.6's 2.31 mV on VSS. The plan expected about 2.4 mV
from 7% less core at about the same current; the measured drop is 0.86
times release 1.6's.

Power
-----

make power-breakdown on each sign-off run's power table
(scripts/power_breakdown.py):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.6 cells, mW
     - Release 1.7 cells, mW
   * - Clock network
     - 1,213, 10.971
     - 1,232, 10.719
   * - Registers
     - 6,696, 33.159
     - 6,476, 32.905
   * - Combinational
     - 51,752, 12.481
     - 49,698, 11.424
   * - Memories (rests on the macro model)
     - 8, 0.008
     - 5, 0.011
   * - Total
     - 56.620
     - 55.059

The derivative draws 1.56 mW less by sign-off's figures, with 220 fewer
registers, 2,054 fewer combinational cells (662 fewer hold-fix cells among
them) and 0.25 mW less in the clock network; how the difference splits
between the statistics unit and the rest was not measured.

The memories' figure rests on how the power run weighs their access
energies. The macros' Liberty puts each access's energy on the clock pin
under a condition of the three enables, and the activity file gives each
enable only its duty. scripts/memory_access_power.py (make memory-power
from commit be25feb on, after this build) counts the accesses instead: in this design a write raises A_MEN with A_WEN
and a read A_MEN with A_REN, never both, so the shares of cycles that write
and read are the duties of A_WEN and A_REN (A_MEN's duty is their sum on
every memory, which the script checks). Run on this build's sign-off
folders, it gives for the derivative:

.. code-block:: text

    Memory access power on the workload, from /var/cache/delaware-tsc/rel17-build/stat1k/signoff/delaware_tsc_stat1k
    written by scripts/memory_access_power.py
    accesses counted: writes at the duty of A_WEN, reads at the duty of A_REN, each with its A_CLK energy
    independent: every A_CLK condition at the product of the enables' duties

    instance                           writes/s    reads/s  write pJ  read pJ  counted mW  independent mW  sign-off mW
    u_coef.u_coef_a.u_macro           1.574e+04  1.574e+04     63.44    49.63      0.0018          0.0000       0.0003
    u_coef.u_coef_b.u_macro           4.879e+05  5.194e+05     63.44    49.63      0.0567          0.0008       0.0037
    u_snapshot.u_snap_cor.u_macro             0          0     63.44    49.63      0.0000          0.0000       0.0002
    u_snapshot.u_snap_raw.u_macro             0          0     48.44    37.82      0.0000          0.0000       0.0001
    u_stats.u_stat.u_macro            5.037e+05  1.007e+06    110.92    91.83      0.1484          0.0022       0.0065

    sign-off power 55.059 mW; counted accesses add 0.204 mW over the independent product: 55.262 mW

The sign-off figure for each memory is of the size of the independent
product of the enables' duties, about a hundredth of the counted accesses.
Counted, the statistics memory draws 0.148 mW (0.50 million writes of
110.92 pJ and 1.01 million reads of 91.83 pJ a second) and u_coef_b
0.057 mW, which adds 0.204 mW to the block: 55.26 mW, under the
60.0 mW goal. Release 1.6 gains 0.139 mW the same way (56.76 mW), release
1.4 0.139 mW and release 1.2 0.123 mW. How the power run evaluates the
conditions was not read in its source; the sign-off figure stands as the
sign-off's.

What was not run
----------------

- The derivative's RTL was not compared with release 1.6's by any
  equivalence: the statistics unit is a different design. The read proof
  (make prove-stat-read) and the locked bench cover it, and the sign-off's
  rtl and equiv checks prove the derivative's netlists against its own RTL.
- No bench case and no proof covers scan entry or a cfg reset during a
  block end's four writes; the interface states what they leave.
- Density rules and the memories' insides were not checked (the kit's
  layouts are black boxes in DRC and LVS), as for releases 1.2 to 1.6.
- The IR drop is fed at every TopMetal2 pin shape, as the chip grid feeds
  the block; no chip-level grid was modelled.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
- The memory's datasheet gives no cycle time and its Liberty no minimum
  period; an access at every clk_core edge rests on the views as they
  stand.
