// Beat fetch, checks and issue, row slots, block order and the end of a solve.
module trsv_sequencer #(
  parameter int LANES = 8,
  parameter int WRITEBACK = 12
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,

  // INDEX AND VALUE MEMORIES
  output logic [3:0]           index_enable,        // index memory q
  output logic [7:0]           index_address,
  output logic                 index_hold,
  input  logic [63:0]          index_data [4],
  output logic [3:0]           value_enable,        // value pair q
  output logic [7:0]           value_address,
  output logic                 value_hold,
  output logic [1:0]           pair,

  // REGISTER FILE
  output logic                 window_load,
  output logic                 window_next,
  output logic [4:0]           read_index [LANES],
  input  logic [LANES-1:0]     read_valid,
  input  logic [LANES-1:0]     read_pending,
  output logic [4:0]           mark_entry,
  output logic                 mark_enable,
  input  logic [9:0]           mark_unknown,

  // BLOCK RECORDS
  input  logic                 record_valid,
  input  logic [10:0]          record_beats,
  input  logic                 record_window,
  input  logic [5:0]           record_index_items,
  input  logic                 record_last,
  input  logic                 record_bad,
  input  logic                 record_complete,
  output logic                 record_pop,

  // REFILL
  output logic                 run,
  output logic                 block_waiting,
  output logic                 item_valid,
  output logic [4:0]           item_entry,
  output logic [9:0]           item_unknown,
  input  logic                 item_ready,
  input  logic                 refill_written,

  // ROW PIPELINE
  output logic                 operand_capture,
  output logic [WRITEBACK:1]   stage_valid,
  output logic                 prepare_slot,        // beat entering the accumulate next cycle
  output logic                 prepare_first,
  output logic                 prepare_chain,       // and follows the beat then leaving in its row
  output logic                 result_valid,        // beat leaving the accumulate
  output logic                 result_slot,
  output logic                 result_last,
  output logic [9:0]           result_unknown,

  // DESTINATION LIST
  output logic [WRITEBACK+1:0] list_valid,
  output logic [9:0]           list_unknown [WRITEBACK+2],

  // STATUS
  output logic                 stall,
  output logic                 solve_end,
  output logic                 solve_error,
  output logic [2:0]           error_code,
  output logic [10:0]          error_beat
);

  localparam logic [2:0] OPEN_ROW = 3'd1;
  localparam logic [2:0] SLOT_FREE = 3'd2;
  localparam logic [2:0] SLOT_BUSY = 3'd3;
  localparam logic [2:0] ROW_AT_END = 3'd4;
  localparam logic [2:0] EMPTY_ENTRY = 3'd5;
  localparam logic [2:0] BAD_HEADER = 3'd6;
  localparam logic [2:0] WATCHDOG = 3'd7;

  // SOLVE STATE
  logic        active;                      // from start until solve_end
  logic        finished;                    // no further beat: last block done or error
  logic        running;                     // a block is issuing
  logic [10:0] beat;                        // next beat to issue
  logic [10:0] beats_left;
  logic        block_last;
  logic        parity;
  logic        idle_slot;
  logic        ended;                       // the last block's last beat has issued
  logic [5:0]  carried;                     // index items carried by this block, saturating
  logic [10:0] watchdog;
  logic        issue;

  // FETCH
  // An index word passes the macro, the memory's read register and the sequencer's own word register,
  // and the values trail it by one beat, so that the word register and the value read registers hold
  // the same beat. A stage that cannot move keeps its beat, and a macro that is not taken reads again.
  logic        fetching;
  logic        fetch_valid;                 // index macro outputs hold fetch_beat
  logic        wrapper_valid;               // index read registers hold the beat after the word's
  logic        beat_valid;                  // word register holds beat
  logic [10:0] fetch_beat;
  logic [1:0]  wrapper_pair;
  logic        move_word;
  logic        move_wrapper;
  logic        advance;
  logic [10:0] fetch_after;
  logic [9:0]  fetch_before;
  logic [10:0] index_beat;
  logic [63:0] word;

  assign fetching = active && !finished;
  assign move_word = wrapper_valid && (!beat_valid || issue);
  assign move_wrapper = fetch_valid && (!wrapper_valid || move_word);

  // Both addresses are formed before the issue decision, which only picks one.
  assign advance = fetch_valid && move_wrapper;
  assign fetch_after = fetch_beat + 11'd1;
  assign fetch_before = fetch_beat[9:0] - 10'd1;
  assign index_beat = advance ? fetch_after : fetch_beat;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      index_enable[q] = fetching && (advance ? fetch_after[9:8] == 2'(q) : fetch_beat[9:8] == 2'(q));
      value_enable[q] = fetching && (advance ? fetch_beat[9:8] == 2'(q) : fetch_before[9:8] == 2'(q));
    end
  end

  assign index_address = index_beat[7:0];
  assign index_hold = !move_wrapper;
  assign value_address = advance ? fetch_beat[7:0] : fetch_before[7:0];
  assign value_hold = !move_word;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_valid <= 1'b0;
      wrapper_valid <= 1'b0;
      beat_valid <= 1'b0;
      fetch_beat <= '0;
    end else begin
      fetch_valid <= fetching;
      wrapper_valid <= move_wrapper || (wrapper_valid && !move_word);
      beat_valid <= move_word || (beat_valid && !issue);
      if (fetching) begin
        fetch_beat <= index_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_wrapper) begin
      wrapper_pair <= fetch_beat[9:8];
    end
    if (move_word) begin
      word <= index_data[wrapper_pair];
    end
  end

  // INDEX WORD
  logic [2:0]  dest_lane;
  logic        dest;
  logic        row_end;
  logic        idle_after;
  logic        item;
  logic [4:0]  dest_entry;
  logic [10:0] beat_next;

  assign pair = beat[9:8];
  assign beat_next = issue ? beat + 11'd1 : beat;

  assign dest_lane = word[42:40];
  assign dest = word[43];
  assign row_end = word[44];
  assign idle_after = word[45];
  assign item = word[46];
  assign item_entry = word[51:47];
  assign item_unknown = word[61:52];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_index[l] = word[5 * l +: 5];
    end
  end

  assign dest_entry = read_index[dest_lane];

  // ROW SLOTS
  logic [1:0] open;
  logic [4:0] open_entry [2];
  logic [9:0] open_unknown [2];

  // BEAT CHECKS
  logic             checking;
  logic [LANES-1:0] open_read;
  logic             last_beat;
  logic             row_open_after;
  logic [4:0]       beat_errors;            // one bit per code, OPEN_ROW first
  logic             beat_error;
  logic [2:0]       beat_code;

  assign checking = running && beat_valid && !idle_slot && !finished;
  assign last_beat = beats_left == 11'd1;
  assign row_open_after = (open[parity] || dest) && !row_end;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      open_read[l] = (open[0] && read_index[l] == open_entry[0]) || (open[1] && read_index[l] == open_entry[1]);
    end
  end

  assign beat_errors[0] = |open_read;
  assign beat_errors[1] = !dest && !open[parity];
  assign beat_errors[2] = dest && open[parity];
  assign beat_errors[3] = last_beat && (row_open_after || open[!parity]);
  assign beat_errors[4] = !(&read_valid);
  assign beat_error = |beat_errors;

  always_comb begin
    if (beat_errors[0]) begin
      beat_code = OPEN_ROW;
    end else if (beat_errors[1]) begin
      beat_code = SLOT_FREE;
    end else if (beat_errors[2]) begin
      beat_code = SLOT_BUSY;
    end else if (beat_errors[3]) begin
      beat_code = ROW_AT_END;
    end else begin
      beat_code = EMPTY_ENTRY;
    end
  end

  // ISSUE
  // An index item goes to the gather only when the next block's record expects it. Items beyond the
  // record's count, and any carried by the last block, are dropped and reported at the next block.
  logic item_excess;
  logic item_send;
  logic item_blocked;

  assign item_excess = block_last || (record_valid && (record_bad || carried >= record_index_items));
  assign item_send = item && !item_excess;
  assign item_blocked = item_send && !(record_valid && item_ready);
  assign issue = checking && !beat_error && !(|read_pending) && !item_blocked && !watchdog[10];

  assign mark_entry = dest_entry;
  assign mark_enable = issue && dest;
  assign item_valid = issue && item_send;
  assign operand_capture = running && beat_valid;

  // BLOCK ORDER
  // The next block starts right after the last beat when its record is ready. Otherwise the sequencer
  // waits, and only the waiting state reports a bad record, which keeps the issue decision out of the
  // error checks.
  logic       waiting;
  logic       block_end;
  logic [5:0] carried_plus;
  logic       record_ready_issue;
  logic       record_ready_wait;
  logic       start_block;
  logic       bad_header;

  assign waiting = active && !running && !finished;
  assign block_end = issue && last_beat;
  assign carried_plus = carried == 6'h3F ? carried : carried + 6'd1;
  assign record_ready_issue = record_valid && !record_bad && record_complete
                           && (item ? carried_plus : carried) == record_index_items;
  assign record_ready_wait = record_valid && !record_bad && record_complete && carried == record_index_items;
  assign start_block = (block_end && !block_last && record_ready_issue) || (waiting && !ended && record_ready_wait);
  assign bad_header = waiting && (ended ? carried != 6'd0
                                        : record_valid && (record_bad || carried != record_index_items));
  assign record_pop = start_block;
  assign window_load = start_block;
  assign window_next = record_window;
  assign run = active && !finished;
  assign block_waiting = waiting;

  // WATCHDOG
  // The count saturates at 1,024 cycles without an issue or a refill write.
  logic progress;
  logic watchdog_error;

  assign progress = issue || refill_written;
  assign watchdog_error = run && watchdog[10];

  always_ff @(posedge clk) begin
    if (!rst_n || !run || progress) begin
      watchdog <= '0;
    end else if (!watchdog[10]) begin
      watchdog <= watchdog + 11'd1;
    end
  end

  // ERRORS
  // Every error is reported against the next beat to issue.
  logic       solve_fault;
  logic [2:0] fault_code;

  assign solve_fault = (checking && beat_error) || bad_header || watchdog_error;

  always_comb begin
    if (checking && beat_error) begin
      fault_code = beat_code;
    end else if (bad_header) begin
      fault_code = BAD_HEADER;
    end else begin
      fault_code = WATCHDOG;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      solve_error <= 1'b0;
      error_code <= '0;
      error_beat <= '0;
    end else if (run && solve_fault) begin
      solve_error <= 1'b1;
      error_code <= fault_code;
      error_beat <= beat;
    end
  end

  // SOLVE AND BLOCK STATE
  // The end of a solve is signalled in the cycle of its last writeback, whose bank word is written at the
  // end of that cycle, before any output read.
  logic draining;

  assign draining = active && finished && !(|stage_valid[WRITEBACK-2:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      finished <= 1'b0;
      ended <= 1'b0;
      running <= 1'b0;
      beat <= '0;
      beats_left <= '0;
      block_last <= 1'b0;
      parity <= 1'b0;
      idle_slot <= 1'b0;
      carried <= '0;
      solve_end <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      finished <= 1'b0;
      ended <= 1'b0;
      running <= 1'b0;
      beat <= '0;
      beats_left <= '0;
      block_last <= 1'b0;
      parity <= 1'b0;
      idle_slot <= 1'b0;
      carried <= '0;
      solve_end <= 1'b0;
    end else begin
      solve_end <= draining;
      if (draining) begin
        active <= 1'b0;
      end

      beat <= beat_next;
      if (issue) begin
        beats_left <= beats_left - 11'd1;
      end

      if (run && (solve_fault || (waiting && ended))) begin
        finished <= 1'b1;
      end
      if (block_end && block_last) begin
        ended <= 1'b1;
      end

      // The idle slot after a block's last beat is dropped, because the next block starts at parity 0.
      if (start_block) begin
        running <= 1'b1;
        beats_left <= record_beats;
        block_last <= record_last;
        parity <= 1'b0;
        idle_slot <= 1'b0;
        carried <= '0;
      end else begin
        if (block_end) begin
          running <= 1'b0;
        end
        if (issue || (running && idle_slot)) begin
          parity <= !parity;
        end
        idle_slot <= issue && idle_after && !last_beat;
        if (issue && item) begin
          carried <= carried_plus;
        end
      end
    end
  end

  // ROW SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      open <= '0;
    end else if (issue) begin
      if (dest) begin
        open[parity] <= !row_end;
      end else if (row_end) begin
        open[parity] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && dest) begin
      open_entry[parity] <= dest_entry;
      open_unknown[parity] <= mark_unknown;
    end
  end

  // ROW PIPELINE
  // One stage per cycle from issue to writeback. Only a row's last beat carries a meaningful unknown.
  logic [WRITEBACK:1] stage_slot;
  logic [WRITEBACK:1] stage_first;
  logic [WRITEBACK:1] stage_last;
  logic [9:0]         stage_unknown [1:WRITEBACK];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITEBACK-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[WRITEBACK-1:1], parity};
    stage_first <= {stage_first[WRITEBACK-1:1], dest};
    stage_last <= {stage_last[WRITEBACK-1:1], row_end};
    stage_unknown[1] <= dest ? mark_unknown : open_unknown[parity];
    for (int s = 2; s <= WRITEBACK; s++) begin
      stage_unknown[s] <= stage_unknown[s - 1];
    end
  end

  assign prepare_chain = stage_valid[WRITEBACK-1] && stage_slot[WRITEBACK-1] == stage_slot[WRITEBACK-3]
                      && !stage_first[WRITEBACK-3];
  assign prepare_slot = stage_slot[WRITEBACK-3];
  assign prepare_first = stage_first[WRITEBACK-3];
  assign result_valid = stage_valid[WRITEBACK];
  assign result_slot = stage_slot[WRITEBACK];
  assign result_last = stage_last[WRITEBACK];
  assign result_unknown = stage_unknown[WRITEBACK];

  // DESTINATION LIST
  // Open rows sit in their slots and closed rows in the row pipeline, so the list never holds more
  // than WRITEBACK + 2 rows.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      list_valid[s] = open[s];
      list_unknown[s] = open_unknown[s];
    end
    for (int s = 1; s <= WRITEBACK; s++) begin
      list_valid[s + 1] = stage_valid[s] && stage_last[s];
      list_unknown[s + 1] = stage_unknown[s];
    end
  end

  // STATUS
  assign stall = run && !issue && !(running && idle_slot);

  // INVARIANTS
  // A row's first beat issues only once every earlier row with its unknown has written back, because
  // its own operand entry holds that unknown and stays pending until then.
  logic mark_listed;

  always_comb begin
    mark_listed = 1'b0;
    for (int s = 0; s < WRITEBACK + 2; s++) begin
      if (list_valid[s] && list_unknown[s] == mark_unknown) begin
        mark_listed = 1'b1;
      end
    end
  end

  a_mark_unlisted : assert property (@(posedge clk) disable iff (!rst_n || start)
    mark_enable |-> !mark_listed);
  a_start_idle : assert property (@(posedge clk) disable iff (!rst_n)
    start |-> !active);

endmodule
