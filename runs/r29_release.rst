r29: release 1.2 from a fresh clone
===================================

A fresh clone of the release commit 6e954a3, with an empty build folder and an empty environment
(``env -i`` with ``PATH`` and an empty ``HOME``), ran ``make signoff`` in 73.3 minutes and gave SIGNOFF PASS
for every configuration with the release bars.

The flow rebuilt release 1.0 from synthesis and held its synthesized netlist, routed DEF and netlist to
their sums. It applied release 1.1's ECO and held its three files to r22's sums, and applied release 1.2's
metal ECO. Release 1.2's routed DEF and netlist came out identical, byte for byte, to those of r25 and r26
in the main checkout. The six views of release 1.2 equal the committed ``views/``, and release 1.1's six,
rebuilt from its layout, equal ``release/1.1/views``. Every own check passed:

- check-release-1.0 and check-release-1.1, three sums OK each;
- ``eco-1-2``, and ``eco-1-2-bad``, where the derivation's proof failed on the patch with the OAI21's A1
  and B swapped, as it must;
- check-floorplan and check-final, 15 of 15 each, and check-route with 0 router violations in every stage;
- ``make bench`` and the tests of both ECO releases, 12 runs each with the latency probes;
- the scan shift through 16 chains, and the four-state simulations on the RTL, on the netlists of the three
  syntheses and on the ECO's netlist;
- ``make equivalence`` on the ECO netlist against release 1.2's RTL, exit 0 after 171 s;
- ``make gather-proof`` (lemmas, moves, steps, prove and cover, all PASS), and ``make gather-proof-bad``,
  which failed on ``a_queue_bound`` as it must.

Sign-off, three configurations side by side at three jobs each::

    SIGNOFF PASS trsv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trsv-1.1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS trsv-1.2: 32 passed; not applicable: antenna, levels

Release 1.2's report:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   PASS  faults       17 of 17 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS trsv-1.2: 32 passed; not applicable: antenna, levels

Each record check held the main figures to ``runs/signoff.csv``: 18 of 18 for release 1.0, 19 of 19 for
release 1.1 (r22 and r28) and 21 of 21 for release 1.2 (r26). The figures lines of release 1.1 and 1.2 are
the same, character for character, as those of their record runs r28 and r26. Release 1.2's figures are: setup +21.4 ps at SS, hold +7.8 ps at FF and +18.7 ps at SS, IR drop 2.05% on
VDD and 2.16% on VSS, 154.8 mW, port skew 20.0 ps with a mean insertion of 256.7 ps, 29 of 30 mutants
caught (survivor 23), 17 of 17 faults, and the frozen check with ports, pins, pin order, outline and base
layers unchanged against release 1.1.
