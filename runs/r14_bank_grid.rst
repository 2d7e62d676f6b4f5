r14: supply straps over the vector banks
========================================

r13 failed static IR drop at vector bank 3 (3.20% on VDD, 3.30% on VSS, against 3%), while the cells
beside the bank had dropped 1.3%. The cause and the fix are in r13: each bank now has its own M5 straps,
0.12 um wide at a pitch of 1.2 um, joined to its M4 supply stripes and to the core's M6 straps
(``flow/pdn.tcl``). The other memories and the rest of the grid are as before.

The change reaches the floorplan stage, so every stage after it ran again (8 threads). Placement came out
the same as r12 to the digit. The router gave no violation in the first route and none in the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r14
   * - Setup WNS after routing, flow (ps)
     - +13.1
     - +15.2
   * - Hold WNS at FF before the ECO, flow (ps)
     - +1.0
     - +0.4
   * - ECO hold buffers
     - 377
     - 314
   * - Setup / hold WNS after the ECO, flow, SS / FF (ps)
     - +13.1 / +12.0
     - +15.0 / +12.0
   * - Cells without macros, after the ECO
     - 67,740
     - 67,535
   * - SLVT share of the cells
     - 20.8%
     - 19.1%
   * - Hold buffers, share of the cell area
     - 4.1%
     - 4.0%
   * - Signal wire, sign-off (um)
     - 598,945
     - 604,070

Sign-off was first run on this layout for the groups the change could move
(``--only ir,grid,slack,electrical,drc,routing``, out folder ``build/signoff/grid_check``), and all six
passed::

   PASS  ir  drop/VDD: 2.0464 % (at most 3), 14.3 mV at u_vector_io.g_bank[2].u_memory.u_macro
             drop/VSS: 2.1604 % (at most 3), 15.1 mV at u_vector_io.g_bank[2].u_memory.u_macro
   PASS  slack  setup/func/SS: 0.021407 ns, u_accumulator.u_add.y[26] to u_accumulator.u_add.s1_sum[17]
                hold/func/FF: 0.008143 ns, rhs_data[57] to u_vector_io.rhs_pin_data[57]
   PASS  drc    3 of 3; the deck ran on 85 of the die's 425 windows
   SIGNOFF PARTIAL trsv (not signed off): 6 passed

The IR figures rest on the requirements' SRAM power estimates, and the SRAM timing views are typical only,
so paths that touch a memory are estimates too. ``make check-final`` passed all 15 items and
``make check-route`` passed on the ECO's reports.
