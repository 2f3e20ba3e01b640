Revision B0 sign-off
====================

The B0 database of runs/eco_b0.rst, made by the ECO stage of commit 3f92160 with its repair route, was signed off with
``signoff run signoff/chennai_gre_b0.toml -j 6 --record`` in 30 minutes beside other runs. The configuration includes
the same locked limits as A0 and adds the frozen table against the routed A0 database of the third pass. The bench is
the A0 bench patched for B0 (eco/b0_tb.patch) on the B0 vectors, and equiv compares the B0 netlist with the
resynthesized patched RTL.

::

  OPEN  frozen       8 of 9 items passed, 452 s
          fail layer/M1: 33 changes: _000101_ (VIA12 new at 51.759 102.951), _000105_ (VIA12 new at 48.303 97.551), ...
  PASS  equiv        6 of 6 items passed, 1032 s
  PASS  drc          3 of 3 items passed, 1737 s
  PASS  routing      5 of 5 items passed, 1774 s
  SIGNOFF OPEN chennai_gre-b0 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the B0 rows of runs/signoff.csv (15 figures), committed at 409d2a7.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (third pass)
     - B0
   * - func setup slack at SS, TT, FF
     - +9.8, +320, +483 ps
     - +9.8, +320, +483 ps
   * - hold slack at FF, worst mode
     - +4.5 ps
     - +4.5 ps
   * - shift setup slack at SS
     - +415 ps
     - +415 ps
   * - clock slew at TT, skew, port register skew
     - 55.1, 41, 20 ps
     - 55.1, 41, 20 ps
   * - static IR drop, worst rail
     - 1.85%
     - 1.85%
   * - power at TT on the workload
     - 92.6 mW
     - 92.6 mW
   * - wire length, router violations
     - 672,286 um, 0
     - 672,661 um, 0
   * - cells added, removed, moved (frozen)
     - -
     - 1, 1 (the renamed sticky flop, excepted), 0; 43 nets rerouted
   * - coverage, lines and branches
     - 99.1%, 98.9%
     - 99.4%, 99.3%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC judged markers
     - 0
     - 0 (79 of 392 windows)

The first B0 run, on the database before the repair route was added, failed routing on 15 corner-spacing violations
on M2 and M3 between the rerouted nets and A0 nets, and drc on M2.S.6 and M3.S.6. The route of the held session does
not see corner spacing against special wiring. The repair route of the whole database cleared them and rerouted 11
A0 nets as well, without any new M1 difference (the XOR still gives 18 on M1).

What stays open is the frozen check's M1 item (signoff/pending). It lists 33 nets with a new VIA12. Of their pads, 18
reach past their pins and change M1. The others lie inside their pins, and the check counts them all the same, so
the item would stay open even with M1 equal to A0. ``signoff run --release`` on the same database is recorded in
runs/release.rst.
