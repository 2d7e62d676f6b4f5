r21: release 1.1 by functional ECO
===================================

Release 1.1 adds the deadline monitor to release 1.0's routed layout. The flow rebuilds release 1.0 from
``release/1.0/trsv_csr.sv`` and the unchanged units, and ``make check-release-1.0`` found its synthesized
netlist, routed DEF and netlist equal to the sums of the release run r20. Synthesis of the 1.1 RTL
(``build/synth_1_1``) gave 57,315 cells against 55,521, because it maps the whole design again. The ECO
itself adds far fewer.

Patch
-----

``flow/eco_patch.py`` compared the two synthesized netlists endpoint by endpoint. Every unchanged endpoint
simulated alike in both from 4,096 random register and port values::

   endpoints changed: 100
   endpoints of the old netlist that the new one lacks: 0
   new registers: 42
   new logic cells: 308
   old nets used in place of new logic: 132
   proofs: proved 132, differ 20, too_wide 102

The 100 endpoints are the 42 new registers (clock and data) and the data inputs of read-data bits 0 to 15.
The new registers are DEADLINE (16), OVERRUN, its step register, OVERRUN_COUNT (16), write-data capture bits
11 to 15 on ``clk`` and request bits 11, 14 and 15 on ``reg_clk``.

Four layouts were needed before the patch was right and the released paths kept their slack. The first
three have rows r21a to r21c in ``runs.csv``. Their sign-off runs were partial, each with its own output
folder, and none was recorded:

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Layout
     - What the checks found
     - Change
   * - r21a
     - check-final: the 39 new ``clk`` flops all went into chains 3 to 5 (630 to 647 flops), and the spare
       flops counted as in no chain. A whole sign-off run, not recorded, failed: ``equiv`` found read-data
       bits 9 and 10 different from the 1.1 netlist, the gate-level bench read wrong STALL_CYCLES, hold
       missed by 11.4 ps at FF on a new scan link, 114 nets had no parasitics, and ``rst_n`` and three unread
       write-data pins met the new logic without a buffer. The equivalence job failed at ``reg_rdata[10]``
       (exit 1).
     - Stitching fills only chains shorter than the shortest plus eight. The chain check passes over spare
       flops. Nets are reused from the routed netlist, proved against it: 169 of its cells keep their
       synthesized names but compute other functions after the layout's repairs. New names escape their
       brackets as the released ones do. Unread ports get an input buffer.
   * - r21b
     - Equivalence job exit 0. Sign-off's frozen, electrical, parasitics and slack checks passed, but setup
       slack was +7.7 ps, on the shift mode's one-period bound from ``rst_n`` to ``response_data[29]``: eight
       new loads on one reset-gating net.
     - A routed net is reused only while it keeps 12 loads or fewer.
   * - r21c
     - The same four checks passed with setup +3.9 ps, now from ``rst_n`` to ``u_factor_load.block_write[1]``,
       which had 96.6 ps in release 1.0. The new wires to the ``rst_n`` buffer and the inverter behind it
       added 5 and 7 fF.
     - A buffer beside the driver takes the new loads of a released net loaded from more than 10 um away
       (49 nets).
   * - r21
     - Setup +21.4 ps, hold +7.5 ps. Every check below.
     -

The count of overrunning solves first stepped in the same cycle as OVERRUN. On the first patched layout that
path, from SOLVE_CYCLES through the compare into the incrementer, missed setup by 22 ps before repair, so the
count now steps one edge later (RTL commit b97cd33, specification updated).

Layout
------

``flow/functional_eco.tcl`` placed the new cells in free sites with every released cell locked, hung the
new flops on the nearest tree leaves within 8 ps of one arrival, stitched them into the chains, added the
spare cells and routed the changed nets. ``flow/eco.tcl``, release 1.0's ECO round, then repaired setup and hold on the
extracted wires, with release 1.0's cells held. The flow's own figures, from the stage summaries (before the repairs, the new paths still missed setup on the ECO stage's first extraction):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells added
     - Nets routed again
     - Router violations
   * - Release 1.0 (``build/eco``)
     - 15.0
     - 12.0
     -
     -
     - 0
   * - Patch, spares, routing (``build/eco_1_1``)
     - -46.2
     - 0.9
     - 732 (403 patch, 329 spare)
     - 718
     - 0
   * - Setup repair (``build/setup_1_1``)
     - 14.9
     - 0.7
     - 0 (17 new cells resized)
     - 59
     - 0
   * - Hold repair (``build/hold_1_1``)
     - 14.9
     - 12.0
     - 13
     - 26
     - 0

The new flops' clock arrivals at SS lie within 1.4 ps of the range of the released flops on their leaves
(``build/eco_1_1/new_flops.txt``). ``make check-final`` passed 15 of 15 with chains of 630 to 638 flops,
SLVT at 18.9% and hold buffers at 4.0% of the cell area, and ``make check-route`` passed.

Sign-off
--------

``signoff run signoff/trsv.toml -j 8 --record --out build/signoff/r21`` on commit ac33419 (documents aside), main checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trsv: 31 passed; not applicable: antenna, levels, record

The frozen check found 0 changes in ports, pins, pin order, outline and placement, with 705 cells added, none
removed, moved or resized, and 840 nets rerouted. The figures beside release 1.0's (r20):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r20)
     - Release 1.1 (r21)
   * - Setup slack, SS
     - +21.4 ps
     - +21.4 ps, the same accumulator path
   * - Hold slack, FF / SS
     - +8.1 / +18.6 ps
     - +7.5 / +18.7 ps, the same paths
   * - Shift mode, ``rst_n`` bound at SS
     - +96.6 ps
     - +79.1 ps
   * - Port skew, clk at SS
     - 20.2 ps, mean insertion 256.5 ps
     - 20.0 ps, mean insertion 256.7 ps
   * - IR drop, VDD / VSS
     - 2.05% / 2.16%
     - 2.05% / 2.16%
   * - Power at TT, workload
     - 154.7 mW
     - 154.8 mW
   * - Synthesized cells
     - 55,521
     - 58,530 (a new synthesis of the whole RTL)
   * - Placed cells
     - 67,535
     - 68,280
   * - Cell area
     - 9,997.6 um2
     - 10,077.5 um2
   * - Wire length
     - 604,074 um
     - 610,057 um
   * - Coverage, lines / branches
     - 99.5% / 99.2%
     - 99.6% / 99.3%
   * - Mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%, survivor 23 alone
   * - Faults
     - none listed
     - 10 of 10 caught
   * - solve_cycles, result cycles
     - 1,070, 14
     - 1,070, 14

The hold slack at FF fell by 0.6 ps on release 1.0's own worst path, from ``rhs_data[57]``: the constraints'
reference register for the ports moved with the tree's mean arrival (``u_regfile.g_entry[54]`` in place of
``g_entry[57]``, 0.3 ps earlier), and the capture leaf's upper tree carries the new flops' load (0.3 ps later).
The shift mode's ``rst_n`` bound lost 17.5 ps to the load of the one isolating buffer on that net and stays
the shift mode's worst path, 58 ps above the functional mode's worst.


The record renews ``runs/signoff.csv``, because synthesis of the 1.1 RTL moved the synthesized cell count by
more than 2%.

Also run on this layout
-----------------------

- ``make own-checks``: check-release-1.0 (3 sums OK), check-floorplan and check-final (15 of 15 each),
  check-route, ``make bench`` (12 runs), the scan shift (16 chains) and four-state simulations, and the
  equivalence job (exit 0 in 296 s on 4 threads).
- ``make equivalence-bad``: exit 1 in 189 s, as it must.
- ``make model-test``, ``make fp-test``, ``make periphery-test`` and the bad inputs ``bench-bad-bank``,
  ``scan-sim-bad-enable`` and ``periphery-bad-factor-load`` passed.
- ``make read-views`` read the committed views in six sessions without an error or a new warning: worst
  setup and hold 14.9 and 8.8 ps at SS in the functional mode, 63.3 and 8.8 ps in shift mode, and 42
  unconstrained endpoints, which the integration notes list. The timer names the 9 spare flops as unclocked.
- ``make bench-sim``: all 12 runs gave BENCH PASS in the simulator, four-state.
- Not run on it: ``make model``, the protocol models, which the change does not touch.

