// Directed testbench for the register port and its crossing, with each reset alone and together.
module trsv_regport_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;
  localparam int REG_CLK_PERIOD = 10000;
  localparam int ACCESS_LIMIT = 200;        // reg_clk cycles before an access counts as lost
  localparam logic [31:0] IDENTIFIER = 32'h54525356;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst_clk_n;
  logic rst_reg_n;
  logic reg_rst_in_clk_n;
  logic rst_in_reg_n;

  bit clk_running = 1'b1;

  always #(CLK_PERIOD / 2.0) clk = clk_running ? ~clk : 1'b0;

  initial begin
    #3100;
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  trsv_sync rst_clk_sync (.clk(clk), .d(rst_n), .q(rst_clk_n));
  trsv_sync rst_reg_sync (.clk(reg_clk), .d(reg_rst_n), .q(rst_reg_n));
  trsv_sync reg_rst_in_clk_sync (.clk(clk), .d(reg_rst_n), .q(reg_rst_in_clk_n));
  trsv_sync rst_in_reg_sync (.clk(reg_clk), .d(rst_n), .q(rst_in_reg_n));

  // DEVICE
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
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
  logic        load_advance = 1'b0;
  logic [5:0]  exchange_count;
  logic [9:0]  exchange_list [32];
  logic        solve_end = 1'b0;
  logic        solve_error = 1'b0;
  logic [2:0]  error_code = '0;
  logic [10:0] error_beat = '0;
  logic        stall = 1'b0;
  logic        output_done = 1'b0;
  logic        rhs_done = 1'b0;

  trsv_regport regport (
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

  // CORE STAND-IN
  // A solve runs for SOLVE_LENGTH cycles and ends with the error in fail_next, if set.
  localparam int SOLVE_LENGTH = 600;
  int solve_timer = 0;
  int output_timer = 0;
  int starts = 0;
  bit fail_next = 1'b0;

  always @(posedge clk) begin
    #1;
    solve_end = 1'b0;
    solve_error = 1'b0;
    output_done = 1'b0;
    if (start) begin
      starts++;
      solve_timer = SOLVE_LENGTH;
    end
    if (solving && solve_timer > 0) begin
      solve_timer--;
      solve_end = solve_timer == 0;
      solve_error = solve_end && fail_next;
      error_code = 3'd6;
      error_beat = 11'd700;
    end
    if (outputting && output_timer == 0) begin
      output_timer = 6;
    end
    if (outputting && output_timer > 0) begin
      output_timer--;
      output_done = output_timer == 0;
    end
  end

  // MONITORS
  int errors = 0;
  int acks = 0;
  int completes = 0;
  int accepts = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;

  always @(posedge reg_clk) begin
    previous_ack = reg_ack;
    previous_req = reg_req;
    if (regport.accept) begin
      accepts++;
    end
    #1;
    if (reg_ack && !previous_ack) begin
      acks++;
    end
    if (previous_ack && !previous_req && reg_ack && reg_rst_n && rst_reg_n) begin
      $display("BENCH ERROR: reg_ack stayed high after reg_req dropped at %0t", $time);
      errors++;
    end
    if (reg_ack && !previous_ack && !reg_req) begin
      $display("BENCH ERROR: reg_ack rose without a request at %0t", $time);
      errors++;
    end
  end

  always @(posedge clk) begin
    if (csr.complete) begin
      completes++;
    end
    if (csr.complete && !rst_clk_n) begin
      $display("BENCH ERROR: access served during a compute reset at %0t", $time);
      errors++;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  // HOST
  // The host drives on the cycle after a reg_clk edge and gives up when host_abort is set, as a host
  // reset would.
  bit host_abort = 1'b0;

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic finish_access(output logic [31:0] data, output bit acknowledged);
    int cycles;
    cycles = 0;
    acknowledged = 1'b0;
    data = 'x;
    while (!reg_ack && !host_abort && cycles < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      #2;
      cycles++;
    end
    if (reg_ack) begin
      acknowledged = 1'b1;
      data = reg_rdata;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(posedge reg_clk);
    #2;
    check(!reg_ack, "reg_ack still high one cycle after reg_req dropped");
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    bit acknowledged;
    @(posedge reg_clk);
    #2;
    raise(write, address, data);
    finish_access(read_data, acknowledged);
    check(acknowledged, $sformatf("access to %h never acknowledged", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    check(ignored == 32'd0, "write returned nonzero read data");
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
    #2;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while (busy && cycles < 4 * SOLVE_LENGTH) begin
      @(posedge clk);
      cycles++;
    end
    #2;
    check(!busy, "solve never returned to idle");
  endtask

  // Coverage of the pending access across each reset at both toggle parities
  bit [1:0] compute_reset_parity = '0;
  bit [1:0] register_reset_parity = '0;

  // SEQUENCE
  initial begin
    logic [31:0] value;
    bit          acknowledged;
    int          acks_before;
    int          completes_before;
    int          accepts_before;
    int          starts_before;

    // Both resets together at power-up
    clk_cycles(4);
    reg_cycles(4);
    check(request_toggle === 1'b0 && response_toggle === 1'b0, "toggles not cleared by both resets");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(4);

    // REGISTER MAP
    expect_register(12'h000, IDENTIFIER);
    expect_register(12'h001, 32'd0);
    expect_register(12'h002, 32'd0);
    write_register(12'h001, 32'h2);
    expect_register(12'h001, 32'h2);
    write_register(12'h001, 32'h0);
    write_register(12'h003, 32'h0000_2155);
    expect_register(12'h003, 32'h0000_2155);
    check(load_region == 2'd2 && load_pointer == 11'h155, "LOAD outputs");
    write_register(12'h003, 32'hFFFF_FFFF);
    expect_register(12'h003, 32'h0000_37FF);
    write_register(12'h008, 32'd40);
    expect_register(12'h008, 32'd32);
    write_register(12'h008, 32'd5);
    expect_register(12'h008, 32'd5);
    check(exchange_count == 6'd5, "exchange_count output");
    for (int entry = 0; entry < 32; entry++) begin
      write_register(12'h040 + 12'(entry), 32'hFFFF_FC00 | 32'(entry * 29 + 3));
    end
    for (int entry = 0; entry < 32; entry++) begin
      expect_register(12'h040 + 12'(entry), 32'(entry * 29 + 3));
      check(exchange_list[entry] == 10'(entry * 29 + 3), "exchange_list output");
    end
    write_register(12'h7FF, 32'h1234_5678);
    expect_register(12'h7FF, 32'd0);
    expect_register(12'h009, 32'd0);
    expect_register(12'h060, 32'd0);
    expect_register(12'h03F, 32'd0);

    // LOAD POINTER
    // The pointer wraps at the region's size, and a register write wins over an advance.
    write_register(12'h003, 32'h0000_20FF);
    @(posedge clk);
    #1 load_advance = 1'b1;
    @(posedge clk);
    #1 load_advance = 1'b0;
    check(load_pointer == 11'h000, "region 2 pointer wraps at 256");
    write_register(12'h003, 32'h0000_13FF);
    @(posedge clk);
    #1 load_advance = 1'b1;
    @(posedge clk);
    #1 load_advance = 1'b0;
    check(load_pointer == 11'h000, "region 1 pointer wraps at 1024");
    write_register(12'h003, 32'h0000_07FF);
    @(posedge clk);
    #1 load_advance = 1'b1;
    @(posedge clk);
    #1 load_advance = 1'b0;
    check(load_pointer == 11'h000, "region 0 pointer wraps at 2048");
    @(posedge reg_clk);
    #2 raise(1'b1, 12'h003, 32'h0000_0123);
    #1 load_advance = 1'b1;
    wait (csr.complete);
    @(posedge clk);
    #1 load_advance = 1'b0;
    finish_access(value, acknowledged);
    check(load_pointer == 11'h123, "register write lost against an advance");

    // SOLVE CONTROL
    starts_before = starts;
    write_register(12'h001, 32'h1);
    check(starts == starts_before + 1 || busy, "START did not start a solve");
    expect_register(12'h002, 32'h3);
    wait_idle();
    check(starts == starts_before + 1, "START gave other than one solve");
    expect_register(12'h002, 32'h4);
    expect_register(12'h007, 32'd1);
    expect_register(12'h004, 32'(SOLVE_LENGTH));

    // Writes during a solve: START and the exchange list are ignored, LOAD is written.
    starts_before = starts;
    write_register(12'h001, 32'h1);
    write_register(12'h001, 32'h1);
    write_register(12'h008, 32'd9);
    write_register(12'h041, 32'd7);
    write_register(12'h003, 32'h0000_0042);
    wait_idle();
    check(starts == starts_before + 1, "START during a solve was not ignored");
    expect_register(12'h008, 32'd5);
    expect_register(12'h041, 32'd32);
    expect_register(12'h003, 32'h0000_0042);

    // A failed solve sets ERROR and its code and beat, and the next start clears them.
    fail_next = 1'b1;
    write_register(12'h001, 32'h1);
    wait_idle();
    fail_next = 1'b0;
    expect_register(12'h002, 32'h68);
    expect_register(12'h006, 32'd700);
    write_register(12'h001, 32'h1);
    wait_idle();
    expect_register(12'h002, 32'h4);
    expect_register(12'h006, 32'd700);
    expect_register(12'h007, 32'd4);

    // AUTO START
    // rhs_done starts a solve with AUTO_START set, busy rises in the next cycle and start follows four
    // cycles after that. A START write in the same cycle gives one solve, and rhs_done while busy none.
    write_register(12'h001, 32'h2);
    starts_before = starts;
    @(posedge clk);
    #1 rhs_done = 1'b1;
    @(posedge clk);
    #1 rhs_done = 1'b0;
    check(busy && !start, "rhs_done with AUTO_START did not set busy");
    clk_cycles(3);
    check(start, "start not four cycles after busy");
    @(posedge clk);
    #1;
    check(solving && !start, "solving does not follow start");
    #1 rhs_done = 1'b1;
    @(posedge clk);
    #1 rhs_done = 1'b0;
    wait_idle();
    check(starts == starts_before + 1, "rhs_done with AUTO_START gave other than one solve");
    starts_before = starts;
    fork
      write_register(12'h001, 32'h3);
      begin
        wait (csr.complete);
        rhs_done = 1'b1;
        @(posedge clk);
        #1 rhs_done = 1'b0;
      end
    join
    wait_idle();
    check(starts == starts_before + 1, "START with rhs_done in one cycle gave other than one solve");
    write_register(12'h001, 32'h0);
    starts_before = starts;
    @(posedge clk);
    #1 rhs_done = 1'b1;
    @(posedge clk);
    #1 rhs_done = 1'b0;
    clk_cycles(10);
    check(starts == starts_before && !busy, "rhs_done without AUTO_START started a solve");
    expect_register(12'h007, 32'd6);

    // COMPUTE RESET ALONE, ACCESS PENDING
    // The access is raised while the compute side is held in reset, waits without reg_ack, and is
    // served once after the reset. Two rounds cover both toggle parities.
    for (int round = 0; round < 2; round++) begin
      rst_n = 1'b0;
      clk_cycles(4);
      acks_before = acks;
      completes_before = completes;
      compute_reset_parity[~request_toggle] = 1'b1;
      @(posedge reg_clk);
      #2 raise(1'b0, 12'h040 + 12'(round), 32'd0);
      reg_cycles(12);
      check(acks == acks_before, "reg_ack during a compute reset");
      check(completes == completes_before, "access served during a compute reset");
      rst_n = 1'b1;
      finish_access(value, acknowledged);
      check(acknowledged, "pending access not served after a compute reset");
      check(value === 32'd0, "read after a compute reset did not see reset values");
      check(acks == acks_before + 1 && completes == completes_before + 1,
            "pending access not served exactly once after a compute reset");
    end

    // Put the list back after the resets above.
    for (int entry = 0; entry < 4; entry++) begin
      write_register(12'h040 + 12'(entry), 32'(entry + 100));
    end

    // COMPUTE RESET ALONE, SWEPT ACROSS AN ACCESS
    // Every reset start from before the crossing to after the answer leaves exactly one service
    // and one acknowledge, and a finished access is never replayed.
    for (int delay = 0; delay < 120; delay++) begin
      acks_before = acks;
      completes_before = completes;
      accepts_before = accepts;
      fork
        begin
          @(posedge reg_clk);
          #2 raise(1'b0, 12'h040 + 12'(delay % 4), 32'd0);
          finish_access(value, acknowledged);
        end
        begin
          @(posedge reg_clk);
          clk_cycles(delay);
          if (request_toggle != response_toggle) begin
            compute_reset_parity[request_toggle] = 1'b1;
          end
          rst_n = 1'b0;
          clk_cycles(6);
          rst_n = 1'b1;
        end
      join
      reg_cycles(4);
      check(acknowledged, $sformatf("access with a compute reset after %0d cycles not acknowledged", delay));
      check(acks == acks_before + 1, $sformatf("compute reset after %0d cycles: %0d acknowledges", delay,
                                                acks - acks_before));
      check(completes == completes_before + 1, $sformatf("compute reset after %0d cycles: served %0d times",
                                                          delay, completes - completes_before));
      check(accepts == accepts_before + 1, "access accepted other than once");
      check(value === 32'(100 + delay % 4) || value === 32'd0, "read data across a compute reset");
      for (int entry = 0; entry < 4; entry++) begin
        write_register(12'h040 + 12'(entry), 32'(entry + 100));
      end
    end

    // Access in the first reg_clk cycle after rst_n rises
    rst_n = 1'b0;
    clk_cycles(6);
    @(posedge reg_clk);
    #1 rst_n = 1'b1;
    acks_before = acks;
    completes_before = completes;
    @(posedge reg_clk);
    #2 raise(1'b0, 12'h000, 32'd0);
    finish_access(value, acknowledged);
    check(acknowledged && value === IDENTIFIER, "access in the first cycle after rst_n");
    check(acks == acks_before + 1 && completes == completes_before + 1, "first access after rst_n not once");

    // A write pending over a compute reset takes effect after it.
    rst_n = 1'b0;
    clk_cycles(4);
    completes_before = completes;
    @(posedge reg_clk);
    #2 raise(1'b1, 12'h008, 32'd17);
    reg_cycles(8);
    rst_n = 1'b1;
    finish_access(value, acknowledged);
    check(acknowledged && completes == completes_before + 1, "pending write not served once");
    expect_register(12'h008, 32'd17);

    // REGISTER RESET ALONE, ACCESS PENDING
    // The host is reset with the register side and drops its request. An access that had crossed
    // is done exactly once and never acknowledged, and the first request after the reset is done
    // once with one acknowledge.
    for (int round = 0; round < 24; round++) begin
      int delay;
      int accepted;
      delay = round % 12;
      if (round == 18) begin
        expect_register(12'h000, IDENTIFIER);
      end
      acks_before = acks;
      completes_before = completes;
      accepts_before = accepts;
      @(posedge reg_clk);
      #2 raise(1'b1, 12'h008, 32'(delay + 1));
      reg_cycles(delay);
      if (request_toggle != response_toggle) begin
        register_reset_parity[request_toggle] = 1'b1;
      end
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_cycles(3);
      check(!reg_ack, "reg_ack during a register reset");
      reg_cycles(3);
      @(posedge reg_clk);
      #1 reg_rst_n = 1'b1;
      accepted = accepts - accepts_before;
      check(completes - completes_before == accepted,
            $sformatf("register reset after %0d cycles: %0d accepted, %0d served", delay, accepted,
                      completes - completes_before));
      completes_before = completes;
      accepts_before = accepts;
      acks_before = acks;
      @(posedge reg_clk);
      #2 raise(1'b0, 12'h008, 32'd0);
      finish_access(value, acknowledged);
      check(acknowledged, "first access after a register reset not acknowledged");
      check(acks == acks_before + 1, "first access after a register reset: other than one acknowledge");
      check(completes == completes_before + 1, "first access after a register reset: served other than once");
      check(accepted == 0 || value === 32'(delay + 1), $sformatf("register reset after %0d cycles: read %0d",
                                                                 delay, value));
    end

    // With the compute clock stopped, an access that crossed before a register reset holds back the
    // first access after it until the compute side has answered.
    clk_running = 1'b0;
    acks_before = acks;
    completes_before = completes;
    accepts_before = accepts;
    @(posedge reg_clk);
    #2 raise(1'b1, 12'h008, 32'd21);
    reg_cycles(2);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_cycles(4);
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #2 raise(1'b0, 12'h008, 32'd0);
    reg_cycles(10);
    check(accepts == accepts_before + 1 && !reg_ack, "access accepted before the toggles agreed");
    clk_running = 1'b1;
    finish_access(value, acknowledged);
    check(acknowledged && value === 32'd21, "access after a register reset with the compute clock stopped");
    check(completes == completes_before + 2 && acks == acks_before + 1, "stopped-clock accesses not once each");
    write_register(12'h008, 32'd12);

    // No access is accepted while the register side is in reset.
    accepts_before = accepts;
    reg_rst_n = 1'b0;
    reg_cycles(3);
    raise(1'b1, 12'h008, 32'd9);
    reg_cycles(4);
    check(accepts == accepts_before && !reg_ack, "access accepted during a register reset");
    reg_req = 1'b0;
    reg_rst_n = 1'b1;
    reg_cycles(4);
    expect_register(12'h008, 32'd12);

    // A register reset while the compute side is busy leaves the solve running.
    starts_before = starts;
    write_register(12'h001, 32'h1);
    reg_rst_n = 1'b0;
    reg_cycles(3);
    check(busy || starts == starts_before + 1, "solve stopped by a register reset");
    reg_rst_n = 1'b1;
    wait_idle();
    check(starts == starts_before + 1, "solve lost across a register reset");
    expect_register(12'h002, 32'h4);

    // BOTH RESETS WITH AN ACCESS PENDING
    acks_before = acks;
    @(posedge reg_clk);
    #2 raise(1'b1, 12'h008, 32'd3);
    reg_cycles(2);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_cycles(5);
    check(request_toggle === 1'b0 && response_toggle === 1'b0, "toggles not cleared by both resets");
    completes_before = completes;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_cycles(6);
    check(completes == completes_before, "access replayed after both resets");
    expect_register(12'h008, 32'd0);
    expect_register(12'h000, IDENTIFIER);

    // RESULT
    check(compute_reset_parity == 2'b11, "compute reset did not meet a pending access at both parities");
    check(register_reset_parity == 2'b11, "register reset did not meet a pending access at both parities");
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: %0d acknowledges, %0d accesses served", acks, completes);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: time limit");
    $fatal(1);
  end

endmodule
