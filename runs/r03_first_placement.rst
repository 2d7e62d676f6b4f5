r03, r04: first placements of the RTL
=====================================

The first runs through placement and the clock tree used LVT and RVT cells only. Placement missed the
clock far beyond the synthesis estimate, and the clock tree stage repaired only part of it:

.. code-block:: text

   r03 place   worst slack max -267.2   tns max -118621.7   (u_sequencer.word[42] to u_gather.s_pending[1], 30 levels)
   r04 place   worst slack max -144.8   tns max -65342.7
   r04 cts     clk -90.0 at the slow corner; hold +13.3 slow, +0.9 fast; 2,809 hold buffers

In r04 the failing endpoints after the tree were spread over the datapath, worst first:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Registers
     - Worst (ps)
   * - 168
     - ``g_lane[].u_lane.u_mul.s1_product_low``
     - -90.0
   * - 161
     - ``g_lane[].u_lane.u_mul.s1_product_high``
     - -84.9
   * - 152
     - ``u_adder_tree.g_node[].u_add.s1_sum``
     - -75.7
   * - 24
     - ``u_accumulator.u_add.s1_sum``
     - -69.6
   * - 1,806
     - ``u_regfile.g_entry[].entry_value``
     - -58.4

The multiplier's first stage runs through rows of full-adder cells (FAx1) whose delays of 40 to 85 ps
set most of the path. The RTL of r03 had a deeper path in the gather, which the RTL change before r04
removed. The floorplan itself held: ``make check-floorplan`` passed all 13 items, and an early sign-off run
on the placed DEF passed its sdc, constrained and exceptions checks.

r05 took up the rest with SLVT cells in synthesis and a setup repair at placement.
