Placement with one valid pipeline a lane
========================================

The first placement's worst path started at lane 0's load_valid_s2 and ended in lane 3's squarer: flat synthesis had
merged the four lanes' identical valid pipelines (valid_s1 to valid_s4 and load_valid_s1 to load_valid_s4) into lane 0's
copy, which then drove all four lanes across the die through five buffers. The synthesis script now sets keep on those
register cells before flattening, so that each lane has its own copy. Nothing else changed: same RTL, floorplan
and placement settings. Timing is read as before, at SS with ideal clocks, 35 ps of uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - One pipeline a lane
   * - synthesized cells, with macros
     - 117,783
     - 120,698
   * - placed cells, taps aside
     - 127,172
     - 124,851
   * - cell area, um2
     - 16,364
     - 16,251
   * - utilization after placement
     - 58.6%
     - 57.3%
   * - SLVT share
     - 10.8%
     - 10.6%
   * - clk_core WNS at SS
     - -30.1 ps
     - -28.3 ps
   * - clk_core TNS at SS
     - -3,859 ps
     - -2,514 ps
   * - clk_sched WNS at SS
     - +388 ps
     - +446 ps
   * - hold at FF, ideal clocks
     - -9.3 ps
     - -9.0 ps
   * - starting utilization
     - 52.96%
     - 52.90%
   * - scan flops and chains
     - 11,266; 7 x 1,575 and 1 x 241
     - 11,290; 7 of 1,578 or 1,579 and 1 of 241
   * - spares
     - 434 um2, 2.65% of cell area
     - 434 um2, 2.77% of cell area

In this run each chain's last flop also reaches scan_out through an AND gate with scan_en, so that scan_out stays low
in functional mode as the interface states; the floorplan check follows the gate and checks its enable.

Synthesis gives 2,915 more cells, because each lane's enables are now decoded from its own registers, but placement needs
fewer buffers, so the placed design is smaller. The make place run took 25 minutes on 8 threads.

The worst path is now inside one lane::

   Startpoint: u_engine.g_lane[3].u_lane.load_valid_s2$_SDFF_PP0_ (SDFHx3_ASAP7_75t_L)
   Endpoint:   u_engine.g_lane[3].u_lane.square_high_i[22]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
   -28.30   slack (VIOLATED)

Most of it is the 16-bit squarer's carry chain in the squared-magnitude unit, which forms the square and its high part in
one stage. Splitting that stage is the next RTL change if the clock tree and routing take the margin; it is not made yet.

Spare coverage
--------------

make check-spares on this placement measures each spare type's distance to every core point on a 1 um grid (2 minutes
17 s)::

   ok   spare area 434.4 um2 is 2.67% of 16248.7 um2 of cells (at least 2%)
   FAIL NAND2x1: 392 spares, farthest core point 28.7 um away at (2, 2)
   ...
   FAIL SDFHx1: 392 spares, farthest core point 32.1 um away at (2, 2)
   SPARE CHECK FAIL: 8 faults

The share passes (the placement log's 2.77% counts against the cell area before the spares). Coverage fails for every
type, at the south-west corner of the core, which lies under channel bank 0: the grid node there was moved clear of the
macro, as finding R11 foresaw. The grid needs clusters placed against the corner macros' edges; this is open.
