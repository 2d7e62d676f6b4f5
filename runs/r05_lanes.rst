r05: cell count and the lane count
==================================

The lane count is the design's sizing parameter, planned at 8 and allowed from 4 to 8, and the first
synthesis with scan-ready flops decides it. We keep ``LANES = 8``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - All cells
     - Logic cells
     - Flops
     - Clock gates
   * - Synthesis, r05 settings (LVT, RVT and SLVT)
     - 55,521
     - 55,317
     - 9,518
     - 92
   * - Final, r10 (scan, tree, hold and repair buffers)
     - 67,363
     -
     - 9,518
     - 92

The synthesized count lies 35% under the requirements' estimate of 85,000 instances, with LANES already at
the top of its range, so no allowed lane count comes nearer. The gap is in the arithmetic. A multiplier
synthesized to about 1,900 cells against the plan's 3,500, and an adder to about 1,100 against 1,800. The
register file (about 16,000 cells) and the flop count (9,518 against about 9,900) match the plan. No logic
was added or removed to move the count.

Figures come from the synthesis script's cell report and the final stage's summary. Cell counts varied by
a few thousand between synthesis runs of the same RTL at different effort settings (r01, r02).
