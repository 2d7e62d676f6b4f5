// Sparse triangular solve engine, one flat hard macro.
module trsv #(
  parameter int LANES = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // FACTOR LOAD, WEST
  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [127:0] fl_data,

  // RIGHT-HAND SIDE, WEST
  input  logic         rhs_valid,
  output logic         rhs_ready,
  input  logic [127:0] rhs_data,
  input  logic         rhs_last,

  // SOLUTION, EAST
  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [127:0] sol_data,
  output logic         sol_last,

  // BOUNDARY EXCHANGE, NORTH
  input  logic         bxi_valid,
  output logic         bxi_ready,
  input  logic [63:0]  bxi_data,
  output logic         bxo_valid,
  input  logic         bxo_ready,
  output logic [63:0]  bxo_data,

  // REGISTER PORT, SOUTH
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // TEST, SOUTH
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // PIPELINE DEPTH
  // A beat reaches its writeback after the file read, three multiply stages, two stages per tree level
  // and two accumulate stages.
  function automatic int tree_levels(input int lanes);
    int levels;
    levels = 0;
    for (int width = 1; width < lanes; width = width * 2) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = tree_levels(LANES);
  localparam int WRITEBACK = 6 + 2 * TREE_LEVELS;
  localparam int LIST = WRITEBACK + 2;

  // RESETS
  // In test mode every synchronized reset follows its pin, so that scan controls it.
  logic rst_clk_sync;
  logic rst_reg_sync;
  logic reg_rst_in_clk_sync;
  logic rst_in_reg_sync;
  logic rst_clk_n;
  logic rst_reg_n;
  logic reg_rst_in_clk_n;
  logic rst_in_reg_n;

  trsv_sync u_rst_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_clk_sync)
  );

  trsv_sync u_rst_reg (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (rst_reg_sync)
  );

  trsv_sync u_reg_rst_in_clk (
    .clk (clk),
    .d   (reg_rst_n),
    .q   (reg_rst_in_clk_sync)
  );

  trsv_sync u_rst_in_reg (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (rst_in_reg_sync)
  );

  assign rst_clk_n = test_mode ? rst_n : rst_clk_sync;
  assign rst_reg_n = test_mode ? reg_rst_n : rst_reg_sync;
  assign reg_rst_in_clk_n = test_mode ? reg_rst_n : reg_rst_in_clk_sync;
  assign rst_in_reg_n = test_mode ? rst_n : rst_in_reg_sync;

  assign scan_out = '0;

  // REGISTER PORT AND CONTROL
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        start;
  logic        busy;
  logic        solving;
  logic        outputting;
  logic [1:0]  load_region;
  logic [10:0] load_pointer;
  logic        load_advance;
  logic [5:0]  exchange_count;
  logic [9:0]  exchange_list [32];
  logic        rhs_done;
  logic        output_done;
  logic        solve_end;
  logic        solve_error;
  logic [2:0]  error_code;
  logic [10:0] error_beat;
  logic        stall;

  trsv_regport u_regport (
    .reg_clk         (reg_clk),
    .rst_reg_n       (rst_reg_n),
    .rst_in_reg_n    (rst_in_reg_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_data   (response_data)
  );

  trsv_csr u_csr (
    .clk              (clk),
    .rst_clk_n        (rst_clk_n),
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

  // FACTOR LOAD
  logic [7:0]   load_value_write;
  logic [7:0]   load_value_address;
  logic [127:0] load_value_data;
  logic [3:0]   load_index_write;
  logic [7:0]   load_index_address;
  logic [63:0]  load_index_data;
  logic [1:0]   load_block_write;
  logic [7:0]   load_block_address [2];
  logic [31:0]  load_block_data [2];

  trsv_factor_load u_factor_load (
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_data       (fl_data),
    .busy          (busy),
    .load_region   (load_region),
    .load_pointer  (load_pointer),
    .load_advance  (load_advance),
    .value_write   (load_value_write),
    .value_address (load_value_address),
    .value_data    (load_value_data),
    .index_write   (load_index_write),
    .index_address (load_index_address),
    .index_data    (load_index_data),
    .block_write   (load_block_write),
    .block_address (load_block_address),
    .block_data    (load_block_data)
  );

  // PROGRAM MEMORIES
  // The factor load writes them only while no solve runs, and the solve reads them only while it runs.
  logic [3:0]   index_enable;
  logic [7:0]   index_address;
  logic         index_hold;
  logic [3:0]   value_enable;
  logic [7:0]   value_address;
  logic         value_hold;
  logic [127:0] value_data [8];
  logic [63:0]  index_data [4];
  logic [1:0]   stream_enable;
  logic [7:0]   stream_address [2];
  logic [1:0]   stream_hold;
  logic [31:0]  stream_data [2];

  for (genvar m = 0; m < 8; m++) begin : g_value
    trsv_sram_value u_memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .enable     (load_value_write[m] || value_enable[m % 4]),
      .write      (load_value_write[m]),
      .address    (solving ? value_address : load_value_address),
      .write_data (load_value_data),
      .hold       (value_hold),
      .read_data  (value_data[m])
    );
  end

  for (genvar q = 0; q < 4; q++) begin : g_index
    trsv_sram_index u_memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .enable     (load_index_write[q] || index_enable[q]),
      .write      (load_index_write[q]),
      .address    (solving ? index_address : load_index_address),
      .write_data (load_index_data),
      .hold       (index_hold),
      .read_data  (index_data[q])
    );
  end

  for (genvar x = 0; x < 2; x++) begin : g_stream
    trsv_sram_block u_memory (
      .clk        (clk),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .enable     (load_block_write[x] || stream_enable[x]),
      .write      (load_block_write[x]),
      .address    (solving ? stream_address[x] : load_block_address[x]),
      .write_data (load_block_data[x]),
      .hold       (stream_hold[x]),
      .read_data  (stream_data[x])
    );
  end

  // VECTOR BANKS
  logic [3:0]  bank_read_enable;
  logic [6:0]  bank_read_address [4];
  logic [63:0] bank_read_data [4];
  logic [3:0]  bank_write_enable;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;

  trsv_vector_io u_vector_io (
    .clk                 (clk),
    .rst_clk_n           (rst_clk_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .rhs_valid           (rhs_valid),
    .rhs_ready           (rhs_ready),
    .rhs_data            (rhs_data),
    .rhs_last            (rhs_last),
    .sol_valid           (sol_valid),
    .sol_ready           (sol_ready),
    .sol_data            (sol_data),
    .sol_last            (sol_last),
    .bxi_valid           (bxi_valid),
    .bxi_ready           (bxi_ready),
    .bxi_data            (bxi_data),
    .bxo_valid           (bxo_valid),
    .bxo_ready           (bxo_ready),
    .bxo_data            (bxo_data),
    .busy                (busy),
    .solving             (solving),
    .outputting          (outputting),
    .start               (start),
    .exchange_count      (exchange_count),
    .exchange_list       (exchange_list),
    .rhs_done            (rhs_done),
    .output_done         (output_done),
    .solve_read_enable   (bank_read_enable),
    .solve_read_address  (bank_read_address),
    .solve_write_enable  (bank_write_enable),
    .solve_write_address (bank_write_address),
    .solve_write_data    (bank_write_data),
    .solve_write_mask    (bank_write_mask),
    .bank_read_data      (bank_read_data)
  );

  // SEQUENCER
  logic                 window;
  logic                 window_load;
  logic                 window_next;
  logic [4:0]           read_index [LANES];
  logic [LANES-1:0]     read_valid;
  logic [LANES-1:0]     read_pending;
  logic [31:0]          read_value [LANES];
  logic [4:0]           mark_entry;
  logic                 mark_enable;
  logic [9:0]           mark_unknown;
  logic [1:0]           pair;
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

  trsv_sequencer #(
    .LANES     (LANES),
    .WRITEBACK (WRITEBACK)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (rst_clk_n),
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

  // GATHER
  logic        broadcast_valid;
  logic [9:0]  broadcast_unknown;
  logic [31:0] broadcast_value;
  logic [1:0]  write_enable;
  logic [5:0]  write_entry [2];
  logic [9:0]  write_unknown [2];
  logic [31:0] write_value [2];
  logic [1:0]  write_pending;

  trsv_gather #(
    .LIST (LIST)
  ) u_gather (
    .clk                (clk),
    .rst_n              (rst_clk_n),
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

  // REGISTER FILE
  trsv_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .clear             (start),
    .window_load       (window_load),
    .window_next       (window_next),
    .window            (window),
    .read_index        (read_index),
    .read_value        (read_value),
    .read_valid        (read_valid),
    .read_pending      (read_pending),
    .mark_entry        (mark_entry),
    .mark_enable       (mark_enable),
    .mark_unknown      (mark_unknown),
    .broadcast_valid   (broadcast_valid),
    .broadcast_unknown (broadcast_unknown),
    .broadcast_value   (broadcast_value),
    .write_enable      (write_enable),
    .write_entry       (write_entry),
    .write_unknown     (write_unknown),
    .write_value       (write_value),
    .write_pending     (write_pending)
  );

  // LANES
  // Lanes 0 to 3 take their values from memory q of the pair and lanes 4 to 7 from memory q+4.
  logic        lane_enable;
  logic [31:0] product [LANES];

  assign lane_enable = operand_capture || (|stage_valid[3:1]);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [31:0] pair_value [4];

    for (genvar q = 0; q < 4; q++) begin : g_pair
      assign pair_value[q] = value_data[q + 4 * (l / 4)][32 * (l % 4) +: 32];
    end

    trsv_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (lane_enable),
      .operand    (read_value[l]),
      .pair_value (pair_value),
      .pair       (pair),
      .product    (product[l])
    );
  end

  // ADDER TREE AND ACCUMULATOR
  logic [31:0] tree_sum;

  trsv_adder_tree #(
    .LANES (LANES)
  ) u_adder_tree (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (|stage_valid[WRITEBACK-3:4]),
    .product (product),
    .sum     (tree_sum)
  );

  trsv_accumulator u_accumulator (
    .clk                (clk),
    .scan_en            (scan_en),
    .enable             (|stage_valid[WRITEBACK:WRITEBACK-3]),
    .tree_sum           (tree_sum),
    .prepare_slot       (prepare_slot),
    .prepare_first      (prepare_first),
    .prepare_chain      (prepare_chain),
    .result_valid       (result_valid),
    .result_slot        (result_slot),
    .result_last        (result_last),
    .result_unknown     (result_unknown),
    .broadcast_valid    (broadcast_valid),
    .broadcast_unknown  (broadcast_unknown),
    .broadcast_value    (broadcast_value),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_mask    (bank_write_mask)
  );

  // A refill never writes the window that a running block reads.
  for (genvar p = 0; p < 2; p++) begin : g_refill_check
    a_refill_window : assert property (@(posedge clk) disable iff (!rst_clk_n)
      run && !block_waiting && write_enable[p] |-> write_entry[p][5] != window);
  end

endmodule
