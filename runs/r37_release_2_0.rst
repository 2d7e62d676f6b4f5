r37: release 2.0 from a fresh clone, with the readies' mend
===========================================================

A fresh clone of the release commit 13708c9, with an empty build folder and an empty environment (``env -i``
with ``PATH`` and an empty ``HOME``), ran ``make signoff`` in 99 minutes and gave SIGNOFF PASS for release
2.0 with the release bars. CI ran on another clone beside it for 40 minutes of that time. The clone lay
outside the project's checkout, where sign-off finds no lock to compare, so the lock check was not
applicable in this run; ``signoff lock`` in the checkout gave LOCK PASS (414 locked files, no pending row off
the locked list).

The flow rebuilt releases 1.0, 1.1 and 1.2 and held each to its sums (three OK each), and built release 2.0
from synthesis to its last round. Release 2.0's synthesized netlist, routed DEF and routed netlist are byte
for byte those of r35 and r36::

    838375d558b895a7ea9c638755e8da4c8e1d3dc75aefea6c50dca82ad5c33882  build/synth_2_0/trsv.v
    233b754fe7b54f8d692f7a220e5e9c78128fa4ed0047e4ae3ec36a04bb9302ac  build/ports_2_0/trsv.def
    71024916a67ac321ab0542cf4fa2107dab97a6e4c2aa6d3d5192ab3da547a733  build/ports_2_0/trsv.v

Every own check passed: the three release sums, check-floorplan (15 passed) and check-final (14 passed),
check-route (0 router violations in 4 stages, the last round's timer +2.8 ps of setup at SS and +6.5 ps of
hold at FF), release 2.0's release tests (12 bench runs, model and unit tests, four-state RTL), the scan
shift through 16 chains, the four-state simulations on the four synthesized netlists and the routed one,
equivalence (exit 0 after 43 s), the gather, sequencer and adder and multiplier proofs with their bad copies,
check-bench-2-0 (4,686 files) and its bad input, the clear-reset test and its bad input, and the readies
test and its bad input.

Sign-off, without the lock line (not applicable, as above) and the seconds of each check:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed

The record check held all 22 figures to ``runs/signoff.csv``, and the figures line equals r36's: setup
+2.68 ps, hold +6.38 ps, 162.11 mW, 59,471 cells synthesized, 822.83 ns.
