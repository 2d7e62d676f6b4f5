// Directed testbench for an OVERRUN_COUNT clear that reg_rst_n alone cuts short.
module trsv_clear_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;
  localparam int REG_CLK_PERIOD = 10000;
  localparam int ACCESS_LIMIT = 100;        // reg_clk cycles before an access counts as lost
  localparam int SOLVE_LENGTH = 40;
  localparam int RESET_CYCLES = 5;          // reg_clk edges that sample the pin low
  localparam int GAP_CYCLES = 3;            // shortest gap between two resets
  localparam int HOLD_EDGE = 2;             // edge after the pin falls at which rst_reg_n falls
  localparam int COUNT_FLOOR = 3;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_BX_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_DEADLINE = 12'h009;
  localparam logic [11:0] ADDRESS_OVERRUN_COUNT = 12'h00A;
  localparam logic [31:0] IDENTIFIER = 32'h54525356;
  localparam logic [31:0] CLEAR_DATA = 32'h5A5A_A5A5;
  localparam logic [31:0] EXCHANGE_COUNT = 32'd19;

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
  logic [5:0]  exchange_count;
  logic [9:0]  exchange_list [32];
  logic        solve_end = 1'b0;
  logic        output_done = 1'b0;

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

  // CROSSING MONITORS
  // Accesses are counted where they cross, as changes of the request toggle, and where they are done, as
  // changes of the response toggle.
  int   accepts = 0;
  int   serves = 0;
  int   acks = 0;
  logic request_previous = 1'b0;
  logic response_previous = 1'b0;
  logic ack_previous = 1'b0;

  always @(posedge reg_clk) begin
    #1;
    if (request_toggle !== request_previous) begin
      accepts++;
    end
    if (reg_ack === 1'b1 && ack_previous !== 1'b1) begin
      acks++;
    end
    request_previous = request_toggle;
    ack_previous = reg_ack;
  end

  always @(posedge clk) begin
    #1;
    if (response_toggle !== response_previous) begin
      serves++;
    end
    response_previous = response_toggle;
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  // HOST
  // The host drives 2 ps after a reg_clk edge. host_accesses counts the accesses that it saw acknowledged.
  int host_accesses = 0;

  task automatic raise(input logic write, input logic [11:0] address, input logic [31:0] data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic drop();
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic finish_access(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    while (!reg_ack && cycles < ACCESS_LIMIT) begin
      @(posedge reg_clk);
      #2;
      cycles++;
    end
    check(reg_ack === 1'b1, $sformatf("access to %h never acknowledged", address));
    data = reg_rdata;
    if (reg_ack === 1'b1) begin
      host_accesses++;
    end
    drop();
    @(posedge reg_clk);
    #2;
    check(!reg_ack, "reg_ack still high one cycle after reg_req dropped");
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge reg_clk);
    #2;
    raise(write, address, data);
    finish_access(address, read_data);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    check(ignored === 32'd0, "write returned nonzero read data");
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s: register %h read %0d, expected %0d", what, address, value, expected));
  endtask

  // OVERRUNS
  // With DEADLINE at 1 every solve overruns, so each solve steps the count once. count is the value that
  // OVERRUN_COUNT must hold.
  int count = 0;

  task automatic overrun_solve();
    int cycles = 0;
    write_register(ADDRESS_CTRL, 32'h1);
    while (busy !== 1'b0 && cycles < 4 * SOLVE_LENGTH) begin
      @(posedge clk);
      cycles++;
    end
    check(busy === 1'b0, "solve never returned to idle");
    count++;
  endtask

  task automatic raise_count();
    while (count < COUNT_FLOOR) begin
      overrun_solve();
    end
    expect_register(ADDRESS_OVERRUN_COUNT, 32'(count), "count before the clear");
  endtask

  // Each access flips the request toggle, so an ID read sets the parity for the next.
  task automatic set_parity(input logic parity);
    if (request_toggle !== parity) begin
      expect_register(ADDRESS_ID, IDENTIFIER, "ID");
    end
  endtask

  // CLEAR AGAINST THE RESET EDGE
  // The pin falls 1 ps after edge 0, and rst_reg_n falls at edge HOLD_EDGE. A request must meet
  // rst_reg_n high at the edge after it rises to be accepted, so a clear raised at edge HOLD_EDGE - 1 or
  // earlier crosses before the reset takes hold and is done once, and one raised at edge HOLD_EDGE never
  // crosses. The host sees the pin through two flops, as the register side does, so edge HOLD_EDGE is the
  // last at which it still raises a request, and it drops reg_req at the edge after.
  int outcomes [2][2];                      // [toggle parity][done once]

  task automatic cut_clear(input int raise_edge);
    bit          done = raise_edge < HOLD_EDGE;
    string       what;
    int          accepts_before;
    int          serves_before;
    int          acks_before;
    int          accesses_before;
    logic        parity;

    if (done) begin
      what = $sformatf("clear raised at edge %0d, done once", raise_edge);
    end else begin
      what = $sformatf("clear raised at edge %0d, not at all", raise_edge);
    end
    accepts_before = accepts;
    serves_before = serves;
    acks_before = acks;
    accesses_before = host_accesses;
    parity = request_toggle;

    for (int cycle = (raise_edge < 0) ? raise_edge : 0; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge reg_clk);
      #1;
      if (cycle == 0) begin
        reg_rst_n = 1'b0;
      end
      if (cycle == RESET_CYCLES) begin
        reg_rst_n = 1'b1;
      end
      #1;
      if (cycle == raise_edge) begin
        raise(1'b1, ADDRESS_OVERRUN_COUNT, CLEAR_DATA);
      end
      if (cycle == HOLD_EDGE + 1) begin
        drop();
      end
    end

    check(acks == acks_before, $sformatf("%s: the cut clear was acknowledged", what));
    check(accepts - accepts_before == int'(done), $sformatf("%s: %0d accepts, expected %0d", what,
                                                            accepts - accepts_before, int'(done)));
    check(serves - serves_before == int'(done), $sformatf("%s: done %0d times on the compute side, expected %0d", what,
                                                          serves - serves_before, int'(done)));
    if (done) begin
      count = 0;
    end

    // Read in the first cycle after the reset, then an overrun that a late clear would lose
    expect_register(ADDRESS_OVERRUN_COUNT, 32'(count), $sformatf("%s: OVERRUN_COUNT after the reset", what));
    overrun_solve();
    expect_register(ADDRESS_OVERRUN_COUNT, 32'(count), $sformatf("%s: OVERRUN_COUNT after an overrun", what));
    check(acks - acks_before == host_accesses - accesses_before,
          $sformatf("%s: %0d acknowledges for %0d host accesses", what, acks - acks_before,
                    host_accesses - accesses_before));
    check(serves - serves_before == host_accesses - accesses_before + int'(done),
          $sformatf("%s: %0d accesses done for %0d host accesses and the clear", what, serves - serves_before,
                    host_accesses - accesses_before));
    outcomes[parity][done]++;
    $display("BENCH NOTE: %s at toggle parity %0d", what, parity);
  endtask

  // CLEAR HELD BACK BY AN UNANSWERED ACCESS
  // With clk stopped, a BX_COUNT write accepted before a first reset stays unanswered. The clear raised in the
  // first cycle after that reset waits for the toggles to agree, and a second reset after the shortest gap
  // cuts it short before it crosses. Once clk runs, the write is done once and the clear not at all.
  task automatic held_clear();
    int          accepts_before;
    int          serves_before;
    int          acks_before;
    int          accesses_before;
    logic        parity;

    accepts_before = accepts;
    serves_before = serves;
    acks_before = acks;
    accesses_before = host_accesses;
    clk_running = 1'b0;

    @(posedge reg_clk);
    #2 raise(1'b1, ADDRESS_BX_COUNT, EXCHANGE_COUNT);
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge reg_clk);
      #1;
      if (cycle == RESET_CYCLES) begin
        reg_rst_n = 1'b1;
      end
      #1;
      if (cycle == HOLD_EDGE + 1) begin
        drop();
      end
    end
    check(accepts == accepts_before + 1, "held clear: BX_COUNT write not accepted before the first reset");

    @(posedge reg_clk);
    #2 raise(1'b1, ADDRESS_OVERRUN_COUNT, CLEAR_DATA);
    parity = request_toggle;
    repeat (GAP_CYCLES - 1) @(posedge reg_clk);   // the raise edge is the first of the gap
    #1 reg_rst_n = 1'b0;
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(posedge reg_clk);
      #1;
      if (cycle == RESET_CYCLES) begin
        reg_rst_n = 1'b1;
      end
      #1;
      if (cycle == HOLD_EDGE + 1) begin
        drop();
      end
    end
    check(accepts == accepts_before + 1, "held clear: the clear crossed before the toggles agreed");
    check(acks == acks_before, "held clear: reg_ack during the resets");
    check(serves == serves_before, "held clear: access done with clk stopped");

    clk_running = 1'b1;
    expect_register(ADDRESS_OVERRUN_COUNT, 32'(count), "held clear, not at all: OVERRUN_COUNT after the resets");
    expect_register(ADDRESS_BX_COUNT, EXCHANGE_COUNT, "held clear: BX_COUNT written before the resets");
    check(acks - acks_before == host_accesses - accesses_before,
          $sformatf("held clear: %0d acknowledges for %0d host accesses", acks - acks_before,
                    host_accesses - accesses_before));
    check(serves - serves_before == host_accesses - accesses_before + 1,
          $sformatf("held clear: %0d accesses done for %0d host accesses and the write", serves - serves_before,
                    host_accesses - accesses_before));
    outcomes[parity][0]++;
    $display("BENCH NOTE: held clear, not at all at toggle parity %0d, write before it done once", parity);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge reg_clk);
    #2;
    check(request_toggle === 1'b0 && response_toggle === 1'b0, "toggles not cleared by both resets");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    #2;
    accepts = 0;
    serves = 0;
    acks = 0;

    write_register(ADDRESS_DEADLINE, 32'd1);
    raise_count();

    // Each raise edge at both toggle parities
    for (int round = 0; round < 2; round++) begin
      for (int raise_edge = -1; raise_edge <= HOLD_EDGE; raise_edge++) begin
        raise_count();
        set_parity(1'(round));
        cut_clear(raise_edge);
      end
    end

    raise_count();
    held_clear();
    expect_register(ADDRESS_DEADLINE, 32'd1, "DEADLINE after the register resets");

    // RESULT
    for (int parity = 0; parity < 2; parity++) begin
      check(outcomes[parity][0] > 0, $sformatf("no clear left undone at toggle parity %0d", parity));
      check(outcomes[parity][1] > 0, $sformatf("no cut clear done once at toggle parity %0d", parity));
    end
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: %0d clears not done and %0d done once across reg_rst_n, %0d accesses served",
             outcomes[0][0] + outcomes[1][0], outcomes[0][1] + outcomes[1][1], serves);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: time limit");
    $fatal(1);
  end

endmodule
