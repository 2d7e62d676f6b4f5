r20: release 1.0 from a fresh clone
===================================

A fresh clone of the release commit 3e81980, with an empty build folder, ran ``make signoff``.
The flow rebuilt synthesis, floorplan, scan, placement, clock tree, routing, fill and the hold ECO, then the
hand-off views, the GDS and the picture. The synthesized netlist, the routed DEF and the six released views
came out identical, byte for byte, to those of r19 and of the main checkout (the r14 layout), so
``doc/layout.png`` and the integration notes still show this layout. Every own check passed:

- ``check-floorplan`` and ``check-final``, 15 of 15 each, and ``check-route``;
- ``make bench``, 11 of 11 runs with the latency probes;
- ``make scan-sim`` (16 chains) and ``make xprop-sim`` (RTL, synthesized and routed netlists);
- ``make equivalence``, exit 0 in 25 s.

Sign-off ran with the release bars (``signoff run signoff/trsv.toml -j 8 --release``), which open nothing
and compare the main figures with the record of r16 in ``runs/signoff.csv``. The whole ``make signoff`` took
58 minutes::

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  slack        36 of 36 items passed, 602 s
         setup/func/SS: 0.021407 ns, u_accumulator.u_add.y[26]$_DFF_P_/QN to u_accumulator.u_add.s1_sum[17]$_DFF_P_/D
         hold/func/FF:  0.008143 ns, rhs_data[57] to u_vector_io.rhs_pin_data[57]$_DFF_P_/D
   PASS  ir           2 of 2 items passed, 1678 s
         drop/VDD: 2.0464 % (at most 3), 14.3 mV at u_vector_io.g_bank[2].u_memory.u_macro
         drop/VSS: 2.1604 % (at most 3), 15.1 mV at u_vector_io.g_bank[2].u_memory.u_macro
   PASS  mutants      2 of 2 items passed, 2153 s
           note: survivor 23 (all): rtl/trsv_gather.sv:612: u_gather.q_entry[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 6)
   PASS  clocks       16 of 16 items passed, 3031 s
         port_skew/func/SS/clk: 0.020239 ns (at most 0.04165), mean 0.2565; 0 of 586 port registers over
   PASS  goals        4 of 4 items passed, 0 s
         die_area_um2/min: 40956 (at least 40956)
         die_area_um2/max: 40956 (at most 40957)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS trsv: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r20
   * - Setup slack, SS (ps)
     - +21.4
     - +21.4
   * - Hold slack, FF and SS (ps)
     - +8.1 and +18.6
     - +8.1 and +18.6
   * - IR drop, VDD and VSS
     - 2.05% and 2.16%
     - 2.05% and 2.16%
   * - Power, TT (mW)
     - 154.7
     - 154.7
   * - Mutants caught, all and control
     - 90% and 95%
     - 96.7% and 100%
   * - Lines and branches covered
     - 99.5% and 99.2%
     - 99.5% and 99.2%
   * - Checks passed
     - 28
     - 30 (rebuilt and record now apply)

CI
--

``.ci/run`` passed on a fresh clone of 3e81980 with an empty environment in 21.5 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - What ran
   * - function
     - 208
     - sign-off's lock, design, bench, coverage and mutants checks
   * - bad-inputs
     - 1
     - floorplan and route checks on their bad inputs, both failing as they must
   * - flow-and-unit
     - 380
     - synthesis to the ECO and the hand-off views, beside the model, FP, periphery and ``make bench`` tests
   * - flow-checks
     - 39
     - ``check-floorplan``, ``check-final`` and ``check-route``
   * - layout-and-netlist
     - 393
     - sign-off's routing, macros, grid and rebuilt checks, beside ``make equivalence``, ``make scan-sim`` and
       ``make xprop-sim``
   * - early
     - 265
     - ``signoff run --early`` on the placed DEF

Its first ten minutes ran beside the last timing checks of the release run, which used two cores.

Not run in this release run: ``make read-views`` and ``make equivalence-bad``, which are not part of ``make
signoff``. Both ran on the same layout in the main checkout (r17 and the tool layer's log excerpts).

After the release
-----------------

Commit 1943bbe, after the release, moved the three single-port memory models onto one shared model body and gave
the bench one task for a start on what the memories hold. Neither changes what a run does. On that commit
sign-off's design, bench, coverage, gatesim and mutants checks passed with the same figures (lines 99.5%,
branches 99.2%, mutants 96.7% and 100%, survivor 23 alone), and ``make bench``, ``make bench-bad-checks``
and ``make periphery-test`` passed. The whole release run was not repeated on it.

``.ci/run`` then passed on a fresh clone of 558d2a4, the README commit after it, in 23.2 minutes (function
202 s, flow and unit tests 407 s, flow checks 40 s, layout and netlist checks 468 s, early 274 s).
