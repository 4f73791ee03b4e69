Layouts of the mended RTL
=========================

The mends of the LMS step, of the resets in front of the memory pins and the
settings, and of a capture request in a core reset reach the RTL of every
product, so each product was laid out again in the working build before the
release build (release 1.8). These runs decided the last RTL and flow
changes. Figures are the flow's own (final_summary.rpt, the flow's
extraction) unless a sign-off run is named.

mend-1: first layouts, and a clock gate as a crossing endpoint
--------------------------------------------------------------

All four products reached GDS from the mended RTL at their first try (the
150 MHz grade from synthesis to GDS, views and pictures in 134 s).

.. list-table::
   :header-rows: 1

   * - Product
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - Hold-fix cells
   * - 133.3 MHz
     - +0.326 / +2.299 / +2.918
     - +0.232 / +0.162 / +0.088
     - 1,551 (2.18%)
   * - 150 MHz
     - +0.390 / +1.692 / +2.193
     - +0.205 / +0.161 / +0.090
     - 1,778 (2.42%)
   * - Compact
     - +0.275 / +1.602 / +2.128
     - +0.155 / +0.141 / +0.111
     - 2,810 (3.51%)
   * - Statistics memory
     - +0.247 / +1.771 / +2.180
     - +0.205 / +0.145 / +0.104
     - 1,324 (1.77%)

A whole sign-off of the 150 MHz grade gave SIGNOFF FAIL with 30 checks
passed and only record failed, as expected of a new layout run without
--record: setup +0.439 ns, hold +0.079 ns, 55.98 mW, IR drop 2.21 mV, DRC 0,
lines 99.7% and branches 98.8%, mutants 90% and 95% (control).

The own clock check then failed at every functional corner:

.. code-block:: text

   FAIL crossing endpoint u_coef.u_coef_b_write_gate.u_gate is not a counted sink
   FAIL crossing endpoint u_stats.u_address_gate.u_gate is not a counted sink
   FAIL crossing endpoint u_coef.u_coef_a_write_gate.u_gate is not a counted sink

The bridge presented its request to the units gated with the clk_cfg request
level, so the write clock gates' enables had a path from a clk_cfg register.
The request falls only once the core has answered or is in reset, so the
gate now takes the cfg reset as the core sees it alone (commit c8745d4), and
the crossings are the 426 register pairs they were.

mend-2: clk_scan insertion of the 150 MHz grade
-----------------------------------------------

Laid out again with that change, the 150 MHz grade failed the clock check in
the shift mode at slow:

.. code-block:: text

   FAIL clk_scan insertion delay 2.763 ns over 2.700 ns

On the release-1.1 outline clk_scan passed the split buffer beside its pin
and the cfg tree's balancing delay after the cfg mux, which the compact
outlines had left out of its path since release 1.6. The grade now does the
same (flow/settings.tcl, scan_clock_direct; commit 8822a91); the clusters are
unchanged. The compact and statistics-memory layouts and the 133.3 MHz layout
passed every clock check in this run, and the reset fan-in check found 0
violations on the 133.3 MHz, 150 MHz and statistics-memory netlists.

mend-3: the 150 MHz grade with clk_scan from its port
-----------------------------------------------------

.. code-block:: text

   clk_scan  6714 sinks  insertion 2.515 ns
   Clock check shift slow on build/grade-150/final/delaware_tsc.def: pass

Setup +0.445 / +1.568 / +2.191 ns and hold +0.261 / +0.163 / +0.072 ns at
slow, typical and fast, 1,968 hold-fix cells (2.55%). The first release
build started from this commit. No whole sign-off was run on the mend-2 and
mend-3 layouts in the working build.

mend-4: a capacitance limit missed by 0.2 fF
--------------------------------------------

The first release build's sign-off of the 133.3 MHz product failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2181/X 300.2 fF (at most 300)

The flow's own extraction had the net under its limit. The ECO's repair of
routed nets now keeps 5% of each capacitance limit in hand
(flow/closure_settings.tcl, eco_cap_margin; commit 575a427), which resized
that one cell in the 133.3 MHz layout (+2 um2) and one cell in the 150 MHz
grade (+6 um2); the derivatives' cell areas came out as before. signoff --only electrical,slack passed on all
four layouts of the working build (19 of 19 and 39 of 39 items each), and
the release build was started again from that commit.

.. list-table::
   :header-rows: 1

   * - Product
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
     - Hold-fix cells
   * - 133.3 MHz
     - +0.731 / +2.570 / +3.008
     - +0.238 / +0.157 / +0.098
     - 1,784 (2.40%)
   * - 150 MHz
     - +0.445 / +1.568 / +2.191
     - +0.261 / +0.161 / +0.070
     - 1,968 (2.55%)
   * - Compact
     - +0.308 / +1.548 / +2.132
     - +0.246 / +0.187 / +0.110
     - 2,290 (2.94%)
   * - Statistics memory
     - +0.441 / +1.780 / +2.205
     - +0.236 / +0.139 / +0.092
     - 1,393 (1.90%)

mend-5: the 133.3 MHz product's pins
------------------------------------

With the capacitance margin the second release build signed off the
133.3 MHz product (SIGNOFF PASS, 30 passed), and its own checks then stopped
at the floorplan check:

.. code-block:: text

   FAIL pins of the west edge leave release 1.1's order at position 0: adc_data[10] where adc_data[1] stands
   FAIL pins of the north edge leave release 1.1's order at position 1: rst_cfg_n where s_axi_wdata[10] stands

At the 133.3 MHz grade the floorplan still let the pin placer order the pins
within each edge's stretch, as it did when it made release 1.1's table, and
the new netlist drew another order. Both products on release 1.1's outline
now place every pin from eco/release-1.1.pins (commit 53969ed). In the
working build the 133.3 MHz floorplan's pin table equals release 1.1's, and
the pin, floorplan, area and clock checks pass on the final layout: setup
+0.549 / +2.422 / +3.008 ns and hold +0.246 / +0.149 / +0.090 ns at slow,
typical and fast, 1,849 hold-fix cells (2.51%), 52.9% utilization at the
floorplan. The third release build started from that commit.
