r05: SLVT cells and setup repair at placement
=============================================

Three changes followed r04:

- Synthesis and the flow may use SLVT cells beside LVT and RVT. Synthesis took them for 19.0% of the
  cells, under the 35% that the specification allows.
- Placement repairs setup after repair_design. On the placed r05 netlist this step alone took the worst
  slack from -128.0 ps to -8.0 ps.
- The flow leaves scan_en free, so that shift paths get hold repair, but it now cuts the paths from the
  port itself. Before that, repair spent its effort on the clock-gate enables that scan_en reaches, whose
  timing at 833 ps means nothing, since sign-off holds scan_en constant in each mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT share
   * - r04
     - place
     - -144.8
     - -65,342.7
     - -7.4
     -
   * - r05
     - place
     - +23.7
     - 0
     - -4.9
     - 24.5%
   * - r04
     - cts
     - -90.0
     - -61,382.2
     - +0.9 (fast)
     -
   * - r05
     - cts
     - +5.4
     - 0
     - +5.1 (fast)
     - 23.3%

Placement timing is at the slow corner with ideal clocks, 5% OCV and 25 ps of setup uncertainty, in
functional mode. The tree stage times both corners on estimated wires. It added 2,622 hold buffers, most of
them on the scan paths between neighbouring flops. Figures rest on the typical-only SRAM views and are
estimates. Routing was not reached in this run.
