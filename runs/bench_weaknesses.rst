Bench weaknesses: latency, test_mode, packet length and the last survivors
==========================================================================

The mutants run on commit 54e650d left five survivors, and the bench never drove test_mode high in functional operation
or sent a packet shorter than its header gives. The sign-off lines of that run were::

   PASS  mutants      2 of 2 items passed, 229 s
           note: survivor 9 (all): rtl/gre_req_handshake.sv:45: bit 3 of a constant inverted in 'if (sched_rst) begin', in the logic of u_rb_req.slot_held
           note: survivor 13 (all): rtl/gre_result_writer.sv:58: bit 7 of a constant inverted in 'results_left <= '0;', in the logic of u_result.results_left
           note: survivor 91 (control): rtl/gre_lane.sv:130: 'assign active = op_valid | valid_s1 | ...' stuck at 1, in the logic of u_engine.g_lane[0].u_lane.active
           note: survivor 100 (control): rtl/gre_pivot.sv:193: u_engine.u_pivot.part_pipe[4] inverted as the condition of 'if (part_pipe[gre_pkg::NORM_DELAY-1]) begin', in the logic of u_engine.u_pivot.part_column_s1
           note: survivor 109 (control): rtl/gre_sequencer.sv:430: the value after 'end else if (start_group) begin' inverted, in the logic of u_engine.u_sequencer.waiting_pick

The RTL stays at the frozen commit 4a8e456. Only the bench, the vectors, the model and the interface document changed.

Result latency
--------------

The specification gave the latency only as an upper bound of 420 cycles, so mutant 109, which delays every pick by one
cycle and moves the idle-block figure from 405 to 411, passed. A simulation with a probe on the result writer, outside
the bench, showed that the first result beat enters the result FIFO exactly 400 clk_core cycles after the transfer of
the list's last beat, in 48 random one-group lists of 0 to 9 users, repeated users and bad groups included. The
interface document now gives that figure and the crossing after it: m_axis_res_tvalid rises between 400 clk_core cycles
plus 2 clk_sched cycles and 400 clk_core cycles plus 3 clk_sched cycles after the transfer (474.2 to 476.0 ns). It also
says that cycles in which the result writer refuses a result are not counted against 420, and when the writer refuses.

The bench checks that window, and the 420 limit on the rounded-up figure, on the workload's one-group list and on every
setup list of the three reset_sweep runs, about 50 lists a run, each after a reset at a different moment. The figure that
the workload prints is unchanged at 405. Mutant 109 is now caught::

   BENCH FAIL reset_sweep: one-group list: first result beat 484.019 ns after the list, outside 474.142 to 476.038 ns
   (400 clk_core cycles to the FIFO and 2 to 3 clk_sched cycles)

The bench sees only ports, so the per-group figure from the first channel read, with refused cycles left out, is still
checked only by the sequencer's assertion.

test_mode in functional operation
---------------------------------

In the frozen RTL, test_mode acts on the resets only. With test_mode at 1 each reset pin drives its own domain directly,
without a synchronizer, and does not reach the other domain. The interface document now states what a pin alone then
does to both crossings. A reset of rst_sched_n alone clears the held readback slot and the request toggle while the
core keeps its done toggle, so after an odd number of served requests the core reads slot 0 back unrequested. That is
the only path on which the reset value of the held slot reaches a port.

reset_traffic now ends with a test_mode segment: both pins together, a list of 8 groups and one request, rst_sched_n
alone (which must return exactly one packet of slot 0 and no result beat, with s_axis_tready high throughout), 8 more
groups, rst_core_n alone (with rb_req_ready high throughout), and a list after it. Mutant 9 is caught, because it reads
slot 8, still empty, instead::

   BENCH FAIL reset_traffic: readback of slot 0 is not exactly group 25: beat 0 is 00000000000000000000000000000000,
   expected 000f00000014610000009a750140006c

The check that the other domain stays out of reset failed on a copy of the RTL in which rst_sched_n also reset the core
domain under test_mode::

   BENCH FAIL reset_traffic: rst_sched_n alone with test_mode high: the other domain's ready fell during the pulse

The case of rst_core_n alone with old result beats or an odd request count pending is specified but not run.

Packets of the wrong length
---------------------------

The document called the contents of a store written by a short packet undefined. The RTL is exact about them: a short
configuration packet writes four table entries a beat, a channel packet writes its beats in pairs and makes a user
loaded only with the fourth, and a short candidate list runs with the count of its header on whatever the candidate
store holds beyond the entries received. The beat right behind a short list is also accepted, in the cycle after its
tlast, and waits in the block until the list ends. The document now says all of this, and the model keeps a candidate
store and writes channel beats in pairs, so that it follows the same sentences. Every existing case gave the same
vectors with the changed model.

The config run gained three phases: a configuration packet of 5 body beats, a channel packet of 3 beats for a loaded
user and one of 2 beats for a user never loaded, a list of 6 groups with one body beat and a channel packet right
behind it, and a list of its header alone. Each of these checks failed on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - RTL copy that makes a user loaded on the first pair of beats
     - ``BENCH FAIL config: result of group 19 (list group 1) beat 0 is 0000736613200182, expected 0000000013280182``
   * - vectors from a model that evaluates missing list entries as zero
     - ``BENCH FAIL config: result of group 24 (list group 2) beat 0 is 0001fbf7188002a4, expected 0000000018080200``
   * - vectors from the previous model (every channel beat written)
     - ``BENCH FAIL config: result of group 18 (list group 0) beat 0 is 0001e43912800081, expected 0001ecc112800081``
   * - bench without the allowance for the beat behind a short list
     - ``BENCH FAIL config: s_axis beat 223 accepted while the list ending at group 28 still runs``

The survivors that no port shows
--------------------------------

The bench may not reach inside dut, so neither a gated-clock assertion (91) nor a written-before-read assertion (13) can
stand in it, and the RTL that could hold them is frozen. Both mutants, and 100, are equivalent at the ports for the
reasons below.

**13, reset value of results_left.** results_left is read only in list_done, and list_done only in the unpack's
running_next, as running & ~list_done. running is cleared by the same core reset and rises only on list_start, which
loads results_left in that same cycle with priority over the count. So no cycle reads a reset value, and both designs
hold equal counts from the first list on. This holds with test_mode high too, because both registers take core_rst.

**91, lane 0's gate enable stuck at 1.** Every flop on the gated clock either has its own enable that implies active
(the accumulators, the rounded and stored pivot entries, the channel word and the partial norm), or is a pipeline stage
that is read only under a valid bit on the free-running clock: operands and products under valid_s1 to valid_s5, the
squares under load_valid_s3 and load_valid_s4, and the write address and data under write_en, which is set from
valid_s4, load_valid_s2 and load_valid_s3. Each of those valid bits was part of active in the cycle that captured the
stage, so an extra edge changes only values that are never read. The difference is power only.

**100, inverted load of part_column_s1.** The register is read only by part_column_s2 under part_s1_valid, which is
part_pipe[4] one cycle later. With the load inverted, the register holds at that edge the value that it took one edge
before, part_column_pipe[4] of the previous cycle. That equals the original's value when the read before a norm event
came from the same column and was not itself a norm event. The sequencer always issues the two words of a column in
order with no other load in between, and a k-induction proof shows it::

   sby -f runs/load_order.sby -d build/tests_helper/load_order
   SBY [build/tests_helper/load_order] summary: successful proof by k-induction.
   SBY [build/tests_helper/load_order] DONE (PASS, rc=0)

On a copy of the sequencer that issues word 1 before word 0, the same proof fails from reset at step 10 (DONE (FAIL,
rc=2)). The proof covers the sequencer with every other input free. The step from that property to the pivot is the
argument above, and it was not checked by a tool.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - mutants, all modules (bar 26 of 30)
     - 28 of 30
     - 29 of 30
   * - mutants, control logic (bar 14 of 20)
     - 17 of 20
     - 18 of 20
   * - coverage, lines and branches
     - 99.1% and 98.4%
     - 99.1% and 98.9% (test_mode arms now reached)
   * - bench, 12 runs, simulation time (with the build)
     - pass, 1.8 s (36 s)
     - pass, 2.1 s (26 to 39 s)
   * - group_latency and group_cycles
     - 405 and 341
     - 405 and 341

The figures come from ``signoff run signoff/chennai_gre.toml --only bench,coverage,mutants``, before and after the change.
Gate-level runs of the extended bench (gatesim) were not made.

Revision B0: the noise log at bit 35
------------------------------------

The B0 sign-off's mutants run passed, but with one survivor that the A0 bench catches on A0::

   PASS  mutants      2 of 2 items passed, 119 s
           note: survivor 6 (all): rtl/gre_log2.sv:15: u_engine.u_capacity.u_noise_log.leading_one[35] stuck at 0 in '~|(value >> (bit_index + 1))', in the logic of u_engine.u_capacity.u_noise_log.leading_one (Yosys's $reduce_or, pin A, bit 6 of 7)

The net that carries the name leading_one[35] is value[35], since the two are equal, and the mutant holds it at 0 only
where it enters the seven-bit reduction that decides leading_one[28]. The noise log then also takes bit 28 for a
leading one when bit 35 is the only one above it, and reads position 63 (35 OR 28) with a wrong fraction. A copy of the
patched RTL with leading_one[35] itself held at 0 already fails the B0 bench (group 104, the full-scale column at a
noise variance of 8FFFFFFFF), so only the reduction input survived.

The A0 corners case runs a noise variance of 2^35 + 2^28, which catches the mutant on A0. Under the layer rule of the
interface document (section B0 revision), a noise variance with bit 35 set keeps a layer only if the pivot norm's top
four bits are 8 as well, which means a pivot norm of exactly 2^35: a full-scale column that no earlier pivot has
downdated. That phase of corners has none. Its full-scale user is pivoted last and downdated below 2^35, so all its
layers are dropped, and every group reports a rate of 0 that no longer depends on the noise log. The layer rule case
does keep the full-scale column at threshold 8, but its noise variance there has the lower 32 bits all ones, so bits
34 to 29 are never all zero and the misread cannot happen.

The layer rule case now ends with 131 more phases, one noise variance each: 2^p alone for p = 32 to 35, and 2^p with a
second one at each lower bit k from 1 up and every other bit below k set, leaving out values of 9 x 2^32 or more. Each
phase runs the full-scale column alone and after seven orthogonal columns of top bits 7. The full-scale layer is kept at
every value and the other seven at p up to 34. The generator checks that every value keeps a layer and that taking its
second one for a leading one would change a kept layer's rate. For k = 0 that misread adds position 0 and fraction 0,
so it changes nothing and is not in the list. Alternate ones below k are needed at 2^33 + 2^32, where ones all the way
down give the same fraction. The generator also stops when a case outgrows the testbench's arrays, which b0_layer_rule
now nearly fills (485 of 512 packets, 3,765 of 4,096 input beats, 381 of 512 groups). The existing vectors are
unchanged, and the files only gain lines.

Each new check failed once on a bad input. The patched RTL copies below change only the noise log instance:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - RTL copy without value[35] in the reduction of leading_one[28] (mutant 6)
     - ``BENCH FAIL layer_rule: result of group 373 (list group 0) beat 0 is 00000166151200e0, expected 00000fe9151200e0``
   * - RTL copies without value[p] in the reduction of leading_one[k], for (p, k) = (35, 1), (34, 20), (33, 32), (32, 5)
     - BENCH FAIL at groups 319, 289, 247 and 129, the first phase of each pair
   * - RTL copy with leading_one[35] held at 0
     - ``BENCH FAIL layer_rule: result of group 104 (list group 1) beat 0 is 0000bff2188201a0, expected 00000f12188201a0``,
       before the change as well
   * - generator with ones all the way below the second one
     - ``gen_cases_b0: FAIL, noise variances that keep no layer or hide a misread leading one: 3ffffffff``
   * - a stand-in case of 5,000 input beats in 301 phases
     - ``gen_cases_b0: FAIL, fake does not fit the testbench: input beats 5000 of 4096, phases 301 of 256``

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - B0 mutants, all modules (bar 26 of 30)
     - 28 of 30 (survivors 6 and 13)
     - 29 of 30 (survivor 13)
   * - B0 mutants, control logic (bar 14 of 20)
     - 18 of 20 (survivors 91 and 100)
     - 18 of 20 (survivors 91 and 100)
   * - B0 coverage, lines and branches
     - 99.4% and 99.3%
     - 99.4% and 99.3%
   * - make b0-bench, 12 runs, simulation time
     - pass, 1.3 s
     - pass, 1.9 s
   * - run test=corners,b0=layer_rule, simulated time
     - 77 us
     - 283 us
   * - group_latency and group_cycles
     - 405 and 341
     - 405 and 341

The figures come from ``make b0-vectors-check b0-bench`` and ``signoff run signoff/chennai_gre_b0.toml -j 4 -D b0=BUILD
--only lock,design,bench,coverage,mutants`` with BUILD the B0 build folder after ``make b0-design``. The A0 bench
(``signoff run signoff/chennai_gre.toml --only bench``) passes 16 of 16 items with its vectors unchanged. The B0 bench was
not run on the B0 netlist, and gatesim was not run.
