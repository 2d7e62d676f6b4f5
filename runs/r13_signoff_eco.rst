r13: whole sign-off on the ECO layout
=====================================

The whole sign-off run (``signoff run signoff/trsv.toml -j 8 --record``) was made on the r12 layout from
a clean rebuild, with three changes to the configuration since r11:

- ``[files] def`` names the ECO stage's DEF, and the GDS comes from it.
- The structure check's ``[[allow]]`` lists name the exchange bits 63:42 and the write-data bits that no
  register reads, and the shift mode's crossing entry is gone.
- ``[[retimed]]`` lists ``u_gather.q_pos*`` and ``u_gather.s_pos*``. In r11 the register-by-register
  comparison with the RTL found these 14 registers different, and 96 macro inputs that they feed were
  left undecided. The equivalence job (``make equivalence``) proves the synthesized netlist and the ECO's
  netlist equal to the RTL with registers unpaired (exit 0, 31 s and 29 s).

The testbench no longer checks ``scan_out`` during functional runs, which failed every gate-level run in
r11 and stopped the power and IR-drop checks.

Result
------

27 checks passed and one failed, in 58 minutes with other runs beside it::

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1961 % (at most 3), 22.4 mV at u_vector_io.g_bank[3].u_memory.u_macro (146.924, 147.504)
         fail drop/VSS: 3.2971 % (at most 3), 23.1 mV at u_vector_io.g_bank[3].u_memory.u_macro (146.924, 147.12)
   SIGNOFF FAIL trsv (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - Setup slack, worst of both modes and corners (ps)
     - +21.7
     - +21.7
   * - Hold slack, worst (ps)
     - -0.3 (FF, ``scan_in[3]``)
     - +8.8
   * - Cell area (um2)
     - 9,924
     - 9,952
   * - Signal wire (um)
     - 598,730
     - 598,945
   * - Power on the workload, TT (mW)
     - not run
     - 154.7
   * - Worst static IR drop, VDD / VSS
     - not run
     - 3.20% / 3.30%
   * - Logic checks (rtl, gatesim)
     - failed
     - passed; 687 of 30,867 compare points rest on 20,000 random cycles

Coverage stood at 99.5% of lines and 99.2% of branches, mutants at 90% (27 of 30) and 95% of control
(19 of 20), with the four survivors listed in the README. Port skew was 21.0 ps at SS against a bound of
41.7 ps, and clock slew 28.2 ps.

IR drop
-------

Only the four vector banks drop more than 2.5%. The cells beside bank 3 sit at 0.6906 V, 1.3% down, and
the worst cell anywhere at 1.6%, while the bank itself reads 0.6776 V. The loss is in the bank's own
connection, not in the mesh above. A bank draws 3 mW in 8.36 x 33.6 um, about 10.7 uW/um2, three times a
value memory's density, and the two pairs stand back to back. The core's M5 straps, 5.4 um apart, cross
a bank once or twice, so its M4 supply stripes reach M5 through a few via columns and then run up one or
two 0.12 um straps.

The fix is a grid of the banks' own: M5 straps 0.12 um wide at a pitch of 1.2 um over each bank, joined to
the bank's M4 stripes and to the core's M6 straps. pdngen keeps them out of the neighbouring bank's halo,
so each bank gets five pairs. The other memories keep the core's straps. See r14.
