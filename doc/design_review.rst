Design review
=============

The plan was reviewed twice against the requirements before RTL: once on
ordinary operation, limits and budgets (DR-1 to DR-12), and once more by
working concrete cases through it (R2-1 to R2-6). A third review read the
frozen RTL, the bench and the first sign-off record (R3-1 to R3-7), and a
fourth read release 1.0 for what the chip can hold at the block's clock pins
(R4-1 to R4-3). A fifth read release 1.1 (R5-1), and a sixth read the plan
of the 150 MHz grade by working concrete cases through it (R6-1 to R6-13),
and a seventh read the plan of the power recovery in the same way (R7-1 to
R7-14), an eighth the plan of the compact derivative (R8-1 to R8-13), and
a ninth the plan of the statistics memory derivative (R9-1 to R9-9).
Each row
gives the failing case, its severity, the fix now in the plan, and the bench
run or flow run that shows it. Bench runs are named by their plusargs (for
example test=workload).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - DR-1
     - With channel = cycle mod 4, channel c only sees samples 16q + 5c, so a tone at a multiple of fs/32 (100 MHz is 3/16 fs) gives the same wrong correlation in every block and drives the skews to their limits
     - high
     - An LFSR permutes the channel order inside each group of four cycles; each channel keeps 256 samples a block
     - test=tone316
   * - DR-2
     - A temperature change one cycle before a boundary lets the trim stages take the new bin and the skew stages the old one, and an LMS step measured on the old bin lands on the new one
     - high
     - Selection and set commit together at one boundary; the pending set is frozen while its boundary is in the pipeline; LMS steps are tagged, written back to their own word and applied only if their selection is still committed
     - test=sets
   * - DR-3
     - A core reset just before the clk_cfg edge that captures a bridge response clears the response between edges, so tsc_axi can return a half-cleared word with OKAY or hang
     - high
     - Crossing flip-flops take their reset synchronously; each reset state enters the other domain through a two-flop synchronizer; an outstanding request ends with SLVERR
     - test=core_reset, test=cfg_reset, crossings check
   * - DR-4
     - A reset of one domain cleared settings that the other domain went on using, or left the datapath on reset coefficients
     - high
     - The core keeps its own settings copy and commits a loaded set before it accepts samples; the first block after reset makes no LMS step
     - test=core_reset, test=cfg_reset
   * - DR-5
     - One invalid input cycle corrupts six slopes and two second differences, and one such product biases a block sum by about the whole residual
     - high
     - A window-valid rule excludes samples whose cycles n - 1 to n + 2 were not all valid; such a block makes no LMS step and is marked
     - test=gaps
   * - DR-6
     - Macro write hold at slow needs two delay cells a bit, about 2,230 cells (6.8%), and 9.7% with byte masks driven
     - high
     - Whole-word writes with A_BM tied high; macro clock pins tapped ahead of their input registers
     - First routed run, hold-fix share by group (not run yet)
   * - DR-7
     - 32-bit statistics sums wrap above -6 dBFS and step the skew the wrong way
     - medium
     - Full-width sums feed the LMS; the stored fields are saturated slices with a flag
     - test=fullscale
   * - DR-8
     - Taps written over several registers commit half written when a boundary falls between the writes
     - medium
     - One APPLY register; the core copies every setting at once and commits at a boundary
     - test=sets
   * - DR-9
     - sigma stays at zero while tau converges, leaving about 23 LSB at 0.4 fs
     - medium
     - The write-back recomputes sigma = tau^2 / 2 for each channel
     - test=workload
   * - DR-10
     - The macro rows were wider than the core, and the cell area left 7 um2 for each non-flop cell
     - medium
     - Core sized from the measured cell area at 53%; gaps derived from the core width
     - First floorplan run (runs/)
   * - DR-11
     - clk_scan reached the two tree muxes through branches 945 um apart, adding 0.17 to 0.40 ns of skew in shift
     - medium
     - One split near the south pin into two matched branches; the cfg balancing delay after its mux
     - Clock tree run in shift mode (not run yet)
   * - DR-12
     - A block that spends the whole 3% IR-drop limit leaves nothing for the chip grid
     - medium
     - Designed for 1.5%; the integration notes state the measured drop, the strap pitch and the feed assumption
     - Sign-off ir figure (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R2-1
     - An estimator that correlates y with the slope of uncorrected samples settles where its mean is zero, which near fs/4 pulls a correct lane towards the raw skew of its neighbours
     - high
     - The LMS is driven by adjacent-channel products of corrected samples only; the y * d sums are stored for software and do not steer it
     - test=workload, test=tone316
   * - R2-2
     - A late LMS write-back of a whole word after a selection change copies the new bin's gain and offset into the old bin, and after a swap overwrites a fresh AXI write
     - high
     - The write-back is an uninterrupted read-modify-write that changes only tau and sigma; AXI writes to a bank wait for its pending write-backs, which are pending from the block end (R3-1)
     - test=axi, test=meet, test=early_writes
   * - R2-3
     - Asynchronous assertion of rst_core_n moves a macro's address or data inside its hold window and can corrupt a stored word
     - high
     - Registers that drive macro pins take a copy of the core reset that is synchronized in assertion too, as a synchronous reset, and so does every register whose output reaches them through logic; on the clk_cfg side the applied settings, the apply toggle, the bridge request and the registers they load from take the cfg reset synchronously. A window write is answered at the edge that takes it into the pin registers, and the bridge holds the answer through a core reset (plan, section Resets)
     - test=core_reset (bank contents after reset, and a reset at each of the first six cycles after a high half's address handshake, to the shadow and to the active bank); make check-reset-fanin on each product's synthesized netlist
   * - R2-4
     - Settings applied while the converter is stopped never commit, because a boundary needs 1,024 valid cycles
     - medium
     - An idle boundary commits a complete pending change after 16 idle cycles and discards the partial block
     - test=gaps (its idle-boundary part)
   * - R2-5
     - A memory request waiting behind a capture outlives rst_cfg_n and answers the next AXI access
     - high
     - The core cancels waiting requests while the cfg reset is seen; tsc_axi accepts nothing after release until the bridge is empty
     - test=cfg_reset
   * - R2-6
     - A core reset in the middle of programming commits half-written settings, and the applied values are lost
     - medium
     - tsc_axi keeps an applied copy that only APPLY updates; the core takes it on apply and after its reset
     - test=core_reset

Review of the frozen RTL
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R3-1
     - A high-half AXI write to the bank just swapped out, issued from 4 cycles before to 12 cycles after a block end, returns OKAY and is then overwritten by the LMS write-back of that block, whose step arrives 18 cycles after the block's last sample. No listed bench run wrote that early
     - high
     - The coefficient controller marks the write-back pending from the block end and holds AXI writes to its bank until it has landed
     - test=early_writes
   * - R3-2
     - At TAPS = 5 the tap registers hold h3 and h4 in four copies (staging, applied, core and committed), 128 flops that the FIR never reads
     - low
     - Only h1 to h\ :sub:`J` are stored; the other fields read as zero and ignore writes
     - test=axi (TAP_A and TAP_B read-back)
   * - R3-3
     - The layout carries no spare cells, so a logic fix after tape-out needs a base-layer change
     - medium
     - 52 spare groups over the datapath and control bands, placed after stitching with inputs tied and outputs open
     - make checks (floorplan check on the final layout)
   * - R3-4
     - The layout picture shows mostly the supply grid; macros and placement cannot be read
     - low
     - The picture hides the supply nets and fill and labels each memory by its instance name; a routed picture is kept with the run record
     - doc/layout.png, runs/release-1.0.png
   * - R3-5
     - The run records give slacks but not the paths behind them
     - low
     - scripts/path_lines.py prints the worst setup, hold and crossing paths from the sign-off reports into the record
     - runs/release-1.0.rst
   * - R3-6
     - The README gives figures from different runs under one heading (about 55,000 placed cells against 58,246 in the run record)
     - low
     - Every README figure is taken from the release run that it names
     - README, runs/release-1.0.rst
   * - R3-7
     - The floorplan check stops on the routed DEF, because it counts fill cells and fails on its own layer query, so the final layout was never held to the floorplan targets
     - medium
     - Fill, decap, tap and end cells are skipped by their LEF class, wires are read through the decoder, and the check runs on the final layout in make checks; two bad inputs show it failing
     - make checks, make check-bad-inputs

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R4-1
     - The chip's clk_cfg pin arrives 0.15 ns early against clk_core, which two trees balanced to four copies of the block can leave. Release 1.0 was closed with the pins aligned and takes 0.068 ns early at fast: at 0.15 ns the bridge path u_bridge.request_addr[5] to u_bridge.mreq_addr[5] misses hold by 0.082 ns. Its integration note asked the chip for under 0.1 ns, more than the layout takes
     - high
     - Once the tree stands, the flow repairs every path between the two clocks for 0.15 ns of pin skew on top of the specification's uncertainty; make checks times the routed layout with the clk_cfg pin 0.15 ns early and late at every corner
     - make checks (check-crossings), runs/release-1.1.rst
   * - R4-2
     - The flow's routed extraction took resistance from the rules file, whose vias have about a tenth of the technology LEF's 20 ohm a cut. On the long clk_core branches that is a third of sign-off's resistance, so the flow read the worst crossing hold at fast as +0.146 ns where sign-off read +0.068 ns, and its routed hold repair stopped short
     - medium
     - The routed extraction takes resistance from the technology LEF, as sign-off does; the same path then reads +0.082 ns
     - runs/crossing-1.rst
   * - R4-3
     - The release-1.0 record gave +2.881 ns (clk_core to clk_cfg) as the worst crossing setup. The sign-off tables keep only the worst path into each endpoint, and u_axi.cfg_apply_toggle to u_coef.core_taps[12] (+2.550 ns, clk_cfg to clk_core) was hidden behind that endpoint's own-clock path
     - low
     - Crossing figures come from the crossing check, which times every path between the two clocks; the path excerpts leave crossings to it
     - runs/release-1.1.rst

Review of release 1.1
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R5-1
     - A write to the read-only registers ID or BLOCKS returns OKAY, while a write to a read-only window returns SLVERR. The chip's register driver checks every write response, so its self-test cannot tell a stray write to either register from a good one
     - medium
     - The specification answers such a write with SLVERR and changes nothing (doc/interface.rst, section Register responses). On the fabricated base layers of release 1.1 the response flop's next state gains the term on metal alone, with a MUX2, an AOI21 and an inverter of spare group control_0_3 (doc/plan.rst, section Metal-only ECO)
     - test=axi, test=core_reset, test=cfg_reset (make sim-eco, make check-bad-bench), runs/release-1.2.rst

Review of the 150 MHz grade plan
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R6-1
     - The memory clock lead counts in clk_core's skew. A memory pin 0.45 ns ahead of registers that already spread over 0.3 ns leaves about 0.05 ns of the 0.6 ns limit, and grade-1's routed spread was 0.632 ns on its own
     - high
     - The lead stops at the first buffer 0.25 ns ahead of the capture registers, never beyond 0.45 ns, and a memory whose branch has no such buffer with a free load keeps its leaf (u_stat2 in grade-6). make checks measures clk_core's skew with the memory pins at every corner in func and shift
     - grade-6: 0.546, 0.423 and 0.358 ns at slow, typical and fast; runs/release-1.3.rst
   * - R6-2
     - Nothing in the plan changes the tree nets that cross the spine, such as clknet_4_0 with 0.336 pF of wire, so the routed skew of grade-1 could return
     - high
     - The taller control band and the LEF's via resistance put the detours into the estimates that the repairs and the lead are judged on. The tree was not split at the spine. The router's own tree repair on global routes was tried and undone by the tool (section 150 MHz grade)
     - grade-5: u_coef.set_sigma[0] at 1.600 ns against 2.072 ns in grade-1, registers within 1.55 to 1.86 ns at slow; runs/grade.rst
   * - R6-3
     - The port budgets of 3.45 and 3.05 ns seem to leave no room for the tree's insertion at the cor_* and adc_* port registers
     - high
     - None needed in the layout: port delays count from the mean clock arrival at the registers, so insertion cancels save each port register's offset from the mean, which sign-off holds to 0.5 ns. The plan now says so
     - Sign-off clocks check, port registers: 0.445 ns in grade-1, 0.150 ns in grade-5; runs/release-1.3.rst
   * - R6-4
     - The capture clock of temp_bin is not stated; on clk_core its budget would be -1.05 ns
     - medium
     - temp_bin is first captured by u_axi.cfg_temp_bin on clk_cfg; the plan says so
     - make path-classes: temp_bin paths in the input class on clk_cfg, crossings start at u_axi.cfg_temp_bin
   * - R6-5
     - clk_cfg paths lose 1.668 ns, not 0.834 ns, and nothing ties clk_cfg to twice the clk_core period
     - medium
     - A clk_cfg row (14.55 to 12.882 ns) in the budget table; constraints/func.sdc makes clk_cfg 2 x CORE_PERIOD_NS with edges aligned
     - grade-6: worst AXI output +0.563 ns at slow (s_axi_rdata[9]); runs/release-1.3.rst
   * - R6-6
     - The crossing allowance of 0.15 ns each way is not measured for the grade, whose tree and repairs are new
     - medium
     - make checks runs the crossing check on the grade's layout with the sign-off parasitics, as for release 1.2
     - runs/release-1.3.rst
   * - R6-7
     - The read-path figures do not reconcile: place-1 predicts +0.13 ns without lead, grade-1 implies about +0.70 ns
     - medium
     - The plan takes one read path of grade-5 apart: clock-to-output 5.516 ns, setup 0.325 ns and 0.066 ns of lead leave +0.722 ns
     - make path-classes: macro read class at slow, +0.722 ns in grade-5, +0.479 ns in grade-6 (u_stat2, no lead)
   * - R6-8
     - The write-back region is undefined (depth, type, members) and could push the A_DOUT capture registers away from the pins
     - medium
     - The region is 60 um deep from the lower edge of the coefficient banks' halo, across both banks, closed to other cells, and holds u_coef.wb_* with u_coef.coef_a_* and u_coef.coef_b_*. In grade-5, with the write-back registers alone, the capture registers stood 50 to 95 um from the banks
     - grade-6: 496 registers at 33% density, coef_a_q 27 um from the banks' edge on average, write-back setup +0.761 ns at slow
   * - R6-9
     - No run shows the grade closing, nor its hold-fix share, shift-mode clocks or starting utilization
     - medium
     - The closing run is recorded with every figure of the grade's targets
     - runs/release-1.3.rst
   * - R6-10
     - The taller band may not clear a whole column at 28 of 19 tracks
     - medium
     - Measured on the grade's own global routes
     - grade-5 and grade-6: 20 and 7 gcell edges over capacity, none by more than two tracks, against 2,299 in grade-1; runs/grade.rst
   * - R6-11
     - The row grid gives a band of 173.86 um, not 175 um, and the top side pins stand level with the spine ends once the spine moves down
     - low
     - Figures corrected in the plan. The floorplan check lets side pins stand up to the spine's top, and the pin check holds every pin to release 1.1's position
     - make checks (check-pins, check-floorplan-final); make ci (floorplan check on the stitched grade)
   * - R6-12
     - The lead is measured against the read capture registers, not the registers that write the memory, whose setup and hold it also moves
     - low
     - The record gives the lead against both and the write paths' setup at slow and hold at fast
     - grade-5: leads of 0.15 to 0.35 ns over the writers, write setup +3.8 ns, A_DIN and A_ADDR hold +0.086 ns at fast; runs/grade.rst
   * - R6-13
     - The via resistance is named loosely and checked at one sink at slow only
     - low
     - The plan names the cut layers and values (Via1 to Via4 20 ohm, TopVia1 4.0, TopVia2 2.2). A comparison at fast was not run
     - Not run at fast; listed in runs/release-1.3.rst

Review of the power recovery plan
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R7-1
     - The plan says the gated branches are balanced against the free ones and also that the gated writers launch late. If they are balanced, the memory write pins lose the hold margin that release 1.3's lead gave them, against a hold-fix share with no headroom
     - high
     - The plan gives the measured offsets. With inverters in the tree (power-3) the gated writers trailed their memories by -0.03 to +0.10 ns at fast and the memory write pins took 1,080 hold-fix cells (2.60% in all); a lead against the writers (power-4) and a smaller hold margin (power-5) did not help. Built of buffers alone (power-6), the writers trail by 0.07 to 0.20 ns at fast, the pins take 890 cells and the share is 2.41%
     - power-3 to power-6 clock reports and hold-fix counts, runs/power.rst; make path-classes in runs/release-1.4.rst
   * - R7-2
     - Without the lead the memory reads lose 0.30 to 0.41 ns, and the paths out of the gated read registers launch later, including the write-back's coef_b_q to wb_magnitude path
     - medium
     - Measured on the routed layouts with sign-off's parasitics. The read registers are clocked after their memories by the gate's delay, so the reads keep a lead, and the write-back paths are timed with the later launch
     - Sign-off slack at slow and make path-classes (macro read and write-back classes), runs/release-1.4.rst
   * - R7-3
     - The claim that dropping the memory lead cures the skew does not follow: grade-1's skew came from late gated sinks, and release 1.4 adds 1,423 of them. No skew or insertion figure is planned
     - medium
     - Power-1 kept the lead and reached 0.694 ns, with the memories at 1.573 ns and the coefficient banks' write registers, gated outside the write-back region, at 2.266 ns. Power-2 dropped the lead and put those gates in the region, for 0.392 ns, and power-6 came to 0.441 ns with an insertion of 2.205 ns at slow. The plan records each
     - power-1, power-2 and power-6 clock reports; sign-off clocks check
   * - R7-4
     - wb_* holds 196 registers, which cannot be most of the 983 that the equivalence left undecided
     - medium
     - The plan now lists the 983 from sign-off's RTL check of release 1.3: the partial products of the datapath multipliers, d_data, y_data and 15 bits of wb_partial. No gated group is among them
     - Sign-off RTL check of release 1.4, runs/release-1.4.rst
   * - R7-5
     - The reset types of the gated groups are not stated. A synchronous reset would not reach a register whose gate lacks a reset term
     - medium
     - The plan states them: the gradients, the step and the LMS pair take the asynchronous core reset, the write-data groups the synchronous one, which is in their enables. The RTL keeps each register's own load condition inside its gated process, and the gate's enable is that condition or the reset, so the register loads exactly as before
     - Equivalence of the stitched netlist with the RTL (make equivalence); test=core_reset
   * - R7-6
     - A read whose bank edge falls in the first cycle of a core reset is lost if read_done takes that reset, and the read register then differs from the bank
     - medium
     - read_done has no reset. A bench of its own drops the core reset 0 to 9 cycles into a coefficient read; with the synchronous reset on read_done it fails at offset 4
     - make check-read-gate-reset and check-bad-read-gate-reset
   * - R7-7
     - st_blocks and st_sat_toggle launch clk_core to clk_cfg crossings, so gating them moves crossing registers, and the costs leave out the crossing allowance
     - medium
     - Kept behind the block-end gate, whose later launch adds crossing hold and costs setup on a path with a clk_core period. The crossing check of make checks measures the allowance at every corner on the release-1.4 layout
     - make checks (crossings), runs/release-1.4.rst
   * - R7-8
     - The plan does not show that the power run credits gated clocks at their enable's rate
     - medium
     - The breakdown of release 1.3 shows the accumulators behind gates passing 21.6% of the clock edges, with their registers' clock pins toggling at that rate, and power-1 fell to 55.2 mW
     - make power-breakdown on release 1.3 and release 1.4
   * - R7-9
     - Chains ordered by location hop between gated and free registers, and any offset of a gated branch costs shift hold
     - medium
     - Shift-mode hold is signed off at every corner, and the hold-fix cells are counted by class, scan inputs included
     - Sign-off slack in mode shift; make path-classes
   * - R7-10
     - The enable duty, the leaf power and the gate power are unsourced, and the Total row leaves out the read_done registers
     - low
     - Each gate's enable duty on the workload is measured in the release-1.4 breakdown. The figures of the estimate come from release 1.3's breakdown
     - make power-breakdown, runs/release-1.4.rst
   * - R7-11
     - The write-back region is closed to other cells, yet the coefficient gates and their branches must sit in it
     - low
     - The region's group takes the coefficient banks' gates (u_coef.u_coef_[ab]_read_gate and _write_gate) and read_done registers as members. Tree buffers join no group and stand outside it
     - Placement log of power-2 (502 cells in the region); floorplan check
   * - R7-12
     - Some enables include the fanned-out synchronous reset or the AXI read decode, and the claimed 5 ns has no run
     - low
     - make path-classes gives the clock gate enables a class of their own, with its worst setup at slow
     - make path-classes, runs/release-1.4.rst
   * - R7-13
     - The memories' 0.01 mW rests on the macro model
     - low
     - Stated in the record
     - runs/release-1.4.rst
   * - R7-14
     - The read gate checker is never seen to fail
     - low
     - Five RTL patches break a read gate and each fails the checker with its own message, and a sixth fails the reset bench
     - make check-bad-read-gates and check-bad-read-gate-reset

Review of the compact derivative's plan
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R8-1
     - The plan moves to 65% on 2.49 mm2 without naming where the target comes from, while the specification's outline is 53%
     - high
     - The plan names the derivative's own sign-off limits (die at most 2,510,000 um2, with the grade's clocks, budgets and 600 MS/s) and keeps the specification's 53% outline for releases 1.2 and 1.4, which are only rebuilt
     - Sign-off of the compact configuration: lock and die_area_um2 (runs/release-1.6.rst)
   * - R8-2
     - The density forecast leaves out the 94,445 um2 write-back region, which is closed to other cells, and its band figures do not add up to the placed cells
     - high
     - The plan derives the datapath band's need with the region closed (75% of what the band leaves), expects the 0.62 cap to bind everywhere, and gives the densities measured on the compact placement: 58 to 61% in every part
     - scripts/cut_demand.py on compact-4's placement (runs/compact.rst)
   * - R8-3
     - The track demand was measured on release 1.4's placement, the compact control band's worst cut is left at 92% with no margin, and the cut's location is misnamed
     - medium
     - Cut counts measured on the compact placements: 572 nets (102%) at 173.86 um in compact-2. The control band takes five rows from the datapath band (192.76 um, 95%; datapath 66%). The first global route overflowed 96 edges against 235 with the taller datapath band, and setup on global routes came to +0.315 against +0.015 ns
     - compact-2, compact-3a and compact-4 placements and global routes, runs/compact.rst
   * - R8-4
     - The leaf fix is judged by leaf count alone, a buf_8 leaf loads the level above about four times a buf_2's, the aim of 880 does not follow from 499 ungated and 328 gated leaves, and release 1.3's count is given as 839 and 878
     - medium
     - Measured: with sg13g2_buf_8 leaves (compact-2) the clock network drew 15.05 mW against 10.88 mW and the block 60.514 mW, over its goal; with the builder's own leaves (compact-5) clk_scan's insertion came to 2.762 ns. The compact flow drives the clusters with sg13g2_buf_4 (compact-6: 929 leaves, 10.97 mW, 56.62 mW in all), and the aim is clock power, not leaf count. The two recorded counts of release 1.3 are both stated; neither was recounted
     - Sign-off power and make power-breakdown of compact-2 (runs/compact.rst) and of the release (runs/release-1.6.rst)
   * - R8-5
     - Repairing the memory write pins to exactly 0.1 ns on the flow's extraction leaves them near +0.086 ns on sign-off, under the aim
     - medium
     - The compact ECO gives the memory clock pins a hold uncertainty of 0.12 ns, so their write pins are repaired to 0.12 ns on routed parasitics, 0.02 ns over the aim
     - Sign-off hold at fast and make path-classes (memory write pins), runs/release-1.6.rst
   * - R8-6
     - A routed hold margin of 0.1 ns applies to every endpoint, and its cost is not estimated
     - medium
     - Measured: 0.1 ns at every endpoint (compact-2) took the hold-fix share from 2.41% to 3.46%. The larger margin is kept to the memory clock pins, and every other endpoint keeps 0.05 ns (compact-6: 2.58%)
     - compact-2 and compact-6 area checks, runs/compact.rst
   * - R8-7
     - The cfg delay moved ahead of the mux is outside the builder's balancing; nothing says how it is sized or what it does to crossing skew and the clk_cfg pin allowance
     - medium
     - The delay is built after the tree from sg13g2_buf_4, buf_2 and buf_1 at the mux until the bridge's registers of both clocks agree within 0.03 ns at slow. Crossing skew stays aimed at 0.25 ns, and the allowance of 0.15 ns each way is judged at every corner
     - CTS log of compact-6 (six buffers, 0.057 ns left); make checks (clocks, crossings), runs/release-1.6.rst
   * - R8-8
     - The clk_scan aim of 2.5 ns has no estimate behind it; from the plan's figures about 2.54 ns is expected
     - medium
     - The plan gives the estimate (core branch of 0.33 ns without the split buffer, plus the clk_core tree) and a flow target of 2.4 ns on estimates
     - make checks (clocks) on compact-6: 2.411 ns at slow (2.350 ns on estimates); sign-off clocks check
   * - R8-9
     - A 13-column grid of spares at 190 um does not fit the 2,196 um core, nor three rows the 341 um datapath band
     - low
     - The spare grid is derived from the core (12 columns, two rows in the datapath band and one in the control band): 36 groups, 468 cells, 0.60%
     - Floorplan check on compact-6's final layout (0.57% of the standard-cell area there)
   * - R8-10
     - The 60 mW figure is called the specification's, and sign-off's IR drop is said to stay near 1.44 mV although the same current passes through 28% less row area
     - low
     - The plan calls it the power goal and expects about 2 mV
     - Sign-off IR check, runs/release-1.6.rst
   * - R8-11
     - The die height for 65% is 1,118.43 um, not 1,118.1, and 295 rows is not the largest die that keeps 65% once the width is free
     - low
     - Corrected; the plan lists the 296-row die of 4,658 sites (65.003%) and takes 295 rows for its 0.4 points of margin
     - Arithmetic in the plan
   * - R8-12
     - The check's 72% bound has no derivation, and CI and the hand-off views of the derivative are not stated
     - low
     - The bound is release 1.4's (the target plus 7 points), against about 69% expected; the plan states the CI steps and the views
     - Floorplan and area checks (69.8% final on compact-6); CI steps flow-compact and early-compact; make compact
   * - R8-13
     - Wording differs between releases 1.1, 1.2 and 1.4, and the compact north and south stretches end at the unsnapped macro edge
     - low
     - Wording made uniform; the pins use the placed, site-snapped edge (1,428.48 um)
     - eco/release-1.6.pins

Ninth review
------------

The section Statistics memory derivative of the plan, read with the
sections it relies on and the interface's memory windows, meetings and
resets, before the derivative's RTL and layout were frozen. Cases were
worked cycle by cycle and um by um.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R9-1
     - A read in the block end's cycle returns the old word where release 1.6 returned the new one, a read one to four cycles later waits up to four clk_core cycles where release 1.6 did not wait, and the interface still says the write goes first
     - high
     - Kept as designed: the grant may not depend on blk_write, a register with an asynchronous reset, or a memory pin could change between edges. The interface now gives the word returned, the answer cycle and the longest wait (4 clk_core cycles) for each case, and notes release 1.6's behaviour. Reads that meet no block end keep their cycle. Bypassing the write data register was weighed and not done, because it adds a comparison and a second read source to the exception's endpoint
     - doc/interface.rst, section Statistics memory of release 1.7; bench run test=meet (reads across a block's write, old words then new); make prove-stat-read
   * - R9-2
     - The datasheet states no cycle time, yet words are written at consecutive edges; A_DOUT's behaviour at an idle edge is assumed
     - high
     - The plan quotes the Liberty: a 0.4 ns minimum pulse width on A_CLK and no minimum period at any corner, so sign-off's minimum-period check has nothing to judge; A_DOUT changes only on a read in the kit's model. The proof takes A_DOUT as free and relies on no access at the edge between. The missing cycle time stays an open item of the kit
     - Plan, section Read and write sequences; sign-off timing of the derivative
   * - R9-3
     - The outcome of a core reset during the write sequence was stated as old or new words per channel, which ignores the one- or two-edge lag of the synchronous reset copy and a reset in the block end's own cycle
     - high
     - Write data, write block and sequence registers take the synchronous copy, so the remaining words go to the right block or not at all. The interface states block k's words as not defined after a core reset from its block end's cycle to its last word, and every other block's as kept
     - doc/interface.rst; RTL rtl/tsc_stats_1k.v; make prove-stat-read with both resets from one raw reset
   * - R9-4
     - The plan did not say which clock and reset drive the registers in the fan-in of the memory pins, and scan entry changes A_MEN between edges
     - medium
     - The plan lists them: all clk_core registers with the synchronous core reset or none, the bridge's core-side request registers among them, and notes that the grant needs the bridge's request to fall with that reset. Scan entry is as in release 1.6: the word on the pins when scan_mode rises is not defined, and both resets follow
     - Plan, section RTL; make prove-stat-read (its reset and request model); doc/interface.rst
   * - R9-5
     - The proof was not in CI and the new meetings have no directed test
     - medium
     - make prove-stat-read and make check-bad-stat-read run in CI and in make signoff. The proof also checks, from the specification, the write sequence, the stop at a core reset, the block count and the answer cycle and wait limit of a request that meets a block end, each with a bad input. The locked bench runs unchanged; its meet run reads one word across its write. No new bench case was written, since the bench is the locked release-1.5 bench, so scan entry during the writes stays unchecked
     - CI step stat-read-proof; make signoff; runs/stat1k.rst, section Proof of the statistics unit
   * - R9-6
     - The write-pin setup omitted the memory's own setup and took 700 um from the bridge; the read hold ignored the read gate's delay
     - low
     - Corrected to about +4.0 ns with 0.48 ns of setup and the bridge within about 500 um of the memory's control pins; the read gate's 0.6 ns is added to the hold margin
     - Sign-off timing of the derivative, path class statistics read
   * - R9-7
     - The datapath band of 264.58 um cannot hold release 1.6's 412,099 um2 of datapath cells at the 0.62 cap, and the outline cannot grow under the 2.36 mm2 goal at 65%
     - medium
     - The plan gives the densities measured on stat1k-13's placement (56% to 62% in every part), with part of the datapath beside the memory, and the cut counts there, and keeps the outline
     - scripts/cut_demand.py on stat1k-13 (runs/stat1k.rst)
   * - R9-8
     - The memory grid's Metal5 straps were said to cross the memory's height, which contradicts the 20% of Metal5 they were said to take
     - low
     - Corrected: 37 horizontal Metal5 straps, each 784 um long, leave 80% of Metal5 over the memory
     - Plan, section Power grid
   * - R9-9
     - Slips: three fewer memory clock pins, not four; write pin counts; the memory's power not derived; the spare grid's columns and a point on the spine; the gap above u_stat not in the bands table
     - low
     - Corrected: 77 write pins against 300, the memory write power (first given as about 0.25 mW against 0.15 mW, which is about 4.5 times too high; now 0.056 mW against 0.032 mW from the Liberty's write energies), 11 columns and at least two datapath rows (39 groups), the 3.74 um gap in the table. Grid points lie in the bands, never on the spine
     - Plan; floorplan check on the final layout; make memory-power on the release build (runs/release-1.7.rst)
