Delaware-TSC integration notes
==============================

Delaware-TSC is hardened once and placed four times on the digitizer die, one
copy per scope input. These notes give what the chip level needs to place,
feed, clock and time a copy. Ports and registers are in doc/interface.rst.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final
layout. None of them is committed; each is rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Abstract
     - delaware_tsc.lef (CLASS BLOCK, 2,479.68 x 1,239.84 um)
   * - Layout
     - build/final/delaware_tsc.gds, the eight SRAM macros merged in
   * - Netlist
     - delaware_tsc.v (routed, fill cells left out)
   * - Timing models
     - delaware_tsc_slow.lib, delaware_tsc_typ.lib, delaware_tsc_fast.lib
   * - Parasitics
     - delaware_tsc_slow.spef, delaware_tsc_typ.spef, delaware_tsc_fast.spef
   * - Constraints
     - delaware_tsc.sdc (func mode as the flow last read it)

Each timing model is written in a session with only its own corner loaded,
from the func constraints without the port driving cell. With several corners
loaded the fast model would take the slow clock-to-output and hide hold misses
at the chip level. The fast corner uses the kit's cells at -40 C and the SRAM
views at -55 C, the nearest the kit provides.

Placement and pins
------------------

- The block is a 2:1 rectangle, long west to east. Samples enter on the west
  edge and leave on the east edge, so copies can be placed in a row between
  the capture logic (west) and the acquisition memory (east).
- adc_*, clk_core and rst_core_n sit on the west edge, cor_* on the east edge,
  all level with the datapath band. The AXI port, temp_bin, clk_cfg and
  rst_cfg_n sit on the north edge between the two north corner macros, and
  the scan ports and clk_scan in the south gap.
- Signals use Metal1 to Metal5 inside the block. The chip level can route over
  the block on TopMetal1 and TopMetal2 only where the supply straps leave room.

Supplies
--------

- The supply pins are the TopMetal2 straps of VDD and VSS, 2.2 um wide at a
  pitch of 75.6 um, where the chip grid lands. TopMetal1 straps of the same
  width and pitch run north to south below them. Metal1 rails feed the rows,
  and Metal5 straps (1.8 um at 9.0 um) cross each macro's Metal4 supply pins.
- The specification's static IR-drop limit is 3% on each rail, shared between
  the chip grid and the block. The block is designed for 1.5%, fed at every
  TopMetal2 strap as the chip grid would feed it. The sign-off run signoff-1
  measured 1.36 mV (0.11%) on the worst rail at 59.2 mW on the workload, so
  nearly the whole 3% is left to the chip grid.

Clocks
------

- clk_cfg must be clk_core divided by two with rising edges aligned at the
  block's pins. Every path between the two domains is timed for one clk_core
  period. There is no synchronizer on these paths.
- clk_scan feeds both trees through the scan clock muxes when scan_mode is 1.
- Insertion delay from each clock pin to the registers, final layout at slow,
  typical and fast (route-3b): clk_core 1.86, 1.23 and 0.87 ns at the latest
  register, clk_cfg 1.81, 1.14 and 0.77 ns, clk_scan 2.41, 1.59 and 1.12 ns.
  The clk_cfg tree is balanced to the clk_core tree at the crossing flops
  (at most 0.14 ns apart at slow), so the chip level must deliver the two
  clocks to the block's pins with aligned edges.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (max, min)
   * - adc_valid, adc_data
     - clk_core
     - input valid 3.0 ns after the edge, held 0.5 ns
   * - cor_valid, cor_data
     - clk_core
     - output delay 3.4 ns, hold 0.3 ns
   * - s_axi_*, temp_bin
     - clk_cfg
     - 7.5 ns each way, 1.0 ns minimum
   * - scan_*
     - clk_scan
     - 20 ns each way

Delays count from the mean clock arrival at the block's port registers. Ports
are driven as by sg13g2_buf_4 and load 20 fF in the block's constraints.

Resets and test
---------------

- rst_core_n and rst_cfg_n are asynchronous and active low. Hold each low for
  at least four cycles of its domain's clock with the clock running.
- scan_mode is static. It selects clk_scan in both trees, bypasses the reset
  synchronizers and disables every macro. scan_en shifts the eight chains:
  six of 1,068 or 1,069 flops on the clk_core tree and two of 180 and 181 on
  the clk_cfg tree.
