Delaware-TSC plan
=================

Delaware-TSC corrects the gain, offset and sampling-time skew of a four-way
interleaved 12-bit ADC. Four samples arrive on the west edge in every clk_core
cycle (133.3 MHz, 7.5 ns), so the block carries 533 MS/s, and four corrected
14-bit samples leave on the east edge exactly 13 cycles later. A second speed
grade runs clk_core at 150 MHz (6.666 ns) for 600 MS/s, with the same
function and latency (section 150 MHz grade). A background
estimator measures the remaining skew of each channel from the corrected output
and adjusts the skew coefficients once per block of 1,024 input cycles. The
block is built on IHP SG13G2, hardened once and placed four times on the
digitizer die, one per scope input, so it is signed off as one flat level with
its own abstract and timing views.

The correction follows the Taylor model of a time-interleaved converter: a
channel that samples tau sample periods late sees x(t + tau Ts), and
x - tau x' + (tau^2 / 2) x'' restores the on-time value to second order. The
mismatch model follows "FPGA high-speed sampling system based on 4 channel
time-interleaved" (Li et al., Application of Electronic Technique, 2018,
section 1). The adjacent-channel correlation, the zone sign and the Taylor
compensation follow the timing mismatch calibration algorithm for wideband
input by Zhang et al. (Hefei University of Technology), sections on error
extraction and error compensation. The neural-network stage of "Hardware
real-time correction of TIADC wideband signals based on FPGA" is not used.

Ports, registers and memory windows are in doc/interface.rst.

RTL freeze
----------

The RTL was frozen at commit 582e631, after the first whole sign-off (run
signoff-1) passed on it. Standard-cell area was 918,204 um2 (58,246 placed
cells) and the die is 2,479.68 x 1,239.84 um (3.074 mm2). From then on an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. Two changes were made after the freeze, both from the review
of the frozen RTL (R3-1 and R3-2 in doc/design_review.rst):

- The coefficient controller holds AXI writes to a bank from the end of a
  block that runs with lms_en until that block's write-back has landed (bench
  run early_writes failed before it).
- The tap registers store only h1 to h\ :sub:`J`, which removes 128 flops of
  dead storage at TAPS = 5.

The die is unchanged. Cell counts and areas of the released layout are given
in the README with the run that measured them.

The block is flat, so its own timing is its flat timing: the sign-off's slack
and clocks checks on the flat layout are the flat-timing check at this level.

Sample numbering
----------------

Sample *m* of the interleaved stream is lane *k* of input cycle *n*, with
m = 4n + k. Lane k carries sub-converter k, so lane, channel and sub-converter
are the same index. Cycles are counted in clk_core cycles, valid or not.

Number formats
--------------

All values are two's complement. "sat_N" clamps to the N-bit signed range, and
a right shift ">>" is arithmetic, so it rounds towards minus infinity.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Bits
     - Unit
   * - Raw sample
     - r
     - 12
     - 1 LSB of the converter
   * - Offset
     - o
     - 16
     - 1/8 LSB
   * - Gain
     - g
     - 16
     - 2^-14 (16384 is 1.0)
   * - Trimmed sample
     - x
     - 16
     - 1/8 LSB
   * - FIR tap
     - h_j
     - 16
     - 2^-14
   * - Slope
     - d
     - 18
     - 1/8 LSB per sample period
   * - Second difference
     - e
     - 18
     - 1/8 LSB per sample period squared
   * - Skew
     - tau
     - 16
     - 2^-16 sample period
   * - Second-order term
     - sigma
     - 16
     - 2^-16 sample period squared
   * - Corrected sample
     - y
     - 14
     - 1/4 LSB

Datapath arithmetic
-------------------

For sample m in lane k of cycle n, with the coefficient set S(n) that is
committed for cycle n:

- Trim, lanes 1 to 3: u = 8 r - o (17 bits, exact), then
  x = sat_16((u * g + 8192) >> 14).
- Trim, lane 0: x = 8 r. Gain and offset are trimmed against channel 0, so
  lane 0 passes the trim stages as delay only, and channel 0's gain and offset
  words are stored but not used.
- A cycle with adc_valid at 0 gives x = 0 in all four lanes.
- Slope: with J = (TAPS - 1) / 2 and a_j = x[m + j] - x[m - j],
  d = sat_18((sum over j = 1..J of a_j * h_j + 8192) >> 14).
- Second difference: e = x[m + 1] - 2 x[m] + x[m - 1] (18 bits, exact).
- Correction: tau_eff = tau in an even zone (CTRL.zone 0 or 2) and
  sat_16(-tau) in an odd zone; v = 65536 x[m] - tau_eff * d + sigma * e;
  y = sat_14((v + 65536) >> 17).
- Output: cor_data lane k is y when cor_valid is 1, else 0.

The taps are those of an antisymmetric differentiator, h_j for the pair
x[m + j] - x[m - j]. An ideal differentiator has h_j = (-1)^(j+1) / j, windowed
to J taps. tau is held with the sign of the physical skew in every zone. In an
odd zone the sampled tone is mirrored, so the same physical skew appears with
the opposite sign in the digital slope, and both the correction and the LMS step
take the opposite sign.

Pipeline and latency
--------------------

One register stage per row. The pipeline advances in every cycle. valid, the
boundary bit and the block-end bit travel beside the data, so latency is 13
cycles for every lane, every coefficient set and every gap pattern; the
specification allows 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Unit
   * - 1
     - Port registers on adc_valid and adc_data
     - tsc_trim
   * - 2
     - Offset subtract, lanes 1 to 3
     - tsc_trim
   * - 3, 4
     - Gain multiply, two stages; invalid cycles forced to zero
     - tsc_trim
   * - 5
     - Tap window: stage 4 holds cycle n + 1, the window cycles n and n - 1
     - tsc_window
   * - 6
     - Pre-add a_j and second difference e
     - tsc_fir
   * - 7, 8
     - Tap multiply, two stages
     - tsc_fir
   * - 9
     - Tap sum, rounding and saturation, giving d
     - tsc_fir
   * - 10, 11
     - tau_eff * d and sigma * e, two stages
     - tsc_corrector
   * - 12
     - Sum, rounding and saturation, giving y
     - tsc_corrector
   * - 13
     - Port registers on cor_valid and cor_data
     - tsc_corrector

Every multiplier is one module, tsc_mult, signed, with two register stages. The
block is built with TAPS = 5 (J = 2), so it has 3 trim, 8 tap, 8 corrector and
2 estimator multipliers. TAPS was set from the first synthesis, where 5 taps
came nearest the planned 32,000 cells (runs/taps.rst). The RTL also builds with
7 and 9 taps.

Blocks, boundaries and commits
------------------------------

A block is 1,024 valid input cycles, counted at stage 1 from the first valid
cycle after the core is ready. Its cycles have positions p = 0 to 1023; invalid
cycles between them belong to no position. A boundary is the first valid cycle
of a block (p = 0), or an inserted idle boundary (below).

A boundary bit travels down the pipeline beside valid. Each stage's coefficient
registers take the committed set when the boundary bit passes that stage, so a
cycle sees the old set in every stage and the next cycle the new set in every
stage. The set for cycle n, S(n), is the one committed at the last boundary at
or before n. What a boundary commits, in order of precedence:

#. a selection change: a new {bank, zone, temperature bin} whose four
   coefficient words have been read into the pending set, together with the
   taps and the rest of the applied settings;
#. otherwise the applied taps and settings, and an LMS update whose tag equals
   the committed selection.

A difference between the applied taps, lms_en or lms_shift and the committed
ones is a pending change too, so it can start an idle boundary. An LMS update
is not a pending change. It neither sets STATUS.pending nor starts an idle
boundary. Two commits are at least 16 cycles apart, so a commit that falls
less than 16 cycles after the previous one waits for the next boundary.

The core keeps its own copy of the settings (zone, bank, taps, lms_en,
lms_shift), taken at each apply event and after its own reset, and its own
temperature bin, sampled from temp_bin. Whenever the target selection
{bank, zone, bin} differs from the committed one, the coefficient controller
reads the four words of the target into the pending set. A newer target
restarts the load. The pending set is frozen from the boundary that commits it
until that boundary bit has left the pipeline.

Commit timing, which the testbench relies on:

- A change whose AXI write response (for APPLY) or whose temp_bin edge comes at
  least 64 clk_core cycles before a boundary cycle is sampled at stage 1
  commits at that boundary. A later one commits there or at the next boundary,
  in all four lanes together.
- An LMS update commits at the first boundary after its write-back has landed.
  In a continuous stream the update measured on block B commits at the
  boundary that starts block B + 2.
- Idle boundary: when a complete change is pending and no valid cycle has been
  sampled for 16 cycles (cycles in core reset count as invalid), a boundary is
  inserted with an invalid cycle. It commits the change, and the next valid
  cycle starts a new block at p = 0. A partly counted block is discarded: no
  statistics word, no LMS step, and the block number is unchanged. Without this,
  a set programmed while the converter is stopped would wait for 1,024 valid
  cycles and the first block of the next capture would run on stale
  coefficients.
- After a core reset the selected set is loaded and committed by an idle
  boundary, then STATUS.core_ready is set and adc_valid is accepted, within 32
  cycles of the release of rst_core_n.

Estimator
---------

The estimator reads y and d of one channel per valid cycle, after stage 12.

- Channel order: inside each group of four positions (j = p mod 4) the channel
  is c = ((L[2] ? 3 - j : j) + L[1:0]) mod 4, where L is a 16-bit LFSR. L is
  0xACE1 after a core reset and advances at each valid cycle with j = 3 as
  L <- {L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}. Each channel gets 256 samples
  in a block, at positions that vary from group to group, so the sums are not
  blind at multiples of fs/32 as a fixed order would be.
- Neighbour: y_(c+1) is lane c + 1 of the same cycle for c < 3, and lane 0 of
  cycle n + 1 for c = 3.
- Complete window: the sample of cycle n counts only if cycles n - 1, n, n + 1
  and n + 2 were all valid. Otherwise it is left out of the sums and the block
  is marked excluded.
- Sums: A_yy[c] = sum of y_c * y_(c+1) and A_yd[c] = sum of y_c * d_c, full
  width (40 and 44 bits), cleared at the start of each block.
- Block end: after position 1023, channel c's statistics word is written to bank
  c at address (block number mod 256), and the block number advances. A block
  whose last cycles are followed by a gap is excluded, because the window rule
  reads cycles n + 1 and n + 2 whether or not they belong to the next block.
- LMS: when the block is not excluded and lms_en was set in the settings
  committed for the block (lms_en and lms_shift are read at its first cycle), for each channel
  G_c = A_yy[c] - A_yy[(c + 3) mod 4], and the step is G_c / 2^lms_shift
  rounded so that the four steps sum to exactly zero (below). The
  write-back reads the tagged word, takes its tau, and writes
  tau' = sat_16(tau + step_c) in an even zone or sat_16(tau - step_c) in an
  odd zone, with sigma' = (tau' * tau') >> 17, leaving gain and offset as read.
  The four channels are written back, then commit together.
- Step rounding: q_c = G_c >> lms_shift and r_c = G_c - q_c * 2^lms_shift,
  so 0 <= r_c < 2^lms_shift. Because the G_c sum to zero, the q_c sum to -k
  with k between 0 and 3. The k channels with the largest r_c take
  q_c + 1 and the others q_c; among equal remainders the lower channel
  number comes first. step_c = sat_17(q_c or q_c + 1), a 17-bit value. The
  clamp changes no tau', because a step beyond the 17-bit range saturates
  tau' in either zone anyway.

G_c compares the correlation of channel c with its right neighbour against its
correlation with its left neighbour. For a tone at digital frequency w,
E[y_c y_(c+1)] is proportional to cos(w (1 + t_(c+1) - t_c)) for residual skews
t, so G_c is proportional to sin(w) (2 t_c - t_(c+1) - t_(c-1)), positive for a
channel that is late against its neighbours anywhere inside a zone. G_c sees
only differences between channels, so nothing pulls the common delay of the
four channels back once it moves. The steps therefore sum to exactly zero,
and the sum of the four taus stays as written for as long as no tau'
saturates. Each step is G_c / 2^lms_shift rounded down or up, so no channel
is favoured. Rounding every step down would move the common delay by up to
three units a block, and rounding each to nearest would still add up to a
random walk. The LMS works on corrected samples only.

Because each channel is sampled at positions that change from group to group,
the 2w terms of the products no longer cancel exactly inside a block, and each
block's G_c carries sampling noise of the order of the signal power times the
square root of the sample count. The LMS therefore needs a large lms_shift and
tens of blocks to settle. In the testbench's workload run, with two tones and
lms_shift = 20, every channel ends within 161 units (2^-16 Ts) of its skew of
about 1,549 units. With tones at 0.0931 and 0.1713 fs and a shift of 17 or 18,
tau wandered by about 1,500 units from block to block.

The sums of y_c * d_c use the slope of the trimmed but uncorrected samples.
They are stored for software and do not steer the LMS, because their mean is
biased by the raw skews of the neighbouring lanes (first order in the raw skew).

Each LMS update carries the {bank, zone, bin} of the set its block ran on. It
is written back to that address with a read-modify-write that nothing else can
interrupt, and reaches the datapath only if that selection is still committed.
The loader reads a set only after any write-back to it has landed.

A write-back is pending from the last sample of its block, not from the arrival
of its step, which comes 18 cycles later. After a bank swap the block's bank is
already the shadow bank by then, and AXI writes to it are held from the block
end until the write-back has landed. A block whose step is dropped (an excluded
block) releases the hold 64 cycles after the block's last sample.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
     - Drives
   * - clk_core
     - west
     - 7.5 ns (6.666 ns in the 150 MHz grade)
     - func
     - Datapath, estimator, coefficient controller, bridge core side, all eight macros
   * - clk_cfg
     - north
     - 15.0 ns (13.332 ns)
     - func
     - tsc_axi and the bridge's clk_cfg side
   * - clk_scan
     - south
     - 40.0 ns
     - shift
     - Both trees, through tsc_clock_mux

clk_cfg is clk_core divided by two outside the block with aligned rising edges,
so every path between the domains is timed for one clk_core period in both
directions, with no multicycle path and no synchronizer. Signals that cross are
the settings and apply toggle (clk_cfg to clk_core), the bridge request and
response, the status fields, and the two reset flags. The core learns the
clk_cfg phase from a toggle register in the clk_cfg domain that it samples.

Resets
------

rst_core_n and rst_cfg_n are asserted asynchronously and released through
tsc_reset_sync. Each domain's synchronized reset state also enters the other
domain through a two-flop synchronizer; these two are the only synchronizers in
the block. Flip-flops whose outputs cross between the domains take their reset
synchronously, so a reset of one domain never changes a crossing signal between
clock edges. The flip-flops that drive macro address, data and enable pins also
take the core reset synchronously, from a copy of rst_core_n that is
synchronized in assertion as well as release, so a reset never moves a macro
pin inside its hold window. So does every flip-flop whose output reaches those
pin registers through logic: the coefficient, statistics and snapshot units
whole, the bridge's core side, the estimator's block-end and sum registers,
and the valid and boundary bits of stages 1 and 12. On the clk_cfg side the
port's transfer state, its access and staging registers, the applied
settings, the apply toggle and the bridge request take the cfg reset
synchronously, and only the port's ready, valid and response registers take
it asynchronously, so the port is quiet from the fall of rst_cfg_n. The
datapath's other control bits and the output port registers keep the
asynchronous reset, since no memory pin or crossing register loads from them.
A flip-flop that samples one of those while the reset acts has the next cycle
to settle before a pin register reads it. make check-reset-fanin holds each
product's synthesized netlist to this rule.

A window write is answered at the clock edge that takes it into the bank's pin
registers, and the bridge holds that answer through a core reset until the
request falls, so no write is answered SLVERR and written. A request that the
cfg reset cancels leaves the units in the cycle in which the core sees that
reset, so none can take a write that the bridge no longer presents. The
request itself falls only once the core has answered it or is in reset. The interface, section Resets, states what each reset alone does.

Scan and clock gating
---------------------

Full scan with mux-D flip-flops in eight chains, chains 0 to 5 on clk_core and
6 and 7 on clk_cfg, each inside one tree and ordered by location. The first
stages of the two reset-state synchronizers stay off the chains, and no chain
ends on one. scan_mode selects clk_scan at both tree roots (tsc_clock_mux),
bypasses the reset synchronizers and holds every macro's A_MEN low. clk_scan
splits once near the south pin into two branches of matched delay to the two
muxes. Clock gates are tsc_clock_gate around sg13g2_slgcp_1 with scan_en as test
enable; they gate the estimator accumulators (each enabled one cycle in four),
the coefficient registers, the register file and the snapshot counters.

Memories
--------

All eight macros are single-port kit macros on clk_core behind tsc_sram_256x64
and tsc_sram_256x48, which tie the BIST pins off, tie A_DLY to 1 and A_BM high.
Every macro output goes straight into a register placed at its pins, because
the slow-corner clock-to-output is 5.15 to 5.29 ns of the 7.5 ns period.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Contents
     - Writers
     - Readers
   * - 256x64
     - u_coef_a, u_coef_b
     - {sigma, tau, offset, gain}
     - AXI (shadow bank), LMS write-back (tagged bank)
     - Loader, write-back, AXI
   * - 256x64
     - u_stat0 to u_stat3
     - Statistics of channels 0 to 3
     - Estimator, once per block
     - AXI
   * - 256x48
     - u_snap_raw
     - 1,024 raw samples
     - Capture
     - AXI
   * - 256x64
     - u_snap_cor
     - 1,024 corrected samples
     - Capture
     - AXI

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - delaware_tsc
     - both
     - Top: units, macros, clock muxes, reset synchronizers
   * - tsc_trim, tsc_window, tsc_fir, tsc_corrector, tsc_mult
     - clk_core
     - Datapath stages 1 to 13
   * - tsc_estimator
     - clk_core
     - Channel order, sums, block end, LMS and sigma
   * - tsc_stats
     - clk_core
     - Statistics words and the four statistics macros
   * - tsc_coef
     - clk_core
     - Settings copy, target selection, loader, commit, write-back, coefficient macros
   * - tsc_snapshot
     - clk_core
     - Capture into the two snapshot macros
   * - tsc_bridge
     - both
     - Memory-window requests into clk_core and responses back
   * - tsc_axi
     - clk_cfg
     - AXI4-Lite slave and register file
   * - tsc_reset_sync, tsc_clock_mux, tsc_clock_gate
     - both
     - Reset synchronizer, scan clock mux, clock gate wrappers
   * - tsc_sram_256x64, tsc_sram_256x48
     - clk_core
     - Macro wrappers

Floorplan
---------

The die is a 2:1 rectangle, long west to east. Its core was sized at the RTL
freeze so that standard cells after scan insertion plus the macros fill 53% of
it. The core margins are 16.8 um (35 sites) on the west and east and 18.9 um
(five rows) on the north and south. They are whole numbers of sites, tracks and
rows, so that rows and routing tracks start in step at the core corner. They
keep every cell and macro at least 16.8 um inside the die edge, so that no
well or metal spacing rule reaches across to a neighbouring block.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Standard cells of the frozen RTL after synthesis (run place-1)
     - 735,277 um2
   * - The same with each flop that scan insertion swaps counted at its scan twin's size
     - 833,755 um2
   * - Macros, 7 x 784.48 x 118.78 um plus 596.48 x 118.78 um
     - 723,114 um2
   * - Core area for 53%
     - 2,937,489 um2
   * - Die height H from (2H - 33.6) x (H - 37.8) = core area
     - 1,239.26 um
   * - Core height rounded to whole rows (318 of 3.78 um)
     - 1,202.04 um
   * - Die
     - 2,479.68 x 1,239.84 um
   * - Core and its utilization
     - 2,446.08 x 1,202.04 um, 52.9%

That outline is kept. The two RTL changes made after the freeze remove cells,
so later runs start a little under 53% (closure-1 under Results in the Budgets
section).

.. code-block:: text

    north: AXI, temp_bin, clk_cfg, rst_cfg_n (between u_stat2 and u_stat3)
    +------------------------------------------------------------------+
    |[u_stat2 R0]                                        [u_stat3 R0]  |  pins face south
    |   control band: tsc_axi, tsc_bridge, statistics ports            |
    |            [u_stat0 MX      ][u_stat1 MX      ]                   |  pins face north
    |            [u_coef_a R0     ][u_coef_b R0     ]                   |  pins face south
    W   datapath band: trim -> window -> FIR -> corrector -> output    E
    |   tsc_coef under the spine, tsc_estimator in the east half       |
    |[u_snap_raw MX]           scan pins               [u_snap_cor MX] |  pins face north
    +------------------------------------------------------------------+
    south: clk_scan, scan_*

- Macro pins all lie on one long edge, and every pin edge faces an open band.
  The spine pair (statistics 0 and 1 over coefficient A and B) stands back to
  back with no pins between them.
- Metal5 is the only free signal layer over a macro and runs west to east, so
  north-south traffic uses the gaps at the ends of the spine. Every signal that
  crosses there is registered on both sides.
- Pins: adc_* and clk_core on the west edge level with the datapath band,
  cor_* on the east edge likewise, AXI, temp_bin, clk_cfg and rst_cfg_n in the
  north gap, scan pins and clk_scan in the south gap.
- Signals route on Metal1 to Metal5. The grid is Metal1 rails, TopMetal1
  vertical and TopMetal2 horizontal straps, and Metal5 straps across each
  macro's Metal4 supply pins. The supply pins are the TopMetal2 straps.

Macro rows and bands
~~~~~~~~~~~~~~~~~~~~

The core height is shared out as below, from south to north. The heights are
those of run closure-1, whose floorplan report gives the datapath band.

.. list-table::
   :header-rows: 1

   * - Part
     - Height (um)
     - Set by
   * - u_snap_raw and u_snap_cor
     - 118.78
     - Macro height
   * - Halo
     - 20.00
     - macro_halo
   * - Datapath band
     - 503.88
     - The height that is left
   * - Halo
     - 20.00
     - macro_halo
   * - Spine (u_coef_a and u_coef_b, u_stat0 and u_stat1)
     - 242.36
     - Two macro heights and macro_spacing
   * - Halo
     - 20.00
     - macro_halo
   * - Control band
     - 136.06
     - control_band (135 um), moved by the snap of the macro rows to the row grid
   * - Halo
     - 20.00
     - macro_halo
   * - u_stat2 and u_stat3
     - 118.78
     - Macro height
   * - Above the north row
     - 2.18
     - Row grid
   * - Core
     - 1,202.04
     -

The control band holds the AXI port logic of tsc_axi under the north gap, where
its pins are, the request and response registers of tsc_bridge, and the
statistics logic. The pin edges of all four statistics banks face it, and each
bank has 139 signal pins (A_DIN and A_DOUT of 64 bits, A_ADDR of 8, A_MEN,
A_WEN and A_REN). The band's 136 um give 324 tracks on each of Metal3 and
Metal5, or about 440 after the router's derating (0.5 on Metal3, 0.15 on
Metal5). Even if all 278 signals of u_stat2 and u_stat3 ran past one point of
the band, they would take under two thirds of these tracks. Run closure-1 found
its global-routing hot spots in this band under the east end of u_stat2, every
one with tracks left.

The datapath band takes the rest of the height, for the four lanes from trim
to output, tsc_coef under the spine and the snapshot capture. Read once from
the closure-1 layout (no project script repeats it), the control band with the
north gap holds 219,000 um2 of cells, 48.6% of its
area, and the datapath band with the south gap 665,000 um2, 48.4% of its area.
Both stay well under the global placement density of 62%. In that run the
placer put most registers of tsc_estimator in the control band and the east
spine end, and the memory-window write data and most tap registers south of
the spine.

The north gap (877.12 um) is the core width less two 256x64 macros. It holds
the 126 north pins (AXI, temp_bin, clk_cfg and rst_cfg_n) on Metal2, on average
6.8 um apart once 10 um is kept clear next to each macro, and the AXI port
logic beside them. The south gap (1,065.12 um) is the core width less a 256x64
and a 256x48 macro. It holds the 19 scan pins with clk_scan and the split of
clk_scan into its two branches, and datapath cells spread into it. The sample
pins use 483.88 um of each side edge level with the datapath band (the band
less 10 um at each end), 51 on the west and 57 on the east, on Metal3.

Channels and halos
~~~~~~~~~~~~~~~~~~

Every macro has a halo of 20 um (macro_halo) in which no rows are made. A
256x64 macro has 346 signal pins along its pin edge, all on Metal2 and at least
0.51 um apart, which is about one pin per Metal2 track (0.48 um). The halo is
47 Metal3 tracks deep, so the pin wires leave straight on Metal2 and spread on
Metal3 before they reach the first row, clear of cell pins and rails.

The spine macros stand 4.8 um apart in both directions (macro_spacing). The
memories bring their wells and Metal2 within 0.05 um of their edges, and where
they abutted, the DRC of the first whole sign-off (on run route-2) failed on
NW.b1 (1.8 um between N-wells of different nets), NBL.c (3.2 um between buried
n-layers), NBL.d (2.2 um between buried n-layer and N-well) and M2.b (0.21 um),
as run route-3 records. 4.8 um is ten sites. It clears the widest of these
rules, NBL.c, by 1.6 um and keeps the east macros on the site grid. Both gaps
are obstructed on Metal1 to Metal4 like the memories themselves, because in run
route-3a the global router pulled north-south nets into the open 4.8 um
channel, detoured the rest around the spine and left setup at -3.279 ns.

North-south traffic between the bands therefore passes the spine at its two
ends, on Metal2 and Metal4, since Metal5 is the only signal layer free over a
macro and runs west to east. Each end is 436.16 um wide, which is what the
core width leaves beside the 1,573.76 um spine when it is centred. That gives
908 tracks on each of Metal2 and Metal4, or about 1,090 after derating (0.65
on Metal2, 0.15 on Metal4). Both ends together offer about 2,180 tracks
against the 336 signal nets that join cells north and south of the spine,
counted once on the closure-1 layout.

Spares
~~~~~~

Spare cells for metal-only changes are placed after global placement and
legalized with the other cells. A group holds two NAND2, two NOR2, two
inverters, a BUF2, a MUX2, an AOI21 and one reset flop, with every input on a
tie-low cell and every output open. Groups stand on a grid of about 190 um
over both bands, in 13 columns with three rows in the datapath band and one in
the control band, and are named spare_BAND_ROW_COLUMN_KIND_N. Gates and ties
are dont_touch. The flops are left free so that the clock tree builder reaches
them, and each is held in reset on the root of clk_core, or of clk_cfg under
the north gap. In run closure-1 the floorplan check on the final layout counted
676 spare cells in 52 groups (39 in the datapath band, 13 in the control band),
156 of them tie cells, taking 7,642 um2 or 0.84% of the standard-cell area.
The sign-off's structure check passed on that layout with no [[allow]] entry
for the spares, so none is listed. Release 1.2 connects the MUX2, the AOI21
and one inverter of group spare_control_0_3 (section Metal-only ECO). The
floorplan check on the final layout takes their names from the ECO stage and
requires every pin of them connected and their outputs loaded, and the
other spares as before.

Budgets
-------

Setup is timed at slow (1.08 V, 125 C) with 5% OCV, hold at slow, typical and
fast.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register, clk_core
     - 7.5 ns less 0.22 ns uncertainty; about 6.0 ns of logic at synthesis, leaving room for wires, the scan mux (about 0.18 ns) and derates
   * - Macro read
     - Clock-to-output up to 5.55 ns with derate, leaving about 1.5 ns for wire, setup and adverse skew
   * - Macro write
     - A_DIN hold up to 1.1 ns at slow, A_ADDR 0.89 ns. Macro clock pins lead their input registers by about 0.25 ns, and each written bit needs about one delay cell
   * - adc_*
     - 3.0 ns outside, 4.28 ns inside to the port register; 0.5 ns minimum
   * - cor_*
     - 3.4 ns outside, 3.88 ns inside from the port register; 0.3 ns hold, about 0.15 ns of delay at fast
   * - s_axi_*, temp_bin
     - 7.5 ns of the 15 ns each way; 1.0 ns minimum, so outputs need about 0.86 ns of hold delay at fast
   * - clk_cfg to clk_core and back
     - 7.5 ns each way; skew at crossing flops at most 0.6 ns, planned 0.25 ns; every path keeps setup and hold with the clk_cfg pin 0.15 ns early or late against clk_core
   * - Scan ports
     - 20 ns of the 40 ns clk_scan each way

Clock trees must keep insertion at most 2.7 ns and skew at most 0.6 ns in
each domain, macro clock pins included, at every corner and in both modes.

Hold-fix cells must stay under 8% of the standard-cell area. Most of them sit
on three kinds of path, with the hold needs given in the table above:

- Macro write pins. One delay cell a bit (sg13g2_dlygate4sd3_1, 16.3 um2, 0.6
  to 0.7 ns at slow) for the 496 A_DIN and 64 A_ADDR bits of the eight macros
  is about 560 cells and 9,100 um2, or 1.0% of the standard-cell area.
- AXI outputs. At about 0.3 ns a delay cell at fast, each of the 41 outputs
  needs about three, so about 120 cells and 2,000 um2 (0.2%).
- cor_* outputs. One small cell on each of the 57 outputs is about 0.1%.

Short register-to-register paths at fast (the tap-window shifts between lanes,
the crossings between the two trees and back-to-back scan flops in shift) add a
little, so the estimate is about 1.5%, before the 0.1 ns margin that hold
repair keeps. The first review put the macro write pins alone at two delay cells
a bit, about 2,230 cells (6.8%), or 9.7% with the byte masks driven (DR-6 in
doc/design_review.rst). Tying A_BM high and tapping the macro clock pins ahead
of their registers bring that down to about one cell a bit. Run route-3b
measured 2.11% (1,568 cells, 19,387 um2) and run closure-1 2.17% (1,570 cells,
19,828 um2).

Crossing allowance
~~~~~~~~~~~~~~~~~~

The chip builds clk_core and clk_cfg from one generator and balances two trees
to four copies of the block, and its Liberty view of the block carries no path
between the two clocks. Every crossing path must therefore meet setup and
hold, in func mode at every corner, with the clk_cfg pin 0.15 ns early and,
separately, 0.15 ns late against clk_core, with the specification's
uncertainty and 5% derates unchanged. A late clk_cfg takes from clk_cfg to
clk_core setup and clk_core to clk_cfg hold, an early one from clk_cfg to
clk_core hold and clk_core to clk_cfg setup.

- Setup. Every crossing path has one clk_core period. On the release-1.0
  layout the worst held +2.550 ns at slow (clk_cfg to clk_core) and +2.890 ns
  the other way, so 0.15 ns costs nothing; the flow still adds 0.15 ns to the
  setup uncertainty of these paths.
- Hold. The same layout kept +0.068 ns (clk_cfg to clk_core) and +0.282 ns
  (clk_core to clk_cfg) at fast, +0.183 and +0.418 at typical. The early side
  was 0.082 ns short at fast and the late side had enough.
- Centering. On routed parasitics clk_core reaches the crossing registers
  about 0.08 ns after clk_cfg at every corner, but the estimates that the cfg
  tree is balanced on do not show it (-0.044 ns at slow, +0.020 ns at fast at
  the bridge registers), and rebalancing on estimates with a higher via
  resistance moved the tree further off (run crossing-1f). Centering would
  move about 0.04 ns from one side to the other, less than the shortfall.
- Margin on the paths. Once the tree stands, the flow constraints give the
  crossing paths a hold uncertainty of 0.05 + 0.15 = 0.20 ns. Hold repair keeps
  0.1 ns on estimates and 0.05 ns on routed parasitics on top, which covers the
  difference between the flow's routed extraction and sign-off's on the worst
  crossing hold of the release-1.0 layout once both take the technology LEF's
  resistance: 0.014 ns at fast and 0.018 ns at slow (0.078 ns at fast before,
  R4-2 in doc/design_review.rst). Each side should then take about
  0.15 + 0.05 - 0.014, or 0.186 ns, at fast.
- Cost. Of the 163 clk_cfg to clk_core endpoints, 125 had less than 0.25 ns
  of hold at fast on the release-1.0 layout: 79 in the bridge's core-side
  request copies and 44 in the coefficient controller's copies of the applied
  settings. On the same placement and tree, the allowance took 81 hold-fix
  cells and the extraction change 140 (run crossing-1).

Run release-1.1 measured what the layout takes with the crossing check in
make checks: 0.257 ns early and 0.338 ns late at fast, 0.447 and 0.491 at
typical, 0.812 and 0.739 at slow.

Static IR drop
~~~~~~~~~~~~~~

The specification's limit is 3% on each rail. The block is designed for 1.5%
(18 mV at 1.2 V), so that the chip grid above it keeps the rest. Run signoff-1
measured 59.2 mW on the workload, about 50 mA at 1.2 V. The hand estimate below
puts all of it through the standard-cell rails, spread evenly over the core
outside the macros. Sheet and via resistances are those of the kit's
technology LEF.

.. list-table::
   :header-rows: 1

   * - Part of each rail
     - Size
     - Resistance
     - Current
     - Drop
   * - TopMetal2 straps (the supply pins)
     - 16, 2.2 um wide at 75.6 um pitch, 2,446 um long
     - 0.0145 ohm/sq, 16.1 ohm a strap
     - 3.1 mA a strap, fed at both ends only
     - 6.3 mV
   * - TopVia2 at each TopMetal1 crossing
     - One 0.9 um cut
     - 2.2 ohm
     - 98 uA
     - 0.2 mV
   * - TopMetal1 straps between TopMetal2 straps
     - 32 or 33, 2.2 um wide at 75.6 um pitch
     - 0.021 ohm/sq, 0.72 ohm a segment
     - 98 uA a segment
     - under 0.01 mV
   * - Via stack from Metal1 to TopMetal1
     - Five cuts on Via1 to Via4, two on TopVia1
     - 18 ohm
     - 6.5 uA
     - 0.1 mV
   * - Metal1 rails between stacks
     - 0.44 um wide, 75.6 um
     - 0.135 ohm/sq, 23 ohm
     - 6.5 uA
     - under 0.02 mV
   * - Total
     -
     -
     -
     - 6.7 mV (0.56%)

A strap that carries a current I spread evenly along its resistance R and is
fed at both ends drops I R / 8 at its middle. The TopMetal2 term dominates,
and it grows with pitch over width, so the straps could stand nearly three
times as far apart before the estimate reached 1.5%. Where the chip grid feeds
the straps along their length, that term vanishes and about 0.4 mV remains.
The straps are 2.2 um wide, just above the minimum width of both top layers
(1.64 um on TopMetal1, 2.0 um on TopMetal2). A denser grid would cost signal
tracks, because each TopMetal1 strap drops a via stack through Metal2 to Metal5
onto every rail, about five Metal2 tracks wide. Run signoff-1, fed at all 16
TopMetal2 pin shapes of each rail, measured 1.36 mV (0.11%) on the worst rail,
between the two cases.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2 answers a write to ID or BLOCKS with SLVERR (doc/interface.rst,
section Register responses). The base layers of release 1.1 are kept as
fabricated, so the change is made with its spare cells on metal and via
layers alone. Release 1.2 was synthesized, simulated and signed off from
rtl/ and tb/ as they then stood. eco/release-1.2.patch holds the change to the RTL
and the testbench, and make takes it back out of a copy in the build folder
to rebuild the layout of release 1.1.

The RTL change adds one term to the write response flop
u_axi.s_axi_bresp[1] in the write state: SLVERR when reg_write is set and the
register index (address bits 4:2) is 0 or 7. Synthesis of the changed RTL
folds the term into the flop's set logic (a nand3b ahead of its a22oi). On
the release-1.1 netlist we keep the existing cone and OR the term into the
flop's D input. The two agree because the term is zero outside a register
write, and in a register write the old cone gives OKAY. The read path of the register file
already decodes the index, so the patch taps its nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Meaning
   * - _001146_
     - nor2 _043116_
     - address bits 3 and 4 both 0
   * - _001128_
     - nor3 _043098_
     - index 7 (BLOCKS read select)
   * - _000893_
     - inv _042864_
     - address bit 2
   * - _000919_
     - and2 _042890_
     - reg_write (write state and register access)
   * - _001081_
     - a21o _043051_
     - the release-1.1 next state of the flop

Three spares carry the term: a MUX2 selects _001146_ (bit 2 low) or _001128_
(bit 2 high), so its output is high for index 0 or 7; an AOI21 takes reg_write
and that output with the old next state; an inverter drives the flop's D pin.
flow/eco_spares.tcl tries every placement of the three cells over the six
groups nearest the flop and keeps the one with the least wire from each new
pin to the nearest pin of its net. All three came from group spare_control_0_3,
230 to 243 um from the flop (centre to centre, in x plus y) and next to the
driver of reg_write; the index nets come from the read decode about 150 um
west of it.

The stage connects the spares on the routed release-1.1 database. Nets that
lose a pin (the old next state and two tie nets) lose their wire and are
routed again on Metal2 and Metal3; the tapped nets keep their wire and are
extended, within Metal2 to Metal3 or up to the highest layer they already
use. Every other net keeps its wire: the router loads the existing wiring
and moves a neighbour only to make way, and in this change it moved none.
scripts/wiring_changes.py compares the two DEF files of run release-1.2 net
by net:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire before (um)
     - Wire after (um)
     - Layers of the change
   * - _000893_ (address bit 2)
     - one added
     - 44.9
     - 205.1
     - Metal1 to Metal3, Via1, Via2
   * - _000919_ (reg_write)
     - one added
     - 202.6
     - 219.3
     - Metal1 to Metal3, Via1, Via2
   * - _001128_ (index 7)
     - one added
     - 9.3
     - 168.8
     - Metal1 to Metal3, Via1, Via2
   * - _001146_ (bits 3 and 4 low)
     - one added
     - 18.4
     - 170.6
     - Metal1 to Metal3, Via1, Via2
   * - _001081_ (old next state)
     - flop D taken off, AOI21 B1 added
     - 8.7
     - 235.5
     - Metal1 to Metal3, Via1, Via2
   * - eco_read_only_index, eco_response_next_n, eco_response_next
     - new
     - 0
     - 2.2, 16.1, 238.6
     - Metal1 to Metal3, Via1, Via2
   * - Two tie nets of the group
     - three spare inputs taken off
     - 27.1
     - 14.6
     - Metal1 to Metal3, Via1, Via2

The patch adds about 960 um of wire, nearly half of it in the detour of the
flop's next state through the group and back. No wire changed above Metal3,
and the grid, the pins and every cell are as they were, which the sign-off's
frozen check confirms.

In run release-1.2 the patch was timed at every corner with its own
extraction, against release 1.1's parasitics before the edit
(build/reports/eco_spares_timing.rpt). The
worst setup into the response flop at slow falls from +2.846 to +1.947 ns of
the 15 ns clk_cfg period, and its hold rises at every corner (+0.295 to
+0.537 ns at fast), since the term adds three gates and 470 um of wire. The
extra pin on each tapped net costs its other paths at most 1.14 ns of setup
(_001128_ at slow, +10.737 to +9.595 ns) and no hold.

Results
~~~~~~~

The layout of run closure-1 ended with the figures below, from its floorplan
and final reports, its area check and the floorplan check on its final layout.
Run release-1.0 rebuilt the same layout from a clean checkout and measured
59.3 mW on the workload and a static drop of 1.60 mV (0.13%) on the worst
rail, fed at all 16 TopMetal2 straps of each rail. Run release-1.1 kept that
placement and tree and added the crossing repairs: 55.7% final, 914,439 um2 of
standard cells, 1,791 hold-fix cells (22,357 um2, 2.44%), 59.5 mW and
1.59 mV (0.13%). Run release-1.2 changed only metal and vias of that layout,
so its placement figures are those of release 1.1; its power and drop are
59.5 mW and 1.59 mV (0.13%), as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
   * - Utilization at the floorplan (819,570 um2 of cells after scan and the macros over the core)
     - 52.5%
   * - Utilization of the final layout
     - 55.6%
   * - Standard-cell area
     - 912,529 um2
   * - Hold-fix cells
     - 1,570 cells, 19,828 um2, 2.17%
   * - Spare cells
     - 676 in 52 groups, 7,642 um2, 0.84%

150 MHz grade
-------------

The next digitizer runs its converter at 2.4 GS/s, which is four blocks at
600 MS/s each. Release 1.3 gives the block a second speed grade for it:
clk_core at 150 MHz (6.666 ns), clk_cfg at 75 MHz (13.332 ns, the same
generator divided by two, rising edges aligned, timed both ways) and
clk_scan at 25 MHz as before. Function, testbench, the latency of 13 cycles
in every lane, the outline and the pin positions are those of release 1.2,
and release 1.2 stays the 133.3 MHz product, rebuilt unchanged.

The grade is built from rtl/ in its own build folder (make grade-150) and has
its own sign-off configuration, signoff/delaware_tsc_150.toml with
design_150.json. It includes the same locked limits and adds two goals:
bench_msps at least 600 and period_ns at most 6.666. constraints/func.sdc
takes the clk_core period from CORE_PERIOD_NS (7.5 or 6.666), so both grades
are timed by one file, and the layout scripts take the grade's own settings
from FLOW_GRADE.

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

The specification's uncertainties, derates and port budgets in ns are
unchanged, so every clk_core path inside the block loses the 0.834 ns that
the period loses, and every clk_cfg path 1.668 ns. Port delays count from
the mean clock arrival at the block's registers (Budgets), so the tree's
insertion cancels out of the port budgets, save each port register's offset
from that mean. Sign-off holds that offset to 0.5 ns, the larger of 3% of the
period and 500 ps with memories in the domain. temp_bin, like the AXI
inputs, is first captured by a clk_cfg register (u_axi.cfg_temp_bin).

.. list-table::
   :header-rows: 1

   * - Path
     - 133.3 MHz
     - 150 MHz
   * - Register to register, clk_core, after 0.22 ns uncertainty
     - 7.28 ns
     - 6.446 ns
   * - Register to register, clk_cfg, after 0.45 ns uncertainty
     - 14.55 ns
     - 12.882 ns
   * - Macro read: left after 5.55 ns clock-to-output with derate and the uncertainty
     - 1.73 ns
     - 0.90 ns
   * - adc_* inside, after 3.0 ns outside and the uncertainty
     - 4.28 ns
     - 3.45 ns
   * - cor_* inside, after 3.4 ns outside and the uncertainty
     - 3.88 ns
     - 3.05 ns
   * - s_axi_* and temp_bin inside, after 7.5 ns outside and 0.45 ns uncertainty
     - 7.05 ns
     - 5.38 ns of 13.332 ns
   * - Crossings between clk_cfg and clk_core, before uncertainty and the 0.15 ns allowance
     - 7.5 ns
     - 6.666 ns

Release 1.1's worst slow path, the coefficient write-back from
u_coef.coef_b_q[34] to u_coef.wb_magnitude[12], held +0.643 ns at 7.5 ns and
would miss by about 0.19 ns at 6.666 ns. The macro read leaves 0.90 ns for
wire, the capture flop's setup and adverse skew. Run place-1 had the read
path at +0.96 ns at 7.5 ns, so about +0.13 ns at 6.666 ns before any clock
lead. The table below takes one read path of run grade-5 apart, at slow
with the sign-off parasitics. Its clock-to-output and setup come out below
the planning figures, which is most of its slack.

.. list-table::
   :header-rows: 1

   * - Part of u_coef_a A_DOUT[48] to u_coef.coef_a_q[48]
     - ns
   * - Period
     - 6.666
   * - Uncertainty
     - -0.220
   * - A_CLK to A_DOUT, with the 5% derate
     - -5.516
   * - Wire to the capture flop
     - -0.002
   * - Setup of sg13g2_sdfrbpq_1 at a 0.073 ns input slew
     - -0.325
   * - Clock reconvergence pessimism removed
     - +0.052
   * - A_CLK ahead of the capture flop's clock pin (1.465 and 1.531 ns)
     - +0.066
   * - Slack
     - +0.722

The crossing paths keep one clk_core period, so their setup falls by the
same 0.834 ns, from +2.550 and +2.890 ns on the release-1.0 layout. Hold
does not depend on the period, but the grade builds its own tree and repairs,
so the crossing check of make checks measures the allowance afresh on the
grade's layout.

Plan for the layout
~~~~~~~~~~~~~~~~~~~

We first placed and routed the unchanged RTL and flow at 150 MHz on the
release-1.1 floorplan (run grade-1) and read its worst paths, its global
route and its clock tree. Each change below answers one finding of that run
or of the runs after it, and applies to the grade alone, so that release 1.1
rebuilds with its own DEF and netlist. The runs are recorded in
runs/grade.rst and the release in runs/release-1.3.rst.

- Pins. The pin placer follows the netlist, and grade-1 moved 228 of the 253
  signal pins. The grade places every signal pin at release 1.1's layer,
  centre and size from eco/release-1.1.pins, a table generated from the
  release-1.1 DEF by scripts/pin_table.py, and make checks compares the
  final DEF with it. The side pins now reach 37.8 um above the datapath
  band, level with the rows at the spine ends, where their port registers
  are placed as before.
- Control band. Grade-1's global route overflowed 2,299 gcell edges (1,606
  on Metal3, 506 on Metal5), and 912 of its 972 congested gcells were
  horizontal in the control band between x = 500 and 900 um. That stretch is
  where the pins of u_stat2, facing south, and of u_stat0, facing north, lie
  across the band from each other, and where the statistics read mux gathers
  bank_q from all four banks (256 nets) while bank_din fans out to them. The
  hot gcells carried 25 to 28 tracks against 19 to 22. control_band is
  175 um instead of 135 um, and the row grid makes the band 173.86 um
  instead of 136.06 um, which adds about 90 tracks on each of Metal3 and
  Metal5, or 28%. The spine moves down by 37.8 um, the datapath band drops
  from 503.88 to 466.08 um, and its cell density rises from about 48% to
  52%, still well under the placement density of 62%. The north and south
  macro rows, the spine's x position and the outline do not move.
- Via resistance. The platform gives Via1 to Via4 2 ohm a cut, a tenth of
  the technology LEF's 20 ohm, and TopVia1 and TopVia2 a tenth of its 4.0 and
  2.2 ohm. Sign-off extracts with the LEF's values. With them in the flow's
  estimates, the global-route clock arrival of u_coef.set_sigma[0] at slow on
  the grade-1 layout came to 2.169 ns against 2.183 ns routed and extracted,
  where the platform's values gave 2.000 ns. The grade's estimates take the
  LEF's resistance for every cut layer.
- Clock tree. Grade-1's clk_core tree had 0.282 ns of skew on placement
  estimates and 0.632 ns routed, over the 0.6 ns limit. About 1,070 sinks
  behind clock gates reached 2.0 to 2.24 ns at slow while the other 5,300
  sat between 1.75 and 1.85 ns. Their branches hang from tree nets that join
  the control and datapath bands, which the tree builder takes as straight
  wires across the spine. Routed, such a net detours round a spine end (one
  of them, clknet_4_0, carried 0.336 pF of wire for two loads 440 and 490 um
  away). We judge the tree on global routes with the LEF's via resistance,
  where these detours show, and we did not split the tree at the spine.
  Tuning the tree on grade-2's global routes with the router's own tree
  repair was tried and undone by the tool, because its round raised skew
  (0.344 against 0.335 ns) and lost setup.
- Write-back. Its registers read coef_a_q and coef_b_q, which stand at the
  south-facing pins of the coefficient banks, and in grade-2 the placer put
  them north of the spine. On global routes, coef_a_q[33] then drove an
  sg13g2_inv_1 placed north of the spine whose output carried 0.36 pF at a
  slew of 2.25 ns, and setup missed by 0.648 ns after repair. This is
  release 1.1's finding of 0.40 pF through one buf_4 at 0.59 ns slew, made
  worse by the shorter period. The grade places the write-back registers
  (u_coef.wb_*) and the registers at the coefficient banks' pins
  (u_coef.coef_a_* and u_coef.coef_b_*) in a region 60 um deep from the
  lower edge of the banks' halo, across both banks. The region is closed to
  every other cell, so their logic sits just south of it, and only
  registered inputs from the estimator (lms_step and lms_tag) cross the
  spine.
- Memory reads. On the global routes, the grade moves each memory's clock
  pin up its branch to the first buffer that leads the memory's read capture
  registers by at least 0.25 ns at slow, by at most 0.45 ns, and still has a
  free load under the fanout limit of 8. A memory whose branch has no such
  buffer keeps its leaf, as u_stat2 does. The lead costs the write paths into
  the memory the same time, against about 3.8 ns of slack, and gives the
  A_DIN and A_ADDR hold paths the same time back. With the memories' clock
  pins leading, clk_core's skew counts from the earliest memory, so it must
  stay under 0.6 ns with them. Routed, with sign-off's parasitics, the leads
  came to 0.30 to 0.41 ns over the capture registers and 0.15 to 0.35 ns over
  the writers (run grade-5).
- Hold at fast. Hold repair adds cells as before. The grade's record gives
  them by class (make path-classes), with the worst setup at slow through
  the cells of each class.

RTL changes are kept to paths that a report shows the layout cannot close,
and none was needed.

Run release-1.3 signed the grade off from a clean checkout: setup +0.480 ns
at slow, hold +0.106 ns at fast, clk_core skew 0.546 ns at slow with the
memories, 1,763 hold-fix cells (2.56%), 52.7% at the floorplan and 55.8%
final, 66.7 mW and 2.10 mV on the workload at 6.666 ns. Its record,
runs/release-1.3.rst, sets each figure beside release 1.2's.

Power recovery
--------------

Four blocks at 600 MS/s carry the 2.4 GS/s digitizer, and release 1.3 draws
66.7 mW on the workload at 6.666 ns, so about 267 mW for the four. Release
1.4 is the 150 MHz grade re-laid out for power, with a goal of 60.0 mW on the
same workload, 10% under release 1.3, and every other target of the grade
kept. Function, the bench, the latency of 13 cycles in every lane, the
outline and the pins do not change. The figure is sign-off's power_mw from
the bench's workload run at 6.666 ns, at the typical corner, as for release
1.3, so the two compare like for like.

Release 1.3 by group and unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The breakdown below is scripts/power_breakdown.py (make power-breakdown) on
sign-off's power run of the release-1.3 layout (run release-1.3). Its groups
add up to sign-off's 66.737 mW. The clock network is every buffer, inverter,
clock mux and clock gate on a clock net, and the power of a register's own
clock pin counts with the registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - Share
   * - Registers
     - 6,691
     - 41.30
     - 61.9%
   * - Clock network
     - 1,112
     - 13.95
     - 20.9%
   * - Combinational, hold-fix cells included
     - 50,761
     - 11.48
     - 17.2%
   * - Memories
     - 8
     - 0.01
     - 0.0%

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers mW
     - Combinational mW
     - Total mW
   * - u_fir
     - 11.85
     - 4.43
     - 16.28
   * - Clock tree
     - 0
     - 0
     - 13.89
   * - u_corrector
     - 9.02
     - 3.00
     - 12.01
   * - u_estimator
     - 5.13
     - 2.64
     - 7.79
   * - u_coef
     - 4.65
     - 0.02
     - 4.69
   * - u_trim
     - 2.91
     - 1.30
     - 4.22
   * - u_stats
     - 3.33
     - 0.01
     - 3.34
   * - u_snapshot
     - 1.72
     - 0.00
     - 1.73
   * - u_window, u_bridge, u_axi and the rest
     - 2.71
     - 0.08
     - 2.79

Synthesized logic has flat names, so the script gives each such cell the
unit that most of its loads belong to. That assignment is a heuristic and
moves about 11 mW of combinational power between units. It does not touch
the registers, whose names keep their unit.

A register that sees a clock edge draws about 6.2 uW at 150 MHz whether or
not its value changes, which is most of the 41.3 mW. The datapath registers
of u_fir, u_corrector and u_trim load a new sample in every cycle, their bits
toggle on 14% to 30% of cycles, and no gate can save there. Of the 6,691
registers, 1,126 stand behind the 15 gates of release 1.3 (accumulators,
committed set, pending words, taps, trim, snapshot counters, register file).

Registers that hold while clocked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script counts a group as holding while clocked when each bit sees a
clock edge in every cycle and toggles on fewer than 1% of them. There are
214 such groups, 2,312 registers and 13.33 mW. The largest are below. None
of them stands behind a gate in release 1.3.

.. list-table::
   :header-rows: 1

   * - Group
     - Bits
     - mW
     - Loads when
   * - u_stats.bank_q
     - 256
     - 1.58
     - Every cycle, from the bank outputs, which change only after a read
   * - u_stats.bank_din
     - 256
     - 1.34
     - At a block end (blk_write), 32 times in the workload's 38,124 cycles
   * - u_snapshot.corrected_q, raw_q
     - 112
     - 0.73
     - Every cycle, from the bank outputs
   * - u_snapshot.corrected_din, raw_din
     - 112
     - 0.73
     - Only while a snapshot is taken
   * - u_coef.coef_a_q, coef_b_q
     - 128
     - 0.80
     - Every cycle, from the bank outputs
   * - u_coef.coef_a_din, coef_b_din
     - 128
     - 0.80
     - Only for a write-back or an AXI write
   * - u_coef.lms_tau, lms_sigma, lms_ready_tag
     - 135
     - 0.78
     - Once per channel of a write-back (wb_write)
   * - u_estimator.gradient0 to 3, gradient_shift, gradient_tag
     - 176
     - 0.88
     - At a block end
   * - u_estimator.lms_step, lms_tag
     - 71
     - 0.36
     - One cycle after a block end with LMS enabled
   * - u_stats.bank_addr, st_blocks, st_sat_toggle
     - 49
     - 0.28
     - At a block end or an AXI read of the statistics
   * - u_coef.wb_step and the write-back multiplier (wb_*)
     - 196
     - 1.20
     - During a write-back, about 40 cycles a block
   * - u_bridge.mreq_wdata, request_wdata, core_rdata
     - 160
     - 0.82
     - In the bridge's idle state, or at an AXI access
   * - u_coef.core_taps
     - 32
     - 0.21
     - At APPLY, across the clk_cfg to clk_core crossing

Measures
~~~~~~~~

Each gate is a tsc_clock_gate with scan_en as test enable, as in release
1.3, and its enable is a timed path with no exception.

- Read capture. A bank's output changes only at an edge where the macro
  sees A_MEN and A_REN, and the RTL never raises A_REN with A_WEN. A new
  register per bank (bank_read_done, coef_a_read_done and so on) holds the
  bank's read enable one cycle later and enables a gate for that bank's read
  register, so the register loads in the cycle after a read and holds
  otherwise. read_done has no reset. With the synchronous core reset it
  would clear at the same edge where a read already issued reaches the bank,
  and that read's data would never load (make check-read-gate-reset drops the
  reset 0 to 9 cycles into a read). After the bank's first read it always equals what a register
  loading every cycle would hold. Before that read both hold an undefined
  value that nothing reads. This is the one measure where a register keeps
  its old value in cycles where it used to load, so an assertion checker
  runs with the bench from outside tb/ (make check-read-gates): it
  keeps a shadow register that loads every cycle and compares it with the
  gated register in every cycle after the first read, and it checks that no
  consumer (stat_rdata, coef_rdata, snap_rdata with their answers, the
  loader's pending words, the write-back's read) takes the value before a
  read. Eight gates cover u_stats' four banks, coef_a_q, coef_b_q, raw_q and
  corrected_q, 496 registers and 3.12 mW in release 1.3.
  Release 1.5 also proves each of the four changed units equal to release
  1.2's at its outputs and macro pins by k-induction (make prove-gates).
- Write data and addresses. u_stats.bank_din, bank_addr and the block count,
  coef_a_din, coef_b_din, raw_din and corrected_din already load under an
  enable. Each group gets a gate whose enable is that load condition or the
  synchronous core reset, and the RTL keeps the enable, so the registers
  load exactly as before. Six gates, 545 registers, 3.15 mW.
- Block end and LMS step. The gradients load at blk_write, lms_step and
  lms_tag when gradient_valid, and lms_tau, lms_sigma and lms_ready_tag at
  wb_write. Three gates on the existing enables, 382 registers, 2.03 mW.
  These registers take the asynchronous core reset, which needs no clock
  edge, so their enables carry no reset term. The write-data groups take the
  synchronous core reset, which is why it is in their enables. gradient_valid
  and lms_valid stay on the free clock, because they change in the cycle
  after their enable.
- The tree below the gates. Each gate drives one group, and the tree builder
  builds a branch below it and balances it against the free branches. The
  coefficient banks' gates join their registers in the write-back region, so
  their branches stay short. Release 1.3 moved each memory's clock pin up
  its branch to lead its read capture registers by 0.25 to 0.45 ns. With the
  capture registers behind gates, they arrive after the memory's own leaf by
  the gate's delay, so release 1.4 leaves every memory on its leaf. That
  takes the memories off the early end of clk_core, which is where release
  1.3's skew of 0.546 ns came from. The layout runs below measure both.
- Not taken. The write-back's serial multiplier (wb_*) runs for about 40
  cycles a block and holds 1.2 mW, and it stays as it is. Sign-off's RTL
  check left 983 registers of release 1.3 undecided, with their next states
  covered by its random runs. They are the partial products of the
  datapath's multipliers (FIR 344, corrector 360, trim 117, estimator 74)
  with 73 registers of d_data and y_data, and 15 of wb_partial, so no gated
  group is among them. The bridge's registers load in its idle state
  across the clk_cfg to clk_core crossing, and the settings copy at APPLY
  also crosses. Gating them would move crossing registers for 1.1 mW, and
  they stay. The datapath loads every cycle. Sizing down cells with slack
  once routed would act on the 11.5 mW of combinational power, and is held
  back until the gates are measured.

Estimate and costs
~~~~~~~~~~~~~~~~~~

The enables of all 17 new gates are high on under 1% of cycles on the
workload, so their 1,423 registers save nearly all of their 8.30 mW. Their leaf
buffers, about 180 of release 1.3's 878 leaves at about 11 uW each, also stop
toggling, which saves about 2.0 mW more. The gates themselves draw about
2.2 uW each at the free clock. The sum is about 10.1 mW, for an estimate of
56.6 mW against the goal of 60.0 mW.

.. list-table::
   :header-rows: 1

   * - Measure
     - Registers
     - Release 1.3 mW
     - Estimated saving mW
   * - Read capture, eight gates
     - 496
     - 3.12
     - 3.1
   * - Write data and addresses, six gates
     - 545
     - 3.15
     - 3.1
   * - Block end and LMS step, three gates
     - 382
     - 2.03
     - 2.0
   * - Leaf buffers below the gates
     -
     -
     - 2.0
   * - Gates and read_done registers
     - 8
     -
     - -0.1
   * - Total
     - 1,423
     - 8.30
     - 10.1

The costs are these.

- Gate enable setup at slow. A gate's clock pin stands one branch above its
  registers, about 0.3 to 0.5 ns earlier, which the enable loses. Every new
  enable is a register or one gate from registers in the same unit
  (blk_write, a read_done register, write_a, wb_write, gradient_valid), so
  it has over 5 ns.
- Gated-branch skew. A gate adds its own delay and a branch, and the tree
  builder balances such branches coarsely. Sign-off holds clk_core to 0.6 ns
  with the memories' clock pins. Without the memory lead, the early end is
  the earliest free register rather than a memory.
- Hold at fast. The registers that write a memory now launch behind a gate,
  later than the memory's clock, which adds hold margin at A_DIN and A_ADDR,
  where release 1.3 spent 1.28% of its cell area on hold-fix cells. The
  read capture registers take data at least a clock-to-output after the
  memory's edge. The hold-fix share must stay at or under release 1.3's
  2.56%.
- Memory reads. Without the lead, a read path keeps what the gate's delay
  gives it. Release 1.3's u_stat2 read held +0.479 ns with no lead, so the
  read paths have margin before this.
- Area. 17 gates of 30.8 um2 and eight registers, about 0.1% of the cell
  area.

Plan for the layout
~~~~~~~~~~~~~~~~~~~

We placed and routed the gated RTL with release 1.3's flow first (run
power-1) and changed the flow only where a report of that run or a later
one showed the cause. Release 1.3 rebuilds from its own recovered sources
(make release-1.3), so these changes touch the 150 MHz grade alone, and
release 1.1 still rebuilds with its own hashes. The runs are recorded in
runs/power.rst.

- Power-1 drew 55.2 mW on the workload, but its routed clk_core skew was
  0.694 ns at slow. The memories, led by the route stage, stood at 1.573 to
  1.691 ns, while coef_a_din and coef_b_din reached 2.25 to 2.27 ns. Their
  gates stood outside the write-back region, 250 um from them on the spine,
  and drove them through three levels.
- Power-2 dropped the memory lead and put the coefficient banks' gates and
  read_done registers in the region. Skew fell to 0.392 ns, with the earliest
  sinks now registers. Sign-off's electrical check failed on adc_valid, whose port
  buffer the placement's setup repair had taken out along with 1,197 other
  buffers. That repair ran in release 1.3 too and spared the port buffers
  by chance, so the grade now holds them through it.
- Power-3 added read_done without reset and the held port buffers: 56.1 mW,
  skew 0.344 ns, setup +0.444 ns in the flow. The memory reads held
  +0.597 ns at slow on sign-off's parasitics, with the gates' delay as
  their lead. Its hold-fix share came to
  2.60%, above release 1.3's 2.56%, with 1,080 cells (1.46%) at the memory
  write pins against 908. The tree builder balances the gated writers against
  their memories' leaves, so at fast they trail by -0.03 to +0.10 ns, where
  release 1.3's lead had given -0.07 to +0.17 ns.
- Power-4 led each memory's clock pin against its writers instead, by at
  least 0.15 ns at slow and within 0.5 ns of the latest register. Three
  memories moved up one level, the delay chains at A_DIN held 925 cells
  against 970, but the share stayed at 2.61% and setup fell to +0.285 ns, so the
  lead was dropped again.
- Power-5 repaired hold on global routes to 0.05 ns instead of 0.1 ns, the
  ECO's own margin. The ECO then added 551 cells where it had added 358, and
  the share rose to 2.72%, so the margin stayed at 0.1 ns.

- Power-6 went back to power-3's flow and read its tree instead. 507 of its
  1,532 clock cells were inverters, which the builder had not used in
  release 1.3 and which come in pairs where one buffer serves. Built of
  buffers alone, the tree has 1,432 cells, its latency at slow is 1.65 to
  1.93 ns on estimates, and the gated writers trail their memories by 0.07
  to 0.20 ns at fast. The memory write pins took 890 hold-fix cells (1.19%),
  and the share fell to 2.41%. The workload drew 55.4 mW, with 10.88 mW in the clock
  network against power-3's 11.55 mW.

Power-6's flow is the release's.


Compact derivative
------------------

The chip carries four of these blocks, and release 1.4 takes 3.074 mm2 at
53% starting utilization. The chip floorplan wants area back, so release 1.6
is the 150 MHz grade (rtl/, release 1.4's RTL) laid out again on a 2:1
outline of at most 2.51 mm2, at 65% or more starting utilization. The die
limit is the derivative's own sign-off limit
(signoff/delaware_tsc_compact.limits.toml), which carries the grade's
clocks, uncertainties, port budgets and 600 MS/s; the 53% outline of the
specification stays that of releases 1.2 and 1.4, which are only rebuilt.
Every other target of the grade is kept: the same RTL, bench, constraints,
spares, memories, checks and power goal (release 1.4's 60.0 mW on the
workload). Utilization is the project's own measure, cells after scan plus
macros over the core, as the floorplan stage reports it. The derivative is
built by make GRADE=compact (make compact) in build/compact, with the grade's
settings and its own outline (FLOW_OUTLINE=compact), and signed off by
signoff/delaware_tsc_compact.toml. Its runs are recorded in runs/compact.rst
and the release in runs/release-1.6.rst.

This section was first written from release 1.4's placement and the first
compact runs (compact-0 to compact-2), then reviewed by working concrete
cases through it (R8-1 to R8-13 in doc/design_review.rst) before the
release layout, compact-6.

Outline
~~~~~~~

The floorplan stage of release 1.4's synthesis counts 824,474 um2 of cells
after scan and 723,114 um2 of macros, 1,547,588 um2 in all. The margins stay
16.8 um (35 sites) west and east and 18.9 um (five rows) north and south;
five rows are the fewest whole rows that clear 16.8 um. So the core is
W - 33.6 by H - 37.8 um, and the die height is a whole number of 3.78 um
rows.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core area for 65%
     - 1,547,588 / 0.65 = 2,380,905 um2
   * - Die height from (2H - 33.6) (H - 37.8) = 2,380,905
     - 1,118.43 um
   * - 296 rows (1,118.88 um), 4,662 sites wide (2,237.76 um)
     - die 2,503,785 um2, core 2,204.16 x 1,081.08 um, 64.95%: under 65%
   * - 296 rows, 4,658 sites wide (2,235.84 um, aspect 1.9983)
     - 65.003%, 107 um2 of core over the target
   * - 295 rows (1,115.10 um), 4,646 sites wide (2,230.08 um, aspect 1.99989)
     - die 2,486,762 um2, core 2,196.48 x 1,077.30 um = 2,366,268 um2, 65.40%
   * - Release 1.4 for comparison
     - die 3,074,406 um2 (2,479.68 x 1,239.84 um), core 2,940,286 um2, 52.6%

We take 295 rows. It keeps 0.4 points over 65%, where a 296-row die keeps
none, and it leaves 23,238 um2 under the 2.51 mm2 limit. The outline saves
587,644 um2 (19.1%), 249.60 um of width and 124.74 um of height.

Bands
~~~~~

The macro arrangement of release 1.1 is kept: u_stat2 and u_stat3 in the
north corners facing south, the spine (u_stat0 and u_stat1 facing north over
u_coef_a and u_coef_b facing south) centred, u_snap_raw and u_snap_cor in the
south corners facing north, with 20 um halos and 4.8 um between spine
memories. The data flow stays west to east in the datapath band, and every
signal that passes a spine end stays registered on both sides. The rows
snap the control band setting of 193.9 um to 192.76 um, five rows more than
release 1.4's 173.86 um, for the reason under Track demand. The datapath band
takes the rest of the saving.

.. list-table::
   :header-rows: 1

   * - Part (south to north)
     - Release 1.4 (um)
     - Compact (um)
   * - u_snap_raw, u_snap_cor
     - 118.78
     - 118.78
   * - Halo
     - 20.00
     - 20.00
   * - Datapath band
     - 466.08
     - 322.44
   * - Halo, spine, halo
     - 282.36
     - 282.36
   * - Control band
     - 173.86
     - 192.76
   * - Halo, u_stat2 and u_stat3
     - 138.78
     - 138.78
   * - Above the north row
     - 2.18
     - 2.18
   * - Core
     - 1,202.04
     - 1,077.30

Across the width, the spine of 1,574.08 um (two memories and the 4.8 um gap,
each memory on the site grid) leaves 311.04 um at its west end and 311.36 um
at its east end (436.16 in release 1.4). The north gap between u_stat2 and
u_stat3 is 627.20 um (876.80) and the south gap between the snapshot buffers
815.20 um (1,064.80).

Track demand
~~~~~~~~~~~~

scripts/cut_demand.py counts, on a placed layout, the signal nets whose box
of pins crosses a cut line; a net that crosses a vertical cut in a band needs
at least one horizontal track there. The horizontal layers are Metal3 and
Metal5, at 0.42 um pitch, with the router's adjustments of 0.5 and 0.15.

.. list-table::
   :header-rows: 1

   * - Band
     - Worst cut
     - Tracks (Metal3 + Metal5 after adjustment)
     - Share
   * - Control, release 1.4 (run compact-0)
     - 516 nets (x = 1,400 um, over u_stat1)
     - 173.86 um: 414 a layer, 207 + 352 = 559
     - 92%
   * - Control, compact at 173.86 um (run compact-2)
     - 572 nets (x = 1,500 um, under the west end of u_stat3)
     - 559
     - 102%
   * - Control, compact at 192.76 um (run compact-4)
     - 587 nets (x = 1,500 um)
     - 459 a layer: 229 + 390 = 619
     - 95%
   * - Datapath, release 1.4
     - 790 nets (x = 1,600 um)
     - 466.08 um: 1,109 a layer, 555 + 943 = 1,498
     - 53%
   * - Datapath, compact at 341.34 um (run compact-2)
     - 705 nets (x = 1,300 um)
     - 812 a layer: 406 + 690 = 1,096
     - 64%
   * - Datapath, compact at 322.44 um (run compact-4)
     - 686 nets (x = 1,300 um)
     - 767 a layer: 383 + 652 = 1,035
     - 66%

The nets across the control band's worst cut join the statistics banks'
pins, the read mux and the AXI logic. A narrower die brings the facing pins
of u_stat2 and u_stat0 (and of u_stat3 and u_stat1) into 473 um of overlap
on each side, where release 1.4 had 348 um, and the placer moved more cells
into the band (see below), so the compact placement put more nets across the
cut than release 1.4's. At 135 um (437 tracks) grade-1 overflowed there. The
first compact floorplan kept the control band at 173.86 um and gave the
whole saving to the datapath band; its worst control cut took 102% of the
tracks. Five rows move from the datapath band to the control band (run
compact-4), which brings the control cut to 95% and leaves the datapath band
at 66%. On the same clock and repair flow, the first global route
overflowed 235 gcell edges with the taller datapath band (run compact-3a)
and 96 with the taller control band (run compact-4), and setup on global
routes after repair was +0.015 ns against +0.315 ns. Neither floorplan left
a violation after detailed routing.

Vertically, the spine ends hold about 291 um of rows each, 607 tracks a
layer on Metal2 and Metal4, or 212 + 515 = 727 after the adjustments of
0.65 and 0.15, against 152 nets that crossed both spine ends of release 1.4
at the spine's middle height. The tightest spot of compact-6's global route
after repair, 103% of what detailed routing can fill, lies in the west spine
end at x = 259 to 288 um.

Placement density
~~~~~~~~~~~~~~~~~

Release 1.4's placement holds 873,086 um2 of cells (after scan, port and
repair buffers and spares) in 2,058,000 um2 of rows clear of the macros and
halos, 42%: 49% in the datapath band, 40% in the south gap, 8% and 18% in
the spine ends, 43% in the control band and 36% in the north gap. The
compact rows clear of the macros and halos hold 1,488,000 um2, so the same
cells fill 58.7% of them. The write-back region, 60 um under the coefficient
banks across both (94,445 um2), is closed to every other cell, and outside
it the datapath band's own cells (release 1.4: 616,000 um2 with the south
gap) need 75% of what the band leaves. The global placement density of
0.62 therefore binds in the datapath band, and its surplus goes into the
spine ends and, past them, the control band. We expected every part of the
core to come out near the cap. The placement of compact-4, which compact-5
and compact-6 share (scripts/cut_demand.py on its placed layout):

.. list-table::
   :header-rows: 1

   * - Part
     - Rows clear of macros and halos (um2)
     - Cells (um2)
     - Density
   * - Datapath band with the write-back region
     - 708,233
     - 412,099
     - 58.2%
   * - South gap
     - 107,627
     - 64,556
     - 60.0%
   * - West and east spine ends
     - 82,178 and 83,579
     - 49,464 and 48,212
     - 60.2% and 57.7%
   * - Control band
     - 423,393
     - 258,195
     - 61.0%
   * - North gap
     - 82,817
     - 48,232
     - 58.2%

Spares keep their 190 um grid, which on this core gives 12 columns, two rows
in the datapath band and one in the control band: 36 groups and 468 cells,
0.57% of the standard-cell area on the final layout of compact-6.

Pins
~~~~

The pins keep release 1.1's edges, layers, sizes and order: adc_*, clk_core
and rst_core_n west, cor_* east, AXI, temp_bin, clk_cfg and rst_cfg_n north,
scan pins and clk_scan south. flow/pins.tcl maps each pin's position along
its edge linearly from release 1.1's stretch of that edge to the same
stretch of the compact floorplan: side pins over the datapath band between
its halos (release 1.1 157.68 to 661.56 um, compact 157.68 to 480.12 um),
north pins between u_stat2 and u_stat3 (801.28 to 1,678.08 um, compact
801.28 to 1,428.48 um), south pins between the snapshot buffers (613.28 to
1,678.08 um, compact 613.28 to 1,428.48 um). Each centre then goes on a
track, 10 um clear of the stretch's ends and at least two tracks after its
neighbour, as in release 1.1. make release-1.6-pins writes the result from
the compact floorplan to eco/release-1.6.pins (scripts/pin_table.py), which
is committed, and make checks holds the final layout to it; the floorplan
check holds every layout to release 1.1's order on each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch used, compact (release 1.1)
     - Closest pitch
   * - West, Metal3
     - 51
     - y 174.72 to 469.98 um (184.38 to 651.42)
     - 0.84 um
   * - East, Metal3
     - 57
     - y 228.90 to 297.36 um (269.22 to 375.90)
     - 0.84 um
   * - North, Metal2
     - 126
     - x 811.68 to 1,418.40 um (811.68 to 1,668.00)
     - 0.96 um
   * - South, Metal2
     - 19
     - x 623.52 to 1,418.40 um (623.52 to 1,668.00)
     - 0.96 um

clk_core stands at y 469.98 um west, clk_cfg at x 811.68 um north and
clk_scan at x 636.48 um south.

Power grid
~~~~~~~~~~

The grid keeps release 1.4's straps: 2.2 um on TopMetal1 and TopMetal2 at a
pitch of 75.6 um, Metal1 rails, and Metal5 straps over the memories. On the
1,077.30 um core that gives 29 TopMetal2 straps, 14 on VDD and 15 on VSS (16
each in release 1.4), each 2,196.48 um long. At the power goal of 60 mW,
50 mA at 1.2 V, spread evenly and fed at both strap ends only, the worst
rail's 14 straps carry 3.6 mA each over 0.0145 ohm/sq x 2,196.48 / 2.2 =
14.5 ohm, which drops I R / 8 = 6.5 mV at the middle; the vias and lower
straps add about 0.4 mV (section Static IR drop), so 6.9 mV or 0.57%, under
the block's own 1.5% and the specification's 3%. Sign-off feeds every
TopMetal2 pin shape along its length, which gave 1.44 mV on release 1.4.
The same power now reaches the rows through 1,488,000 um2 instead of
2,058,000 um2, so about 1.38 times the current flows in each via stack and
rail, and we expect about 2 mV.

Clock trees
~~~~~~~~~~~

Release 1.4 left three clock figures thin or unexplained. Each is fixed at
its cause on the compact outline alone, so that releases 1.1 to 1.4 rebuild
with their own hashes.

- clk_core leaves. Release 1.4's clk_core tree had 1,117 leaf buffers
  (release 1.3's is given as 839 in runs/power.rst and 878 in section Power
  recovery; neither was recounted). On release 1.4's placement rebuilt here
  (run compact-0), the 32 gated groups cluster close to eight registers a
  leaf (u_stats.u_block_gate: 35 leaves for 273 registers), but the ungated
  registers under the clk_core mux take 789 leaves for 3,988 registers, 5.1
  a leaf, where 499 serve. Their leaves are mostly sg13g2_buf_2 (457 leaves
  of five registers, 235 of six). A wider cluster diameter did not change
  it (80 um: 823 leaves; 150 um: 795); a named cluster driver did
  (sg13g2_buf_4: 647; sg13g2_buf_8: 525). Left to choose, the builder sizes
  each cluster to the drive of the small buffer that it picks. Named as
  cluster driver on the compact outline (run compact-2), sg13g2_buf_8 gave
  885 leaves in all, but the clock network drew 15.05 mW on the workload
  against release 1.4's 10.88 mW, and the block 60.514 mW, over the goal of
  60.0 mW: a buf_8 loads the level above about four times as much as a
  buf_2, and draws more itself. With the builder's own drivers (run
  compact-5) the weak leaves made the routed clk_core tree 0.33 ns slower
  than compact-4's, and clk_scan's insertion 2.762 ns, over the limit. The
  compact flow therefore names sg13g2_buf_4 (run compact-6): 929 leaves,
  532 of them under the clk_core mux (7.5 registers a leaf). Aim: clock
  network power within about 0.1 mW of release 1.4's 10.88 mW, and the
  block at least 3 mW under its goal, because the workload's power binds
  and leaf count is no limit; compact-6 drew 10.97 mW in its clock network
  and 56.62 mW in all.
- clk_scan insertion. clk_scan enters at the south edge, is split beside its
  pin into one branch for each clock mux (clk_core's at the west pin,
  clk_cfg's at the north pin), and then passes the functional trees. In
  release 1.4 the cfg tree is delayed after its mux until the bridge's
  registers of both clocks see the same latency (seven buffers), and the
  scan branches were matched at the mux pins, so clk_scan passed the cfg
  tree's delay and the core branch was padded to the cfg branch, whose route
  around the spine is the longer. Its insertion came to 2.563 ns on
  estimates and 2.660 ns on sign-off. On the compact outline with release
  1.4's flow (run compact-1) the cfg branch runs about 1,900 um round the
  west spine end and reaches its mux 0.88 ns after the pin, and insertion
  reached 2.989 ns on estimates. The compact flow builds the cfg delay after
  the tree, from sg13g2_buf_4, buf_2 and buf_1 at the mux, until the
  bridge's registers of both clocks agree within 0.03 ns at slow, and puts
  it in front of the cfg mux on the clk_cfg side, so that clk_scan does not
  pass it. The scan branches are then matched at the bridge's registers of
  both domains, as the functional clocks are, and the port drives the two
  branch buffers without the split buffer of release 1.4. After the tree,
  clk_scan's insertion is about its core branch (0.33 ns at slow) plus the
  clk_core tree. Aim: 2.5 ns or less at slow on the routed layout, 0.2 ns
  under the limit, since routing added 0.10 ns to the estimate in release
  1.4; a flow target of 2.4 ns on estimates. Compact-6 came to 2.350 ns on
  estimates and 2.411 ns routed (make checks). Crossing skew stays aimed at
  0.25 ns, and the clk_cfg pin allowance at 0.15 ns each way at every corner
  is judged by make checks.
- Memory write-pin hold. Release 1.4's worst hold, +0.056 ns at fast, is
  coef_b_addr[1] into the coefficient bank, one of 17 memory write pins
  under 0.1 ns. Hold repair keeps 0.1 ns on global-route estimates, and the
  ECO on routed parasitics kept only 0.05 ns, so routing took the rest. The
  compact ECO gives the memory clock pins a hold uncertainty of 0.12 ns in
  place of the specification's 0.05 ns, so that their write pins are
  repaired to 0.12 ns on routed parasitics, and every other endpoint keeps
  the ECO's 0.05 ns. Aim: +0.1 ns or more at every memory write pin at fast
  on sign-off, which leaves 0.02 ns for the difference between the flow's
  extraction and sign-off's (0.014 to 0.018 ns on the worst crossing,
  section Crossing allowance). The first compact run with 0.1 ns at every
  endpoint (run compact-2) took the hold-fix share from release 1.4's 2.41%
  to 3.46%, which is why the margin is kept to the memories; compact-6 came
  to 2.58%.

The other clock settings stay: buffers alone, clusters of at most eight,
0.25 ns of skew aimed at by the builder, the write-back region and the
memories on their leaves.

Checks
~~~~~~

scripts/check_floorplan.tcl holds the compact layouts to their own outline:
the die at most 2,510,000 um2, utilization from 65% up to 72% (release 1.3
grew by 3.1 points from floorplan to final, so about 69% is expected, and
the same 7 points over the target as release 1.4's check allow), keep-outs,
pin edges, stretches and release 1.1's order on each edge, the macros'
corners and orientations, the chains and the layers. The crossing
allowance, the clock checks, the hold-fix share (under 8%, the
specification's limit), the pin table and the other checks of make checks
run on its final layout as on release 1.4's. make compact also writes the
derivative's hand-off views (GDS, LEF, Liberty at three corners, SPEF,
netlist, func and shift SDC) into build/compact/views, and CI runs its flow
through scan stitching with the floorplan check and the early sign-off.

Statistics memory derivative
----------------------------

The chip carries four blocks, and every memory instance brings its own BIST
collar, test time and halo. Release 1.7 is the compact derivative (release
1.6) with the four 256 x 64 statistics banks replaced by one
RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um). The coefficient banks
and the snapshot buffers stay. Five macros take 614,338 um2 where eight took
723,114 um2. The derivative's limits are its own
(signoff/delaware_tsc_stat1k.limits.toml): release 1.6's clocks,
uncertainties, port budgets, 600 MS/s and 60.0 mW, and a die of at most
2,360,000 um2. It is built by make GRADE=stat1k (make stat1k) in build/stat1k
with the compact derivative's clock and closure settings and its own outline
(FLOW_OUTLINE=stat1k), and signed off by signoff/delaware_tsc_stat1k.toml.
Its runs are recorded in runs/stat1k.rst.

RTL
~~~

Only the statistics unit changes. Its derivative, rtl/tsc_stats_1k.v,
defines module tsc_stats with the ports of rtl/tsc_stats.v, and
design_stat1k.json names it in place of rtl/tsc_stats.v, with the memory's
wrapper rtl/tsc_sram_1024x64.v. No file that releases 1.1 to 1.6 read
changes in the RTL, so their netlists cannot move. The flow files that all
products share (constraints/func.sdc, flow/, tools/) gain lines that act on
the stat1k outline or the 1024 x 64 memory alone, and releases 1.2, 1.4 and
1.6 are rebuilt to their hashes by make signoff to show it. tb/ is the locked
bench of release 1.5 and runs unchanged on the derivative.

The words, the block count, STATUS and the AXI request handshake are those of
release 1.6. What changes:

- One memory, word address {channel, block}: bits 9:8 the channel, bits 7:0
  the block number mod 256, as the window's address.
- One write data register of four words (256 bits, loaded at the block end as
  before), a write block register of 8 bits in place of the 32 address bits,
  and a write sequence of three registers.
- One read register of 64 bits behind one clock gate, in place of four.
- The memory's enable, read enable and address come from the grant
  combinationally. Every register in the fan-in of a memory pin is a
  clk_core register that takes the core reset synchronously or not at all:
  the bridge's core-side request registers (mreq_valid, mreq_write,
  mreq_sel, mreq_addr), the grant's busy and wait registers, the write
  sequence, the write block and write data registers, and the two read
  sequence registers, which have no reset. So a memory pin changes only at
  a clock edge, as section Resets of the interface requires, also while the
  asynchronous core reset is asserted. The answer registers take the core
  reset synchronously too. Note that the grant also needs the bridge's request to
  fall with the same synchronous reset: a request held through a core reset
  would otherwise be granted in every cycle of it, with reads back to back.

Read and write sequences
~~~~~~~~~~~~~~~~~~~~~~~~

The datasheet of the 1024 x 64 memory (Timing Characteristics) gives a
clock-to-output of 7.35 ns at the slow corner, 4.38 ns typical and 2.70 ns
fast, and states no cycle time. Its Liberty gives A_CLK a minimum pulse
width of 0.4 ns and no minimum period, so an access at every edge is within
its views, and the kit's model changes A_DOUT only on a read. At 6.666 ns a
read therefore takes two cycles. Edges are counted from the grant's cycle,
which ends at edge 1.

.. list-table::
   :header-rows: 1

   * - Cycle (ends at edge)
     - Release 1.6
     - Release 1.7
   * - 0 (1): grant
     - bank enable registered
     - memory takes the read at edge 1
   * - 1 (2)
     - bank takes the read
     - memory idle, no access at edge 2
   * - 2 (3)
     - read register loads
     - read register loads
   * - 3
     - answer to the bridge
     - answer to the bridge

The read register loads exactly at the second edge after the read and holds
otherwise, and the memory takes nothing at the edge between, so the data it
loads left the memory two periods earlier and was not disturbed. The answer
comes in the same cycle as in release 1.6, so every AXI answer at an idle
port keeps its cycle.

At a block end the four words load into the write data register at edge 1
and are written one a cycle, channel 0 first, at edges 2 to 5. A word waits
one cycle when the memory took a read at the edge before (a read granted in
the block end's own cycle), so the sequence ends at edge 6 at the latest. A
read is not granted while words remain, so it never meets the sequence on
the memory. A word can wait only behind a read granted in the block end's
cycle, and the port then has that read outstanding, so no second read can
arrive before the sequence ends.

.. list-table::
   :header-rows: 1

   * - Read request reaches the statistics unit
     - Release 1.6
     - Release 1.7
   * - Before the block end's cycle
     - Old word
     - Old word
   * - In the block end's cycle
     - Waits one cycle, new word
     - Granted at once, old word
   * - In the four cycles after it (five if a word waited)
     - Granted at once, new word
     - Waits until the fourth word is written, new word
   * - Longest wait
     - 1 clk_core cycle
     - 4 clk_core cycles

The block end's own cycle gives the old word because the grant may not depend
on blk_write, the estimator's register with an asynchronous reset. BLOCKS
counts at edge 1 as before and reaches clk_cfg through its synchronizer
later, and every window read passes the bridge after that, so a read that
software issues after it sees BLOCKS = k + 1 always returns block k's new
words. A core reset stops the sequence. Its synchronous copy falls at the second
edge after rst_core_n falls; the word on the memory's pins in the cycle
after that is still taken at the next edge, and the memory takes no write
after that edge until the next block end. The channels written by then
hold the new words and the others the old ones; a core reset asserted in the block end's own cycle can also stop the
words from loading, or load sums that the reset has partly cleared. So
block k's four words are not defined after a core reset asserted between
its block end's cycle and the end of its sequence, and every other block's
words keep their values. BLOCKS and STATUS read as after any core reset. A
cfg reset does not touch the sequence. Scan entry disables the memory
(scan_mode), so words not yet written are not written; the word on the
memory pins when scan_mode rises is not defined either, as in release 1.6,
and both resets are required after scan as before.

The multicycle exception
~~~~~~~~~~~~~~~~~~~~~~~~

constraints/func.sdc gives the path from the memory's clock pin to the read
register two cycles for setup and keeps hold at the read's own edge
(set_multicycle_path 2 -setup, 1 -hold, from u_stats.u_stat.u_macro/A_CLK to
u_stats.read_data), and nothing else. The lines act only where that memory
exists. make prove-stat-read proves by k-induction on the statistics unit,
for every input sequence with core resets in functional mode, that the
memory takes no access in the cycle after a read and that the read register
loads exactly in the second cycle after a read and at no other time. The
proof drives both core resets from one raw reset through the top's own
synchronizers and the bridge's request register with the synchronous
reset, leaves every other input and the memory's read data free in every
step, and closes at three cycles. The same run proves, from this section
and the interface's statistics sections, the write sequence (four writes in
channel order at {channel, block} in their edges, the words' layout, no
write elsewhere, no read while words remain, none after a core reset), the
block count, and the grant, answer cycle, wait limit and answer word of a
statistics request; those close at 13 cycles, and 16 are run, so that the
base case reaches answers and block-end writes. make check-bad-stat-read
shows it failing on 18 patched copies of the unit, each on the check named
for it. Both run in CI.

Read and write budgets
~~~~~~~~~~~~~~~~~~~~~~

The read path has two periods less the setup uncertainty, 13.112 ns, from
the memory's clock pin. Its clock-to-output carries the late derate of 5%.
Hold is judged at the launch edge, where the next access can change the
output, against the fast corner's clock-to-output with the early derate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock-to-output, derated
     - Register setup and wire
     - Setup slack (estimate)
     - Hold slack at the launch edge (estimate)
   * - Slow
     - 7.35 x 1.05 = 7.72 ns
     - 0.35 + 0.2 ns
     - 13.112 - 8.27 = +4.8 ns
     - 
   * - Typical
     - 4.38 x 1.05 = 4.60 ns
     - 0.25 + 0.15 ns
     - +8.1 ns
     - 
   * - Fast
     - 2.70 x 0.95 = 2.57 ns (early)
     - 
     - 
     - 2.57 - 0.05 uncertainty - 0.1 hold = +2.4 ns

The read register's clock passes its read gate, which adds about 0.6 ns at
slow (0.58 ns on release 1.6's snapshot read), so hold at fast gains about
0.3 ns over the table, and setup loses less than that to the memory's
later clock. The write pins (enable, read and write enables, address, data)
are a one-cycle path. Enable and address now come from the bridge's request
registers through the grant and an address multiplexer: about 0.4 ns
clock-to-output, three levels of logic and the wire from the bridge, which
the floorplan puts within about 500 um of the memory's control pins,
1.0 to 1.5 ns in all, against 6.666 - 0.22 ns of uncertainty and 0.48 ns
of the memory's worst address and enable setup at slow, so about +4.0 ns. Write data come from the write data register
through a four-way multiplexer, as short. Hold at the write pins is set by
the clock pin's latency against the register's; the compact ECO's hold
uncertainty of 0.12 ns at the memory clock pins stays, so every write pin is
repaired to +0.12 ns on routed parasitics. Aim: +0.1 ns or more at fast on
sign-off, as in release 1.6 (+0.141 ns). On run stat1k-14 the path classes,
with the sign-off run's parasitics, gave the statistics read +4.958 ns of
setup at slow and +2.468 ns of hold at fast, and the memory write pins
+0.100 ns of hold at fast (u_coef_b's A_DIN[44]).

Release 1.6's worst memory read, +0.460 ns at slow on sign-off of the
release build (u_snapshot.u_snap_cor.u_macro/A_DOUT[31] to
u_snapshot.corrected_q[31]), is set by the 256 x 64 memory itself: its clock
pin on the clk_core tree at 1.798 ns, 5.495 ns clock-to-output (5.22 ns
derated, into a 24.6 fF net), two rebuffers of 0.18 ns, against the read
register's clock behind the snapshot's read gate at 8.382 ns, less 0.22 ns
of uncertainty and 0.315 ns of scan flop setup. The read gate delays the
capture clock by about 0.58 ns, which the path needs. The snapshot buffers
keep their corners, orientation and read gates on the new outline, so the
floorplan does not move this path; only the clock tree's leaves can, by tens
of picoseconds.

Outline
~~~~~~~

The floorplan stage of the derivative's first synthesis (run stat1k-1)
counts 817,104 um2 of cells after scan, 7,370 um2 under release 1.4's
824,474 um2: three read registers, 24 address bits and their multiplexer go,
and a write data multiplexer and the write sequence come. With 614,338 um2
of macros that is 1,431,442 um2. The margins stay those of release 1.6.

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core area for 65%
     - 1,431,442 / 0.65 = 2,202,218 um2
   * - Die height from (2H - 33.6) (H - 37.8) = 2,202,218
     - 1,076.7 um
   * - 285 rows (1,077.30 um), 4,489 sites wide (2,154.72 um)
     - core 2,204,904 um2, 64.92%: under 65%
   * - 284 rows (1,073.52 um), 4,473 sites wide (2,147.04 um, aspect 2.00000)
     - die 2,304,890 um2, core 2,113.44 x 1,035.72 um = 2,188,932 um2, 65.39%
   * - Release 1.6 for comparison
     - die 2,486,762 um2 (2,230.08 x 1,115.10 um), 65.40%

We take 284 rows and 4,473 sites: 65.39% and 55,110 um2 under the 2.36 mm2
goal. The outline saves 181,872 um2 (7.3%) against release 1.6.

Floorplan
~~~~~~~~~

The 336 um tall memory is the new constraint. Release 1.6's spine, two
rows of banks across 1,574 um of the core's width, leaves the nets between
the datapath band and the control logic two spine ends of 270 um on this
narrower core (311 um on release 1.6's), and a memory on top of that spine
or beside it in a corner narrows what is left. We laid out three
arrangements, each judged at placement and at the route stage's global
route after repair (runs stat1k-1 to stat1k-13, runs/stat1k.rst):

- Memory in the north-east corner over the spine's east end, with release
  1.6's spine of coefficient banks. The east spine end then opens only into
  the channel under the memory, so every net from the east of the datapath
  band to the control logic, the estimator's write data and the corrected
  snapshot's read data to the bridge among them, runs west through that
  channel. Its global route overflowed by 3,205 tracks with a 75.58 um
  channel and still by 310 with 151.18 um.
- Memory in the middle of the north edge over the spine, both spine ends
  open into the north corners. 121 tracks over on the best split, but
  setup on global routes swung from +0.202 to -0.755 ns with the spare
  grid alone changed, on snapshot read paths that the placer put on both
  sides of the spine and that the router took round a spine end. A 40 um
  passage through the spine fixed those paths (+0.251 ns, +0.243 ns routed)
  but filled to 135% of its adjusted capacity at every width tried.
- Coefficient banks in the north corners, the memory alone as the spine.
  This is release 1.6's arrangement with the two north corner banks taken
  by the coefficient banks and the spine by the one memory: 784 um wide
  instead of 1,574 um, so each spine end is 664 um. The wire length fell by
  17% against the first arrangement, setup on global routes came to
  +0.435 ns, and 51 tracks on 43 gcell edges stayed over the adjusted
  capacity, at the memory's north-east corner and under u_coef_a's
  south-east corner, with the tightest spot at 98% of what detailed routing
  can fill.

We take the third (run stat1k-13). The coefficient banks face south
(R0) over the control band, with the write-back region under each. The
memory faces north (MX) into the control band, where the bridge reads it
and the estimator's write data arrive from the east region; its clock,
enable and address pins lie in the middle of that edge, under the north
gap where the bridge and the AXI logic sit at the north pins. The
datapath band runs under the memory from the west pins to the east pins as
before, and the snapshot buffers keep the south corners.

.. list-table::
   :header-rows: 1

   * - Part (south to north)
     - Release 1.6 (um)
     - Release 1.7 (um)
   * - u_snap_raw, u_snap_cor
     - 118.78
     - 118.78
   * - Halo
     - 20.00
     - 20.00
   * - Datapath band
     - 322.44
     - 188.98
   * - Halo, spine, halo
     - 282.36 (two rows of banks)
     - 376.46 (u_stat)
   * - Control band
     - 192.76
     - 190.54
   * - Halo, north row
     - 138.78 (u_stat2, u_stat3)
     - 138.78 (u_coef_a, u_coef_b)
   * - Above the north row
     - 2.18
     - 2.18
   * - Core
     - 1,077.30
     - 1,035.72

Beside the memory the regions run from the datapath band to the control
band, 644.32 um wide on each side and 566.98 um tall. The north gap between
the coefficient banks is 544.16 um (release 1.6: 627.20 um), the south gap
732.48 um.

Track demand
~~~~~~~~~~~~

scripts/cut_demand.py counts the nets across cut lines of a placement, as
for release 1.6. On stat1k-13's placement:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets (worst)
     - Tracks (after the router's adjustment)
     - Share
   * - Datapath band, vertical cuts x = 300 to 1,900 um
     - 397 (x = 1,300 um)
     - 188.98 um: 449 a layer, Metal3 224 + Metal5 381 = 605
     - 66%
   * - Control band, x = 700 to 1,400 um
     - 548 (x = 800 um)
     - 190.54 um: 453 a layer, 226 + 385 = 611
     - 90%
   * - Regions beside the memory, x = 300, 500, 1,600, 1,800 um
     - 724 (x = 500 um)
     - 566.98 um: 1,349 a layer, 674 + 1,146 = 1,820
     - 40%
   * - Spine ends, horizontal cut y = 550 um (vertical demand)
     - 603 west, 557 east
     - 644.32 um: 1,342 a layer, Metal2 469 + Metal4 1,140 = 1,609
     - 37% and 35%

The band heights come from the global routes. With a datapath band of
264.58 um and a control band of 114.94 um (stat1k-11), the control band's
worst cut held 535 nets on 368 tracks (145%) and its two ends, between the
coefficient banks' inner corners and the memory's top corners, overflowed
by 1,074 tracks. Ten rows more for the control band (stat1k-12) left 128
tracks, and ten more (stat1k-13) 51, with the datapath band's worst cut at
66%, as in release 1.6.

The 43 edges left over the adjusted capacity are gcells at the memory's
north-east corner (x 1,454 to 1,469 um, y 698 to 806 um) and under
u_coef_a's south-east corner (x 778 to 799 um, y 820 to 914 um), each one
or two tracks over. The adjusted capacity is the physical track count less
the router's reductions (Metal2 65%, Metal3 50%, Metal4 and Metal5 15%),
which keep room for the pin access and vias of standard cells; a gcell
that a memory partly covers keeps only the tracks beside it, and the router
reports every one of these edges with physical tracks left. We start
detailed routing from there, and it must end with no violation.
runs/stat1k.rst gives the edges with the tracks left at each.

Placement density
~~~~~~~~~~~~~~~~~

The global placement density stays 0.62. The datapath band of 188.98 um
holds 399,398 um2 of rows clear of the halos, where release 1.6's band held
412,099 um2 of cells, so part of the datapath moves up beside the memory,
as the FIR did beside the spine ends in release 1.6. On stat1k-13's
placement every part came out between 56% and 62%:

.. list-table::
   :header-rows: 1

   * - Part
     - Rows clear of macros and halos (um2)
     - Cells (um2)
     - Density
   * - Datapath band
     - 399,398
     - 245,147
     - 61.4%
   * - Regions west and east of the memory
     - 365,329 and 365,511
     - 208,019 and 206,827
     - 56.9% and 56.6%
   * - Control band over the memory
     - 142,503
     - 86,120
     - 60.4%
   * - North gap
     - 71,066
     - 42,248
     - 59.4%
   * - South gap
     - 82,215
     - 48,004
     - 58.4%

The write-back region, 60 um under each coefficient bank, is closed to
every other cell as before.

Pins
~~~~

The pins keep release 1.1's edges, layers, sizes and order, mapped as in
release 1.6: side pins onto the datapath band between its halos, north pins
between the north corner memories (now the coefficient banks, x = 801.28
to 1,345.44 um), and south pins between the snapshot buffers. make
release-1.7-pins writes the result to eco/release-1.7.pins, and make checks
holds the final layout to it.

Power grid
~~~~~~~~~~

The grid keeps release 1.6's straps: 2.2 um on TopMetal1 and TopMetal2 at
75.6 um, Metal1 rails, and horizontal Metal5 straps of 1.8 um at 9 um over
every memory, joined to the memories' Metal4 supply pins and to TopMetal1.
The 1,035.72 um core takes 28 TopMetal2 straps, 14 on each net, each
2,113.44 um long (run stat1k-14's DEF), and 56 TopMetal1 straps. At 60 mW,
50 mA at 1.2 V, spread evenly and fed at both strap ends only, each strap
carries 3.57 mA over 0.0145 ohm/sq x 2,113.44 / 2.2 = 13.9 ohm, which drops
I R / 8 = 6.2 mV at the middle, with about 0.4 mV in the vias and lower
straps, so 6.6 mV or 0.55% under the block's own 1.5%. The memory in the middle of the
core is fed by 37 of its own Metal5 straps, each 784 um long across it and
joined to the ten vertical TopMetal1 straps above it. At the workload's
rate of one block end in about 1,200 cycles it takes about 0.5 million
words a second in writes. Its Liberty puts 110.92 pJ on the clock pin for a
write (118.11 pJ with the read enable high as well, which the unit never
does) and 91.83 pJ for a read, at typical, so the writes draw about
0.056 mW, against about 0.032 mW for four 256 x 64 banks written once each
(63.44 pJ a write); the bench's statistics reads, about a million a second,
add 0.09 mW. Its typical leakage is 0.79 uW. The first issue of this
section gave 0.25 and 0.15 mW for the writes, about 4.5 times too high. Sign-off's
power run gives the memory a figure from its own Liberty, and make
memory-power sets the accesses counted from the enables' activity beside
it (runs/release-1.7.rst, section Power). Sign-off feeds every
TopMetal2 pin shape along its length, which gave 2.31 mV on release 1.6;
with 7% less core and about the same current, we expect about 2.4 mV. Run
stat1k-14 measured 1.98 mV (0.17%) on VDD at 55.06 mW.

Clock trees
~~~~~~~~~~~

The compact derivative's clock flow stays: sg13g2_buf_4 as cluster driver,
the cfg delay in front of the cfg mux, the scan branches matched at the
bridge's registers, and the ECO's 0.12 ns hold uncertainty at the memory
clock pins. One statistics clock pin replaces four and one read gate four,
so the tree has three fewer memory clock pins and three fewer gated
groups.

- clk_core: insertion about release 1.6's 2.048 ns, skew under 0.35 ns.
  The memory's clock pin lies in the middle of its north edge (x about
  1,067 um, y 703 um), near the read register and the bridge.
- clk_scan: 2.5 ns or less at slow on the routed layout (release 1.6:
  2.411 ns).
- Memory write pins: +0.1 ns or more of hold at fast (release 1.6:
  +0.141 ns, at the cost of 455 hold-fix cells over release 1.4, which the
  0.12 ns uncertainty brings). One statistics memory has 77 write pins
  (data, address and the three enables) where four banks had 300, so fewer
  pins take that repair.
- Clock power: about release 1.6's 10.97 mW less three memory clock pins
  and three read gates; about 10.8 mW.

Run stat1k-14 came to clk_core 1.904 ns (skew 0.339 ns), clk_cfg 1.779 ns,
clk_scan 2.235 ns at slow (make checks), 10.70 mW in the clock network and
55.06 mW in all on the workload.

Spares
~~~~~~

Spares keep their 190 um grid: 11 columns on this core (2,113.44 / 190),
two rows in the datapath band and three over the 566.98 um from the
datapath band to the north row. The datapath band of 188.98 um would take
one row by the same rule; it holds most of the cells, so it takes at least
two, as every other outline's datapath band does. A grid point that falls
on the memory or its halo takes no group: 45 groups and 585 cells,
6,613 um2.

Checks
~~~~~~

scripts/check_floorplan.tcl holds the derivative to its outline (die at
most 2,360,000 um2, utilization from 65% up to 72%), the keep-outs, pin
edges, stretches and order, the five macros' corners and orientations,
chains and layers. The crossing allowance, the clock checks, the hold-fix
share, the pin table and the scan shift run on its final layout, and make
stat1k writes its hand-off views into build/stat1k/views. CI runs the
derivative's lock, design, bench, coverage and mutants, the statistics read
proof with its bad inputs, and its flow through scan stitching with the
floorplan check and the early sign-off. Early sign-off reads the
constraints on the stitched layout, where a constraint that matches
nothing would show.
