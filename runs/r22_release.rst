r22: release 1.1 from a fresh clone
===================================

A fresh clone of the release commit 9710209, with an empty build folder, ran ``make signoff`` in 66.6
minutes. The flow rebuilt release 1.0 from synthesis to the hold ECO, synthesized the release 1.1 RTL,
derived and applied the ECO (100 endpoints, 42 registers, 308 cells, 132 nets reused, as in r21), repaired
setup and hold, and wrote the views, the GDS and the pictures. Release 1.0's synthesized netlist, routed DEF
and netlist matched their sums, and release 1.1's routed DEF, netlist and six views came out identical,
byte for byte, to those of r21 in the main checkout. Every own check passed:

- check-release-1.0, three sums OK;
- check-floorplan and check-final, 15 of 15 each, and check-route;
- ``make bench`` with the latency probes, 12 of 12;
- the scan shift (16 chains) and the four-state simulations on the RTL and both netlists;
- ``make equivalence``, exit 0 after 218 s on 8 threads.

Sign-off then ran with the release bars (``signoff run signoff/trsv.toml -j 8 --release``):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       5 of 5 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS trsv: 32 passed; not applicable: antenna, levels

The record check compared the main figures with r21's ``runs/signoff.csv``, and every one was equal. The
figures are those of r21: setup +21.4 ps at SS, hold +7.5 ps at FF and +18.7 ps at SS, IR drop 2.05% on
VDD and 2.16% on VSS, 154.8 mW, port skew 20.0 ps with a mean insertion of 256.7 ps, coverage 99.6% of lines
and 99.3% of branches, mutants 96.7% and 100% (survivor 23 alone), faults 10 of 10, and the frozen check
with 0 changes, 705 cells added and 840 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (r20)
     - Release 1.1 (r22)
   * - Checks passed
     - 30
     - 32 (frozen and faults now apply)
   * - Whole run, fresh clone
     - 58 minutes
     - 66.6 minutes

CI
--

``.ci/run`` passed on a fresh clone of 9710209 with an empty environment in 26.6 minutes, within the
30-minute bound. Its first 13 minutes ran beside the last checks of the release run (timing reports,
constraints and faults, on a few cores).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - What ran
   * - function
     - 199
     - sign-off's lock, design, bench, coverage and mutants checks
   * - bad-inputs
     - 0
     - floorplan and route checks on their bad inputs, both failing as they must
   * - flow-and-unit
     - 539
     - release 1.0's layout, the release 1.1 synthesis and ECO and the hand-off views, beside the model, FP,
       periphery and ``make bench`` tests (381 s for release 1.0's flow alone in r20)
   * - flow-checks
     - 48
     - ``check-release-1.0``, ``check-floorplan``, ``check-final`` and ``check-route``
   * - layout-and-netlist
     - 545
     - sign-off's routing, macros, grid and rebuilt checks, beside ``make equivalence`` (exit 0 after 239 s),
       ``make scan-sim`` and ``make xprop-sim``
   * - early
     - 264
     - ``signoff run --early`` on release 1.0's placed DEF

Not run in this release run: ``make read-views``, ``make equivalence-bad`` and ``make bench-sim``, which are
not part of ``make signoff``. All three ran on the same layout in the main checkout (r21).

After the release
-----------------

A review of the change after the release merged code that it had written twice. ``flow/eco_repair.tcl``
repeated release 1.0's ECO round, so ``flow/eco.tcl`` now takes the repair and the list of cells it may size,
and runs every ECO round of both releases. The steps that the ECO scripts share moved into
``flow/routed.tcl``. ``flow/picture.tcl`` draws the spare-cell map too, the netlist reader lost the structural
signatures that the patch no longer uses, and the deadline run checks an error solve's end with the bench's
own ``check_error``. None of this changes a check, a bound or an expected value.

The flow was rebuilt from the route stage on, twice, in the main checkout (commits 7c5679e and 0c3717a).
Release 1.0's sums were OK, and release 1.1's patch file, DEF, netlist, SPEF, the six views and the spare
map came out identical, byte for byte, to those signed off above. check-final passed 15 of 15 and
check-route passed. ``make bench`` and ``make bench-sim`` passed their 12 runs on 181e675, and sign-off's
checks that read the bench and the netlists ran again on it
(``signoff run signoff/trsv.toml --only design,bench,coverage,gatesim,faults,frozen,rebuilt -j 8 --out build/signoff/review``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  design       14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PARTIAL trsv (not signed off): 7 passed

Coverage stayed at 99.6% of lines and 99.3% of branches. The whole release run was not repeated on these
commits.

``.ci/run`` on a fresh clone of 590dbea, the records commit after the review, passed but took 30.5 minutes,
over its 30-minute bound (function 206 s, flow and unit tests 637 s, flow checks 58 s, layout and netlist
checks 630 s, early 298 s; the same steps took 199, 539, 48, 545 and 264 s on 9710209). Commit 31eaa1e runs
the early check beside the layout and netlist checks, three jobs at a time, with every check kept. On a
fresh clone of 31eaa1e ``.ci/run`` passed in 19.2 minutes: function 179 s, bad inputs 1 s, flow and unit
tests 503 s, flow checks 34 s, layout, netlist and early checks 435 s.
