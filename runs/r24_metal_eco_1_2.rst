r24: release 1.2's metal-only ECO, first layout
===============================================

Release 1.2 clears OVERRUN_COUNT on a write (Specification, Deadline monitor, Clearing the count). This run
rebuilt releases 1.0 and 1.1 from an empty build folder on commit 085da42, applied the metal-only ECO and ran
sign-off's faults check and a partial sign-off of the result (``build/signoff/faults12`` and
``build/signoff/r24a``). It is not a release run, and release 1.2 is not signed off.

Start
-----

``make check-release-1.0 check-release-1.1`` rebuilt both layouts, and every sum of release 1.1 held::

    build/synth_1_1/trsv.v: OK
    build/hold_1_1/trsv.def: OK
    build/hold_1_1/trsv.v: OK

The ECO stage now runs only after this check (``build/hold_1_1/release.ok``).

Patch
-----

The difference between the synthesized netlists of releases 1.1 and 1.2 is 16 changed endpoints, the 16 bits
of ``u_csr.overrun_count``, under one condition of 17 inputs (a write to 0x00A). Bits 15 to 1 take 0 under
the condition and bit 0 takes the pending step. All of it maps onto eight spare cells of the ``u_csr``
group, so no other group was needed:

.. list-table::
   :header-rows: 1

   * - Spare cell
     - New function
     - Output net
   * - ``spare_u_csr_12_BUFx2``
     - buffer of the released net ``_030106_``, to keep the decode off a crowded net
     - ``eco12_n1``
   * - ``spare_u_csr_1_NAND2x1``
     - address and write decode, first half
     - ``eco12_n2``
   * - ``spare_u_csr_3_NOR2x1``
     - clear condition
     - ``eco12_clear``
   * - ``spare_u_csr_10_INVx1``
     - inverted clear
     - ``eco12_n4``
   * - ``spare_u_csr_2_NAND2x1``
     - increment enable gated by the clear
     - ``eco12_eco__035128``
   * - ``spare_u_csr_11_INVx2``
     - the gated enable's 13 loads
     - ``eco12_eco__035129``
   * - ``spare_u_csr_5_AOI21x1``
     - bit 0 under the clear
     - ``eco12_n7``
   * - ``spare_u_csr_9_INVx1``
     - bit 0's D
     - ``eco12_u_csr_overrun_count_0``

The router rerouted 16 nets with 0 violations. Sign-off's frozen check holds the result to release 1.1's
routed DEF with ports, pins, pin order, outline and base layers kept (``PASS frozen 5 of 5 items``). What
each group has left is in the Floorplan document, Spare cells.

Timing
------

The flow's timer at SS with OCV, on the extracted wires of each layout (``build/eco_1_2/timing_*.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2 ECO
   * - Setup, SS, functional
     - +14.9 ps
     - **-4.9 ps** at ``u_csr.overrun_count[0]/D``
   * - Hold, SS, functional
     - +19.0 ps
     - +19.0 ps
   * - Hold, FF, functional
     - +12.0 ps
     - +12.0 ps
   * - Setup, SS, shift
     - +55.2 ps
     - +55.1 ps

The failing path is the released increment's carry from ``overrun_count[1]`` through 15 gates to the AO32
that forms bit 0 (arrival 1,010 ps), followed by the two spare cells of bit 0 (AOI21 and INV, 47 ps)::

    1010.1 ^ eco__084881_/Y (AO32x1_ASAP7_75t_R)
    1033.6 v spare_u_csr_5_AOI21x1/Y (AOI21x1_ASAP7_75t_R)
    1056.8 ^ spare_u_csr_9_INVx1/Y (INVx1_ASAP7_75t_R)
    1057.1 ^ u_csr.overrun_count[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
      -4.9   slack (VIOLATED)

Rerouting cannot recover 4.9 ps on two short local nets, and a spare buffer adds delay. The fix must take
the clear off the late end of bit 0: bit 0 under the clear depends on the clear and the pending step only,
so the clear can be applied where the released logic of bit 0 reads its early inputs, or on the increment
enable that the patch already gates, leaving the carry path as it was. That change was not made in this run.

Faults
------

Sign-off's faults check on the 1.2 configuration passed 17 of 17 in 690 s: 14 faults are caught by the
bench, and the two at the count's limit and the clear at a step's edge by the unit test on a forced count.

Partial sign-off (r24a)
-----------------------

``signoff run signoff/trsv_1_2.toml --only frozen,equiv,slack,routing,structure -j 8`` on the layout above::

    PASS  structure    7 of 7 items passed, 96 s
    PASS  frozen       5 of 5 items passed, 271 s
    PASS  slack        36 of 36 items passed, 505 s
    PASS  equiv        6 of 6 items passed, 568 s
    PASS  routing      6 of 6 items passed, 580 s
    figures: wire_length_um=6.1028e+05 period_ns=0.833 setup_slack_ns=0.017046 hold_slack_ns=0.008048
    SIGNOFF PARTIAL trsv-1.2 (not signed off): 5 passed

Sign-off's own timing of both modes passes, with worst setup +17.0 ps and worst hold +8.0 ps, against
release 1.1's +21.4 ps and +7.5 ps (r22). The flow's timer and sign-off differ on this endpoint, and the
cause was not traced in this run. The 4.4 ps of setup margin lost against release 1.1 is open, because the
change request gives no margin away. Equiv proves the ECO netlist equal to release 1.2's synthesized
netlist with scan_en at 0.

Not run
-------

The bench, coverage, mutants, gate-level simulation, power, IR, DRC, LVS, clocks, electrical, rebuilt,
goals and record checks did not run on release 1.2. The project's own equivalence job, the hand-off views,
the release views, the picture and the release run from a fresh clone were not done.

