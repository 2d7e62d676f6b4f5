r32: release 2.0 recorded
=========================

``make signoff-record SIGNOFF_CONFIGS=trsv_2_0 SIGNOFF_JOBS=6`` on commit 7d789cd's layout (run i of r31,
rebuilt by ``make layouts`` with the views and pictures of that commit) ran sign-off's whole set on
release 2.0 in 27.9 minutes and wrote its 20 main figures to ``runs/signoff.csv``::

    SIGNOFF PASS trsv-2.0: 31 passed; not applicable: antenna, levels, record
    figures: bench_solve_cycles=1070 bench_result_cycles=14 ... synth_cells=56532 ... power_mw=162.01
             period_ns=0.769 setup_slack_ns=0.002358 hold_slack_ns=0.004684 ... solve_ns=822.83

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r26, 833 ps)
     - Release 2.0 (r32, 769 ps)
   * - Setup slack at SS, functional mode
     - +21.4 ps
     - +2.4 ps, ``bxo_ready`` to ``u_vector_io.in_flight[1]``
   * - Setup slack at SS, shift mode
     - +79.1 ps on the ``rst_n`` bound
     - +163.2 ps
   * - Hold slack at FF and SS
     - +7.8 and +18.7 ps
     - +4.7 and +11.3 ps
   * - Port skew and mean insertion, ``clk`` at SS
     - 20.0 and 256.7 ps
     - 15.9 ps (limit 38.45) and 255.4 ps
   * - IR drop, VDD and VSS
     - 2.05% and 2.16%
     - 2.16% and 2.28%, at vector bank 2
   * - Power on the workload at TT
     - 154.8 mW
     - 162.0 mW, 147.3 mW of it in the SRAMs (estimate)
   * - Solve, cycles and time
     - 1,070 cycles, 891 ns
     - 1,070 cycles, 822.8 ns (``solve_ns``, bound 850)
   * - Result loop by the bench's count
     - 14 cycles
     - 14 cycles
   * - Coverage, lines and branches
     - 99.55% and 99.27%
     - 99.57% and 98.42%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Faults planted in what the release changed
     - 17 of 17
     - 8 of 8
   * - Cells synthesized and placed
     - 56,667 and 68,280
     - 56,532 and 70,504
   * - Frozen ports, pins, pin order and outline
     - 0 changes (with base layers)
     - 0 changes against release 1.2's routed DEF

What the record leaves open
---------------------------

- The functional setup slack is 2.4 ps, on the exchange's ready. The exchange-in and exchange-out pins
  hold the block's worst paths: 229 ps inside the block carry the pin's buffer, the hold buffers that the
  fast corner's 0 ps minimum delay needs, and the clock's OCV, about 10% of 255 ps at SS.
- The survivor is mutant 24, ``u_gather.q_entry[3]`` stuck at 0, which is bit 3 of item-queue slot 5. The
  gather proof shows that slot 5 never holds a queued item, and the sequencer proof now shows that the
  sequencer keeps the rules that the gather proof assumes. Sign-off's mutant run still counts it.
- Branch coverage lost the two arms of the counters' read in the clear cycle (``trsv_csr.sv`` lines 340
  and 341): no bench run reads SOLVE_CYCLES or STALL_CYCLES in the cycle after a start. A mutant there would
  survive the locked bench.
- SRAM power and timing are typical-only estimates, as in every release.
