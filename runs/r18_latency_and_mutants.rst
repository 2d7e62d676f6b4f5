r18: latency checks, directed cases and mutant tests
====================================================

The testbench now shows both latency bounds of the requirements on every row, has directed cases for review
rows S5 and S6, and catches three of the four mutants that survived r15. The RTL and the layout are unchanged.
Sign-off's function checks ran on the bench of commit 77517ee, in the main checkout
(``signoff run signoff/trsv.toml --only design,bench -j 8`` and ``--only coverage,mutants,gatesim -j 8``).

Latency
-------

Probes bound into the sequencer, the register file and the lanes hold every operand read to one cycle and
measure every row from the cycle of its last operand read to the first cycle in which a beat could read its
result (Specification, Pipeline and latency). Every run of ``make bench`` measured 13 cycles on its worst row,
in Verilator and in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Worst row (cycles)
   * - workload
     - 768
     - 13
   * - chains
     - 64
     - 13
   * - refill16
     - 96
     - 13
   * - hazards
     - 488
     - 13
   * - random
     - 886
     - 13
   * - errors
     - 899
     - 13
   * - fp
     - 27
     - 13
   * - backpressure, reset_compute, reset_register
     - 66 each
     - 13
   * - ports
     - 99
     - 13

Each check failed on its bad input. ``make bench-bad-operand`` adds one register in front of the lane
operand register, and ``fp`` stops with::

   1054.994 ns: ERROR [operand read] lane 0 operand 00000000, but window 0 entry 2 held 3f800000 one cycle before

``make bench-bad-result`` delays the writeback by three cycles, the smallest delay that breaks the bound with
rows at 13, and ``chains`` stops with::

   734.289 ns: ERROR [result bound] unknown 743 readable 16 cycles after its last operand read at 721.794 ns, limit 15

Sign-off's design check refuses the probes (``fail bench/inside: 3 places where the bench reaches inside the
design``), because a bind counts as reaching inside the design. They are therefore built by ``make bench`` and
``make bench-sim`` only, and CI runs ``make bench``. Sign-off's ``bench_max_result_cycles`` stays the chains
estimate at the ports, 14.

Cases and mutants
-----------------

- ``hazard_list_order`` (S5, run ``hazards``) and ``error_7_duplicate`` (S6, run ``errors``) are written by the
  model from the two counterexample traces. The second ends in the WATCHDOG error with ERROR_BEAT 1, and ``good_small``
  after it is right.
- The Interface document now states which transfers taken as ``rst_n`` takes hold reach their memory, and
  ``reset_exchange`` in run ``reset_compute`` tests the exchange-in rule.
- Own models of the four memory macros fail a run at any enable while ``test_mode`` is high or while the block
  is idle. A first version bound the checks into the kit's models, which sign-off refused as above. The models
  need no bind, so every sign-off simulation runs them.
- ``ports`` takes a solve's output with ``test_mode`` high, then solves again on the banks (``good_small_again``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r18
   * - Mutants caught, all
     - 90% (27 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control logic
     - 95% (19 of 20)
     - 100% (20 of 20)
   * - Lines, branches covered
     - 99.54%, 99.25%
     - 99.54%, 99.25%
   * - Netlist runs (gatesim)
     - 22 of 22
     - 22 of 22

Mutants 7 (``reset_compute``), 16 (``ports``) and 92 (``fp``) are caught. Mutant 23 survives: it sticks a
bit of item-queue slot 5, which no program reaches. The Refill section of the specification gives the bound
of five items and its reasoning, which rests on an exhaustive search of an abstract model
(``model/queue_bound.py``), not on a proof over the RTL. ``make bench`` asserts the bound in every run.
``make bench-bad-checks`` runs each new check once on a copy with one fault, and each fails with its own
message.

Not checked
-----------

- The memory checks see test mode only with functional traffic. A scan shift rewrites every flop, which the
  port checks would take for faults, so enables during shift are not checked.
- The rule for a factor-load word taken one edge before the reset takes hold is stated but not tested.
- The result probe stops at the register file's writeback input, so a fault that delays only the bank write
  would not show in it.
