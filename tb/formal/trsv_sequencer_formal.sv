// Sequencer, gather and solve control as wired in trsv, against the rules that the gather proof assumes.
module trsv_sequencer_formal #(
  parameter int LANES = 8,
  parameter int WRITEBACK = 12
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  reg_rst_in_clk_n,

  // REGISTER PORT CROSSING
  input logic                  request_toggle,
  input logic                  request_write,
  input logic [11:0]           request_address,
  input logic [31:0]           request_data,

  // FACTOR LOAD, VECTOR INPUT AND OUTPUT
  input logic                  load_advance,
  input logic                  rhs_done,
  input logic                  output_done,

  // MEMORIES
  input logic [3:0][63:0]      index_words,
  input logic [1:0][31:0]      stream_words,
  input logic [3:0][63:0]      bank_words,

  // REGISTER FILE
  input logic [LANES-1:0]      read_valid,
  input logic [LANES-1:0]      read_pending,
  input logic [9:0]            mark_unknown,

  // ACCUMULATOR
  input logic                  broadcast_valid,
  input logic [9:0]            broadcast_unknown,
  input logic [31:0]           broadcast_value
);

  localparam int LIST = WRITEBACK + 2;

  // UNITS UNDER PROOF
  // The gather's RTL is part of the proof, so item_ready, refill_written and the record outputs are its
  // own. Every input that another unit of trsv or the host drives is free, memory contents, register-file
  // state, broadcasts and the register-port crossing included. Only the reset is constrained, below.
  logic [63:0]          index_data [4];
  logic [31:0]          stream_data [2];
  logic [63:0]          bank_read_data [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      index_data[q] = index_words[q];
      bank_read_data[q] = bank_words[q];
    end
    for (int x = 0; x < 2; x++) begin
      stream_data[x] = stream_words[x];
    end
  end

  // solve control
  logic                 response_toggle;
  logic [31:0]          response_data;
  logic                 start;
  logic                 busy;
  logic                 solving;
  logic                 outputting;
  logic [1:0]           load_region;
  logic [10:0]          load_pointer;
  logic [5:0]           exchange_count;
  logic [9:0]           exchange_list [32];
  logic                 solve_end;
  logic                 solve_error;
  logic [2:0]           error_code;
  logic [10:0]          error_beat;
  logic                 stall;

  // sequencer
  logic [3:0]           index_enable;
  logic [7:0]           index_address;
  logic                 index_hold;
  logic [3:0]           value_enable;
  logic [7:0]           value_address;
  logic                 value_hold;
  logic [1:0]           pair;
  logic                 window_load;
  logic                 window_next;
  logic [4:0]           read_index [LANES];
  logic [4:0]           mark_entry;
  logic                 mark_enable;
  logic                 operand_capture;
  logic [WRITEBACK:1]   stage_valid;
  logic                 prepare_slot;
  logic                 prepare_first;
  logic                 prepare_chain;
  logic                 result_valid;
  logic                 result_slot;
  logic                 result_last;
  logic [9:0]           result_unknown;
  logic [LIST-1:0]      list_valid;
  logic [9:0]           list_unknown [LIST];

  // between sequencer and gather
  logic                 record_valid;
  logic [10:0]          record_beats;
  logic                 record_window;
  logic [5:0]           record_index_items;
  logic                 record_last;
  logic                 record_bad;
  logic                 record_complete;
  logic                 record_pop;
  logic                 run;
  logic                 block_waiting;
  logic                 item_valid;
  logic [4:0]           item_entry;
  logic [9:0]           item_unknown;
  logic                 item_ready;
  logic                 refill_written;

  // gather
  logic [1:0]           stream_enable;
  logic [7:0]           stream_address [2];
  logic [1:0]           stream_hold;
  logic [3:0]           bank_read_enable;
  logic [6:0]           bank_read_address [4];
  logic [1:0]           write_enable;
  logic [5:0]           write_entry [2];
  logic [9:0]           write_unknown [2];
  logic [31:0]          write_value [2];
  logic [1:0]           write_pending;

  trsv_csr u_csr (
    .clk              (clk),
    .rst_clk_n        (rst_n),
    .reg_rst_in_clk_n (reg_rst_in_clk_n),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .response_toggle  (response_toggle),
    .response_data    (response_data),
    .start            (start),
    .busy             (busy),
    .solving          (solving),
    .outputting       (outputting),
    .load_region      (load_region),
    .load_pointer     (load_pointer),
    .load_advance     (load_advance),
    .exchange_count   (exchange_count),
    .exchange_list    (exchange_list),
    .rhs_done         (rhs_done),
    .solve_end        (solve_end),
    .solve_error      (solve_error),
    .error_code       (error_code),
    .error_beat       (error_beat),
    .stall            (stall),
    .output_done      (output_done)
  );

  trsv_sequencer #(
    .LANES     (LANES),
    .WRITEBACK (WRITEBACK)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .index_enable       (index_enable),
    .index_address      (index_address),
    .index_hold         (index_hold),
    .index_data         (index_data),
    .value_enable       (value_enable),
    .value_address      (value_address),
    .value_hold         (value_hold),
    .pair               (pair),
    .window_load        (window_load),
    .window_next        (window_next),
    .read_index         (read_index),
    .read_valid         (read_valid),
    .read_pending       (read_pending),
    .mark_entry         (mark_entry),
    .mark_enable        (mark_enable),
    .mark_unknown       (mark_unknown),
    .record_valid       (record_valid),
    .record_beats       (record_beats),
    .record_window      (record_window),
    .record_index_items (record_index_items),
    .record_last        (record_last),
    .record_bad         (record_bad),
    .record_complete    (record_complete),
    .record_pop         (record_pop),
    .run                (run),
    .block_waiting      (block_waiting),
    .item_valid         (item_valid),
    .item_entry         (item_entry),
    .item_unknown       (item_unknown),
    .item_ready         (item_ready),
    .refill_written     (refill_written),
    .operand_capture    (operand_capture),
    .stage_valid        (stage_valid),
    .prepare_slot       (prepare_slot),
    .prepare_first      (prepare_first),
    .prepare_chain      (prepare_chain),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_last        (result_last),
    .result_unknown     (result_unknown),
    .list_valid         (list_valid),
    .list_unknown       (list_unknown),
    .stall              (stall),
    .solve_end          (solve_end),
    .solve_error        (solve_error),
    .error_code         (error_code),
    .error_beat         (error_beat)
  );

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

  // HISTORY
  // The same registers as in the gather proof, so that each check below reads exactly as the assumption
  // there that has m_ in place of a_.
  logic [1:0] age;                          // cycles since the first, saturating at 2
  logic       initialized;
  logic [5:0] carried;                      // index items handed to the head record since the last block start
  logic       popped;
  logic       started;
  logic       was_reset;
  logic       was_running;
  logic       kept_waiting;

  initial age = 2'd0;

  assign initialized = age != 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd2) begin
      age <= age + 2'd1;
    end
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

  // POWER-UP RESET
  // The first cycle starts from any state, so it is held in reset and left unchecked. The second is the
  // reset cycle that the gather proof starts from. Clocks, resets and modes asks for a reset of at least
  // three reg_clk cycles, which is far longer than two cycles of clk.
  always_comb begin
    m_power_up_reset : assume (age == 2'd2 || !rst_n);
  end

  // RESET AND START
  always_comb begin
    if (initialized) begin
      a_start_idle : assert (!start || !run);

      a_run_after_start : assert (!started || run);

      a_run_after_reset : assert (!was_reset || !run);

      a_run_rises : assert (!run || was_running || started);
    end
  end

  // BLOCK ORDER
  always_comb begin
    if (initialized) begin
      a_wait_after_start : assert (!started || block_waiting);

      a_run_after_pop : assert (!popped || !block_waiting);

      a_wait_until_pop : assert (!kept_waiting || !run || block_waiting);

      a_wait_in_solve : assert (!block_waiting || run);

      a_pop_complete : assert (!record_pop || (run && record_valid && record_complete));

      a_pop_good : assert (!record_pop || (!record_bad && 7'(carried) + 7'(item_valid) == 7'(record_index_items)));
    end
  end

  // INDEX ITEMS
  always_comb begin
    if (initialized) begin
      a_item_in_block : assert (!item_valid || (run && !block_waiting && record_valid && !record_bad));

      a_item_ready : assert (!item_valid || item_ready);

      a_item_count : assert (!item_valid || carried < record_index_items);
    end
  end

  // ITEM COUNT LEMMAS
  // The sequencer counts every item that its beats carry, and the history counts only those handed over.
  // They part only on an item that the head record does not take, and the sequencer then never pops that
  // record, because its count has passed the record's or the record is bad or last.
  logic excess;

  assign excess = u_sequencer.block_last
               || (record_valid && (record_bad || u_sequencer.carried > record_index_items));

  always_comb begin
    if (initialized) begin
      a_carried_equal : assert (carried == u_sequencer.carried || excess);

      a_last_block_ends : assert (!u_sequencer.block_last || u_sequencer.running || u_sequencer.ended);
    end
  end

  // REACHED STATES
  // Index items, block starts from a last beat and from waiting, and a second solve are reachable, so the
  // rules are not met for want of traces.
  logic solved;                             // a solve has run since the reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solved <= 1'b0;
    end else if (run) begin
      solved <= 1'b1;
    end
  end

  always_comb begin
    if (initialized) begin
      c_item : cover (item_valid && carried == 6'd1);

      c_pop_from_beat : cover (record_pop && !block_waiting && record_index_items == 6'd2);

      c_pop_waiting : cover (record_pop && block_waiting && record_index_items == 6'd1);

      c_second_start : cover (start && solved);
    end
  end

endmodule
