// Four-state check that no control output of the engine is unknown after reset.
`timescale 1ns / 1ps

module trsv_xprop_tb;

  localparam real CLK_HIGH         = 0.417;    // ns
  localparam real CLK_LOW          = 0.416;    // ns
  localparam real REG_HALF         = 5.0;      // ns
  localparam real REG_PHASE        = 1.237;    // ns, reg_clk lags clk by an odd amount
  localparam real RESET_TIME       = 100.0;    // ns, 10 reg_clk and 120 clk cycles
  localparam int  KNOWN_AFTER      = 4;        // edges of its own clock after the reset pins fall
  localparam int  IDLE_CYCLES      = 600;      // clk cycles from the release to the register reads
  localparam int  ACCESS_LIMIT     = 40;       // reg_clk cycles for one register access
  localparam real TIMEOUT          = 5000.0;   // ns
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [31:0] ID_VALUE    = 32'h5452_5356;

  // DESIGN
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         fl_valid;
  logic         fl_ready;
  logic [127:0] fl_data;
  logic         rhs_valid;
  logic         rhs_ready;
  logic [127:0] rhs_data;
  logic         rhs_last;
  logic         sol_valid;
  logic         sol_ready;
  logic [127:0] sol_data;
  logic         sol_last;
  logic         bxi_valid;
  logic         bxi_ready;
  logic [63:0]  bxi_data;
  logic         bxo_valid;
  logic         bxo_ready;
  logic [63:0]  bxo_data;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  trsv u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fl_valid  (fl_valid),
    .fl_ready  (fl_ready),
    .fl_data   (fl_data),
    .rhs_valid (rhs_valid),
    .rhs_ready (rhs_ready),
    .rhs_data  (rhs_data),
    .rhs_last  (rhs_last),
    .sol_valid (sol_valid),
    .sol_ready (sol_ready),
    .sol_data  (sol_data),
    .sol_last  (sol_last),
    .bxi_valid (bxi_valid),
    .bxi_ready (bxi_ready),
    .bxi_data  (bxi_data),
    .bxo_valid (bxo_valid),
    .bxo_ready (bxo_ready),
    .bxo_data  (bxo_data),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  int clk_edges = 0;
  int reg_edges = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE);
    forever begin
      #(REG_HALF) reg_clk = 1'b1;
      #(REG_HALF) reg_clk = 1'b0;
    end
  end

  always @(posedge clk) clk_edges++;
  always @(posedge reg_clk) reg_edges++;

  // IDLE INPUTS
  // Data, rhs_last and the request fields are unknown while their valid or reg_req is low.
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fl_valid = 1'b0;
    fl_data = 'x;
    rhs_valid = 1'b0;
    rhs_data = 'x;
    rhs_last = 1'bx;
    sol_ready = 1'b1;
    bxi_valid = 1'b0;
    bxi_data = 'x;
    bxo_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // CONTROL OUTPUTS
  // Entries 0 to 5 are on clk and entry 6 on reg_clk.
  localparam int CONTROLS = 7;
  localparam int CLK_CONTROLS = 6;
  localparam string CONTROL_NAMES [CONTROLS] = '{"fl_ready", "rhs_ready", "sol_valid", "sol_last", "bxi_ready",
                                                 "bxo_valid", "reg_ack"};

  logic [CONTROLS-1:0] controls;
  int                  last_unknown [CONTROLS];    // edge of its clock, -1 when never unknown
  int                  late_unknown [CONTROLS];    // unknown samples inside the checked window
  int                  clk_release_edge = -1;
  int                  reg_release_edge = -1;
  int                  errors = 0;

  assign controls = {reg_ack, bxo_valid, bxi_ready, sol_last, sol_valid, rhs_ready, fl_ready};

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      last_unknown[i] = -1;
      late_unknown[i] = 0;
    end
  end

  function automatic void sample_control(input int index, input int edges);
    if ($isunknown(controls[index])) begin
      last_unknown[index] = edges;
      if (edges >= KNOWN_AFTER) begin
        if (late_unknown[index] == 0) begin
          $display("%0.3f ns: ERROR %s is %b at edge %0d of its clock", $realtime, CONTROL_NAMES[index],
                   controls[index], edges);
        end
        late_unknown[index]++;
      end
    end
  endfunction

  // DATA OUTPUTS
  int unknown_sol_data = 0;
  int unknown_bxo_data = 0;
  int unknown_reg_rdata = 0;

  always @(negedge clk) begin
    for (int i = 0; i < CLK_CONTROLS; i++) begin
      sample_control(i, clk_edges);
    end
    if (sol_valid === 1'b1 && $isunknown(sol_data)) begin
      if (unknown_sol_data == 0) begin
        $display("%0.3f ns: ERROR sol_data unknown with sol_valid high", $realtime);
      end
      unknown_sol_data++;
    end
    if (bxo_valid === 1'b1 && $isunknown(bxo_data)) begin
      if (unknown_bxo_data == 0) begin
        $display("%0.3f ns: ERROR bxo_data unknown with bxo_valid high", $realtime);
      end
      unknown_bxo_data++;
    end
  end

  always @(negedge reg_clk) begin
    sample_control(CLK_CONTROLS, reg_edges);
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      if (unknown_reg_rdata == 0) begin
        $display("%0.3f ns: ERROR reg_rdata unknown with reg_ack high", $realtime);
      end
      unknown_reg_rdata++;
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] expected);
    bit answered = 1'b0;
    logic [31:0] data = 'x;

    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    for (int n = 0; n < ACCESS_LIMIT && !answered; n++) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        answered = 1'b1;
        data = reg_rdata;
      end
    end
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;

    if (!answered) begin
      $display("%0.3f ns: ERROR no reg_ack for %s within %0d reg_clk cycles", $realtime, name, ACCESS_LIMIT);
      errors++;
    end else if ($isunknown(data) || data !== expected) begin
      $display("%0.3f ns: ERROR %s reads %h, expected %h", $realtime, name, data, expected);
      errors++;
    end else begin
      $display("%s reads %h", name, data);
    end

    repeat (2) @(negedge reg_clk);
    if (reg_ack !== 1'b0) begin
      $display("%0.3f ns: ERROR reg_ack is %b after reg_req fell", $realtime, reg_ack);
      errors++;
    end
  endtask

  // RUN
  initial begin
    #(RESET_TIME);
    @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_release_edge = clk_edges;
    reg_release_edge = reg_edges;

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("after %0d idle clk cycles: sol_data %0d, bxo_data %0d, reg_rdata %0d, scan_out %0d bits unknown",
             IDLE_CYCLES, $countbits(sol_data, 1'bx, 1'bz), $countbits(bxo_data, 1'bx, 1'bz),
             $countbits(reg_rdata, 1'bx, 1'bz), $countbits(scan_out, 1'bx, 1'bz));

    read_register(ADDR_ID, "ID", ID_VALUE);
    read_register(ADDR_STATUS, "STATUS", 32'h0);
    repeat (20) @(negedge clk);

    // REPORT
    $display("resets released after clk edge %0d and reg_clk edge %0d", clk_release_edge, reg_release_edge);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        $display("%s still unknown at the end, %0d unknown samples in the checked window", CONTROL_NAMES[i],
                 late_unknown[i]);
      end else begin
        $display("%s known from edge %0d of %s on, last value %b, %0d unknown samples in the checked window",
                 CONTROL_NAMES[i], last_unknown[i] + 1, i < CLK_CONTROLS ? "clk" : "reg_clk", controls[i],
                 late_unknown[i]);
      end
      errors += late_unknown[i];
    end
    errors += unknown_sol_data + unknown_bxo_data + unknown_reg_rdata;
    $display("FIGURE xprop_known_edge %0d", max_known_edge());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  function automatic int max_known_edge();
    int edge_count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      edge_count = last_unknown[i] + 1 > edge_count ? last_unknown[i] + 1 : edge_count;
    end
    return edge_count;
  endfunction

  // WATCHDOG
  initial begin
    #(TIMEOUT);
    $display("BENCH FAIL: watchdog after %0.0f ns", TIMEOUT);
    $finish;
  end

endmodule
