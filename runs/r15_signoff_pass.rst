r15: whole sign-off on the r14 layout
=====================================

The whole sign-off run (``signoff run signoff/trsv.toml -j 8 --record``, 37 minutes) was made on the r14
layout, built from commit fa54600 with the bank straps. Every check passed::

   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.021407 ns, u_accumulator.u_add.y[26]$_DFF_P_/QN to u_accumulator.u_add.s1_sum[17]$_DFF_P_/D
         hold/func/FF:  0.008143 ns, rhs_data[57] to u_vector_io.rhs_pin_data[57]$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk: 0.020239 ns (at most 0.04165), mean 0.2565; 0 of 586 port registers over
         slew/func/TT: 27.888 ps (at most 60); 0 of 9518 pins over
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.0464 % (at most 3), 14.3 mV at u_vector_io.g_bank[2].u_memory.u_macro
         drop/VSS: 2.1604 % (at most 3), 15.1 mV at u_vector_io.g_bank[2].u_memory.u_macro
   PASS  power        total: 154.7 mW on the run test=workload, mode func, corner TT
   PASS  rtl          7 of 7; 658 of 30867 compare points rest on 20000 random cycles
   PASS  drc          3 of 3; the deck ran on 85 of the die's 425 windows; 60477 markers in 14 rules
                      that stock blocks break too, not judged
   PASS  lvs          7 of 7; no LVS deck for asap7, metal and vias traced to the cells' pins
   PASS  coverage     lines 99.54 %, branches 99.246 %
   PASS  mutants      all 90 % (27 of 30), control 95 % (19 of 20)
   SIGNOFF PASS trsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (r12 layout)
     - r15 (r14 layout)
   * - Setup slack, worst (ps)
     - +21.7
     - +21.4
   * - Hold slack, worst (ps)
     - +8.8
     - +8.1
   * - IR drop, VDD / VSS
     - 3.20% / 3.30%
     - 2.05% / 2.16%
   * - Cell area (um2)
     - 9,952
     - 9,998
   * - Signal wire (um)
     - 598,945
     - 604,074
   * - Power, workload at TT (mW)
     - 154.7
     - 154.7

The figures are in ``runs/signoff.csv``, written by this run. Timing through the SRAMs, power and IR drop
rest on the kit's typical-only SRAM views and the requirements' SRAM power estimates, so they are
estimates. The own checks passed on the same layout: ``make check-final`` (15 items), ``make
check-route``, ``make equivalence`` (exit 0 in 32 s), ``make scan-sim`` (16 chains) and ``make xprop-sim``
(RTL, synthesized and routed netlists).
