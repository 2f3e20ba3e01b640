Revision B0 ECO on the routed A0 database
=========================================

The B0 changes of the Chennai-GRE plan, section B0 metal-only respin, are made by flow/eco_b0.tcl on a copy of the
routed, filled A0 database of the third pass (make signoff at commit 774e465). The run recorded here is the script of
commit 3f92160 at 8 threads, in a build folder of its own, with the patched RTL resynthesized by the flow's own
synth.tcl. It took 24 minutes: 10 in the route of the changed nets and 11 in the repair route. An earlier run of commit
7af7051, without the repair route, gave the same route attempts and M1 figures. The A0 database that `make gds` rebuilt
from an empty folder at commit eb05990 has the same DEF and netlists as the third pass, byte for byte (SHA-256), so
these figures hold for the A0 database of the release run too.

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
