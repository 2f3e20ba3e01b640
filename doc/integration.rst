Chennai-GRE integration notes
=============================

Chennai-GRE is a hard block of the uplink scheduler of one carrier. It ranks candidate groups of co-scheduled users by
their sum rate and returns each group's rate and layer order, with readback of the R factor. You place it as one flat
ASAP7 macro with 12 SRAM macros inside, and connect it to the uplink fabric router on its north edge and to clocks,
resets and test on its south edge. What the block does at its ports is specified in the Chennai-GRE interface.

Outline and layers
------------------

All coordinates in these notes are in um from the lower-left corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 271.728 x 137.970 um
   * - core
     - 267.408 x 133.650 um, from (2.160, 2.160) to (269.568, 135.810)
   * - starting utilization
     - 52.90%
   * - signal routing
     - M2 to M7
   * - supply grid
     - M1 rails with M2 followpins, M5 and M6 mesh, denser M5 and M6 straps over the macros, M7 straps

The block uses every layer up to M7, so your own wires can cross it only on M8 and M9. The core is sized from the
synthesized cell area by the rule in the Chennai-GRE plan, section Floorplan.

Signal pins
-----------

Every signal pin is a 0.024 x 0.288 um rectangle on M5 at the die edge, centred on an M5 track (0.048 um pitch from
0.012 um). North pins are centred at y = 137.826 um and south pins at y = 0.144 um.

The north edge holds the 335 stream pins in the order of the abutting uplink fabric router. From west to east they are
the input stream, the result stream, the readback request and the readback stream, each bus in bit order from bit 0 and
followed by its control pins in the order below. This order was fixed at RTL freeze and is kept through the B0 respin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins, west to east
     - Count
     - West pin x
     - East pin x
   * - input stream
     - s_axis_tdata[0] to [127], s_axis_tvalid, s_axis_tready, s_axis_tlast
     - 131
     - 4.140
     - 106.668
   * - result stream
     - m_axis_res_tdata[0] to [63], m_axis_res_tvalid, m_axis_res_tready, m_axis_res_tlast
     - 67
     - 107.484
     - 159.516
   * - readback request
     - rb_req_valid, rb_req_ready, rb_req_slot[0] to [3]
     - 6
     - 160.332
     - 164.268
   * - readback stream
     - m_axis_rb_tdata[0] to [127], m_axis_rb_tvalid, m_axis_rb_tready, m_axis_rb_tlast
     - 131
     - 165.036
     - 267.564

The pins are spread evenly over the core width, 0.789 um apart on average, and each is snapped to its nearest track.

The south edge holds the 22 clock, reset, scan and test pins. The clocks and resets sit at the middle of the edge, and
each clk_core scan chain's pins sit under its own slice of the core.

.. list-table::
   :header-rows: 1

   * - Pin
     - x
     - Pin
     - x
   * - scan_in[0]
     - 19.740
     - clk_sched
     - 136.860
   * - scan_out[0]
     - 22.764
     - scan_out[3]
     - 137.868
   * - scan_in[1]
     - 57.948
     - rst_sched_n
     - 138.876
   * - scan_out[1]
     - 60.972
     - scan_in[7]
     - 140.844
   * - scan_in[2]
     - 96.156
     - scan_out[7]
     - 142.860
   * - scan_out[2]
     - 99.180
     - scan_in[4]
     - 172.572
   * - scan_en
     - 128.844
     - scan_out[4]
     - 175.548
   * - test_mode
     - 130.860
     - scan_in[5]
     - 210.780
   * - rst_core_n
     - 132.876
     - scan_out[5]
     - 213.756
   * - scan_in[3]
     - 134.364
     - scan_in[6]
     - 248.988
   * - clk_core
     - 135.372
     - scan_out[6]
     - 251.964

Power pins
----------

The supply pins are the M7 straps of VDD and VSS. Each strap runs the full height of the die, from y = 0 to 137.970 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Width
     - Pitch
     - Straps
     - Centre lines
   * - VSS
     - M7
     - 0.544 um
     - 2.7 um
     - 99
     - x = 2.660 + 2.7 k um, k = 0 to 98
   * - VDD
     - M7
     - 0.544 um
     - 2.7 um
     - 99
     - x = 3.844 + 2.7 k um, k = 0 to 98

Every VDD strap lies 0.64 um east of a VSS strap, edge to edge. You connect both nets from your own M8 straps where they
cross these straps.

Feed points for static IR drop
------------------------------

The IR analysis of the block assumes that your chip has flip-chip bumps on a 120 um grid, with supply and ground bumps
alternating, and an M9 strap pair of VDD and VSS under every bump column. Your M8 is assumed to cross those M9 pairs with
strap pairs at a third of the bump pitch, so the M8 pitch is 40 um. Three pairs then cross the block, and no point of an
M7 strap is more than 31 um from a feed point. Each M8 strap is taken as 1.6 um wide, with 1.6 um between the VDD strap
and the VSS strap above it. One pair is centred on the block's mid height.

.. list-table::
   :header-rows: 1

   * - M8 pair
     - Centre y
     - VDD strap y
     - VSS strap y
   * - 1
     - 28.985
     - 27.385
     - 30.585
   * - 2
     - 68.985
     - 67.385
     - 70.585
   * - 3
     - 108.985
     - 107.385
     - 110.585

The block is fed at every crossing of an M7 strap with the M8 strap of its own net, on the M7 strap's centre line. That
gives 297 feed points for VDD and 297 for VSS, which the sign-off configuration reads as the power sources of each net.
The figure holds only for this pitch and these heights. If your M8 pairs cross the block elsewhere, generate the feed
points again from the floorplan database with your pitch and the height of one pair's centre, and run the IR check
again:

.. code-block:: sh

   GRE_INPUT=build/chennai_gre/2_floorplan.odb GRE_OUTPUT=signoff/power_sources.toml \
     GRE_M8_PITCH=40.0 GRE_M8_CENTRE=68.985 openroad -exit -no_init -threads 2 scripts/power_sources.tcl

The specification's limit of 3% static drop per rail applies to the block alone, from these feed points to every cell
and macro pin. The drop in your own grid from the bumps to the M8 straps adds to it, so your budget for the chip must
leave room for both.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Interfaces
   * - clk_core
     - 1.176 ns (850 MHz)
     - 35 and 8 ps
     - input stream, scan chains 0 to 6
   * - clk_sched
     - 1.876 ns (533 MHz)
     - 56 and 8 ps
     - result stream, readback request, readback stream, scan chain 7

The two clocks are asynchronous, and every path between them inside the block goes through a synchronizer or a FIFO with
Gray pointers. The block is specified for these periods. Its function also holds with either clock slower, as long as
the clk_sched period lies between 0.6 and 4 times the clk_core period.

Each clock has its own tree inside the block, with the SRAM clock pins on the register tree. In release 1.2 the
mean arrival at the port registers is 271 ps for clk_core and 168 ps for clk_sched at SS (201 and 127 ps at TT, 163
and 106 ps at FF), and every port register lies within 20 ps of that mean. These rest on the SRAMs' typical-only view
and are estimates. Balance your clock ports to these insertion
delays.

The worst clock slew at a register is 50.4 ps at TT, against the specification's 60 ps, at two readback output
registers (m_axis_rb_tdata[103] and [107]) on a clk_sched leaf: one BUFx12f drives 8 flops spread over 89 um with
115 um of wire, where the median leaf has 22 um (scripts/clock_slew.tcl on the A0 layout of release 1.2). Clock pins
that the slew item does not judge read more: the clock inputs of lane 3's and lane 0's clock gates 59.7 and 58.1 ps,
and the work-bank SRAMs' rclk and wclk up to 98.8 ps (their Liberty limit is 227 ps). A derivative of this block
should bound the tree's sink clusters to about 40 um across (clock_tree_synthesis -sink_clustering_max_diameter) and
give those clock gates and SRAMs stronger leaf buffers.

The resets rst_core_n and rst_sched_n are active low and may be asserted with no phase relation to either clock. Each
passes a two-flop reset synchronizer in its own domain, with no asynchronous clear, and is also synchronized into the
other domain, so either pin resets the whole block. Both clocks must therefore run while a reset pin is low. A reset pin
must stay low for at least 8 periods of the slower clock, which is 15 ns at the functional clocks. At the functional
clocks, s_axis_tready rises within 12 clk_core cycles after the later reset pin rises and rb_req_ready within 10
clk_sched cycles. After a pin falls, each port stops within a few edges of its own clock, and at the functional clocks
within 5 clk_core cycles of the fall of rst_core_n. A transfer in those edges may be lost, and output beats can still
leave then. Outside them, no port accepts a transfer while the logic behind it is in reset. The Chennai-GRE interface,
section Resets, gives each port's edges and states what a reset clears.

Port timing
-----------

Each stream input goes straight into a flop and each stream output comes straight from a flop, apart from the few
ready paths that the Chennai-GRE interface lists in section Ports. The budgets below are the input and output delays
that the block is signed off with, counted from the mean clock arrival at the block's registers. Every input is taken
as driven by a BUFx4_ASAP7_75t_R, and every output as loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay in func
     - In shift
   * - s_axis_*
     - clk_core
     - 470 ps
     - 2.0 ns
   * - m_axis_res_*, rb_req_*, m_axis_rb_*
     - clk_sched
     - 845 ps
     - 2.0 ns
   * - scan_in[0] to [6], scan_out[0] to [6], scan_en
     - clk_core
     - 470 ps
     - 2.0 ns
   * - scan_in[7], scan_out[7]
     - clk_sched
     - 470 ps
     - 2.0 ns

Your side of each interface must meet the rest of the cycle. test_mode must be static in every mode.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - clk_core
     - clk_sched
   * - func
     - 0
     - 0
     - 1.176 ns
     - 1.876 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns

Only these two modes are signed off. Every flop except the reset synchronizers is a scan flop, stitched into eight
chains: chains 0 to 6 on clk_core (scan_in[k] to scan_out[k]) and chain 7 on clk_sched, balanced within each domain.
The scan flop has only an inverting output, so each chain inverts the data at every flop, and your pattern generator
must use the netlist as it stands. Each scan_out passes an AND with scan_en, so it stays low in func. scan_en also
opens every clock gate, and test_mode bypasses the reset synchronizers, so that in test each domain's reset follows its
own pin directly.

The chains differ between the revisions, because the B0 sticky flop joins chain 3 ahead of u_result.layers_held[17].
Each flop inverts, so a chain of odd length inverts from scan_in to scan_out. The table gives the flops on each chain
as read from the final netlists by the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - A0 flops
     - B0 flops
   * - 0, 1, 5
     - clk_core
     - 1,578
     - 1,578
   * - 2, 4, 6
     - clk_core
     - 1,579
     - 1,579
   * - 3
     - clk_core
     - 1,578
     - 1,579
   * - 7
     - clk_sched
     - 241
     - 241

Timing views
------------

The block is signed off flat, in func and in shift, at SS (0.63 V, 100 C) with maximum RC and at FF (0.77 V, 0 C) with
minimum RC, on parasitics extracted from the routed layout and with 5% on-chip variation on cells and nets. TT is the
corner for power and clock slew. The SRAM macros have only a typical Liberty view, so they carry a 10% derate, and every
figure that depends on them is an estimate.

A timing view for your level is written in a session with one corner loaded, because with several corners loaded every
view takes the slow corner's clock-to-output. It is written from constraints without a driving cell on the inputs,
because the timing model would otherwise add that cell's delay to every arc. A view leaves out the paths inside the
block, so time the paths across the boundary flat, with the block's final netlist and its extracted parasitics.

B0 respin
---------

Both revisions ship, A0 first and B0 once A0 is qualified. B0 is metal-only: its outline, pins, pin order, supply straps
and feed points are those of A0, and its placement, front-end layers and M1 match A0's. Two things change at the ports:

* A layer whose pivot norm's top four bits are below the noise variance's top four bits reports zero rate and leaves the
  group sum.
* Bit 17 of a result packet's beat 0 becomes a sticky flag of any saturated reciprocal square root since the last core
  reset. In A0 it is always 0.

Any net may reroute in B0, so each revision has its own timing views and parasitics, and you must use the views of the
revision that you integrate. The Chennai-GRE plan, section B0 metal-only respin, describes the hooks in A0 that both
changes use.

900 MHz grade
-------------

The grade runs clk_core at 900 MHz (1.111 ns) and keeps clk_sched at 533 MHz. It has B0's function and cycle behaviour
at every port, and A0's die, core, pins, pin order, pin shapes, supply straps and feed points, so it takes A0's slot
in your floorplan. Its port budgets are A0's (470 ps on the ``s_axis_*`` ports and 845 ps on the clk_sched ports), and every
set_max_delay between the clocks and from the reset pins is the new clk_core period. Its clock trees are built to keep
each clock's mean arrival at the registers within 20 ps of A0's at SS, TT and FF, so a parent balanced to A0 keeps its
budgets. Every spare output carries a VIA12 and a short M2 landing as fixed wiring of a one-pin net of its own, named
after the spare and its pin (for example spare_0_0_AO22x1_Y).

The grade is not signed off yet, and its views are not written. Do not integrate it before its record shows SIGNOFF
PASS.

Hand-off views
--------------

``make views`` writes the views of one revision from its final database. For A0 they go to build/chennai_gre/views. For
B0 you name its final database and a folder of its own:

.. code-block:: sh

   make views
   make views VIEWS_INPUT=build/chennai_gre_b0/6_final.odb VIEWS_DIR=build/chennai_gre_b0/views

The target reads the final database and the netlists, parasitics and GDS that the final stage wrote beside it, and it
never rebuilds a stage, so ``make final gds`` must have run first. It runs one OpenROAD session at a time, with 4 threads
(VIEWS_THREADS). The views are built, and none of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - chennai_gre.gds
     - the final layout, with the SRAMs as empty cells because the kit has no layout for them
   * - chennai_gre.lef
     - abstract with the outline, the 357 signal pins on M5, VDD and VSS on their M7 straps, and M1 to M7 obstructed
   * - chennai_gre_ss.lib, chennai_gre_tt.lib, chennai_gre_ff.lib
     - late timing models in func mode at SS, TT and FF, for setup
   * - chennai_gre_ss_early.lib, chennai_gre_tt_early.lib, chennai_gre_ff_early.lib
     - early timing models in func mode at SS, TT and FF, for hold
   * - chennai_gre.v
     - netlist without fillers, taps and supply connections, for timing and simulation
   * - chennai_gre.pg.v
     - netlist with fillers, taps and supply connections, for LVS
   * - chennai_gre.spef
     - parasitics extracted from the routed layout
   * - chennai_gre_func.sdc, chennai_gre_shift.sdc
     - the block's constraints in each mode, as signed off

The abstract obstructs M1 to M7 across the core width and the whole die height, so your router crosses the block on M8
and M9 only. The signal pins lie at the die edge inside the M5 obstruction and are reached from outside the outline.

Timing models
~~~~~~~~~~~~~

Each corner has a late model and an early model of the block in func mode, and you read both. The late model times
setup and the early model times hold, so in OpenSTA or OpenROAD the SS pair is read as:

.. code-block:: tcl

   read_liberty -max chennai_gre_ss.lib
   read_liberty -min chennai_gre_ss_early.lib

In a timer that takes an early and a late library set for each delay corner, the early file goes into the early set
and the other into the late set. Both files hold the same cell, pins, setup, hold and clock tree arcs, and differ only
in clock to output. Never time hold from the late file alone, because its clock to output is the slowest path to each
output, 12 to 26 ps above the fastest at SS (at 4 fF).

Both models of a corner are written in one OpenROAD session with that corner's cell views alone and the extracted
parasitics. The session reads chennai_gre_func.sdc without its port budgets and driving cells, as the parent check
below does, and gives every stream and scan port a zero delay at the edge of its own clock. It then times each arc on
the routed block:

.. list-table::
   :header-rows: 1

   * - Arc
     - Pins
     - Value
     - Derates
   * - setup
     - stream inputs, scan_in, rst_core_n, rst_sched_n
     - slowest path from the pin to a register, less the earliest arrival of the capturing clock at that register, plus
       its setup time
     - the block's
   * - hold
     - stream inputs, scan_in
     - latest arrival of the capturing clock, plus the hold time, less the fastest path from the pin
     - the block's
   * - clock to output, late model
     - stream outputs
     - slowest path from the clock pin to the output, at each load of the table
     - none
   * - clock to output, early model
     - stream outputs
     - fastest path from the clock pin to the output, at each load of the table
     - none
   * - clock tree path
     - clk_core, clk_sched
     - earliest and latest arrival at the clock's register and SRAM clock pins
     - none

Each setup and hold arc holds the block's own variation (5% on cells and nets, 10% on the SRAMs), and with it the
capturing clock's early derate for setup and its late derate for hold, because a timer applies no delay derate to a
check arc. Clock to output and the clock tree paths are written without derates, so your own derates act on them as on
any cell. Do not set a -cell_check derate on the block's instance, which would count its variation twice. The reset
pins are asynchronous and have no budget, so the session times them against the clock of their first synchronizer stage
(rst_core_n to clk_core, rst_sched_n to clk_sched) and writes setup alone. Func holds test_mode and scan_en low, so those
pins and scan_out have no arcs, and shift mode has no model. Time shift flat with the netlist, the parasitics and
chennai_gre_shift.sdc.

The tables of clock to output run over the load axis of the kit's buffer tables, 1.44 to 92.16 fF, with the 4 fF output
load of the func constraints added. A table holds the wire inside the block, so an output pin has no capacitance of its
own. An input pin's capacitance is that of its net inside the block. VDD and VSS are power and ground pins, and the
area is the outline's, 37,490 um2.

The session reads the parasitics again before each load of the table, because OpenSTA keeps the parasitics of a net
reduced with the load that it first saw and does not reduce them again when only the port load changes. Each corner's
session therefore takes about 7 minutes, most of it in these reads.

The kit's platform has one extraction rule set and no RC corners, so one SPEF serves SS, TT and FF, as it does in
sign-off. The constraint files are the block's SDC read in each mode and written out by the timer with every value
resolved. Each port budget counts from the mean clock arrival at the registers, so it names one register clock pin of
its clock as -reference_pin. When you time the block inside your level, those pins take the path of the block's
instance.

Each session reads back what it wrote and fails if a check fails, and ``make views`` stops there. ``make views-check``
runs the same checks on the views in a folder without writing them.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - abstract
     - OpenROAD reads it back. Its size is the die's, it has 357 signal pins with a shape each, VDD as the power pin and
       VSS as the ground pin, and obstructions on M1 to M7.
   * - timing models
     - OpenSTA reads the late and the early model back. Each has every port of the block with its direction, VDD and
       VSS as supply pins, clk_core and clk_sched as clock pins with their insertion delay, an arc on every port except
       test_mode, scan_en and scan_out, and every stream and scan port timed against its own clock. Before writing, the
       session checks that no early clock-to-output value lies above the late one.
   * - parasitics
     - read_spef accepts the copy in the views folder. No driver is partly annotated, and every driver without
       parasitics has no load (the spare cells, the dummy clock loads and unused SRAM outputs).
   * - constraints
     - Both clocks have the period of the SDC that the session read for the mode, and every port has an input or output
       delay except the clocks, the resets and test_mode.

The figures below rest on the SRAMs' typical view and its 10% derate, so they are estimates. Each is for a rising
transition without derates. Clock to output is taken at the smallest load of the table (1.44 fF), from the early model
for the fastest port and from the late model for the slowest, and includes the insertion delay. They come from the
models of release 1.2's A0 database, and B0's give the same figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core insertion, min to max
     - clk_sched insertion, min to max
     - Clock to output, fastest to slowest port
   * - SS
     - 215 to 319 ps
     - 132 to 163 ps
     - 236 to 490 ps
   * - TT
     - 165 to 240 ps
     - 104 to 130 ps
     - 177 to 362 ps
   * - FF
     - 134 to 196 ps
     - 89 to 113 ps
     - 143 to 291 ps

The views were last built from the final databases of release 1.2, A0 and B0, and every check passed on both
(Chennai-GRE run records, Release run, section Release 1.2). The sessions took these times, each at 4 threads, one
revision after the other, beside an 8-thread flow and sign-off runs:

.. list-table::
   :header-rows: 1

   * - Session
     - Views
     - A0
     - B0
   * - abstract
     - chennai_gre.lef (86 kB), chennai_gre.v (15 MB)
     - 27 s
     - 32 s
   * - sdc func
     - chennai_gre_func.sdc (151 and 158 kB)
     - 83 s
     - 79 s
   * - liberty ss
     - chennai_gre_ss.lib, chennai_gre_ss_early.lib (251 kB each)
     - 540 s
     - 568 s
   * - liberty tt
     - chennai_gre_tt.lib, chennai_gre_tt_early.lib (251 kB each)
     - 613 s
     - 615 s
   * - liberty ff
     - chennai_gre_ff.lib, chennai_gre_ff_early.lib (250 kB each)
     - 848 s
     - 628 s
   * - sdc shift
     - chennai_gre_shift.sdc (160 and 157 kB)
     - 86 s
     - 63 s

The GDS (181 MB), the netlist with physical cells (49 MB) and the SPEF (196 MB) are copies of the final stage's files.

The models in a parent
----------------------

``make views-parent`` (with the same VIEWS_INPUT and VIEWS_DIR as ``make views``) reads each corner's late and early
model into a parent that holds the block once, each port wired straight to a parent port (scripts/parent_netlist.py),
and compares the parent's boundary slack with the flat block's. For each corner, an OpenROAD session with that corner
alone times the flat block from its netlist and parasitics, and an OpenSTA session times the parent from the two models
alone. Both take the clocks, uncertainty, case analysis, loads and derates of chennai_gre_func.sdc, leave out the
driving cell as the models' own session does, and replace the port budgets by zero delays at the edge of each port's
own clock, since the budgets count from a register clock pin that a model does not have. A negative hold slack at an
input is therefore no miss: at zero input delay the data arrives before the clock does inside the block.

The model must never read better than flat timing. For each corner, for the inputs and the outputs of each clock and
for setup and for hold, the model's worst slack minus the flat one must lie between -30 ps and +0.5 ps, and the check
fails on any other figure. The 0.5 ps is left for rounding.

The model's slack minus the flat slack, in ps, from ``make views-parent`` on the models of release 1.2's A0 database.
B0 gives the same figures. The models that release 1.1 shipped, written by OpenSTA's write_timing_model, read up to
37.1 ps better than flat and fail 18 of these 24 figures (runs/views_parent.rst).

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - clk_core inputs
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - s_axis_tready
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - clk_sched inputs
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
   * - clk_sched outputs
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0
     - +0.0

Read in place of the early models, the late ones read hold at the outputs 13.4 and 24.7 ps too well at SS, and the
check fails them (runs/views_parent.rst).

What was run
------------

The figures come from release 1.2's A0, whose run record holds the details (Chennai-GRE run records, Release run,
section Release 1.2). Revision A0 is signed off: the whole signoff run gave SIGNOFF PASS, also with the release bars.

.. list-table::
   :header-rows: 1

   * - Check
     - Covers
     - Figure
   * - signoff bench, coverage, mutants
     - the testbench on the RTL, its coverage and the mutants it catches
     - pass: 12 runs, 99.1% of lines, 98.9% of branches, 29 of 30 and 18 of 20 mutants
   * - signoff gatesim, equiv, rtl
     - the testbench on the netlists, and the final netlist against the synthesized one and the RTL
     - pass on both netlists from three random starts and all ones; equiv and rtl pass
   * - signoff crossings
     - clock-domain crossings and asynchronous inputs
     - pass: 7 entries, two-stage synchronizers, reset synchronizers and qualified FIFO words
   * - signoff slack, corners, parasitics
     - setup and hold in func and shift at SS and FF, on extracted parasitics
     - func setup +12.8 ps at SS, hold +4.6 ps at FF (+17.0 ps at every SRAM input); shift setup +364 ps
   * - signoff clocks, electrical
     - clock tree, port register arrival, slew, capacitance and fanout
     - pass: clock slew 50.4 ps at TT (at most 60), insertion 271 ps at SS, port register skew 18 ps
   * - signoff sdc, constrained, exceptions
     - the constraints against the specification's budgets
     - pass
   * - signoff placement, macros, grid
     - placement, macro placement and the supply grid
     - pass: 136,491 cells, 60.7% utilization
   * - signoff routing, antenna
     - routing rules, opens and shorts
     - pass: 0 router violations, opens or shorts; no antenna rules in the kit
   * - signoff power
     - power on the testbench workload at TT
     - 93.0 mW at TT, 61.3 mW of it in the SRAMs (an estimate)
   * - signoff ir
     - static drop per rail from the feed points above
     - pass: 1.85% on VSS and 1.04% on VDD (at most 3%)
   * - signoff drc, lvs
     - the GDS against the kit's decks
     - pass: 0 judged DRC markers; LVS with the SRAMs as black boxes
   * - make check-floorplan
     - outline, macros, pin sides and north order, scan chains
     - pass
   * - make check-spares
     - spare share and coverage of the core
     - pass: farthest core point 24.5 um, 3.17% of cell area
   * - make check-b0-hooks
     - the B0 hooks kept through synthesis
     - pass
   * - make check-vt-share
     - SLVT share of the routed cells
     - pass: 11.0%
   * - make check-sram-hold
     - hold at every SRAM input at FF in func and shift, from the final report
     - pass: +17.0 ps (at least 10)
   * - make scan-shift
     - a shift through every chain of the final netlist, inversions included
     - pass: 8 chains, 0 mismatches
   * - tests/four_state
     - no unknown control output after reset (Icarus)
     - pass
