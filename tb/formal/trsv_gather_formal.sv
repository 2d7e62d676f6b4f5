// Gather unit under the interface rules of its neighbours, with the item-queue bound.
module trsv_gather_formal #(
  parameter int QUEUE_LIMIT = 5
) (
  input logic              clk,
  input logic              rst_n,
  input logic              start,
  input logic              run,
  input logic              block_waiting,
  input logic [1:0][31:0]  stream_words,
  input logic              record_pop,
  input logic              item_valid,
  input logic [4:0]        item_entry,
  input logic [9:0]        item_unknown,
  input logic              mark_enable,
  input logic [9:0]        mark_unknown,
  input logic [13:0]       list_valid,
  input logic [13:0][9:0]  list_words,
  input logic              broadcast_valid,
  input logic [9:0]        broadcast_unknown,
  input logic [31:0]       broadcast_value,
  input logic [3:0][63:0]  bank_words
);

  localparam int LIST = 14;
  localparam logic [2:0] STREAM = 3'd2;     // the gather's phase encoding
  localparam logic [2:0] INDEX = 3'd3;
  localparam logic [2:0] STOP = 3'd4;

  // UNIT UNDER PROOF
  logic [31:0] stream_data [2];
  logic [9:0]  list_unknown [LIST];
  logic [63:0] bank_read_data [4];

  logic [1:0]  stream_enable;
  logic [7:0]  stream_address [2];
  logic [1:0]  stream_hold;
  logic        record_valid;
  logic [10:0] record_beats;
  logic        record_window;
  logic [5:0]  record_index_items;
  logic        record_last;
  logic        record_bad;
  logic        record_complete;
  logic        item_ready;
  logic [3:0]  bank_read_enable;
  logic [6:0]  bank_read_address [4];
  logic [1:0]  write_enable;
  logic [5:0]  write_entry [2];
  logic [9:0]  write_unknown [2];
  logic [31:0] write_value [2];
  logic [1:0]  write_pending;
  logic        refill_written;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      stream_data[x] = stream_words[x];
    end
    for (int m = 0; m < LIST; m++) begin
      list_unknown[m] = list_words[m];
    end
    for (int b = 0; b < 4; b++) begin
      bank_read_data[b] = bank_words[b];
    end
  end

  trsv_gather #(
    .LIST (LIST)
  ) u_gather (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .run                (run),
    .block_waiting      (block_waiting),
    .stream_enable      (stream_enable),
    .stream_address     (stream_address),
    .stream_hold        (stream_hold),
    .stream_data        (stream_data),
    .record_valid       (record_valid),
    .record_beats       (record_beats),
    .record_window      (record_window),
    .record_index_items (record_index_items),
    .record_last        (record_last),
    .record_bad         (record_bad),
    .record_complete    (record_complete),
    .record_pop         (record_pop),
    .item_valid         (item_valid),
    .item_entry         (item_entry),
    .item_unknown       (item_unknown),
    .item_ready         (item_ready),
    .mark_enable        (mark_enable),
    .mark_unknown       (mark_unknown),
    .list_valid         (list_valid),
    .list_unknown       (list_unknown),
    .broadcast_valid    (broadcast_valid),
    .broadcast_unknown  (broadcast_unknown),
    .broadcast_value    (broadcast_value),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .write_enable       (write_enable),
    .write_entry        (write_entry),
    .write_unknown      (write_unknown),
    .write_value        (write_value),
    .write_pending      (write_pending),
    .refill_written     (refill_written)
  );

  // SEQUENCER STATE
  logic       initialized;                  // low in the first cycle only
  logic [5:0] carried;                      // index items handed to the head record since the last block start
  logic       popped;                       // a block started at the last edge
  logic       started;                      // a solve started at the last edge
  logic       was_reset;                    // rst_n was low at the last edge
  logic       was_running;
  logic       kept_waiting;                 // the sequencer waited at the last edge and started no block

  initial initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
    popped <= rst_n && !start && record_pop;
    started <= rst_n && start;
    was_reset <= !rst_n;
    was_running <= run;
    kept_waiting <= rst_n && !start && block_waiting && !record_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || record_pop) begin
      carried <= '0;
    end else if (item_valid) begin
      carried <= carried + 6'd1;
    end
  end

  // The checks below are immediate, so each one holds in the cycle that it names. That keeps an induction
  // step to the cycles of the trace, which a sampled check would lengthen by one.

  // RESET AND START
  always_comb begin
    // Clocks, resets and modes: every flop resets synchronously, so the first cycle is taken in reset.
    m_first_reset : assume (initialized || !rst_n);

    // Solve sequence: a solve starts only while the block is idle.
    m_start_idle : assume (!start || !run);

    if (initialized) begin
      // Solve sequence: the sequencer runs from the cycle after the start.
      m_run_after_start : assume (!started || run);

      // Clocks, resets and modes: rst_n resets the compute side, so the sequencer stops.
      m_run_after_reset : assume (!was_reset || !run);

      // Solve sequence: once stopped by its end or an error, a solve stays stopped until the next start.
      m_run_rises : assume (!run || was_running || started);
    end
  end

  // BLOCK ORDER
  always_comb begin
    if (initialized) begin
      // Solve sequence: block 0 starts only when its refill is written, so the sequencer waits after a start.
      m_wait_after_start : assume (!started || block_waiting);

      // Refill: a block starts on a record pop and then runs until its last beat issues.
      m_run_after_pop : assume (!popped || !block_waiting);

      // Refill: a waiting sequencer leaves that state only by starting the next block.
      m_wait_until_pop : assume (!kept_waiting || !run || block_waiting);
    end

    // Solve sequence: the sequencer waits for a block's refill only between a solve's start and its end.
    m_wait_in_solve : assume (!block_waiting || run);

    // Refill: block k+1 starts when its items are written and block k's last beat has issued.
    m_pop_complete : assume (!record_pop || (run && record_valid && record_complete));

    // Program errors: a bad header or an index-item count that differs stops the solve at that block.
    m_pop_good : assume (!record_pop || (!record_bad && 7'(carried) + 7'(item_valid) == 7'(record_index_items)));
  end

  // INDEX ITEMS
  always_comb begin
    // Refill: a beat hands over an index item only for the head record while its block runs.
    m_item_in_block : assume (!item_valid || (run && !block_waiting && record_valid && !record_bad));

    // Hazard rules, Issue: a beat with an item stalls until the gather can take it.
    m_item_ready : assume (!item_valid || item_ready);

    // Block stream: the head record's index items are carried by the previous block's beats.
    m_item_count : assume (!item_valid || carried < record_index_items);
  end

  // GATHER STATE
  logic       feeding;                      // stream or index items of the record at feed_pos still to come
  logic       running;                      // a block issues
  logic [2:0] queued [2];                   // queued items of record 0 and record 1
  logic [7:0] held [2];                     // prefetch slots that hold an item of record 0 and record 1
  logic [3:0] buffered [2];
  logic [7:0] expected [2];
  logic [7:0] behind;
  logic [7:0] head;
  logic       full;

  assign feeding = u_gather.phase == STREAM || u_gather.phase == INDEX;
  assign running = run && !block_waiting;

  function automatic logic [7:0] slot_count(input logic [7:0] slots);
    logic [7:0] count;
    count = '0;
    for (int s = 0; s < 8; s++) begin
      count = count + 8'(slots[s]);
    end
    return count;
  endfunction

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      queued[r] = '0;
      for (int p = 0; p < 6; p++) begin
        if (3'(p) < u_gather.q_count && u_gather.q_pos[p] == 1'(r)) begin
          queued[r] = queued[r] + 3'd1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        held[r][s] = u_gather.s_valid[s] && u_gather.s_pos[s] == 1'(r);
      end
      buffered[r] = 4'(slot_count(held[r]));
      expected[r] = 8'(queued[r]) + 8'(buffered[r]);
      if (feeding && u_gather.feed_pos == 1'(r)) begin
        expected[r] = expected[r] + 8'(u_gather.stream_left) + 8'(u_gather.index_left);
      end
    end
  end

  assign behind = 8'(queued[1]) + 8'(buffered[1]);
  assign head = 8'(queued[0]) + 8'(buffered[0]);
  assign full = &u_gather.s_valid;

  // ITEM MOVES
  // Items taken from the queue, written from the buffer and added behind the queue in this cycle, by record.
  // An item keeps its record across a block start, which moves record 1 to record 0.
  logic [7:0] taken [2];
  logic [7:0] added;
  logic [7:0] queue_next [2];
  logic [7:0] buffer_next [2];
  logic [7:0] queue_predicted [2];
  logic [7:0] buffer_predicted [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      taken[r] = '0;
      for (int k = 0; k < 4; k++) begin
        if (u_gather.take[k] && u_gather.q_pos[k] == 1'(r)) begin
          taken[r] = taken[r] + 8'd1;
        end
      end
    end
    added = 8'(item_valid);
    if (u_gather.decode) begin
      added = added + 8'(u_gather.decode_count);
    end

    queue_next[0] = 8'(queued[0]) - taken[0];
    queue_next[1] = 8'(queued[1]) - taken[1];
    buffer_next[0] = 8'(buffered[0]) - 8'(u_gather.write_count[0]) + taken[0];
    buffer_next[1] = 8'(buffered[1]) - 8'(u_gather.write_count[1]) + taken[1];
    if (u_gather.feed_pos) begin
      queue_next[1] = queue_next[1] + added;
    end else begin
      queue_next[0] = queue_next[0] + added;
    end
    if (record_pop) begin
      queue_next[0] = queue_next[0] + queue_next[1];
      queue_next[1] = '0;
      buffer_next[0] = buffer_next[0] + buffer_next[1];
      buffer_next[1] = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (!rst_n || start) begin
        queue_predicted[r] <= '0;
        buffer_predicted[r] <= '0;
      end else begin
        queue_predicted[r] <= queue_next[r];
        buffer_predicted[r] <= buffer_next[r];
      end
    end
  end

  // SLOT MOVES
  // The buffer slots written and allocated in this cycle, by record, against the counts that the steps use.
  logic [7:0] written;
  logic [7:0] placed [2];

  assign written = u_gather.write_slot_hot[0] | u_gather.write_slot_hot[1];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int s = 0; s < 8; s++) begin
        placed[r][s] = u_gather.allocate[s] && u_gather.q_pos[u_gather.allocate_candidate[s]] == 1'(r);
      end
    end
  end

  always_comb begin
    if (initialized) begin
      a_written_apart : assert ((u_gather.write_slot_hot[0] & u_gather.write_slot_hot[1]) == 8'd0
                                && (written & ~u_gather.s_valid) == 8'd0);

      a_placed_free : assert ((u_gather.allocate & u_gather.s_valid) == 8'd0);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_move
    always_comb begin
      if (initialized) begin
        a_written_count : assert (8'(u_gather.write_count[r]) == slot_count(written & held[r]));

        a_placed_count : assert (taken[r] == slot_count(placed[r]));
      end
    end
  end

  // QUEUE AND BUFFER STEPS
  // Each count follows from the last cycle's moves, so the record counts below need no reasoning about how
  // the queue closes up or which buffer slot an item takes.
  always_comb begin
    if (initialized) begin
      a_queue_slots : assert (u_gather.q_count <= 3'd6);
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_step
    always_comb begin
      if (initialized) begin
        a_queue_step : assert (8'(queued[r]) == queue_predicted[r]);

        a_buffer_step : assert (8'(buffered[r]) == buffer_predicted[r]);
      end
    end
  end

  // RECORD INVARIANTS
  always_comb begin
    if (initialized) begin
      a_records_in_order : assert (!u_gather.rec_valid[1] || u_gather.rec_valid[0]);

      a_stream_left : assert (u_gather.phase != STREAM || u_gather.stream_left != 6'd0);

      a_index_left : assert (u_gather.phase != INDEX || (u_gather.index_left != 6'd0 && u_gather.stream_left == 6'd0));

      a_feed_record : assert (!feeding || (u_gather.rec_valid[u_gather.feed_pos] && !u_gather.rec_bad[u_gather.feed_pos]
                                           && (u_gather.feed_pos || !u_gather.rec_valid[1])));

      // A bad header stops the parser, and the sequencer never starts its block.
      a_bad_stops : assert (!(|(u_gather.rec_valid & u_gather.rec_bad))
                            || (u_gather.phase == STOP && !(u_gather.rec_valid[1] && u_gather.rec_bad[0])));
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_record
    always_comb begin
      if (initialized) begin
        a_record_empty : assert (u_gather.rec_valid[r] || expected[r] == 8'd0);

        a_record_size : assert (!u_gather.rec_valid[r] || u_gather.rec_bad[r]
                                || (u_gather.write_left[r] <= 6'd32 && u_gather.rec_index[r] <= 6'd32));

        // Every item of a good record is counted once, from its header until its file write.
        a_record_count : assert (!u_gather.rec_valid[r] || u_gather.rec_bad[r]
                                 || 8'(u_gather.write_left[r]) == expected[r]);
      end
    end
  end

  // INDEX ITEM INVARIANTS
  always_comb begin
    if (initialized) begin
      a_carried_idle : assert ((u_gather.rec_valid[0] && !u_gather.rec_bad[0]) || carried == 6'd0);

      a_carried_count : assert (carried <= u_gather.rec_index[0]);

      a_carried_head : assert (!u_gather.rec_valid[0] || u_gather.rec_bad[0]
                               || carried + (feeding && !u_gather.feed_pos ? u_gather.index_left : 6'd0)
                                  == u_gather.rec_index[0]);

      // Index items of the record behind the head come only once it is the head, so its parser waits for them.
      a_behind_index : assert (!u_gather.rec_valid[1] || u_gather.rec_bad[1]
                               || u_gather.rec_index[1] == (feeding ? u_gather.index_left : 6'd0));
    end
  end

  // BANK READ INVARIANTS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_comb begin
      if (initialized) begin
        a_read_1 : assert (!u_gather.read_valid_1[b]
                           || (u_gather.s_valid[u_gather.read_slot_1[b]]
                               && !u_gather.s_arrived[u_gather.read_slot_1[b]]
                               && u_gather.s_unknown[u_gather.read_slot_1[b]][2:1] == 2'(b)));
        a_read_2 : assert (!u_gather.read_valid_2[b]
                           || (u_gather.s_valid[u_gather.read_slot_2[b]]
                               && !u_gather.s_arrived[u_gather.read_slot_2[b]]
                               && u_gather.s_unknown[u_gather.read_slot_2[b]][2:1] == 2'(b)));
        a_read_apart : assert (!(u_gather.read_valid_1[b] && u_gather.read_valid_2[b])
                               || u_gather.read_slot_1[b] != u_gather.read_slot_2[b]);
      end
    end
  end

  // Four reads started in one cycle leave at most two items, because only a queue of four or more can start
  // them and no stream word is decoded then.
  always_comb begin
    if (initialized) begin
      a_reads_started : assert (4'(u_gather.read_valid_1[0]) + 4'(u_gather.read_valid_1[1])
                                + 4'(u_gather.read_valid_1[2]) + 4'(u_gather.read_valid_1[3])
                                + 4'(u_gather.q_count) <= 4'd6);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    always_comb begin
      if (initialized) begin
        a_slot_in_flight : assert (!u_gather.s_valid[s] || u_gather.s_arrived[s]
          || (u_gather.read_valid_1[u_gather.s_unknown[s][2:1]]
              && u_gather.read_slot_1[u_gather.s_unknown[s][2:1]] == 3'(s))
          || (u_gather.read_valid_2[u_gather.s_unknown[s][2:1]]
              && u_gather.read_slot_2[u_gather.s_unknown[s][2:1]] == 3'(s)));
      end
    end
  end

  // BEHIND RECORD INVARIANTS
  // While a block runs, items of the record behind the head are decoded three at a time and never written.
  always_comb begin
    if (initialized) begin
      a_behind_stream : assert (!(running && u_gather.rec_valid[1] && u_gather.phase == STREAM)
                                || behind % 8'd3 == 8'd0);

      a_behind_done : assert (!(running && u_gather.rec_valid[1] && u_gather.phase != STREAM)
                              || queued[1] <= 3'd4 || behind % 8'd3 == 8'd0);
    end
  end

  // FULL BUFFER
  // A full buffer of head items needs a cycle without writes before it, which only a block start from the
  // record behind gives. The queue is then short of five, or of two before a decode, by the count above.
  always_comb begin
    if (initialized) begin
      a_full_after_pop : assert (!(run && full && behind == 8'd0) || popped);

      a_popped_stream : assert (!(popped && run && full && u_gather.phase == STREAM) || head % 8'd3 == 8'd0);

      a_popped_done : assert (!(popped && run && full && u_gather.phase != STREAM)
                              || queued[0] <= 3'd4 || head % 8'd3 == 8'd0);
    end
  end

  // QUEUE BOUND
  // Refill: the sixth slot of the item queue is never used.
  always_comb begin
    if (initialized) begin
      a_queue_bound : assert (u_gather.q_count <= 3'(QUEUE_LIMIT));
    end
  end

  // REACHED STATES
  // The assumptions still allow a queue of five and the full buffer that the bound's argument turns on, so the
  // bound is not met for want of traces.
  always_comb begin
    if (initialized) begin
      c_queue_five : cover (u_gather.q_count == 3'(QUEUE_LIMIT));

      c_full_popped : cover (popped && run && full);

      c_full_item : cover (full && item_valid);
    end
  end

endmodule
