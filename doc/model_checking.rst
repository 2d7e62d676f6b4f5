Model checking
==============

Two protocols of the block are mostly ordering and replay rules. The register file caches vector-bank words for the lanes while rows rewrite those words and refill items carry them from the banks, so a wrong order of mark, bank read, broadcast and file write hands a stale value to a beat without any visible error. The register port crosses between ``clk`` and ``reg_clk`` with toggles, and a reset of one side can replay or lose an access. We check both with explicit-state models in Murphi, at the smallest sizes at which requests collide.

There are three models in ``model/murphi``:

- ``refill_messages.m`` runs the refill and the rows at message level, with no timing, so that every order of messages is tried.
- ``issue_pipeline.m`` runs the same protocol cycle by cycle, as the pipeline reads the state in one cycle and writes it later.
- ``register_handshake.m`` runs the register-port crossing with both resets and a host.

Running them
------------

``make model`` runs all three outside CI (the rules are in ``model/murphi/murphi.mk``, and the scratch files go to ``build/murphi``). Each model is translated by rumur with stuck-state deadlock detection, compiled with ``cc -O2 -mcx16`` and run on two threads. Every run is cut off after five minutes, and a run that is cut off fails. A model as written must report no error and must reach every ``cover`` statement, because rumur counts a cover that is never reached as an error.

Each model has rule switches, constants that are true for the rules we use. For every switch, ``make model`` also runs a copy with that switch false, and the copy must fail with the message listed under Counterexamples. These runs use one thread, so the search stays breadth first and the trace is the shortest one. The checks that fire on a copy of a value before anything reads it (``EARLY_CHECKS``) are off in these runs, so that the trace ends where a beat reads a wrong value or the block stops.

Results
-------

The figures below come from one run of ``make model`` on the build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``refill_messages.m``
     - 2,892,551
     - 10,215,406
     - 110 s
   * - ``issue_pipeline.m``
     - 4,427,514
     - 6,137,698
     - 90 s
   * - ``register_handshake.m``
     - 89,332
     - 208,067
     - 1 s

No model as written found an error. The thirteen switched copies each failed as expected, the longest in 135 s, and the whole target takes about 13 minutes.

What the models check
---------------------

Data values are replaced by names. A word is the pair of its unknown and a version, where version n of unknown x is the result of the n-th row whose destination is x. The sequential result is the count of rows per unknown whose first beat has issued. The checks are:

- **Data.** Every operand that a beat reads must hold its entry's unknown at the sequential version at the beat's issue. At the end of the solve every bank word must hold the sequential version.
- **Ownership.** At most one row per unknown is in flight, from its first beat to its writeback.
- **Order.** The writebacks of one unknown reach its bank word in program order, and a refill never writes a window that a block before its own still uses.
- **Unexpected messages.** A mark must not meet a copy that is already pending, and a broadcast must not meet one that is not. Every copy of an unknown whose row is in flight must be pending, and a pending copy must have a row in flight. These are the early checks.
- **Deadlock.** In the message model a state with no enabled rule, other than the end of the solve, is a deadlock. Every rule there moves the solve forward, so there is no cycle without progress. In the pipeline model a clock cycle in which nothing moves, while no header can still arrive, is a deadlock. In the handshake model rumur proves from every state that a path exists on which the host finishes all its accesses.
- **Handshake.** Every access that the register side accepts is done exactly once, unless both resets cleared it first. ``reg_ack`` rises at most once per access, only for the access that the host asked for, only after it was done, and with that access's read data.

The program is not fixed. Rules choose every header, refill item and beat among the legal programs, meaning those that raise no program error, so each model covers all programs up to its size. A beat is chosen in one rule and issues in a later one, so a beat that stalls stays the next beat, as it does in the sequencer.

Refill at message level
-----------------------

``refill_messages.m`` has these parts:

- Register file of two windows, each entry with tag, valid, pending and value.
- Gather, which reads a header (window and refill), queues the stream items at once and takes each index item from a beat of the block before. Items start their bank read in queue order into a prefetch buffer, their data returns, and they are written when their window is released.
- Sequencer with the two row slots, idle slots, the destination list and the stalls of the Issue rule.
- Rows in flight after their last beat, written back in order.

Every message is a rule of its own, so the model tries every order of mark, bank read start, data return, broadcast and file write.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Reason
   * - ``UNKNOWNS``
     - 3
     - Two rows and a third unknown that is only refilled.
   * - ``ENTRIES``
     - 2 per window
     - One entry kept across blocks and one refilled.
   * - ``BLOCKS``
     - 3
     - Block j+2 refills the window of block j and must wait for it.
   * - ``ROWS``
     - 4, at most 2 beats each
     - Two rows open in one block, one in each of the others.
   * - ``LIST_DEPTH``
     - 3
     - Reaches the full-list stall.
   * - ``BUFFER_DEPTH``
     - 2
     - Items of two refills in flight at once.
   * - ``LOOKAHEAD``
     - 2
     - The gather reads headers up to two blocks ahead of the issuing block.

Unknowns are a symmetric type, so rumur merges states that differ only by a renaming of unknowns.

It leaves out:

- Timing of any kind, which the pipeline model covers.
- Bank conflicts and the four reads a cycle. Items start in queue order at any time.
- More than one index item per refill.
- Programs that raise a program error. The generator only builds legal ones.
- A window holding one unknown in two entries, which is a switch (see Findings).

Issue pipeline cycle by cycle
-----------------------------

``issue_pipeline.m`` keeps the program generator and the gather of the message model and adds a clock. One rule is one rising edge of ``clk``. It reads only the state at the start of the cycle and writes all updates at its end. The header and fetch rules take no time, so a header may land between any two cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Beat
     - Refill item started in cycle t
   * - c
     - Operands read, mark applied at the end of the cycle, unknown enters the list
     -
   * - t
     -
     - Bank read starts, compare with the list, the row marked in t and the row writing back in t
   * - t+1
     -
     - Data inside the macro, registered at its end
   * - t+2
     -
     - Data in the read register, earliest file write
   * - t+3 on
     -
     - Prefetch buffer, written when a port is free and the window is released
   * - c+12
     - Writeback of the row whose last beat issued in c (broadcast, pending clear, bank write, list removal)
     -
   * - c+13
     - First beat that can read the result
     -

The full latency of 12 cycles is kept, so the model runs the 13-cycle loop of the Pipeline and latency section as it is. A row sits in a 12-stage shift register after its last beat. Within one cycle the model applies:

- A starting item is pending when its unknown is in the list, or is marked in that cycle, and it takes the broadcast of that cycle, which clears pending.
- A broadcast reaches every item from its start cycle to its write cycle. One that reaches an item before its read data is registered makes the item drop that data when it arrives.
- A refill write carries the mark and the broadcast of its own cycle, and wins over a mark or a broadcast that matches the entry's old tag.
- Items of block j write once block j-2 has issued its last beat, which may be the beat of the same cycle.

The constants are those of the message model, with ``LATENCY`` 12, ``QUEUE_DEPTH`` 2, ``BUFFER_DEPTH`` 3, two read ports and two write ports.

It leaves out:

- Bank conflicts and read delays. Reads start from the head of the queue as soon as a port and a buffer slot are free. The arbitrary header times supply the variety of start cycles.
- The stall while the gather cannot take a beat's item. The stall is in the model, but no reachable state triggers it at this size, because a refill holds at most two items.
- A write delayed by anything but the window and the two ports.
- The watchdog, the program errors and arithmetic.

Register-port handshake
-----------------------

``register_handshake.m`` models the register side (request toggle, held address and data, ``reg_ack``, response synchronizer) and the compute side (request synchronizer, last-seen and response toggles, read-data register), each moving on its own clock edges in any interleaving. Each reset pin has a two-flop copy in each domain. A host raises up to three accesses and drops ``reg_req`` after ``reg_ack``. Each reset pin can be asserted twice. An access is named by a number, which stands for its address, data and read result.

The environment keeps to three rules, which the design relies on:

- A reset pin holds each level until both domains' synchronized copies show it. With ``reg_clk`` at 10 ns this means at least three ``reg_clk`` cycles.
- The compute side's copy of ``rst_n`` asserts before the register side's does, because ``clk`` is twelve times faster.
- The host is reset with ``reg_rst_n``. It drops ``reg_req`` and gives up its access when the reset asserts and raises no request while it lasts.

And one rule that the model needs and the specification does not state (see Findings):

- Where the two resets overlap, neither is released until both sides have seen both and cleared their toggles.

It leaves out the registers behind the port, the clock periods apart from the rules above, metastability beyond a synchronizer taking either the old or the new value, and ``test_mode``.

Decisions the specification leaves open
---------------------------------------

These choices were needed to write the models.

- **Destination list removal.** A writeback removes its own row from the list, not the head (see Findings).
- **Broadcast against the start compare.** An item whose bank read starts in the writeback cycle of its unknown finds the row in the list and takes the broadcast in the same cycle. The broadcast's clear wins, because the row will not broadcast again. The switched copy shows that otherwise the item stays pending for ever.
- **Read data after a broadcast.** An item that takes a broadcast while its bank read is under way keeps the broadcast value and drops the returning bank data, which is always older.
- **Refill write against a mark.** The Refill write rule names only the broadcast to the old tag. The write also wins over a mark of the old tag, or the new entry would be pending with no row to clear it.
- **Window release.** Items of block j write once block j-2 has issued its last beat, from the cycle of that beat on. The read in that cycle still sees the old entry.
- **Earliest file write.** Two cycles after the bank read starts, from the read register.
- **Full list.** The stall uses the list count at the start of the cycle, so a writeback in the same cycle does not free a place for the beat.
- **Gather order.** The gather reads the header of block j+1 only after every item of block j, index items included, has reached it, and never more than two headers ahead of the issuing block. This keeps items whose window is still in use from filling the buffer ahead of the index items that the issuing block carries. We did not model a gather that reads further ahead.
- **Refill entries.** The s + i items of one refill write different entries. The Program errors section does not check this.
- **Synchronizers.** The two toggle synchronizers have no reset, so one side's reset alone leaves them as they are and both resets do not clear them either. The synchronizer follows the cleared toggle within two edges.
- **reg_ack after a host reset.** A response that finds ``reg_req`` low ends the access without ``reg_ack``.

Findings
--------

These rules are missing from the specification or wrong in it. Each has a switch and a counterexample below.

- **The destination list is not a FIFO.** The Hazard rules say a row's unknown leaves the list "at the row's writeback, in order". Rows write back in the order of their last beats. A one-beat row in the other slot can close, and write back, before a longer row that opened first. A list popped at its head then drops the open row and keeps the finished one, a later refill of the open row's unknown is not made pending, and the next block reads the old value. The rule should say that a row leaves the list at its own writeback, whichever place it holds. The sequencer already builds the list from the two slot registers and the rows in the writeback pipeline, which behaves that way.
- **One unknown in two entries of a window.** OPEN_ROW compares entries, not tags. With one unknown in two entries, a beat that reads the second copy of an open row's unknown waits for that row, whose next beat is behind it, and the block stops until WATCHDOG. The reference model already reports WATCHDOG here. The specification should either forbid such windows as a packer rule or list the case under WATCHDOG.
- **Overlap of the two resets.** "All four toggles clear only while both resets are asserted, which each side detects from the other reset's synchronized copy." If the overlap is shorter than the register side's synchronizer delay, only one side clears its toggles. Where only the register side clears, the compute side then does accesses that were never asked for, with the cleared address. Where only the compute side clears, it does the last access again, which may be a write of CTRL.START. The specification should require the two resets, where they overlap, to overlap for at least three ``reg_clk`` cycles, and each reset pulse and each gap between pulses to last at least three ``reg_clk`` cycles.
- **Synchronizers through one side's reset.** The section lists the toggles, address, data and read data that keep their values, but not the synchronizers. If a synchronizer is cleared by its own side's reset alone, a finished access is done again after the reset. The rule should include both toggle synchronizers.
- **The four toggles.** The section names the request, last-seen and response toggles, which are three. The RTL uses the response toggle as the last-seen toggle as well. The text should name the toggles it means.
- **The host during reg_rst_n.** The Register port section has the host hold ``reg_req`` until ``reg_ack``, but an access cut by ``reg_rst_n`` gets no ``reg_ack``. A host that keeps ``reg_req`` high through the reset has the access done a second time, because the register side takes the held request for a new one. With both resets, such a host can also take a ``reg_ack`` whose read data the compute side has already cleared. The interface should say that the host drops ``reg_req`` and ignores ``reg_ack`` while ``reg_rst_n`` is asserted, and that a request still high after it is a new access.

Counterexamples
---------------

Each trace is given as the stimulus that a directed test needs. Unknowns are a, b and c, windows W0 and W1, and cycle t is a reference point. Where a case of the testbench already covers the same sequence, it is named.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Switch off
     - Failure
     - Trace
   * - ``refill_messages`` ``START_COMPARE``
     - consumer reads the sequential value
     - Block 0 reads a from W0. Block 1 refills a into W1. Block 0's only beat is a one-beat row on a. Block 1's item for a then starts its bank read, takes the old word, and without the compare is written valid and not pending. Block 1 starts before the row writes back, and its first beat reads the old a. This is review S1 (case ``hazard_late_refill``).
   * - ``refill_messages`` ``REMOVE_OWN_ROW``
     - consumer reads the sequential value
     - Block 0 holds a and b in W0. Row A on a opens over two beats in slot 0, and row B on b takes one beat in slot 1. A's second beat reads b and waits. B writes back and takes A off the head of the list. Block 1's item for a starts, finds no a in the list, and is written valid with the old a. A's second beat issues, block 1 starts and reads the old a before A writes back. Case ``hazard_list_order`` holds the sequence, with the item carried by a beat of a block between.
   * - ``refill_messages`` ``KEEP_BROADCAST_VALUE``
     - consumer reads the sequential value
     - Block 1's item for a starts its bank read. Block 0's one-beat row on a marks it, writes back and gives it the new a while the read is still out. The old word then returns over the new one, the item is written valid, and block 1 reads the old a. Case ``hazard_inflight`` covers an item in the macro at the mark, but a test must also hold the read data back past the writeback.
   * - ``refill_messages`` ``DISTINCT_TAGS``
     - deadlock
     - W0 holds a in entries 0 and 1. Row A on a opens over two beats with destination entry 0. The next beat is the first beat of a row with destination entry 1. OPEN_ROW does not fire, the beat waits for A's writeback, and A's second beat is behind it. The hardware stops with WATCHDOG after 1,024 cycles. This is review S6 (case ``error_7_duplicate``).
   * - ``issue_pipeline`` ``START_SEES_MARK``
     - consumer reads the sequential value
     - In cycle t block 0's last beat, a one-beat row on a, issues, and block 1's item for a starts its bank read. The list does not hold a until the end of t, so without the compare against the row marked in t the item is not pending. It is written at t+2, and block 1's first beat reads the old a at t+3, nine cycles before the writeback.
   * - ``issue_pipeline`` ``START_TAKES_BROADCAST``
     - no progress while work remains
     - Block 0's row on a issues in cycle t and writes back at t+12. Block 1's last beat, at t+11, carries an index item for a into block 2. The item starts at t+12, finds a in the list and becomes pending, and without the broadcast of t+12 it stays pending. Block 2's first beat waits for ever.
   * - ``issue_pipeline`` ``WRITE_TAKES_UPDATES``
     - consumer reads the sequential value
     - Block 1's item for a is ready to write when block 0's last beat, a one-beat row on a, issues in cycle t, and the item is written in t. Without the mark of t the entry is valid with the old a, and block 1 reads it at t+1. This is review R3 (case ``hazard_adjacent``).
   * - ``issue_pipeline`` ``WRITE_WINS``
     - consumer reads the sequential value
     - W0 entry 1 holds a, and block 0's one-beat row on a issues at t. Block 1's beat, a one-beat row on b at t+9, carries an index item that refills W0 entry 1 with b for block 2. The item is written at t+12 pending, in the cycle of a's broadcast. If the broadcast to the old tag wins, the entry tagged b holds a's value, not pending, and block 2 reads it. This is review R4 (case ``hazard_broadcast``).
   * - ``issue_pipeline`` ``REMOVE_OWN_ROW``
     - consumer reads the sequential value
     - W0 holds a and b. Row A on a opens at t in slot 0, row B on b takes one beat at t+1 in slot 1, and A's second beat reads b and waits. B writes back at t+13 and takes A off the head of the list. A's second beat ends block 0 at t+14, when block 2's item for a starts its read, unseen by the list. Block 1 (W0, no refill) issues one row at t+15, the item is written at t+16, and block 2 reads the old a at t+17. A writes back at t+26. This is review S5 (case ``hazard_list_order``).
   * - ``register_handshake`` ``KEEP_REQUEST_TOGGLE``
     - access done twice
     - The plan's rule, in which the request toggle follows the synchronized response during ``reg_rst_n``. The host raises a request and the register side toggles the request. ``reg_rst_n`` asserts before the compute side has seen the toggle, and the register side sets the toggle back. The compute side's synchronizer passes the new value and then the old one, and the compute side does the access for each. This is review S2 (run ``reset_register``).
   * - ``register_handshake`` ``SYNC_KEEPS_VALUE``
     - access done twice
     - The register side toggles the request. ``rst_n`` asserts, and the compute side does the access at its last edge before the reset takes hold. The reset clears the request synchronizer, so after the reset the compute side sees a request toggle unlike its last-seen toggle and does the access again. This is review R1 (run ``reset_compute``), with the synchronizer in place of the toggle.
   * - ``register_handshake`` ``LONG_OVERLAP``
     - access with no address held
     - ``rst_n`` asserts, and the host's access is accepted while the compute side is in reset. ``reg_rst_n`` asserts and the host gives up. ``rst_n`` is released before the compute side has seen ``reg_rst_n``, so only the register side sees both resets and clears its toggle and held address. The compute side leaves reset, sees the old request toggle and starts an access with a cleared address. A search that goes on past the first error also finds the other order, in which only the compute side clears and does the last access again.
   * - ``register_handshake`` ``HOST_DROPS_REQUEST``
     - acknowledge with the data of another access
     - The host keeps ``reg_req`` high through the resets. Its access is done. Both resets assert, and the compute side clears its toggles and read data before the register side's reset takes hold. The register side still sees the old response, raises ``reg_ack`` and passes the cleared read data. With ``reg_rst_n`` alone the same host has its access done twice, because the register side accepts the held request again after the reset.

Item-queue bound over the gather RTL
------------------------------------

``make gather-proof`` proves over ``rtl/trsv_gather.sv`` that the item queue never holds more than five items (``q_count`` at most 5), so slot 5 of ``q_entry`` never holds a queued item. It holds under the assumptions listed below. The exhaustive search of the Refill section and the testbench assertion stay as they are.

The wrapper ``tb/formal/trsv_gather_formal.sv`` drives the gather's inputs freely under these assumptions, each taken from a rule of the specification:

- The first cycle is in reset (Clocks, resets and modes).
- A solve starts only while none runs, runs from the cycle after its start, stops on ``rst_n``, and starts again only with a new start (Solve sequence).
- After a start the sequencer waits for block 0's refill, and it waits only inside a solve (Solve sequence).
- A block starts on a record pop, never waits in the cycle after it, and a waiting sequencer leaves that state only by a pop (Refill).
- A pop needs a complete record of the head, with all its s + i items written (Refill).
- A popped record is good and its index-item count equals the items carried (Program errors).
- An index item is handed over only for a good head record while its block runs, only while the gather is ready, and never beyond the record's count (Refill, Hazard rules Issue, Block stream).

Stream words, bank data, marks, broadcasts and the destination list are free. The sequencer may also end a block in any cycle and hold back the start of a block whose record is complete, which is more than it does. The gather's own assertions are proved too, except the two on marks and broadcasts, which depend on the sequencer and are removed. The reader takes no ``|->``, so the gather is read from a copy in ``build/formal`` in which only those five assertion lines have ``->`` in its place, and make checks that no other line differs.

How the proof is split
~~~~~~~~~~~~~~~~~~~~~~

The bound alone is not inductive, so the wrapper adds lemmas, and the proof runs as four sby tasks. Each task proves its own group and takes the groups of the tasks before it as assumptions, never one of its own or a later one.

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Proves
   * - ``lemmas``
     - abc pdr
     - Record order, the feeding record's counts, index items carried, bank reads in flight, the reads started in the cycle before against the queue's length, a full buffer only after a block start, at most six queued items, and the gather's own assertions
   * - ``moves``
     - smtbmc yices, induction depth 1
     - The buffer slots written and allocated in a cycle, counted by record, equal the write count and the items taken from the queue
   * - ``steps``
     - smtbmc yices, induction depth 1
     - The queue and buffer counts of each record equal the last cycle's counts after its moves, with record 1 moved to record 0 by a block start
   * - ``prove``
     - smtbmc yices, induction depth 1
     - Each good record's write count equals its items in the queue, the buffer and the parser, the items of the record behind the head come three at a time, the full-buffer cases after a block start, and the bound

The checks in the wrapper are immediate, so each holds in the cycle that it names. The first version sampled them at the clock edge, and smtbmc's induction at depth 1 then failed in about a second on the four-reads lemma. Its counterexample held five queued items and three reads started in the first cycle of the trace, where a sampled check had never been applied. With immediate checks, abc pdr proved 41 of the 52 properties on their own in 600 s, but not the record counts, which need the bound, nor the bound, which needs them. Proved together, the same induction at depth 1 ran for 600 s without an answer in yices. The record count sums a queue that closes up and a buffer whose slots are allocated by rank, and the solver must follow every item through both. The ``moves`` and ``steps`` lemmas state that bookkeeping one cycle at a time, and each task then takes seconds.

Results
~~~~~~~

The figures come from one run of each target on the build machine. ``make gather-proof`` took 2 min 10 s in all. A task passes only on the PASS status of a finished sby run, so a timeout (600 s per task), a crash or an undecided result fails the target.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Result
     - Time
   * - ``make gather-proof``, task ``lemmas``
     - abc pdr
     - PASS, 41 properties
     - 94 s
   * - task ``moves``
     - smtbmc yices, depth 1
     - PASS, 6 properties
     - 1 s
   * - task ``steps``
     - smtbmc yices, depth 1
     - PASS, 4 properties
     - 24 s
   * - task ``prove``
     - smtbmc yices, depth 1
     - PASS, 12 properties with the bound
     - 3 s
   * - task ``cover``
     - smtbmc yices, 24 cycles
     - PASS, with five queued items at cycle 9, a full buffer in the cycle after a block start at cycle 13, and an index item handed over onto a full buffer at cycle 13
     - 6 s
   * - ``make gather-proof-bad``
     - abc pdr on the bound alone
     - FAIL as required, on ``a_queue_bound`` with a trace from reset (failing at step 9 here and in r29, and at step 8 in r27, since the engine's trace differs between runs)
     - 4 s
   * - ``make gather-bmc``
     - smtbmc yices, 12 cycles from reset
     - PASS (bounded, no proof)
     - 56 s

The cover shows that the assumptions leave a queue of five and the full-buffer cases reachable, so the proof is not met for want of traces. ``make gather-proof-bad`` changes one line of the copy, so that a stream word is decoded onto three queued items, and checks that the copy differs from the RTL in the five assertion lines and that line alone. The bad copy is checked on the bound alone, because an assumed lemma could hide its failure. In its trace three queued items share one bank, one of them starts its read, and a decoded word and an index item arrive in the same cycle, which gives six.

Sequencer rules over the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sequencer-proof`` proves over the RTL that the gather's inputs keep every rule that the gather proof assumes, but the first one. The wrapper ``tb/formal/trsv_sequencer_formal.sv`` joins ``trsv_csr``, ``trsv_sequencer`` and ``trsv_gather`` port for port as ``trsv.sv`` does, and a make step stops if the three port lists in ``trsv.sv`` differ from the wrapper's. Only the reset is constrained, low in the first two cycles, which the Clocks, resets and modes rule of the specification allows many times over. The memories' contents, the register file's and accumulator's signals, the register port and the other resets stay free.

.. list-table::
   :header-rows: 1

   * - Rules of the gather proof
     - Proved by
   * - ``m_start_idle``, ``m_run_after_start``, ``m_run_after_reset``, ``m_run_rises``, ``m_wait_after_start``, ``m_run_after_pop``, ``m_wait_until_pop``, ``m_wait_in_solve``, ``m_pop_complete``, ``m_item_in_block``, ``m_item_ready``
     - abc pdr (task ``rules``, 3 s)
   * - ``m_item_count``, ``m_pop_good``
     - k-induction at depth 1 with yices, with two lemmas proved in the same task (``items``, 1 s)
   * - ``m_first_reset``
     - not proved: it states the reset pin's first cycle, which no RTL can show

A cover reaches the second index item of a block, a block started from waiting and from a last beat, and a second solve. ``make sequencer-proof-bad`` runs two bad copies of the sequencer: one starts a block before its refill is written and fails on ``a_pop_complete``, and one hands over items beyond the record's count and fails on ``a_item_count``.

Not covered
~~~~~~~~~~~

The gather proof's own assertions on slot marks and pending broadcasts (``a_slot_mark_ready``, ``a_slot_broadcast_pending``) and the sequencer's ``a_mark_unlisted`` need the register file and the accumulator and are not part of the sequencer proof. The register block's crossing assertions are not checked there either. The sequencer, gather and top level are the same in every release, and the register block's changes in releases 1.1, 1.2 and 2.0 do not touch the start or the state machine. The sequencer proof reads release 1.0's register block from ``rtl/``; by hand it also passed with each later release's. Sign-off's mutant run counts mutant 23 as a survivor until it is run again, although the two proofs together show that slot 5 never holds a queued item. The testbench still asserts the bound in every run.
