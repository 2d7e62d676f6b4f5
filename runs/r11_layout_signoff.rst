r11: layout and deck checks of sign-off
=======================================

r11 rebuilt the layout after two changes that do not touch it: the hand-off constraints are now written
in the view stage from the project's SDC rather than from the flow's session, which leaves scan_en free,
and M8 and M9 get only a resistance. Every figure of r10 came out again unchanged.

Sign-off was then run on the r11 layout, group by group, with a draft configuration that names the
project's own model of ``fakeregfile_128x64``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement
     - 4 of 4 passed
   * - macros
     - 19 of 19 passed (18 of 19 before the model was named)
   * - grid
     - 7 of 7 passed
   * - routing
     - 6 of 6 passed
   * - antenna
     - not applicable, the kit has no antenna rules
   * - drc
     - 3 of 3 passed, on 85 of the die's 425 windows
   * - lvs
     - 7 of 7 passed, the SRAMs taken as black boxes

Sign-off reported 39,893 um2 of core, 9,924 um2 of cells and 598,730 um of signal wire. The power and
IR-drop checks were not run, because they need the testbench's sustained workload. Timing was last judged
by sign-off on r09 (setup +14.6 ps, hold +5.9 ps, both modes and corners), and the logic checks were not
run here.
