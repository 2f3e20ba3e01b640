Closure by violation class
==========================

The first full pass ended at SIGNOFF OPEN with static IR drop and the run record open, and with thin hold at the
SRAM inputs. This record takes each class of miss that the passes found, with its cause, its fix and the figures before
and after. The pass of record is the third pass: `make signoff` in a clean clone of commit 774e465 with an empty build
folder, at 8 threads.

Static IR drop
--------------

Cause: the parent's lowest M8 row crosses the block 25 um above the south edge, and the current of the eight lane
macros climbed to it through M7 straps 10.8 um apart and one narrow M5 strap over each working bank. Fix: M7 straps
every 2.7 um, and a macro grid of 0.408 um M5 and 0.544 um M6 straps every 2.16 um over every macro (commit 774e465).
The Chennai-GRE plan, section Power grid, derives the sizes, and ir_closure.rst gives the trials.

.. list-table::
   :header-rows: 1

   * - Rail
     - Second pass
     - Third pass
   * - VDD
     - 3.95% (27.7 mV)
     - 1.04% (7.3 mV)
   * - VSS
     - 4.06% (28.4 mV)
     - 1.85% (13.0 mV)

Hold at the SRAM inputs
-----------------------

Cause: the SRAMs have only a typical view, and the flow repaired their inputs with the same 10 ps margin as the flops,
of which routing took about 10 ps. In the second pass the worst was +0.05 ps at FF, at channel bank 0's address::

   u_chan_store.g_bank[0].u_bank.u_macro/addr_in[2] (fakeram7_128x64)  ...  0.05 (MET)

Fix: in the flow mode only, the SDC gives the SRAM clock pins a hold uncertainty of 28 ps in place of the clock's
8 ps, so that every repair stage leaves their inputs 20 ps more. The sign-off modes keep 8 ps. The final report gives
the worst hold at an SRAM input at FF in each mode, and `make check-final` fails it under 10 ps (scripts/check_sram_hold.py,
seen to fail on a figures file with 0.0 ps and on the second pass's report, which has no such line).

The first final report of the third pass read +2.1 ps, because the flow mode's pin uncertainty stayed in force when the
final stage read the func and shift constraints. An OpenSTA session on the same database and parasitics showed the
difference exactly::

   u_rstore.u_bank_hi.u_macro/wd_in[21] (fakeram_256x64)  275.63  277.76    2.14 (MET)    with the flow's 28 ps
   u_rstore.u_bank_hi.u_macro/wd_in[21] (fakeram_256x64)  255.63  277.76   22.14 (MET)    after unset_clock_uncertainty

The final stage now takes the pin uncertainty off before it reports the sign-off modes (commit f03634b).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - worst hold at an SRAM input, FF, func and shift
     - +0.05 ps
     - +22.1 ps
   * - worst hold, every endpoint, FF
     - +0.05 ps (SRAM)
     - +4.5 ps (a flop's scan input in lane 1)
   * - hold buffers at the clock tree stage
     - 4,301
     - 4,949
   * - cells after routing
     - 131,889
     - 132,482

The SRAM inputs lost about 7 ps from the global route's estimate (+29.2 ps with 8 ps of uncertainty) to the extracted
database (+22.1 ps).

Clock slew
----------

Cause: in the first pass, three leaves of the register tree carried a working bank's rclk and wclk beside their flops,
and eight pins reached 84.1 ps against the specification's 60 ps at TT. Fix: each SRAM clock pin gets a BUFx4f of its
own, driven from the nearest leaf buffer's input net (commit b12d8fe). The second pass read 42.7 ps.

The third pass built its tree on a new placement and read 55.1 ps at u_engine.u_capacity.nonzero_s1, with 0 of 11,794
clock pins over 60 ps. The margin is 4.9 ps, against 17.3 ps in the second pass.

Cause of the third pass's figure, read on the released A0 database (the A0 build of the release 1.1 work, whose DEF and
netlist are byte for byte release 1.0's) by scripts/clock_slew.tcl at TT in func mode, with the final SPEF. That script
gives the same worst register clock pin and figure as sign-off (55.1 ps at nonzero_s1):

::

  register clock pins with a slew: 11794; clock gate and SRAM clock pins, listed apart: 6 and 16
  55.1 ps  clknet_leaf_3_u_engine.u_capacity.gated_clk: driver clkbuf_leaf_3_u_engine.u_capacity.gated_clk
           (BUFx12f_ASAP7_75t_L) at (130.4, 110.8), output slew 26.4 ps, 12 sinks in 85.3 x 10.0 um,
           farthest sink 68.1 um, mean 21.7 um, routed wire 103.9 um
  36.8 ps  clknet_leaf_17_u_engine.u_capacity.gated_clk: BUFx12f, 6 sinks in 69.1 x 5.7 um, farthest 53.0 um,
           routed wire 80.3 um
  31.5 ps  clknet_leaf_7_clk_core_regs: BUFx12f, 15 sinks in 51.1 x 11.6 um, routed wire 68.0 um
  leaf nets: 677; fanout median 19, 90th percentile 23, largest 31; wire median 21.7 um, 90th percentile 28.5 um,
  longest 103.9 um

The worst leaf is the longest of the design's 677 leaf nets, five times the median, and its driver's own output slew
is only 26.4 ps: the slew is the RC of 104 um of leaf wire, not a weak buffer. Both worst leaves belong to the
capacity unit's gated clock (u_engine.u_capacity.u_gate), whose few registers lie in a band 85 um long along the
capacity pipeline. The builder's sink clustering (clock_tree_synthesis -sink_clustering_enable, flow/clock.tcl) bounds
a cluster by its sink count and by no distance, so a small gated tree gets leaves tens of um wide.
The second pass's database was not read again, so why its placement gave 42.7 ps is not known.

The fix that a derivative takes: bound the cluster diameter, with -sink_clustering_max_diameter at about 40 um (about
half the worst leaf's spread, and above the 90th percentile of leaf wire) on the same command, and read the leaf nets
with scripts/clock_slew.tcl after the final stage, before sign-off. A0 is not changed, since its
layout is released.

The same report lists two groups of clock pins that the sign-off item, which reads register clock pins, does not judge
against the 60 ps: the clock input of lane 0's clock gate (u_engine.g_lane[0].u_lane.u_gate.u_icg/CLK) reads 72.6 ps
on clknet_1_0_0_clk_core, a BUFx12f that drives three sinks up to 98.8 um away over 108.6 um of wire; and the SRAM
clock pins read 42 to 100 ps, the worst being each work bank's rclk and wclk, which share one BUFx4f (clknet_sram_5 to
8, 93 to 100 ps), against the macros' Liberty limit of 227 ps. A derivative would give the lane clock gates a buffer
of their own near each gate and the work banks a BUFx6f or larger.

Spare coverage
--------------

Cause: in pass 1, legalization moved a spare cluster after its coverage had been measured, and the farthest core point
came to 25.8 um from an SDFHx1. Fix: each cluster is legalized as it is chosen and then fixed, and coverage is measured
on a 1 um grid (commit c1bae85). The second pass read 24.5 um.

The third pass read 24.5 um again (SDFHx1 at the south-west corner), 3.22% of cell area, with the new grid.

Run record
----------

The record check compares the main figures with runs/signoff.csv, which only a whole run with --record writes.

After the final stage and the own checks had run again at commit 3b3bc3a (the layout inputs of 774e465 unchanged), the
whole run with --record gave::

   PASS  ir           2 of 2 items passed, 677 s
   PASS  routing      5 of 5 items passed, 1172 s
   SIGNOFF PASS chennai_gre: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and wrote runs/signoff.csv, which signoff writes and the project commits as it is. The first whole run of the third
pass, at commit 774e465 before the bench changes of 184e736, had given 26 passed, ir failing only on its pending row,
and record open. Between the two runs the mutants rose from 28 of 30 to 29 of 30 and the branch coverage from 98.4% to
98.9%, and every layout figure stayed the same.

`make signoff` at commit 7beacd8 in the same clone then found every stage up to date by content, passed its own
checks, and gave::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chennai_gre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff: own checks and signoff passed

Not run: one uninterrupted `make signoff` from an empty folder at a commit with the corrected final report, which would
take about 145 minutes. The stages that it would redo have the same inputs as the third pass's, except the final stage,
whose report changed and whose database and GDS gave the same sign-off figures.
