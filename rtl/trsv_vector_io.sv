// Right-hand side in, solution and exchange list out, exchange in, and the vector banks.
module trsv_vector_io (
  input  logic         clk,
  input  logic         rst_clk_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // RIGHT-HAND SIDE
  input  logic         rhs_valid,
  output logic         rhs_ready,
  input  logic [127:0] rhs_data,
  input  logic         rhs_last,

  // SOLUTION
  output logic         sol_valid,
  input  logic         sol_ready,
  output logic [127:0] sol_data,
  output logic         sol_last,

  // BOUNDARY EXCHANGE
  input  logic         bxi_valid,
  output logic         bxi_ready,
  input  logic [63:0]  bxi_data,
  output logic         bxo_valid,
  input  logic         bxo_ready,
  output logic [63:0]  bxo_data,

  // CONTROL
  input  logic         busy,
  input  logic         solving,
  input  logic         outputting,
  input  logic         start,
  input  logic [5:0]   exchange_count,
  input  logic [9:0]   exchange_list [32],
  output logic         rhs_done,
  output logic         output_done,

  // BANK PORTS OF THE SOLVE
  input  logic [3:0]   solve_read_enable,
  input  logic [6:0]   solve_read_address [4],
  input  logic [3:0]   solve_write_enable,
  input  logic [6:0]   solve_write_address,
  input  logic [63:0]  solve_write_data,
  input  logic [63:0]  solve_write_mask,
  output logic [63:0]  bank_read_data [4]
);

  localparam int BANKS = 4;
  localparam int READS_IN_FLIGHT = 4;       // bank registers, stage, pin register and spare

  // RIGHT-HAND-SIDE PIN REGISTERS
  // Beats are written in the cycle after they are accepted and never wait, so the ready only
  // follows busy and reset. Both input readies also drop right after rhs_last, because with
  // AUTO_START the solve starts there and busy rises a cycle later.
  logic         rhs_take;
  logic         rhs_pin_valid;
  logic [127:0] rhs_pin_data;
  logic         rhs_pin_last;
  logic [7:0]   rhs_beat;                   // beat number of the beat in the pin register
  logic         io_pending;

  assign rhs_take = rhs_valid & rhs_ready;
  assign rhs_done = rhs_take & rhs_last;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      rhs_ready <= 1'b0;
      rhs_pin_valid <= 1'b0;
      rhs_pin_last <= 1'b0;
    end else begin
      rhs_ready <= ~busy & ~rhs_done;
      rhs_pin_valid <= rhs_take;
      rhs_pin_last <= rhs_done;
    end
  end

  always_ff @(posedge clk) begin
    rhs_pin_data <= rhs_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      rhs_beat <= '0;
    end else if (rhs_pin_valid) begin
      rhs_beat <= rhs_pin_last ? 8'd0 : rhs_beat + 8'd1;
    end else if (solving) begin
      rhs_beat <= '0;
    end
  end

  // EXCHANGE-IN PIN REGISTERS
  logic        bxi_take;
  logic        bxi_pin_valid;
  logic [41:0] bxi_pin_data;
  logic        hold_valid;                  // an older exchange word waits for its bank
  logic [41:0] hold_data;
  logic        hold_next;

  assign bxi_take = bxi_valid & bxi_ready;

  // The ready drops for a cycle when a word is held and another may arrive, so that at most one
  // word ever waits. The rhs_done term is a path from the west pins.
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      bxi_ready <= 1'b0;
      bxi_pin_valid <= 1'b0;
    end else begin
      bxi_ready <= ~busy & ~rhs_done & ~(hold_next & bxi_ready);
      bxi_pin_valid <= bxi_take;
    end
  end

  always_ff @(posedge clk) begin
    bxi_pin_data <= bxi_data[41:0];
  end

  // WRITE ARBITRATION
  // A beat writes two banks in full words and always goes ahead. An exchange word accepted with it
  // is laid over it when both hit one word and waits a cycle when they hit other words of one bank.
  // A held exchange word is older than the beat, so the beat replaces it on the same word, and on
  // another word it waits once more, because consecutive beats alternate between the bank pairs.
  logic        rhs_pair;
  logic [6:0]  rhs_word;
  logic        exchange_valid;
  logic [41:0] exchange_data;
  logic [1:0]  exchange_bank;
  logic [6:0]  exchange_word;
  logic        exchange_half;
  logic [31:0] exchange_value;
  logic        conflict;
  logic        same_word;
  logic        exchange_merge;
  logic        exchange_delay;
  logic        exchange_alone;
  logic        hold_load;

  assign rhs_pair = rhs_beat[0];
  assign rhs_word = rhs_beat[7:1];
  assign exchange_valid = hold_valid | bxi_pin_valid;
  assign exchange_data = hold_valid ? hold_data : bxi_pin_data;
  assign exchange_value = exchange_data[31:0];
  assign exchange_bank = exchange_data[34:33];
  assign exchange_word = exchange_data[41:35];
  assign exchange_half = exchange_data[32];
  assign conflict = exchange_valid & rhs_pin_valid & (exchange_bank[1] == rhs_pair);
  assign same_word = exchange_word == rhs_word;
  assign exchange_merge = conflict & same_word & ~hold_valid;
  assign exchange_delay = conflict & ~same_word;
  assign exchange_alone = exchange_valid & ~conflict;
  assign hold_load = bxi_pin_valid & (hold_valid | exchange_delay);
  assign hold_next = (hold_valid & exchange_delay) | hold_load;
  assign io_pending = rhs_pin_valid | bxi_pin_valid | hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= bxi_pin_data;
    end
  end

  // BANK WRITES
  logic [BANKS-1:0] io_write_enable;
  logic [6:0]       io_write_address [BANKS];
  logic [63:0]      io_write_data [BANKS];
  logic [63:0]      io_write_mask [BANKS];
  logic [63:0]      half_mask;

  assign half_mask = exchange_half ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (rhs_pin_valid && bank[1] == rhs_pair) begin
        io_write_enable[bank] = 1'b1;
        io_write_address[bank] = rhs_word;
        io_write_data[bank] = rhs_pin_data[64 * bank[0] +: 64];
        io_write_mask[bank] = '1;
        if (exchange_merge && exchange_bank == bank[1:0]) begin
          io_write_data[bank] = (io_write_data[bank] & ~half_mask) | ({2{exchange_value}} & half_mask);
        end
      end else begin
        io_write_enable[bank] = exchange_alone && exchange_bank == bank[1:0];
        io_write_address[bank] = exchange_word;
        io_write_data[bank] = {2{exchange_value}};
        io_write_mask[bank] = half_mask;
      end
    end
  end

  // OUTPUT READS
  // Reads are issued against credits, so that every word read finds room in the bank read-data
  // registers or a register behind them.
  typedef enum logic [1:0] {
    OUT_IDLE,
    OUT_SOLUTION,
    OUT_EXCHANGE
  } out_phase_t;

  out_phase_t phase;
  logic [7:0] solution_beat;                // next solution beat to read
  logic       solution_read_all;
  logic [5:0] exchange_entry;               // next exchange-list entry to read
  logic [2:0] in_flight;                    // words read and not yet sent
  logic [9:0] exchange_unknown;
  logic       issue;
  logic       send;
  logic       solution_sent;

  assign exchange_unknown = exchange_list[exchange_entry[4:0]];
  assign issue = (in_flight < 3'(READS_IN_FLIGHT))
               & (((phase == OUT_SOLUTION) & ~solution_read_all)
               | ((phase == OUT_EXCHANGE) & (exchange_entry != exchange_count)));
  assign output_done = (phase == OUT_EXCHANGE) & (exchange_entry == exchange_count) & (in_flight == 3'd0);

  logic [BANKS-1:0] io_read_enable;
  logic [6:0]       io_read_address;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (phase == OUT_SOLUTION) begin
        io_read_enable[bank] = issue && bank[1] == solution_beat[0];
      end else begin
        io_read_enable[bank] = issue && bank[1:0] == exchange_unknown[2:1];
      end
    end
    io_read_address = (phase == OUT_SOLUTION) ? solution_beat[7:1] : exchange_unknown[9:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      phase <= OUT_IDLE;
      solution_beat <= '0;
      solution_read_all <= 1'b0;
      exchange_entry <= '0;
      in_flight <= '0;
    end else begin
      case (phase)
        OUT_IDLE: begin
          if (outputting) begin
            phase <= OUT_SOLUTION;
          end
        end
        OUT_SOLUTION: begin
          if (solution_sent) begin
            phase <= OUT_EXCHANGE;
          end
        end
        OUT_EXCHANGE: begin
          if (output_done) begin
            phase <= OUT_IDLE;
          end
        end
        default: begin
          phase <= OUT_IDLE;
        end
      endcase
      if (phase == OUT_IDLE) begin
        solution_beat <= '0;
        solution_read_all <= 1'b0;
        exchange_entry <= '0;
      end else if (issue && phase == OUT_SOLUTION) begin
        solution_beat <= solution_beat + 8'd1;
        solution_read_all <= solution_beat == 8'd255;
      end else if (issue) begin
        exchange_entry <= exchange_entry + 6'd1;
      end
      in_flight <= in_flight + 3'(issue) - 3'(send);
    end
  end

  // READ PIPELINE
  // A word read in cycle t is in the bank read-data registers from t+2 until the next read lands,
  // so it may stay there while the stage behind it is full.
  logic       read_valid;
  logic       read_last;
  logic [9:0] read_select;                  // beat bit 0 for the solution, else the unknown
  logic       word_valid;
  logic       word_last;
  logic [9:0] word_select;
  logic       move;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      word_valid <= (word_valid & ~move) | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_last <= (phase == OUT_SOLUTION) & (solution_beat == 8'd255);
      read_select <= (phase == OUT_SOLUTION) ? {9'd0, solution_beat[0]} : exchange_unknown;
    end
    if (read_valid) begin
      word_last <= read_last;
      word_select <= read_select;
    end
  end

  logic [128:0] word;                       // last flag and data
  logic [63:0]  exchange_bank_word;
  logic [31:0]  exchange_read_value;

  assign exchange_bank_word = bank_read_data[word_select[2:1]];
  assign exchange_read_value = word_select[0] ? exchange_bank_word[63:32] : exchange_bank_word[31:0];
  assign word = (phase == OUT_SOLUTION)
              ? {word_last, bank_read_data[{word_select[0], 1'b1}], bank_read_data[{word_select[0], 1'b0}]}
              : {87'd0, word_select, exchange_read_value};

  // STAGE
  // One word waits here, older than the word in the bank registers, while the port is not ready.
  logic         stage_valid;
  logic [128:0] stage;
  logic         offer_valid;
  logic [128:0] offer;
  logic         port_ready;                 // registered ready of the port in use
  logic         handoff;

  assign offer_valid = stage_valid | word_valid;
  assign offer = stage_valid ? stage : word;
  assign handoff = offer_valid & port_ready;
  assign move = word_valid & ~(stage_valid & ~handoff);

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid ? (~handoff | word_valid) : (word_valid & ~handoff);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && (stage_valid ? handoff : !handoff)) begin
      stage <= word;
    end
  end

  // OUTPUT PORTS
  // Each port is a skid buffer: the pin register and a spare behind it, so that the pin ready only
  // loads the pin register and the word offered to it waits on a flop.
  logic         sol_spare_valid;
  logic [128:0] sol_spare;
  logic         sol_free;
  logic         sol_handoff;
  logic         bxo_spare_valid;
  logic [41:0]  bxo_spare;
  logic         bxo_free;
  logic         bxo_handoff;
  logic [41:0]  bxo_word;

  assign port_ready = (phase == OUT_SOLUTION) ? ~sol_spare_valid : ~bxo_spare_valid;
  assign sol_handoff = handoff & (phase == OUT_SOLUTION);
  assign bxo_handoff = handoff & (phase == OUT_EXCHANGE);
  assign sol_free = ~sol_valid | sol_ready;
  assign bxo_free = ~bxo_valid | bxo_ready;
  assign send = (sol_valid & sol_ready) | (bxo_valid & bxo_ready);
  assign solution_sent = sol_valid & sol_ready & sol_last;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      sol_valid <= 1'b0;
      sol_last <= 1'b0;
      sol_spare_valid <= 1'b0;
      bxo_valid <= 1'b0;
      bxo_spare_valid <= 1'b0;
    end else begin
      sol_valid <= sol_free ? (sol_spare_valid | sol_handoff) : 1'b1;
      sol_spare_valid <= ~sol_free & (sol_spare_valid | sol_handoff);
      if (sol_free && (sol_spare_valid || sol_handoff)) begin
        sol_last <= sol_spare_valid ? sol_spare[128] : offer[128];
      end
      bxo_valid <= bxo_free ? (bxo_spare_valid | bxo_handoff) : 1'b1;
      bxo_spare_valid <= ~bxo_free & (bxo_spare_valid | bxo_handoff);
    end
  end

  always_ff @(posedge clk) begin
    if (sol_free && (sol_spare_valid || sol_handoff)) begin
      sol_data <= sol_spare_valid ? sol_spare[127:0] : offer[127:0];
    end
    if (sol_handoff) begin
      sol_spare <= offer;
    end
    if (bxo_free && (bxo_spare_valid || bxo_handoff)) begin
      bxo_word <= bxo_spare_valid ? bxo_spare : offer[41:0];
    end
    if (bxo_handoff) begin
      bxo_spare <= offer[41:0];
    end
  end

  assign bxo_data = {22'd0, bxo_word};

  // BANKS
  // The solve owns both bank ports while it runs. Every transfer accepted before it has been
  // written by then.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    trsv_sram_vector u_memory (
      .clk           (clk),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .read_enable   (solving ? solve_read_enable[bank] : io_read_enable[bank]),
      .read_address  (solving ? solve_read_address[bank] : io_read_address),
      .read_data     (bank_read_data[bank]),
      .write_enable  (solving ? solve_write_enable[bank] : io_write_enable[bank]),
      .write_address (solving ? solve_write_address : io_write_address[bank]),
      .write_data    (solving ? solve_write_data : io_write_data[bank]),
      .write_mask    (solving ? solve_write_mask : io_write_mask[bank])
    );
  end

  // ASSERTIONS
  hold_never_overflows: assert property (
    @(posedge clk) disable iff (rst_clk_n !== 1'b1)
    !(hold_valid & exchange_delay & bxi_pin_valid)
  );

  read_word_never_lost: assert property (
    @(posedge clk) disable iff (rst_clk_n !== 1'b1)
    !(word_valid & ~move & read_valid)
  );

  banks_quiet_at_start: assert property (
    @(posedge clk) disable iff (rst_clk_n !== 1'b1)
    start |-> !io_pending
  );

  no_transfer_while_busy: assert property (
    @(posedge clk) disable iff (rst_clk_n !== 1'b1)
    $past(busy) |-> !rhs_ready && !bxi_ready
  );

endmodule
