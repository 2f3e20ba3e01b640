Mutants baseline: the RTL as Yosys reads it
===========================================

The first mutants run (signoff, mutants and coverage, on commit 0cac8df) failed before drawing any mutant, because the
bench did not pass on the RTL as Yosys reads and flattens it::

   ERROR mutants      0 of 1 items passed, 20 s
     error run: with no mutant on, run test=workload of chennai_gre_tb does not pass on the RTL as Yosys reads it:
     BENCH FAIL workload: readback of slot 0 is not exactly group 128: beat 1 is 0000000000000000000000000000111b,
     expected 00000000000000006a8b60aa642e111b

Coverage in the same run passed (3 of 3 items).

Diagnosis
---------

Readback word 2 holds the rates of layers 0 to 3, and only layer 0's survived. Replacing the clock gates by wires left the
failure, so it was no gated-clock race. Probes on the same signals in both simulations showed the first difference at the
first group's group_done, in the capacity unit's collected layer_rates, with every stage-6 output equal. The capacity unit
wrote each rate through a variable part-select on the left of a non-blocking assignment. Yosys turns that into a mask
shifted by a signed amount that is negative for every layer above 0, and Verilator reads the resulting select as if it
started at bit 0, so only layer 0 was stored. The same netlist would have failed gate-level simulation and equivalence.

Fix and result
--------------

The collection now loops over the eight layers with constant selects (commit e9e63ea). No other variable part-select
on the left of an assignment is in the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - design and bench
     - pass
     - pass (group_latency 405, group_cycles 341)
   * - mutants
     - error: baseline fails
     - pass: 27 of 30 over all modules (bar 26), 17 of 20 in control logic (bar 14)
   * - unit and engine benches
     - pass
     - pass

Survivors and the tests that followed
-------------------------------------

The six survivors of that run were answered as follows (commit d0e48dc, mutants 28 of 30 and 17 of 20 caught):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 6, log2 of the noise variance ignores bit 35 when it looks at bit 28
     - caught: the corners run now uses noise variances 2^35 + 2^28 and 2^33 + 2^20 + 1
   * - 9, reset value of the readback request's held slot, bit 3
     - survives, and no port shows it in functional mode: the held slot is read only after a request has been
       accepted, which also loads it, and the core side's reset acts no later than a toggle could
   * - 13, reset value of the result writer's count of results left, bit 7
     - survives, no port shows it: the list start loads the count in the cycle that starts the list, and both are
       cleared by the same reset
   * - 91, lane 0's clock-gate enable stuck at 1
     - survives, power only: every register behind the gate has its own enable or is read only under a valid bit that
       was in the gate's enable when it captured
   * - 100, load condition of the pivot unit's part_column_s1 inverted
     - survives, equivalent: the inverted condition captures the same column, because loads never come in
       consecutive cycles and the column changes only at a load
   * - 109, waiting_pick after a group start inverted
     - survives, timing only: pivot picks slip by a cycle, the workload's figures move from 405 and 341 to 411 and
       346, inside the goals, and every result and readback is unchanged; only an exact cycle count would catch it,
       and the specification gives none

The readback run also gained a sweep of the race between the sequencer opening a slot and a readback taking it, and
every run checks that scan_out stays low in functional mode. Both new checks failed on copies of the RTL with the
sequencer's priority removed and with scan_out forced high.
