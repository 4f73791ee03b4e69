Releases
========

Delaware-TSC ships as four products with the same function: the 133.3 MHz
product and the 150 MHz grade, with the same outline and pins, the compact
derivative of the 150 MHz grade, on a smaller outline with the same pins on
the same edges in the same order, and the statistics-memory derivative,
which holds the statistics in one 1024 x 64 memory on a smaller outline
again, with the same pins on the same edges in the same order. Release 1.8
lays all four out again from the mended RTL. Each release below was built
and signed off from a clean checkout of the commit it names.

make and make signoff build release 1.8 alone. The layouts of releases 1.1
to 1.7 are rebuilt to the DEF and netlist hashes of their release builds,
and their GDS files to their mask lists, by make at commit 5bec218, whose
checkout recovers the older sources with the patches in eco/. Those
patches, hash and mask lists, the release-1.2 ECO's scripts
(flow/eco_spares.tcl, scripts/eco_picture.tcl) and the mask comparison
(scripts/masks.mk, scripts/compare_masks.py) stay in the tree for that
purpose and are outside the build and CI.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Product
     - Change
     - Record
     - Rebuilt by
   * - 1.0
     - b0a0315
     - 133.3 MHz
     - First sign-off
     - runs/release-1.0.rst
     - not kept; release 1.1 replaces it
   * - 1.1
     - 8e81b5b
     - 133.3 MHz
     - Allowance of 0.15 ns between the clock pins
     - runs/release-1.1.rst
     - make release-1.1 at commit 5bec218
   * - 1.2
     - dbb46c3
     - 133.3 MHz, shipped
     - Writes to ID and BLOCKS return SLVERR, as a metal-only ECO
     - runs/release-1.2.rst
     - make release-1.2 at commit 5bec218
   * - 1.3
     - e16825c
     - 150 MHz
     - The 150 MHz grade's first layout
     - runs/release-1.3.rst
     - make release-1.3 at commit 5bec218
   * - 1.4
     - f51e4b1
     - 150 MHz, shipped
     - Re-laid out for power with 17 more clock gates
     - runs/release-1.4.rst
     - make grade-150 at commit 5bec218
   * - 1.5
     - efe1963
     - both
     - Bench cases, specification of the port's corner cases, proof of the release-1.4 clock gates
     - runs/release-1.5.rst
     - make signoff at commit 5bec218
   * - 1.6
     - 87d0e15
     - 150 MHz compact, shipped
     - The 150 MHz grade laid out again on a 2.487 mm2 outline at 65.4% starting utilization
     - runs/release-1.6.rst
     - make compact at commit 5bec218
   * - 1.7
     - 5331ddc
     - 150 MHz statistics memory, shipped
     - One 1024 x 64 statistics memory in place of four 256 x 64 banks, five macros on a 2.305 mm2 outline at 65.4% starting utilization
     - runs/release-1.7.rst
     - make stat1k at commit 5bec218
   * - 1.8
     - b527a36
     - all four, shipped
     - LMS steps that sum to zero, synchronous resets in front of the memory pins, settings and bridge, SNAP refused in a core reset; every product laid out again
     - runs/release-1.8.rst
     - make, make signoff

Release 1.0
-----------

Release 1.0 was the first sign-off of the block at 133.3 MHz. It was closed
with the two clock pins aligned and takes only 0.068 ns of early clk_cfg at
the fast corner, which release 1.1 replaces.

Release 1.1
-----------

Release 1.1 gives the chip an allowance for skew between the clk_cfg and
clk_core pins. Every path between the two clocks meets setup and hold with
clk_cfg 0.15 ns early or late at every corner, and the layout takes 0.257 ns
early and 0.338 ns late at fast, the binding corner (integration notes,
section Clocks). RTL, port budgets, clocks and outline are those of release
1.0. The flow repairs the crossing paths for that skew once the clock tree
stands, takes routed resistance from the technology LEF as sign-off does, and
repairs routed nets for capacitance and slew before each hold repair on
routed parasitics (run crossing-1). The crossing check
(scripts/check_crossings.tcl) times the routed layout with the sign-off run's
parasitics and the clk_cfg pin moved.

Its sources are recovered from release 1.2's by taking eco/release-1.2.patch
back out of a copy, and its layout is held to eco/release-1.1.sha256.

Release 1.2
-----------

A write to the read-only registers ID or BLOCKS returns SLVERR and changes
nothing (interface, section Register responses). The change is metal-only.
The base layers of release 1.1 are kept as fabricated, and three spare cells
of group spare_control_0_3 (a MUX2, an AOI21 and an inverter) add the term to
the write response flop (plan, section Metal-only ECO). No cell was added,
removed, moved or resized, and ten nets changed their wiring, all on Metal1 to
Metal3. The masks that change, from the two GDS files compared layer by layer
(make masks):

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Shapes that differ
   * - Metal2
     - 10/0
     - 46
   * - Via1
     - 19/0
     - 7
   * - Via2
     - 29/0
     - 62
   * - Metal3
     - 30/0
     - 30

Every front-end layer, Metal1 (three new via enclosures lie inside existing
shapes), Via3 to Metal5 and the grid layers are unchanged. The release-1.2
sign-off configuration (signoff/delaware_tsc.toml) names the changed RTL, the
release-1.1 layout as its frozen start, and the metal layers it may change.

rtl/ now holds release 1.4, so release 1.2's RTL is recovered from it by
eco/release-1.4-rtl.patch into build/release-1.2/src/, which design.json
names. The layout is held to eco/release-1.2.sha256 and both rebuilt GDS
files to the mask lists eco/release-1.1.masks and eco/release-1.2.masks.

Release 1.3
-----------

Release 1.3 added the 150 MHz grade (plan, section 150 MHz grade) and left
release 1.2 as it was. The grade is timed by the same constraints with
CORE_PERIOD_NS at 6.666 ns and signed off by its own configuration
(signoff/delaware_tsc_150.toml) with the same locked limits and two goals of
its own (600 MS/s, 6.666 ns). Its layout keeps release 1.1's outline, die and
pin positions. Inside, the control band is 37.8 um taller, the write-back
registers stand with the coefficient banks' pin registers in a region under
those banks, the flow's estimates take the technology LEF's via resistance,
and each memory's clock pin leads its read capture registers. The runs that
led there are in runs/grade.rst. It drew 66.7 mW on the workload.

Its build files are recovered by eco/release-1.4.patch (written by make
release-1.4-patch), and make release-1.3 rebuilds its layout with the hashes
of eco/release-1.3.sha256 and its GDS on the masks of eco/release-1.3.masks.

Release 1.4
-----------

Release 1.4 is the 150 MHz grade re-laid out for power (plan, section Power
recovery): 55.4 mW on the workload at 6.666 ns against release 1.3's 66.7 mW,
under the goal of 60.0 mW. Function, bench, latency, outline and pins are
those of release 1.3.

Seventeen new clock gates (tsc_clock_gate, scan_en as test enable) stop the
clock of 1,423 registers that release 1.3 clocked every cycle while they held.
Eight of them clock the memories' read registers only in the cycle after a
read of their bank, and make check-read-gates shows on the bench's stimulus
that each such register equals a register loading every cycle after its
bank's first read. The rest keep each register's own load condition, with the
core reset. In the layout the memories stay on their clock leaves, the
coefficient banks' gates stand with their registers in the write-back region,
the port buffers are held through the placement's setup repair, and the clock
trees are built of buffers alone. Registers drew 33.1 mW (release 1.3: 41.3),
the clock network 10.9 mW (13.9) and the rest 11.4 mW (11.5). The runs that
led there are in runs/power.rst.

Release 1.5
-----------

Release 1.5 changes no layout. It adds to the interface specification the
port's transfer order under response back-pressure, the accesses around each
reset, the saturation flag across a cfg-only reset and the port after scan,
adds the matching cases to the bench, and proves the four units that release
1.4 changed against release 1.2's RTL (make prove-gates). No new case found
a fault of the design, so releases 1.2 and 1.4 stay the shipped layouts and
rebuild to their hashes; the scan run's shift now takes the hold branches of
the gated registers, and branch coverage at 150 MHz is 99.2% again. Its
record is runs/release-1.5.rst.

Release 1.6
-----------

Release 1.6 is the 150 MHz grade (rtl/, release 1.4's RTL, with release
1.5's bench) laid out again on a 2:1 outline of 2,230.08 x 1,115.10 um
(2,486,762 um2, 19.1% less than release 1.4's 3,074,406 um2) at 65.4%
starting utilization (plan, section Compact derivative). It keeps the
macro arrangement, the pins' edges, layers and order of release 1.1 at
positions that the floorplan derives (eco/release-1.6.pins), the spares'
grid, the power grid's straps and every target of the grade; its own
sign-off limits (signoff/delaware_tsc_compact.limits.toml) hold the die to
2.51 mm2. The control band is five rows taller than release 1.4's (192.76
um) to carry the statistics banks' nets, and the datapath band takes the
saving.

The layout also fixes at their cause the three clock figures that release
1.4 left thin: clk_scan no longer passes the cfg tree's delay or a split
buffer (insertion 2.411 ns against 2.660 ns), the memories' write pins are
repaired to 0.12 ns on routed parasitics (+0.141 ns at fast against
+0.056 ns), and sg13g2_buf_4 drives the sink clusters (929 leaves against
1,117, clock network 10.97 mW). It draws 56.6 mW on the workload against
release 1.4's 55.4 mW. The runs that led there are in runs/compact.rst.

make compact builds it from rtl/ in build/compact with the grade's settings
and FLOW_OUTLINE=compact, writes its views into build/compact/views, and
holds its DEF and netlist to eco/release-1.6.sha256. Releases 1.2 and 1.4
rebuild to their own hashes with the same flow files.

Release 1.7
-----------

Release 1.7 is the statistics-memory derivative of release 1.6: the four
256 x 64 statistics banks are replaced by one RM_IHPSG13_1P_1024x64_c2_bm_bist
with the word address {channel, block}, so the block carries five memories
(614,338 um2) in place of eight (723,114 um2), on a 2:1 outline of 2,147.04 x
1,073.52 um (2,304,890 um2, 7.3% less than release 1.6's) at 65.4% starting
utilization (plan, section Statistics memory derivative). Its RTL is the
files of design_stat1k.json: rtl/tsc_stats_1k.v, which defines the
statistics unit with release 1.6's ports for one memory, and the wrapper
rtl/tsc_sram_1024x64.v, in place of rtl/tsc_stats.v; every other file and
the bench are those of releases 1.4 to 1.6, and the bench runs unchanged on
it. Its own sign-off limits (signoff/delaware_tsc_stat1k.limits.toml) hold
the die to 2.36 mm2.

The memory's clock-to-output (7.35 ns at slow) exceeds the 6.666 ns period,
so a statistics read takes two cycles: the memory takes no access in the
cycle after a read, its one read register loads exactly at the second edge,
and constraints/func.sdc gives that path alone a setup multiplier of 2 and
a hold multiplier of 1. make prove-stat-read proves the read sequence by
k-induction, and from the plan and the interface the block end's four
writes, one a cycle, the block count and the answer of every statistics
request. The port behaves as in release 1.6 except where a statistics read
meets the four writes of a block end: it then returns the word as the
interface's section Statistics memory of release 1.7 states, and waits at
most four clk_core cycles.

The floorplan is the third of three arrangements laid out (runs
stat1k-1 to stat1k-14, runs/stat1k.rst): the coefficient banks in the north
corners facing south, the 1024 x 64 memory alone as a centred spine facing
north, a datapath band of 188.98 um and a control band of 190.54 um. The
pins keep release 1.1's edges, layers and order at positions the floorplan
derives (eco/release-1.7.pins). The derivative draws 55.06 mW on the
workload by sign-off's figure, and 55.26 mW with the memories' accesses
counted from their enables (make memory-power).

make stat1k builds it in build/stat1k with the 150 MHz grade's settings and
FLOW_OUTLINE=stat1k, writes its views into build/stat1k/views, and holds its
DEF and netlist to eco/release-1.7.sha256. Releases 1.2, 1.4 and 1.6 rebuild
to their own hashes with the same flow files.

Release 1.8
-----------

Release 1.8 mends three faults of the RTL that every product shares and lays
all four products out again from it (the record is runs/release-1.8.rst):

- The four LMS steps of a block were each rounded towards minus infinity, so
  they summed to 0 to -3 and moved the common delay of the four channels
  until every tau saturated, in about half a second of running. Each step is
  now G_c / 2^lms_shift rounded down or up by largest remainder, so the four
  sum to exactly zero, and the steps are 17 bits wide (plan, section
  Estimator).
- A core reset that met a window write could write the word twice and answer
  SLVERR, also to the active bank, and registers cleared by the asynchronous
  resets between clock edges fed the memory pin registers, the applied
  settings and the bridge request. Every register in front of those now
  takes its domain's reset synchronously or has none, and the core answers a
  window write at the edge that writes it (plan, section Resets; interface,
  sections Memory window responses and Resets). make check-reset-fanin holds
  each product's synthesized netlist to the rule.
- A capture request written while STATUS.core_reset read 1 was answered OKAY
  and dropped. It is now answered SLVERR (interface, section Register
  responses).

The bench gained the cases that show each fault (test=tone316 and
test=core_reset). The 133.3 MHz product is no longer a metal-only change of
release 1.1: its RTL is rtl/ without the 150 MHz grade's clock gates
(eco/release-1.4-rtl.patch), laid out on release 1.1's outline with its pin
positions. The 150 MHz grade keeps its outline and pins and now feeds
clk_scan from its port, as the derivatives do (runs/mend.rst). The
derivatives keep their outlines and pin tables.

The release build was a clean checkout of commit 6d68d2e running make
signoff; it was interrupted in the compact derivative's sign-off, and the
same clone finished it at commit 2b60209, which changes only documents
and pictures. Commit b527a36 adds a bench case (the meet run's statistics
reads from 16 offsets), the layouts' hashes (eco/release-1.8-<product>.sha256,
checked by make check-release-1.8 at the end of each product's make
signoff) and the recorded figures; its layouts are byte for byte those of
the release build, and the four ``signoff run --release`` runs were made
at it.
