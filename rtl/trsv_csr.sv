// Registers, solve control, exchange list and counters, on clk.
module trsv_csr (
  input  logic        clk,
  input  logic        rst_clk_n,
  input  logic        reg_rst_in_clk_n,

  // CROSSING
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_toggle,
  output logic [31:0] response_data,

  // SOLVE CONTROL
  output logic        start,
  output logic        busy,
  output logic        solving,
  output logic        outputting,

  // FACTOR LOAD POINTER
  output logic [1:0]  load_region,
  output logic [10:0] load_pointer,
  input  logic        load_advance,

  // EXCHANGE LIST
  output logic [5:0]  exchange_count,
  output logic [9:0]  exchange_list [32],

  // EVENTS
  input  logic        rhs_done,
  input  logic        solve_end,
  input  logic        solve_error,
  input  logic [2:0]  error_code,
  input  logic [10:0] error_beat,
  input  logic        stall,
  input  logic        output_done
);

  localparam logic [31:0] IDENTIFIER = 32'h54525356;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_LOAD = 12'h003;
  localparam logic [11:0] ADDRESS_SOLVE_CYCLES = 12'h004;
  localparam logic [11:0] ADDRESS_STALL_CYCLES = 12'h005;
  localparam logic [11:0] ADDRESS_ERROR_BEAT = 12'h006;
  localparam logic [11:0] ADDRESS_SOLVE_COUNT = 12'h007;
  localparam logic [11:0] ADDRESS_BX_COUNT = 12'h008;
  localparam logic [6:0]  PAGE_BX_LIST = 7'h02;   // 0x040 to 0x05F
  localparam logic [1:0]  LAST_START_WAIT = 2'd3;

  // REQUEST TOGGLE
  logic request_seen;
  logic both_reset;

  trsv_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  assign both_reset = ~rst_clk_n & ~reg_rst_in_clk_n;

  // ACCESS
  // The held request is copied into this domain first, so that only plain wires cross. The response
  // toggle flips in the cycle that the access takes effect, and it doubles as the last-seen request
  // toggle, so an access cut short by rst_n is served again after it.
  logic        capture;
  logic        complete;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [10:0] access_data;               // no register holds more bits
  logic [1:0]  access_region;             // LOAD.REGION

  assign capture = rst_clk_n & (request_seen != response_toggle) & ~access_valid;
  assign complete = rst_clk_n & access_valid;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data[10:0];
      access_region <= request_data[13:12];
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_load;
  logic write_bx_count;
  logic write_bx_list;
  logic idle;

  assign write_ctrl = complete & access_write & (access_address == ADDRESS_CTRL);
  assign write_load = complete & access_write & (access_address == ADDRESS_LOAD);
  assign write_bx_count = complete & access_write & idle & (access_address == ADDRESS_BX_COUNT);
  assign write_bx_list = complete & access_write & idle & (access_address[11:5] == PAGE_BX_LIST);

  // SOLVE STATE
  // A solve waits four cycles in STARTING, with busy high and the port readies low from the second,
  // so that every transfer accepted before them has reached its memory when the core sees start.
  typedef enum logic [1:0] {
    IDLE,
    STARTING,
    SOLVING,
    OUTPUTTING
  } state_t;

  state_t     state;
  logic [1:0] start_wait;
  logic       auto_start;
  logic       go;

  assign idle = state == IDLE;
  assign busy = state != IDLE;
  assign solving = state == SOLVING;
  assign outputting = state == OUTPUTTING;
  assign start = (state == STARTING) & (start_wait == LAST_START_WAIT);
  assign go = idle & ((write_ctrl & access_data[0]) | (auto_start & rhs_done));

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      state <= IDLE;
      start_wait <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (go) begin
            state <= STARTING;
          end
        end
        STARTING: begin
          if (start) begin
            state <= SOLVING;
          end
        end
        SOLVING: begin
          if (solve_end) begin
            state <= solve_error ? IDLE : OUTPUTTING;
          end
        end
        OUTPUTTING: begin
          if (output_done) begin
            state <= IDLE;
          end
        end
      endcase
      start_wait <= (state == STARTING) ? start_wait + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      auto_start <= 1'b0;
    end else if (write_ctrl) begin
      auto_start <= access_data[1];
    end
  end

  // STATUS AND COUNTERS
  logic        done;
  logic        error;
  logic [2:0]  error_code_held;
  logic [10:0] error_beat_held;
  logic [31:0] solve_cycles;
  logic [31:0] stall_cycles;
  logic [15:0] solve_count;
  logic        solve_failed;

  assign solve_failed = solving & solve_end & solve_error;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      done <= 1'b0;
      error <= 1'b0;
      error_code_held <= '0;
      error_beat_held <= '0;
      solve_cycles <= '0;
      stall_cycles <= '0;
      solve_count <= '0;
    end else begin
      if (go) begin
        done <= 1'b0;
        error <= 1'b0;
        error_code_held <= '0;
        solve_cycles <= '0;
        stall_cycles <= '0;
      end else begin
        if (outputting & output_done) begin
          done <= 1'b1;
        end
        if (solve_failed) begin
          error <= 1'b1;
          error_code_held <= error_code;
        end
        if (solving) begin
          solve_cycles <= solve_cycles + 32'd1;
        end
        if (solving & stall) begin
          stall_cycles <= stall_cycles + 32'd1;
        end
      end
      if (solve_failed) begin
        error_beat_held <= error_beat;
      end
      if (solving & solve_end) begin
        solve_count <= solve_count + 16'd1;
      end
    end
  end

  // FACTOR LOAD POINTER
  // A register write wins over an advance in the same cycle.
  logic [10:0] wrap_mask;

  always_comb begin
    unique case (load_region)
      2'd1: wrap_mask = 11'h3FF;
      2'd2: wrap_mask = 11'h0FF;
      default: wrap_mask = 11'h7FF;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      load_region <= '0;
      load_pointer <= '0;
    end else if (write_load) begin
      load_region <= access_region;
      load_pointer <= access_data[10:0];
    end else if (load_advance) begin
      load_pointer <= (load_pointer + 11'd1) & wrap_mask;
    end
  end

  // EXCHANGE LIST
  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      exchange_count <= '0;
    end else if (write_bx_count) begin
      exchange_count <= (access_data[5:0] > 6'd32) ? 6'd32 : access_data[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      foreach (exchange_list[entry]) begin
        exchange_list[entry] <= '0;
      end
    end else if (write_bx_list) begin
      exchange_list[access_address[4:0]] <= access_data[9:0];
    end
  end

  // READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    unique case (access_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {30'd0, auto_start, 1'b0};
      ADDRESS_STATUS: read_value = {25'd0, error_code_held, error, done, state == STARTING || solving, busy};
      ADDRESS_LOAD: read_value = {18'd0, load_region, 1'b0, load_pointer};
      ADDRESS_SOLVE_CYCLES: read_value = solve_cycles;
      ADDRESS_STALL_CYCLES: read_value = stall_cycles;
      ADDRESS_ERROR_BEAT: read_value = {21'd0, error_beat_held};
      ADDRESS_SOLVE_COUNT: read_value = {16'd0, solve_count};
      ADDRESS_BX_COUNT: read_value = {26'd0, exchange_count};
      default: begin
        if (access_address[11:5] == PAGE_BX_LIST) begin
          read_value = {22'd0, exchange_list[access_address[4:0]]};
        end
      end
    endcase
  end

  // RESPONSE
  // Only both resets together clear the response, because one side alone would replay an access or
  // answer one never done.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      response_toggle <= 1'b0;
      response_data <= '0;
    end else if (complete) begin
      response_toggle <= ~response_toggle;
      response_data <= access_write ? 32'd0 : read_value;
    end
  end

  // ASSERTIONS
  response_moves_only_on_complete: assert property (
    @(posedge clk) $changed(response_toggle) |-> $past(complete) || $past(both_reset)
  );

  response_data_moves_with_toggle: assert property (
    @(posedge clk) $changed(response_data) |-> $changed(response_toggle) || $past(both_reset)
  );

  access_served_once: assert property (
    @(posedge clk) complete |-> request_seen != response_toggle
  );

  start_is_a_pulse: assert property (
    @(posedge clk) start |=> !start
  );

endmodule
