Chennai-GRE interface
=====================

Chennai-GRE takes channel estimates, a configuration and candidate lists on one 128-bit AXI4-Stream input, ranks each
candidate group by its sum rate, and returns one result packet a group on a 64-bit AXI4-Stream. The scheduler can read back
the R factor, layer order and rates of any of the last 15 completed groups through a request port and a 128-bit stream.
This document gives everything that you see at the ports. The numeric formats and the algorithm are given in the plan
(section Numerics), and the reference model implements them bit for bit.

Ports
-----

The stream pins lie on the north edge in the order of the table, each bus in bit order from bit 0. The other pins lie on
the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - s_axis_tdata
     - in
     - 128
     - clk_core
     - input stream data
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - input stream valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - input stream ready
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of an input packet
   * - m_axis_res_tdata
     - out
     - 64
     - clk_sched
     - result stream data
   * - m_axis_res_tvalid
     - out
     - 1
     - clk_sched
     - result stream valid
   * - m_axis_res_tready
     - in
     - 1
     - clk_sched
     - result stream ready
   * - m_axis_res_tlast
     - out
     - 1
     - clk_sched
     - last beat of a result packet
   * - rb_req_valid
     - in
     - 1
     - clk_sched
     - readback request valid
   * - rb_req_ready
     - out
     - 1
     - clk_sched
     - readback request ready
   * - rb_req_slot
     - in
     - 4
     - clk_sched
     - R-store slot to read back
   * - m_axis_rb_tdata
     - out
     - 128
     - clk_sched
     - readback stream data
   * - m_axis_rb_tvalid
     - out
     - 1
     - clk_sched
     - readback stream valid
   * - m_axis_rb_tready
     - in
     - 1
     - clk_sched
     - readback stream ready
   * - m_axis_rb_tlast
     - out
     - 1
     - clk_sched
     - last beat of a readback packet
   * - clk_core
     - in
     - 1
     -
     - core clock, 850 MHz
   * - clk_sched
     - in
     - 1
     -
     - scheduler clock, 533 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - rst_sched_n
     - in
     - 1
     -
     - scheduler reset, active low, asynchronous
   * - test_mode
     - in
     - 1
     -
     - 0 in functional mode; 1 bypasses the reset synchronizers for test
   * - scan_en
     - in
     - 1
     -
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs (chains 0 to 6 on clk_core, chain 7 on clk_sched)
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs, gated by scan_en, so low in functional mode

All streams follow AXI4-Stream: a beat transfers on a rising edge where tvalid and tready are both high, a source holds
tdata and tlast stable while tvalid is high and tready low, and tvalid never waits for tready. Every stream input goes
straight into a flip-flop and every stream output comes straight from one, with two exceptions that AXI4-Stream makes
necessary: m_axis_res_tready and m_axis_rb_tready reach the enables of their output registers through one gate, and
rb_req_valid reaches the ready register through one gate.

Electrical assumptions at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input is driven by a BUFx4_ASAP7_75t_R of the neighbouring block, and every output drives 4 fF. The input stream's
ports get 470 ps of input and output delay against clk_core, and the three clk_sched interfaces 845 ps against clk_sched,
both counted from the mean clock arrival at the block's registers. In scan shift every port gets 2.0 ns.

Input packets
-------------

An input packet starts with a header beat and ends at the beat with s_axis_tlast high. Bits 3 to 0 of the header give
the packet type. In every beat of every packet, the bits outside the fields of the tables below are ignored.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Beats after the header
   * - 1
     - configuration
     - 16
   * - 2
     - channel of one user
     - 4
   * - 3
     - candidate list
     - ceil(N / 2), for N groups

A packet of another type is accepted and dropped up to its tlast.

Packets of the wrong length
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet always ends at the beat with s_axis_tlast high, and the next beat is taken as a header. A packet that is longer
than the table gives is taken up to its expected length, and the beats after that are dropped up to tlast. A packet
that is shorter writes only what it delivered, and nothing flags it. With k beats after the header:

.. list-table::
   :header-rows: 1

   * - Packet
     - Short packet
   * - configuration
     - The noise variance is taken from the header. Table entries 0 to 4k-1 are written, and the others keep their
       values.
   * - channel
     - The beats are written in pairs, so beats 1 and 2 are written when k is 2 or 3, and an unpaired beat is dropped.
       Only the fourth beat makes a user loaded, so the user stays loaded or not loaded as it was.
   * - candidate list
     - The list runs with the N groups that its header gives. Entries 0 to 2k-1 are the ones received, and every other
       entry is the one that the candidate store holds at that position from an earlier list. After power-up such an
       entry is undefined.

s_axis_tready comes from a flip-flop, and it falls for one cycle after a list's expected last beat, not after its tlast.
The beat right after the tlast of a short or a long list can therefore be accepted in the next cycle. That beat then
waits in the block until the list ends, and s_axis_tready stays low until then.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 3:0
     - type, 1
   * - header
     - 99:64
     - noise variance, 36-bit unsigned, in the format of the pivot norm
   * - 1 to 16
     - 32f+27 : 32f
     - capacity table entry 4(b-1)+f, for field f = 0 to 3 of beat b

A capacity table entry is 28 bits: the base rate in bits 27 to 12 (unsigned, 4 integer and 12 fraction bits, in
bit/s/Hz) and the slope in bits 11 to 0 (rate gained across one segment, same units). The reference model writes the
table of log2(1 + SINR) that the tests use, and any other table can be loaded. The noise variance and the table take
effect for the next candidate list.

Channel packet
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 3:0
     - type, 2
   * - header
     - 13:8
     - user index, 0 to 63
   * - 1 to 4
     - 32k+15 : 32k
     - I of beam port 4k+b-1, 16-bit signed, for k = 0 to 3 and beat b
   * - 1 to 4
     - 32k+31 : 32k+16
     - Q of the same sample

Field k of every beat goes to lane k's channel bank, so lane k holds beam ports 4k to 4k+3 of every user. A user counts as
loaded from its first complete channel packet after a core reset until the next core reset.

Candidate list packet
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - header
     - 3:0
     - type, 3
   * - header
     - 15:8
     - number of groups N, 1 to 128; 0 makes an empty list with no results, and values above 128 count as 128
   * - 1 to ceil(N/2)
     - 63:0 and 127:64
     - group entries 2(b-1) and 2(b-1)+1

A group entry is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6u+5 : 6u
     - user index of position u, for u = 0 to 7
   * - 51:48
     - user count C; positions 0 to C-1 are used
   * - 59:52
     - group tag, returned with the result
   * - 63:60
     - reserved

A group is bad when C is 0 or above 8, or when one of its first C users is not loaded. A bad group is evaluated on zero
columns: its result has the error bit set, no active layer and a zero rate, and it takes its R-store slot like any other.
A user may appear twice in one group. The second copy's downdated norm then holds only rounding residue, and its
layer reports a saturated reciprocal square root only where that norm is clamped to zero.

The list starts when its tlast beat is accepted, which for a long list is the last of its extra beats. Its groups are
evaluated in list order, and each gives one result packet.

Input while a list runs
~~~~~~~~~~~~~~~~~~~~~~~

From the acceptance of a candidate list's tlast beat until that list's last result has entered the result FIFO, the list
is running, and s_axis_tready stays low. The one exception is the beat right after a short or a long list, as section
Packets of the wrong length describes. A packet of any type therefore waits until the list ends, so every group of a
list sees the channels, noise variance and table that were loaded before the list, and no packet is split. An empty list
(N = 0) does not run.

Result packet
-------------

Each group gives a packet of two 64-bit beats, in list order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 7:0
     - group tag
   * - 0
     - 14:8
     - position of the group in its list, 0 to 127
   * - 0
     - 16:15
     - 0
   * - 0
     - 17
     - sticky saturation flag: 0 in revision A0, reserved for revision B0
   * - 0
     - 18
     - group saturation: a reciprocal square root of an active layer saturated
   * - 0
     - 19
     - error: bad group
   * - 0
     - 23:20
     - user count C as received (bits 51 to 48 of the entry)
   * - 0
     - 27:24
     - R-store slot that holds the group
   * - 0
     - 31:28
     - packet type, 1
   * - 0
     - 63:32
     - group rate, unsigned, 12 fraction bits, bit/s/Hz
   * - 1
     - 6i+5 : 6i
     - user index of layer i, for i = 0 to 7, in the order of the sorted QR
   * - 1
     - 55:48
     - active bit of layer i at bit 48+i
   * - 1
     - 63:56
     - saturation bit of layer i at bit 56+i

m_axis_res_tlast is high on beat 1. Layer i is active when the group is good and i < C. An inactive layer reports rate
zero and does not count in the group rate. Its user index field still reports the user at the column that the QR took at
that step.

R store and readback
--------------------

The R store holds 16 slots. The n-th group evaluated since the last core reset (n from 0) goes to slot n mod 16, so the
slot of a group is in its result header. A slot is open from the cycle in which the sequencer claims it, at least 3
clk_core cycles before its group's first channel read, until the group's result enters the result FIFO, and complete
after that. The other 15 slots can be read back.

Request
~~~~~~~

The scheduler raises rb_req_valid with rb_req_slot. The request transfers when rb_req_ready is also high. rb_req_ready
then stays low until the readback packet's last beat has entered the readback FIFO, so one request is served at a time.
The block answers every transferred request with one packet of 16 beats.

Slot interlock
~~~~~~~~~~~~~~

Every readback packet describes exactly one group:

* A request for the open slot waits until that slot is complete, and then returns the group just completed.
* While a readback reads a slot, the sequencer does not claim that slot for a new group: the next group waits before its
  first channel read. A readback stalled by m_axis_rb_tready therefore stalls the evaluation too, once the sequencer
  reaches that slot.
* Where the sequencer claims a slot in the same clk_core cycle in which the readback would take it, the sequencer wins,
  and the request waits for the new group.
* A slot that no group has completed since the last core reset returns 16 beats of zeros. Its valid bit (word 0 bit 24)
  is then 0, and it is 1 in every slot that holds a group.

A readback takes its slot in the clk_core cycle that starts on the third clk_core edge after the clk_sched edge that
follows its request's transfer, or one edge later when the synchronizer resolves late. On an idle block the sequencer
claims the slot of a list's first group in the clk_core cycle that starts on the eighth clk_core edge after the edge on
which the tlast beat of a list of exact length transfers, or on the ninth when that beat transfers on the edge right
after another entry beat of the list: the block writes an entry beat's two entries in two cycles, so such a beat waits
one cycle in the block and the list starts one cycle later. At the functional clocks, a request for that slot that
transfers more than about 4.0 ns (3.4 clk_core cycles) after that tlast beat, or 5.2 ns (4.4 cycles) in the second
case, therefore returns the new group, and one that transfers earlier returns what the slot held before.

Readback packet
~~~~~~~~~~~~~~~

Beat b (0 to 15) carries word 2b of the slot in bits 63:0 and word 2b+1 in bits 127:64. m_axis_rb_tlast is high on beat 15.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 7:0
     - group tag
   * - 0
     - 14:8
     - position of the group in its list
   * - 0
     - 18
     - group saturation
   * - 0
     - 19
     - error
   * - 0
     - 23:20
     - user count as received
   * - 0
     - 24
     - valid: the slot holds a group
   * - 0
     - 63:32
     - group rate
   * - 1
     - 63:0
     - as beat 1 of the result packet: layer users, active bits, saturation bits
   * - 2
     - 16i+15 : 16i
     - rate of layer i, for i = 0 to 3, unsigned, 12 fraction bits
   * - 3
     - 16(i-4)+15 : 16(i-4)
     - rate of layer i, for i = 4 to 7
   * - 4
     - 3i+2 : 3i
     - column (position in the group entry) taken at step i
   * - 5 to 7
     - 24i+23 : 24i of the 192 bits
     - diagonal r(i,i), unsigned, 6 fraction bits, word 5 holding the lowest bits
   * - 8 to 28
     - 48e+47 : 48e of the 1344 bits
     - off-diagonal entry e, bits 23:0 I and 47:24 Q, signed, 6 fraction bits, word 8 holding the lowest bits
   * - 29 to 31
     - 63:0
     - 0

All other bits are 0. The off-diagonal entries come row by row: step i gives 7-i entries, one for each column that is
still unpicked after step i, in ascending order of column. Entry e = 0 is r between the pivot of step 0 and the lowest
remaining column.

Resets
------

Each reset pin is active low and is sampled by a two-flop synchronizer in its own domain, with no asynchronous clear, so
both the assertion and the release follow a clock edge. rst_core_n is also sampled by a synchronizer in clk_sched, and
the clk_sched reset register by a synchronizer in clk_core, so either reset clears the whole block:

.. list-table::
   :header-rows: 1

   * - Asserted
     - Effect
   * - rst_core_n alone
     - every register of both domains is reset: the running list is abandoned, results and readback data in the FIFOs are
       lost, every user counts as not loaded, every R-store slot reads as empty, and the group counter restarts at slot 0
   * - rst_sched_n alone
     - the same
   * - both
     - the same

The SRAM contents are not cleared, but the users and slots stored before the reset cannot be read afterwards. A user
must be loaded again, and a slot returns zeros until a new group completes in it. The candidate store keeps its entries,
including those of a list whose tlast beat transferred before the reset pin fell, so a short list after the reset runs
on them. The configuration (noise variance and table) is not kept: the noise variance register returns to 0, and the
table is read from its SRAM as it stands, so a configuration packet must be sent before the first list after a reset.

The block is specified for the functional clocks, clk_core at 850 MHz and clk_sched at 533 MHz. Its function also holds
with either clock slower, as long as the clk_sched period lies between 0.6 and 4 times the clk_core period. A reset pin
must stay low for at least 8 periods of the slower clock (15 ns at the functional clocks). That covers the own
synchronizer, the synchronizer into the other domain, the reset distribution register and the clock gates, whose enables
take the reset. A shorter pulse may be missed or may reset only one domain.

After a reset pin falls, each port stops within the time that the table gives, counted from the fall to the last
edge of the port's clock at which it can take a transfer or send a beat. The edge counts and times hold when each
synchronizer takes its input on the first edge after it changes. When a synchronizer resolves late, the port stops one
edge later. That happens only when the edge came right after the input changed, so the time from the fall grows by no
more than a flip-flop's setup time.

.. list-table::
   :header-rows: 1

   * - Port
     - After rst_core_n falls
     - After rst_sched_n falls
   * - s_axis
     - 4th clk_core edge (4.7 ns)
     - 4th clk_core edge after the 3rd clk_sched edge (10.3 ns)
   * - rb_req
     - 3rd clk_sched edge (5.6 ns)
     - 4th clk_sched edge (7.5 ns)
   * - m_axis_res and m_axis_rb
     - 3rd clk_sched edge (5.6 ns)
     - 4th clk_sched edge (7.5 ns)

The times are the bounds at the functional clocks. At those clocks every port therefore stops within 5 clk_core cycles
of the fall of rst_core_n. A transfer that a port takes before it stops may be lost, since the logic behind it can
already be in reset, and beats already in a FIFO can still leave until then, so a packet may be cut short. Once it has
stopped, a port takes no transfer until its own domain is out of reset, and every transfer that it takes from then on is
served.

s_axis_tready stays low until both domains are out of reset. The clk_sched logic leaves reset a few clk_core cycles
before the core logic, so rb_req_ready can rise first. A request that transfers then is held in the handshake and served
once the core logic is out of reset, so it is never lost. At the functional clocks, s_axis_tready rises within 12
clk_core cycles of the rising edge of the later reset pin, and rb_req_ready within 10 clk_sched cycles. With a slower
clk_sched, s_axis_tready rises later, because it waits for the clk_sched side's synchronizer. A transfer offered in the
first cycle in which the ready is high is accepted.

test_mode in functional operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

test_mode must be held at 0 in functional operation. It acts on the resets only. With test_mode at 1, each domain's
reset is its own pin, inverted and taken on the next edge of that domain's clock without a synchronizer, and neither
reset reaches the other domain. The clock gates and scan_out do not depend on it. When both pins are asserted together
and released, the block behaves as after an ordinary reset. Because the pins then reach the flip-flops directly, their
release must meet the flip-flops' setup and hold times, which a tester can arrange and a free-running system cannot.

A pin asserted alone with test_mode at 1 resets only its own half of each crossing, and the other domain goes on:

.. list-table::
   :header-rows: 1

   * - Asserted alone
     - Effect
   * - rst_core_n
     - The clk_core logic is reset as in the table above, including the write sides of both FIFOs and the core side of
       the request handshake. s_axis_tready falls, and rb_req_ready stays high except while the packet below is served.
       The result stream then replays (16 - R) mod 16 old beats, where R counts the result beats read since the last
       clk_sched reset. If an odd number of requests has been accepted since the last clk_sched reset, the last
       requested slot is read back once more, unrequested, and returns zeros because the reset emptied every slot.
   * - rst_sched_n
     - The read sides of both FIFOs, the output registers and the clk_sched side of the request handshake are reset.
       rb_req_ready falls and s_axis_tready stays high. The stores, the configuration and the group counter are kept.
       The result stream then replays W mod 16 old beats from the FIFO, where W counts the result beats written since
       the last clk_core reset. If an odd number of requests has been served since the last clk_core reset, one
       unrequested readback packet of slot 0 follows, because the reset clears the held slot to 0.

Every readback packet is 16 beats, so the readback FIFO is left consistent unless the reset cuts a packet short. Nothing
is replayed when the result beats are a multiple of 16 (8 results) and the number of requests is even.

Timing at the interface
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - sustained rate, 4 lanes
     - one group in at most 400 clk_core cycles over a list of 128 groups
   * - latency, 4 lanes
     - at most 420 clk_core cycles from a group's first channel read to its result entering the result FIFO, without
       the cycles in which the result writer refuses it; on an idle block as given below
   * - result FIFO
     - 8 beats
   * - readback FIFO
     - 8 beats

Result latency
~~~~~~~~~~~~~~

On an idle block, the first beat of a one-group list's result enters the result FIFO exactly 400 clk_core cycles after
the clk_core edge on which the list's tlast beat transfers: 11 cycles to the first channel read and 389 from there to
the FIFO. When the tlast beat carries no entry (a list of its header alone, or a long list), the figure is 399 cycles,
10 to the first channel read, because the list then starts without waiting for the write of its last entry. The figure
does not depend on the group's users, user count or data. m_axis_res_tvalid then rises on the third clk_sched edge after
that write (two synchronizer stages and the output register). For a 400-cycle list the time from the transfer to the
rise therefore lies between 400 clk_core cycles plus 2 clk_sched cycles and 400 clk_core cycles plus 3 clk_sched cycles,
which is 474.2 to 476.0 ns at the functional clocks. The latency figure is that time in clk_core cycles, rounded up, and
is 404 or 405 at the functional clocks.

The result writer refuses a result while the result FIFO, as seen through the crossing, has fewer than two free
entries, and in the cycle after it has taken one. A refused group waits with its result, and the groups behind it wait
too, so these cycles are not counted against the 420-cycle figure.

B0 revision
-----------

Revision B0 is a metal-only respin of A0 with two changes: a layer rule that drops a layer whose pivot norm lies below
the noise in the top four bits, and a sticky saturation flag in bit 17 of the result header. Every port, packet, word
map, timing and reset figure above holds for both revisions. In functional operation nothing else at the ports tells
the two revisions apart. In scan shift, the chain that takes the new flop is one flop longer. The reference model gives
the layer rule and the flag bit for bit as its B0 variant.

Layer rule
~~~~~~~~~~

The pivot norm and the noise variance are both 36-bit unsigned values in LSB squared, with bit 0 of each worth one LSB
squared, so their top four bits are bits 35 to 32 of each. For layer i the block compares bits 35 to 32 of the pivot
norm taken at step i of the sorted QR with bits 35 to 32 of the noise variance in force for the list, both as unsigned
4-bit numbers. The lower 32 bits of either take no part.

.. list-table::
   :header-rows: 1

   * - Layer i
     - Top four bits
     - Rate of layer i
     - Counted in the group rate
   * - inactive (bad group, or i >= C)
     - any
     - 0
     - no
   * - active
     - pivot norm below noise variance
     - 0
     - no
   * - active
     - equal
     - as in A0
     - yes
   * - active
     - pivot norm above noise variance
     - as in A0
     - yes

Equal top bits keep the layer, even where the whole pivot norm is smaller than the whole noise variance. The rule
applies in the same way at every layer position 0 to 7 and for every user count from 1 to 8, and a layer that is
inactive in A0 stays inactive. A noise variance below 2^32 drops no layer, so B0 then gives the A0 result. Because a
pivot norm never exceeds 2^35, a noise variance of 9 x 2^32 or more drops every layer.

A dropped layer is removed from the rates and the sum, and from nothing else:

.. list-table::
   :header-rows: 1

   * - Field
     - Result packet
     - Readback
     - Dropped layer
   * - group rate
     - beat 0, bits 63:32
     - word 0, bits 63:32
     - its rate is left out of the sum
   * - rate of layer i
     -
     - words 2 and 3
     - 0
   * - active bit of layer i
     - beat 1, bit 48+i
     - word 1, bit 48+i
     - 1, as in A0
   * - saturation bits and group saturation
     - beat 1, bits 63:56, and beat 0, bit 18
     - word 1, bits 63:56, and word 0, bit 18
     - as in A0
   * - user order, columns and R
     - beat 1, bits 47:0
     - words 1 and 4 to 28
     - as in A0

You can therefore recognize a dropped layer as an active layer with rate zero.

Sticky saturation flag
~~~~~~~~~~~~~~~~~~~~~~

The block holds one sticky flag in the clk_core domain. Every saturated reciprocal square root of an active layer
sets it, which is the event that also sets that layer's saturation bit and the group saturation bit. One reciprocal
square root serves the four lanes, so every layer of every group is covered, and a layer that the layer rule drops
still sets the flag. Roots of inactive layers never set it, because a bad group is evaluated on zero columns and
saturates every root, which its error bit already reports.

Only the core domain's reset clears the flag. In functional mode either reset pin reaches that reset, as the section
Resets states, and with test_mode high only rst_core_n does. A list start, a configuration packet, a readback and the
transfer of a result leave the flag as it is. The flag is a single flop on the core reset that every clk_core register
already takes, because a clear on a list start or a configuration would need a second term in its input and a route
from the input unpack. The group saturation bit already reports each group on its own. To watch a new period you must
reset the block.

Bit 17 of a result header carries the flag as it stands in the clk_core cycle in which that header enters the result
FIFO. Readback word 0 bit 17 stays 0 in B0. The next group of a list starts its QR at the last pivot of the group ahead
of it, while that group's result is still being formed, so the roots of group g can come before the header of group
g-1 is written. The table gives bit 17 for the first saturated root after a reset:

.. list-table::
   :header-rows: 1

   * - First saturated root
     - Header of group g-1
     - Header of group g
     - Headers after group g
   * - step 7 of group g
     - 0
     - 1
     - 1
   * - steps 0 to 6 of group g, which is the first group of its list
     - 0
     - 1
     - 1
   * - steps 0 to 6 of group g, with group g-1 in the same list
     - 0 or 1
     - 1
     - 1

A group's own roots all come at least 4 clk_core cycles before its header is written, so a group always reports its own
saturation. The root of step 0 of group g comes 3 clk_core cycles before the header of group g-1 when the result writer
takes that result at once, so the flag then already shows in that header. The roots of steps 1 to 6 can come first only
while the result of group g-1 waits for room in the result FIFO, and the root of step 7 waits until it has been taken.
The outcome for group g-1 is therefore free, and a testbench must accept either value there. After a reset the flag
is 0 until the first saturated root, and results that were in the FIFO at the reset are lost as in A0.
