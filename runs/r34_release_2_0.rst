r34: release 2.0 from a fresh clone
===================================

A fresh clone of the release commit 8da24bc, with an empty build folder and an empty environment (``env -i``
with ``PATH`` and an empty ``HOME``), ran ``make signoff`` in 105.0 minutes and gave SIGNOFF PASS for all four
configurations with the release bars. The clone lay outside the project's checkout, where sign-off finds no
lock to compare, so the lock check was not applicable in these runs; ``signoff lock`` in the checkout gave
LOCK PASS (414 locked files, no pending row off the locked list).

The flow rebuilt release 1.0 from synthesis and held its synthesized netlist, routed DEF and netlist to their
sums, applied release 1.1's ECO and held its three files to r22's sums, applied release 1.2's metal ECO, and
built release 2.0 from synthesis to its hold ECO in release 1.2's die. Release 2.0's synthesized netlist,
routed DEF and routed netlist are byte for byte those of r33::

    2e95b49ff1451cd7d63eeedfb74cd572143fbe5d81d21e2469af40ad05272505  build/synth_2_0/trsv.v
    47a48be26a9740deae2ebb6a4e01b2a1f1ee8e409dd182bc3d3a7404e63f4774  build/hold_2_0/trsv.def
    488e35a78d2356c8bf03d80cb716da58123e6f7fdad7d94b4364bd6aa1ec96e2  build/hold_2_0/trsv.v

Release 2.0's six views equal the committed ``views/``, and the views of releases 1.1 and 1.2, rebuilt from
their layouts, equal ``release/1.1/views`` and ``release/1.2/views`` (18 of 18 files). Every own check passed:

- check-release-1.0 and check-release-1.1, three sums OK each;
- ``eco-1-2``, and ``eco-1-2-bad``, where the derivation's proof failed on the swapped patch, as it must;
- check-floorplan (15 passed) and check-final (14 passed) on release 2.0, with the starting utilization of
  62.0% judged on the placement, and check-route with 0 router violations in the route, spares, setup and
  hold stages and the flow timer's setup +2.6 ps at SS and hold +6.2 ps at FF;
- ``make bench``, 11 runs on release 1.0's RTL, and the tests of releases 1.1, 1.2 and 2.0, 12 runs each,
  with the model tests and the unit tests;
- the scan shift through 16 chains (1,941 bits a chain, 0 errors), and the four-state simulations on the RTL,
  on the synthesized netlists of all four releases and on release 2.0's routed netlist;
- ``make equivalence`` on release 2.0's routed netlist against its RTL, exit 0 after 12 s;
- ``make gather-proof`` (lemmas, moves, steps, prove and cover) and ``make sequencer-proof`` (rules, items,
  cover), all PASS, and their bad copies, which failed on ``a_queue_bound``, ``a_pop_complete`` and
  ``a_item_count`` as they must;
- ``make fp-equivalence``, the adder and the multiplier equal to release 1.2's, and its bad copies, which
  failed;
- ``make check-bench-2-0``, 4,686 files equal to the locked copy, and its bad input, which failed on the
  edited latency package;
- ``make clear-reset-test`` on releases 1.2 and 2.0 in both simulators (3 clears not done and 6 done once),
  and its bad input, which failed on the register block that clears the count on the reset.

Sign-off, four configurations, three side by side at three jobs each::

    SIGNOFF PASS trsv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trsv-1.1: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS trsv-1.2: 31 passed; not applicable: lock, antenna, levels
    SIGNOFF PASS trsv-2.0: 31 passed; not applicable: lock, antenna, levels

Release 2.0's report, without the lock line (not applicable, as above) and the seconds of each check:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS trsv-2.0: 31 passed; not applicable: lock, antenna, levels

Each record check held the main figures to ``runs/signoff.csv``: 18 of 18 for release 1.0, 19 of 19 for
release 1.1, 21 of 21 for release 1.2 and 22 of 22 for release 2.0 (r32). Each configuration's figures line
is the same, character for character, as in r33. Release 2.0's figures: setup +2.4 ps at SS, hold +4.7 ps at FF, 1,070
cycles in 822.83 ns against 850, 162.01 mW, 56,532 cells synthesized, 29 of 30 mutants caught (survivor 24),
8 of 8 faults, and the frozen check with ports, pins, pin order and outline unchanged against release 1.2's
routed DEF.
