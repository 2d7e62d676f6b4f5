r10: clean rebuild through the hand-off views
=============================================

r10 rebuilt every stage from an empty build folder with ``make views``. Two changes to the flow came
before it:

- Each stage now loads its corners by name: floorplan, scan, stitch and placement the slow corner alone,
  and the clock tree, routing and final stages both. Before, a corner list set for the clock tree stage
  also reached the stages that make built on the way to it, so a stage's result hung on the target that
  make was given.
- The extra repair on extracted wires and the second detailed route were dropped. In r09 the repair made
  no round and the second route found nothing left.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold, slow / fast (ps)
     - Other
   * - place
     - +13.2
     - 0
     - +18.4 / -
     - SLVT 20.2%
   * - cts
     - +3.3
     - 0
     - +14.7 / +5.5
     -
   * - route
     -
     -
     -
     - 0 router faults
   * - final
     - +13.1
     - 0
     - +14.4 / +1.0
     - SLVT 20.9%, hold buffers 3.9% of cell area

The final figures are the flow's own, on extracted wires in functional mode. The chains hold 630 or 631
flops on ``clk`` and 67 on ``reg_clk``. ``make check-floorplan`` passed all 15 items on the placed DEF and
on the final one. The fast-corner hold margin of 1.0 ps is thin, and a larger hold margin in the flow
settings is the next step if sign-off finds it short. Sign-off timing was run on r09, not on r10, and
found setup met by 14.6 ps and hold by 5.9 ps in both modes at both corners. Figures rest on the
typical-only SRAM views and are estimates.
