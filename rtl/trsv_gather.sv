// Block stream reader and window refill from the vector banks.
module trsv_gather #(
  parameter int LIST = 14
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            run,
  input  logic            block_waiting,

  // BLOCK STREAM MEMORIES
  output logic [1:0]      stream_enable,
  output logic [7:0]      stream_address [2],
  output logic [1:0]      stream_hold,
  input  logic [31:0]     stream_data [2],

  // BLOCK RECORDS
  output logic            record_valid,
  output logic [10:0]     record_beats,
  output logic            record_window,
  output logic [5:0]      record_index_items,
  output logic            record_last,
  output logic            record_bad,
  output logic            record_complete,
  input  logic            record_pop,

  // INDEX ITEMS
  input  logic            item_valid,
  input  logic [4:0]      item_entry,
  input  logic [9:0]      item_unknown,
  output logic            item_ready,

  // HAZARDS
  input  logic            mark_enable,
  input  logic [9:0]      mark_unknown,
  input  logic [LIST-1:0] list_valid,
  input  logic [9:0]      list_unknown [LIST],
  input  logic            broadcast_valid,
  input  logic [9:0]      broadcast_unknown,
  input  logic [31:0]     broadcast_value,

  // VECTOR BANKS
  output logic [3:0]      bank_read_enable,
  output logic [6:0]      bank_read_address [4],
  input  logic [63:0]     bank_read_data [4],

  // REGISTER FILE WRITES
  output logic [1:0]      write_enable,
  output logic [5:0]      write_entry [2],
  output logic [9:0]      write_unknown [2],
  output logic [31:0]     write_value [2],
  output logic [1:0]      write_pending,
  output logic            refill_written
);

  localparam int QUEUE = 6;
  localparam int CANDIDATES = 4;
  localparam int SLOTS = 8;

  typedef enum logic [2:0] {
    PRIME,
    HEADER,
    STREAM,
    INDEX,
    STOP
  } phase_t;

  // Positions 0 to 31 that have at least one set bit of x below them.
  function automatic logic [31:0] below(input logic [31:0] x);
    logic [31:0] y;
    y = x << 1;
    for (int d = 1; d < 32; d = d * 2) begin
      y = y | (y << d);
    end
    return y;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      if (hot[i]) begin
        index = index | 5'(i);
      end
    end
    return index;
  endfunction

  // PARSER STATE
  phase_t      phase;
  logic        prime_done;
  logic [9:0]  word;                        // next stream word to take
  logic        first_record;
  logic        previous_window;
  logic [10:0] beat_base;

  // FEEDING RECORD
  logic        feed_window;
  logic        feed_last;
  logic        feed_pos;
  logic [5:0]  stream_left;
  logic [5:0]  index_left;
  logic [31:0] mask_left;

  // RECORD QUEUE
  logic [1:0]  rec_valid;
  logic [10:0] rec_beats [2];
  logic [1:0]  rec_window;
  logic [5:0]  rec_index [2];
  logic [1:0]  rec_last;
  logic [1:0]  rec_bad;
  logic [5:0]  write_left [2];

  // ITEM QUEUE
  logic [2:0]  q_count;
  logic [5:0]  q_entry [QUEUE];
  logic [9:0]  q_unknown [QUEUE];
  logic        q_pos [QUEUE];

  // PREFETCH BUFFER
  logic [SLOTS-1:0] s_valid;
  logic [SLOTS-1:0] s_arrived;
  logic [SLOTS-1:0] s_broadcast;            // value came from a broadcast, bank data is dropped
  logic [SLOTS-1:0] s_pending;
  logic [SLOTS-1:0] s_pos;
  logic [5:0]       s_entry [SLOTS];
  logic [9:0]       s_unknown [SLOTS];
  logic [31:0]      s_value [SLOTS];

  // BANK READS IN THE MACROS
  logic [3:0] read_valid_1;
  logic [3:0] read_valid_2;
  logic [2:0] read_slot_1 [4];
  logic [2:0] read_slot_2 [4];

  // STREAM WORDS
  // Each stream memory's read register holds the next word of its parity that is not yet taken, and its
  // macro output the word two further. A memory whose word is not taken keeps it and reads again.
  logic [29:0] word_first;                  // header or item word, bits 31:30 unused
  logic [31:0] word_second;
  logic [1:0]  take_words;
  logic [1:0]  consume;
  logic [8:0]  base [2];

  assign word_first = word[0] ? stream_data[1][29:0] : stream_data[0][29:0];
  assign word_second = word[0] ? stream_data[0] : stream_data[1];
  assign base[0] = word[9:1] + 9'(word[0]);
  assign base[1] = word[9:1];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      consume[x] = (take_words == 2'd2) || (take_words == 2'd1 && word[0] == 1'(x));
      stream_enable[x] = run && phase != STOP;
      if (phase == PRIME) begin
        stream_address[x] = {7'd0, prime_done};
        stream_hold[x] = 1'b0;
      end else begin
        stream_address[x] = base[x][7:0] + 8'd1 + 8'(consume[x]);
        stream_hold[x] = !consume[x];
      end
    end
  end

  // HEADER CHECKS
  // The header and mask are checked in the cycle they are taken. A record that fails is still queued,
  // flagged, so that the sequencer reports it when it reaches that block.
  logic [31:0] mask;
  logic [10:0] header_beats;
  logic        header_window;
  logic [5:0]  header_stream;
  logic [5:0]  header_index;
  logic        header_last;
  logic [6:0]  header_items;
  logic [3:0]  item_words;
  logic [5:0]  mask_count;
  logic [11:0] beat_end;
  logic [10:0] record_end;
  logic        past_end;
  logic        header_bad;

  assign mask = word_second;
  assign header_beats = word_first[10:0];
  assign header_window = word_first[11];
  assign header_stream = word_first[17:12];
  assign header_index = word_first[23:18];
  assign header_last = word_first[24];
  assign header_items = 7'(header_stream) + 7'(header_index);
  assign item_words = 4'((10'd11 * 10'(header_stream) + 10'd21) >> 5);   // ceil(s/3) for s up to 32
  assign beat_end = 12'(beat_base) + 12'(header_beats);
  assign record_end = 11'(word) + 11'd1 + 11'(item_words);
  assign past_end = word > 10'd510;

  // Both read registers are counted, so that the word select comes after the count.
  function automatic logic [5:0] bit_count(input logic [31:0] x);
    logic [1:0] count_2 [16];
    logic [2:0] count_4 [8];
    logic [3:0] count_8 [4];
    logic [4:0] count_16 [2];
    for (int i = 0; i < 16; i++) begin
      count_2[i] = 2'(x[2 * i]) + 2'(x[2 * i + 1]);
    end
    for (int i = 0; i < 8; i++) begin
      count_4[i] = 3'(count_2[2 * i]) + 3'(count_2[2 * i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      count_8[i] = 4'(count_4[2 * i]) + 4'(count_4[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      count_16[i] = 5'(count_8[2 * i]) + 5'(count_8[2 * i + 1]);
    end
    return 6'(count_16[0]) + 6'(count_16[1]);
  endfunction

  logic [5:0] stream_count [2];

  assign stream_count[0] = bit_count(stream_data[0]);
  assign stream_count[1] = bit_count(stream_data[1]);
  assign mask_count = word[0] ? stream_count[0] : stream_count[1];

  assign header_bad = past_end
                   || header_beats == 11'd0
                   || beat_end > 12'd1024
                   || header_items > 7'd32
                   || mask_count != header_stream
                   || (first_record && header_index != 6'd0)
                   || (!first_record && header_items != 7'd0 && header_window == previous_window)
                   || record_end > 11'd511;

  // MASK DECODE
  // Takes the three lowest set bits of the mask that is left, one stream word of three unknowns.
  logic [31:0] any_below;
  logic [31:0] two_below;
  logic [31:0] three_below;
  logic [4:0]  decode_entry [3];
  logic [9:0]  decode_unknown [3];
  logic [1:0]  decode_count;
  logic        decode;

  assign any_below = below(mask_left);
  assign two_below = below(mask_left & any_below);
  assign three_below = below(mask_left & two_below);
  assign decode_entry[0] = encode(mask_left & ~any_below);
  assign decode_entry[1] = encode(mask_left & any_below & ~two_below);
  assign decode_entry[2] = encode(mask_left & two_below & ~three_below);
  assign decode_unknown[0] = word_first[9:0];
  assign decode_unknown[1] = word_first[19:10];
  assign decode_unknown[2] = word_first[29:20];
  assign decode_count = stream_left > 6'd3 ? 2'd3 : stream_left[1:0];
  assign decode = run && phase == STREAM && q_count <= 3'd2;

  // PARSER
  logic       record_push;
  logic       push_pos;
  logic [5:0] index_left_next;

  assign item_ready = q_count <= 3'(QUEUE - 1);
  assign index_left_next = index_left - 6'(item_valid);
  assign record_push = run && phase == HEADER && !rec_valid[1];
  assign push_pos = (rec_valid[0] && !record_pop) || rec_valid[1];

  always_comb begin
    take_words = 2'd0;
    if (record_push && !past_end) begin
      take_words = 2'd2;
    end else if (decode) begin
      take_words = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      phase <= PRIME;
      prime_done <= 1'b0;
      word <= '0;
      first_record <= 1'b1;
      previous_window <= 1'b0;
      beat_base <= '0;
      stream_left <= '0;
      index_left <= '0;
    end else if (run) begin
      word <= word + 10'(take_words);
      index_left <= index_left_next;

      case (phase)
        PRIME: begin
          prime_done <= 1'b1;
          if (prime_done) begin
            phase <= HEADER;
          end
        end

        HEADER: begin
          if (!rec_valid[1]) begin
            first_record <= 1'b0;
            previous_window <= header_window;
            beat_base <= beat_end[10:0];
            feed_window <= header_window;
            feed_last <= header_last;
            feed_pos <= push_pos;
            stream_left <= header_stream;
            index_left <= header_index;
            mask_left <= mask;
            if (header_bad) begin
              phase <= STOP;
            end else if (header_stream != 6'd0) begin
              phase <= STREAM;
            end else if (header_index != 6'd0) begin
              phase <= INDEX;
            end else if (header_last) begin
              phase <= STOP;
            end else begin
              phase <= HEADER;
            end
          end
        end

        STREAM: begin
          if (decode) begin
            stream_left <= stream_left - 6'(decode_count);
            mask_left <= mask_left & three_below;
            if (stream_left <= 6'd3) begin
              if (index_left_next != 6'd0) begin
                phase <= INDEX;
              end else if (feed_last) begin
                phase <= STOP;
              end else begin
                phase <= HEADER;
              end
            end
          end
        end

        INDEX: begin
          if (index_left_next == 6'd0) begin
            phase <= feed_last ? STOP : HEADER;
          end
        end

        default: begin
        end
      endcase

      if (record_pop && !record_push) begin
        feed_pos <= 1'b0;
      end
    end
  end

  // CANDIDATES
  // Each bank reads the oldest of the first four queued items that uses it, and items that
  // do not get a bank or a buffer slot wait for the next cycle.
  logic [1:0]            candidate_bank [CANDIDATES];
  logic [CANDIDATES-1:0] candidate_valid;
  logic [CANDIDATES-1:0] candidate_first;
  logic [2:0]            candidate_rank [CANDIDATES];
  logic [CANDIDATES-1:0] take;
  logic [3:0]            free_count;
  logic [2:0]            free_slot [CANDIDATES];

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_valid[k] = run && 3'(k) < q_count;
      candidate_bank[k] = q_unknown[k][2:1];
      candidate_first[k] = candidate_valid[k];
      for (int j = 0; j < k; j++) begin
        if (candidate_valid[j] && candidate_bank[j] == candidate_bank[k]) begin
          candidate_first[k] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    free_count = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      free_slot[k] = '0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (!s_valid[s] && free_count < 4'(CANDIDATES)) begin
        free_slot[free_count[1:0]] = 3'(s);
        free_count = free_count + 4'd1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_rank[k] = '0;
      for (int j = 0; j < k; j++) begin
        candidate_rank[k] = candidate_rank[k] + 3'(candidate_first[j]);
      end
      take[k] = candidate_first[k] && 4'(candidate_rank[k]) < free_count;
    end
  end

  // REFILL START COMPARES
  logic [CANDIDATES-1:0] candidate_listed;
  logic [CANDIDATES-1:0] candidate_mark;
  logic [CANDIDATES-1:0] candidate_broadcast;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_listed[k] = 1'b0;
      for (int m = 0; m < LIST; m++) begin
        if (list_valid[m] && list_unknown[m] == q_unknown[k]) begin
          candidate_listed[k] = 1'b1;
        end
      end
      candidate_mark[k] = mark_enable && mark_unknown == q_unknown[k];
      candidate_broadcast[k] = broadcast_valid && broadcast_unknown == q_unknown[k];
    end
  end

  // BANK READ START
  logic [SLOTS-1:0] allocate;
  logic [1:0]       allocate_candidate [SLOTS];
  logic [2:0]       bank_slot [4];

  always_comb begin
    allocate = '0;
    for (int s = 0; s < SLOTS; s++) begin
      allocate_candidate[s] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_read_enable[b] = 1'b0;
      bank_read_address[b] = '0;
      bank_slot[b] = '0;
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      if (take[k]) begin
        allocate[free_slot[candidate_rank[k][1:0]]] = 1'b1;
        allocate_candidate[free_slot[candidate_rank[k][1:0]]] = 2'(k);
        bank_read_enable[candidate_bank[k]] = 1'b1;
        bank_read_address[candidate_bank[k]] = q_unknown[k][9:3];
        bank_slot[candidate_bank[k]] = free_slot[candidate_rank[k][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_valid_1 <= '0;
      read_valid_2 <= '0;
    end else begin
      read_valid_1 <= bank_read_enable;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_slot_1 <= bank_slot;
    read_slot_2 <= read_slot_1;
  end

  // ARRIVING BANK DATA
  logic [SLOTS-1:0] slot_mark;
  logic [SLOTS-1:0] slot_broadcast;
  logic [SLOTS-1:0] slot_arrive;
  logic [31:0]      slot_data [SLOTS];
  logic [31:0]      slot_value [SLOTS];       // value to write this cycle, before a broadcast

  logic [1:0]  slot_bank [SLOTS];
  logic [63:0] slot_word [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_bank[s] = s_unknown[s][2:1];
      slot_word[s] = bank_read_data[slot_bank[s]];
      slot_mark[s] = mark_enable && s_unknown[s] == mark_unknown;
      slot_broadcast[s] = broadcast_valid && s_unknown[s] == broadcast_unknown;
      slot_arrive[s] = read_valid_2[slot_bank[s]] && read_slot_2[slot_bank[s]] == 3'(s);
      slot_data[s] = s_unknown[s][0] ? slot_word[s][63:32] : slot_word[s][31:0];
      slot_value[s] = (slot_arrive[s] && !s_broadcast[s]) ? slot_data[s] : s_value[s];
    end
  end

  // FILE WRITE
  // An item is written at the earliest in the cycle its bank data arrives, straight from the bank's read
  // register. Items of the head record may always be written. Items of the record behind it wait until the
  // sequencer is between blocks, which is when the block using their window has issued its last beat.
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] write_slot_hot [2];
  logic [2:0]       write_slot [2];
  logic [1:0]       write_count [2];        // writes this cycle to record 0 and record 1

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      ready[s] = run && s_valid[s] && (s_arrived[s] || slot_arrive[s]) && (!s_pos[s] || block_waiting);
    end
    write_slot_hot[0] = ready & ~(ready - 8'd1);
    write_slot_hot[1] = (ready & ~write_slot_hot[0]) & ~((ready & ~write_slot_hot[0]) - 8'd1);
    for (int p = 0; p < 2; p++) begin
      write_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (write_slot_hot[p][s]) begin
          write_slot[p] = 3'(s);
        end
      end
      write_enable[p] = |write_slot_hot[p];
      write_entry[p] = s_entry[write_slot[p]];
      write_unknown[p] = s_unknown[write_slot[p]];
      write_value[p] = slot_value[write_slot[p]];
      write_pending[p] = s_pending[write_slot[p]];
    end
    for (int r = 0; r < 2; r++) begin
      write_count[r] = '0;
      for (int p = 0; p < 2; p++) begin
        if (write_enable[p] && s_pos[write_slot[p]] == 1'(r)) begin
          write_count[r] = write_count[r] + 2'd1;
        end
      end
    end
  end

  assign refill_written = |write_enable;

  // PREFETCH BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s_valid <= '0;
    end else begin
      s_valid <= (s_valid & ~(write_slot_hot[0] | write_slot_hot[1])) | allocate;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] k;
    logic [2:0] q;

    assign k = allocate_candidate[s];
    assign q = 3'(k);

    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        s_arrived[s] <= 1'b0;
        s_broadcast[s] <= candidate_broadcast[k];
        s_pending[s] <= candidate_mark[k] || (candidate_listed[k] && !candidate_broadcast[k]);
        s_pos[s] <= q_pos[q] && !record_pop;
        s_entry[s] <= q_entry[q];
        s_unknown[s] <= q_unknown[q];
        s_value[s] <= broadcast_value;
      end else begin
        s_arrived[s] <= s_arrived[s] || slot_arrive[s];
        s_broadcast[s] <= s_broadcast[s] || slot_broadcast[s];
        s_pending[s] <= slot_mark[s] || (s_pending[s] && !slot_broadcast[s]);
        s_pos[s] <= s_pos[s] && !record_pop;
        if (slot_broadcast[s]) begin
          s_value[s] <= broadcast_value;
        end else if (slot_arrive[s] && !s_broadcast[s]) begin
          s_value[s] <= slot_data[s];
        end
      end
    end

    // An item in flight was marked with its row or found the row listed when its read started.
    a_slot_broadcast_pending : assert property (@(posedge clk) disable iff (!rst_n || start)
      s_valid[s] && !allocate[s] && slot_broadcast[s] |-> s_pending[s]);
    a_slot_mark_ready : assert property (@(posedge clk) disable iff (!rst_n || start)
      s_valid[s] && !allocate[s] && slot_mark[s] |-> !s_pending[s]);
    a_slot_arrival : assert property (@(posedge clk) disable iff (!rst_n || start)
      slot_arrive[s] |-> s_valid[s] && !s_arrived[s]);
  end

  // ITEM QUEUE
  // Kept items close up in order, then the stream items decoded in this cycle and its index item follow.
  logic [2:0] q_count_next;
  logic [5:0] q_entry_next [QUEUE];
  logic [9:0] q_unknown_next [QUEUE];
  logic       q_pos_next [QUEUE];

  always_comb begin
    logic [2:0] n;
    n = '0;
    for (int p = 0; p < QUEUE; p++) begin
      q_entry_next[p] = q_entry[p];
      q_unknown_next[p] = q_unknown[p];
      q_pos_next[p] = q_pos[p];
    end
    for (int p = 0; p < QUEUE; p++) begin
      if (3'(p) < q_count && !(p < CANDIDATES && take[p])) begin
        q_entry_next[n] = q_entry[p];
        q_unknown_next[n] = q_unknown[p];
        q_pos_next[n] = q_pos[p] && !record_pop;
        n = n + 3'd1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (decode && 2'(k) < decode_count) begin
        q_entry_next[n] = {feed_window, decode_entry[k]};
        q_unknown_next[n] = decode_unknown[k];
        q_pos_next[n] = feed_pos && !record_pop;
        n = n + 3'd1;
      end
    end
    if (item_valid) begin
      q_entry_next[n] = {feed_window, item_entry};
      q_unknown_next[n] = item_unknown;
      q_pos_next[n] = feed_pos && !record_pop;
      n = n + 3'd1;
    end
    q_count_next = n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      q_count <= '0;
    end else begin
      q_count <= q_count_next;
    end
  end

  always_ff @(posedge clk) begin
    q_entry <= q_entry_next;
    q_unknown <= q_unknown_next;
    q_pos <= q_pos_next;
  end

  // RECORD QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rec_valid <= '0;
      write_left[0] <= '0;
      write_left[1] <= '0;
    end else begin
      if (record_pop) begin
        rec_valid <= {1'b0, rec_valid[1]};
        rec_beats[0] <= rec_beats[1];
        rec_window[0] <= rec_window[1];
        rec_index[0] <= rec_index[1];
        rec_last[0] <= rec_last[1];
        rec_bad[0] <= rec_bad[1];
        write_left[0] <= write_left[1] - 6'(write_count[1]);
        write_left[1] <= '0;
      end else begin
        write_left[0] <= write_left[0] - 6'(write_count[0]);
        write_left[1] <= write_left[1] - 6'(write_count[1]);
      end
      if (record_push) begin
        rec_valid[push_pos] <= 1'b1;
        rec_beats[push_pos] <= header_beats;
        rec_window[push_pos] <= header_window;
        rec_index[push_pos] <= header_index;
        rec_last[push_pos] <= header_last;
        rec_bad[push_pos] <= header_bad;
        write_left[push_pos] <= 6'(header_items);
      end
    end
  end

  assign record_valid = rec_valid[0];
  assign record_beats = rec_beats[0];
  assign record_window = rec_window[0];
  assign record_index_items = rec_index[0];
  assign record_last = rec_last[0];
  assign record_bad = rec_bad[0];
  assign record_complete = rec_valid[0] && write_left[0] == 6'(write_count[0]);

  // INVARIANTS
  a_item_expected : assert property (@(posedge clk) disable iff (!rst_n || start)
    item_valid |-> (phase == STREAM || phase == INDEX) && index_left != 6'd0);
  a_pop_complete : assert property (@(posedge clk) disable iff (!rst_n || start)
    record_pop |-> record_complete);

endmodule
