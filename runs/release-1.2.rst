Release 1.2
===========

Release 1.2 answers a write to the read-only registers ID and BLOCKS with
SLVERR (doc/interface.rst, section Register responses). The base layers of
release 1.1 are kept as fabricated: three spare cells of group
spare_control_0_3 carry the new term of the write response flop, and only
metal and via layers change (doc/plan.rst, section Metal-only ECO). rtl/ and
tb/ stay those of release 1.1; the change to the RTL and testbench is
eco/release-1.2.patch, applied by make to a copy in build/eco/src, which is
what the release is synthesized, simulated and signed off from.

Run release-1.2 is the release build of commit dbb46c3, from a clean clone
with build/ linked to an empty folder under /var/cache. One command rebuilt
everything and signed it off::

    make signoff SIGNOFF_FLAGS=--record

It built the release-1.1 layout (build/base) and held its DEF and netlist to
the release's hashes (make check-base), synthesized the changed RTL, ran the
ECO stage on the routed release-1.1 database, wrote the final layout, views
and pictures, ran the sign-off command once over everything, then the
project's own checks, their bad inputs, the release-1.2 bench on the
release-1.1 RTL (make check-bad-bench) and the mask list with its bad inputs.
It took 51 minutes on 8 threads, 40 of them in DRC (2,383 s with the kit's
extra rules).

The verdict of the whole run::

    SIGNOFF PASS delaware_tsc: 31 passed; not applicable: rebuilt, levels, record

It wrote its figures to runs/signoff.csv (14 figures, not compared, since a
recording run sets them). The frozen check and the faults check ran for the
first time in a release run, and both passed.

Then, on the same build::

    signoff run signoff/delaware_tsc.toml --release -D build=build --out build/signoff/release -j 8

applied the release bars with nothing open in signoff/pending, and compared
the figures against the runs/signoff.csv just written. It took 15 minutes,
DRC without the kit's extra rules (793 s). Its verdict::

    SIGNOFF PASS delaware_tsc: 32 passed; not applicable: rebuilt, levels

Afterwards, on the same build, make integration-ports wrote
doc/integration_ports.rst from the release-1.2 views, and make
doc/layout.png drew the placement picture, which is that of release 1.1
byte for byte. The routed picture is runs/release-1.2.png, and
runs/release-1.2-eco.png shows the area of the change (make eco-picture,
added after the release commit, on the same build): the nets the ECO routed
in green, the three spares of group spare_control_0_3 in the middle, the read
decode on the left and the write response flop at the top right.

Release 1.1 rebuilt
-------------------

The release-1.1 layout in build/base has the DEF and netlist of release 1.1
byte for byte (sha256 793fd000 and d37994a6, eco/release-1.1.sha256, checked
by make check-base in the run). Its GDS has the length of the release-1.1
GDS and differs from it only in the dates of the library header and of the
350 structure headers. Compared layer by layer with scripts/compare_masks.py
after the run, by hand against the release-1.1 build folder, no layer
differs (Masks changed: none).

Frozen
------

signoff/delaware_tsc.toml has a [frozen] table whose start is the
release-1.1 DEF, which keeps base_layers (the same cells in the same places,
fill and taps included), clock_tree, pins, outline and ports, and holds the
wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2. The frozen check
passed with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 10

The ten nets are the three new ones, the old next state of the flop, four
tapped nets and two tie nets of the group (scripts/wiring_changes.py on the
two DEF files; the table is in doc/plan.rst). No other net moved.

Mask list
---------

make masks compared the release-1.1 and release-1.2 GDS layer by layer
(build/masks/masks.rst). Rows of the mask layers that differ::

    =========================  =========  =======  =============  ============  ================
    Layer                      Class      Differs  Shapes before  Shapes after  Differing shapes
    =========================  =========  =======  =============  ============  ================
    Metal2.drawing 10/0        routing    yes      2218147        2218228       46
    Via1.drawing 19/0          routing    yes      1623868        1623871       7
    Via2.drawing 29/0          routing    yes      853475         853517        62
    Metal3.drawing 30/0        routing    yes      976704         976800        30
    =========================  =========  =======  =============  ============  ================

    Masks changed: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0
    PASS only routing masks (Metal1 to Metal5, Via1 to Via4) changed

Every other layer is unchanged: Activ, GatPoly, Cont, NWell, pSD and every
other front-end layer, Metal1 (its three new via enclosures lie inside
existing shapes, so the merged mask is the same), Via3, Metal4, Via4,
Metal5, and the grid layers TopVia1, TopMetal1, TopVia2 and TopMetal2. make
check-bad-masks showed the comparison failing on release 1.1 with one
inverter moved by a site (Activ, GatPoly, Cont and pSD changed) and on a
truncated GDS.

Function
--------

The release-1.2 bench expects SLVERR for every write to ID and BLOCKS (all
four byte addresses), with the register read before and after, back to back
with register, window and unmapped accesses, in the middle of traffic after
a core reset, and as the first access after a cfg reset; every other write of
the register block must answer exactly as the specification's table gives.
On the release-1.1 RTL (make check-bad-bench) its axi run failed as it must,
with 34 errors, the first::

    ERROR cycle 234: write 0000 expected SLVERR, got 00
    ERROR cycle 256: write 001c expected SLVERR, got 00

The core_reset and cfg_reset runs failed there too (7 and 4 errors, seen in
the scratch runs before the patch was committed). On the release-1.2 RTL
every run of the bench passed, in the sign-off's bench check (17 items) and
in make sim-eco on the working build before the release.

The sign-off's own mutants, drawn over all modules, miss the two changed
lines, so five mutants of them are planted as [[fault]] entries in the
release-1.2 copy (tests/faults): an index term dropped either way, BLOCKS
taken as STATUS, the register-access decode dropped, and OKAY kept for the
refused write. The faults check caught all five (bench failing in axi,
core_reset and cfg_reset). Before the faults were written, 21 mutants of the
same lines were run in scratch copies in the simulator (not committed): 20
failed the bench, and the survivor, reg_write replaced by reg_access, cannot
fail it, since the term is read only in the write state, where the two are
equal (a Yosys equivalence run on the scratch copies agreed).

Timing of the patch
-------------------

The ECO stage timed the patch at every corner with its own extraction,
against release 1.1's parasitics before the edit
(build/reports/eco_spares_timing.rpt):

.. list-table::
   :header-rows: 1

   * - Into u_axi.s_axi_bresp[1]/D
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow
     - +2.846
     - +1.947
     - +0.823
     - +1.570
   * - typ
     - +4.413
     - +3.908
     - +0.489
     - +0.901
   * - fast
     - +5.302
     - +5.012
     - +0.295
     - +0.537

The worst setup path through the patch cells at slow runs from
u_axi.access_addr[2] through the read decode, the MUX2, the AOI21 and the
inverter, +10.506 ns of the 15 ns clk_cfg period; the worst hold path through
them at fast, from u_axi.access_addr[3], keeps +0.688 ns. The paths of the
tapped nets lost at most 1.14 ns of setup and gained hold. Sign-off's slack
figures below are those of release 1.1 to the picosecond, since no path near
the limits passes the patch.

Targets
-------

Figures from the whole run (build/signoff/delaware_tsc/report.json) and from
make checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - release-1.1
     - release-1.2
   * - Throughput on the workload run
     - at least 533 MS/s
     - 533 MS/s
     - 533 MS/s
   * - Latency, each lane
     - at most 14 cycles, equal in every lane
     - 13 in lanes 0 to 3
     - 13 in lanes 0 to 3
   * - Setup slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.643 / +2.395 / +3.069
     - +0.643 / +2.395 / +3.069
   * - Hold slack, func, slow / typ / fast (ns)
     - at least 0
     - +0.235 / +0.145 / +0.093
     - +0.235 / +0.145 / +0.093
   * - Hold slack, shift, slow / typ / fast (ns)
     - at least 0
     - +0.351 / +0.187 / +0.098
     - +0.351 / +0.187 / +0.098
   * - clk_cfg pin skew taken against clk_core, early / late, fast / typ / slow (make checks, ns)
     - 0.15 each way at every corner
     - 0.257 / 0.338, 0.447 / 0.491, 0.812 / 0.739
     - 0.257 / 0.338, 0.447 / 0.490, 0.812 / 0.739
   * - Clock insertion, slow (make checks, ns)
     - at most 2.7
     - clk_core 1.941, clk_cfg 1.726, clk_scan 2.484
     - clk_core 1.941, clk_cfg 1.726, clk_scan 2.484
   * - Skew in each domain, macro clock pins included, slow (make checks, ns)
     - at most 0.6
     - clk_core 0.525, clk_cfg 0.074, clk_scan 0.525
     - clk_core 0.525, clk_cfg 0.074, clk_scan 0.525
   * - Skew at the clk_core and clk_cfg crossings (make checks, ns)
     - at most 0.6
     - at most 0.189 (426 register pairs, fast)
     - at most 0.189 (426 register pairs, fast)
   * - Hold-fix cells (make checks)
     - under 8% of cell area
     - 2.44% (1,791 cells, 22,357 um2)
     - 2.44% (1,791 cells, 22,357 um2)
   * - Static IR drop, worst rail
     - at most 3%, block share 1.5%
     - 1.59 mV, 0.13%
     - 1.59 mV, 0.13%
   * - Power on the workload run
     -
     - 59.5 mW
     - 59.5 mW (clock 12.7, sequential 36.7, combinational 10.2)
   * - Die area (goal)
     - 3,040,000 to 3,100,000 um2
     - 3,074,406 um2
     - 3,074,406 um2 (2,479.68 x 1,239.84 um)
   * - Utilization, floorplan / final (make checks)
     - 53% at the start
     - 52.5% / 55.7%
     - 52.5% / 55.7%
   * - Cells: synthesized, placed; cell area
     -
     - 48,651, 58,067; 914,439 um2
     - 49,126 (release-1.2 RTL), 58,067; 914,439 um2
   * - Spare cells (make checks)
     - 0.5 to 1% of cell area
     - 676 in 52 groups, 0.84%
     - 676 in 52 groups, 0.84%, three of them connected
   * - Cells added, removed, resized, moved; nets rerouted (frozen, against release 1.1)
     - base layers, tree, pins, outline, ports and grid unchanged
     -
     - 0, 0, 0, 0; 10
   * - Masks changed (make masks)
     - metal and via layers only
     -
     - Metal2, Via1, Via2, Metal3
   * - Router violations, DRC markers, LVS
     - none, no waiver
     - 0, 0, pass
     - 0, 0, pass
   * - Coverage, lines and branches
     - 90%
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - Mutants caught, all and control logic
     - 85%, 70%
     - 96.7% (29 of 30), 100% (20 of 20)
     - 96.7% (29 of 30), 100% (20 of 20)
   * - Mutants of the change (faults)
     - every one caught
     -
     - 5 of 5

Own checks
----------

make checks ran on the release-1.2 layout and passed: scan shift through all
eight chains, the four-state run from reset, clock insertion and skew in
both modes at every corner, the crossing allowance at every corner, the
hold-fix share, utilization and outline, and the floorplan check, which now
takes the three connected spares from the ECO stage and holds them to their
own rule. make check-bad-inputs showed each of them failing on its bad
input, the floorplan check among them on the final layout read without the
list of connected spares.

Not run, or not checked
-----------------------

- The bench makes no new request while a write response waits for BREADY,
  so "back to back" stops at one idle clk_cfg cycle between transfers, save
  a write and a read presented in the same cycle.
- BLOCKS is not read during a core reset, where the interface gives it no
  value; ID is. The scan run makes no write to either register.
- The GDS of the rebuilt release 1.1 was compared with the release's own by
  hand, not by a make target.
- Density rules were not run, and the SRAM macros are black boxes in DRC and
  LVS (the kit's own layouts).
- The rtl check leaves 976 of 22,246 compare points, in the serial multiplier of
  the coefficient write-back (u_coef.wb_partial), to 20,000 random cycles.
- One drawn mutant survives: bit 1 of the lane-2 h2 pre-add stuck at 0
  (rtl/tsc_fir.v, line 127), which no input reaches at TAPS = 5.
- Power is taken from a simulation without cell delays, so glitch power is
  left out.
