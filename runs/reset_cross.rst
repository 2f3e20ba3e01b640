Reset crossing of rst_core_n
============================

A0 takes rst_core_n into clk_sched only through its clk_core synchronizer (u_core_pin), the clk_sched synchronizer
behind it (u_sched_from_core) and the clk_sched reset register (sched_rst_q). The readback engine is in reset from the
3rd clk_core edge after the pin falls, but rb_req_ready stays high until sched_rst acts, up to 2 clk_core plus 4
clk_sched periods after the fall. A request taken in between crosses into clk_core, finds the engine in reset and is
cleared with it, and the clk_sched side then forgets it too, so it is never answered.

Revision B0 (and so the 900 MHz grade, whose RTL is B0's) feeds ~rst_core_n straight into u_sched_from_core and ORs
that synchronizer's output into sched_rst ahead of sched_rst_q (eco/b0_rtl.patch, gre_reset.sv). The clk_core halves
of the crossings still take the clk_sched reset through sched_rst_q and u_core_from_sched, so they clear after, and
leave reset after, the clk_sched halves. B0 run R1 kept A0's RTL and layout; section The mend in A0's RTL puts the
change into A0's RTL, so that a new A0 layout carries it (release run 1.2 of runs/release.rst).

The bench
---------

tests/reset_cross is an Icarus bench written from the interface. Each of its 132 episodes configures the block, loads
users 0 to 7 and runs a two-group list, waits until every result has left, then drives rst_core_n low for 15 ns and
raises a slot-0 request at the first clk_sched edge after t0 + d, for d from 0 to 15 ns in quarter clk_sched periods,
over 4 sweeps of random clock phases (seed 1). A request taken more than 5 clk_core cycles (5.88 ns) after the fall
fails the run unless it comes after the release and after rb_req_ready has fallen, and every such request must be
answered by one 16-beat packet, all zeros after the reset. ``make reset-cross`` runs it on the patched RTL and
``make reset-cross-a0`` on A0's, where it must fail; CI runs both.

::

  A0  SUMMARY episodes 132, transfers in the window 30 (30 lost), transfers after it 102, packets received 78, failures 24
      MEASURE rb_req_ready fell 7.093 to 9.118 ns after t0 with no request transferred (78 episodes)
      RESET-CROSS FAIL
  B0  SUMMARY episodes 132, transfers in the window 27 (27 lost), transfers after it 105, packets received 105, failures 0
      MEASURE rb_req_ready fell 3.797 to 5.611 ns after t0 with no request transferred (105 episodes)
      RESET-CROSS PASS

A0's 24 failures are requests taken 5.914 to 8.731 ns after the fall, while rst_core_n was low, none of them answered.
The locked bench's 12 B0 runs pass on the patched RTL (``make b0-bench``), and the four-state reset simulation passes
on it (``make GRADE=900 four-state``, 448 samples, 0 unknown bits).

Each port's window
------------------

``make reset-windows`` runs the bench's measurement mode (+measure=1): 100 episodes a pin at random phases, with beats
offered on s_axis and rb_req without a gap and both output FIFOs holding beats at the fall. The figures are the last
edge of the port's clock that took a transfer or sent a beat, from the pin's fall, at the functional clocks:

.. list-table::
   :header-rows: 1

   * - Pin, port
     - A0
     - B0
   * - rst_core_n, s_axis
     - 4th clk_core edge, at most 4.672 ns
     - 4th clk_core edge, at most 4.685 ns
   * - rst_core_n, rb_req
     - 1st to 6th clk_sched edge, at most 9.447 ns
     - 1st to 3rd clk_sched edge, at most 5.568 ns
   * - rst_core_n, m_axis_res and m_axis_rb
     - 4th to 6th clk_sched edge, at most 9.722 ns
     - 3rd clk_sched edge, at most 5.573 ns
   * - rst_sched_n, s_axis
     - 7th to 9th clk_core edge, at most 10.184 ns
     - 7th to 9th clk_core edge, at most 10.194 ns
   * - rst_sched_n, rb_req, m_axis_res and m_axis_rb
     - 4th clk_sched edge, at most 7.502 ns
     - the same

Every request taken while a pin was low was lost in both revisions (59 and 56 in A0, 38 and 57 in B0), and the first
request after each release was answered in all 100 episodes. The simulation has no late synchronizer resolution, which
can add one edge. With clk_sched at 4.704 ns (4 clk_core periods, a fixed phase within each episode), B0's rb_req and
output streams stop on the 3rd clk_sched edge after rst_core_n (at most 14.036 ns), and A0's on up to the 5th (20.813
ns). The interface's section Resets states the B0 edges and their bounds at the functional clocks.

B0 run R1: the ECO
------------------

The A0 database is ``make gds`` of commit ebec2d2 from an empty build folder, in a clone of its own at 8 threads (103
minutes, detailed route 0 violations). Its DEF and netlist equal release 1.1's byte for byte (SHA-256 83a77188... and
edfe0e0d...), and so does its synthesized netlist (2066506f...). Run R1 is ``make b0-signoff`` of commit fe001ae on
it, at 8 threads.

The change takes one spare. flow/eco_b0.tcl proves A0's reset unit before the edit (the synchronizer inputs, the
clk_core copy of sched_rst_q, and the two gates of the test-mode bypass of sched_rst, one in each polarity), then:

- moves the input of _174365_, the inverter that drives u_sched_from_core's first stage alone, from the QN of
  u_core_pin's second stage to net16078, the pin's net at the inverter ahead of u_core_pin (1.0 um away);
- feeds both bypass gates (_165665_/A1, _165669_/A1) from spare_40_3_AO22x1, with A1 and B1 on QN(sched_rst_q) and A2
  and B2 on QN(u_sched_from_core stage 2), 29 um from the gates;
- proves each bypass polarity over 16 input combinations and the synchronizer input and the clk_core copy again.

::

  eco: 38 nets to route again, 398 A0 VIA12s kept on their pins
  eco: round 1: the spliced routing has 18 violations at the changed nets and 46 on A0 wiring alone
  eco: round 2: the spliced routing has 3 violations at the changed nets and 46 on A0 wiring alone
  eco: round 3: the spliced routing has 1 violations at the changed nets and 46 on A0 wiring alone
  eco: round 4: the spliced routing has 0 violations at the changed nets and 46 on A0 wiring alone
  eco: no route of the whole database: the changed nets' wiring breaks no rule in the check
  eco: M1 pads: 398 in A0, 418 after routing, 366 drawn again in place, 5 put back as patches, 0 new ones past their pins

The 46 markers on A0 wiring alone are corner spacings between A0 nets that the held check reads, as in release 1.1.

Four earlier attempts of the same run failed in the held route's first attempt with DRT-0206. The router's own
output (stdout, which the stage does not keep) named the cause: ``spare_40_low 67 pin not visited``, a spare tie net
that the route of the changed nets could not join again once some of its pins had left it. Routes of subsets of the
changed nets on the same edited database found the combinations:

.. list-table::
   :header-rows: 1

   * - Reset gate
     - Held route of its cluster's tie net
   * - AO22 of cluster 41, rows 0 and 1, B1 and B2 left on the tie net
     - fails (the tie net with the QN nets or with the gate's output)
   * - NOR2 of cluster 40, rows 1 to 4, on the true copies of both registers
     - fails (the tie net alone)
   * - AO22 of cluster 40, rows 2 and 6, B1 and B2 left on the tie net
     - fails
   * - AO22 of cluster 40, row 3, B1 and B2 left on the tie net
     - fails with the QN nets, passes with the true copies
   * - AO22 of cluster 40, row 3, every input on the QN nets
     - passes, with all 38 changed nets too

The first attempt also moved the synchronizer's D pin itself to the ~rst_core_n net, which left _174365_ driving
nothing; the stage cannot write a net without routing, so the inverter's input moves instead.

B0 run R1: own checks and sign-off
----------------------------------

::

  ECO GATES PASS: 17 spares used; changes of 12 gates, 4 gates and 1 flop, and 1 gate (spare_40_3_AO22x1)
  ok   every one of 602528 components keeps its master and place
  GDS XOR PASS: 0 differences on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD, V0 and M1
  eco_pads: 52 new VIA12 pads, 52 inside their pins, 0 past them
  SCAN SHIFT PASS: chains of 1,578 or 1,579 flops on clk_core and 241 on clk_sched
  FLOORPLAN CHECK PASS
  SPARE CHECK PASS: every type within 24.5 um with the used spares out

``signoff run signoff/chennai_gre_b0.toml`` on that database, in the project folder (so lock applies)::

  OPEN  frozen       8 of 9 items passed, 432 s
          fail layer/M1: 27 changes: _008070_ (VIA12 new at 48.303 96.471), _008071_ (VIA12 new at 48.303 96.201), ...
  PASS  crossings    7 of 7 items passed, 195 s
  PASS  equiv        6 of 6 items passed, 506 s
  PASS  gatesim      24 of 24 items passed
  SIGNOFF OPEN chennai_gre-b0 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - B0, release 1.1
     - B0 run R1
   * - func setup slack at SS, TT, FF
     - +9.8, +320, +483 ps
     - +9.7, +320, +483 ps
   * - hold slack at FF, worst mode
     - +4.5 ps
     - +4.5 ps
   * - shift setup slack at SS
     - +415.6 ps
     - +385.9 ps
   * - clock slew at TT, skew, port register skew
     - 55.1, 41, 20 ps
     - 55.1, 41, 19.6 ps
   * - static IR drop, power at TT on the workload
     - 1.85%, 92.6 mW
     - 1.85%, 92.6 mW
   * - wire length, new VIA12 pads, changed nets
     - 672,661 um, 47, 33
     - 672,818 um, 52, 38
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 96.7%, 90%

The frozen item's M1 row is the 'tool:' row of signoff/pending, as in release 1.1: every one of the 27 nets' new VIA12
pads lies inside its pin, and the GDS XOR finds M1 unchanged. ``--record`` was not run on R1, so runs/signoff.csv keeps
release 1.1's B0 rows; the record check passed against them (17 of 17). The sign-off ran beside the grade's sign-off
and the CI run.

The mend in A0's RTL
--------------------

Commit 991614c puts the change into rtl/gre_reset.sv itself, so that A0 and B0 both carry it: u_sched_from_core takes
~rst_core_n, and sched_rst = test_mode ? ~rst_sched_n : sched_rst_q | sched_from_core. eco/b0_rtl.patch drops its
gre_reset.sv hunk. The patched copies that B0 and the grade synthesize are byte for byte those of B0 run R1 and grade
run 6 (cmp on every file of build/chennai_gre_b0/rtl and build/chennai_gre_900/rtl against a fresh patch of the mended
rtl/). The hunk and the Tcl part of flow/eco_b0.tcl that made the change on release 1.1's A0 are kept in
eco/reset_cross/, outside the build; they run at commit c9c3534.

``make reset-cross-a0`` now requires the bench to pass on A0's RTL. It was run once with the gre_reset.sv of commit
c9c3534 in place of the mended one (RTL_FILES set to a copy), and once on the mended rtl/::

  before the mend  SUMMARY episodes 132, transfers in the window 30 (30 lost), transfers after it 102, packets received 78, failures 24
                   MEASURE rb_req_ready fell 7.093 to 9.118 ns after t0 with no request transferred (78 episodes)
                   RESET-CROSS FAIL   (make: exit 2)
  after the mend   SUMMARY episodes 132, transfers in the window 27 (27 lost), transfers after it 105, packets received 105, failures 0
                   MEASURE rb_req_ready fell 3.797 to 5.611 ns after t0 with no request transferred (105 episodes)
                   RESET-CROSS PASS

``make reset-cross`` on the B0 copy gives the same lines as the mended A0. ``make reset-windows`` of commit d33d945
gives A0 every figure of the B0 column of the table above, line for line: s_axis on the 4th clk_core edge (at most
4.685 ns), rb_req on the 1st to 3rd clk_sched edge (at most 5.568 ns), m_axis_res and m_axis_rb on the 3rd (at most
5.573 ns) after rst_core_n; the rst_sched_n figures as before. Every request taken while a pin was low was lost (38
and 57), and the first request after each release was answered in all 100 episodes.

CI on a clean clone of commit f886181 with an empty HOME passed 10 of 10 steps in 1,925 s of steps, with
reset-cross-a0 (54 s) among them, beside A0's placement of release run 1.2 (runs/release.rst).
