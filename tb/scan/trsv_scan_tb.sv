// Shift test of every scan chain of the placed netlist.
`timescale 1ns / 1ps

module trsv_scan_tb;

  localparam int CHAINS       = 16;
  localparam real PERIOD      = 10.0;      // both clocks in shift mode, ns
  localparam real REG_OFFSET  = 3.0;       // reg_clk lags clk, ns
  localparam int MARKER       = 8;         // position of the lone bit in each walking segment
  localparam int MARGIN       = 16;        // segment length beyond the longest chain
  localparam int REPORT_LIMIT = 8;         // mismatches printed per chain
  localparam real TIMEOUT     = 200000.0;  // ns

  // DESIGN
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  trsv u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .fl_valid  (1'b0),
    .fl_ready  (),
    .fl_data   (128'd0),
    .rhs_valid (1'b0),
    .rhs_ready (),
    .rhs_data  (128'd0),
    .rhs_last  (1'b0),
    .sol_valid (),
    .sol_ready (1'b1),
    .sol_data  (),
    .sol_last  (),
    .bxi_valid (1'b0),
    .bxi_ready (),
    .bxi_data  (64'd0),
    .bxo_valid (),
    .bxo_ready (1'b1),
    .bxo_data  (),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS AND MODE
  // The reset pins stay high, and in test mode the synchronized resets follow them, so no flop is reset.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET);
    forever #(PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
  end

  // The memory models fail the run on any macro enable while their copy of test_mode is high, which is
  // the whole shift.
  always_comb begin
    trsv_memory_pkg::test_mode = test_mode;
  end

  // CHAIN DESCRIPTION
  logic [31:0] description [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          on_reg_clk [CHAINS];
  int          longest;

  // STREAMS
  bit   stream [CHAINS][$];
  logic seen [CHAINS][$];
  int   segment;
  int   errors;

  task automatic shift_chain(input int chain, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      if (on_reg_clk[chain]) begin
        @(negedge reg_clk);
      end else begin
        @(negedge clk);
      end
      seen[chain].push_back(scan_out[chain]);
      scan_in[chain] = n < stream[chain].size() ? stream[chain][n] : 1'b0;
    end
  endtask

  // The marker of the walking one leaves the chain as the first lone pulse between known neighbors.
  task automatic find_marker(input int chain, output int delay, output bit marker_inverted);
    delay = -1;
    marker_inverted = 1'b0;
    for (int n = MARKER + 1; n + 1 < seen[chain].size(); n++) begin
      if (!$isunknown({seen[chain][n - 1], seen[chain][n], seen[chain][n + 1]})
          && seen[chain][n] !== seen[chain][n - 1] && seen[chain][n] !== seen[chain][n + 1]) begin
        delay = n - MARKER;
        marker_inverted = !seen[chain][n];
        return;
      end
    end
  endtask

  task automatic check_chain(input int chain);
    int delay;
    bit marker_inverted;
    int chain_errors;
    logic expected;

    chain_errors = 0;
    for (int n = length[chain]; n < length[chain] + stream[chain].size(); n++) begin
      expected = stream[chain][n - length[chain]] ^ inverted[chain];
      if (n >= seen[chain].size() || seen[chain][n] !== expected) begin
        if (chain_errors < REPORT_LIMIT) begin
          $display("ERROR chain %0d: bit %0d shifted in leaves as %b at cycle %0d, expected %b", chain,
                   n - length[chain], n < seen[chain].size() ? seen[chain][n] : 1'bx, n, expected);
        end
        chain_errors++;
      end
    end

    find_marker(chain, delay, marker_inverted);
    $display("chain %0d on %s: described %0d flops %s, seen %0d flops %s, %0d bits checked, %0d errors", chain,
             on_reg_clk[chain] ? "reg_clk" : "clk", length[chain], inverted[chain] ? "odd" : "even", delay,
             marker_inverted ? "odd" : "even", stream[chain].size(), chain_errors);
    if (delay != length[chain] || marker_inverted != inverted[chain]) begin
      chain_errors++;
    end
    errors += chain_errors;
  endtask

  // RUN
  initial begin
    string chains_file;
    int seed;

    errors = 0;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("BENCH FAIL: no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int c = 0; c < CHAINS; c++) begin
      description[c] = 'x;
    end
    $readmemh(chains_file, description);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(description[c]) || description[c][15:0] == 0) begin
        $display("BENCH FAIL: no description of chain %0d in %s", c, chains_file);
        $finish;
      end
      length[c] = int'(description[c][15:0]);
      inverted[c] = description[c][16];
      on_reg_clk[c] = description[c][20];
      longest = length[c] > longest ? length[c] : longest;
    end

    // Each chain gets a walking one, a walking zero and a random word, each longer than the longest chain.
    segment = longest + MARGIN;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < segment; n++) begin
        stream[c].push_back(n == MARKER);
      end
      for (int n = 0; n < segment; n++) begin
        stream[c].push_back(n != MARKER + c);
      end
      for (int n = 0; n < segment; n++) begin
        stream[c].push_back(bit'($urandom_range(1, 0)));
      end
    end

    #(2 * PERIOD);
    for (int c = 0; c < CHAINS; c++) begin
      fork
        automatic int chain = c;
        shift_chain(chain, 3 * segment + longest + 2);
      join_none
    end
    wait fork;

    for (int c = 0; c < CHAINS; c++) begin
      check_chain(c);
    end
    $display("FIGURE scan_shift_cycles %0d", 3 * segment + longest + 2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(TIMEOUT);
    $display("BENCH FAIL: watchdog after %0.0f ns", TIMEOUT);
    $finish;
  end

endmodule
