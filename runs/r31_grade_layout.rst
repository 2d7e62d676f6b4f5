r31: release 2.0's layout, from the first route to sign-off's timing
=====================================================================

r30 left five classes of misses at placement and showed that port paths lose to the clock tree and to hold
padding. This record follows release 2.0's layout through seven runs of the whole flow (``make
layout-2-0``, 8 threads, 4 to 7 minutes each) and three runs of sign-off's timing checks (``signoff run
signoff/trsv_2_0.toml --only slack,electrical,clocks``, about 7 minutes each). Each run changed what the
run before it showed to be the cause. Figures are the flow's timer after the last stage at both corners,
and sign-off's where it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
     - SLVT
     - Result
   * - a
     - release 1.2's RTL and release 1.0's flow settings at 769 ps
     - -35.3 after route repair
     - 
     - 
     - 24 route markers, 7 shorts; extraction refused the layout
   * - b
     - in-flight count by late select; counters cleared an edge after the start; higher repair effort
     - +0.7
     - +2.8
     - 35.0%
     - 5,516 hold cells; SLVT at the limit
   * - c
     - hold margins 3 ps at the tree and route, 6 ps in the hold ECO, in place of 5 and 12
     - 
     - 
     - 
     - 20 route markers, 5 shorts against the supply at the banks' pin edges
   * - d
     - up to two more detailed-route passes while markers remain
     - +1.0
     - +0.8
     - 25.9%
     - 0 markers. Sign-off: setup met in both modes, hold -0.5 ps at FF on ``bxi_valid``
   * - e
     - exchange-in valid registered raw; adder stage 1 and multiplier stages 2 and 3 restructured
     - +1.1
     - +6.1
     - 37.6%
     - repair took SLVT past the limit
   * - f
     - SLVT recovery round after the setup ECO, down to 32%
     - +1.1
     - +6.1
     - 32.0%
     - Sign-off: functional setup +4.1 ps, hold +5.1 ps; shift setup -43.9 ps on ``reg_rst_n``
   * - g
     - the flow leaves ``test_mode`` free, so the reset paths through the test muxes are repaired
     - +3.3
     - +3.7
     - 32.0%
     - Sign-off: shift setup +87.2 ps; functional setup -0.012 ps on ``bxo_ready`` to ``bxo_word[8]``
   * - h
     - the exchange-out pin word formed for both values of ``bxo_ready``, which only selects
     - +0.1
     - +6.2
     - 30.8%
     - Sign-off: functional setup -0.22 ps on ``bxi_data[29]``, hold +4.7 ps
   * - i
     - hold buffers on port paths under 4 ps of setup slack go from RVT to LVT while hold keeps 4 ps
     - +2.6
     - +6.2
     - 30.8%
     - see r32

Causes and fixes
----------------

- ``bxo_ready`` to ``in_flight``. The send term from both output ports fed a 3-bit add and subtract. Both
  next counts are now formed ahead of it and the send only selects (run b). The path went from -28.1 ps at
  placement to +5.8 ps in the flow's timer.
- ``rhs_last`` to the cycle counters. The start decode reached 64 counter flops through their clear. The
  counters now clear at the next edge, in the first cycle of the start wait, and a read in that cycle
  returns 0, so no value seen at the ports changes (run b).
- Exchange-in pins. With a 12 ps hold margin the hold ECO put two or three BUFx2 or BUFx4 on each
  ``bxi_data`` pin, 30 to 40 ps each at SS. With 3 and 6 ps, fewer went in (run c). The ``bxi_valid`` pin
  went through an AND3 with the ready and the reset, so the ECO could not pad its hold without breaking its
  setup, and sign-off read -0.5 ps there (run d, ``build/signoff/slack20_d``). The pin now goes straight to
  a register, and the transfer is taken with a registered copy of the ready (run e).
- Route markers. Runs a and c ended detailed routing with shorts against the supply on M4 at the vector
  banks' pin edges (x = 134.3 and 151.0 um). A second detailed-route pass starting from the wires cleared
  them in run d, and a third pass is allowed.
- SLVT share. At high effort the repair after the tree resizes almost every cell for slack and area
  ("Resized 45,989 instances ... 35,525 VT" in run e), which took SLVT to 41.8% after the tree. The new
  round returns SLVT cells with at least 30 ps of setup slack to LVT of the same footprint, in batches of up
  to 2,000 that must keep the worst slack and the count of failing ends (run f: 3,907 cells, 37.6% to 32.0%,
  worst slack unchanged).
- Shift mode's reset bound. With ``test_mode`` held at 0, the flow never timed ``reg_rst_n`` through the
  test muxes to the register side's flops, which sign-off's shift mode bounds by 769 ps. In run f that path
  was all RVT and missed by 43.9 ps at SS (7 endpoints of ``u_regport.request_address``). The flow now
  leaves ``test_mode`` free, cuts the paths from the pin itself, and times the bypass under the functional
  constraints' one-period bound on the reset pins (run g).

- Exchange-out pin word. In run g the 42 ``bxo_word`` bits were 0 to 4 ps from failing, behind an AO21, an
  inverter and an AOI221 after the pin's buffers, and one hold buffer. Both next words are now formed ahead
  of ``bxo_ready``, which selects between them (run h), and the class left the list of worst paths.
- Exchange-in hold buffers. In run h the worst path was ``bxi_data[29]``: the input buffer and four RVT
  hold buffers, 126 ps at SS, against 4.7 ps of hold slack at FF. The threshold round now takes such buffers
  to LVT, which is faster at SS by more than at FF, one at a time while the endpoint keeps 4 ps of hold
  (run i: 7 buffers).
- The flow's timer with both corners loaded read these port paths within 0.3 ps of sign-off, which loads
  one corner a run. With the slow corner alone it read ``bxi_data[29]`` 11 ps better, so the threshold
  round loads both.

The adder and multiplier changes of run e came with a proof that each unit gives exactly release 1.2's
outputs (``make fp-equivalence``, 5.2 s). Synthesized alone at 769 ps, the adder's first stage gained about
16 ps; the multiplier's changes stayed within the spread of synthesis seeds, and its first stage, which
keeps release 1.2's products, was not changed.

Not checked in these runs: sign-off's other checks, and the bench on release 2.0's RTL, which ran in the
faults check (``build/signoff/faults20``: all three faults caught, on the clean copy every run passed).
