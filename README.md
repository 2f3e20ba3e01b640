# Chennai-GRE

Chennai-GRE is a multi-user MIMO uplink group rate evaluator for the scheduler of one carrier of a 64T64R baseband
SoC. It takes the channel estimates of up to 64 users on 16 beam ports and a list of up to 128 candidate groups of up to
8 users, runs a sorted QR decomposition (modified Gram-Schmidt, least-norm pivot first) on each group, maps each layer's
SINR through a piecewise-linear capacity table, and returns the group rate and layer order on a result stream. The R
factor, order and rates of the last 16 groups can be read back. It is one flat ASAP7 block at 850 MHz with 12 SRAM
macros.

![Placed design](doc/layout_placed.png)

The block is not signed off. This is the trial netlist: full-size RTL, testbench, constraints and the flow through
detailed placement. The function checks pass (`signoff run --only lock,design,bench,coverage,mutants`), and placed
timing at SS is inside 5% of the clk_core period. Clock tree, routing, GDS and the whole sign-off run have not been
made yet, so every layout, power and deck check stands open in `signoff/pending`. The cell count is 2.4 times the
planned 50,000 (see runs/first_synthesis.rst).

## Targets and measured results

Figures from the bench and sign-off runs on commit d0e48dc and from the placement of runs/placement_lanes.rst
(commit a347c97). Placement figures use ideal clocks.

| Target | Required | Measured | Status |
|---|---|---|---|
| clk_core at SS (0.63 V, 100 C) | 1.176 ns, setup slack >= 0 at sign-off | WNS -28.3 ps, TNS -2.51 ns after placement | open: no clock tree or routing yet |
| clk_sched at SS | 1.876 ns | WNS +446 ps after placement | open: no clock tree or routing yet |
| placed timing, clk_core | within 5% of the period (>= -59 ps) | -28.3 ps | met |
| group cycles, 128-group list | <= 400 | 341 | met (bench) |
| group latency, idle block | <= 420 | 405 | met (bench) |
| every group, first channel read to result | <= 420 | assertion holds in all 12 bench runs | met (bench) |
| cells | about 50,000 | 120,698 synthesized, 124,851 placed | far over the estimate; LANES stays 4 |
| SLVT share | <= 32% of cells | 10.6% placed | met at placement |
| outline | 2:1 rectangle, 53% starting utilization | 265.25 x 132.57 um, 52.90% | met |
| pins | streams north in fabric order, clocks, resets, scan, test south | 335 north in order, 22 south | met (floorplan check) |
| scan | full scan, 8 chains | 11,290 scan flops, 7 chains of 1,578 or 1,579 and 1 of 241, outputs gated by scan_en | met at placement |
| clock gating | gates on lanes, capacity, readback | 6 ICGx1 with reset in the enable | met |
| spares | >= 2% of cell area, every type within 25 um | 2.67% of cell area (434 um2), 49 clusters on a 29.7 x 26.7 um grid; farthest core point 32.1 um (SDFHx1, south-west corner) | open: coverage misses 25 um at the corner macros |
| routing layers | signal on M1 to M7 | M2 to M7 in the flow settings | not routed yet |
| static IR drop | <= 3% per rail | not run | open |
| mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 17 of 20 | met |
| coverage | 90% of lines and branches | passes | met |
| sign-off | SIGNOFF PASS | not run whole | open |

## Layout of the repository

| Path | Contents |
|---|---|
| doc/plan.rst | specification: data flow, numerics, pipeline, clocking, floorplan, sizes |
| doc/interface.rst | ports, packets, results, readback, resets |
| doc/design_review.rst | review cases, their fixes and the tests that cover them |
| model/ | bit-exact reference model, vector generator, accuracy script |
| rtl/, models/ | SystemVerilog RTL; behavioural models of the SRAM macros |
| tb/, tests/ | top-level testbench, unit and engine benches, four-state reset simulation, vectors in tests/cases |
| constraints/ | SDC for the func and shift modes |
| flow/, Makefile | Yosys synthesis and the OpenROAD flow library: setup, floorplan, grid, pins, scan, spares, placement, clock, ECO |
| scripts/ | the project's own checks of the floorplan and scan targets |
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
unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check
(`make check-floorplan`), and the check that the B0 hooks survive synthesis (`make check-b0-hooks`). It takes about 20
minutes on this machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make checks`, `make check-spares`, `make picture`, and the
trial stages `make cts` and `make groute`.
