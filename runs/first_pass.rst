First full pass
===============

The frozen RTL was taken through every stage to GDS and through the whole sign-off run, twice. The first pass was built
by ``make`` in a fresh clone with an empty build folder, at 8 threads. The clone was pulled forward as fixes to later
stages landed, and the content stamps kept every stage whose inputs had not changed, so every stage's inputs are those
of commit 27b5506: ``make signoff`` at that commit, in that folder, redid nothing up to the GDS and ran the own checks
and the whole sign-off run. The second pass, which closed the first pass's clock slew miss, is the pass of record
(section Second pass). An earlier pass on commit a807180 is kept below as pass 1, because it found the spare coverage
miss that the later passes no longer have. Timing is in ps, setup at SS with maximum RC and hold at FF with minimum RC,
with 5% derates and the SDC's uncertainty. Before extraction it comes from placement or global-route estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core WNS
     - clk_core TNS
     - Hold FF
     - Cells
     - Utilization
     - Run time
   * - placement, ideal clocks
     - -28.8
     - -2,314
     - -9.0
     - 125,696
     - 57.6%
     - 27 min
   * - clock tree, before repair
     - -110.6
     - -48,511
     - -79.5
     - 127,115
     - 58.5%
     -
   * - clock tree, after setup and hold repair
     - -7.7
     - -8.4
     - +9.5
     - 131,077
     - 59.3%
     - 11 min
   * - global route, before repair
     - -109.5
     - -57,906
     - -5.1
     - 131,077
     - 59.3%
     -
   * - global route, after repair
     - -4.1
     - -37.8
     - +10.0
     - 131,438
     - 59.4%
     - 15 min
   * - detailed route, fill, extracted (func)
     - +13.3
     - 0
     - +2.3
     - 131,438
     - 59.4%
     - 35 min

Placement uses ideal clocks. The tree stage builds both trees with the SRAM clock pins held back, hangs each pin on the
nearest leaf of the register tree, reads the SDC again with the tree marked as built, then repairs setup and hold
(4,009 hold cells). Global route finished with no overflow (M2 51.3%, M3 41.4%, M4 33.4%, M5 to M7 under 8%), read
clk_core at -109.5 ps with global-route parasitics, and its repair brought that to -4.1 ps. Detailed routing then read
better, as the extracted wires are shorter than the global-route estimate.

Detailed routing on M2 to M7 took 25 minutes at 8 threads and 19 GB, from 26,973 violations after the first pass to
0 after the fifth iteration, with no unrouted net. The ASAP7 technology LEF has no antenna rules, so check_antennas
found nothing to repair. Fill uses plain filler cells only, since decap cells placed after routing can break spacing to
the wires above them. The final stage writes the database, the DEF and the netlists before extraction, then reports
both modes on extracted parasitics: func +13.3 ps at SS (clk_sched +397.9 ps), hold +2.3 ps at FF, and shift +475.5
ps with the same hold. Cells, area and SLVT share leave the taps and fillers out.

Sign-off
--------

``signoff run signoff/chennai_gre.toml`` ran every check on the first pass in 28 minutes (routing is the
longest check), and the own checks before it took 9. The stages took 4 minutes (synthesis), 1, 27, 11, 15, 31 and 4 to
the final database, so ``make signoff`` from an empty folder needs about 2 hours 15 minutes. Every check passes except
ir, clocks and record, which stand in signoff/pending with the figures below, and the verdict is SIGNOFF OPEN: 26 checks pass, ir, clocks and record are open, and frozen, antenna,
rebuilt, levels and faults have nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +13.3 ps at SS (u_engine.u_pivot.inner_q_s1 to r18_q), +328 ps at TT, +488 ps at FF; hold +17.0 ps at
       SS, +13.7 ps at TT, +2.3 ps at FF (chan_addr[2] to channel bank 0's addr_in[2])
   * - slack, shift
     - setup +475 ps at SS; hold +2.3 ps at FF
   * - clocks
     - insertion 276 ps at SS, skew 58 ps, port register skew 18 ps; **clock slew 84.1 ps at TT against 60 ps at 8 of
       11,794 clock pins** (leaf nets clknet_leaf_299, _316 and _1 of clk_core)
   * - electrical, corners, parasitics, sdc, constrained, exceptions
     - pass; 47,314 timed endpoints
   * - gatesim, equiv, rtl, structure, crossings, size
     - pass; rtl rests on random runs for 2 of 35,618 compare points (the pivot's square_high_i[26] and
       square_high_q[26])
   * - placement, macros, grid
     - pass; 131,438 cells, utilization 59.7% by signoff's count
   * - routing, antenna
     - pass; 668,568 um of signal wire (M2 160,388, M3 239,421, M4 189,848, M5 43,347, M6 34,494, M7 1,070),
       1,248,974 vias, 0 violations, opens or shorts; the kit has no antenna rules
   * - power
     - 92.4 mW on test=workload at TT, 61.3 mW of it in the macros, 9.3 mW of clock, 1.8 mW of leakage
   * - ir
     - **4.05% on VSS and 3.95% on VDD against 3%**, at lane 1's working bank (131.7, 16.1)
   * - drc
     - 0 judged markers; 25,687 markers in 16 rules that stock blocks break too; the deck ran on 79 of 392 windows
   * - lvs
     - pass; 0 opens of 127,728 nets, 0 shorts, every port labelled, every n-well tapped; the SRAMs are black boxes
   * - record
     - open: runs/signoff.csv is written once every other check passes

The IR drop lies in the band below the lowest feed row (y = 27.4 um for VDD in the feed points of the integration
notes). Elsewhere the drop stays under 10 mV. The current report shows each working bank's 5 mW reaching its M4 pins
through the single 0.12 um M5 stripe that crosses it, with 2.6 mA in one M5 to M6 via. The next fix is a macro grid with
wider and denser M5 and M6 straps over the south-row macros, which changes the floorplan stage. The clock slew misses
come from three leaf nets (clknet_leaf_299, _316 and _1 of clk_core, each driven by a BUFx12f). They are exactly the
leaves that also carry a working bank's rclk and wclk, which the clock stage hangs on the nearest leaf once the tree is
built, so each spans 31 to 36 um with the macro's pin load at its far end. Upsizing the driver would gain little. The
next fix gives each SRAM clock pin a buffer of its own, level with the leaves, in the clock stage.

No RTL change was called for. The worst placed path (lane 3's load_valid_s2 to the squarer) and every later worst
path are met after repair, and the two slack figures that rest on random runs in rtl are not a timing matter.

Own checks
----------

``make check-final`` ran on the final database and netlist of the first pass, and every check passed:

* floorplan: core 267.41 x 133.65 um (aspect 2.001), 52.90% starting utilization, 335 north pins in the fabric order,
  22 south pins, chains of 1,578 or 1,579 flops on clk_core and 241 on clk_sched, every one of 11,290 scan flops on a
  chain, scan_en on every SE and gating every scan output.
* spares: 62 clusters, 549.6 um2 (3.24% of cell area), farthest core point 24.5 um from an SDFHx1 (at the south-west
  corner under channel bank 0), every other type nearer.
* SLVT share 11.1% of 131,438 cells (L 19.6%, R 69.3%).
* scan shift: 8 chains traced and shifted in Verilator from three start states, 0 mismatches, 250 s.
* four-state reset simulation: 448 samples of the control outputs, 0 unknown bits.

Second pass: a clock buffer for each SRAM
-----------------------------------------

The clock stage now gives each SRAM a BUFx4f of its own, driven from the input net of the leaf buffer nearest its clock
pin, in place of hanging the pin on that leaf (commit b12d8fe). The second pass reran the clock tree and every later
stage on the placement above, with the same make targets and 8 threads, and is the pass of record. Its detailed route
took 48 minutes and ended with 0 violations. The own checks passed as before (spares 3.23% of cell area and 24.5 um,
SLVT 11.0% of 131,889 cells, scan shift and four-state).

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - clk_core after the tree and repair, SS
     - -7.7
     - -7.1
   * - clk_core after global-route repair, SS
     - -4.1
     - -2.2
   * - setup, func, SS / TT / FF
     - +13.3 / +328 / +488
     - +9.5 / +326 / +484
   * - hold, func, SS / TT / FF
     - +17.0 / +13.7 / +2.3
     - +9.9 / +10.6 / +0.05
   * - setup, shift, SS
     - +475
     - +474
   * - clock slew at TT, worst
     - 84.1 ps, 8 pins over 60 ps
     - 42.7 ps, 0 pins over
   * - clock skew / port register skew, SS
     - 58 / 18 ps
     - 41 / 18 ps
   * - cells, taps and fill aside
     - 131,438
     - 131,889
   * - signal wire, vias
     - 668,568 um, 1,248,974
     - 669,711 um, 1,250,736
   * - power at TT
     - 92.4 mW
     - 92.5 mW
   * - static IR drop, VSS
     - 4.05%
     - 4.06%
   * - DRC markers in stock rules
     - 25,687
     - 25,606

The SRAM clocks now arrive later than the leaves beside them (up to 407 ps at SS after the tree, against 365 ps before),
which takes hold at channel bank 0's address input down to +0.05 ps at FF. That margin is thin, and the next pass should
give the macro inputs a hold margin of their own. The whole sign-off run of the second pass took 25 minutes, and its verdict is SIGNOFF
OPEN: 27 checks pass, ir and record are open, and frozen, antenna, rebuilt, levels and faults have nothing to judge.

Excerpts
--------

Global-route congestion after repair (make groute, final report; no overflow on any layer):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              611356        313352           51.26%             0 /  0 /  0
   M3              957973        397031           41.44%             0 /  0 /  0
   M4              890645        296992           33.35%             0 /  0 /  0
   M5             1012370         75954            7.50%             0 /  0 /  0
   M6              791970         59762            7.55%             0 /  0 /  0
   M7              798433          1873            0.23%             0 /  0 /  0

Worst path of each mode and corner in the sign-off run (slack in ns):

.. code-block:: text

   setup/func/SS   0.01328  u_engine.u_pivot.inner_q_s1[51]$_DFFE_PP_/QN to u_engine.u_pivot.r18_q[1]$_SDFFCE_PN1P_/D
   setup/func/TT   0.32819
   setup/func/FF   0.48824
   hold/func/SS    0.01696
   hold/func/TT    0.01372
   hold/func/FF    0.00231  chan_addr[2]$_DFFE_PP_/QN to u_chan_store.g_bank[0].u_bank.u_macro/addr_in[2]
   setup/shift/SS  0.47548
   hold/shift/FF   0.00231  chan_addr[2]$_DFFE_PP_/QN to u_chan_store.g_bank[0].u_bank.u_macro/addr_in[2]

DRC markers in the 16 rules that stock blocks break too, which signoff counts and does not judge (79 windows):

.. code-block:: text

   10224 V4.M5.AUX.2      1500 V6.M7.AUX.2     160 M1.S.6           15 V0.S.1
    5055 V2.M3.AUX.2      1488 V5.M6.AUX.2      99 GATE.S.1         12 M4.S.3
    3197 M1.S.2            563 V1.S.4           52 LIG.LISD.S.7     10 M4.S.4
    2735 LIG.S.4-5         558 M4.S.5           18 GATE.ACTIVE.S.4   1 M1.S.4-5

Pass 1
------

Pass 1 was built by ``make`` in a fresh clone of commit a807180 up to global route, and routed, filled and streamed by
the detailed-route, final and GDS scripts of commit 06a3867 on that database (the make stamps had moved on with the
spare fix, so these stages were run by hand with the same scripts and 8 threads). Its detailed route took 28 minutes
and ended with 0 violations; its whole sign-off run took 21 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1
   * - clk_core setup, func, SS
     - +8.4
   * - hold, func, FF
     - +2.6
   * - cells, taps and fill aside
     - 131,288
   * - static IR drop, VDD / VSS
     - 3.95% / 4.05%
   * - clock slew at TT
     - 62.5 ps at 2 pins
   * - spare coverage, SDFHx1
     - 25.8 um at (245, 100)

Pass 1's spare clusters were placed but not fixed, and detailed placement moved the one beside the R store, which
left a core point 25.8 um from the nearest SDFHx1. The spare script now legalizes each cluster as it is chosen and fixes
it (commit c1bae85), and the pass of record measures 24.5 um.

What was not run
----------------

* No ECO stage ran. The clock slew and IR drop fixes above change the clock and floorplan stages and are for the next
  pass.
* No timing views for a parent were written, and flat timing with a parent was not run.
* IR drop was computed from the feed points that the integration notes assume (parent M8 pairs every 40 um), not from a
  parent's real grid. DRC ran on 79 windows of 392, as signoff chooses for a die of this size.
* The SRAMs have no layout or transistor netlist in the kit, so drc and lvs take them as black boxes, and their timing
  views are typical only, derated in the SDC.
