First placement
===============

Run place-1 is `make place` on the TAPS = 5 RTL, from a clean build folder. It
takes synthesis, floorplan, scan swap, grid, timing-driven global placement,
chain stitching and detailed placement in about 67 seconds on 8 threads, and
repeats byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after synthesis
     - 49,286 (47,794 without buffers), 735,277 um2
   * - Cell area after the scan swap, estimated
     - 833,755 um2
   * - Core, die
     - 2,446.08 x 1,202.04 um, 2,479.68 x 1,239.84 um
   * - Starting utilization (cells after scan and macros over the core)
     - 52.9%
   * - Cells after detailed placement
     - 55,290 (4,822 buffers, 1,602 tie cells), 879,480 um2, 54.5%
   * - Scan chains
     - six of 1,068 or 1,069 flops on clk_core, two of 180 and 181 on clk_cfg
   * - Setup, slow corner, ideal clocks
     - WNS 0.00, TNS 0.00, worst slack +0.44 ns
   * - Hold before the tree
     - -0.68 ns, on macro data inputs

The worst setup path runs from the output register of a tap multiplier to the
tap sum (u_fir, lane 2, tap 2, into d_data), with +0.44 ns. The scan flop's
setup time is 0.58 ns of it. The macro read path, from u_coef_b to its output
register, has +0.96 ns.

Hold misses of up to 0.68 ns sit on macro data inputs (u_snapshot raw data
into u_snap_raw A_DIN), against a hold requirement of 0.95 ns. This is the
write-hold case of the plan's budget (DR-6). It is left to the clock tree,
which taps the macro clock pins ahead of their registers, and to hold repair.

The memories' Liberty gives A_DOUT a load limit of 6.4e-14 in a library whose
unit is 1 pF, which no wire meets. The flow reads copies with 0.064 pF, the end
of the delay tables, which removed 496 false violations and the buffers that
slowed the read paths. Sign-off reads the kit's own files, so the pins are
listed under [[timing.macro_pin]] with that reason.
