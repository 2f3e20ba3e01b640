Runs
====

One row for each run that decided something. WNS, TNS and hold are clk_core figures at the corner named, in ps; the
placement figures use ideal clocks with the SDC's uncertainty and 5% derates. Area is standard-cell area in um2 without
macros. A dash means that the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (SS)
     - TNS (SS)
     - Hold (FF)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis
     - 0cac8df
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 14,326
     - first_synthesis.rst
   * - mutants baseline
     - 0cac8df
     - RTL bench as Yosys reads it
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants_baseline.rst
   * - placement at full size
     - 4a8e456
     - detailed placement
     - -30.1
     - -3,859
     - -9.3
     - -
     - -
     - 16,364
     - placement_first.rst
   * - one valid pipeline a lane
     - a347c97
     - detailed placement
     - -28.3
     - -2,514
     - -9.0
     - -
     - -
     - 16,251
     - placement_lanes.rst
   * - clock tree and global route trial
     - db68861 (flow scripts of the next commit)
     - global route
     - -52.5 (func)
     - -12,325
     - +1.8
     - 0
     - -
     - -
     - route_trial.rst
   * - first full pass 1 (spares not fixed)
     - a807180 to global route, 06a3867 scripts after
     - whole sign-off
     - +8.4 (func)
     - 0
     - +2.6
     - 0
     - 0 judged
     - 16,962
     - first_pass.rst
   * - first full pass, first pass
     - 27b5506
     - whole sign-off
     - +13.3 (func)
     - 0
     - +2.3
     - 0
     - 0 judged
     - 16,980
     - first_pass.rst
   * - first full pass, second pass (of record)
     - b12d8fe
     - whole sign-off
     - +9.5 (func)
     - 0
     - +0.05
     - 0
     - 0 judged
     - 17,013
     - first_pass.rst
   * - IR grid trials, four grids on the second pass's routed database
     - 54e650d (grids of commit 774e465)
     - signoff ir alone
     - -
     - -
     - -
     - -
     - -
     - -
     - ir_closure.rst
   * - DRC of the new grid on the floorplan database
     - 774e465
     - signoff drc and grid alone
     - -
     - -
     - -
     - -
     - 0 judged (gds/cells fails on unplaced cells)
     - -
     - ir_closure.rst
   * - bench weaknesses and mutant survivors
     - 184e736
     - signoff bench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - bench_weaknesses.rst
   * - third pass, make signoff from an empty build folder in a clean clone
     - 774e465
     - whole sign-off
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - closure.rst, ir_closure.rst
   * - third pass, final stage and own checks again, whole sign-off with --record
     - 3b3bc3a (layout of 774e465)
     - whole sign-off
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - closure.rst
   * - B0 ECO, first round, on the second pass's database
     - 313c435
     - ECO, signoff equiv, frozen and routing
     - +9.5 (func, flow report)
     - -
     - -
     - -
     - -
     - -
     - eco_b0.rst
   * - third pass, make signoff at the recorded commit
     - 7beacd8 (layout of 774e465)
     - whole sign-off, SIGNOFF PASS
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - closure.rst
   * - B0 ECO, third round, on the third pass's database
     - 3f92160
     - ECO with repair route, B0 checks, whole B0 sign-off, SIGNOFF OPEN (frozen M1)
     - +9.8 (func)
     - 0
     - +4.5
     - -
     - 0 judged
     - 17,056
     - eco_b0.rst, signoff_b0.rst
   * - first release attempt, A0 from an empty folder, then make signoff
     - eb05990, then 3f92160
     - A0 SIGNOFF PASS; B0 targets of make signoff
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - release.rst
   * - timing models in a parent, A0 and B0 views
     - d447a97
     - make views and make views-parent on both revisions
     - -
     - -
     - -
     - -
     - -
     - -
     - views_parent.rst
   * - release run: make signoff of both revisions from an empty folder, --release, views
     - d61f68a (release 1.0)
     - A0 SIGNOFF PASS, also --release; B0 SIGNOFF OPEN (frozen M1, listed)
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - release.rst
   * - B0 ECO with planned VIA12s, runs 1 to 4 on a rebuilt A0 (byte for byte release 1.0's)
     - 07b5697 (runs 3 and 4; runs 1 and 2 with the faults named in the record)
     - B0 ECO stage; run 3 GDS XOR (23 M1 differences) and gate count; run 4 GDS XOR (0) and signoff --only routing (20 items)
     - -
     - -
     - -
     - -
     - run 3: 0 router violations; run 4: 20 routing items
     - -
     - eco_b0.rst
   * - clock slew cause on the rebuilt A0
     - 07b5697
     - scripts/clock_slew.tcl on the final database at TT
     - -
     - -
     - -
     - -
     - -
     - -
     - closure.rst
   * - B0 ECO in held rounds with the rule check of the spliced routing, runs 5 to 9 on the rebuilt A0
     - 59b450a (run 9; runs 5 to 8 with the faults named in the record)
     - run 9: B0 ECO, make b0-checks, B0 sign-off (SIGNOFF OPEN on the frozen M1 'tool:' row alone, 29 passed), views
     - +9.8 (func)
     - -
     - +4.5
     - -
     - 0 router violations; routing passes
     - 17,056
     - eco_b0.rst
   * - release run 1.1: make signoff of both revisions from an empty folder, --release, B0 --record, B0 views
     - 058bcaf (release 1.1)
     - A0 SIGNOFF PASS, also --release, byte for byte release 1.0; B0 GDS XOR 0 on M1 and front-end layers, SIGNOFF OPEN
       on the frozen M1 'tool:' row alone (--release: FAIL on it)
     - +9.8 (func)
     - 0
     - +4.5
     - 0
     - 0 judged
     - 17,056
     - release.rst
   * - bounded timing models on release 1.1's A0 and B0 databases (runs 1 and 2)
     - 74e2950
     - make views and make views-parent with the new bar; release 1.1's models fail 18 of 24 figures, the new ones read
       flat
     - -
     - -
     - -
     - -
     - -
     - -
     - views_parent.rst
   * - 900 MHz grade, placements 1 to 3
     - 0b5079b to 7395d07
     - placement: -52.1 (plain multipliers), -71.7 (Booth, fanout limit 24), -2.5 (no design-wide fanout limit)
     - -2.5
     - -19
     - -
     - -
     - -
     - 16,031
     - grade_900.rst
   * - 900 MHz grade, run 3 (placement 3 routed)
     - 7395d07
     - clock tree, global route (-37.0), detailed route; extracted -8.3 in func, +0.2 after the timing ECO
     - -8.3 (func)
     - -29
     - -
     - 0
     - 0 router violations
     - -
     - grade_900.rst
   * - 900 MHz grade, run 4 (20 ps setup margin) and its sign-off, run 5 (hold ECO)
     - d51ef9d (run 4), 3ff2b34 (run 5)
     - run 4: every stage, make GRADE=900 grade-signoff (SIGNOFF FAIL: hold, DRC, LVS and the bench's reset_sweep runs);
       run 5: the timing ECO and final stage again
     - +22.5 (func)
     - 0
     - -2.9 (run 5: +0.2 at the final stage)
     - 0
     - 0 router violations; 4 judged DRC rules
     - 16,674
     - grade_900.rst
   * - B0 with the reset crossing, run R1
     - fe001ae
     - B0 ECO on an A0 rebuilt from an empty folder (release 1.1's bytes), own checks, make b0-signoff
     - +9.7 (func)
     - 0
     - +4.5
     - -
     - 0 router violations; 0 judged DRC markers
     - -
     - reset_cross.rst
   * - 900 MHz grade, run 6 (the B0 reset crossing, SRAM clock reach, split leaves, port hold margin)
     - 3ce3195
     - every stage from synthesis with the files of 3ce3195 (in the project folder), make GRADE=900 grade-signoff
     - +5.7 (sign-off, func)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 router violations; 12 M2.S.6 markers
     - 16,690
     - grade_900.rst
   * - candidate 1.2, first A0 layout of the mended RTL (core sized from its netlist, so no candidate)
     - 991614c to f998271
     - every stage in a clean clone, timing ECO stage, sign-off
     - +7.0 (sign-off, func; -4.4 before the timing ECO)
     - 0
     - +2.3 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC markers
     - 17,196
     - release.rst
   * - candidate 1.2, A0 with the frozen core
     - 84d8ccb (flow), 4737ef9 (checks)
     - floorplan to GDS in the clean clone, timing ECO stage, make check-final, sign-off (27 passed, record failed)
     - +12.8 (sign-off, func)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC markers
     - 17,351
     - release.rst
   * - B0 on candidate 1.2's A0 (cells' own M2 pins kept clear)
     - 6c8287e
     - B0 ECO in 2 rounds (5, 0 markers), make b0-checks, B0 sign-off with --record and --release (OPEN and FAIL on
       frozen's M1 'tool:' row alone)
     - +11.9 (sign-off, func)
     - 0
     - +4.6 (sign-off)
     - -
     - 0 router violations; 0 judged DRC markers
     - 17,351
     - release.rst
   * - release run 1.2
     - 6c8287e, pulled to 1ac97c2 before B0
     - make signoff of both revisions from an empty build folder in a clean clone; --release runs, views and the parent
       check on the same layouts
     - +12.8 (sign-off, func)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0 router violations; 0 judged DRC markers
     - 17,351
     - release.rst
