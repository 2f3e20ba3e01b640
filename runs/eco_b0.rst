Revision B0 ECO on the routed A0 database
=========================================

The B0 changes of the Chennai-GRE plan, section B0 metal-only respin, are made by flow/eco_b0.tcl on a copy of the
routed, filled A0 database of the third pass (make signoff at commit 774e465). The run recorded here is the script of
commit 3f92160 at 8 threads, in a build folder of its own, with the patched RTL resynthesized by the flow's own
synth.tcl. It took 24 minutes: 10 in the route of the changed nets and 11 in the repair route. An earlier run of commit
7af7051, without the repair route, gave the same route attempts and M1 figures. The A0 database that `make gds` rebuilt
from an empty folder at commit eb05990 has the same DEF and netlists as the third pass, byte for byte (SHA-256), so
these figures hold for the A0 database of the release run too.

M1 at its cause (release 1.1 work)
----------------------------------

The A0 database for this work was rebuilt by `make gds` from an empty build folder at commit 8a68cee; its DEF and
netlist are byte for byte release 1.0's (SHA-256 83a77188... and edfe0e0d...). Each run below is the ECO stage at 8
threads on it. scripts/eco_pads.py reads the DEF of both revisions: ``pads`` lists every new VIA12 pad that reaches past
the M1 of its pin and of A0, with the pin's shape, its in-pin points and the wiring at each; ``rerouted`` lists the A0
nets whose wiring changed outside the ECO's own nets. ``pads --fail-on-pads`` exits 1 on release 1.0's B0 database
(18 pads), which is the bad input it was seen to fail on.

The 18 pads of release 1.0, pin by pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.0 script (commit 8a68cee, with the repair route left out, since it added no M1 difference there) gave
the same 18 pads on this database. An in-pin point is a crossing of an M2 track with the pin's upright M1 strip where a
whole VIA12 pad (0.018 x 0.022 um) fits; it is clear when no M2 or V1 of another net than the pin's A0 and B0 nets
breaks a spacing there in A0.

.. list-table::
   :header-rows: 1

   * - Pad
     - ``Pin`` (``master, kind``)
     - Net in B0 (A0)
     - Pin's upright M1 strip: x; y from, to (um)
     - In-pin points (clear of A0 wiring)
     - A0 VIA12 on the pin
     - New pad (um), x from the strip
   * - 1
     - ``_174618_/A`` (INVx1_R, A0 cell)
     - ``_008071_`` (``_008071_``)
     - 60.723; 86.157, 86.373
     - 6 (4)
     - at (60.741, 86.175)
     - (60.741, 86.355), +0.018
   * - 2
     - ``spare_28_1_AO22x1/Y`` (AO22x1_L, spare)
     - ``b0_not_below_2`` (none)
     - 48.627; 96.147, 96.363
     - 6 (3)
     - none
     - (48.609, 96.165), -0.018
   * - 3
     - ``spare_28_2_AO22x1/Y`` (AO22x1_L, spare)
     - ``b0_not_below_1`` (none)
     - 48.627; 96.417, 96.633
     - 6 (5)
     - none
     - (48.609, 96.615), -0.018
   * - 4
     - ``spare_28_5_NAND2x1/Y`` (NAND2x1_L, spare)
     - ``b0_not_below_0`` (none)
     - 47.007; 97.263, 97.443
     - 5 (2)
     - none
     - (46.989, 97.281), -0.018
   * - 5
     - ``spare_28_6_AO22x1/Y`` (AO22x1_L, spare)
     - ``b0_not_below_3`` (none)
     - 48.627; 97.497, 97.713
     - 6 (6)
     - none
     - (48.609, 97.695), -0.018
   * - 6
     - ``place21276/Y`` (BUFx5_L, A0 cell)
     - ``net21276`` (``net21276``)
     - 146.367; 112.617, 112.833
     - 6 (6)
     - at (146.277, 112.815)
     - (146.349, 112.815), -0.018
   * - 7
     - ``fanout23404/A`` (BUFx2_L, A0 cell)
     - ``net21276`` (``net21276``)
     - 146.475; 116.433, 116.577
     - 4 (3)
     - at (146.493, 116.559)
     - (146.493, 116.451), +0.018
   * - 8
     - ``_118559_/Y`` (INVx1_R, A0 cell)
     - ``u_engine.layer_is_active`` (``u_engine.layer_is_active``)
     - 120.447; 116.937, 117.153
     - 6 (4)
     - at (120.447, 117.099)
     - (120.429, 116.955), -0.018
   * - 9
     - ``hold29827/A`` (BUFx2_R, A0 cell)
     - ``_000917_`` (``_000917_``)
     - 166.887; 117.783, 117.927
     - 4 (4)
     - at (166.905, 117.801)
     - (166.905, 117.909), +0.018
   * - 10
     - ``load_slew4415/A`` (BUFx16f_SL, A0 cell)
     - ``net4416`` (``net4416``)
     - 147.231; 118.287, 118.503
     - 6 (3)
     - at (147.249, 118.305)
     - (147.249, 118.485), +0.018
   * - 11
     - ``spare_40_1_BUFx2/A`` (BUFx2_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 138.375; 122.643, 122.787
     - 4 (4)
     - at (138.393, 122.661)
     - (138.393, 122.769), +0.018
   * - 12
     - ``spare_40_2_INVx1/A`` (INVx1_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 136.539; 122.877, 123.093
     - 6 (6)
     - at (136.557, 123.075)
     - (136.557, 122.895), +0.018
   * - 13
     - ``spare_40_3_NOR2x1/A`` (NOR2x1_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 136.215; 123.147, 123.327
     - 5 (4)
     - at (136.215, 123.273)
     - (136.233, 123.165), +0.018
   * - 14
     - ``spare_40_4_INVx1/A`` (INVx1_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 136.539; 123.417, 123.633
     - 6 (6)
     - at (136.539, 123.471)
     - (136.557, 123.435), +0.018
   * - 15
     - ``spare_40_4_BUFx2/A`` (BUFx2_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 138.375; 123.453, 123.597
     - 4 (4)
     - at (138.375, 123.543)
     - (138.393, 123.579), +0.018
   * - 16
     - ``spare_40_5_BUFx2/A`` (BUFx2_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 138.375; 123.723, 123.867
     - 4 (4)
     - at (138.375, 123.777)
     - (138.393, 123.741), +0.018
   * - 17
     - ``spare_40_6_NOR2x1/A`` (NOR2x1_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 136.215; 123.993, 124.173
     - 5 (4)
     - at (136.215, 124.119)
     - (136.233, 124.011), +0.018
   * - 18
     - ``spare_40_7_BUFx2/A`` (BUFx2_L, spare)
     - ``spare_40_low`` (``spare_40_low``)
     - 138.375; 124.263, 124.407
     - 4 (4)
     - at (138.375, 124.317)
     - (138.393, 124.281), +0.018


Every pad lies on one of the pin's horizontal bars, 0.018 um tall, one M1 pitch (0.018 um from the strip's centre)
off the upright strip, and reaches 0.011 um past the bar: 0.018 x 0.011 um (198 nm2) each. Every one of the 18 pins has
two to six in-pin points that are clear of A0 wiring. The router put the pad on the bar because that is where its
access points lie: the strips' centres sit half an M3 pitch off the M3 tracks, the bar's end is on a track, and the
kit masters of the last attempt give the router the whole pin, where via-in-pin keeps the cut, not the 0.022 um pad,
on the pin. Eight pads are on the cluster tie net spare_40_low (spares that stay tied), four on the comparator's
outputs b0_not_below_0 to 3, and six on tapped A0 nets and their buffers (net21276 twice, _008071_, _000917_, net4416,
u_engine.layer_is_active).

The route that keeps M1
~~~~~~~~~~~~~~~~~~~~~~~

The master copies no longer leave any pin to the router's own access. scripts/eco_def.py gives each pin of a changed
net one access on M2: the pads of its A0 VIA12s, or a planned VIA12 at a clear in-pin point, so that no new pad can lie
outside its pin. A planned point keeps the M2 end-to-end (0.031 um) and corner (0.020 um) spacings and the V1 spacing
to every held net's wiring, to the kept vias and to the points planned before it; pins with the fewest clear points
choose first. Each access carries M2 of at least the minimum area (0.037 um long), reaching the nearest M3 track where
the point is off the tracks, since a lone pad under a VIA23 breaks the M2 minimum area. A pin on which the router finds
no access point, no access pattern or a violation moves to its next clear point in the next attempt; the kit masters
stay the last resort. The NAND2's B input, where attempt 4 of release 1.0 left its short under net21737's M2 at
(46.94, 97.34), now takes the point of its A0 tie-net via at (46.953, 97.317), one track below that wire, which the
plan finds clear.

.. list-table::
   :header-rows: 1

   * - Run
     - Route of the changed nets
     - Repair route of the whole database
     - New pads past their pins (eco_pads), A0 nets rerouted
   * - 1: planned vias; V1 of held nets not read (a parsing fault), M2 pads at their bare size
     - attempt 3 of 3 routed, 0 violations (6, then 2 pins moved on)
     - 66 violations after its first pass, 19 min
     - 139 on 90 nets
   * - 2: V1 read, planned M2 at the minimum area
     - attempt 3 routed, 0 violations
     - 72 after the first pass; 45 M2 minimum-area pads of kept A0 vias after the second
     - 81 on 40 nets
   * - 3: kept vias also carry minimum-area M2
     - attempt 3 routed, 0 violations (173 s)
     - 93 after the first pass, 9 minimum-area pads on spare_40_low after the second, 0 after the sixth; 15 min
     - 23, all on spare_40_low (GDS XOR: 23 M1 differences, 0.0041 um2; front-end layers 0); 17
   * - 4: as 3, without the repair route
     - attempt 3 routed, 0 violations
     - not run
     - 0; 0 (GDS XOR: 0 on M1 and every front-end layer)

Run 4 is the ECO script of run 3 with the repair route left out, in a folder of its own, and streamed to GDS like
b0-gds. Its route keeps M1 exactly: scripts/xor_gds.py finds 0 differences on M1 and on every front-end layer
(M1 has 2,498,810 shapes in A0 and 2,498,830 in B0, and the 20 more lie wholly on A0's M1). But `signoff run
--only routing` on it fails on 20 items that the held session does not see, since its router treats the A0 wiring as
special nets: 5 M2 and 14 M3 corner spacings between the ECO's new wires and A0 wires (on spare_40_low, the
comparator's b0_not_below_3, and the tapped nets _0080xx_ near the norm and noise flops), and 1 M2 minimum area on
_008070_. So the route of the changed nets now converges with M1 as A0 drew it, and the miss has moved to the repair
of those 20 items.

The repair route is a detailed route of the whole database from the A0 guides: it assigns tracks again for every net
(547,482 upright and 370,036 level wires) and routes every window afresh, so that it gives A0's wiring back only where
nothing changed, and where it does change a net it reaches that net's pins by the kit's own access, on the bars. In
run 3 that was the tie net spare_40_low, one of the nets of run 4's violations, which it routed again with 23 pads on
bars, and 17 A0 nets near the changes. Run 3's script was the committed one at commit 07b5697: its repair route ends with 0 router violations, and its M1
miss is 23 pads on one net. On run 3's database count_eco_gates.py passes (12 and 4 gates, all spares at their A0
places); the other B0 checks and `signoff run` were not run on it.

Repair in rounds, without the whole-database route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 5 to 7 replace the repair route. After each route of the changed nets in the held session, the stage splices
their wiring and the kept A0 VIA12s into the database. flow/eco_check_b0.tcl then runs the router's rule check
(drt::check_drc) over the area of the changed nets, their pins' box with 5 um of margin, in windows of 2 um. On
run 3's spliced database that check found the same 20 items as `signoff run --only routing` of run 4, and no other
marker at the changed nets. With the route's own grid of 0.57 um it gave some hundred false markers at window edges,
and 63 with windows of 2 um, all 43 of the others on untouched A0 nets. Markers on A0 wiring alone are listed in the
log and left to the sign-off's routing check, which passes on that wiring.

A marker at a changed net's pin (within 0.05 um) moves that pin to its next clear point. A marker elsewhere, or one
at a place where an earlier round already moved a pin, becomes a keep-out on its layer: an obstruction of the
marker's box in the next round's held session. The stage stops at the first round without a marker at a changed
net. After 8 rounds it falls back to the whole-database route as the last resort, and says so in its log.

.. list-table::
   :header-rows: 1

   * - Run
     - Markers at the changed nets, round by round
     - Result
   * - 5: rounds of at most 5, keep-outs only away from pins
     - 20, 3, 2, 1, 1
     - the last marker, M2 corner spacing between _008070_ and net _101300_ at _174659_/B (61.228, 86.760), stayed
       while the pin moved through all its points; the stage fell back to the repair route, and the run was stopped
   * - 6: as 5, with keep-outs also at repeated markers, up to 8 rounds
     - 20, 2, 2, 2, 1
     - in round 6 the held route went into stubborn iterations (8, then 3 violations) around that pin's keep-outs;
       stopped
   * - 7: as 6, with each kept A0 VIA12 carrying its A0 M2 wire
     - 13, 2, 0
     - no whole-database route; 0 unrouted nets; GDS XOR 0 on M1 and every front-end layer; 47 new VIA12 pads, all
       inside their pins; routing passes
   * - 8: as 7, with a point added where a path meets the middle of another
     - 13, 2, 0
     - as 7; the SPEF check fails on 3 nets (spare_28_low in 7 pieces); the stage stops
   * - 9: as 7, with each net's paths merged by layer and line, split at every shared point
     - 13, 2, 0
     - as 7, and every changed net in one piece in the SPEF (figures below)

The pin of runs 5 and 6 is _174659_/B on the tapped A0 net _008070_. Its kept A0 VIA12 got a short bar of the
minimum area, from 61.190 to 61.228 um. The bar's corner came within 0.0183 um (0.020 allowed) of the M2 pad of
_008066_'s VIA23, which A0 passes under a longer M2 wire. Run 7 therefore gives each kept A0 VIA12 the A0 M2 wire
through it, from its A0 ends, as its first form: 61.056 to 61.218 um here. That wire holds every spacing to the held
A0 wiring, as it did in A0. A short bar stays the fallback where that wire is not clear of the other changed nets.
In run 7's last round, 342 of the 385 A0 VIA12s on the changed nets are kept and 43 dropped, and 60 pins take a
planned VIA12.

Run 7 ran on the A0 database of this work (DEF and netlist equal to release 1.0's). Its figures, from the development
build:

* ECO stage: 3 rounds, each route of the changed nets converged at its first attempt (round 1 at its third, after 6
  and then 2 pins moved on); "no route of the whole database"; 0 unrouted nets; M1 pads: 385 in A0, 402 after
  routing, 355 drawn again in place, 4 A0 pads put back as patches, 0 new ones past their pins.
* scripts/xor_gds.py: 0 differences on well, fin, gate, gcut, active, nselect, pselect, LIG, LISD, V0 and M1 (M1
  has 2,498,810 shapes in A0 and 2,498,831 in B0, the new ones wholly on A0's M1). GDS XOR PASS.
* scripts/eco_pads.py pads: 47 new VIA12 pads, 47 inside the M1 of their pins and of A0, 0 past them. rerouted: 0 A0
  nets rerouted outside the ECO's 33 routed nets, 16 new nets.
* count_eco_gates.py: 12 and 4 gates, all spares at their A0 places, 602,528 components keep master and place.
  ECO GATES PASS.
* `signoff run --only routing`: PASS, 5 of 5 items (wire length 6.7274e+05 um).
* `signoff run --only frozen`: 8 of 9 items pass. layer/M1 lists 25 changes, the 25 nets that hold the 47 new VIA12s,
  the first five being _008070_, _008071_, _039104_, b0_differ_1 and b0_differ_2. Every one of those pads lies inside
  its pin (the table of eco_pads above), so the pending row for layer/M1 now starts with 'tool:' and names the GDS
  XOR as the check that stands in.

The whole B0 sign-off of run 7 (`make b0-signoff`) gave SIGNOFF FAIL, with 28 passed, frozen open on the row above, and
parasitics failed. At every corner, 3 of 128,646 loaded nets had no or partial parasitics: _000917_, spare_28_low and
spare_40_low. The SPEF of the ECO stage showed the same thing. Their resistor networks fell into 2, 2 and 3 pieces,
each piece holding some of the pins, although the routing check and LVS found the metal joined.

The cause lies in how the ECO writes these wires. The stage encodes the router's paths, the kept vias' A0 M2 wires and
the planned vias' M2 as separate paths, and the extraction joins paths only at the points they share. Two kept vias on
one A0 wire now carry overlapping M2 paths (for _000917_, 164.879 to 164.961 um and 164.889 to 165.573 um at
117.495 um), and paths meet the middle of others. The ECO stage now checks every changed net in its own SPEF
(scripts/eco_def.py connected, which fails on run 7's SPEF with these 3 nets) and stops on a split net.

* Run 8 added a point to each path wherever another path of the net starts, ends or changes layer on it. The check
  still failed, and spare_28_low now fell into 7 pieces, since the overlapping paths remained.
* Run 9, the committed script, rewrites each net's paths as the router writes its own. Each run of wire on a layer and
  line is merged with the runs that overlap it into one path, which keeps each end's extension, so that the shapes
  stay the same. That path has a point wherever another path starts, ends or changes layer on it, and each via has a
  path of its own. The stage merged 463 overlapping runs in round 1. The rounds gave the same markers as run 7
  (13, 2, then 0), and "all 33 listed nets are joined in one piece" in the SPEF.

Run 9's figures, from the development build (`make b0-eco`, then `make b0-signoff` at 8 threads):

* ECO stage: 3 rounds; no route of the whole database; 0 unrouted nets; M1 pads as run 7 (0 new ones past their
  pins); every changed net in one piece in the SPEF.
* Own checks (`make b0-checks`): ECO GATES PASS (12 and 4 gates); GDS XOR PASS, 0 differences on every front-end layer
  and M1; eco_pads 47 new VIA12 pads, 47 inside their pins, 0 past them; SCAN SHIFT PASS (chains 0 to 6 at 1,578 or
  1,579 flops, the sticky flop's chain 3 at 1,579, chain 7 at 241, 0 mismatches); FLOORPLAN CHECK PASS; SPARE CHECK
  PASS (farthest core point 24.5 um, SDFHx1, with the used spares out).
* `signoff run signoff/chennai_gre_b0.toml`: SIGNOFF OPEN, 29 passed (lock, equiv, lvs, parasitics, routing, drc,
  slack and record among them). Open is only frozen, on the 'tool:' row of layer/M1 (25 nets with new VIA12s). Not
  applicable: antenna, rebuilt, levels and faults. Figures: setup slack +9.8 ps, hold slack +4.5 ps, wire length
  6.7272e+05 um, power 92.572 mW.
* `make views VIEWS_INPUT=build/chennai_gre_b0/6_final.odb VIEWS_DIR=build/chennai_gre_b0/views` at 4 threads built
  every B0 view (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, both SDCs), and every read-back check passed.
  These are views of the development build.

Release run 1.1 (commit 058bcaf, a clean clone, `make signoff` from an empty build folder at 8 threads; runs/release.rst,
section Release 1.1) gave this ECO stage again with the same rounds (13, 2, then 0 markers), and its B0 DEF and
netlist equal run 9's byte for byte (SHA-256 b59cdcda532a344e... and 12df87cee4459c6b...). Its own checks, sign-off
verdict and figures are those of run 9, with lock not applicable in the clone (28 passed). ``make views`` on that B0
database wrote a LEF, Liberty models and SDC files equal to run 9's byte for byte.

The trim of spare_40_low that the earlier plan named was not needed: with no whole-database route, the tie net's new
pads are all inside their pins.

Cells' own M2 pins (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the A0 layout of the mended RTL (runs/release.rst, section B0 ECO on the frozen-core layout) the rounds kept one
M2 short through all 8 rounds: the A0 M2 wire that NOR2x1/B's kept VIA12 carried on the tie net spare_28_low reached
into the M2 of the XOR2x1 beside it, whose B pin the kit draws partly on M2 and which B0 gives to _008065_. The stage
knew only wiring and vias as other nets' M2, and moves only pins under a marker. Commit 6c8287e adds every placed
cell's own M2 pin shapes to what a kept via's wire and a planned via keep clear of, and plans a VIA12 for a pin whose
A0 M2 wire joined another net's M2 pin. The stage then converged in 2 rounds (5, then 0 markers), with 65 new VIA12
pads, all inside their pins, and GDS XOR 0 on M1; release run 1.2 built the same B0.

Release 1.0 route
-----------------

The sections below record the script of release 1.0 (commit 3f92160 and its release run).

The changes
-----------

The spares that each change uses are named in a settings block at the top of the script, and the frozen table's
exception names exactly the flop that the script uses. The script stops if a named spare is missing, is of another
type, is not free, or is the last free cell of its type in its cluster, and it stops if the sticky flop is not clocked
from clk_core through buffers alone. Before the edits it proves the A0 signals that it taps (active_s1's input, FIFO
data bit 17, the core reset) from the Liberty functions, and after them it proves each new cone against the patched
RTL over all of its inputs.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Logic
   * - layer rule
     - 12: comparator in rows 1, 2, 5 and 6 of cluster 28 (4 INVx1, 3 XOR2x1, 3 AO22x1, 1 NAND2x1), final gate
       spare_40_0_AO22x1
     - a ripple comparator that forms ~(norm < noise) from the QN pins, ANDed with the layer active bit at the D pin
       of active_s1
   * - sticky flag
     - 4: spare_40_5_SDFHx1, spare_40_5_INVx1, spare_40_5_AOI22x1, spare_40_7_AO22x1
     - D = AOI22(core_rst, core_rst, ~saturation, ~sticky), and FIFO data bit 17 = AO22(A0 data, A0 data,
       ~second_pending, sticky)

The XOR2x1 of rows 3 and 4, which the second round used, are left. The A0 tie net spare_28_low runs through their A
inputs, and a trial that cut the tie net's wiring off the used spare inputs split it in four pieces.

::

  eco: B0 active_s1 input checked on 512 input combinations
  eco: B0 sticky flag input checked on 32 input combinations
  eco: B0 FIFO data bit 17 checked on 8 input combinations

Routing and M1
--------------

The 33 nets whose pins change (16 new nets, the tapped nets, the two spare tie nets and the nets that lose a sink)
lose their wires and are routed in a second OpenROAD session (flow/eco_route_b0.tcl). scripts/eco_def.py writes that
session's DEF, in which every other net is a special net with its A0 wiring as fixed shapes (128,751 nets, 2,408,428
shapes). The router then routes the 33 nets alone and asks no access point of any other pin. The first round's route
of the whole database, the second round's M1 obstructions and the router's via-in-pin option on the whole database
(DRT-1231 on untouched pins) are no longer used. The routed wires come back into the database by a wire encoder,
since read_def -incremental leaves routing out. The spliced routing was compared with the routed DEF net by net, and
all 33 nets are identical.

To keep M1, each cell on a changed net takes a copy of its master in that session. A pin with an A0 VIA12 is reached
on the via's M2 pad, and the via stays. A pad off the M3 tracks keeps the A0 M2 wire to the nearest track, since the
router finds no access point on the pad alone (77 pins failed so before that). A pin without an A0 VIA12 keeps only
the M1 where a whole new pad fits. Where the router finds no access point or no access pattern, the pin goes to the
next, freer form. On this database the four attempts with master copies went as follows:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pins reached on A0 vias, own M2, new via inside, whole shapes
     - Result
   * - 1
     - 344, 93, 57, 0
     - no access point on 8 spare inputs (DRT-0073)
   * - 2
     - 338, 93, 63, 0
     - no access point on 4 pins
   * - 3
     - 338, 93, 59, 4
     - no access pattern for 40 cells (DRT-0085)
   * - 4
     - 293, 72, 19, 110
     - routed, with 1 short on M2 between b0_noise_0 and net21737 at (46.94, 97.34) that the router's iterations left

In attempt 4 the router put b0_noise_0's new VIA12 on spare_28_5_NAND2x1/B under net21737's fixed M2 wire. The last
attempt routes with the kit's own masters and via-in-pin on M1. It routed clean (0 unrouted nets, 0 violations), 177
A0 pads were drawn again in place and 69 were put back as M1 patches, and 18 new pads reach past their pins:

::

  eco: route of the changed nets 742 s
  eco: 0 unrouted nets, 0 router violations
  eco: M1 pads: 385 in A0, 399 after routing, 177 drawn again in place, 69 put back as patches, 18 new ones past their pins

The sign-off of that database then found 15 corner-spacing violations on M2 and M3 between the rerouted nets and A0
nets, which the held session does not check against special wiring (runs/signoff_b0.rst). A detailed route of the
whole database follows the splice and repairs them. It rerouted 11 A0 nets more and ended with 0 violations, and it
added no M1 difference:

::

  eco: repair route 632 s
  eco: 0 unrouted nets, 0 router violations

Those 18 pads are the whole M1 difference that the GDS XOR finds. B0 therefore misses the metal-only rule on M1 by
18 slivers of 0.018 by 0.011 um (0.0036 um2 in all), and signoff/pending lists it.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - count_eco_gates.py
     - pass: 12 and 4 gates, all spares at their A0 places, 602,528 components keep master and place, 10 A0 cell
       inputs moved
   * - xor_gds.py
     - fail: M1 18 differences (0.0036 um2); well, fin, gate, gcut, active, nselect, pselect, LIG, LISD and V0 0
   * - scan_shift.py on the B0 netlist
     - pass: 8 chains, chain 3 now 1,579 flops and inverting, 0 mismatches from three starts
   * - floorplan check (check-floorplan on the B0 database)
     - pass: clk_core chains of 1,578 and 1,579 flops
   * - check_spares.tcl without the used spares
     - pass: farthest core point 24.5 um (SDFHx1), every type within 25 um
   * - timing in the ECO session (OpenRCX, SS and FF)
     - func setup +9.8 ps at SS, as in A0; hold +4.5 ps at FF, +22.1 ps at every SRAM input; the changed endpoints
       have +109.5 ps of setup and +15.3 ps of hold at least

The whole B0 sign-off is recorded in runs/signoff_b0.rst.
