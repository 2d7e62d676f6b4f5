Caloocan-TRSV specification
===========================

Caloocan-TRSV solves one network subsystem of the power-network simulator per time step. Offline tools rewrite the subsystem's LU factor as a chain of sparse inverse factors, each split into partitions whose rows are independent of each other. A solve loads the right-hand side into four vector banks, applies every row of the chain in place as a sparse dot product, and streams the solution out. The block is one flat ASAP7 hard macro on a 1.2 GHz compute clock (``clk``, 833 ps) with a 100 MHz register port on its own clock (``reg_clk``).

The ports, registers and transfer rules are in the Interface document. This document covers the inside of the block. Where it refines the architecture plan, the change is recorded in the design review table.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``trsv_factor_load``
     - Writes the factor image from ``fl_*`` into the value, index and block memories, at the pointer held in the LOAD register.
   * - ``trsv_vector_io``
     - Right-hand side in, solution out, exchange in and out, and the bank ports while no solve runs.
   * - ``trsv_sequencer``
     - Walks the blocks, reads one index word and one value pair per beat, checks each beat, issues it or stalls it, keeps the row slots and counts the solve.
   * - ``trsv_gather``
     - Reads the block stream, passes headers to the sequencer, and refills the idle window from the vector banks.
   * - ``trsv_regfile``
     - 64 x 32-bit flip-flop file with a tag, a valid bit and a pending bit per entry, 8 read ports, 2 refill write ports and 1 broadcast write port.
   * - ``trsv_lane`` (x LANES)
     - Operand and value registers, pair select, and ``trsv_fp_mul``.
   * - ``trsv_adder_tree``
     - Seven ``trsv_fp_add`` in three levels, summing lanes as ((0+1)+(2+3))+((4+5)+(6+7)).
   * - ``trsv_accumulator``
     - One ``trsv_fp_add`` shared by the two row slots, and the writeback.
   * - ``trsv_regport``
     - The register port on ``reg_clk`` and its side of the handshake.
   * - ``trsv_csr``
     - Registers, control and status, the exchange list, counters and the deadline monitor, on ``clk``.

SRAMs, clock gates and synchronizers are used only through ``trsv_sram_value``, ``trsv_sram_index``, ``trsv_sram_block``, ``trsv_sram_vector``, ``trsv_clock_gate`` and ``trsv_sync``. Every SRAM wrapper holds the register that captures the macro's read data, so that the register is placed at the macro.

``LANES`` is the sizing parameter of ``trsv``. The program format below is written for 8 lanes, which is the planned and built value.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Instances
     - Organisation
   * - fakeram_256x128
     - 8
     - M0 to M7
     - Factor values. Pair p is (M\ :sub:`p`, M\ :sub:`p+4`) and holds beats 256p to 256p+255. M\ :sub:`p` gives lanes 0 to 3 and M\ :sub:`p+4` lanes 4 to 7, lane j of the memory in bits 32j+31 to 32j.
   * - fakeram_256x64
     - 4
     - I0 to I3
     - Index words. I\ :sub:`q` holds beats 256q to 256q+255.
   * - fakeram7_256x32
     - 2
     - S0, S1
     - Block stream of 512 words. Word w is in S\ :sub:`w[0]` at address w[8:1].
   * - fakeregfile_128x64
     - 4
     - B0 to B3
     - Vector banks, 1 read and 1 write port, both on ``clk``. Unknown u is in bank u[2:1], word u[9:3], half u[0] (half 0 in bits 31:0).

Beat b reads value pair b[9:8] and index memory b[9:8] at address b[7:0]. Only the addressed pair and index memory are enabled. The fakeregfile has no usable simulation model in the kit, so ``trsv_sram_vector`` is simulated with our own model of its pins (tb/models). A read and a write of the same word in one cycle return the old word. The design never depends on that, because a refill item that could see it is matched by the writeback broadcast (see Hazard rules).

The macros' timing views are typical only. Timing takes them with a 10% derate, and figures that rest on them are estimates.

Program format
--------------

A factor image has three parts: the values, one index word per beat, and the block stream. A beat is one issue slot of 8 lanes. A row occupies whole beats, and its padding lanes carry value 0. Their products are part of the row's sum (0 x Inf gives NaN, and a zero product's sign can decide a zero sum's sign), so a padding lane reads the same entry as lane 0 of its beat.

Index word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5l+4 : 5l
     - ``index[l]``
     - Window entry read by lane l (l = 0 to 7), in the active window.
   * - 42:40
     - ``dest_lane``
     - Lane whose entry holds the row's own unknown (the diagonal).
   * - 43
     - ``dest``
     - Set on a row's first beat. The row's unknown is the tag of entry ``index[dest_lane]``.
   * - 44
     - ``row_end``
     - Set on a row's last beat.
   * - 45
     - ``idle_after``
     - The sequencer inserts one idle slot after this beat.
   * - 46
     - ``item``
     - This beat carries one refill item for the next block.
   * - 51:47
     - ``item_entry``
     - Entry of the next block's window that the item writes.
   * - 61:52
     - ``item_unknown``
     - Unknown that the item brings from its bank.
   * - 63:62
     - reserved
     - Zero.

Destination, row end and idle-after are coded once a beat, not once a lane as the plan had them. The freed bits carry one refill item a beat, which the block stream alone has no room for (see Block stream capacity).

Block stream
~~~~~~~~~~~~

The stream holds one record per block, from word 0 on, with no gaps:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - 10:0
     - Beat count, 1 to 1,024.
   * -
     - 11
     - Window, 0 or 1.
   * -
     - 17:12
     - Stream items s, 0 to 32.
   * -
     - 23:18
     - Index items i, 0 to 32. These are carried by the previous block's beats.
   * -
     - 24
     - Last block.
   * -
     - 31:25
     - Zero.
   * - mask
     - 31:0
     - Window entries that receive the stream items. Exactly s bits are set.
   * - items
     - 9:0, 19:10, 29:20
     - The stream items' unknowns, three to a word, in ascending entry order of the mask. ceil(s/3) words. Unused slots are ignored.

A block's beats follow the previous block's beats in the index and value memories. Block k uses the window of its header, and its refill writes that window with s + i items. A block with a refill must use the other window than the block before it.

Block stream capacity
~~~~~~~~~~~~~~~~~~~~~

A block record takes 2 + ceil(s/3) words and the whole program must fit in 512 words. The index words add at most one item per beat of the previous block. The packer checks both limits. An index item is written about three cycles after its beat issues, so the packer leaves a block's last three beats without items, and a 16-beat block carries at most 13.

For 64 blocks of 16 beats the stream gives 8 words a block on average, which is 18 items, and the previous block's beats give up to 13 more. Block 0 has no previous block, so full 32-entry refills in every block would need 517 words. The sustained workload therefore keeps each refill to at most 28 items and uses 440 of the 512 words (see the model's notes). By the stream alone a block could bring 18 items, which does not cover the 16 new diagonals and the scattered operands of a network-like block.

Row and slot rules
~~~~~~~~~~~~~~~~~~

- A row's first beat has ``dest`` set and its last beat ``row_end``. A row never crosses a block boundary.
- Beats fill two row slots in turn. The slot parity is 0 at a block's first beat and toggles on every issued beat and on every idle slot. A stall does not toggle it.
- The packer places successive beats of one row two slots apart. Where no row can fill a slot, it sets ``idle_after`` on the previous beat. An idle slot takes no program memory. An idle-after flag on a block's last beat has no effect, because the next block starts at parity 0.
- The row's sum is the lanes' products summed in tree order, then the beats' sums in issue order: ((t0 + t1) + t2) and so on. A single-beat row passes the adder with -0 as the other operand, which leaves every value unchanged.

Arithmetic
----------

All arithmetic is IEEE 754 binary32 with round to nearest, ties to even.

- A subnormal operand is taken as a zero of its sign.
- Tininess is detected after rounding. The exact result is rounded to 24 significant bits as if the exponent range were unbounded, and a rounded magnitude below 2\ :sup:`-126` gives a zero with the sign of the exact result. A value that rounds up to 2\ :sup:`-126` stays normal.
- An exact zero sum is +0, except (-0) + (-0), which is -0. A product with a zero operand is a zero with the XOR of the signs.
- Any NaN operand, Inf x 0 and Inf + (-Inf) give the quiet NaN 0x7FC00000. Overflow gives a signed infinity.

The multiplier takes three cycles and each adder two.

Pipeline and latency
--------------------

Cycle c is the cycle in which a beat issues and its operands are read from the register file.

.. list-table::
   :header-rows: 1

   * - Step
     - Registered at the end of cycle
   * - Index word registered at its macro
     - c-2
   * - Index word registered at the sequencer, values registered at their macros
     - c-1
   * - Register-file read into the lane operand registers, value into the lane value registers
     - c
   * - Multiply, three stages
     - c+3
   * - Adder tree, three levels of two stages
     - c+9
   * - Accumulate, two stages
     - c+11
   * - Writeback: broadcast to entries and items, pending clear, bank write
     - c+12
   * - Result readable by a beat issuing in cycle
     - c+13

The requirements bound two of these steps, and we count them as follows:

- A register-file read takes one cycle. The index word registered at the sequencer at the end of cycle c-1 selects the entries of the active window that the lane operand registers take at the end of cycle c. This holds in every cycle in which the lane registers are enabled, stalls included.
- The result loop of a row starts in cycle c of its last beat, in which its last operands are read. It ends in the first cycle in which a beat could read the result, which is the cycle after the writeback, because the entries and the bank word take the result at the end of the writeback cycle. A row written back in cycle w takes w + 1 - c cycles, which is 13 here against the bound of 15 in the requirements.

The mark of a row's first beat reaches every entry and every refill item in flight at the end of its issue cycle, so the next beat already sees it and no bypass compare is needed.

Register file
-------------

Each of the 64 entries holds a value, a 10-bit tag (the unknown it caches), a valid bit and a pending bit. Entries 0 to 31 form window 0 and entries 32 to 63 window 1. Lanes read only the active window, which is the current block's. At a solve's start every valid and pending bit is cleared.

A window holds each unknown at most once, and the packer keeps that rule. ``OPEN_ROW`` compares entries, not tags, so a program that puts one unknown in two entries of a window can wait on a row that never closes, and the watchdog then stops it.

Hazard rules
~~~~~~~~~~~~

These rules give every legal program the reference model's sequential result. The packer only decides the speed.

- **Destination list.** A row's unknown enters the list when its first beat issues and leaves it at that row's own writeback, whatever its place in the list. Rows write back in the order of their last beats, so a row in the other slot can close first. At most two open rows and twelve closed rows can be listed, so the list never fills.
- **Mark.** When a beat with ``dest`` issues, every entry of both windows whose tag equals the row's unknown, and every refill item in flight with that unknown, is made pending at the end of the cycle.
- **Refill start.** A refill item is in flight from the cycle its bank read starts until the cycle it is written to its entry. In its first cycle it compares its unknown with the destination list, including a row that writes back in that cycle and a row marked in that cycle. A match makes it pending.
- **Broadcast.** The writeback compares its unknown with every entry's tag and every item in flight. Each match takes the value and clears pending, and the bank word is written in the same cycle.
- **Refill write.** An item is written with its value and pending bit as updated by a mark or broadcast of the same cycle. A refill write to an entry wins over a broadcast that matches the entry's old tag.
- **Issue.** A beat stalls while any operand entry is pending, and a beat that carries an item stalls until the gather has read the next block's record and can take the item.

Refill
~~~~~~

The gather reads block k+1's header, mask and stream items while block k runs, and passes the header to the sequencer. Its items are the stream items (entries from the mask) and the index items that block k's beats carry. An item never waits on a row. It reads its bank at once, and the hazard rules above give it the right value.

Up to four items start their bank read in a cycle, one per bank, where each bank takes the oldest of the first four queued items that use it. The stream items are queued first. Read data enters a prefetch buffer of eight items, which writes up to two entries a cycle, and an item whose window is already released is written in the cycle its data arrives. Reads may start before the window is released, and writes start once it is, which is when block k-1's last beat has issued. Block k+1 starts when its s + i items are written and block k's last beat has issued. The packer spreads each refill over the four banks, with no more than eight reads in one bank.

Items wait for their bank read in an item queue of six slots. The gather decodes a stream word of three items only while the queue holds two items or fewer, and a beat hands over at most one index item a cycle. The sixth slot is never used, for any program. It would need a cycle in which no queued item can start, because all eight prefetch slots were taken at the start of the cycle, and in which a beat hands over an index item onto five kept items, or onto two kept items and a decoded word. The buffer can only be full at the start of a cycle if the cycle before wrote nothing, which needs items of the record behind the head that wait for their window. A beat hands over an index item only for the head record while its block runs, so the two meet only in the cycle after a block starts from its predecessor's last beat. The queue cannot hold five items, or two before a decode, at that point. We check this last step by an exhaustive search (``model/queue_bound.py``) of the queue, the prefetch buffer and the order of blocks, with banks, block ends, index items and the order of writes left free. It finds at most five queued items, and six once the sequencer may wait between blocks in any cycle. The testbench asserts the bound of five in every run.

Program errors
~~~~~~~~~~~~~~

Each error stops the solve. No further beat issues, rows already closed finish their writeback, and the block returns to idle with the code in STATUS and the beat number in ERROR_BEAT. No solution is sent. Where several errors meet on one beat, the lowest code is reported.

A beat-level error reports the beat being checked, and ``ROW_AT_END`` is checked with the other errors of the block's last beat. A header is judged when its block is due to start, before that block's first beat is checked, so BAD_HEADER reports the first beat of the block and stands alone on it, even though the gather reads the header earlier. For an index-item count that differs, that is the first beat of the block whose count differs, and for items carried by the last block, the beat number after the last beat. WATCHDOG reports the beat that waits.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 1
     - ``OPEN_ROW``
     - A lane's entry is the destination entry of a row that is open (first beat issued, last beat not), in either slot. Without this check the beat would wait for that row forever.
   * - 2
     - ``SLOT_FREE``
     - A beat without ``dest`` in a slot that holds no open row.
   * - 3
     - ``SLOT_BUSY``
     - A beat with ``dest`` in a slot that holds an open row.
   * - 4
     - ``ROW_AT_END``
     - A row is still open after its block's last beat.
   * - 5
     - ``EMPTY_ENTRY``
     - A lane's entry is not valid (holds no unknown).
   * - 6
     - ``BAD_HEADER``
     - A beat count of 0 or past beat 1,024, s + i above 32, a mask whose bit count is not s, a refill into the window of the block before, index items in the first block, a block stream past word 511, or a count of index items that differs from the items that the previous block carried (for the last block, any item it carries).
   * - 7
     - ``WATCHDOG``
     - No beat issued and no refill item written for 1,024 cycles while the solve runs. The next beat to issue is reported.

Solve sequence
--------------

1. A solve starts on a write of CTRL.START, or when the right-hand-side beat with ``rhs_last`` is accepted while CTRL.AUTO_START is set. Valid and pending bits are cleared and the counters start.
2. The gather reads block 0 and refills its window. Block 0 starts when its refill is written.
3. Beats issue as above until the block with the last-block flag has issued its last beat.
4. Once the pipeline has drained and the last writeback has reached its bank, the solution is sent (256 beats), followed by the exchange list.
5. The block returns to idle and STATUS.DONE is set.

Budget
~~~~~~

The budget below is for the sustained workload (1,024 stored beats, 64 blocks of 16 beats or more, at most 16 partitions) from the last right-hand-side beat to the first solution beat. The testbench measures it as FIGURE solve_cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Last beat into the banks, start, first header
     - 4
   * - First window refill (32 entries)
     - 20
   * - Beats
     - 1,024
   * - Partition boundaries, at most 13 each
     - 195
   * - Idle slots, about one a partition
     - 16
   * - Refill loss to bank conflicts, at most one a block
     - 64
   * - Drain to the banks and first solution beat
     - 17
   * - Total
     - 1,340 of 1,400

Deadline monitor
~~~~~~~~~~~~~~~~

The chip's scheduler gives each solve a budget in DEADLINE and learns from STATUS.OVERRUN and OVERRUN_COUNT whether it was kept, without reading SOLVE_CYCLES after every solve. The monitor only reports. A solve that overruns goes on to its end, and the watchdog stays the only abort.

The budget is counted as SOLVE_CYCLES counts, in cycles of the solving state, from the cycle in which the core starts to the one in which the last writeback reaches its bank. The five cycles between the start request and the core's start, and the output that follows, are not counted. Let n be the number of solving cycles before a given one. A solving cycle with a nonzero DEADLINE and n at or above DEADLINE sets OVERRUN at its closing edge, and OVERRUN_COUNT, which stops at 0xFFFF, counts one more at the next edge. OVERRUN stays set until the next solve starts, so a solve is counted once. A solve of L cycles (SOLVE_CYCLES reads L after it) therefore overruns exactly when DEADLINE is below L. With DEADLINE equal to L it meets its budget, and with DEADLINE at L - 1 OVERRUN is set at the edge that closes its last cycle. DEADLINE at 0 turns the monitor off.

DEADLINE is compared as it stands in each cycle. A write during a solve applies from the cycle after the write takes effect on the compute side, for the rest of that solve. A value at or below the cycles already counted sets OVERRUN at the edge that closes the next solving cycle, and a write of 0 stops the monitor without clearing OVERRUN.

A solve that ends with an error keeps OVERRUN, and its count still steps where its last solving cycle is the one that sets OVERRUN. ``rst_n`` clears DEADLINE, OVERRUN and OVERRUN_COUNT with the other compute-side registers, and ``reg_rst_n`` alone leaves them as they are.

Clearing the count
^^^^^^^^^^^^^^^^^^

From release 1.2 the scheduler clears OVERRUN_COUNT by writing it, with any value, so that each read gives the overruns since its last clear. The clear takes effect at the ``clk`` edge at which the write is done on the compute side. That is the edge that flips the response toggle, and the fourth rising edge of ``clk`` when the edge at which the first synchronizer flop takes the request toggle's change is counted as the first. OVERRUN_COUNT reads 0 from the next cycle, and ``reg_ack`` of the write rises at least two ``reg_clk`` edges later. A read requested after that ``reg_ack`` therefore sees only the overruns counted after the clear.

A count step at the same edge as the clear is kept, and the count reads 1 after that edge. An overrun counted after a read and before the clear that follows it is cleared with the count, so a scheduler that must see every overrun reads and clears while no solve runs. A clear of a saturated count gives 0, or 1 with a step at its edge, and counting then goes on as before.

A clear during a solve changes only the count. OVERRUN, DEADLINE and the solve go on, and an overrun later in that solve counts from the cleared value. A clear write cut short by ``rst_n`` is done once, before the reset or after it, and the count reads 0 either way. ``reg_rst_n`` alone does not clear the count, and a clear write that it cuts short is done exactly once or not at all.

Clocks, resets and modes
------------------------

``clk`` and ``reg_clk`` are asynchronous. The register-port handshake is the only crossing. A request toggle goes from ``reg_clk`` to ``clk`` and a response toggle back, each through a two-flop ``trsv_sync``. The address, write data and read data are held in registers that do not change while the other side may sample them. Timing bounds each crossing by one compute period.

Each reset input is synchronized into each clock domain by ``trsv_sync``, and every flop resets synchronously. In ``test_mode`` the synchronized resets follow the reset pins directly, so that scan can control them.

- ``rst_n`` alone resets the compute side. The register side keeps running. ``fl_ready``, ``rhs_ready``, ``bxi_ready``, ``sol_valid`` and ``bxo_valid`` are low while it lasts. Transfers taken as the reset takes hold are written or lost as the Interface document's Order and contention table gives. A register access done on the compute side before the reset takes hold is acknowledged without being done again, and the reset undoes its effect. An access not yet done waits, without ``reg_ack``, until the compute side is out of reset, and is then served once.
- ``reg_rst_n`` alone resets the register side. ``reg_ack`` stays low and no access is accepted while it lasts. The request toggle, address and write data keep their values, so an access already passed to the compute side is served exactly once. After the reset, no new access is accepted until the synchronized response equals the request toggle.
- The compute side's last-seen and response toggles and its read-data register keep their values through ``rst_n`` alone. The request toggle and the compute side's toggles clear only while both resets are asserted, which each side detects from the other reset's synchronized copy. The two toggle synchronizers have no reset, so neither side's reset can make a finished access look new.
- Each reset pulse, each gap between pulses and any overlap of the two resets must last at least three ``reg_clk`` cycles. A shorter overlap can clear one side only, which either replays the last access or starts one with a cleared address. This rule counts ``reg_clk`` cycles and so takes ``reg_clk`` as the slower clock. It and the register handshake hold for a ``clk`` period from 769 ps up to the ``reg_clk`` period (10 ns).

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design has full scan with 16 chains: 15 on ``clk`` and one on ``reg_clk``, never mixed. ASAP7 scan flops have only QN, so the chains invert. Chains are stitched by placement, and the chain description for integration gives each chain's ports, length, order and inversion. ``scan_out`` is tied low in the RTL and rewired by the flow. ``test_mode`` holds the SRAM enables off.

Clock gates are ICG cells with their test enable on ``scan_en``: one per register-file entry, one per lane pipeline, one for the adder tree, one for the accumulator, and one for each SRAM read register.

Floorplan
---------

The floorplan follows the data flow. The value memories sit in facing pairs along the south edge, flush with the core, lanes 0 to 3 over M0 to M3 in the west half and lanes 4 to 7 over M4 to M7 in the east half. The index memories sit at the centre of that row under the register file. The register file is at the centre of the band above, with the root adder and accumulator beside it. The vector banks and the block-stream memories are on the north edge near the exchange pins. Macros are placed R0 or MY only, because a rotation would put their M4 pins across the routing direction. Each faces its pin edge into a channel of about 10 um that holds its read register.

The outline is a 3:2 rectangle at 62% starting utilization, macros counted, fixed at RTL freeze from the synthesized area with scan flops. The Floorplan document derives the sizes.

Release 2.0
-----------

Release 2.0 is the 1.3 GHz grade of release 1.2. It keeps release 1.2's function, register map, deadline monitor and clear on write, its die of 247.86 x 165.24 um and its pins in the same order, and it runs ``clk`` at 769 ps. The layout is built anew from synthesis. Every target other than the period is release 1.2's, and the port budgets are the same times as before because the chip's routes to the engines stay. The exchange therefore leaves 229 ps inside the block in place of 293 ps.

Pipeline
~~~~~~~~

No stage is added. The pipeline table of release 2.0 is the table above, with the same cycle for every step, and the changes below sit inside a stage or move work across a register that already exists.

.. list-table::
   :header-rows: 1

   * - Step
     - Registered at the end of cycle
     - Release 2.0's change
   * - Index word registered at its macro, then at the sequencer
     - c-2, c-1
     - none
   * - Register-file read into the lane operand registers
     - c
     - none
   * - Multiply, three stages
     - c+3
     - Stage 1 keeps the two 24 x 12 half products and reduces the low product's bottom 12 bits to one sticky flop. Stage 2 adds product bits 12 to 35 only and forms the exponent's range flags. Stage 3 adds the high half's carry with a 12-bit increment beside the rounding.
   * - Adder tree, three levels of two stages
     - c+9
     - Stage 1 of each adder forms both exponent differences at once, aligns each operand in a shifter of its own and picks the aligned operand by the borrow. The magnitude compare only steers the last swap ahead of the add, where the exponents are equal and no shift is needed.
   * - Accumulate, two stages
     - c+11
     - The same adder.
   * - Writeback
     - c+12
     - none
   * - Result readable by a beat issuing in cycle
     - c+13
     - none

Both adders and the multiplier give exactly release 1.2's result for every input, which a proof checks output for output (``make fp-equivalence``).

The latency bounds are counted as for release 1.2. A register-file read takes one cycle. The result loop takes w + 1 - c = 13 cycles by this table, and 14 by the testbench's count, which measures it from the ports, against the bound of 15. The hazard cases timed to a writeback at c+12 keep their window, so release 2.0 needs no new hazard case. The testbench's sustained workload takes as many cycles as in release 1.2 (1,070), which is 822.8 ns at 769 ps against the grade's bound of 850 ns. That bound holds for this workload only. The Budget section allows any solve of the sustained workload 1,340 cycles, which is 1,030 ns at 769 ps, and the requirements' 1,400 cycles hold.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

Three changes keep the exchange and right-hand-side inputs inside their budgets. None of them moves a transfer, a ready or a register value by a cycle as seen at the ports.

- The exchange-in valid pin goes straight to a register without reset. The transfer is taken when that register and a copy of ``bxi_ready`` registered beside it are both set, which is the same cycle as before.
- The count of output words in flight forms both of its next values ahead of the send, which arrives late from ``sol_ready`` and ``bxo_ready``, and the send only selects between them.
- SOLVE_CYCLES and STALL_CYCLES clear at the edge after a start instead of at the start's own edge, which takes the start decode from the west pins off their 64 flops. No solving cycle falls between the two edges, because a start is followed by four cycles of the start wait, and a read of either counter in that cycle returns 0, as it did before.

One change moves the input readies. ``fl_ready``, ``rhs_ready`` and ``bxi_ready`` are registered from busy or the start being taken, so they are low from the cycle after the edge that takes a START write or an AUTO_START beat, as the Interface document's Order and contention table requires. A transfer offered in that cycle waits until after the last exchange-out transfer.
