Delaware-TSC integration notes
==============================

Delaware-TSC is hardened once and placed four times on the digitizer die, in a
row between the capture logic (west) and the acquisition memory (east), one
copy per scope input. These notes give what the chip level needs to place,
feed, clock and time a copy. Ports and registers are described in the
Delaware-TSC interface note, section Ports.

The block comes as four products with the same function and ports: the
133.3 MHz product (clk_core 7.5 ns) and the 150 MHz grade (clk_core
6.666 ns), with the same outline and pin positions, and the compact
derivative of the 150 MHz grade (clk_core 6.666 ns), on a smaller outline
with the same pins on the same edges in the same order at positions of its
own. A fourth, the statistics-memory derivative (clk_core 6.666 ns), holds
the statistics in one 1024 x 64 memory instead of four 256 x 64 banks, five
memories in all, on a smaller outline again. All need clk_cfg at half the
clk_core rate. A chip takes the 133.3 MHz product or the 150 MHz grade into
the same floorplan; the derivatives each need their own footprint. Their
timing views and the figures below differ.

Release 1.8 lays all four out again with the same outlines, pin tables,
supply grids and clock budgets. The figures below were measured on release
1.8's layouts in run release-1.8, the release build (runs/release-1.8.rst),
unless a sentence names an earlier run.

Views
-----

``make views`` writes the hand-off views of the 133.3 MHz product into
``build/views/``, ``make grade-150`` those of the 150 MHz grade into
``build/grade-150/views/``, ``make compact`` those of the compact
derivative into ``build/compact/views/``, and ``make stat1k`` those of the
statistics-memory derivative into ``build/stat1k/views/``, from each final layout. None of them is
committed, and each is rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - delaware_tsc.gds
     - Final layout with the kit's layouts of the SRAM macros merged in
       (seven 256x64 and one 256x48; in the statistics-memory derivative
       one 1024x64, three 256x64 and one 256x48)
   * - Abstract
     - delaware_tsc.lef
     - CLASS BLOCK, 2,479.68 x 1,239.84 um (133.3 MHz product and 150 MHz
       grade), 2,230.08 x 1,115.10 um (compact) or 2,147.04 x 1,073.52 um
       (statistics memory), 253 signal pins and the VDD and VSS pins, obstructions
       as below
   * - Netlist
     - delaware_tsc.v
     - Routed netlist without fill cells
   * - Timing models
     - delaware_tsc_slow.lib, delaware_tsc_typ.lib, delaware_tsc_fast.lib
     - Functional mode, one corner each
   * - Parasitics
     - delaware_tsc_slow.spef, delaware_tsc_typ.spef, delaware_tsc_fast.spef
     - One extraction, scaled by corner through ``*C_UNIT`` (1.12, 1.0 and
       0.88 pF)
   * - Constraints
     - delaware_tsc_func.sdc, delaware_tsc_shift.sdc
     - The block's own constraints of the two modes; the func file first
       sets CORE_PERIOD_NS to its grade's clk_core period, from which it
       derives both clock periods

The abstract obstructs Metal1 to Metal5 over the whole block. On TopMetal1 it
obstructs only the supply straps that run north to south (65 in the 133.3 MHz
product and the 150 MHz grade, 58 in the compact derivative, 56 in the
statistics-memory derivative), and on TopMetal2
only the VDD and VSS pins lie, so the chip can route across the block on both
top layers between the straps. Signal pins sit on Metal3 on the west and east
edges and on Metal2 on the north and south edges.

Each timing model is written in a session with only its own corner loaded,
from the func constraints without the port driving cell. With several corners
loaded the fast model would take the slow clock-to-output and hide hold misses
at the chip level. The fast corner uses the kit's cells at -40 C and the SRAM
views at -55 C, the nearest the kit provides. The models carry no arcs for
clk_scan and the scan ports, so shift is timed on the netlist and SPEF with
delaware_tsc_shift.sdc. Both constraint files source the sign-off command's
SDC helper for the mean clock arrival at the port registers.

Placement and pins
------------------

- The block is a 2:1 rectangle, long west to east. Samples enter on the west
  edge and leave on the east edge.
- adc_*, clk_core and rst_core_n sit on the west edge and cor_* on the east
  edge, level with the datapath band and the ends of the macro spine. The AXI
  port, temp_bin, clk_cfg and rst_cfg_n sit on the north edge between the two
  north corner macros, and the scan ports and clk_scan in the south gap.
- Every signal pin of the 133.3 MHz product and the 150 MHz grade has the
  layer, centre and size that it has in release 1.1 (eco/release-1.1.pins,
  held by make checks).
- The compact derivative (release 1.6 onwards) keeps every pin's edge, layer and size and release 1.1's order
  along each edge. Each centre is mapped linearly from release 1.1's stretch
  of its edge to the same stretch of the compact floorplan and put on a
  track (Delaware-TSC plan, section Compact derivative): the west pins lie
  between y 174.72 and 469.98 um, the east pins between y 228.90 and
  297.36 um, the north pins between x 811.68 and 1,418.40 um and the south
  pins between x 623.52 and 1,418.40 um. clk_core stands at y 469.98 um on
  the west edge, clk_cfg at x 811.68 um on the north edge and clk_scan at
  x 636.48 um on the south edge. eco/release-1.6.pins lists every pin, and
  make checks holds the layout to it.
- The statistics-memory derivative (release 1.7 onwards) maps the pins in
  the same way onto its own floorplan: the
  west pins lie between y 168.00 and 336.42 um, the east pins between
  y 199.50 and 247.38 um, the north pins between x 811.68 and 1,335.36 um
  (between the coefficient banks in the north corners) and the south pins
  between x 623.52 and 1,335.36 um. clk_core stands at y 336.42 um on the
  west edge, clk_cfg at x 811.68 um on the north edge and clk_scan at
  x 634.08 um on the south edge. eco/release-1.7.pins lists every pin.

Supplies
--------

- The supply pins are the TopMetal2 straps of each rail, VDD and VSS, 2.2
  um wide at a pitch of 75.6 um: 16 of each in the 133.3 MHz product and the 150 MHz
  grade, 14 of VDD and 15 of VSS in the compact derivative, and 14 of each in
  the statistics-memory derivative (the abstracts of run release-1.8).
  The chip grid must land on every one of
  them. TopMetal1 straps of the same width and pitch run north to south below
  them, Metal1 rails feed the rows, and Metal5 straps cross each macro's
  Metal4 supply pins.
- The specification allows 3% static IR drop on each rail, shared between the
  chip grid and the block. The Delaware-TSC plan (section Budgets) gives the
  block 1.5%, so the chip grid must hold its own drop to the straps within the
  other 1.5% (18 mV at 1.2 V). Run release-1.8 measured the worst
  rail, VDD in each product, fed at all its straps: 1.70 mV (0.14%) at
  59.6 mW on the workload in the 133.3 MHz product, 1.92 mV (0.16%) at
  55.9 mW in the 150 MHz grade, 2.32 mV (0.19%) at 56.5 mW in the compact
  derivative and 2.17 mV (0.18%) at 54.6 mW in the statistics-memory
  derivative.

Clocks
------

- clk_cfg must be clk_core divided by two from the same generator, with rising
  edges aligned at the block's pins: 7.5 and 15.0 ns in the 133.3 MHz
  product, 6.666 and 13.332 ns in the 150 MHz grade and both derivatives. Every path between the two domains is
  timed for one clk_core period, with no synchronizer, so the timing models
  carry none of them and the chip's timing never sees them.
- Skew between the two pins comes out of those paths: a late clk_cfg costs
  clk_cfg to clk_core setup and clk_core to clk_cfg hold, an early one the
  other two. The block was closed for the clk_cfg pin 0.15 ns early and 0.15 ns
  late against clk_core, with the specification's 0.05 ns hold uncertainty and
  5% derates still applied.
- The crossing check of make checks times the routed block with sign-off's
  parasitics and the clk_cfg pin moved. In run release-1.8
  every crossing path of each product met setup and hold at -0.15 and
  +0.15 ns at all three corners, and the largest skew each takes is:

  .. list-table::
     :header-rows: 1

     * - Corner
       - 133.3 MHz, clk_cfg early / late by up to
       - 150 MHz grade, clk_cfg early / late by up to
       - Compact, clk_cfg early / late by up to
       - Statistics memory, clk_cfg early / late by up to
     * - Slow (1.08 V, 125 C)
       - 0.913 / 0.729 ns
       - 1.099 / 0.638 ns
       - 1.185 / 0.757 ns
       - 1.072 / 0.608 ns
     * - Typical (1.20 V, 25 C)
       - 0.507 / 0.460 ns
       - 0.604 / 0.418 ns
       - 0.645 / 0.506 ns
       - 0.596 / 0.421 ns
     * - Fast (1.32 V, -40 C, memories at -55 C)
       - 0.296 / 0.305 ns
       - 0.357 / 0.271 ns
       - 0.376 / 0.339 ns
       - 0.348 / 0.287 ns

  The chip must keep the clk_cfg pin within 0.296 ns early and 0.305 ns late
  of the clk_core pin for the 133.3 MHz product, within 0.357 ns early and
  0.271 ns late for the 150 MHz grade, within 0.376 ns early and 0.339 ns
  late for the compact derivative, and within 0.348 ns early and 0.287 ns
  late for the statistics-memory derivative, at every corner of its own
  trees. The crossing slacks in the last table below come from the flow's
  own extraction. On the layouts of releases 1.2 to 1.7 they read the worst
  crossing holds within 0.018 ns of sign-off's at fast and up to 0.052 ns
  higher at slow; that comparison was not made again on release 1.8, so the
  figures above are the ones to hold to.
- The insertion delay from each clock pin to its sinks is in the tables below.
  The chip balances its trees to the pins with these figures.
- clk_scan feeds both trees through the scan clock muxes when scan_mode is 1.

Resets and test
---------------

- rst_core_n and rst_cfg_n are asynchronous and active low, and their release
  is synchronized inside the block. Each must stay low for at least four
  cycles of its domain's clock with the clock running: 30 ns for rst_core_n
  and 60 ns for rst_cfg_n in the 133.3 MHz product, 26.7 and 53.3 ns in the
  150 MHz grade and both derivatives. What each reset does alone is given in the
  interface note, section Resets.
- The timing models carry each reset as a setup check against its own clock,
  from the bound of one clk_core period on assertion inside the block, and
  without a hold check.
- scan_mode and scan_en must be held at 0 for the whole of functional mode.
  The func constraints and the timing models assume both at 0, and scan_mode
  must never change while clk_core or clk_cfg run. In functional mode the
  value on scan_in reaches no register, and scan_out stays at 0.
- In test, scan_mode selects clk_scan in both trees, bypasses the reset
  synchronizers and disables every macro. scan_en shifts the eight chains,
  six on the clk_core tree and two on the clk_cfg tree. In run release-1.8 the
  clk_core chains hold 1,060 flops each in the 133.3 MHz product, 1,061 or
  1,062 in the 150 MHz grade and the compact derivative, and 1,023 or 1,024
  in the statistics-memory derivative; the clk_cfg chains hold 148 and 149
  flops in every product.

Memories
--------

The memories are the kit's single-port SRAMs with bit masks and BIST ports.
Inside the block each one's BIST ports are tied inactive (A_BIST_EN low),
A_DLY is tied high as the datasheet recommends, every bit mask is open,
and A_MEN is held low while scan_mode is 1. A chip's memory test reaches
them only through the AXI windows (Delaware-TSC interface note, section
Memory windows): the coefficient banks can be written and read there, the
statistics and snapshot memories only read, since the core alone writes
them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Words x bits
     - Releases 1.2 to 1.6
     - Release 1.7
   * - u_coef.u_coef_a.u_macro, u_coef.u_coef_b.u_macro
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64 each
     - in the spine, facing south
     - north-west and north-east corners, facing south
   * - u_stats.u_stat0 to u_stat3 .u_macro
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64 each
     - two in the spine facing north, two in the north corners facing south
     - replaced by u_stats.u_stat.u_macro
   * - u_stats.u_stat.u_macro
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1024 x 64, word {channel, block}
     - not present
     - the spine, in the middle of the block, facing north
   * - u_snapshot.u_snap_raw.u_macro
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
     - south-west corner, facing north
     - the same
   * - u_snapshot.u_snap_cor.u_macro
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - south-east corner, facing north
     - the same

Release 1.7 thus carries five memory instances where the others carry
eight, and its statistics memory reads in two clk_core cycles, since its
clock-to-output (7.35 ns at the slow corner) exceeds the period.

Port timing
-----------

The tables give, for each product and at each corner, what the chip times at
the block's ports.
``make integration-ports`` times each Liberty model inside a top whose ports
carry the block's names, in the block's func constraints, and sets it beside
the flat routed block (final netlist, the corner's SPEF, the same
constraints). The difference is the error of the model.

- Every figure is referred to the rising edge at the block's own clock pin and
  leaves out the clock uncertainty, which the chip adds once.
- Setup is how long before the next edge of the port's clock the data must be
  at the pin, and hold how long after the edge it must stay. A negative
  setup means the data may arrive after the edge.
- Clock to output runs from the edge at the clock pin to the output pin.
  Inputs are driven as by sg13g2_buf_4 and outputs load 20 fF, as in the
  constraints.
- Delays carry the block's 5% derates in both columns. The model's clock tree
  figures carry none, so its insertion reads about 5% narrower than the flat
  block's.
- s_axi_awprot, s_axi_arprot, s_axi_wstrb and bits 1:0 of both AXI addresses
  are never read, so they have no arc. The run fails if one of them gains a
  path.

.. include:: integration_ports.rst

The port budgets that the block was closed against count from the mean clock
arrival at its port registers (Delaware-TSC plan, section Budgets), so they do
not compare directly with the pin figures above.
