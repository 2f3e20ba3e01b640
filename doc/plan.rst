Chennai-GRE plan
================

Chennai-GRE ranks candidate groups of co-scheduled users for the uplink scheduler of one carrier of a 64T64R baseband
SoC. You load the channel estimates of up to 64 users on 16 beam ports, the carrier's noise variance and a capacity
table, and then a list of up to 128 candidate groups of up to 8 users. For each group the block runs a sorted QR
decomposition by modified Gram-Schmidt, pivoting at each step to the remaining column of least norm. Each layer's SINR
is its pivot norm over the noise variance, and a piecewise-linear table maps it to a layer rate. The sum of the layer
rates is the group rate, which the result stream returns with the layer order. The R factor, layer order and rates of
the last 16 groups stay in an R store, and you can read back any of the 15 complete ones.

The block is one flat level, chennai_gre, on ASAP7, with about 50,000 standard cells and 12 SRAM macros. The ports,
packets, results and resets that you see from outside are specified in the interface document. This plan gives the
numerics, the pipeline, the clocking, the floorplan and the derived sizes.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Macros
   * - Input unpack and configuration decode
     - input register and skid buffer at the pins, header decode, store and configuration writes, list control
     -
   * - Channel store
     - lane k's bank holds beam ports 4k to 4k+3 of all 64 users, two samples a word
     - 4 fakeram7_128x64
   * - Candidate store
     - one group entry a word, group g of the list at address g
     - 1 fakeram7_128x64
   * - Group sequencer
     - fetches a group, loads the working banks, steps the QR, starts the next group's load just in time
     -
   * - MAC lanes (4)
     - one complex multiplier of four 18x18 multipliers each, accumulator, current and previous pivot column in
       registers, squared-magnitude unit on the channel read data for the next group's norms
     - 4 fakeregfile_64x64 (working columns, two groups)
   * - Reciprocal square root
     - normalize, table seed, one Newton step, saturation flag, diagonal of R
     -
   * - Norm downdate and pivot select
     - reduces the lanes' partial sums, keeps two sets of eight norms, downdates by the squared magnitude of r, picks
       the least
     -
   * - Capacity mapping
     - log2 of the pivot norm minus log2 of the noise variance, table lookup and interpolation, group sum
     - 1 fakeram7_64x28
   * - R-factor store with readback
     - 16 slots of 32 words, written by the sequencer, read 128 bits a cycle for readback, slot interlock
     - 2 fakeram_256x64
   * - Clock crossings
     - result FIFO (8 x 65 bits) and readback FIFO (8 x 129 bits) with Gray pointers, readback request handshake
     -

A channel packet's four data beats each carry one sample for every lane, so the four banks are written in parallel.
A candidate list's tlast beat starts the list, also for a long list after its extra beats. The sequencer reads each
group's entry, checks it, and loads its up to eight columns from the channel banks into the free half of the working
banks, while the squared-magnitude units form the initial norms. The QR then steps through the columns, the capacity
unit maps each pivot norm as it is picked, and the sequencer writes the slot's 32 words into the R store and hands the
result to the result writer, which puts it into the result FIFO towards clk_sched.

Numerics
--------

The reference model is the bit-exact definition of every value below. All arithmetic is on integers, and a right shift
rounds towards minus infinity unless a rounding constant is added first.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - channel sample
     - 16-bit signed I and Q, in units of the channel LSB
   * - working entry
     - 18-bit signed I and Q in channel LSBs, held in the 32-bit halves of a 64-bit working word (bits 17:0 of each half
       are significant, the rest repeat the sign)
   * - norm, pivot norm, noise variance
     - 36-bit unsigned, in LSB squared
   * - normalized pivot column
     - 18-bit signed I and Q, 16 fraction bits
   * - reciprocal square root
     - 17-bit mantissa z in [2^16, 2^17) and shift s in 0 to 17, with 1/sqrt(n) close to z 2^(s-34)
   * - R off-diagonal entry
     - 24-bit signed I and Q, 6 fraction bits
   * - R diagonal entry
     - 24-bit unsigned, 6 fraction bits
   * - r used for update and downdate
     - 18-bit signed I and Q, integer (the inner product rounded at 16 fraction bits)
   * - log2
     - 14-bit: integer part in bits 13:8, eight fraction bits from the bits below the leading one
   * - layer rate
     - 16-bit unsigned, 12 fraction bits, bit/s/Hz
   * - group rate
     - sum of the eight layer rates, 19 bits, returned in a 32-bit field

For a group with C users, columns C to 7 are zero and inactive, and a bad group has all eight columns zero. The initial
norm of each column is exact. Each of the eight steps then does the following:

#. The pivot is the remaining column with the least key (inactive, norm, column index), so active columns always come
   first and ties go to the lower column.
#. The pivot column gets the update still pending from the step before, and is normalized by z and s. A zero pivot norm
   saturates the reciprocal square root: the step's normalized column is then zero, so that rounding residue in a
   dependent column cannot spread into the columns after it.
#. Every other remaining column, in ascending order, gets its pending update a - r q(prev), rounded at 16 fraction bits
   and saturated to 18 bits, and then its inner product with the new pivot column. The inner product is kept exactly,
   and rounded once to the 24-bit R entry and once to the 18-bit r.
#. Each remaining column's norm is downdated by the squared magnitude of its 18-bit r, and clamped at zero.

The reciprocal square root shifts the norm left by an even amount into [2^34, 2^36), takes a seed from a 48-entry
table on the top six bits, and does one Newton step in three multiplies of 18 bits or less. The diagonal of R is the
top 18 bits of the shifted norm times z.

Layer i's SINR in log2 is L(pivot norm) - L(noise variance), where L is the piecewise-linear log2 above. The table has
64 segments of a quarter octave from a SINR of 2^-4 (-12 dB) to 2^12 (36 dB), and a SINR outside that range takes the
end value. An inactive layer or a zero pivot norm has rate zero.

The model's accuracy script compares it with a floating-point sorted QR and log2(1 + SINR) on 2,000 random groups of
8 users. The last run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Largest
     - RMS
   * - reciprocal square root, relative (20,008 norms)
     - 3.51e-4
     - 1.04e-4
   * - pivot norm, relative
     - 1.08e-3
     - 8.5e-5
   * - layer rate, SINR inside the table, bit/s/Hz
     - 0.090
     - 0.049
   * - layer rate, SINR outside the table, bit/s/Hz
     - 4.16
     - 1.57
   * - group rate, relative, every layer inside the table
     - 5.4%
     - 1.9%

The pivot order matched the floating-point order in all 2,000 groups. Most of the in-range rate error comes from the
piecewise-linear log2, and a SINR above 36 dB takes the table's last value.

Pipeline and cycle budget
-------------------------

Each lane owns four of the 16 rows. One step of the QR is one pass: the pivot column is read, updated and normalized
while its reciprocal square root forms, and then each remaining column gets its pending update and its inner product
with the new pivot, 8 cycles a column on one complex multiplier a lane (4 at step 0, which has no pending update).

The phases of one group on an idle block, from the engine bench's trace of its first group, are these:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - load: 16 channel reads a lane, one every 2 cycles, with the initial norms, and the step 0 pick
     - 38
   * - steps 0 to 6: normalize, pending updates, inner products and the next pick
     - 335
   * - last root, capacity mapping, the last R-store words and the result
     - 16
   * - first channel read to result
     - 389

The pivot turnaround is the critical loop. Its register stages, counted from the cycle t in which the sequencer issues
the last inner-product row of a step, are these:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - t
     - control register reaches the lane, working-bank read
   * - t+1
     - operand select into the multiplier's input registers
   * - t+2
     - partial products, as 18 x 9 halves
   * - t+3
     - product sums
   * - t+4
     - lane accumulator
   * - t+5
     - transport register towards the pivot unit in the centre
   * - t+6
     - sum of the four lanes with the rounding constant, saturation to the 18-bit r and the 24-bit R entry
   * - t+7
     - partial products of the squared magnitude of r; r and the R entry are stored
   * - t+8
     - downdate and clamp at zero
   * - t+9
     - running-minimum compare
   * - t+10
     - pivot out, into the reciprocal square root
   * - t+11 to t+18
     - reciprocal square root (8 stages), while the lanes already issue the pivot column's pending update and the
       other columns' updates
   * - t+19
     - z and the shift registered for broadcast to the lanes
   * - from t+20
     - normalize of the pivot column at the next free multiplier slot

The norms of a step arrive in ascending column order, so the running minimum keeps the lower column on a tie. At step 0
the same minimum is taken over the initial norms as they load. The loop is longer than the 14 cycles first planned,
because the reciprocal square root takes 8 stages at 1.176 ns. The cycle count stays within budget because the pivot
column's pending update and the other columns' updates are issued while the root forms, so the multiplier is idle for
only a few cycles a step.

The sequencer starts the next group's load at the first inner product of step 5 of the current group, so the next
group's step 0 follows the current group's last pivot. Channel reads that would collide with an update write-back in the
working bank are skipped and retried. The engine's own bench measures 340 cycles a group sustained and at most 400 from
first channel read to result (407 with a result writer that takes results 30% of the time). The top-level bench measures
341 cycles a group over a list of 128 groups and a latency of 405 clk_core cycles on an idle block, which includes the
store, the crossing and the output register. An assertion in the sequencer checks every group's cycles from its first
channel read to its result against 420. Cycles in which the result writer refuses a result are not counted, because
output back-pressure delays every group behind it and no schedule can bound it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Logic
   * - clk_core
     - 1.176 ns (850 MHz)
     - 35 and 8 ps
     - input, stores, lanes, pivot, capacity, R store, write sides of the FIFOs
   * - clk_sched
     - 1.876 ns (533 MHz)
     - 56 and 8 ps
     - read sides of the FIFOs, request handshake, output registers

The clocks are asynchronous. Each reset pin passes a two-flop synchronizer in its own domain with no asynchronous
clear, so that assertion and release both follow a clock edge and every reset path is timed like data. rst_core_n
also enters a two-flop synchronizer in clk_sched from its pin, and the clk_sched reset register passes one into
clk_core, so that each domain's reset is the OR of its own and the other's. The clk_sched synchronizer of rst_core_n
resets the clk_sched logic ahead of the distribution register as well as through it, so that the clk_sched ports stop
within 3 clk_sched edges of the pin's fall. Every other flop takes this reset synchronously. A reset pin must stay low for at least 8 periods of
the slower clock. The bound comes from the own synchronizer (2 cycles to see the pin), the crossing into the other
domain (2 cycles of the other clock, plus one for the sample that can miss), the reset distribution register, and one
more edge through each clock gate, whose enable takes the reset. That is 6 periods of the slower clock at most, and 8
leave margin for the phase of the two clocks.

In test_mode each domain's reset follows its own pin, so that a tester controls it without the synchronizers.

Two timing modes are signed off. In func both clocks run at speed with test_mode and scan_en at 0. In shift both clocks
run at 10 ns with test_mode and scan_en at 1. Each mode is timed at SS (0.63 V, 100 C) with maximum RC and at FF with
minimum RC, and TT is the typical corner for power and clock slew. The SRAM macros have only a typical timing view, so
they carry a 10% derate, and every figure that depends on them is an estimate.

Scan and clock gating
---------------------

Every flop except the reset synchronizers becomes a scan flop (SDFHx1, whose only output is inverting, so the chains
invert). Eight chains are stitched by placement: seven on clk_core and one on clk_sched, balanced within each domain. No
chain ends on a synchronizer's first stage. Scan ports stand in the RTL, with scan_out tied low until insertion.

Clock gates (ICGx1 behind a wrapper) sit on each lane, on the capacity unit and on the readback engine. Their test
enable is scan_en, and the synchronized reset is ORed into every gate enable, so that gated flops see their synchronous
reset.

Floorplan
---------

The die is a rectangle twice as wide as it is tall, at 53% starting utilization: standard-cell area at synthesis plus
macro area, over the core area.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 5
     - 1,806
   * - fakeregfile_64x64
     - 8.36 x 28.00
     - 4
     - 936
   * - fakeram_256x64
     - 16.72 x 42.00
     - 2
     - 1,405
   * - fakeram7_64x28
     - 14.63 x 6.00
     - 1
     - 88
   * - total
     -
     - 12
     - 4,235

The plan started from about 7,000 um2 of cells, which gave a core of about 206 by 103 um. Synthesis at full size gives
more than twice that, so the floorplan script computes the core from the measured area. At RTL freeze the netlist holds
14,671 um2 of cells and 4,234 um2 of macros, and (14,671 + 4,234) / 0.53 = 35,670 um2 gives a core of 267.408 by
133.650 um (whole rows, and a width on both the site and the M5 track grid) at 52.90% starting utilization. With the
2.16 um margin the die is 271.728 by 137.970 um, a ratio of 1.97. This outline is fixed from RTL freeze on.

* North band, about 15 um deep: the pin registers, with the input unpack at the west, the result FIFO in the middle, and
  the readback FIFO and request handshake at the east, in the order of the pins above them.
* South row: the eight lane macros flush with the south edge, lane k in the k-th quarter of the core width (66.9 um a
  lane at the frozen outline). The channel bank sits at the west of its lane, mirrored so that its pins face east, and the working bank at the east, with pins facing
  west. The lane's datapath lies between and above them.
* Centre, between lanes 1 and 2: pivot select, reciprocal square root and group sequencer, so that no lane is more than
  about 75 um from the reduction. The table macro sits beside the capacity unit near the centre.
* West, below the unpack: the candidate store, mirrored so that its pins face east.
* East, below the readback FIFO: the two R-store macros face each other across one pin channel that opens north into
  the readback logic, the western one mirrored.

Macros sit flush with the core edge or at least 14 um from it, because shorter rows get no taps. Channels in front of
macro pins keep a soft blockage and room for about five hold buffers on each macro input.

The 335 stream pins lie on the north edge, from west to east: input stream, result stream, readback request, readback
stream, each bus in bit order. This order is fixed at RTL freeze and kept through the B0 respin. The 22 clock, reset,
scan and test pins lie on the south edge.

RTL freeze
----------

The RTL was frozen at commit 4a8e456. Since then rtl/ has changed once: commit 991614c puts the reset crossing of
section Clocks and resets into rtl/gre_reset.sv, since both revisions must meet the reset rule of the requirements, and
A0 was laid out anew from it. Any other change to the function goes through the ECO flow and does not touch rtl/,
models/ or design.json. The outline, pins and lanes stay as frozen.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lanes
     - LANES = 4
   * - synthesized cells
     - 120,698 (18,759 um2 with the macros), 11,298 flops; with the reset crossing of commit 991614c, 119,160
       (18,590 um2) and the same 11,298 flops, since ABC restructures the whole flat netlist
   * - die
     - 271.728 x 137.970 um
   * - core
     - 267.408 x 133.650 um at 52.90% starting utilization
   * - north edge
     - 335 stream pins in the abutting fabric router's order, as below

The north edge order is the abutting uplink fabric router's order, from west to east: s_axis_tdata[0] to [127],
s_axis_tvalid, s_axis_tready, s_axis_tlast, then m_axis_res_tdata[0] to [63], m_axis_res_tvalid, m_axis_res_tready,
m_axis_res_tlast, then rb_req_valid, rb_req_ready, rb_req_slot[0] to [3], then m_axis_rb_tdata[0] to [127],
m_axis_rb_tvalid, m_axis_rb_tready, m_axis_rb_tlast. The Chennai-GRE integration notes, section Signal pins, give every
pin's place. The pin script places them in this order, and the floorplan check fails on any other.

Power grid
----------

The grid has M1 rails with M2 followpins, an M5 and M6 mesh, and M7 straps that are the block's power pins. The IR
analysis feeds each rail where the parent's M8 straps cross the M7 straps, at the pitch given in the integration notes.
Static drop is at most 3% per rail (21 mV at 0.7 V), with 3 mW for each fakeram_256x64, 1 mW for the fakeram7_64x28 and
2 mW for each other macro added to its Liberty power. Signals route on M2 to M7.

The grid is sized for the band below the parent's lowest M8 row, which lies 25 um above the south edge. The band holds
all eight lane macros, and each lane draws about 16 mA there at TT: 9.6 mA for its working bank (6.7 mW with the
added 2 mW) and 6.3 mA for its channel bank (4.4 mW), next to each other on about 25 um of the edge. The cells add about
1.3 uA for each um2 of core. That current climbs the vertical straps, M5 and M7, to the M8 row, so the drop at a
working bank grows with the vertical straps' sheet resistance, the current per um of edge (0.64 mA/um) and the distance
from the row (about 12 um to the macro's centre).

.. list-table::
   :header-rows: 1

   * - Vertical strap
     - Sheet resistance
     - Width
     - Pitch for each net
     - Resistance per square of band
   * - M5 core strap
     - 0.463 ohm
     - 0.12 um
     - 5.4 um
     - 20.8 ohm
   * - M7 strap
     - 0.401 ohm
     - 0.544 um
     - 10.8 um (first pass)
     - 8.0 ohm
   * - M7 strap
     - 0.401 ohm
     - 0.544 um
     - 2.7 um
     - 2.0 ohm

The kit allows no M7 wider than 0.544 um, so only a shorter pitch lowers M7's share. M7 carries about 1 mm of signal
wire in the whole block, so straps on 43% of its tracks cost no routing. The M5 core straps stay narrow, because each
one lands a via stack on every M2 rail it crosses and wider stacks would take M3 and M4 tracks from the cells.

Over the macros there are no cells, so the macro grid is dense. A working bank's 18 VDD bars on M4 (0.096 um wide) met
one 0.12 um M5 strap in the first pass, and 2.6 mA of its current passed one M5 to M6 via array. The macro grid puts
0.408 um M5 straps every 2.16 um on each net over every macro (four over a working bank, eight over a channel bank), each
with a via to every M4 bar it crosses, and 0.544 um M6 straps at the same pitch, joined to the M7 straps above. The
three grids were compared on the routed database of the first full pass, with the same cell powers and feed points.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst VSS drop
   * - M7 every 10.8 um, no macro straps (first pass)
     - 3.95%
     - 4.06%
   * - M7 every 5.4 um
     - 3.11%
     - 3.19%
   * - M7 every 2.7 um
     - 2.51%
     - 2.47%
   * - M7 every 2.7 um and the macro grid
     - 1.04%
     - 1.85%

The last grid is the one built. The run record of the IR closure gives the figures of the routed block.

Spare cells
-----------

Spare clusters hold NAND2x1, NOR2x1, INVx1, XOR2x1, AO22x1, AOI22x1, BUFx2 and SDFHx1. ASAP7 has no MUX2 cell, so
AO22x1 with a spare inverter on the select stands in for one. Spares make at least 2% of cell area. The clusters lie on a
grid of at most 30 um pitch, moved clear of macros and pin channels, with extra clusters around the pivot and capacity
units, where the B0 changes land. Each type's distance to every core point is measured on the placed database, because a
pitch alone does not guarantee 25 um beside the macros.

B0 metal-only respin
--------------------

Revision B0 changes two behaviours of A0, the layer rule and the sticky saturation flag, which the interface document
specifies in its section B0 revision. Each reuses signals that A0 keeps, and each is built from placed spares by a
script on the routed A0 database. The RTL change is a patch in eco/ that is applied to a copy of rtl/, so that the
frozen RTL still rebuilds the A0 database.

The changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Logic in the patched RTL
     - A0 nets that it taps
     - Spares
   * - layer rule
     - in gre_capacity, below_noise is layer_norm[35:32] < noise_variance[35:32], and active_s1 takes
       layer_active & ~below_noise
     - QN of the flops u_engine.layer_norm[35:32] and noise_variance[35:32], and u_engine.layer_is_active at the D pin
       of u_engine.u_capacity.active_s1
     - about 15 gates: 7 INVx1, 3 NAND2x1, 2 NOR2x1, 2 AO22x1, 1 AOI22x1
   * - sticky flag
     - in gre_result_writer, sticky_saturation is set by rsqrt_saturation and cleared by the core reset, and bit 17
       of the header beat comes from it
     - u_engine.rsqrt_saturation, the core reset, the data net of bit 17 at the result FIFO's write input (shared by
       the column's eight storage flops), and the inverted second_pending (the flop slot_complete)
     - 1 SDFHx1 and 6 or 7 gates

The comparator clears the capacity unit's own active bit, which is the one that zeroes a rate and keeps it out of the
sum. The sequencer's active bits, and so the active and saturation bits of the result, stay as in A0. The saturation
pulse and the layer active bits carry keep attributes through synthesis and repair, and a script checks that the A0
netlist still has them.

The spare counts come from mapping each change's logic alone onto the spare types, with true inputs. The netlist's
flops have only inverting outputs, which can cost an inverter more or save one. Synthesis of each changed module
with the flow's mapping gives 2,338 cells for gre_capacity in A0 and 2,369 in B0, and 430 cells for gre_result_writer in
A0 and 436 (one more flop) in B0. The capacity figure includes ABC's restructuring of the log2 units around the new
term. A flat resynthesis of the patched RTL gives 118,311 cells against 120,698 for A0 with the same script, and 11,299
flops against 11,298. ABC restructures the whole flat netlist, so only the flop count in that comparison reflects the
change. Each change stays within the 30 gates of the specification.

Spares and their places
~~~~~~~~~~~~~~~~~~~~~~~

The places below are read from the routed A0 database of the second pass. The spare clusters are fixed at the floorplan, so their places hold for every later A0 database, while leaf
names and chain neighbours must be read again from the database that the ECO starts from.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells it connects (um)
     - Spares used
   * - layer rule, comparator
     - layer_norm[35:32] near (57, 108), noise_variance[35:32] near (60 to 66, 85)
     - cluster 28 at (46.7, 95.8) or cluster 29 at (76.5, 95.8), 20 to 25 um from both registers
   * - layer rule, final gate
     - layer_is_active at (124.2, 117.5), active_s1 at (123.6, 117.2)
     - cluster 40 at (135.9, 122.3), 17 um away
   * - sticky flag
     - rsqrt_saturation at (163.9, 117.7), the bit 17 data gate at (145.5, 124.2), the FIFO column at (122, 132)
     - cluster 40, or cluster 41 at (165.6, 122.3)

The comparator sits by its inputs, so that only its one output crosses the 70 um to the capacity unit. The path from
layer_norm to active_s1 then holds about five gate levels and 90 um of wire in one clk_core cycle, and its slack must be
read at SS after the ECO. The noise variance does not change while a list runs, so its inputs are not critical.

The spare flops of cluster 40 hang on ungated leaves of clk_core_regs, so the new flop joins the tree without a change
to it. A spare flop has D, SE and SI tied low and no load on QN, so it belongs to no scan chain. The ECO joins it into a
chain of 1,578 flops, so that every chain keeps 1,578 or 1,579 flops as the floorplan check requires: chain 3 passes
u_result.layers_held[17], about 6 um from cluster 40. That chain gets one flop more and one more inversion, so the
scan shift simulation reads the chains from the B0 netlist, and the integration notes give B0's chain lengths. The flop
stores the flag's true value and takes its scan enable from the scan_en tree.

No change takes the last cell of a type from a cluster, so that every type stays within 25 um of every core point
after B0. The comparator takes rows 1, 2, 5 and 6 of cluster 28. The XOR2x1 of rows 3 and 4 are left, because the A0
tie net runs through their A inputs. The final gate sits in the cluster on the way to the capacity unit. The
comparator taps the layer_norm flops directly. The extracted B0 database shows no loss of setup slack on any A0 path,
so the tap buffers that the design review proposed were not needed.

Every ECO wire is routed on M2 to M7 and never on M1. The changed nets are routed in a session of their own, in which
every other net is a special net that keeps its A0 wiring as fixed shapes. The router then touches no other net and
needs no access point on any other pin. In that session each cell on a changed net takes a copy of its master. A pin
that carried an A0 VIA12 is reached on that via's M2 pad, and the via stays with its M1 pad. A pin without one keeps
only the M1 where a whole new VIA12 pad fits. A pin that the router cannot reach so takes its whole shapes. If the
route with these copies does not converge in four attempts, a last attempt routes with the kit's own masters, and
the A0 pads that the router does not draw again are put back as M1 patches. A new VIA12 whose pad reaches past its
pin then changes M1, and the layer XOR reports it. The kept nets are dont_touch, so the ECO clears that before its
edits and sets it again after. The inputs that stay unused remain tied low.

Proof and sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - How it is shown
   * - function
     - the B0 vectors of the reference model pass the testbench on the patched RTL and on the B0 netlist
   * - equivalence
     - signoff equiv in the B0 configuration proves the B0 netlist equal to the resynthesized patched RTL, register by
       register, and signoff rtl compares it with the patched RTL
   * - metal only
     - the frozen check against the A0 database keeps placement, base layers, pins, pin order, outline and clock tree
   * - layers
     - a GDS XOR of A0 and B0 on the front-end layers (1, 2, 7, 8, 10 to 13, 16 to 18) and M1 (19) finds 0 differences
   * - sign-off
     - signoff/chennai_gre_b0.toml includes the same locked limits with its own targets, and both revisions must give
       SIGNOFF PASS

The frozen check cannot keep the logic, because B0 changes it, and the new flop takes the register name that
resynthesis gives it (u_result.sticky_saturation) so that equivalence matches it directly. The frozen table lists that
one spare flop under except, with its reason, since the check would otherwise count the rename as a cell removed and
one added. The design review's B0 cases give the figures behind these rules.

What has been run
~~~~~~~~~~~~~~~~~

The patch applies to a copy of rtl/ and lints with no warning beyond those of the frozen RTL. The twelve runs of the B0
testbench pass on the patched RTL and on the B0 netlists, with the B0 vectors of every A0 case and with the two B0
cases, using a copy of the testbench that leaves the free sticky bits uncompared. The A0 RTL fails the B0 vectors, as do
a patched RTL without the comparator and one that drops equal top bits. The ECO stage ran on the third pass's database
(runs/eco_b0.rst), and the B0 sign-off gave SIGNOFF OPEN with 28 checks passing and the frozen check open on M1
(runs/signoff_b0.rst).
