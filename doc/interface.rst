Caloocan-TRSV interface
=======================

The block has four streaming ports on ``clk`` and a register port on ``reg_clk``. Every streaming port is valid/ready: a transfer takes place at a rising edge of ``clk`` where both are high. The block's outputs hold valid and data until the transfer. An input may drop valid before its transfer. Every ready is driven by a flop, and every data input is registered at its pin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - Compute clock, 833 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Compute-side reset, active low.
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     - Register-port clock, 10 ns.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - south
     - Register-side reset, active low.
   * - ``fl_valid``, ``fl_ready``, ``fl_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - west
     - Factor load.
   * - ``rhs_valid``, ``rhs_ready``, ``rhs_data``, ``rhs_last``
     - in, out, in, in
     - 1, 1, 128, 1
     - ``clk``
     - west
     - Right-hand side.
   * - ``sol_valid``, ``sol_ready``, ``sol_data``, ``sol_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - ``clk``
     - east
     - Solution.
   * - ``bxi_valid``, ``bxi_ready``, ``bxi_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - north
     - Boundary exchange in.
   * - ``bxo_valid``, ``bxo_ready``, ``bxo_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - north
     - Boundary exchange out.
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - ``reg_clk``
     - south
     - Register request.
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - south
     - Register acknowledge and read data.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - Scan shift enable and test mode. Both low in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - south
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``reg_clk``.

Vector data
-----------

Every value is an IEEE binary32 word. Unknowns are numbered 0 to 1,023.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Content
   * - Right-hand-side beat n
     - Unknowns 4n to 4n+3, unknown 4n+j in bits 32j+31 to 32j. Beats are counted from 0 after reset, after each ``rhs_last`` and after each solve, and the count wraps at 256.
   * - Solution beat n
     - The same layout, n from 0 to 255. ``sol_last`` is set on beat 255. An unknown that no row writes is sent as loaded, bit for bit.
   * - Exchange in
     - Value in bits 31:0, unknown in bits 41:32. Bits 63:42 are ignored.
   * - Exchange out
     - Value in bits 31:0, unknown in bits 41:32, zero above. One transfer for each entry of the exchange list, in list order.

Factor load
-----------

Each factor-load transfer writes at the LOAD pointer, which then advances by one. The region of LOAD selects what a transfer holds.

.. list-table::
   :header-rows: 1

   * - Region
     - Pointer counts
     - One transfer holds
   * - 0 (values)
     - Half beats. Pointer 2b is lanes 0 to 3 of beat b, and 2b+1 lanes 4 to 7.
     - Four values, lane 4h+j in bits 32j+31 to 32j (h the pointer's bit 0).
   * - 1 (index)
     - Beats.
     - One index word in bits 63:0. Bits 127:64 are ignored.
   * - 2 (block stream)
     - Word pairs. Pointer n writes stream words 2n and 2n+1.
     - Word 2n in bits 31:0 and word 2n+1 in bits 63:32. Bits 127:64 are ignored.

The pointer wraps at 2,048 in region 0, 1,024 in region 1 and 256 in region 2. A pointer written beyond its region's size is taken modulo that size, and LOAD reads back the value written until the first transfer. Region 3 transfers are accepted and dropped, and the pointer advances and wraps at 2,048. A LOAD write wins over an advance in the same cycle. The image itself is described in the specification's Program format section.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds all four until ``reg_ack`` is high. The block raises ``reg_ack`` once the access is done on the compute side, with the read data on ``reg_rdata`` (zero for a write). The host then drops ``reg_req``, and the block drops ``reg_ack`` in the next cycle. A new access starts when ``reg_req`` is high again while ``reg_ack`` is low. An access takes about eight ``reg_clk`` cycles, because the request and the response each cross two synchronizer flops.

While ``reg_rst_n`` is asserted the host drops ``reg_req`` and ignores ``reg_ack``. A request still or again high after the reset is a new access. An access cut by the reset was either done once on the compute side or not at all, and is never acknowledged.

Addresses count 32-bit words. Unmapped addresses read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ID
     - R
     - 0x54525356.
   * - 0x001
     - CTRL
     - RW
     - [0] START, write 1 to start a solve, reads 0. [1] AUTO_START, start a solve on the right-hand-side beat with ``rhs_last``.
   * - 0x002
     - STATUS
     - R
     - [0] BUSY (solve or output under way). [1] SOLVING. [2] DONE, the last solve sent its output. [3] ERROR. [6:4] ERROR_CODE. [7] OVERRUN, the last solve ran past DEADLINE.
   * - 0x003
     - LOAD
     - RW
     - [10:0] POINTER. [13:12] REGION.
   * - 0x004
     - SOLVE_CYCLES
     - R
     - Cycles of the last solve from its start to its last writeback.
   * - 0x005
     - STALL_CYCLES
     - R
     - Solving cycles of the last solve in which no beat issues, idle slots excepted, counted up to the cycle after the last beat issues or up to the cycle that finds an error. Waits for a block's refill count.
   * - 0x006
     - ERROR_BEAT
     - R
     - [10:0] Beat number at the last error.
   * - 0x007
     - SOLVE_COUNT
     - R
     - [15:0] Solves ended since reset, with or without error. Wraps to 0 after 0xFFFF.
   * - 0x008
     - BX_COUNT
     - RW
     - [5:0] Entries of the exchange list that are sent, 0 to 32. A larger value in these bits is stored as 32.
   * - 0x009
     - DEADLINE
     - RW
     - [15:0] Budget of a solve in the cycles that SOLVE_CYCLES counts. 0 turns the deadline monitor off.
   * - 0x00A
     - OVERRUN_COUNT
     - RW
     - [15:0] Solves that overran since reset or the last write, stopping at 0xFFFF. A write of any value clears it (release 1.2).
   * - 0x040 to 0x05F
     - BX_LIST
     - RW
     - [9:0] Unknown of each exchange-list entry.

A START write or an AUTO_START beat sets STATUS.BUSY and SOLVING in the next cycle, and ``fl_ready``, ``rhs_ready`` and ``bxi_ready`` are low from that cycle. The core starts five cycles after it, once every transfer accepted up to the start has reached its memory. STATUS.DONE, ERROR, ERROR_CODE and OVERRUN clear when a solve starts. The specification's Deadline monitor section gives the cycle at which OVERRUN is set, and the edge at which a write clears OVERRUN_COUNT. The counters hold their values until the next solve starts, and ERROR_BEAT until the next error. Register reset values are zero apart from ID.

Order and contention
--------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write during a solve or its output
     - START is ignored. AUTO_START takes effect for the next ``rhs_last``. LOAD is written. DEADLINE is written and applies to the solve under way from the next cycle. An OVERRUN_COUNT write clears the count, and OVERRUN and the solve go on. BX_COUNT and BX_LIST writes are ignored. Reads return current values.
   * - START written while AUTO_START starts a solve in the same cycle
     - One solve starts.
   * - OVERRUN_COUNT write done at the edge at which the count steps
     - The step is counted after the clear, so the count reads 1.
   * - Factor load, right-hand side or exchange in during a solve or its output
     - ``fl_ready``, ``rhs_ready`` and ``bxi_ready`` stay low from the solve's start until the last exchange-out transfer, so no bank or program word changes under a solve or before its solution has been read.
   * - Exchange in and right-hand side to one unknown
     - Bank words are written in the order in which the transfers were accepted. Where both are accepted in one cycle, the right-hand-side word is written first, so the exchange value stands.
   * - Factor load and right-hand side together
     - Independent, they write different memories.
   * - Solution out and exchange out on one bank
     - Never at once. The exchange list is read after the solution's last beat has been sent.
   * - ``rst_n`` alone
     - The register side keeps running. The compute side is idle after the reset, with its registers at their reset values, and the solve in progress is lost. Streaming readies and valids fall within four ``clk`` cycles of the pin and stay low during the reset. The memories and vector banks keep their contents. An access done before the reset takes hold is acknowledged without being done again, and the reset undoes its effect. Any other register access waits without ``reg_ack`` and is served once after the reset.
   * - Transfers taken as ``rst_n`` takes hold
     - Let edge E be the ``clk`` edge at which the synchronized reset takes hold, which is the last edge with ``fl_ready`` and ``rhs_ready`` high and the third rising edge after the pin falls. A transfer taken at E is lost on every port. A factor-load transfer taken at the edge before E is lost as well, because its write register is cleared. A right-hand-side beat taken at the edge before E is written. An exchange-in word taken at the edge before E is written, except when a right-hand-side beat taken at the same edge writes another word of the same bank. That word would wait a cycle in the exchange hold register, and the reset clears it. Every transfer taken earlier reaches its memory.
   * - ``reg_rst_n`` alone
     - The compute side keeps running, and a solve goes on. ``reg_ack`` is low and no access is accepted during the reset. An access that had already crossed to the compute side is done exactly once, and its acknowledge is dropped.
   * - A transfer offered in the first cycle after ``rst_n`` rises
     - It waits until its ready rises, within four ``clk`` cycles, and is then taken once.
   * - A request raised in the first cycle after ``reg_rst_n`` rises
     - It waits until the register side is out of reset and the toggles agree, and is then done once with one ``reg_ack``.
   * - Both resets asserted together
     - Everything clears, handshake toggles included. Each reset pulse, gap and overlap must last at least three ``reg_clk`` cycles, because each side sees the other's reset through a synchronizer. A shorter overlap can clear one side only.
