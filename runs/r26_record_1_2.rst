r26: release 1.2's record run
==============================

With r25's ECO as the flow's last stage (commit ee8aefa), ``make signoff-record SIGNOFF_CONFIGS=trsv_1_2
SIGNOFF_JOBS=5`` rebuilt the views of both ECO releases and ran a whole sign-off of release 1.2 that writes
its main figures to ``runs/signoff.csv``. It took 33 minutes. The build folder held r25's layouts, so the
layout stages were not run again here. Release 1.1's rebuilt views equal the copies of r22's in
``release/1.1/views`` byte for byte.

::

    PASS  rebuilt      6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       17 of 17 items passed
    figures: bench_solve_cycles=1070 bench_result_cycles=14 bench_refill16_solve_cycles=150 bench_overrun_solves=6
      bench_lost_overruns=0 bench_clear_ack_cycles=4 synth_cells=56667 ... setup_slack_ns=0.021369 hold_slack_ns=0.007811
    SIGNOFF PASS trsv-1.2: 31 passed; not applicable: antenna, levels, record

The other 15 checks passed as well (lock, placement, size, grid, structure, parasitics, electrical, power,
corners, routing, macros, rtl, exceptions, constrained, sdc).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r22)
     - Release 1.2 (r26)
   * - Setup slack, worst of both modes at SS
     - +21.4 ps
     - +21.4 ps, the same accumulator path
   * - Hold slack at FF and SS
     - +7.5 and +18.7 ps
     - +7.8 and +18.7 ps, the same paths
   * - Port skew and mean insertion, ``clk`` at SS
     - 20.0 and 256.7 ps
     - 20.0 and 256.7 ps
   * - IR drop, VDD and VSS
     - 2.05% and 2.16%
     - 2.05% and 2.16%
   * - Power at TT on the workload
     - 154.8 mW
     - 154.8 mW
   * - Coverage, lines and branches
     - 99.6% and 99.3%
     - 99.55% and 99.27%
   * - Mutants caught, all and control
     - 96.7% and 100%
     - 29 of 30 (96.7%) and 20 of 20
   * - Frozen check
     - placement kept, 705 cells added
     - ports, pins, pin order, outline and base layers kept, 0 changes

The goals hold the ``deadline`` run's own figures: 6 solves overran, as the model counts, no overrun was
lost between a read and the clear after it, and the slowest clear was acknowledged 4 cycles after its
request, against a bound of 8. Mutant 23 survives, as in release 1.1. The synthesized cell count of the
release 1.2 RTL, 56,667, is only the equivalence reference, since the layout is release 1.1's.

After the run, ``make check-final`` gave an SLVT share of 18.9% and hold buffers at 4.0% of the cell area,
and ``make check-route`` passed on the ECO's summary, with 0 router violations in every routed stage.
Release 1.2's own testbench with its latency probes (``make -C build/source_1_2 bench``) passed its 12
runs: every lane operand was read one cycle after its registered index, and every row's result reached the
file and the vector bank within 13 cycles. ``make read-views`` read the committed release 1.2 views as the top level would: every model arc lies
within 0.1 ps of release 1.1's (r21), and the SDC views on the routed netlist give 14.9 ps of setup and
8.8 ps of hold at SS in the functional mode, as in release 1.1, with the same 42 unconstrained endpoints.

Not run here: the release bars. The release run from a fresh clone is recorded separately.
