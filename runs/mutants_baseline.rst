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

Survivors, each still to be answered by a better test: the noise variance's log2 at bit 35 (no test sets that bit),
the reset values of the readback request's held slot (bit 3) and of the result writer's count of results left (bit 7),
lane 0's clock-gate enable stuck at 1 (power only), the pivot unit's load condition of part_column_s1, and the
sequencer's waiting_pick on a group start.
