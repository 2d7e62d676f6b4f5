r12: hold ECO on the routed database
====================================

Sign-off on the r11 layout (runs/signoff.csv of that run, now replaced) failed hold in both modes at the
fast corner by 0.3 ps, on ``scan_in[3]`` into the scan input of ``g_value[2].u_memory.read_data[0]``. The
flow's own fast-corner hold slack was +1.0 ps on the same path: a margin of 1 ps is less than the gap
between the flow's timer and sign-off's, which read up to 2.5 ps more hold on paths from input ports.

Change
------

A new stage, ``eco`` (``flow/eco.tcl``), follows ``final`` and works on its routed database. It reads the
final stage's extraction for each corner, takes out the fill, repairs hold with a margin of 12 ps
(``ECO_HOLD_MARGIN``) on ends that miss it only, legalizes with every untouched cell locked, routes again
only the nets whose pins or cells changed, fills, extracts and reports. The hand-off views, the GDS and the
picture now come from this stage.

A trial of the stage before the rebuild let the repair pad every end near the margin, which took 2,293 buffers; padding
only the ends under the margin took 377.

Result
------

Run in the clean rebuild of this session (``make eco`` from an empty build folder, 8 threads); the final
stage gave the same figures as r10 and r11 to the digit.

.. list-table::
   :header-rows: 1

   * - Figure (flow's timer, functional mode)
     - final
     - eco
   * - Setup WNS, slow / fast (ps)
     - +13.1 / +131.6
     - +13.1 / +131.6
   * - Hold WNS, slow / fast (ps)
     - +14.4 / +1.0
     - +23.8 / +12.0
   * - Cells (without the 18 macros)
     - 67,363
     - 67,740
   * - Design area (um2, with macros)
     - 26,006
     - 26,033
   * - Hold buffers, share of the cell area
     - 3.9%
     - 4.1%
   * - SLVT share of the cells
     - 20.9%
     - 20.8%
   * - Router violations
     - 0
     - 0

The repair found 373 ends under the margin, inserted 377 buffers and resized 4 cells; 383 cells were new,
resized or moved and 766 nets were routed again. ``make check-final`` passed all 15 items on the ECO's
DEF. Sign-off on this layout is recorded in r13.
