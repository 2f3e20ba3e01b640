# Chennai-GRE

Chennai-GRE is a multi-user MIMO uplink group rate evaluator for the scheduler of one carrier of a 64T64R baseband
SoC. It takes the channel estimates of up to 64 users on 16 beam ports and a list of up to 128 candidate groups of up to
8 users, runs a sorted QR decomposition (modified Gram-Schmidt, least-norm pivot first) on each group, maps each layer's
SINR through a piecewise-linear capacity table, and returns the group rate and layer order on a result stream. The R
factor, order and rates of the last 16 groups can be read back. It is one flat ASAP7 block at 850 MHz with 12 SRAM
macros.

![Routed design](doc/layout_routed.png)

The routed A0 block of release 1.2 (runs/release.rst): the twelve SRAM macros outlined and named, standard cells and
M2 to M4 drawn, supply straps left out. `make picture-final` draws it from the final GDS.

## Status

Release 1.2 is commit 1ac97c2. One `make signoff` in a clean clone built both revisions from an empty build folder at
8 threads (runs/release.rst, section Release 1.2). It is the first release of the mended RTL, whose reset crossing
both revisions carry (commit 991614c): rst_core_n enters the clk_sched synchronizer from its pin, and that
synchronizer resets the clk_sched logic at once, so that rb_req_ready and both output valids stop on the 3rd
clk_sched edge after the pin falls (at most 5.573 ns measured) and no request that rb_req takes after the first 5
clk_core cycles is lost. The reset-crossing bench passes on A0's RTL and on B0's (runs/reset_cross.rst).

* A0 passes: every project check of `make check-final` and SIGNOFF PASS, also with `signoff run --release`, record 17
  of 17. A0 was laid out anew from the mended RTL with the frozen die and core: func setup +12.8 ps at SS, hold
  +4.6 ps at FF, shift setup +364.4 ps, clock slew 50.4 ps at TT, static drop 1.85%, power 93.0 mW.
* B0, the metal-only respin built from the routed A0 database, makes two changes, the layer rule and the sticky flag.
  It keeps M1 as A0 drew it: the GDS XOR finds 0 differences on M1 and on every front-end layer, and all 65 new VIA12
  pads lie inside their pins. Every own check of `make b0-checks` passes (gate count, XOR, pads, scan shift,
  floorplan and chains, spare coverage). The held route of the changed nets converged in 2 rounds (5, then 0 markers
  at the changed nets), with no route of the whole database.
* B0 is not SIGNOFF PASS. Its sign-off is SIGNOFF OPEN with one open item, signoff's frozen item on layer/M1: it counts
  each new VIA12 as an M1 change, although every pad lies inside its pin and the M1 mask is A0's. The pending row of
  that item starts with 'tool:', and the GDS XOR stands in for it (see the open items). With `--release`, whose bars
  allow no open item, B0 gives SIGNOFF FAIL on that row.

Releases 1.1 and 1.0 predate the reset crossing's mend (runs/reset_cross.rst, section The mend in A0's RTL).

The 900 MHz grade (level chennai_gre_900, section 900 MHz grade below) is built to sign-off on the development
machine, and is not signed off. Its run 6 lays out B0's RTL, with the reset crossing that main's A0 RTL now has
too: setup closes at 1.111 ns (+5.7 ps) and hold at every mode and corner (+0.8 ps), LVS passes, and the register
clock pins keep under 50 ps. Open are 12 M2
corner-spacing markers, the working banks' SRAM clock slew (102.6 ps at lane 3), and the locked bench's latency window
at 1.111 ns, which its 1 ps time precision misses in the three reset_sweep runs and now the workload run too, so that
power and IR cannot read their activity. The timing models of A0 and B0 are bounded by flat timing
(runs/views_parent.rst).

Release 1.0 (commit d61f68a) shipped B0 with 18 new VIA12 pads 0.011 um past their pins (0.0036 um2 of M1). Release
1.1 closes that miss at its cause (runs/eco_b0.rst, section M1 at its cause, run 9):

* Every pin of a changed net is reached on M2 only: at its A0 VIA12 with that via's A0 M2 wire, or at a VIA12
  planned wholly inside the pin.
* After each route of the changed nets in the held session, the router's own rule check runs on the spliced database
  over their area. A marker at a changed pin moves that pin to its next point; one elsewhere becomes a keep-out for the
  next round. Release run 1.1 took three rounds (13, 2, then 0 markers at the changed nets), and release run 1.2 two
  (5, then 0), each with no route of the whole database. A kept A0 VIA12's M2 wire and every planned VIA12 keep clear
  of the cells' own M2 pin shapes too (commit 6c8287e), since on release 1.2's A0 one such wire reached the M2 of an
  XOR2x1's B pin that B0 gives to another net.
* Each changed net's paths are then merged by layer and line, so that the extraction joins every pin. Run 7 of runs/eco_b0.rst
  had split 3 nets and failed parasitics; the ECO stage now checks this itself.

The figures of this README come from these runs:

* Release run 1.2 (runs/release.rst, section Release 1.2): `make signoff` from an empty build folder in a clean clone
  of commit 6c8287e, pulled to 1ac97c2 before its B0 part (B0's rows of runs/signoff.csv and the pending row's text),
  at 8 threads, then `signoff run --release` on both revisions, and `make views` and `make views-parent` on both
  databases of the same layout. Candidate 1.2 (same file, section Candidate 1.2) holds the flow faults that the first
  layouts of the mended RTL found and the --record runs that wrote runs/signoff.csv's rows, on the same layout.
* The mend's bench runs (runs/reset_cross.rst, section The mend in A0's RTL): `make reset-cross-a0`, `make
  reset-cross` and `make reset-windows` of commit d33d945, and the same bench on the gre_reset.sv of commit c9c3534.
* B0 run R1 (runs/reset_cross.rst): `make b0-signoff` of commit fe001ae at 8 threads on an A0 database that `make gds`
  of commit ebec2d2 rebuilt from an empty folder in a clone of its own (DEF, netlist and synthesized netlist equal
  release 1.1's byte for byte): B0 with the reset crossing made by ECO on release 1.1's A0, whose scripts now lie in
  eco/reset_cross and run at commit c9c3534.
* Grade run 6 (runs/grade_900.rst): every stage of the 900 MHz grade with the files of commit 3ce3195.

* Release run 1.1 (runs/release.rst, section Release 1.1): `make signoff` of commit 058bcaf from an empty build
  folder in a clean clone, then `signoff run --release` on both revisions, `signoff run signoff/chennai_gre_b0.toml
  --record` (the B0 rows of runs/signoff.csv) and `make views` on B0. Its A0 is byte for byte release 1.0's and the
  third pass's layout, and its B0 byte for byte that of run 9 of runs/eco_b0.rst.
* Release run 1.0 (runs/release.rst, section Release 1.0): `make signoff` of commit d61f68a from an empty build folder
  in a clean clone, then `signoff run --release` on both revisions and `make views` on both. Its A0 is byte for byte
  the third pass's layout, and its B0 byte for byte that of run B0.
* Run 3, the third pass (runs/closure.rst): `make signoff` from an empty build folder in a clean clone of commit
  774e465, at 8 threads, with the final report of commit f03634b.
* Run 4, the first release attempt (runs/release.rst): a clean clone of commit eb05990 rebuilt A0 from an empty folder,
  and `make signoff` at commit 3f92160 gave A0 SIGNOFF PASS; its B0 part was ended for lack of memory.
* Run B0 (runs/eco_b0.rst, runs/signoff_b0.rst): the B0 ECO stage of commit 3f92160 on the third pass's database at
  8 threads, its own checks and `signoff run signoff/chennai_gre_b0.toml --record`.

The cell count is 2.4 times the requirements' estimate of 50,000. The architecture corrects the planned size to the
first synthesis's count.

## Targets and measured results

The release runs 1.2, 1.1 and 1.0 and runs 3, 4 and B0 are those of the status above. Run 2 is the second pass of the first full pass (runs/first_pass.rst,
commit b12d8fe). The A0 rows of runs 3 and 4 are the same layout.

| Target | Required | Measured | Commit, run | Status |
|---|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.176 ns, setup slack >= 0 | +12.8 ps, func (a lane 1 multiplier register) | 1ac97c2, release run 1.2 | met |
| clk_sched at SS | 1.876 ns | +371.8 ps (final stage report) | 1ac97c2, release run 1.2 | met |
| hold, every mode and corner | >= 0 | +4.6 ps worst (FF, the scan input of a readback FIFO register) | 1ac97c2, release run 1.2 | met |
| hold at every SRAM input, flow target | >= +10 ps at FF in func and shift | +17.0 ps (channel bank 0, addr_in[2]) | 1ac97c2, release run 1.2 | met |
| scan shift at 100 MHz | setup and hold >= 0 | +364.4 ps setup (SS, rst_core_n to lane 3's clock gate) | 1ac97c2, release run 1.2 | met |
| group cycles, 128-group list | <= 400 | 341 | 1ac97c2, release run 1.2 (sign-off bench) | met |
| group latency, idle block | <= 420 | 405, and exactly 400 clk_core cycles to the result FIFO | 1ac97c2, release run 1.2 (sign-off bench); 3b3bc3a, run 3 | met |
| every group, first channel read to result | <= 420 | assertion holds in all 12 bench runs | 3b3bc3a, run 3 | met |
| pivot turnaround, last inner product of a step to the next step's first normalize | <= 14 cycles (requirements) | 20 cycles by the plan's stage list (t to t+20, section Pipeline and cycle budget); measured by the engine bench: 23 cycles on steps 0 to 4 of every group, 20 on step 5, the same on the A0, B0 and 900 MHz grade RTL | engine bench (tests/engine/run.sh) on rtl/ and on the B0 and grade copies | not met; see the open items |
| cells | about 50,000 (requirements' estimate); planned size corrected to 118,566 at first synthesis | 119,160 synthesized (Yosys; sign-off counts 119,148), 136,491 placed and routed | 1ac97c2, release run 1.2 | over the estimate; LANES stays 4 |
| SLVT share | <= 32% of cells | 11.0% of routed cells | 1ac97c2, release run 1.2 | met |
| outline | 2:1 rectangle, 53% starting utilization, die at most 37,500 um2 | die 271.728 x 137.970 um (37,490 um2), core 267.408 x 133.650 um, frozen at RTL freeze (52.90%; 52.43% with the mended netlist) | 1ac97c2, release run 1.2 | met, frozen |
| pins | streams north in fabric order, clocks, resets, scan, test south | 335 north in order, 22 south | 1ac97c2, release run 1.2 | met (floorplan check) |
| scan | full scan, 8 chains | 11,290 scan flops, 7 chains of 1,578 or 1,579 and 1 of 241; shift simulation through every chain passes | 1ac97c2, release run 1.2 | met |
| clock gating | gates on lanes, capacity, readback | 6 ICGx1 with reset in the enable | 1ac97c2, release run 1.2 | met |
| spares | >= 2% of cell area, every type within 25 um | 3.17% of cell area; farthest core point 24.5 um (SDFHx1, south-west corner) | 1ac97c2, release run 1.2 | met |
| routing layers | signal on M1 to M7 | M2 to M7, 0 router violations, 0 opens and shorts | 1ac97c2, release run 1.2 | met |
| static IR drop | <= 3% per rail | 1.85% on VSS (lane 1's working bank), 1.04% on VDD (lane 2's) | 1ac97c2, release run 1.2 | met |
| clock slew | 60 ps at TT (sign-off limit) | 50.4 ps worst, 0 of 11,794 pins over; skew 39.0 ps, port register skew 18.1 ps; worst at two readback output registers on a clk_sched leaf of 115 um (scripts/clock_slew.tcl) | 1ac97c2, release run 1.2 | met |
| DRC, LVS | no class beyond a stock block's; clean | 0 judged DRC markers, LVS passes (SRAMs as black boxes) | 1ac97c2, release run 1.2 | met |
| power | estimate | 93.0 mW at TT on the workload, 61.3 mW of it in the macros (typical-only views, an estimate) | 1ac97c2, release run 1.2 | - |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 18 of 20 | 1ac97c2, release run 1.2 | met |
| coverage | 90% of lines and branches | 99.1% of lines, 98.9% of branches | 1ac97c2, release run 1.2 | met |
| sign-off, A0 | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass, record 17 of 17, also with --release; lock, frozen, antenna, rebuilt, levels and faults not applicable in the clone (lock passes in the project folder) | 1ac97c2, release run 1.2 (earlier layouts: 058bcaf, release run 1.1; d61f68a, release run 1.0) | met |
| B0 changes | each at most 30 gates, spares only | 12 and 4 gates (layer rule, sticky flag with its flop), all A0 spares at their A0 places; 596,678 components keep master and place | 1ac97c2, release run 1.2 | met |
| B0 front-end layers | GDS XOR 0 | 0 on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD and V0 | 1ac97c2, release run 1.2 | met |
| B0 M1 | GDS XOR 0 | 0 differences; 65 new VIA12 pads, all inside their pins, 0 past them; the held route converged in 2 rounds (5, 0 markers), with no route of the whole database (release 1.0: 18 differences, pads 0.011 um past their pins, 0.0036 um2 in all) | 1ac97c2, release run 1.2 (release 1.0: d61f68a) | met |
| B0 scan | every chain shifts at its new length | chains of 1,578 or 1,579 flops and 241 (chain 3 at 1,579); 0 mismatches | 1ac97c2, release run 1.2 | met |
| B0 spares | every type within 25 um with the used spares out | 24.5 um (SDFHx1), 3.16% of cell area | 1ac97c2, release run 1.2 | met |
| B0 timing | setup and hold >= 0 in every mode and corner | sign-off: func setup +11.9 ps SS, hold +4.6 ps FF, shift setup +364.4 ps SS | 1ac97c2, release run 1.2 | met |
| reset windows | after rst_core_n falls, no port takes a transfer later than 5 clk_core cycles, and no request taken later is lost (the interface, section Resets) | A0 and B0 RTL alike: s_axis on the 4th clk_core edge (at most 4.685 ns), rb_req and both output streams on the 3rd clk_sched edge (at most 5.573 ns); every request after that answered (132 episodes, 0 failures) | d33d945, `make reset-cross-a0`, `make reset-cross`, `make reset-windows` (runs/reset_cross.rst); layouts: release run 1.2 (sign-off bench, gatesim, crossings and equiv on both) | met (releases 1.1 and 1.0 predate the mend) |
| sign-off, B0 | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass (bench, crossings, equiv, gatesim, lvs, drc, routing and slack among them), record 17 of 17; open only frozen's M1 item (24 nets with new VIA12s, each pad inside its pin), a 'tool:' row tried again with signoff 1.6d (the GDS XOR stands in) | 1ac97c2, release run 1.2 | open (tool: row) |
| hand-off views | GDS, LEF, late and early Liberty at SS/TT/FF, netlists, SPEF, SDC for A0 and B0; each model's boundary slack at most flat's and no more than 30 ps below it | built from release 1.2's A0 and B0 databases with every read-back check passing (87 each); each corner's late and early models read into a parent: boundary slack equal to flat (+0.0 ps at all 24 figures of each revision) | 0a54d32, `make views` and `make views-parent` on release 1.2's databases (runs/release.rst, section Release 1.2) | met |
### 900 MHz grade

The grade, level chennai_gre_900, builds B0's function anew on every layer with clk_core at 1.111 ns (`make GRADE=900
...`, folder build/chennai_gre_900, `make signoff-900`). It is not signed off yet. Run 6 of runs/grade_900.rst (the
files of commit 3ce3195, every stage in the project folder at 8 threads) lays out B0's RTL with the reset crossing,
with SRAM clock buffers within 40 um of their pins, leaves over 45 um split and 25 ps of hold margin on input-port
paths. The figures marked run 6 come from it; the others come from run 4 (commit d51ef9d in a clean clone, 8 threads,
before the reset crossing) and run 5 (the timing ECO of commit 3ff2b34 on run 4's route). No release run has built
it.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.111 ns, setup >= 0 in func, 35 ps uncertainty, 5% derates | sign-off: +5.7 ps (run 4: +22.5 ps); every setup item passes | run 6 | met |
| hold, every mode and corner | >= 0, 8 ps uncertainty | sign-off: +0.8 ps at FF in func and shift; every hold item passes (run 4: -2.9 ps at scan_in[3], which the 25 ps port margin now covers) | run 6 | met |
| hold at every SRAM input, flow target | >= +10 ps at FF | +21.2 ps in func and shift | run 6 | met |
| clk_sched | 1.876 ns | +412.1 ps | run 4 | met |
| set_max_delay | at most 1.111 ns | every bound is the clk_core period (constraints/chennai_gre.sdc) | run 4 | met |
| scan shift at 100 MHz | setup and hold >= 0 | hold +6.1 ps at FF in shift at the final stage; sign-off hold in shift -2.9 ps on the same scan_in[3] path | run 4 | not met |
| SLVT share | <= 32% (project check), flow ceiling 28% | 12.9% of 130,117 cells | run 6 | met |
| outline and pins | A0's die, core and pins | die, core, 495 rows, 1,042 row segments and 359 pins equal A0's floorplan (scripts/check_pins.py) | run 4 | met |
| macros | A0's places | unchanged (the same row segments around them) | run 4 | met |
| clock arrival | within 20 ps of A0's at SS, TT and FF, no useful skew on port registers | sign-off: clk_core 270.0, 198.9, 160.8 ps against A0's 272.2, 201.7, 163.6; clk_sched 163.7, 123.7, 103.0 against 166.8, 125.5, 104.2 (at most 3.1 ps apart, scripts/check_clock_arrival.py); port register skew 24.1 ps against A0's 19.6; the flow applies no useful skew | run 4 | met |
| clock slew at TT | <= 50 ps at registers, <= 60 ps at clock gates and SRAMs (scripts/clock_slew.tcl) | registers 45.3 ps worst (run 4: 58.0 ps on a 90 um clk_sched leaf, now split); 4 of 22 gate and SRAM pins over 60 ps, 102.6 ps at lane 3's working-bank wclk, 81.0 ps at lane 2's rclk | run 6 | registers met; SRAMs not met |
| group cycles, latency | <= 400, <= 420 | 341 and 405 | sign-off bench of run 4 | met |
| bench at 900:533 | the locked bench passes | 9 of 12 runs at +period_ns=1.111; the 3 reset_sweep runs fail on the bench's 1 ps time precision (pending rows); 12 of 12 at 1.110 ns | signoff bench | open (bench) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | not judged at 1.111 ns, since they need every run; at 1.110 ns 99.4% of lines, 99.3% of branches, 29 of 30 and 18 of 20 mutants | signoff coverage and mutants | open (bench) |
| spares | >= 2% of cell area, every type within 25 um | 3.30%, 24.2 um | run 4 | met |
| spare landings | a VIA12 and an M2 landing on every spare pin in the base layers | 13,950 signal pins of 4,030 spare cells, 3,968 outputs on drawn landings (scripts/check_spare_landings.tcl); global route without overflow, 25.32% of capacity | run 4 | met |
| routing, DRC, LVS | as A0 | routing: Min_Area and Corner_Spacing on M2 to M6 (28,622 on M2); DRC: 4 judged rules (V1.M2.EN.2 27,785, M3.S.6 1,694, M2.S.6 267, V1.S.3 6 markers in 79 of 392 windows); LVS: 5 M2 shapes of the database missing from the GDS. Cause: the timing ECO stage saved its database after extraction, which drops the router's patches; fixed in db1c8ec. Run 5 with the fix: routing and LVS pass, DRC keeps 9 M2.S.6 markers, each 2.5 um or more from any landing | run 4; run 5 (--only routing,drc,lvs,slack) | not met |
| static IR drop | <= 3% per rail, activity at 900:533 | 1.92% (13.5 mV) | run 4 | met |
| routing layers | signal on M2 to M7 | M2 to M7 (M1 0 um), 0 router violations | run 4 | met |
| sign-off | SIGNOFF PASS of signoff/chennai_gre_900.toml | SIGNOFF FAIL: 20 checks pass (slack 36 of 36, routing, lvs, equiv, crossings, clocks among them); drc fails on 12 M2.S.6 markers (run 5: 9); bench 12 of 16 and gatesim 16 of 24 fail the three reset_sweep runs and now the workload run on the bench's 1 ps time precision, and power, IR and the goals' bench figures, which need the workload, stop with an error (pending rows); record: no row yet; clock arrival within 3.1 ps of A0's at SS, TT and FF (scripts/check_clock_arrival.py) | run 6 | not met |
| recorded | synthesized and routed cells, hold buffers, power, wire length | 122,442 synthesized (Booth multipliers and adder trees), 129,720 routed; 5,583 hold cells (5,125 at the tree, 458 at global route); power 94.9 mW at TT on the workload at 900:533; wire 693,914 um; static drop 1.92% | run 4 | - |

## RTL freeze

The RTL was frozen at commit 4a8e456 with LANES = 4: 120,698 synthesized cells (18,759 um2 with the macros) and 11,298
flops. It has changed once since: the reset crossing of commit 991614c, which both revisions need, gives 119,160 cells
(18,590 um2) and the same 11,298 flops, and A0 was laid out anew from it. The die is 271.728 x 137.970 um and the
core 267.408 x 133.650 um, sized from the measured area at 52.90% starting utilization. The north edge carries the 335 stream pins in the abutting fabric router's order, from west to
east: s_axis_tdata[0] to [127], s_axis_tvalid, s_axis_tready, s_axis_tlast, m_axis_res_tdata[0] to [63],
m_axis_res_tvalid, m_axis_res_tready, m_axis_res_tlast, rb_req_valid, rb_req_ready, rb_req_slot[0] to [3],
m_axis_rb_tdata[0] to [127], m_axis_rb_tvalid, m_axis_rb_tready, m_axis_rb_tlast. Other functional changes go through
the ECO flow. The plan, section RTL freeze, holds the same figures.

## Layout of the repository

| Path | Contents |
|---|---|
| doc/plan.rst | specification: data flow, numerics, pipeline, clocking, floorplan, sizes |
| doc/interface.rst | ports, packets, results, readback, resets |
| doc/design_review.rst | review cases, their fixes and the tests that cover them |
| doc/integration.rst | integration notes: pins, supplies, feed points, clocks, resets, timing views |
| model/ | bit-exact reference model, vector generator, accuracy script |
| rtl/, models/ | SystemVerilog RTL; behavioural models of the SRAM macros |
| tb/, tests/ | top-level testbench, unit and engine benches, four-state reset simulation, reset-crossing bench and reset-window measurement (tests/reset_cross), vectors in tests/cases |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | Yosys synthesis and the OpenROAD flow library: setup, floorplan, grid, pins, scan, spares, placement, clock, routing, fill and final views, hand-off views (`make views`), the B0 ECO |
| scripts/ | the project's own checks: floorplan and pins, spares, SLVT share, SRAM input hold, scan shift, B0 hooks, B0 gate count, GDS layer XOR; the IR feed-point generator; the B0 ECO's DEF tools (eco_def.py, and eco_pads.py, which lists new VIA12 pads past their pins and rerouted A0 nets); the clock-slew report (clock_slew.tcl) |
| eco/ | the B0 RTL patch and the make fragments that apply it and run the B0 ECO; eco/reset_cross holds the reset-crossing change that B0 made on release 1.1's A0, outside the build |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the sign-off of this block, together with OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform of OpenROAD-flow-scripts is
read where it lies, in `$FLOW_HOME/platforms/asap7`.

## Test command

    signoff run signoff/chennai_gre.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs this, the unit and engine benches, the four-state reset simulation, the reset-crossing bench on A0's RTL
(`make reset-cross-a0`) and on the patched RTL (`make reset-cross`), each of which must pass, the flow through a quick
placement
(`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check, the spare coverage and SLVT share checks and the scan shift
simulation on that placement, `signoff run --early` on the placed database, and the check that the B0 hooks survive
synthesis (`make check-b0-hooks`), then builds the 900 MHz grade's design description and runs its lock and design
checks. On a clean clone of commit 353f2a8 with an empty HOME it passed 10 of 10 steps in 46 minutes (2,272 s of
steps, the quick flow alone 1,984 s) on this machine, with no other run beside it.

`make signoff` builds every stage from synthesis to GDS, with a timing ECO stage on the routed database (drivers of
nets over their slew limit, then cells on the paths that miss setup, swapped to their faster Vt twins, and cells on
paths short of 5 ps of hold to slower ones, with every wire kept), runs the project's own checks (`make check-final`: floorplan,
pins and chains, spare coverage, SLVT share, scan shift through every chain of the final netlist, the four-state reset
simulation, and hold at every SRAM input), and the whole `signoff run signoff/chennai_gre.toml`. It then makes B0 from
the routed A0 database and signs it off (`make b0-signoff`): the patched RTL copy and its resynthesis, the ECO stage,
the B0 GDS, the B0 checks (`make b0-checks`: gate count, GDS layer XOR, scan shift, floorplan and chains, spare
coverage without the used spares) and `signoff run signoff/chennai_gre_b0.toml`. Every stage follows its inputs by
content. From an empty build folder, the whole `make signoff` of both revisions took 3 h 52 min in release run 1.2,
beside sign-off and views runs of 4 threads each: A0 to GDS 134 minutes (synthesis 5, floorplan 1, placement 29,
clock tree 13, global route 29, detailed route 47 with 38 in the router itself, timing ECO 6, final 1 and GDS 5), its
checks and sign-off 40, the B0 resynthesis 3, the B0 ECO 11 (two rounds of the held route of the changed nets and
their rule checks, then the spare database), the B0 GDS and own checks 15, and the B0 sign-off 29. The stages are also targets
of their own: `make synth`, `floorplan`, `place`, `cts`, `groute`, `droute`, `eco-timing`, `final`, `gds`,
`b0-eco` and `b0-gds`. `make picture-final` draws the routed design, and `make views` writes the hand-off views of the
integration notes (with VIEWS_INPUT and VIEWS_DIR for B0), and `make views-parent` reads each corner's late and early
model into a parent and fails where a model reads better than flat timing, or more than 30 ps worse.

## Open items and known weaknesses

* The B0 ECO's held route rebuilds each touched spare tie net from its pins, so whether a cluster's spares route
  depends on the A0 layout's tie wiring, and each new A0 layout needs its spares checked again. On the first layouts
  of the mended RTL the router could not join the tie nets of clusters 28 and 40 (DRT-0206), and then one M2 short
  stayed where a kept A0 wire reached an XOR2x1's own M2 pin. The stage now moves the pins that the router names
  (commit a8da8a5) and keeps every new M2 clear of the cells' own M2 pins (commit 6c8287e); on release 1.2's A0,
  clusters 28 and 40 then routed in 2 rounds (runs/release.rst).

* The 900 MHz grade is not signed off (runs/grade_900.rst, run 6). Open, with their causes:
  - clock slew at TT at the working banks' SRAM clock pins (102.6 ps at lane 3's wclk): their buffer stands within 40
    um of the pins, and most of the load is the pins themselves; beside the pins, the parents' long wires clocked the
    SRAMs up to 147 ps after the registers, so each bank needs a tree branch of its own;
  - DRC: 12 M2.S.6 corner-spacing markers from the router (run 5: 9);
  - the locked bench's latency window at 1.111 ns, which its 1 ps time precision misses in the three reset_sweep runs
    and the workload run (pending rows), and with them gatesim, coverage, mutants, power and IR; at 1.110 ns every
    run, coverage and mutant figure passed in run 4;
  - record: runs/signoff.csv has no grade row until a run with --record;
  - its views, its parent check and its --record and --release runs have not been run, and no release run has built it.
* The pivot loop does not turn around in the 14 cycles that the requirements ask for, in A0, in B0 or in the 900 MHz
  grade. The engine bench measures 23 cycles on steps 0 to 4 of every group and 20 on step 5. The cause is the
  reciprocal square root: at the clock it needs 8 register stages (t+11 to t+18 of the plan's stage list), and with
  the sum across the lanes, the downdate, the minimum and the broadcast around it, z is ready for the lanes at t+20.
  On steps 0 to 4 the sequencer has by then issued another column's update, whose four rows hold the multiplier, so
  the normalize takes the next free slot, 3 cycles later. The cycle targets still hold, because the lanes issue the
  pending updates while the root forms, so the multipliers idle only a few cycles a step: 341 cycles a group
  sustained against 400, and 405 cycles of idle-block latency against 420 (run 3). A shorter loop needs a faster root
  or fewer stages at the same period, which changes the cycle behaviour at the ports, and B0 and the grade keep it.
  The engine bench fails on any change of a step's turnaround, and once on an expected 14 cycles (its
  short_turnaround run).
* B0 is not SIGNOFF PASS. In release 1.2 its M1 equals A0's (GDS XOR 0, 65 new VIA12 pads all inside their pins),
  and the only open sign-off item is frozen's M1 item, a 'tool:' row (next bullet); `signoff run --release` therefore
  gives SIGNOFF FAIL on B0. Release 1.0 had shipped B0 with 18 new VIA12 pads 0.011 um past their pins (0.0036 um2 of
  M1; runs/eco_b0.rst has the table). The attempts before the route that keeps M1 were:
  - a route of the whole database (77 differences);
  - M1 obstructions around the pins (did not converge);
  - the router's via-in-pin option on the whole database (DRT-1231 on untouched pins);
  - master copies with the router's own in-pin access (one M2 short);
  - the kit's masters (18 pads);
  - planned vias with a whole-database repair route (23 pads on spare_40_low, run 3).
* signoff's frozen check counts every new VIA12 as an M1 change, also where its pad lies inside the pin. Its M1 item
  therefore stays open for any spare-cell ECO on a base whose spare pins carry no VIA12, as A0's do not, which is a
  fault of the tool. The 900 MHz grade draws a VIA12 and an M2 landing on every spare output in its base layers, so
  that a metal-only change of it adds no VIA12 on a spare pin. The GDS layer XOR
  (scripts/xor_gds.py) judges the M1 geometry, and scripts/eco_pads.py shows each new pad inside its pin. The pending
  row says so with a reason that starts with 'tool:'. signoff 1.6d, the version on this machine, was tried again on
  release 1.1's B0 and still lists the 25 nets with new VIA12s, on B0 run R1 27, and on release 1.2's B0 24.
* The ECO's held session does not see corner spacing between its new wires and the held A0 wiring. The check of the
  spliced routing finds such spacings, and keep-outs move the new wires off them. If the rounds (at most 8) still
  leave markers, the stage falls back to a route of the whole database, which draws pads past pins again, and the
  M1 checks then fail.
* A0's detailed route needs about 19 GB, and the B0 ECO's whole-database repair route, now only its last resort, about
  20 GB: `make signoff` needs the machine to itself for those stages. The first release attempt's B0 part was ended
  there for lack of memory beside other runs. Release run 1.1 peaked at 19.6 GB in A0's detailed route, and release
  run 1.2 at 19.9 GB.
* The GDS writer stamps the date into the GDS, and the SPEF writer into the SPEF, so two builds of one layout differ
  in those bytes: release 1.2's A0 and B0 GDS equal the candidate clone's in KLayout's strmcmp, while their DEF and
  netlists are equal byte for byte.
* Two mutant survivors, 13 (a reset value that the list start always loads first) and 91 (a clock-gate enable that
  only saves power), are argued equivalent in runs/bench_weaknesses.rst, not caught. The bench sees only ports, so
  neither a gated-clock nor a written-before-read assertion can stand in it.
* With test_mode high in functional operation, a reset of one pin reaches only its own domain, which brings back the
  cross-domain case of the design review's R2, and its release is not synchronized. The interface states this, and the
  bench runs it. A short candidate list runs its header's count on old store entries with nothing to flag it.
* The timing models of releases 1.1 and 1.0 were optimistic against flat timing at the boundary, by up to 37.1 ps
  (input setup, SS) and 34.9 ps (output hold, SS), because write_timing_model keeps one clock-to-output arc per output
  and leaves the capturing clock's derate out of its setup and hold arcs. flow/views.tcl times every arc on the routed
  database and writes a late and an early model per corner, which read exactly flat in a parent (runs/views_parent.rst;
  release 1.2's models likewise). Only OpenSTA has read these models, flat timing of a parent with the block's netlist
  in place of the models has not been run, and the check compares the worst slack of each group, not of each port. A
  model's session takes about 9 to 14 minutes a corner, since OpenSTA keeps a net's reduced parasitics when only the
  port load changes and the SPEF is read again at each load. A reset pin's arc is timed to the registers of its own
  clock; rst_core_n's asynchronous path into the first stage of clk_sched's reset synchronizer has no arc in the
  models, and the flat constraints bound it by the same maximum delay.
* The static drop rests on the parent's M8 rows 40 um apart, as the integration notes assume.
* Clock pins that the clock-slew item does not judge read near or above its 60 ps at TT in release 1.2's A0: the
  clock inputs of lane 3's and lane 0's clock gates 59.7 and 58.1 ps, and the work-bank SRAMs' clock pins up to 98.8
  ps, within their Liberty limit of 227 ps (scripts/clock_slew.tcl). The worst register pin, 50.4 ps on a clk_sched
  leaf of 115 um, has 9.6 ps of margin; a derivative should bound the tree's sink clusters.
