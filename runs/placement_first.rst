Placement at full size
======================

The RTL of commit 4a8e456 was synthesized (117,783 cells with the 12 macros, 14,240 um2 of cells), floorplanned from
the measured area, swapped to scan flops (11,266 of them; the four reset synchronizer flops stay plain), placed with
timing-driven global placement, repaired for design rules and setup, stitched into eight chains and legalized. Timing
is read at SS with ideal clocks, 35 ps of setup uncertainty on clk_core and 5% derates, with the clock gates in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core
     - 265.25 x 132.57 um, aspect 2.001
   * - starting utilization
     - 52.96% (the floorplan check reads cells 14,386.8 um2 and macros 4,234.3 um2)
   * - utilization after placement
     - 58.6%
   * - placed cells, taps aside
     - 127,172, 16,364 um2
   * - SLVT share
     - 10.8% (limit 32%)
   * - clk_core setup at SS
     - WNS -30.1 ps, TNS -3,859 ps (bound -59 ps)
   * - clk_sched setup at SS
     - WNS +388 ps
   * - hold, ideal clocks
     - -9.3 ps at FF, +12.2 ps at SS
   * - scan chains
     - 7 of 1,575 flops on clk_core, 1 of 241 on clk_sched
   * - spares
     - 49 clusters of 8 cells, 434 um2 (2.65% of cell area)

Run times on 8 threads: synthesis 4 minutes, floorplan 18 s, timing-driven global placement 1,008 s, repair_design
37 s, repair_timing 106 s, detailed placement 5 s.

The worst clk_core path::

   Startpoint: u_engine.g_lane[0].u_lane.load_valid_s2$_SDFF_PP0_ (SDFHx4_ASAP7_75t_SL)
   Endpoint:   u_engine.g_lane[3].u_lane.square_high_q[21]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
     49.31   49.31 v .../QN
     ... five buffers across the die, then a 16-bit squarer's carry chain of MAJx2 cells ...
   -30.12   slack (VIOLATED)

Flat synthesis merged the lanes' identical load_valid pipeline registers into lane 0's copy, so one register drives the
squared-magnitude units of all four lanes across the die. Keeping one copy a lane is the next RTL fix; it was not made in
this run, since the figure is inside the bound.

The 30-stage buffer chain that repair builds on scan_en meets its bound in the flow mode (+7 ps to the readback output
registers' SE pins) but is no tree, and is left for the clock-tree stage. Clock tree, routing and hold are not part of
this run. The CI target runs the same floorplan with a quick placement (no timing-driven global placement and no setup
repair), whose slack CI does not judge.
