# Chennai-GRE

Chennai-GRE is a multi-user MIMO uplink group rate evaluator for the scheduler of one carrier of a 64T64R baseband
SoC. It takes the channel estimates of up to 64 users on 16 beam ports and a list of up to 128 candidate groups of up to
8 users, runs a sorted QR decomposition (modified Gram-Schmidt, least-norm pivot first) on each group, maps each layer's
SINR through a piecewise-linear capacity table, and returns the group rate and layer order on a result stream. The R
factor, order and rates of the last 16 groups can be read back. It is one flat ASAP7 block at 850 MHz with 12 SRAM
macros.

![Routed design](doc/layout_routed.png)

The block is not signed off yet. The first full pass took the frozen RTL to a routed, filled GDS and ran the whole
sign-off: every check passes except static IR drop (4.05% against 3%), which stands open in `signoff/pending` with
its figure, together with the run record that only a passing run may write. A second pass gave each SRAM a clock buffer
of its own and closed the clock slew miss of the first. Setup and hold
are met in func and shift at SS, TT and FF with extracted parasitics. The RTL is frozen (doc/plan.rst, section RTL
freeze). The cell count is 2.4 times the planned 50,000 (see runs/first_synthesis.rst).

## Targets and measured results

Figures from the second pass in runs/first_pass.rst, the pass of record: every stage built by `make` from the inputs of
commit b12d8fe, on the placement of the first pass.

| Target | Required | Measured | Status |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.176 ns, setup slack >= 0 | +9.5 ps, func | met |
| clk_sched at SS | 1.876 ns | +396.1 ps (final stage report) | met |
| hold, every mode and corner | >= 0 | +0.05 ps worst (FF, channel bank 0 address) | met |
| scan shift at 100 MHz | setup and hold >= 0 | +474 ps setup (SS) | met |
| group cycles, 128-group list | <= 400 | 341 | met (bench) |
| group latency, idle block | <= 420 | 405 | met (bench) |
| every group, first channel read to result | <= 420 | assertion holds in all 12 bench runs | met (bench) |
| cells | about 50,000 | 120,686 synthesized, 131,889 placed and routed | far over the estimate; LANES stays 4 |
| SLVT share | <= 32% of cells | 11.0% of routed cells | met |
| outline | 2:1 rectangle, 53% starting utilization | die 271.728 x 137.970 um, core 267.408 x 133.650 um, 52.90% | met, frozen |
| pins | streams north in fabric order, clocks, resets, scan, test south | 335 north in order, 22 south | met (floorplan check) |
| scan | full scan, 8 chains | 11,290 scan flops, 7 chains of 1,578 or 1,579 and 1 of 241; shift simulation through every chain passes | met |
| clock gating | gates on lanes, capacity, readback | 6 ICGx1 with reset in the enable | met |
| spares | >= 2% of cell area, every type within 25 um | 62 clusters, 3.23% of cell area; farthest core point 24.5 um (SDFHx1, south-west corner) | met |
| routing layers | signal on M1 to M7 | M2 to M7, 0 router violations, 0 opens and shorts | met |
| static IR drop | <= 3% per rail | 4.05% on VSS, 3.95% on VDD, at the working-bank macros on the south edge | open |
| clock slew | 60 ps at TT (sign-off limit) | 42.7 ps worst, 0 of 11,794 pins over; insertion 276 ps, skew 41 ps, port register skew 18 ps | met |
| DRC, LVS | no class beyond a stock block's; clean | 0 judged DRC markers, LVS passes (SRAMs as black boxes) | met |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | met |
| coverage | 90% of lines and branches | 99.1% of lines, 98.4% of branches | met |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; ir and record open | open |

## RTL freeze

The RTL is frozen at commit 4a8e456 with LANES = 4: 120,698 synthesized cells (18,759 um2 with the macros) and 11,298
flops. The die is 271.728 x 137.970 um and the core 267.408 x 133.650 um, sized from the measured area at 52.90%
starting utilization. The north edge carries the 335 stream pins in the abutting fabric router's order, from west to
east: s_axis_tdata[0] to [127], s_axis_tvalid, s_axis_tready, s_axis_tlast, m_axis_res_tdata[0] to [63],
m_axis_res_tvalid, m_axis_res_tready, m_axis_res_tlast, rb_req_valid, rb_req_ready, rb_req_slot[0] to [3],
m_axis_rb_tdata[0] to [127], m_axis_rb_tvalid, m_axis_rb_tready, m_axis_rb_tlast. Later functional changes go through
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
| tb/, tests/ | top-level testbench, unit and engine benches, four-state reset simulation, vectors in tests/cases |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | Yosys synthesis and the OpenROAD flow library: setup, floorplan, grid, pins, scan, spares, placement, clock, routing, fill and final views |
| scripts/ | the project's own checks: floorplan and pins, spares, SLVT share, scan shift, B0 hooks; the IR feed-point generator |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is the sign-off of this block, together with OpenROAD and OpenSTA,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 platform of OpenROAD-flow-scripts is
read where it lies, in `$FLOW_HOME/platforms/asap7`.

## Test command

    signoff run signoff/chennai_gre.toml --only lock,design,bench,coverage,mutants

`.ci/run` runs this, the unit and engine benches, the four-state reset simulation, the flow through a quick placement
(`make ci-flow`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the floorplan and scan check, the spare coverage and SLVT share checks and the scan shift
simulation on that placement, `signoff run --early` on the placed database, and the check that the B0 hooks survive
synthesis (`make check-b0-hooks`). It takes about 25 (37 with a routing run beside it) minutes on this machine.

`make signoff` builds every stage from synthesis to GDS, runs the project's own checks (`make check-final`: floorplan,
pins and chains, spare coverage, SLVT share, scan shift through every chain of the final netlist, and the four-state
reset simulation), and then the whole `signoff run signoff/chennai_gre.toml`. From an empty build folder it takes about
135 minutes at 8 threads. The stages are also targets of their own: `make synth`, `floorplan`, `place`, `cts`,
`groute`, `droute`, `final` and `gds`, and `make picture-final` draws the routed design.
