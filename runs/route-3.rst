Spine memories apart
====================

The DRC of the first whole sign-off (on route-2) failed on the spine, where
the four memories abutted::

    back.lyrdb   M2.b   2,578 markers along y = 805.1 um, the seam between
                        the statistics and coefficient rows
    wells.lyrdb  NW.b1    519 markers, NBL.c 8, NBL.d 8, along x = 1,239.84 um,
                        the seam between the west and east memories

The memories bring their wells and Metal2 within 0.05 um of their edges, so
two of them cannot abut. All other DRC tables were clean.

route-3a placed the spine memories 4.8 um (ten sites) apart in both
directions. Setup then fell from +0.829 ns after repair to -2.556 ns at global
route, and repair on global routes made it -3.279 ns. The worst paths ran from
the coefficient read registers south of the spine to the bridge response
registers north of it (u_coef.coef_a_q into u_bridge.core_rdata), with an
a22oi_1 driving 0.38 pF at a slew of 4.9 ns. The congestion report placed 45
of its 337 hot spots on the new 4.8 um channel through the spine: the global
router pulled north-south nets into it and detoured the rest around the spine
ends, while repair had sized them from placement estimates that cross the
memories in a straight line. The stage stopped before detailed routing, as
the flow's setup floor at global route demands.

route-3b keeps the spacing and obstructs both gaps on Metal1 to Metal4, as the
memories are obstructed, so the spine is again a wall below Metal5.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - route-3a
     - route-3b
   * - Setup WNS at global route, before repair (ns)
     - n.a.
     - -2.556
     - -0.275
   * - Setup WNS at global route, after repair (ns)
     - n.a.
     - -3.279
     - +0.689
   * - Final setup WNS, slow (ns)
     - +0.923
     - not routed
     - +0.689
   * - Final hold, slow / typ / fast (ns)
     - +0.234 / +0.153 / +0.102
     - not routed
     - +0.244 / +0.148 / +0.098
   * - Hold-fix cells
     - 1,651, 2.30%
     - not routed
     - 1,568, 19,387 um2, 2.11%
   * - clk_core insertion, skew at slow (ns)
     - 2.00, 0.47
     - not routed
     - 1.94, 0.36
   * - Router violations
     - 0
     - not routed
     - 0

The whole sign-off that follows runs on route-3b.
