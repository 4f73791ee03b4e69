First routed runs
=================

Runs route-1a to route-1d take the placement of place-1 through the clock
tree, repair at three corners, routing on Metal1 to Metal5, antenna repair,
fill, final DEF and GDS. Each step of the series was judged by the sign-off
command's slack, electrical and clocks checks (`--only`) on the final DEF.
Timing below is the flow's own figure on extracted wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, slow (ns)
     - Hold slow / typ / fast (ns)
     - Router DRC
     - Hold-fix cells
   * - route-1a
     - First pass
     - +0.850
     - +0.132 / +0.087 / +0.026
     - 0
     - 1,387, 17,937 um2, 1.96%
   * - route-1b
     - Shift-mode hold ECO
     - +0.850
     - same
     - 0
     - 1,612, 19,610 um2, 2.13%
   * - route-1c
     - clk_scan feed kept out of the tree builder
     - +0.783
     - +0.149 / +0.056 / +0.011
     - 0
     - 1,538, 19,086 um2, 2.08%
   * - route-1d
     - Hold ECO on extracted wires
     - +0.778
     - +0.259 / +0.162 / +0.100
     - 0
     - 1,767, 20,798 um2, 2.26%

route-1a failed sign-off slack on shift-mode hold from ports::

    fail hold/shift/slow: -0.0098 ns, adc_data[1] to u_trim.s1_data[1]/D; 4 endpoints
    fail hold/shift/fast: -0.0507 ns, scan_in[1] to ...partial_low[23]/SCD; 51 endpoints

The flow's constraints held scan_in at 0, as func.sdc does, and timed the data
ports only against clk_core, so no stage ever repaired hold from a port in
shift. An ECO stage repaired it with the shift constraints on the routed
database (route-1b). route-1b then read clk_scan insertion of 2.703 ns at slow,
just over the 2.7 ns limit, because the tree builder had put a two-level tree
between the clk_scan split and one branch, and the other branch needed 0.42 ns
of padding. Keeping the port net and that trunk out of the tree builder gave
2.487 ns (route-1c). route-1c passed with 0.011 ns of hold into u_stat2's data
pins at fast, because routing used the 0.1 ns margin that repair had set on
estimated wires, so a second hold ECO on extracted wires followed (route-1d).

route-1d passed slack, electrical and clocks. Sign-off read 0.069 ns of worst
hold, at fast in both modes. Its hold-fix cells sit on memory inputs (1,146),
other short paths (534), clock-domain crossings (83) and scan inputs (4), and
none in front of a multiplier register.

Global routing left 315 tracks on 245 edges over the reduced capacity that the
layer adjustments set, but every such edge had free tracks, and detailed
routing finished with no violation after six iterations in 27 seconds.
