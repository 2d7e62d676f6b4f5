r25: release 1.2's metal-only ECO at release 1.1's slack
========================================================

r24 left release 1.2's metal ECO 4.4 ps of setup under release 1.1 in sign-off, and at -4.9 ps in the flow's
timer. This run found two causes, changed how ``flow/spare_eco.py`` places the clear and picks the nets that
it taps, and rebuilt the ECO on release 1.1's layout from an empty build folder. Sign-off's structure,
frozen, slack, equiv and routing checks then ran on it (``build/signoff/r25a``, commit e166da2 for the
layout, which later commits rebuild byte for byte).

Causes
------

Bit 0 under the clear must take the pending step, so r24 mended it after the released AO32 that forms it,
with an AOI21 and an inverter. That AO32 ends the count's carry (arrival 1,010 ps), so the two spare gates
sat on the block's longest path into the count.

With bit 0 mended earlier, the next layout moved the worst path to the register read-back
(``u_csr.response_data[6]``, +8.3 ps in the flow's timer). The decode of the clear had tapped ``_012272_``,
the output of an AND5x1 that lies 113 um from the ``u_csr`` spare cells, and the wire to the spare NAND2
slowed that net's paths by 92.6 ps (slack 100.9 to 8.3 ps). Its other factor ``_030106_``, tapped through a
spare buffer 12 um away, lost 17.6 ps and kept 9.8 ps. The decode had been chosen by arrival alone.

Fix
---

- An endpoint that the held nets leave undecided is now mended at one input of the gate that drives it,
  where that input's new logic is ready before the gate's latest other input, and the gate's other pins read
  their released nets again. Bit 0's AO32 now reads ``OAI21(count[0] inverted, clear, step)`` through an
  inverter on its A3 input, ready at 732 ps, and its late inputs are untouched.
- The arrivals file carries each net's setup slack. A decode factor is tapped only if its paths keep 30 ps
  once the tap's pin and wire are added, estimated at 5 ps and 1 ps per um from its driver to the changed
  registers. A factor tapped through a spare buffer counts one more gate and one more cell.
- Where the ``u_csr`` group has run out of a gate type, networks of the same size in other types are taken
  first. Without this, the gated increment enable took a NAND2 from the ``u_adder_tree`` group, 30 um away.
- The derivation's popcount uses ``int.bit_count()``. It ran in about 5 minutes on an idle machine and 14
  minutes on a loaded one, and now takes 75 s. ``make eco-1-2`` takes 2 minutes 10 seconds in all.

The patch
---------

The decode now reads four nets: ``net3099`` (read-back address decode), ``eco__035369_``, ``eco__016726_``
and ``eco_isolate_20_net``. Eight spare cells of ``u_csr`` carry it, and no other group is used:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - New function
     - Output net
   * - ``spare_u_csr_1_NAND2x1``
     - ``NAND2(net3099, eco__035369_)``, decode
     - ``eco12_n1``
   * - ``spare_u_csr_2_NAND2x1``
     - ``NAND2(eco__016726_, eco_isolate_20_net)``, decode
     - ``eco12_n2``
   * - ``spare_u_csr_3_NOR2x1``
     - ``NOR2(eco12_n1, eco12_n2)``, the clear
     - ``eco12_clear``
   * - ``spare_u_csr_4_NOR2x1``
     - ``NOR2(eco__035128_, eco12_clear)``, increment enable held by the clear
     - ``eco12_n4``
   * - ``spare_u_csr_10_INVx1``
     - its complement, onto the 5 loads of ``eco__035128_`` that reach the count and the INVx2
     - ``eco12_eco__035128``
   * - ``spare_u_csr_11_INVx2``
     - onto the 12 loads of ``eco__035129_`` that reach the count
     - ``eco12_eco__035129``
   * - ``spare_u_csr_6_OAI21x1``
     - ``OAI21(eco__000449_, eco12_clear, eco__016333_)``, bit 0's A3 under the clear
     - ``eco12_n7``
   * - ``spare_u_csr_9_INVx1``
     - onto A3 of bit 0's AO32 ``eco__084881_``
     - ``eco12_u_csr_overrun_count_0_A3``

The derivation proves all 16 changed endpoints equal to release 1.2's synthesized netlist before it writes
the patch (bits 1 to 15 exhaustively over 21 inputs, bit 0 on 3,145,728 patterns over its 34 inputs, which
is not exhaustive). The ECO stage stops if any cell is added, removed, moved or resized, and none was: the
cell count and every cell's master and place equal release 1.1's, which sign-off's frozen check confirms
for the base layers. The router rerouted 17 nets with 0 violations. Sign-off's equiv proves the whole
netlist.

Results
-------

The flow's timer at SS with OCV on the extracted layout (``build/eco_1_2/timing_*.txt``), and sign-off's
slack check:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - r24 ECO
     - r25 first layout
     - r25 ECO
   * - Flow, setup, SS, functional
     - +14.9 ps
     - -4.9 ps (``overrun_count[0]``)
     - +8.3 ps (``response_data[6]``)
     - +14.9 ps (release 1.1's own path, ``u_accumulator``)
   * - Flow, hold, SS and FF
     - +19.0 and +12.0 ps
     - +19.0 and +12.0 ps
     - +19.0 and +12.0 ps
     - +19.0 and +12.0 ps
   * - Flow, setup, SS, shift
     - +55.2 ps
     - +55.1 ps
     - +54.7 ps
     - +55.2 ps
   * - Sign-off, setup, worst of both modes
     - +21.4 ps (r22)
     - +17.0 ps (r24a)
     - not run
     - **+21.4 ps** (r25a), on release 1.1's path
   * - Sign-off, hold at SS and FF
     - +18.7 and +7.5 ps (r22)
     - +8.0 ps at FF (r24a)
     - not run
     - **+18.7 and +7.8 ps** (r25a)

::

    PASS  structure    7 of 7 items passed, 40 s
    PASS  frozen       5 of 5 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  routing      6 of 6 items passed, 298 s
    figures: wire_length_um=6.1016e+05 period_ns=0.833 setup_slack_ns=0.021369 hold_slack_ns=0.007811

The slack check passed 36 of 36 items. The ECO's own paths keep at least 34 ps at SS in the flow's timer.
The count's carry lost 11.5 ps (32.3 to 20.8 ps), because the OAI21 is one more load on the count's bit 0
register, and ``net3099`` lost 11.5 ps of its 100.9 ps. Neither is the block's worst path.

Not run here
------------

The bench, coverage, mutants, gate-level simulation, power, IR, DRC, LVS, clocks, electrical, rebuilt,
goals and record checks ran in the record run that followed, not in this one.
