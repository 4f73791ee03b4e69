Release 1.3
===========

Release 1.3 adds the 150 MHz grade of release 1.2: clk_core at 6.666 ns,
clk_cfg at 13.332 ns and clk_scan at 40 ns, with release 1.2's function,
testbench, latency, outline and pins (doc/plan.rst, section 150 MHz grade).
Release 1.2 stays the 133.3 MHz product and is only rebuilt. rtl/ and tb/
now hold release 1.2; release 1.1 is recovered by taking
eco/release-1.2.patch back out of a copy.

Run release-1.3 is the release build of commit e16825c, from a clean clone
with build/ linked to an empty folder under /var/cache. One command rebuilt
everything and signed off both configurations::

    make signoff SIGNOFF_FLAGS=--record

It rebuilt release 1.1 (build/base) and held its DEF and netlist to
eco/release-1.1.sha256, made the release-1.2 ECO on it and held the final DEF
and netlist to eco/release-1.2.sha256 and both GDS files to their mask lists
(make check-masks-rebuilt), then ran the sign-off of signoff/delaware_tsc.toml
and the project's checks on that layout. A second make then built the 150 MHz
grade from rtl/ in build/grade-150 and did the same with
signoff/delaware_tsc_150.toml. It took 103 minutes on 8 threads, 84 of them
in the two sign-off runs (DRC 2,584 s and 2,471 s with the kit's extra
rules). Verdicts::

    SIGNOFF PASS delaware_tsc: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS delaware_tsc_150: 30 passed; not applicable: frozen, rebuilt, levels, record

Each wrote its figures to runs/signoff.csv (14 a configuration). Then, on
the same build, one at a time::

    signoff run signoff/delaware_tsc.toml --release -D build=build --out build/signoff/release -j 8
    signoff run signoff/delaware_tsc_150.toml --release -D build=build/grade-150 --out build/grade-150/signoff/release -j 8

applied the release bars with nothing in signoff/pending and compared the
figures with runs/signoff.csv. They took 15 and 14 minutes, with DRC
without the kit's extra rules (787 s and 713 s)::

    SIGNOFF PASS delaware_tsc: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS delaware_tsc_150: 31 passed; not applicable: frozen, rebuilt, levels

Afterwards, on the same build, make integration-ports wrote
doc/integration_ports.rst from the views of both grades. Its two grade
headings were then moved one level down, with the same change to
scripts/port_table.tcl, so that they sit under the integration notes'
section Port timing; no figure changed. runs/release-1.3.png
is the grade's routed layout, with the write-back region under the
coefficient banks, and runs/release-1.3-congestion.png its congestion map
(make congestion-map).

Release 1.2 rebuilt
-------------------

Its DEF and netlist equal those of the release-1.2 build (sha256 ae6dbf81
and 9560bafc), and its GDS carries the masks of eco/release-1.2.masks on all
36 layers and the hierarchy; release 1.1's likewise. Its sign-off figures are
those of release 1.2 to the last digit (runs/release-1.2.rst), and the frozen
check against release 1.1 found no change to the base layers, tree, pins,
outline, ports or grid layers.

The 150 MHz grade beside release 1.2
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 133.3 MHz (release 1.2)
     - 150 MHz (release 1.3)
   * - Workload throughput, latency
     - 533 MS/s, 13 cycles in every lane
     - 600 MS/s, 13 cycles in every lane
   * - Setup, func, slow / typ / fast (ns)
     - +0.643 / +2.395 / +3.069
     - +0.480 / +1.712 / +2.259
   * - Hold, func, slow / typ / fast (ns)
     - +0.235 / +0.145 / +0.093
     - +0.267 / +0.177 / +0.106
   * - Hold, shift, slow / typ / fast (ns)
     - +0.351 / +0.187 / +0.098
     - +0.278 / +0.203 / +0.106
   * - clk_cfg pin skew taken, early / late, at fast (make checks)
     - 0.257 / 0.338 ns
     - 0.349 / 0.327 ns
   * - Same at typical and slow
     - 0.447 / 0.490, 0.812 / 0.739 ns
     - 0.635 / 0.460, 1.158 / 0.685 ns
   * - Insertion at slow: clk_core, clk_cfg, clk_scan (make checks)
     - 1.941, 1.726, 2.484 ns
     - 1.970, 1.746, 2.528 ns
   * - Skew at slow with the memories: clk_core, clk_cfg (make checks)
     - 0.525, 0.074 ns
     - 0.546, 0.054 ns
   * - Skew at the crossings, 426 register pairs (make checks)
     - at most 0.189 ns
     - at most 0.286 ns
   * - Port registers off the mean clock arrival (sign-off)
     - 0.126 ns
     - 0.133 ns
   * - Placed cells, standard-cell area
     - 58,067, 914,439 um2
     - 58,569, 917,419 um2
   * - Utilization at the floorplan, final
     - 52.5%, 55.7%
     - 52.7%, 55.8%
   * - Hold-fix cells
     - 1,791, 22,357 um2, 2.44%
     - 1,763, 23,493 um2, 2.56%
   * - Spares
     - 676 in 52 groups, 0.84%
     - 507 in 39 groups, 0.62%
   * - Power on the workload, typical corner
     - 59.5 mW
     - 66.7 mW (clock 13.9 mW)
   * - Static IR drop, worst rail
     - 1.59 mV (0.13%)
     - 2.10 mV (0.17%), VDD near u_coef_a
   * - Wire length
     - 3.44 m
     - 3.67 m
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass

The grade's power is that of the workload run at 6.666 ns, the period that
its func mode is signed off at, as sign-off checks. It rises by 12.1% against
12.5% more clock edges, with 0.3% more cell area and 7% more wire, and the IR
drop rises with it.

Worst paths by class
--------------------

From make path-classes on the grade's layout with the sign-off parasitics.
Setup at slow, hold at fast, in ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, slow
     - Worst setup path
     - Hold, fast
   * - Memory read
     - +0.479
     - u_stat2 A_DOUT[15] to u_stats.bank_q[143] (u_stat2 without lead)
     - +1.485
   * - Memory write
     - +3.751
     - u_snapshot.corrected_men to u_snap_cor A_MEN
     - +0.108
   * - Corrector (multiply-subtract)
     - +0.580
     - u_fir.d_data[18] to a partial product of lane 1's slope multiplier
     - +0.115
   * - Coefficient write-back
     - +0.761
     - u_coef.coef_a_q[32] to u_coef.wb_magnitude[14]
     - +0.165
   * - FIR
     - +0.537
     - a tap multiplier of lane 1
     - +0.115
   * - Estimator
     - +0.627
     - u_estimator.operand_y[4] to the y*d multiplier
     - +0.124
   * - clk_cfg to clk_core
     - +1.964
     - u_axi.cfg_apply_toggle to u_coef.core_taps[30]
     - +0.349
   * - clk_core to clk_cfg
     - +2.982
     - u_bridge.core_ack to u_axi.s_axi_rdata[0]
     - +0.327
   * - Inputs to registers
     - +0.751
     - adc_valid to the commit clock gate's enable
     - +0.612
   * - Registers to outputs
     - +0.563
     - u_axi.s_axi_rdata[9] to s_axi_rdata[9]
     - +0.187
   * - Scan inputs (func mode)
     - +3.326
     -
     - +0.106
   * - Other
     - +0.666
     - u_trim.gain[10] into lane 1's gain multiplier
     - +0.135

Release 1.1's worst path, the write-back from u_coef.coef_b_q[34] to
u_coef.wb_magnitude[12], holds +0.642 ns at 7.5 ns in release 1.2 and the
write-back class +0.761 ns at 6.666 ns in the grade. The memories' clock pins
lead their capture registers by 0.30 to 0.41 ns at slow, save u_stat2's
(run grade-5, runs/grade.rst), and the write paths into the memories pay for
that out of about 3.8 ns of setup.

Hold-fix cells
--------------

By the pins that they feed, counted at fast, with the worst setup at slow
through the cells of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Share of cell area
     - Worst setup through them, slow (ns)
   * - Memory write pins
     - 908
     - 11,754
     - 1.28%
     - +4.097
   * - AXI outputs
     - 262
     - 4,012
     - 0.44%
     - +0.563
   * - cor_* outputs
     - 147
     - 1,871
     - 0.20%
     - +1.040
   * - Crossings between clk_cfg and clk_core
     - 259
     - 3,937
     - 0.43%
     - +1.940
   * - Register to register in one clock
     - 88
     - 851
     - 0.09%
     - +0.807
   * - Scan inputs only
     - 99
     - 1,069
     - 0.12%
     - +4.733
   * - Total
     - 1,763
     - 23,493
     - 2.56%
     -

The AXI output cells leave +0.563 ns of setup on s_axi_rdata[9] at slow, the
grade's tightest port path; elsewhere the hold cells sit on paths with over
0.8 ns to spare. Release 1.2 has 1,791 cells, 1,062 of them on memory write
pins, since its memory clock pins lead their writers by less.

Not run, or left open
---------------------

- The memories are black boxes in LVS and DRC (the kit's own layouts), and
  density rules were not run.
- Power leaves out glitch power, since its activity comes from a simulation
  without cell delays.
- u_stat2's clock pin keeps its leaf in the grade, since the one buffer
  within 0.45 ns had eight loads already; its read is the grade's worst setup
  path.
- The estimate of clock arrivals with the LEF's via resistance was compared
  with routed extraction at slow only, on two sinks.
- The grade's global route left 7 gcell edges over capacity, none by more
  than two tracks, and the detailed route ended with no violation.
