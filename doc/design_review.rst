Design review
=============

Rows R1 to R10 come from the plan's design review, which worked concrete cases through the plan before design work. Rows S1 to S4 come from a second reading of the plan against the requirements, rows S5 to S7 from the protocol models (Model checking, Findings), row D1 from the deadline monitor, which was added after the plan, and rows G1 to G7 from the review of release 2.0's plan, the 1.3 GHz grade, before it was filed. Each row gives the failing case, the fix in the specification, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After a register write completes, ``rst_n`` alone clears the compute side's last-seen toggle and the write is replayed. With an access pending, the same reset clears the response toggle and the write is lost.
     - serious
     - The compute side keeps its toggles and read data through ``rst_n`` alone and serves a pending access once after it. Toggles clear only under both resets. S2 corrects the register side's half of the plan's rule.
     - Testbench runs test=reset_compute and test=reset_register. Register-handshake model.
   * - R2
     - A refill item that waits for a row's bank write misses the 15-cycle bound, and one already inside the bank macro when the row's mark issues lands stale and not pending.
     - serious
     - Items never wait. They are tracked from bank read to file write, marks and broadcasts match them at every stage, and a marked item is written pending.
     - Case hazard_inflight. The refill chains in test=chains. The result bound, and the bank write in the row's writeback cycle, both checked on every row of every run (bad inputs make bench-bad-result and make bench-bad-bank).
   * - R3
     - A consumer in the beat after its producer, across a window switch, reads the old value, also when its entry is refilled in that cycle.
     - serious
     - The mark reaches every entry and item at the end of the issue cycle, so the next beat sees it without a bypass, and a refill write takes the mark of its own cycle.
     - Case hazard_adjacent. Random cases. Issue-pipeline model.
   * - R4
     - A writeback broadcast to an entry's old tag overwrites a refill of the same cycle, and a pending item written in the broadcast cycle stays pending.
     - serious
     - A refill write wins over a broadcast to the old tag, and the broadcast is compared with the items at the write ports.
     - Case hazard_broadcast. Random cases. Issue-pipeline model.
   * - R5
     - Interleaved rows in which one reads another's open result, a row across a block boundary, a beat in the wrong slot or an entry never refilled hang the block.
     - serious
     - Error codes 1 to 7 stop the solve and return the block to idle.
     - Cases error_1 to error_7, each followed by good_small, in test=errors.
   * - R6
     - Stored idle beats push the 8,192-nonzero workload past the 1,024 beats that the memories hold.
     - serious
     - An idle-after flag inserts the idle slot without program memory.
     - Case workload at exactly 1,024 stored beats.
   * - R7
     - Column lists as runs per word need about 1,088 words against 256.
     - serious
     - The two block memories form one 512-word stream with a refill mask and packed unknowns. S3 shows this is still short and adds index items.
     - Case workload, built by the packer within the stated capacity.
   * - R8
     - Bank conflicts in a 32-entry refill cost a 16-beat block 2 cycles, which the budget did not count.
     - serious
     - The gather reads up to four banks a cycle into an eight-item prefetch buffer ahead of the window's release. The packer keeps each refill to eight reads a bank. The budget carries one cycle a block.
     - Case refill16 in test=refill16. FIGURE solve_cycles of the workload.
   * - R9
     - 11,600 um2 of cells give 67% in the first core, above the 62% target.
     - moderate
     - The core estimate became about 258 x 172 um. The outline is fixed at RTL freeze from the synthesized area with scan flops.
     - First synthesis with scan flops, and the floorplan script's utilization figure.
   * - R10
     - The cell ceiling of the limits lets a netlist three times the plan pass the size check.
     - moderate
     - No change, because the ceiling is a ceiling by rule. The cell count at first synthesis sets LANES, and a netlist above about 110,000 cells does not fit the sign-off machine in one level.
     - Cell count at first synthesis in the runs table.
   * - S1
     - A refill item that starts its bank read after a row's mark, but before its writeback, is written with the old value and not pending, and the next block reads it.
     - serious
     - At its first cycle an item compares its unknown with the destination list, which holds every row from mark to writeback, and becomes pending on a match.
     - Case hazard_late_refill. Refill-message model, whose variant without the compare fails.
   * - S2
     - A register-side reset while an access is under way lets the request toggle follow the response, so the compute side sees new toggles and replays the access, for as long as the reset lasts.
     - serious
     - The request toggle, address and data hold through a register-side reset, ``reg_ack`` stays low, and no new access starts until the synchronized response equals the request.
     - Testbench run test=reset_register. Register-handshake model, whose variant with the plan's rule fails.
   * - S3
     - The 512-word stream brings 1,152 unknowns for 64 blocks, but 1,024 diagonals alone need 1,024, so scattered operands cannot be refilled.
     - serious
     - Destination, row end and idle-after are coded once a beat, and the freed index bits carry one refill item a beat for the next block. A 16-beat block then brings up to 18 + 16 items.
     - Case workload with network-like scattered operands. Packer capacity figures.
   * - S4
     - Exchange-in or right-hand-side writes during a solve change a cached unknown under the solve, and a new right-hand side can overwrite a solution not yet sent.
     - serious
     - ``fl_ready``, ``rhs_ready`` and ``bxi_ready`` stay low from a solve's start until its last exchange-out transfer.
     - Testbench runs test=backpressure and test=ports, and ``make start-readies-test``, which offers a word on each of the three ports in the cycle after a START write and after an AUTO_START beat.
   * - S5
     - The hazard rules had a row's unknown leave the destination list at writeback "in order". A one-beat row in the other slot writes back before a longer row that opened first, a list popped at its head then drops the open row, and a later refill of that unknown is written with the old value and not pending.
     - serious
     - A row leaves the list at its own writeback, whatever its place in the list. The sequencer builds the list from the two slot registers and the rows in the writeback pipeline, which already behaves that way, so the RTL did not change.
     - Refill-message and issue-pipeline models, whose variants with a head-popped list (``REMOVE_OWN_ROW``) fail. Case hazard_list_order in test=hazards, written from the issue-pipeline trace: the index item for the open row's unknown starts its bank read after the one-beat row's writeback and before the open row's, at three offsets.
   * - S6
     - A window that holds one unknown in two entries makes a beat wait on a row that never closes, because ``OPEN_ROW`` compares entries, not tags.
     - moderate
     - The packer keeps each unknown once in a window, and the specification lists the case under the watchdog.
     - Refill-message model, whose variant with the window fails. Case error_7_duplicate in test=errors, written from its trace: STATUS reads WATCHDOG with ERROR_BEAT 1, and good_small after it is right.
   * - S7
     - A reset overlap shorter than a synchronizer's delay clears one side's toggles only, which replays the last access or starts one with a cleared address; a host that holds ``reg_req`` through ``reg_rst_n`` has its access done twice.
     - serious
     - Each reset pulse, gap and overlap lasts at least three ``reg_clk`` cycles, and the host drops ``reg_req`` and ignores ``reg_ack`` while ``reg_rst_n`` is asserted. Both are requirements on the chip, stated in the interface.
     - Register-handshake model, whose variants with a short overlap and a held request fail. Testbench run test=reset_register drives the stated host.
   * - D1
     - A solve whose length equals DEADLINE, a DEADLINE write during a solve and an error in a solve that overran each have more than one reading. Counted from the start request the budget is five cycles longer, a compare of ``>`` against ``>=`` moves the boundary by one, a count that steps in every overrunning cycle counts one solve many times, and a write of 0 could clear OVERRUN. The scheduler then cannot tell a kept budget from an overrun.
     - moderate
     - The specification's Deadline monitor section counts the budget as SOLVE_CYCLES does, so a solve of L cycles overruns exactly when a nonzero DEADLINE is below L. OVERRUN is set once a solve and cleared at the next start, a write applies from the next cycle and a write of 0 leaves OVERRUN, an error keeps both, and ``rst_n`` alone clears them.
     - Testbench run test=deadline, whose steps and expected values the model writes (``tests/cases/deadline.hex``), and test=ports for the register bits. The unit test ``trsv_deadline_tb`` for the count at 0xFFFF. The ten patches of ``tests/faults``.
   * - G1
     - The draft set the exchange budget at 65% of the new period (500 ps), while the chip's routes to the coordinator stay, so the unchanged top would have to fit the same route in 40 ps less.
     - serious
     - The exchange budget stays 540 ps in and out, which leaves 229 ps inside the block. The exchange-in valid pin is registered raw for it (Specification, Release 2.0).
     - The grade's limits (``bxi_*``, ``bxo_*``) and sign-off's slack and constrained checks on release 2.0.
   * - G2
     - The draft said the result loop has two cycles to spare (13 of 15). Sign-off's bench counts 14, so two added stages give 16 and fail the bound, and a longer loop also adds stalls because the workload's operands are produced 14 beats ahead.
     - serious
     - At most one stage may be added to the loop. Release 2.0 adds none, so the loop stays 13 cycles by the specification's count and 14 by the bench's.
     - The ``bench_max_result_cycles`` goal of trsv-2.0, and the Release 2.0 pipeline table of the specification.
   * - G3
     - The lock compares the checkout only, while release 2.0's sign-off reads the bench from a source copy, so a 2.0 patch could edit the copy's testbench, cases or runs and still pass the lock.
     - serious
     - Release 2.0's bench entry is taken from release 1.2's source copy, and every file that it names is held to a copy made from the locked files alone.
     - ``make check-bench-2-0``, and ``make check-bench-2-0-bad``, which fails on a copy that allows a 16-cycle result loop.
   * - G4
     - A netlist resynthesized with restructured arithmetic and copied registers could leave the floorplan check's band at 62%, and the draft did not say whether 62% still holds.
     - serious
     - 62% stands, with about 9,660 um2 of cells allowed for. Release 2.0's netlist holds 9,098 um2 with scan flops (r35), 62.6% at the floorplan, and the check counts 62.3% on the placement.
     - The floorplan check on release 2.0's placement (``make check-floorplan``).
   * - G5
     - A locked pending row ``*`` lets any item be listed while work lands, the bench's among them.
     - moderate
     - Kept, so that work can land while the grade closes. A release needs SIGNOFF PASS with the release bars, so no row survives to it.
     - ``signoff run --release`` on trsv-2.0 in the release run r37, with ``tb/pending`` empty.
   * - G6
     - The draft goal ``solve_ns`` multiplied the cycles by a fixed 0.769, so a block left at a longer period would report a solve time that it does not have.
     - moderate
     - The goal takes the period that closes, ``bench_solve_cycles * (period_ns - min(0, setup_slack_ns))``.
     - The locked ``solve_ns`` goal of trsv-2.0.
   * - G7
     - Smaller items: sign-off refuses two pending lists while the route check read ``signoff/pending``. The pin script places pins from the macros' places, which the frozen pin check would fail. The common configuration named the 833 ps constraints. The shift mode's reset bound keeps little at 769 ps. Hazard cases timed to a writeback at c+12 would miss a moved window. A mutant in new logic cannot get a new run in the locked bench.
     - minor
     - The route check reads ``tb/pending``. The floorplan copies the pins from release 1.2's routed DEF. Each configuration names its own constraints. The flow leaves ``test_mode`` free for release 2.0, so the reset paths through the test muxes are repaired. No stage moves, so the hazard cases keep their window. A surviving mutant of release 2.0's logic gets a test of the project's own where one can be written.
     - Sign-off's frozen check and the shift mode's slack on trsv-2.0, ``make check-route``, and the own checks in ``make signoff``.
