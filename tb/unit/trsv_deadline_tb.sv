// Directed testbench for the deadline monitor's count at its limit, on a forced count.
module trsv_deadline_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;
  localparam int ACCESS_LIMIT = 100;        // clk cycles before an access counts as lost
  localparam int SOLVE_LENGTH = 300;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_SOLVE_CYCLES = 12'h004;
  localparam logic [11:0] ADDRESS_DEADLINE = 12'h009;
  localparam logic [11:0] ADDRESS_OVERRUN_COUNT = 12'h00A;
  localparam logic [31:0] DONE = 32'h04;
  localparam logic [31:0] OVERRUN = 32'h80;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_clk_n;
  logic reg_rst_in_clk_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  trsv_sync rst_clk_sync (.clk(clk), .d(rst_n), .q(rst_clk_n));
  trsv_sync reg_rst_in_clk_sync (.clk(clk), .d(reg_rst_n), .q(reg_rst_in_clk_n));

  // DEVICE
  // The register side is left out. The bench drives the held request and its toggle on clk itself.
  logic        request_toggle = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        response_toggle;
  logic [31:0] response_data;
  logic        start;
  logic        busy;
  logic        solving;
  logic        outputting;
  logic [1:0]  load_region;
  logic [10:0] load_pointer;
  logic [5:0]  exchange_count;
  logic [9:0]  exchange_list [32];
  logic        solve_end = 1'b0;
  logic        output_done = 1'b0;

  trsv_csr csr (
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
    .load_advance     (1'b0),
    .exchange_count   (exchange_count),
    .exchange_list    (exchange_list),
    .rhs_done         (1'b0),
    .solve_end        (solve_end),
    .solve_error      (1'b0),
    .error_code       (3'd0),
    .error_beat       (11'd0),
    .stall            (1'b0),
    .output_done      (output_done)
  );

  // CORE STAND-IN
  // A solve runs for SOLVE_LENGTH cycles, and its output for six.
  int solve_timer = 0;
  int output_timer = 0;

  always @(posedge clk) begin
    #1;
    solve_end = 1'b0;
    output_done = 1'b0;
    if (start) begin
      solve_timer = SOLVE_LENGTH;
    end
    if (solving && solve_timer > 0) begin
      solve_timer--;
      solve_end = solve_timer == 0;
    end
    if (outputting && output_timer == 0) begin
      output_timer = 6;
    end
    if (outputting && output_timer > 0) begin
      output_timer--;
      output_done = output_timer == 0;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  // HOST
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(negedge clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_toggle = ~request_toggle;
    cycles = 0;
    while (response_toggle !== request_toggle && cycles < ACCESS_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    check(response_toggle === request_toggle, $sformatf("access to %h not answered", address));
    read_data = response_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s: register %h read %h, expected %h", what, address, value, expected));
  endtask

  task automatic run_solve();
    int cycles;
    write_register(12'h001, 32'h1);
    cycles = 0;
    while (busy && cycles < 4 * SOLVE_LENGTH) begin
      @(negedge clk);
      cycles++;
    end
    check(!busy, "solve never returned to idle");
    expect_register(ADDRESS_SOLVE_CYCLES, 32'(SOLVE_LENGTH), "SOLVE_CYCLES");
  endtask

  // SEQUENCE
  initial begin
    repeat (6) @(negedge clk);

    // FORCED COUNT
    // No test can wait for 65,533 overrunning solves, so the count is forced to 0xFFFD while rst_n holds
    // the compute side, and released once it is out of reset. The monitor's own logic takes it from there.
    force csr.overrun_count = 16'hFFFD;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    release csr.overrun_count;
    expect_register(ADDRESS_OVERRUN_COUNT, 32'hFFFD, "forced count");
    expect_register(ADDRESS_DEADLINE, 32'h0, "DEADLINE after reset");

    // Two overruns reach 0xFFFF, and two more leave it there while OVERRUN is still set.
    write_register(ADDRESS_DEADLINE, 32'd100);
    run_solve();
    expect_register(ADDRESS_STATUS, DONE | OVERRUN, "STATUS after an overrun from the forced count");
    expect_register(ADDRESS_OVERRUN_COUNT, 32'hFFFE, "count one above the forced count");
    run_solve();
    expect_register(ADDRESS_STATUS, DONE | OVERRUN, "STATUS after the overrun that reaches 0xFFFF");
    expect_register(ADDRESS_OVERRUN_COUNT, 32'hFFFF, "count at its limit");
    for (int round = 0; round < 2; round++) begin
      run_solve();
      expect_register(ADDRESS_STATUS, DONE | OVERRUN, "STATUS after an overrun at the count's limit");
      expect_register(ADDRESS_OVERRUN_COUNT, 32'hFFFF, "saturated count after another overrun");
    end

    // A solve within its budget clears OVERRUN and leaves the count.
    write_register(ADDRESS_DEADLINE, 32'(SOLVE_LENGTH));
    run_solve();
    expect_register(ADDRESS_STATUS, DONE, "STATUS after a solve that meets DEADLINE");
    expect_register(ADDRESS_OVERRUN_COUNT, 32'hFFFF, "saturated count after a solve that meets DEADLINE");

    // rst_n alone clears the count and DEADLINE, and the count starts again from zero.
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_register(ADDRESS_OVERRUN_COUNT, 32'h0, "count after rst_n");
    expect_register(ADDRESS_DEADLINE, 32'h0, "DEADLINE after rst_n");
    write_register(ADDRESS_DEADLINE, 32'(SOLVE_LENGTH - 1));
    run_solve();
    expect_register(ADDRESS_STATUS, DONE | OVERRUN, "STATUS after an overrun following rst_n");
    expect_register(ADDRESS_OVERRUN_COUNT, 32'h1, "count after an overrun following rst_n");

    // RESULT
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: deadline monitor count from a forced 0xFFFD to its limit");
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: time limit");
    $fatal(1);
  end

endmodule
