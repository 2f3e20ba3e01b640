Clock tree and global route trial
=================================

The clock tree and global-route scripts (flow/clock.tcl and flow/route.tcl) were tried on a copy of the first placement
(runs/placement_first.rst, without the scan_out gates) on 6 threads. Detailed routing was not started. Timing is at SS
for setup and FF for hold, in ps, with 5% derates; the func and shift rows hold test_mode and scan_en by case analysis,
the flow rows leave them free.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS
     - clk_core TNS
     - Worst of all groups
     - Hold FF / SS
     - Cells
     - Utilization
   * - placement, ideal clocks
     - -30.1
     - -3,859
     - -30.1
     - -9.3 / 12.2
     - 127,172
     - 58.6%
   * - tree, before repair
     - -71.6
     - -37,018
     - -297.4
     - -66.9 / -49.5
     - 128,566
     - 59.4%
   * - tree, after setup and hold repair
     - -1.7
     - -1.7
     - -1.7
     - +9.4 / +11.5
     - 132,230
     - 60.2%
   * - global route, func
     - -52.5
     - -12,325
     - -52.5
     - +1.8 / +10.1
     -
     -
   * - global route, shift
     - -
     - -
     - +464.8
     - +2.7 / +24.4
     -
     -
   * - global route, flow
     - -121.5
     - -49,747
     - -147.3
     - +1.8 / +3.7
     -
     -

Run times: tree 32 s, setup repair 372 s, hold repair 46 s (2,993 hold buffers), global route 16 s of a 62 s step.

Clock tree
----------

The SRAM clock pins are taken off clk_core before the tree and hung on the nearest leaf afterwards. A first try measured
that distance from the macro's origin, not from its clock pin, and clocked the macros up to 359 ps late, which left
-118.8 ps of setup and -87 ps of hold at FF. It was stopped after 4 minutes, and the script now uses the pin shape.
The tree has 768 BUFx12f buffers and 8 delay buffers for 11,672 sinks; each clock gate gets its own tree, balanced
against the free branch.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion at registers
     - At SRAM clock pins
   * - clk_core
     - SS
     - 263.8 to 313.3
     - 285.3 to 323.5
   * - clk_core
     - FF
     - 154.0 to 191.1
     - 170.1 to 200.8
   * - clk_sched
     - SS
     - 182.1 to 198.9
     -
   * - clk_sched
     - FF
     - 111.7 to 126.4
     -

Global route
------------

No layer overflowed, with adjustments of 0.45 on M2, 0.35 on M3, 0.2 on M4 and 0.1 above. Usage was M2 51.0%,
M3 41.8%, M4 34.1%, M5 7.8%, M6 8.0%, M7 0.3%. A forced run with 85% adjustment overflowed (500,248) and the script
stopped with an error, as it must.

Diagnosis and next steps
------------------------

Setup in func mode loses 51 ps from the tree to global route, and a trial repair at global route (not in route.tcl)
recovered it to -14.9 ps with 226 more hold buffers. The flow-mode miss is the scan_en buffer chain of about 27 stages
built by placement repair, which is timed from the clock edge only in that mode; it needs a buffer tree. M5 to M7 are
nearly empty, so the adjustments can move more signal to the upper layers. The scan_out gates, 8 cells, were not in this
trial's database.
