Release run
===========

Release 1.2
-----------

Release 1.2 is commit 1ac97c2, the first release of the mended RTL. A clean clone of commit 6c8287e in its own folder,
with an empty build folder, ran one ``make signoff`` at 8 threads from 02:34 to 06:26 (3 h 52 min). Before its B0 part started, the
clone was pulled to 1ac97c2, which adds B0's rows of runs/signoff.csv, the pending row's text, the views fix of commit
0a54d32 and run records; no file that an A0 stage or the B0 ECO reads changed. It shared the machine with the B0 ECO,
sign-off and views runs of the candidate's clone (section Candidate 1.2), which holds the same A0 layout. It ended::

  make signoff: A0 passed, B0 did not pass

That line is expected for this release: B0's sign-off is SIGNOFF OPEN on the 'tool:' row of frozen's M1 item alone,
and ``make b0-signoff`` counts only SIGNOFF PASS as passed.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Result
   * - A0 synthesis to GDS
     - 04:48, 134 min after the start
     - synthesis 5 min, floorplan 1, placement 29, clock tree 13, global route 29, detailed route 47 (38 in the router,
       peak 19.9 GB, 0 violations), timing ECO 6 (0 slew and 0 setup swaps, 1 hold swap: setup +12.8 ps, hold
       +4.6 ps), final 1, GDS 5. Synthesized netlist, final DEF and final netlist equal candidate 1.2's byte for byte
       (SHA-256 98eb6e3210b68535..., 489c0fa1bffda036... and c0bb3165eb19a506...); the SPEF differs only in its date
       line, and the GDS equals the candidate's in KLayout's strmcmp (exit 0)
   * - A0 ``make check-final``
     - 05:02
     - every own check passed: floorplan (die and core as frozen), spares (3.17%, 24.5 um), SLVT 11.0% of 136,491
       cells, SRAM input hold +17.0 ps in func and shift, scan shift through every chain, four-state
   * - A0 sign-off
     - 05:28
     - SIGNOFF PASS, 28 passed, record 17 of 17 (bench 16 of 16, gatesim 24 of 24, crossings, equiv, LVS, DRC,
       IR 1.85%, clocks with slew 50.4 ps, slack 36 of 36: func setup +12.8 ps at SS, hold +4.6 ps at FF, shift setup
       +364.4 ps)
   * - B0 RTL copy, patch and resynthesis
     - 05:31
     -
   * - B0 ECO stage
     - 05:46, 11 min
     - 2 rounds of the held route: 5, then 0 markers at the changed nets (round 1 on its third attempt, after 1
       and then 26 pins moved on); no route of the whole database; 0 unrouted nets; 0 new M1 pads past their pins.
       The B0 DEF, netlist and synthesized netlist equal those of the candidate's clone (4 threads) byte for byte
       (SHA-256 bdb517907c8d6fc6..., 573be1e358220069... and 6e0dec4bbcca24e8...), and the GDS equals its GDS in
       strmcmp (exit 0)
   * - B0 GDS and ``make b0-checks``
     - 05:57
     - gate count passed (12 and 4 gates, all spares, 596,678 components keep master and place); GDS XOR passed:
       0 differences on M1 and on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD and V0; pads: 65 new
       VIA12 pads, 65 inside their pins, 0 past them; scan shift passed (chain 3 at 1,579 flops, 0 mismatches);
       floorplan and chains passed; spare coverage passed (24.5 um, SDFHx1)
   * - B0 sign-off
     - 06:26
     - SIGNOFF OPEN, 28 passed, record 17 of 17; open: frozen (layer/M1, the 'tool:' row, 24 nets with new
       VIA12s); setup +11.9 ps, hold +4.6 ps

Sign-off runs
~~~~~~~~~~~~~

The candidate's clone holds the same A0 layout (same DEF and netlists) and the same B0 layout (section B0 ECO on the
frozen-core layout). There, at 4 cores each beside this build:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, ``signoff run signoff/chennai_gre.toml --release`` (03:52 to 04:27)
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17 against the rows of candidate 1.2's --record run
   * - B0, ``signoff run signoff/chennai_gre_b0.toml --record`` (03:21 to 03:49)
     - SIGNOFF OPEN: 27 passed, frozen open on layer/M1 (the 'tool:' row); record not compared, since this run wrote
       the B0 rows of runs/signoff.csv
   * - B0, ``signoff run signoff/chennai_gre_b0.toml --release`` (04:31 to 05:00)
     - SIGNOFF FAIL: 28 passed, record 17 of 17; frozen failed on layer/M1, the 'tool:' row (the release bars allow no
       open item)

The last lines of the two sign-off runs of ``make signoff``, and of the two ``--release`` runs::

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chennai_gre-b0 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL chennai_gre-b0 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

In a clone, lock reads as not applicable, since a clean clone has no lock to compare with; ``signoff lock`` in the
project folder gave LOCK PASS (0 of 98 locked files missing or changed).

Views
~~~~~

``make views`` and then ``make views-parent`` of commit 0a54d32 in the candidate's clone, on the A0 database and then
on the B0 database (VIEWS_INPUT and VIEWS_DIR), at 4 threads, from 03:33 to 05:05. The first A0 attempt, at commit
6c8287e, stopped in the SS model's session::

  Error: views.tcl, 646 views: rst_core_n reaches u_reset.u_sched_from_core.rst_sync_stage1$_DFF_P_/D, which is not a rising-edge register of clk_core

With the reset crossing in A0's RTL, rst_core_n also enters the first stage of clk_sched's reset synchronizer, and the
session checks that every path from an input ends at a register of that input's clock. Commit 0a54d32 times each reset
pin's setup arc to the registers of its own clock alone; the asynchronous path into the other domain's synchronizer
has no arc in the model, and the flat constraints bound it by the same maximum delay.

Every view was then written, and all 87 read-back checks of each revision printed ok, none FAIL. ``make
views-parent`` passed at SS, TT and FF for both: the parent's boundary slack equals flat timing at all 24 figures of
each revision (difference +0.0 ps), for example clk_core input setup 1,167.1 ps and clk_sched output hold 221.4 ps at
SS. The model sessions took 540 to 848 s a corner. The figures are in the integration notes, section Timing views.

``make picture-final`` in the same clone drew doc/layout_routed.png from the A0 GDS.

Candidate 1.2: A0 from the mended RTL
--------------------------------------

Commit 991614c puts the reset crossing into A0's RTL (runs/reset_cross.rst, section The mend in A0's RTL), so A0 needs
a new layout and B0 a new ECO run on it. A clean clone of 991614c in its own folder, with an empty build folder,
ran ``make gds`` at 8 threads from 20:10 to 22:00. Its first sign-offs found three faults of the flow, each fixed in a
commit of its own and run again in the same clone (``git pull``; every stage follows its inputs by content):

.. list-table::
   :header-rows: 1

   * - Run
     - Found
     - Fix
   * - final report of 991614c
     - func setup -4.4 ps at SS (TNS -7.2 ps) on two write-data pins of lane 3's channel bank, from
       u_unpack.hold_valid through 9 buffers of its fanout tree; hold +2.3 ps at FF
     - 37dd2da: A0 takes its routed database through the timing ECO stage that the grade has; it swapped 15 cells of
       the two paths to their SLVT twins (setup +7.0 ps at SS, no wire changed)
   * - sign-off of 37dd2da, stopped after its electrical and IR items
     - electrical: 140 SE pins at up to 363 ps against 320 ps at SS, behind three BUFx2 of the scan_en tree with 44 to
       47 loads each; IR: a feed point of signoff/power_sources.toml on no VDD wire
     - f998271: the timing ECO stage first swaps each driver of a net over its slew limit to its SLVT twin (140 pins to
       0, setup and hold unchanged)
   * - sign-off of f998271 (SIGNOFF FAIL, 26 passed: ir, record)
     - ir as above; record: excepted_endpoints 2,054 against 2,052. The die was 270.000 x 137.160 um: the floorplan
       had sized the core from the mended netlist (18,590 um2 against 18,759 um2 at RTL freeze), which moves every pin
       and strap
     - 84d8ccb: every level keeps the frozen core (core_size); a385df7: the floorplan check fails any other die or core
       (FAIL on this layout, ok on release 1.1's A0)

That layout is therefore no candidate. Its other sign-off items passed (bench 16 of 16, gatesim 24 of 24, crossings
7 of 7, equiv, lvs, drc, slack 36 of 36 with setup +7.0 ps and hold +2.3 ps, electrical after the fix). The clone
then built A0 again from the floorplan with the frozen core, from 23:16 (commit 84d8ccb); the result is in the next
section.

B0 ECO on that layout
~~~~~~~~~~~~~~~~~~~~~

``make b0-signoff`` ran the ECO stage of commit f998271 on the layout above beside its A0 sign-off, and was stopped:

* the held route of round 1 failed the router's connectivity check (DRT-0206) on the tie nets of spare clusters 28 and
  40: 14 pins of spare_28_low and 27 of spare_40_low, all on spares that the change leaves on the tie net, were not
  joined. The stage's own parse found no pin to move (the router's message goes to its standard output, which the
  stage discards), so it fell back to the cells' own masters and then to a route of the whole database, which draws
  pads past pins;
* the same held route, run again by hand in a folder of its own with the router's output kept, named those pins;
* two trials of the whole ECO stage at 4 threads each: with the comparator in cluster 29 and the final gate and the
  sticky flag in cluster 41, the second attempt of round 1 routed in the held session (19 pins moved to their next
  point) and round 1's check of the spliced routing left 19 markers at the changed nets; with cluster 39 in place of
  40, the held route failed as before. Both were stopped once the die fault was found, since the tie nets' wiring
  follows the layout.

A0 with the frozen core
~~~~~~~~~~~~~~~~~~~~~~~

``make gds`` of commit 84d8ccb in the same clone rebuilt A0 from the floorplan (synthesis is not redone, since its
inputs did not change) from 23:16 to 00:51, 95 minutes at 8 threads, pinned to 8 cores while CI ran on the other 7
from 23:24 to 23:52. ``make check-final`` and ``signoff run signoff/chennai_gre.toml`` of commit 4737ef9 (the same flow
files) followed from 00:52 to 01:26, beside the B0 ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (clk_core at SS, hold at FF, in ps)
   * - synthesis (of 991614c)
     - 119,160 cells, 18,590 um2 with the macros, 11,298 flops; SHA-256 98eb6e3210b68535...
   * - placement
     - 129,673 cells, 58.4%; WNS -35.8, TNS -3,329.6 (ideal clocks), hold -29.3 before the tree
   * - clock tree and repair
     - 135,992 cells; WNS -0.5, TNS -0.7; hold +10.0
   * - global route and repair
     - 136,491 cells; 0 overflow (24.76% of capacity), 872,876 um of guides; WNS -7.5, TNS -37.3; hold +9.0
   * - detailed route
     - 1,910 s, 0 unrouted nets, 0 router violations, peak 19.96 GB
   * - timing ECO stage
     - no net over its slew limit; no setup path to repair; 1 cell swapped for hold: setup +12.8, hold +4.6
   * - final
     - DEF SHA-256 489c0fa1bffda036..., netlist c0bb3165eb19a506...; SLVT 11.0%

Own checks, all passed: die 271.728 x 137.970 um and core 267.408 x 133.650 um as frozen, starting utilization 52.43%;
spares 3.17% of cell area, every type within 24.5 um; SLVT 11.0% of 136,491 cells; SRAM input hold +17.0 ps in func and
shift; scan shift through every chain; four-state reset simulation.

Sign-off::

  SIGNOFF FAIL chennai_gre (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  FAIL  record       16 of 17 items passed
          fail excepted_endpoints: 2054, recorded as 2052 (within 0.02)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's A0
     - Candidate 1.2's A0
   * - func setup at SS, hold at FF, shift setup at SS
     - +9.8, +4.5, +415 ps
     - +12.8, +4.6, +364.4 ps
   * - clock slew at TT, skew, port register skew
     - 55.1, 41, 20 ps
     - 50.4, 39.0, 18.1 ps
   * - mean port-register arrival, clk_core and clk_sched, at SS, TT, FF
     - 272 and 167, 202 and 126, 164 and 104 ps
     - 271 and 168, 201 and 127, 163 and 106 ps
   * - static IR drop, power at TT on the workload (macros)
     - 1.85%, 92.6 mW (61.3)
     - 1.85%, 93.0 mW (61.3)
   * - placed cells, utilization, wire length
     - 132,482, 59.9%, 672,818 um
     - 136,491, 60.7%, 674,362 um
   * - lines, branches, mutants (all, control)
     - 99.1%, 98.9%, 29 of 30, 18 of 20
     - 99.1%, 98.9%, 96.7%, 90%

The one failing item is the record: runs/signoff.csv holds release 1.1's A0 figures, and this layout times 2,054
endpoints through an exception against 2,052 there. ``signoff run signoff/chennai_gre.toml --record`` on the same
layout (01:27 to 01:54, beside the B0 ECO stage) gave::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chennai_gre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It changed 8 of the A0 rows: cell area 17,351.4 um2, excepted endpoints 2,054, hold slack 4.593 ps, power 93.0059 mW,
setup slack 12.751 ps, synthesized cells 119,148, timed endpoints 47,311, wire length 674,362 um. No run has yet
compared this layout against those rows.

B0 ECO on the frozen-core layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the frozen-core layout, ``make b0-eco`` of commit 4737ef9 (clusters 28 and 40, 4 threads) started at 00:58. With
the pins that the router names moved on, round 1 routed on its third attempt (1 pin without an access point, then 26
pins of the tie nets not joined); its check of the spliced routing left 6 markers at the changed nets, round 2 one,
and rounds 3 to 6 the same one: an M2 short between _008065_ and spare_28_low at (47.641, 96.570), which neither a
pin move nor a keep-out removed. The stage was still in its rounds when this work stopped; after 8 rounds it routes
the whole database, which draws pads past pins. A trial with clusters 29 and 41 routed round 1 on its first attempt (16 markers) and
was stopped in round 2 to free the cores. Rounds 7 and 8 kept the same short, and the whole-database route that
followed was ended with the session, unfinished.

The short's cause: XOR2x1's B pin has an M2 shape of its own in the kit's cell LEF (0.121 to 0.581 um across the
cell), and in A0 the tie net spare_28_low ran on M2 at y = 96.579 um from spare_28_2_NOR2x1/B into it. B0 puts
spare_28_2_XOR2x1/B on _008065_, while NOR2x1/B stays tied, and the stage gave NOR2x1/B's kept A0 VIA12 its A0 M2
wire (46.737 to 47.664 um) as its first form. That wire's end overlapped the XOR pin's M2 (from 47.641 um): the short
box is 47.641 to 47.673 um. scripts/eco_def.py knew only the held wiring, the kept vias and the planned vias as
other nets' M2, not the cells' own M2 pins, and the round loop moves only pins under a marker, never the kept via of
another pin whose wire reaches it. Commit 6c8287e adds every placed cell's own M2 pin shapes to the M2 that a kept
via's wire or a planned via keeps clear of (a listed pin's shapes as its B0 net's), and gives a planned VIA12 to a
pin whose A0 M2 wire joined another net's M2 pin. With round 8's pin modes, the only change in the via plan was that
NOR2x1/B dropped its A0 VIA12 and its wire for a planned VIA12 at (47.169, 96.471).

``make b0-eco`` of 6c8287e in the same clone (clusters 28 and 40, 4 threads, 02:33 to 02:50) then converged:

* round 1 routed on its third attempt (1 pin without an access point, then 26 tie-net pins not joined, moved on);
  its check left 5 markers at the changed nets (corner spacing on M2 and M3, one of them at spare_40_low); round 2
  left 0;
* "no route of the whole database"; 0 unrouted nets, 0 router violations; M1 pads: 334 in A0, 353 after routing,
  288 drawn again in place, 20 put back as patches, 0 new ones past their pins;
* 277 A0 VIA12s kept, 57 dropped, 75 planned VIA12s inside their pins; 12 spares for the layer rule and 4 for the
  sticky flag;
* the stage's own report of B0: func setup +11.9 ps at SS, hold +4.6 ps at FF, shift setup +364.4 ps.

``make b0-checks`` of 6c8287e in the same clone (03:06 to 03:21) passed every own check: ECO GATES PASS (12 and 4
gates, all spares at their A0 places, spare_40_5_SDFHx1 renamed u_result.sticky_saturation, 596,678 components keep
master and place); GDS XOR PASS, 0 differences on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD, V0 and
M1 (M1 has 2,499,862 shapes in A0 and 2,499,901 in B0); eco_pads 65 new VIA12 pads, 65 inside their pins, 0 past
them; SCAN SHIFT PASS (chains 0, 1 and 5 at 1,578 flops, 2, 3, 4 and 6 at 1,579, chain 7 at 241, 0 mismatches);
FLOORPLAN CHECK PASS (die and core as frozen); SPARE CHECK PASS (3.16% of cell area, farthest core point 24.5 um,
SDFHx1, with the used spares out).

``signoff run signoff/chennai_gre_b0.toml --record`` on that B0 (03:21 to 03:49, 4 cores, beside A0's clone build)
gave::

  SIGNOFF OPEN chennai_gre-b0 (not signed off): 27 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults, record

Open is only frozen's layer/M1 item, the 'tool:' row, tried again with signoff 1.6d: it lists 24 nets with new
VIA12s (_000105_, _008064_, _008065_, _008066_, _038105_ and 19 more), whose 65 new pads all lie inside their pins as
above. Every other check passed, among them bench 16 of 16, gatesim 24 of 24, crossings 7 of 7, equiv, LVS, DRC,
parasitics, slack 36 of 36 and IR. It wrote the 15 B0 figures of runs/signoff.csv: setup slack +11.853 ps, hold slack
+4.596 ps, wire length 674,943 um, power 93.0062 mW, cell area 17,351.4 um2, 119,443 synthesized cells, 47,315 timed
endpoints and 2,056 excepted ones.

Release 1.1
-----------

Release 1.1 is commit 058bcaf. One `make signoff` in a clean clone of that commit built and signed off both revisions
from an empty build folder, at 8 threads, from 21:05 to 00:29 (3 h 24 min). It had the machine to itself up to A0's
sign-off; from 23:40 the A0 ``--release`` run (4 cores) went beside its B0 part, the ECO stage included, whose DEF and
netlist still equal run 9's byte for byte. It ended::

  make signoff: A0 passed, B0 did not pass

That line is expected for this release: B0's sign-off is SIGNOFF OPEN on the 'tool:' row of frozen's M1 item alone,
and `make b0-signoff` counts only SIGNOFF PASS as passed. A0 gave SIGNOFF PASS with every own check passing. B0 passed
every own check, among them the GDS XOR with 0 differences on M1 and on every front-end layer.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Result
   * - A0 synthesis to GDS
     - 22:58, 113 min after the start
     - synthesized netlist, final DEF and final netlist equal release 1.0's byte for byte (SHA-256 2066506f5748f67c...,
       83a771886d050423... and edfe0e0d1327361a...); detailed route 34 min, peak 19.6 GB. The GDS equals the A0 GDS of
       the development build (same DEF) in KLayout's strmcmp (exit 0); its bytes differ only in the GDS date records
       that the stream writer stamps
   * - A0 `make check-final` and sign-off
     - 23:30
     - every own check passed; SIGNOFF PASS, 28 passed, record 17 of 17
   * - B0 RTL copy, patch and resynthesis
     - 23:35
     -
   * - B0 ECO stage
     - 23:46, 10 min
     - 3 rounds of the held route: 13, 2, then 0 markers at the changed nets (130, 142 and 152 s); no route of the
       whole database; 0 unrouted nets; 0 new M1 pads past their pins. The B0 DEF and netlist equal those of run 9 of
       runs/eco_b0.rst byte for byte (SHA-256 b59cdcda532a344e... and 12df87cee4459c6b...)
   * - B0 GDS and `make b0-checks`
     - about 00:01
     - gate count passed (12 and 4 gates, all spares, 602,528 components keep master and place); GDS XOR passed:
       0 differences on M1 and on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD and V0; pads: 47 new
       VIA12 pads, 47 inside their pins, 0 past them; scan shift passed (chain 3 at 1,579 flops, 0 mismatches);
       floorplan and chains passed; spare coverage passed (24.5 um, SDFHx1)
   * - B0 sign-off
     - 00:29
     - SIGNOFF OPEN, 28 passed, open: frozen (layer/M1, the 'tool:' row); record 17 of 17; setup +9.8 ps, hold
       +4.5 ps

In the clone, lock reads as not applicable, since a clean clone has no lock to compare with; in the project folder the
same B0 layout (run 9 of runs/eco_b0.rst) gave 29 passed with lock among them.

`scripts/eco_pads.py rerouted` on the clone's A0 and B0 DEFs: 0 A0 nets rerouted outside the ECO's 33 routed nets, and
16 new nets.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, `make signoff` of 058bcaf from an empty folder
     - SIGNOFF PASS, 28 passed, own checks passed
   * - A0, ``signoff run --release`` on that build
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17
   * - B0, `make signoff` of 058bcaf from an empty folder
     - SIGNOFF OPEN, 28 passed, open only frozen's M1 item (the 'tool:' row); every own check passed
   * - B0, ``signoff run --release`` on that build
     - SIGNOFF FAIL: 28 passed, record 17 of 17; frozen failed on layer/M1, the 'tool:' row (the release bars allow no open item)
   * - B0, ``signoff run --record`` on that build
     - SIGNOFF OPEN: 27 passed, frozen open on layer/M1 (the 'tool:' row); record not compared, since this run wrote the 15 B0 figures of runs/signoff.csv (wire length 672,722 um and power 92.5718 mW changed, the rest equal)

The last lines of the three sign-off runs of `make signoff` and ``--release``::

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN chennai_gre-b0 (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL chennai_gre-b0 (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

and the B0 frozen item, which reads FAIL in place of OPEN under ``--release`` (the reason is the pending row's,
shortened here)::

  OPEN  frozen       8 of 9 items passed, 431 s
          fail layer/M1: 25 changes: _008070_ (VIA12 new at 48.303 96.471), _008071_ (VIA12 new at 48.303 96.201), ...
          [open: tool: the item counts every new VIA12 as an M1 change, also where its M1 pad lies wholly on the A0 pin, ...]

The A0 ``--release`` run went from 23:40 to 00:26, at 4 cores, beside the B0 part of `make signoff`. The B0
``--release`` and ``--record`` runs went side by side from 00:34 to 01:12, at 5 cores each, beside the B0 views. Each
had the highest OOM score, and none was ended.

Views
~~~~~

``make views`` of 058bcaf in the clone, on the B0 database, built every view in 7.6 min (abstract 29 s, each corner's
model about 90 s in a session of its own, each mode's constraints about 77 s). All 57 read-back checks printed ok and
none FAIL. The LEF, the three Liberty models and the two SDC files equal those of the development build's B0 views
byte for byte (SHA-256). A0's views were not built again: A0's layout is release 1.0's, whose views are recorded
below.

Candidate that was stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release run 1.1, a clean clone of commit 5de24a3 started `make signoff` from an empty build folder at 8 threads
at 17:35. It was stopped at 18:06, during A0 placement, for the following reason. The whole B0 sign-off of the same ECO
in the development build (runs/eco_b0.rst, run 7) failed parasitics on 3 nets that the extraction split. The fix (run 9
there) changes the ECO stage, so that candidate could not be the release.

Release 1.0
-----------

Release 1.0 is commit d61f68a. One `make signoff` in a clean clone of that commit built and signed off both revisions
from an empty build folder, at 8 threads, in 12,224 s (3 h 24 min), with sign-off runs and the views running beside
it for part of the time. Its log ends::

  make signoff: A0 passed, B0 did not pass

A0 passed its own checks and gave SIGNOFF PASS. B0 failed only on the listed miss, M1, in its own GDS XOR and in
signoff's frozen check; every other B0 check and sign-off item passed.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Ended
     - Result
   * - A0 synthesis to GDS
     - 20:42, 108 min after the start
     - final DEF, final netlist and synthesized netlist equal the third pass's byte for byte (SHA-256
       83a771886d050423..., edfe0e0d1327361a... and 2066506f5748f67c...); detailed route 36 min, peak 19.3 GB
   * - A0 `make check-final` and sign-off
     - 21:11
     - every own check passed; SIGNOFF PASS, 28 passed, record 17 of 17
   * - B0 RTL copy, patch and resynthesis
     - 21:16
     -
   * - B0 ECO stage
     - 21:38, 22 min
     - 0 unrouted nets, 0 router violations; 18 new M1 pads past their pins; the B0 DEF and netlist equal those of the
       B0 run of record (runs/eco_b0.rst) byte for byte (SHA-256 5856b528296bcc82... and 12df87cee4459c6b...)
   * - B0 GDS and `make b0-checks`
     - about 21:50
     - gate count passed (12 and 4 gates, all spares, every component keeps master and place); GDS XOR failed on M1
       alone (18 differences, 0.0036 um2; every front-end layer 0); scan shift passed (chain 3 at 1,579 flops);
       floorplan and chains passed; spare coverage passed (24.5 um, SDFHx1)
   * - B0 sign-off
     - 22:18
     - SIGNOFF OPEN, 28 passed, open: frozen (layer/M1, the pending row); record 17 of 17

The B0 sign-off in the clone reads lock as not applicable, since the clone has no lock to compare with; in the project
folder the same B0 database gave 29 passed with lock among them (signoff_b0.rst, and a run of signoff 1.6d below).

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, `make signoff` of d61f68a from an empty folder
     - SIGNOFF PASS, 28 passed, own checks passed
   * - A0, ``signoff run --release`` on that build
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17
   * - B0, `make signoff` of d61f68a from an empty folder
     - SIGNOFF OPEN, 28 passed, frozen open on layer/M1; own checks: GDS XOR failed on M1, the rest passed
   * - B0, ``signoff run --release`` on that build
     - SIGNOFF FAIL with the release bars: 28 passed, record 17 of 17, frozen failed on layer/M1 (the listed miss)

The B0 --release run was first started beside the B0 sign-off of `make signoff`, the A0 --release run and the views.
The kernel ended it for lack of memory after 576 s (it had the highest OOM score, so that the release run went on), and
it was run again alone afterwards.

Views
~~~~~

``make views`` of d61f68a in the same clone built every view of A0 (319 s) and B0 (320 s), and every read-back check
passed. ``make views-parent`` of commit d447a97 then passed on both folders with the figures of views_parent.rst to
0.1 ps.

signoff 1.6d on the earlier builds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command on this machine was at version 1.6d this session. Before the release run it was run on the builds
of the earlier records: A0 of the first release clone (below) gave SIGNOFF PASS, 28 passed, record 17 of 17; B0 of
runs/eco_b0.rst gave SIGNOFF OPEN, 29 passed with lock, frozen open on layer/M1 alone.

Earlier release attempt
~~~~~~~~~~~~~~~~~~~~~~~

The first attempt, in the session before, was made in two steps in one clone, at 8 threads, beside other runs on the
machine:

1. A clean clone of commit eb05990 ran `make gds` from an empty build folder in 97 minutes. Its final DEF, final
   netlist and synthesized netlist equal those of the third pass byte for byte (SHA-256 83a771886d050423...,
   edfe0e0d1327361a... and 2066506f5748f67c...), so A0 rebuilds exactly from the committed files.
2. The clone then moved to commit 3f92160, whose A0 inputs are unchanged, and ran `make signoff`. Every A0 stage was up
   to date by content, so the run started at `make check-final`.

A0 of the attempt
^^^^^^^^^^^^^^^^^

``make check-final`` passed (floorplan and chains, spares, SLVT share, scan shift, four-state simulation, SRAM input
hold), and the sign-off gave::

  SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  make signoff: A0 own checks and signoff passed

The record item passed 17 of 17 figures against runs/signoff.csv. ``signoff run signoff/chennai_gre.toml --release``
was run in the same clone on the same build (see the verdicts below).

B0 of the attempt
^^^^^^^^^^^^^^^^^

The same `make signoff` went on to the B0 targets. The patched RTL copy and its resynthesis were built. The ECO stage
then repeated the route attempts of runs/eco_b0.rst message for message, and its last route took 717 s. The kernel
then ended the session for lack of memory at the start of the repair route, while two sign-off runs and the views ran
beside it. The run then stopped with `make signoff: A0 passed, B0 did not pass`. The B0 GDS, checks and sign-off
were therefore not run in this clone. The B0 figures of the README come from the same ECO stage of commit 3f92160 on
the third pass's database (identical to this clone's A0) in a build folder of its own (runs/eco_b0.rst,
runs/signoff_b0.rst). At commit 3f92160, runs/signoff.csv had no B0 rows yet, so the release run's B0 record item
could not have passed there either. Commit 409d2a7 adds them.

Verdicts of the attempt
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - A0, `make signoff` at 3f92160 (release clone)
     - SIGNOFF PASS, 28 passed, own checks passed
   * - A0, ``signoff run --release`` (release clone)
     - SIGNOFF PASS with the release bars: 28 passed, record 17 of 17
   * - B0, ``signoff run --record`` (ECO of 3f92160 on the third pass's database)
     - SIGNOFF OPEN, 28 passed, frozen open on layer/M1
   * - B0, ``signoff run --release`` (same database)
     - SIGNOFF FAIL: 29 passed, frozen failed on layer/M1 (the release bars allow no open item)
   * - B0, `make signoff` at 3f92160 (release clone)
     - not reached: the ECO session was ended by the kernel for lack of memory in the repair route

CI (.ci/run on a clean clone of commit 3f92160 with an empty HOME) passed 6 of 6 steps in 36 minutes beside these runs.
At that point release 1.0 was not made, because no single `make signoff` had built both revisions.
