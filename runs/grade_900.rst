900 MHz grade
=============

The grade builds B0's function anew on every layer with clk_core at 1.111 ns (``make GRADE=900 ...``, folder
build/chennai_gre_900). Its settings are flow/grade_900.tcl, which the base settings read last, and
constraints/chennai_gre_900.sdc, which sets the clk_core period ahead of the base constraints. All runs below used 8
threads unless named, on the development build in the project folder.

First placement
---------------

The first placement took the base block's synthesis at the new period (ABC's delay target 1,111 ps), A0's core and
macro places, scan flops, clock gates, the 35 ps uncertainty and the 5% derates. After setup repair it read
-52.1 ps WNS and -23.3 ns TNS at SS over 1,092 endpoints. The violations grouped by start and end register::

    1   -52.1  u_cmul.x_i_s1[*]     -> u_cmul.low_ii[*]       (lane multipliers, 18 x 10 bits)
    4   -48.3  u_lane.load_valid_s2 -> u_lane.square_low_q[*] (lane squarer)
    8   -47.2  u_pivot.r18_q[*]     -> u_pivot.square_high_q[*]
    1   -46.3  u_lane.product_ii[*] -> u_lane.inner_i[*]      (lane accumulator)

The worst path spends 1,030 ps in 25 cells of the multiplier's partial-product array, most of them already SLVT, so
the Vt mix had little left to give there. Yosys maps a plain multiplier as an array of ripple adders. Timed on the
synthesized netlist without wires, the same endpoints read:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Lane multipliers
     - Lane squarer
     - Pivot squarer
     - Cells
     - Area with macros (um2)
   * - plain
     - -7.8
     - +8.0
     - -11.1
     - 118,311
     - 18,510
   * - Booth encoding
     - +119.1
     - +107.6
     - +112.8
     - 122,546
     - 18,804
   * - Booth encoding and adder trees
     - +146.3
     - +146.7
     - +134.5
     - 122,442
     - 18,767

The grade synthesizes with ``-booth -arith_tree`` (flow/grade_900.tcl). A0 and B0 keep the plain mapping.

Second placement
----------------

With Booth multipliers the placement read -71.7 ps and -15.8 ns after repair. The worst start points now drove their
loads through trees of BUFx2 with slews of 80 to 117 ps: one Booth operand bit of a lane multiplier reaches about 65
partial-product cells, and the flow's design-wide fanout limit of 24 had split each such net into BUFx2 trees at
repair. Setup repair then stopped at -56 ps with its warning that it could not repair all violations.

Four repairs from the same repaired-design database at 4 threads separated the causes:

.. list-table::
   :header-rows: 1

   * - Repair
     - WNS (ps)
     - TNS (ns)
   * - the stage's own repair
     - -70.3
     - -13.9
   * - up to 100 passes, the whole TNS
     - -235.9
     - -67.4
   * - 30 ps setup margin
     - -36.0
     - -5.0
   * - no design-wide fanout limit, repair of the design and of setup again
     - +3.1
     - 0.0

Without the limit, the worst scan_en endpoint read +9.9 ps, so the scan_en and reset trees need no limit of their
own. The grade sets no design-wide fanout limit (``max_fanout 0``).

Third placement
---------------

The repairs after global placement were run again from the stage's scan database, which the fanout limit does not
reach, with the grade's settings: -2.5 ps WNS and -19.4 ps TNS, SLVT 14.6% of 122,786 cells. A repair with a 20 ps
setup margin from the same database at 4 threads read +9.0 ps and no TNS.

Clock tree
----------

The tree stage bounds sink clusters at 40 um, gives the four lane clock gates a BUFx6f each beside the driver of their
net, and the working banks' SRAM clocks a BUFx12f. After its repairs it read -0.6 ps on clk_core, hold +9.7 ps at FF
and +9.9 ps at the SRAM inputs. The worst path of the flow's own path-delay group, -58.3 ps, runs from scan_en to
scan_out[7] through the scan-out gate. The flow times scan_en from the clock edge to size its tree; sign-off holds
scan_en constant in both modes, so the path does not exist there.

The mean clock arrival at the registers, with placement parasitics, against A0's release database at the same stage:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Grade (ps)
     - A0 (ps)
   * - clk_core, SS
     - 287.4
     - 288.0
   * - clk_core, FF
     - 169.6
     - 170.1
   * - clk_sched, SS
     - 185.0
     - 185.2
   * - clk_sched, FF
     - 115.4
     - 115.2

Global route
------------

The spare landings were drawn before the global route: 3,968 spare outputs (496 of each of the eight types) with a
VIA12 inside the pin and an M2 landing, and 9,920 spare inputs left to the router on their tie nets. The global route
had no overflow (25.30% of the derated capacity used). Its timing before repair read -246.4 ps, and after the repair
and the incremental route -37.0 ps on clk_core with -1.8 ns TNS, hold +7.8 ps at FF. A0's global route read -146.0 ps
before and -1.7 ps after its repair.

Fourth placement and its route
------------------------------

Global route had read -37.0 ps after its repair, against -1.7 ps in A0, so detailed routing of that database (run 3)
was used only to learn how far the routed timing lies from the global route's estimate. Routed and extracted, in func
mode, it read -8.3 ps at SS, 29 ps better than the global route's figure, and the timing ECO below closed it at +0.2 ps
with 45 SLVT swaps.

Run 4 repairs setup with a 20 ps margin at placement, after the clock tree and after global route (``setup_margin 20``
in flow/grade_900.tcl), from the same scan database, in a clean clone of commit d51ef9d with the stages up to the scan
database taken from the project folder's build of the same settings:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - SLVT
   * - placement
     - +9.0
     - 0
     - -31.4 (ideal clocks)
     - 14.8%
   * - clock tree
     - +20.2
     - 0
     - +9.8
     - 14.5%
   * - global route
     - +11.3
     - 0
     - +7.0
     - 14.9%
   * - detailed route, extracted, func
     - +22.5
     - 0
     - -0.3
     - 14.9%

The global route had no overflow (25.32% of the derated capacity). The detailed route took 39 minutes (2,351 s, 34 in
the router), peak 19.6 GB, and left 0 router violations and 0 unrouted nets. The clock tree stage added 5,125 hold
cells and the global route 458. The flow's path-delay group keeps one miss, scan_en to scan_out[7] through the
scan-out gate, which the flow times only to size the scan_en tree.

Timing ECO
----------

flow/eco_timing.tcl reads the routed database in func mode with its extracted parasitics and swaps cells on the
worst paths to their twins of another flavour, which have the same outline and pins, so that every wire stays. Setup
takes the SLVT twin, hold the next slower one. A cell is left where its other check has less than the stage's slack,
and a round that takes the other check's worst figure below its floor is taken back. Tried on A0's release database
with clk_core at 1.111 ns, it took setup from -55.2 to -37.1 ps in 10 rounds and 4,972 swaps, so it serves only the
last few picoseconds. On run 4 it found no setup path to repair and swapped 2 cells for hold (run 5): the final
stage then read hold +0.2 ps at FF in func, against -2.1 ps without them. The other paths under 5 ps have no
combinational cell to swap.

Sign-off of run 4
-----------------

``make GRADE=900 grade-signoff`` on run 4, in the clean clone, before the hold ECO of run 5:

SIGNOFF FAIL, 19 checks passed (design, size, structure, equiv, rtl, crossings, placement, macros, grid, electrical,
parasitics, corners, clocks, sdc, constrained, exceptions, power, ir, goals), lock, frozen, antenna, rebuilt, levels
and faults not applicable. The failed checks::

  FAIL  bench        13 of 16 items passed       the three reset_sweep runs (section The bench at 900:533 MHz)
  ERROR coverage     1 of 2 items passed         needs every run to pass
  ERROR mutants      0 of 1 items passed         needs every run to pass
  FAIL  gatesim      18 of 24 items passed       the reset_sweep runs on both netlists
  FAIL  lvs          6 of 7 items passed         gds/wires: 5 wires, vias or pins of the database are missing from the GDS
  FAIL  drc          2 of 7 items passed         gds/wires as above; M2.S.6 267, M3.S.6 1,694, V1.M2.EN.2 27,785, V1.S.3 6
  FAIL  routing      4 of 16 items passed        Min_Area/M2 28,622 and M3 to M6, Corner_Spacing/M2 to M6, two M4 end-of-line
  FAIL  slack        34 of 36 items passed       hold/func/FF and hold/shift/FF: -2.9 ps, scan_in[3] to a lane flop's SI
  ERROR record       0 of 1 items passed         runs/signoff.csv has no row for the grade yet

The routing item's note names the cause of the routing, DRC and LVS misses: "no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it". The timing ECO stage had extracted and then saved the
database, so the router's patches (minimum-area and end-of-line fills) were gone from the final database, its DEF and
its GDS. A0's final stage writes its views before its extraction for that reason. The ECO stage now extracts in a
session of its own and swaps in one that reads the SPEF (commit db1c8ec).

Run 5 is that stage on run 4's route, the same 2 hold swaps, then the final stage and the GDS again, in a clean clone
of db1c8ec, and ``signoff run signoff/chennai_gre_900.toml --only routing,drc,lvs,slack``::

  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed         M2.S.6: 9 markers
  FAIL  slack        34 of 36 items passed       hold/func/FF and hold/shift/FF: -0.6 ps, scan_in[3] to the same SI
  PASS  routing      5 of 5 items passed

With the patches kept, routing and LVS pass, and of the four judged DRC rules only M2.S.6 (corner-to-corner spacing of
M2) remains, with 9 markers in the 79 windows. Each lies 2.5 um or more from the nearest spare landing, so they come
from the router's own wires, not from the landings. The other checks were not run again on run 5.

Figures of the run: setup +22.5 ps, hold -2.9 ps, 122,430 synthesized cells, 16,674 um2 of cells, wire 693,914 um
(M2 162,610, M3 247,401, M4 198,196, M5 51,461, M6 32,872, M7 1,373), power 94.9 mW at TT on the workload (clock tree
7.1 mW), static drop 1.92% (13.5 mV), clock latency 270 ps, skew 64 ps, port register skew 24.1 ps, clock slew
58.0 ps. The bench logs show the design description's period: every run's command line ends in +period_ns=1.111
(for example ``bench +verilator+seed+1 +test=workload +period_ns=1.111``), each log starts with "clk_core 1.111 ns",
and the clocks item reads "period_ns is 1.111; the runs applied 1.112 ns".

The mean clock arrival at the registers from the sign-off report, against A0's of release run 1.1
(scripts/check_clock_arrival.py)::

  ok   clock arrival clk_core  SS:  270.0 ps, A0  272.2 ps, difference  -2.2 ps, at most 20 ps
  ok   clock arrival clk_core  TT:  198.9 ps, A0  201.7 ps, difference  -2.8 ps, at most 20 ps
  ok   clock arrival clk_core  FF:  160.8 ps, A0  163.6 ps, difference  -2.8 ps, at most 20 ps
  ok   clock arrival clk_sched SS:  163.7 ps, A0  166.8 ps, difference  -3.1 ps, at most 20 ps
  ok   clock arrival clk_sched TT:  123.7 ps, A0  125.5 ps, difference  -1.8 ps, at most 20 ps
  ok   clock arrival clk_sched FF:  103.0 ps, A0  104.2 ps, difference  -1.2 ps, at most 20 ps
       port register skew 24.1 ps
  clock arrival: PASS, 6 of 6 within 20 ps of A0

The own checks of ``make GRADE=900 grade-checks`` on run 4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass: core 267.41 x 133.65 um, macros, pin sides and order, 8 chains
   * - check-spares
     - pass: 3.30% of cell area, farthest core point 24.2 um from each type
   * - check-vt-share
     - pass: SLVT 14.9% of 129,720 cells
   * - check-sram-hold
     - pass: +18.0 ps at FF in func and shift
   * - scan-shift
     - pass: every chain of the final netlist, 0 mismatches
   * - four-state
     - pass on the grade's RTL
   * - grade-pins
     - pass: die, core, 495 row lines, 1,042 row segments and 359 pins equal A0's floorplan
   * - grade-landings
     - pass: 13,950 signal pins of 4,030 spare cells, each with a VIA12 and M2; 3,968 outputs on drawn landings
   * - grade-clock-slew
     - fail: 58.0 ps at u_reset.u_sched_from_core.rst_sync_stage1 and stage2 (limit 50 ps), on clknet_leaf_7_clk_sched,
       whose 31 sinks spread over 90.2 x 10.3 um with 111 um of wire; 103.0 ps at lane 3's working-bank rclk and 102.0 ps
       at its wclk, 77.5 ps at lane 1's, 60.5 ps at lane 2's (limit 60 ps)

The clk_core leaves keep within the 40 um bound (the worst, 47.6 ps, spans 39.7 x 24.6 um), but clk_sched's leaf does
not, so the bound did not reach the clk_sched tree. The working banks' BUFx12f sits at the nearest leaf buffer, and the
slew at their clock pins is the wire from there into the macro: 103 ps against A0's 100 ps with a BUFx4f. The next
attempt places that buffer beside the macro's clock pins and bounds the clk_sched clusters as well.

The bench at 900:533 MHz
------------------------

``make GRADE=900 grade-bench`` builds the locked bench with the B0 patch and runs its 12 runs with +period_ns=1.111,
as sign-off does with the grade's design description. Nine pass, and the three reset_sweep runs fail::

  b0-bench: FAIL  test=reset_sweep,pins=core                   47 ms, exit 0
  [6598.052 ns] BENCH FAIL reset_sweep: ... one-group list 450.347 448.142 450.038 400

The numbers are the first result beat's time after the list (450.347 ns) and the bench's window for it, 400 clk_core
cycles plus 2 to 3 clk_sched cycles (448.142 to 450.038 ns). The bench's time precision is 1 ps (its timescale), so a
half period of 0.5555 ns is rounded to 0.556 ns and its clk_core runs at 1.112 ns, while the window is computed from
1.111 ns. Over 400 cycles the clock falls 0.4 ns behind the window. 450.347 ns is 444.8 ns (400 cycles of 1.112 ns) plus
2.96 clk_sched cycles, inside the crossing's bounds. The same binary passes all three runs at +period_ns=1.110 and at
1.112, whose half periods are whole picoseconds, and fails them at 1.1115. The design's cycle behaviour is B0's. The
bench and its vectors are locked, so the three runs stay in and are listed as a miss of the bench, not of the design.

Run 6: the B0 reset crossing, the SRAM clock reach, split leaves and port hold margin
-------------------------------------------------------------------------------------

The grade's RTL is B0's, so the reset crossing of runs/reset_cross.rst (eco/b0_rtl.patch, commit a042242) needs a new
layout of the grade. Run 6 builds every stage from synthesis in the project folder at 8 threads, with the files of
commit 3ce3195, which also holds three flow changes for run 4's misses:

- ``sram_clock_reach 40``: each SRAM clock buffer moves from the nearest leaf buffer towards the macro's clock pin until
  it lies within 40 um of it. A first trial placed the buffers beside the pins: the parents' wires grew by up to 105 um
  instead, and the tree stage's latency at SS spread from 247.2 ps at the registers to 373.8 ps at chan_store bank 3.
  A second trial added a repeater halfway along each wire over 40 um, and the latest pin became lane 3's working bank
  at 393.9 ps. Neither trial went past the tree stage.
- ``clock_leaf_split_diameter 45``: after the tree, a leaf whose sinks spread wider moves its far group (a two-means
  cut along the longer side) to a twin of its driver on the same parent. 9 leaves were split, among them
  clknet_leaf_8_clk_sched (55.0 x 27.5 um).
- ``port_hold_margin 25``: at global route, each endpoint of an input port short of 25 ps at FF gets a chain of BUFx2
  at its pin, one for each 8 ps: 216 buffers on 144 endpoints.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup at SS
     - Hold at FF
     - Cells
   * - placement
     - +12.8 ps
     - -29.0 ps (before any hold repair)
     - 122,755
   * - clock tree, after repair
     - -9.9 ps, scan_en paths that the flow times from the clock edge; func paths met
     - +9.8 ps
     - 128,837
   * - global route, after repair
     - +7.0 ps
     - +7.9 ps
     - 130,117
   * - detailed route, extracted, before and after the timing ECO
     - +5.7 ps
     - +0.8 ps (8 paths below the ECO's 5 ps, none with a cell to swap)
     - 130,117

Global route left 0 overflow at 25.16% of capacity. Detailed route took 47 minutes, peaked at 19.5 GB and left 0
violations; wire length 690,169 um. The project's own checks of ``make GRADE=900 grade-signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
   * - check-floorplan, check-spares, check-vt-share, check-sram-hold, scan-shift, four-state
     - pass: chains of 1,580 flops; spares 3.29%, every type within 24.5 um; SLVT 12.9% of 130,117 cells; SRAM
       input hold +21.2 ps at FF in func and shift
   * - grade-pins, grade-landings
     - pass: 13,950 signal pins of 4,030 spare cells, each with a VIA12 and M2
   * - grade-clock-slew
     - fail: registers pass (worst 45.3 ps, limit 50 ps; run 4: 58.0 ps on the clk_sched leaf, now split); 4 of 22
       clock-gate and SRAM pins over 60 ps, worst 102.6 ps at lane 3's working-bank wclk (101.6 ps at rclk), 81.0 ps
       at lane 2's rclk

The working banks' clock pins keep their slew, because their buffer now stands 40 um from them and most of the load is
the pins themselves: the 40 um reach moves the wire but not the cause. A buffer beside the pins cures the slew only
with a tree branch of its own for each bank, which the next attempt needs.

``make GRADE=900 grade-signoff`` then ran ``signoff run signoff/chennai_gre_900.toml`` on run 6, beside B0 run R1's
sign-off::

  FAIL  bench        12 of 16 items passed
          fail run/test=workload: BENCH FAIL workload: ... one-group list 450.255 448.142 450.038 400
          fail run/test=reset_sweep,pins=core, sched and both: the same window, 450.143 ns
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  ERROR power        0 of 1 items passed: the workload test=workload fails on the final netlist
  ERROR ir           0 of 1 items passed: the same
  FAIL  gatesim      16 of 24 items passed (workload and the three reset_sweep runs, synthesized and final)
  PASS  lvs          7 of 7 items passed
  FAIL  drc          3 of 4 items passed
          fail rule/M2.S.6: 12 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (156.05, 83.22), ...
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed

Sign-off timing: func setup +5.7 ps at SS, hold +0.8 ps at FF in func and shift (run 4: -2.9 ps on scan_in[3]). The
workload now misses the bench's window as the reset_sweep runs do: its first result beat comes 0.2 ns past a window
computed from 1.111 ns while the bench's clock runs at 1.112 ns. Run 4's workload landed inside it. Pending rows name
the workload's bench and gatesim items, and power and IR, which read its activity. The verdict line and the routing,
record and later items followed::

  PASS  routing      5 of 5 items passed, 1452 s
  ERROR goals        1 of 3 items passed: this run measured no figure bench_group_cycles (nor bench_group_latency)
  ERROR record       0 of 1 items passed: runs/signoff.csv has no row for chennai_gre_900
  SIGNOFF FAIL chennai_gre_900 (not signed off): 20 passed; failed: bench, gatesim, power, ir, drc, goals, record;
    open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  clock arrival: PASS, 6 of 6 within 20 ps of A0 (clk_core 272.5, 200.6, 161.8 ps; clk_sched 163.7, 123.7, 103.0 ps)
