Runs
====

Each row is one flow run that decided something. runs/signoff.csv holds the
figures of the last whole sign-off run and is written by the sign-off command
itself (--record). Figures are at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty,
unless the record says otherwise. Areas are standard cells without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - taps
     - Synthesis at TAPS 5, 7, 9
     - +0.18 (estimate)
     - 0
     -
     -
     -
     - 735,277 at TAPS 5
     - taps.rst
   * - place-1
     - Detailed placement, ideal clocks
     - +0.44
     - 0.00
     - -0.68 (before the tree)
     -
     -
     - 879,480 (54.5%)
     - place-1.rst
   * - route-1a to 1d
     - GDS, four passes with ECOs
     - +0.778 (1d)
     - 0.00
     - +0.100 at fast (1d)
     - none short of tracks
     - 0
     - 920,168 (1d)
     - route-1.rst
   * - route-2
     - GDS and views
     - +0.923
     - 0.00
     - +0.102 at fast
     - none short of tracks
     - 0
     - 919,202 (56%)
     - route-2.rst
   * - route-3a
     - Global route, stopped
     - -3.279
     - -96.7
     - +0.100 at fast
     - 337 hot spots
     -
     - 915,987
     - route-3.rst
   * - route-3b
     - GDS and views
     - +0.689
     - 0.00
     - +0.098 at fast
     - none short of tracks
     - 0
     - 918,090 (56%)
     - route-3.rst
   * - signoff-1
     - Whole sign-off on route-3b
     - +0.768
     - 0.00
     - +0.056 at fast
     - none short of tracks
     - 0
     - 918,204 (55.8%)
     - signoff-1.rst
   * - closure-1
     - GDS and views, post-freeze RTL with spares
     - +0.680
     - 0.00
     - +0.098 at fast
     - none short of tracks
     - 0
     - 912,529 (55.6%)
     - closure-1.rst
   * - release-1.0
     - Clean-checkout make signoff and --release on closure-1's layout
     - +0.782
     - 0.00
     - +0.066 at fast
     - none short of tracks
     - 0
     - 912,583 (55.6%)
     - release-1.0.rst
   * - crossing-1a to 1f
     - GDS, six variants for 0.15 ns of clock-pin skew
     - +0.574 (1e)
     - 0.00
     - +0.097 at fast (1e)
     - none short of tracks
     - 0
     - 914,405 (1e)
     - crossing-1.rst
   * - release-1.1
     - Clean-checkout make signoff and --release on crossing-1e's layout
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.1.rst
   * - release-1.2
     - Metal-only ECO on release 1.1 with three spares; clean-checkout make signoff and --release
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.2.rst
   * - grade-1
     - GDS at 6.666 ns, release-1.1 RTL and flow (scratch copy), sign-off slack and clocks
     - +0.248
     - 0.00
     - +0.050 at fast (shift)
     - 2,299 gcell edges at the first global route
     - not run
     - 928,764 before the ECOs
     - grade.rst
   * - grade-2
     - Global route at 6.666 ns, stopped at -0.648 ns after repair
     - -0.648 (global route)
     - -13.879
     - +0.101 at fast (global route)
     - 5 gcell edges
     - not run
     - 913,833
     - grade.rst
   * - grade-3
     - GDS at 6.666 ns, sign-off slack, clocks and electrical
     - +0.526 (flow)
     - 0.00
     - +0.103 at fast (flow)
     - 20 gcell edges
     - not run
     - 919,861
     - grade.rst
   * - grade-4
     - GDS at 6.666 ns
     - +0.558 (flow)
     - 0.00
     - +0.103 at fast (flow)
     - 20 gcell edges
     - not run
     - 919,454
     - grade.rst
   * - grade-5
     - GDS at 6.666 ns, sign-off slack, clocks, electrical, SDC and exceptions
     - +0.599
     - 0.00
     - +0.082 at fast
     - 20 gcell edges
     - not run
     - 919,765
     - grade.rst
   * - grade-6
     - GDS at 6.666 ns, sign-off slack, clocks and electrical, make checks
     - +0.480
     - 0.00
     - +0.106 at fast
     - 7 gcell edges
     - not run
     - 917,391 (56%)
     - grade.rst
   * - release-1.3 (133.3 MHz)
     - Clean-checkout make signoff and --release: release 1.1 and the release-1.2 ECO rebuilt
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.3.rst
   * - release-1.3 (150 MHz)
     - Clean-checkout make signoff and --release on grade-6's layout, at 6.666 ns
     - +0.480
     - 0.00
     - +0.106 at fast
     - 7 gcell edges at the first global route
     - 0
     - 917,419 (55.8%)
     - release-1.3.rst
   * - power-1
     - GDS at 6.666 ns with the gated RTL and release 1.3's flow; sign-off power 55.2 mW
     - +0.355 (flow)
     - 0.00
     - +0.101 at fast (flow)
     - not read
     - not run
     - 2.39% hold-fix; clk_core skew 0.694 ns
     - power.rst
   * - power-2
     - GDS, no memory lead, coefficient gates in the region; sign-off slack, clocks, electrical (fails), power 55.4 mW
     - +0.520
     - 0.00
     - +0.046
     - not read
     - not run
     - 2.31% hold-fix; skew 0.392 ns
     - power.rst
   * - power-3
     - GDS, read_done without reset, port buffers held; whole sign-off (record fails against release 1.3), 56.1 mW
     - +0.533
     - 0.00
     - +0.082
     - 12 gcell edges, none short of tracks
     - 0
     - 922,705, 2.60% hold-fix
     - power.rst
   * - power-4
     - GDS, memories led against their writers; flow reports only
     - +0.285 (flow)
     - 0.00
     - +0.079 at fast (flow)
     - 12 gcell edges
     - not run
     - 2.61% hold-fix
     - power.rst
   * - power-5
     - GDS, hold repaired to 0.05 ns on global routes; flow reports only
     - +0.318 (flow)
     - 0.00
     - +0.097 at fast (flow)
     - 7 gcell edges
     - not run
     - 2.72% hold-fix
     - power.rst
   * - power-6
     - GDS, clock tree of buffers alone; sign-off slack, clocks, electrical, power 55.4 mW
     - +0.502
     - 0.00
     - +0.056
     - 10 gcell edges, none short of tracks
     - not run
     - 919,467, 2.41% hold-fix
     - power.rst
   * - release-1.4 (133.3 MHz)
     - Clean-checkout make signoff and --release: release 1.1 and the release-1.2 ECO rebuilt with their hashes, release 1.2 signed off again
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.4.rst
   * - release-1.4 (150 MHz)
     - Clean-checkout make signoff and --release on power-6's layout, at 6.666 ns, 55.4 mW; release 1.3 rebuilt with its hashes
     - +0.502
     - 0.00
     - +0.056 at fast
     - 10 gcell edges at the first global route
     - 0
     - 919,467 (55.9%)
     - release-1.4.rst
   * - gatesim-new (133.3 MHz)
     - Sign-off netlist simulation of the new bench on release 1.2's netlists: the scan run failed on the routed netlist (a shift pulse counted as a write response), a fault of the bench
     -
     -
     -
     -
     -
     -
     - release-1.5.rst
   * - release-1.5 (133.3 MHz)
     - Clean-checkout make signoff and --release with the new bench; release 1.1 and the release-1.2 ECO rebuilt with their hashes
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.5.rst
   * - release-1.5 (150 MHz)
     - Clean-checkout make signoff and --release with the new bench; releases 1.3 and 1.4 rebuilt with their hashes; gate proof by k-induction
     - +0.502
     - 0.00
     - +0.056 at fast
     - 10 gcell edges at the first global route
     - 0
     - 919,467 (55.9%)
     - release-1.5.rst
   * - compact-0
     - Release 1.4's flow and outline rebuilt through the clock tree; cut counts, band densities, leaf clustering
     - +0.45 (placement, ideal clocks)
     - 0.00
     - -
     - -
     - -
     - 824,474 after scan at the floorplan (52.6%)
     - compact.rst
   * - compact-1
     - Global route, compact outline with release 1.4's flow; clk_scan insertion 2.989 ns on estimates
     - +0.425 (global routes, flow)
     - 0.00
     - +0.100 at fast (global routes, flow)
     - 88 gcell edges at the first global route
     - 0 (router)
     - (65.4% at the floorplan)
     - compact.rst
   * - compact-2
     - GDS; sign-off failed the power goal (60.514 mW) with sg13g2_buf_8 leaves
     - +0.236
     - 0.00
     - +0.111
     - 160 gcell edges at the first global route
     - 0
     - 938,620, 3.46% hold-fix
     - compact.rst
   * - compact-3a
     - Global route, no split buffer on clk_scan
     - +0.015 (global routes, flow)
     - 0.00
     - +0.099 at fast (global routes, flow)
     - 235 gcell edges at the first global route
     - 0 (router)
     - -
     - compact.rst
   * - compact-4
     - GDS, control band five rows taller, memory write pins to 0.12 ns; own checks pass
     - +0.368 (flow)
     - 0.00
     - +0.102 at fast (flow)
     - 96 gcell edges at the first global route
     - 0 (router)
     - 941,262, 3.11% hold-fix
     - compact.rst
   * - compact-5
     - GDS, the builder's own leaves; clk_scan insertion 2.762 ns over 2.7 ns
     - +0.408 (flow)
     - 0.00
     - +0.111 at fast (flow)
     - 99 gcell edges at the first global route
     - 0 (router)
     - 933,315, 3.12% hold-fix
     - compact.rst
   * - compact-6
     - GDS, sg13g2_buf_4 leaves; clk_scan 2.411 ns, power 56.62 mW (sign-off power only)
     - +0.333 (flow)
     - 0.00
     - +0.107 at fast (flow)
     - 85 gcell edges at the first global route
     - 0 (router)
     - 927,372 (69.8%), 2.58% hold-fix
     - compact.rst
   * - release-1.6 (133.3 MHz)
     - Clean-checkout make signoff and --release; release 1.1 and the release-1.2 ECO rebuilt with their hashes
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.6.rst
   * - release-1.6 (150 MHz)
     - Clean-checkout make signoff and --release; releases 1.3 and 1.4 rebuilt with their hashes; gate proof by k-induction
     - +0.502
     - 0.00
     - +0.056 at fast
     - 10 gcell edges at the first global route
     - 0
     - 919,467 (55.9%)
     - release-1.6.rst
   * - release-1.6 (compact)
     - Clean-checkout make signoff and --release of the compact derivative, compact-6's flow; DEF and netlist hashes recorded
     - +0.442
     - 0.00
     - +0.057 at fast
     - 82 gcell edges over the adjusted capacity at the route stage's global route, none short of tracks
     - 0
     - 927,383 (69.8%), 2.58% hold-fix
     - release-1.6.rst
   * - stat1k-1
     - GDS, statistics memory in the north-east corner, coefficient banks as the spine
     - +0.057 (flow)
     - 0.00
     - -
     - 3,205 tracks on 1,160 gcell edges, 39 short of tracks
     - 0 (router)
     - -
     - stat1k.rst
   * - stat1k-4
     - Global route, memory in the middle of the north edge
     - +0.202 (global routes)
     - -
     - -
     - 121 tracks on 108 gcell edges, none short
     - -
     - -
     - stat1k.rst
   * - stat1k-7
     - GDS and whole sign-off, 40 um passage through the spine; electrical and record failed
     - +0.312
     - 0.00
     - +0.107 at fast
     - 1,542 tracks on 482 gcell edges, none short
     - 0
     - 912,928 (69.8%)
     - stat1k.rst
   * - stat1k-11
     - Global route, coefficient banks in the north corners, memory alone as the spine
     - +0.476 (global routes)
     - -
     - -
     - 1,074 tracks on 707 gcell edges, none short
     - -
     - -
     - stat1k.rst
   * - stat1k-13
     - Global route, control band 190.54 um; chosen
     - +0.435 (global routes)
     - -
     - -
     - 51 tracks on 43 gcell edges, none short
     - -
     - -
     - stat1k.rst
   * - stat1k-14
     - GDS and whole sign-off of stat1k-13 in the checkout; only record failed; own checks pass
     - +0.481
     - 0.00
     - +0.093 at fast
     - 51 tracks on 43 gcell edges, none short
     - 0
     - 891,482 (68.8%), 1.82% hold-fix
     - stat1k.rst
   * - release-1.7 (133.3 MHz)
     - Clean-checkout make signoff and --release; release 1.1 and the release-1.2 ECO rebuilt with their hashes
     - +0.643
     - 0.00
     - +0.093 at fast
     - none short of tracks
     - 0
     - 914,439 (55.7%)
     - release-1.7.rst
   * - release-1.7 (150 MHz)
     - Clean-checkout make signoff and --release; releases 1.3 and 1.4 rebuilt with their hashes; gate proof by k-induction
     - +0.502
     - 0.00
     - +0.056 at fast
     - 10 gcell edges at the first global route
     - 0
     - 919,467 (55.9%)
     - release-1.7.rst
   * - release-1.7 (compact)
     - Clean-checkout make signoff and --release of release 1.6, rebuilt with its hashes
     - +0.442
     - 0.00
     - +0.057 at fast
     - 82 gcell edges over the adjusted capacity at the route stage's global route, none short of tracks
     - 0
     - 927,383 (69.8%), 2.58% hold-fix
     - release-1.7.rst
   * - release-1.7 (statistics memory)
     - Clean-checkout make signoff and --release of the derivative, stat1k-14's flow; DEF and netlist hashes recorded; statistics read proof by k-induction
     - +0.481
     - 0.00
     - +0.093 at fast
     - 51 tracks on 43 gcell edges over the adjusted capacity, none short of tracks
     - 0
     - 891,482 (68.8%), 1.82% hold-fix
     - release-1.7.rst
   * - mend-1
     - GDS of all four products from the mended RTL; whole sign-off of the 150 MHz grade, only record failed; own clock check failed on three clock gates as crossing endpoints
     - +0.390 (150 MHz)
     - 0.00
     - +0.079 at fast (sign-off)
     - -
     - 0
     - 936,530 (56.4%, 150 MHz)
     - mend.rst
   * - mend-2
     - GDS of all four with the bridge's cancel from the cfg reset alone; clk_scan insertion of the 150 MHz grade 2.763 ns, over 2.7 ns
     - +0.308 (compact)
     - 0.00
     - +0.092 at fast (statistics memory)
     - -
     - -
     - -
     - mend.rst
   * - mend-3
     - GDS of the 150 MHz grade with clk_scan fed from its port; every clock check passes
     - +0.445
     - 0.00
     - +0.072 at fast
     - -
     - -
     - 937,872 (56%), 2.55% hold-fix
     - mend.rst

   * - mend-4
     - First release build: the 133.3 MHz sign-off failed electrical on one pin at 300.2 fF; ECO repairs with 5% of each capacitance limit in hand; electrical and slack pass on all four
     - +0.308 (compact)
     - 0.00
     - +0.070 at fast (150 MHz)
     - -
     - -
     - -
     - mend.rst
   * - mend-5
     - Second release build: 133.3 MHz sign-off PASS, own floorplan check failed on release 1.1's pin order; pins from release 1.1's table; pin, floorplan, area and clock checks pass
     - +0.549 (133.3 MHz)
     - 0.00
     - +0.090 at fast
     - -
     - -
     - 932,175 (56.3%), 2.51% hold-fix
     - mend.rst
   * - release-1.8 (133.3 MHz)
     - Clean-checkout make signoff --record of commit 6d68d2e: SIGNOFF PASS, 30 passed; own checks pass
     - +0.526
     - 0.00
     - +0.087 at fast
     - -
     - 0
     - 932,213 (56.3%), 2.51% hold-fix
     - release-1.8.rst
   * - release-1.8 (150 MHz)
     - The same build: SIGNOFF PASS, 30 passed; own checks pass
     - +0.431
     - 0.00
     - +0.065 at fast
     - -
     - 0
     - 937,894 (56.5%), 2.55% hold-fix
     - release-1.8.rst
   * - release-1.8 (compact)
     - The same build, finished at commit 2b60209: SIGNOFF PASS, 30 passed; own checks pass
     - +0.405
     - 0.00
     - +0.035 at fast (shift)
     - -
     - 0
     - 937,751 (70.2%), 2.94% hold-fix
     - release-1.8.rst
   * - release-1.8 (statistics memory)
     - The same build: SIGNOFF PASS, 30 passed; own checks and both proofs pass
     - +0.509
     - 0.00
     - +0.108 at fast
     - -
     - 0
     - 904,901 (69.4%), 1.90% hold-fix
     - release-1.8.rst
