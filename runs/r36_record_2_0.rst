r36: release 2.0 recorded with the readies' mend
================================================

``make signoff-record`` (release 2.0 alone, five jobs) on the layout of r35, with the views and pictures of
commit ac59539, ran sign-off's whole set on release 2.0 in 68 minutes, beside ``make own-checks`` and
``make read-views``, and wrote its 20 main figures to ``runs/signoff.csv``::

    SIGNOFF PASS trsv-2.0: 31 passed; not applicable: antenna, levels, record
    figures: bench_solve_cycles=1070 bench_result_cycles=14 ... synth_cells=59471 ... power_mw=162.11
             period_ns=0.769 setup_slack_ns=0.002679 hold_slack_ns=0.006375 ... solve_ns=822.83

A first try on commit 1ffc721 was stopped, because ``make own-checks`` beside it found the register-port
unit test failing on the copy's new register-block port (da0f51b mends it with the same netlist). A second
try, on da0f51b, was stopped before its checks ended, because the committed views were still the old
layout's and the rebuilt check would have failed; ac59539 commits the new ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32, before the mend
     - r36
   * - Setup slack at SS, functional mode
     - +2.4 ps, ``bxo_ready`` to ``in_flight[1]``
     - +2.7 ps, ``bxo_ready`` to ``bxo_word[30]``
   * - Setup slack at SS, shift mode
     - +163.2 ps
     - +225.2 ps, on the ``rst_n`` bound
   * - Hold slack at FF and SS
     - +4.7 and +11.3 ps
     - +6.4 and +13.9 ps
   * - Port skew and mean insertion, ``clk`` at SS
     - 15.9 and 255.4 ps
     - 13.3 ps (limit 38.45) and 261.7 ps
   * - IR drop, VDD and VSS
     - 2.16% and 2.28%
     - 2.16% and 2.28%, at vector bank 2
   * - Power on the workload at TT
     - 162.0 mW
     - 162.1 mW, 147.3 mW of it in the SRAMs (estimate), 917 nJ a workload
   * - Solve, cycles and time
     - 1,070 cycles, 822.8 ns
     - 1,070 cycles, 822.8 ns
   * - Result loop by the bench's count
     - 14 cycles
     - 14 cycles
   * - Coverage, lines and branches
     - 99.57% and 98.42%
     - 99.57% and 98.42%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30 (survivor 24), 20 of 20
   * - Faults planted in what the release changed
     - 8 of 8
     - 8 of 8
   * - Cells synthesized and placed
     - 56,532 and 70,504
     - 59,471 and 72,280
   * - Frozen ports, pins, pin order and outline
     - 0 changes
     - 0 changes

Synthesis kept a different one of its candidate netlists for the mended RTL, which is where the 2,939 added
cells come from: a trial synthesis of the same copy without ``rtl_readies.patch`` gave 56,550 cells. The new
netlist met every limit after the layout, and was not analysed further.

What the record leaves open
---------------------------

- Setup slack is 2.7 ps, on the exchange's ready. The flow's last round reads the port paths as sign-off does
  (r35), but the rounds before it do not.
- Mutant 24 survives, as in r32. No bench run reads the cycle counters in the cycle after a start.
- The sign-off faults check plants no fault in the readies' mend, because the locked bench does not see the
  fault it mends. ``make start-readies-test-bad`` shows the directed test failing on release 1.2's RTL.
