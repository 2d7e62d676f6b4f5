r16: CI and make signoff on a fresh clone
=========================================

A fresh clone of commit 8ac3700 ran ``.ci/run`` with an empty environment (no ``HOME``, ``PATH`` alone)
and an empty build folder, and then ``make signoff`` in the same checkout, moved beside the project's
other folders after CI, with the README commit 64c2f0e pulled in. That commit changes no input of the
build.

CI
--

``make ci`` passed in 27.7 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - What ran
   * - function
     - 256
     - sign-off's design, bench, coverage and mutants checks (lock not applicable without the lock folder)
   * - unit
     - 132
     - model, FP and periphery tests, each also failing on its bad input
   * - bad-inputs
     - 1
     - floorplan and route checks on their bad inputs, both failing as they must
   * - flow
     - 384
     - synthesis to the ECO and the hand-off views, 8 threads
   * - flow-checks
     - 54
     - ``check-floorplan`` and ``check-final`` (15 items each), ``check-route``
   * - layout
     - 497
     - sign-off's routing, macros and grid checks on the routed layout
   * - early
     - 302
     - ``signoff run --early`` on the placed DEF
   * - equivalence
     - 30
     - ``make equivalence`` on the ECO's netlist, exit 0
   * - netlist-simulation
     - 4
     - scan shift through 16 chains and four-state runs on the RTL, synthesized and routed netlists

The clone's final and ECO DEF, netlists, SPEF, LEF and both Liberty views were identical, byte for byte,
to those of the r14 build in the working folder. The GDS files have the same size and differ in 1,782 bytes,
all in the date fields of the library and cell headers.

make signoff
------------

``make signoff`` took 56 minutes: the views and picture (up to date after CI), the own checks and the
whole sign-off run with ``--record``. All own checks passed (``check-floorplan`` and ``check-final`` with
15 items each, ``check-route``, ``scan-sim``, ``xprop-sim`` on three netlists, ``equivalence`` exit 0), and
sign-off gave::

   PASS  lock         2 of 2 items passed
   ...
   PASS  mutants      2 of 2 items passed
   PASS  sdc          23 of 23 items passed
   figures: bench_solve_cycles=1070 bench_result_cycles=14 bench_refill16_solve_cycles=150 synth_cells=55521
            die_area_um2=40956 core_area_um2=39893 cell_area_um2=9997.6 wire_length_um=6.0407e+05
            power_mw=154.68 period_ns=0.833 setup_slack_ns=0.021407 hold_slack_ns=0.008143
   SIGNOFF PASS trsv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of r15 (``runs/signoff.csv`` is unchanged), so the design is signed off
from a clean checkout.

Later clean-ups
---------------

Commits 569dc94 and c5c6730 merged repeated script code: one slow-corner Liberty list for synthesis and
the equivalence job, one variable for the last routed stage, and shared routing procedures for the routing
and ECO stages. Synthesis, routing, final and ECO were run again in the working folder. The synthesized
netlist and every DEF, netlist, SPEF and view of the later stages came out unchanged, byte for byte. A fresh clone of
c5c6730 passed ``.ci/run`` in 24.7 minutes (function 215 s, unit 84 s, flow 326 s, flow checks 38 s,
layout 503 s, early 275 s, equivalence 33 s, netlist simulation 5 s), with the same ECO DEF, netlist and
SPEF. The whole sign-off run was not repeated after these commits. Of the inputs that it reads, only one
reason string in the sign-off configuration changed after r16 (commit b4f6c1e).
