First synthesis at full size
============================

The whole RTL was synthesized with LANES = 4 by the project's Yosys script (flat, ABC mapped for 1176 ps at the SS
corner on LVT, RVT and SLVT cells, flops limited to DFFHQNx1 so that every flop has a scan twin) at commit 0cac8df.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 118,566
   * - flops
     - 11,274
   * - buffers and inverters
     - 17,521
   * - full adders, half adders and majority gates
     - 7,181
   * - SLVT cells
     - 17,718 (14.9%)
   * - area, cells and macros
     - 18,561 um2, of which 4,235 um2 are the 12 macros

Lines from the synthesis report::

   118566 1.86E+04 cells
   Chip area for module '\chennai_gre': 18561.261580

A per-unit mapping of the engine, done with the same libraries on the flattened engine alone, gave 14,934 cells for each
lane, 13,606 for the norm downdate and pivot select, 5,189 for the sequencer and 5,729 for the reciprocal square root,
against 8,800, 4,000, 2,000 and 2,500 in the plan. The infrastructure units came to about 11,200 cells, against 8,200,
mostly in the storage enables and read multiplexers of the two clock-crossing FIFOs.

Sizing decision
---------------

The count is 2.4 times the planned 50,000, and far from it. The plan's rule picks the LANES value nearest 50,000. A
2-lane build would be nearer (about 118,566 - 2 x 14,934 = 88,700 by the per-lane figure, also far from 50,000), but it
is not built: each lane is wired to one bank of four rows, and at 2 lanes a group would take about 700 cycles against the
locked goals of 400 and 420. Cutting the lane count to move an estimate would cut the function, so LANES stays at 4, and
the count stands as measured. The floorplan is sized from this measured area. The count is under the locked ceiling
of 150,000 synthesized cells (1.5 times the locked 100,000).

What was not done: no area reduction of the lanes, pivot unit or FIFOs has been tried yet. The largest candidates are
the pivot unit's four separately rounded lane sums, the pipeline copies of working entries, the two 36-bit shifters in
each lane's normalize path and the FIFO storage enables.
