// Directed testbench for the input readies from the start of a solve to its last output transfer.
module trsv_start_readies_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDRESS_CTRL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_LOAD = 12'h003;
  localparam logic [11:0] ADDRESS_BX_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_BX_LIST = 12'h040;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_AUTO_START = 32'h2;
  localparam logic [31:0] STATUS_DONE = 32'h4;
  localparam logic [127:0] SIGN_BITS = {4{32'h8000_0000}};

  localparam int RHS_BEATS = 256;
  localparam int LIST_ENTRIES = 32;
  localparam int ACCESS_LIMIT = 100;        // reg_clk cycles for one register access
  localparam int TRANSFER_LIMIT = 200;      // clk cycles for one word on an open port
  localparam int START_LIMIT = 200;         // clk cycles from the START write to the start edge
  localparam int OUTPUT_LIMIT = 5000;       // clk cycles from the start to the last output transfer
  localparam int REPORT_LIMIT = 8;          // ready faults printed per case
  localparam int QUIET_CYCLES = 32;         // clk cycles watched for extra output after a case

  localparam int PORT_FL = 0;
  localparam int PORT_RHS = 1;
  localparam int PORT_BXI = 2;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #0.416 clk = 1'b1;
    #0.417 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #5 reg_clk = ~reg_clk;
  end

  // DEVICE
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         fl_valid = 1'b0;
  logic         fl_ready;
  logic [127:0] fl_data = '0;
  logic         rhs_valid = 1'b0;
  logic         rhs_ready;
  logic [127:0] rhs_data = '0;
  logic         rhs_last = 1'b0;
  logic         sol_valid;
  logic         sol_ready = 1'b0;
  logic [127:0] sol_data;
  logic         sol_last;
  logic         bxi_valid = 1'b0;
  logic         bxi_ready;
  logic [63:0]  bxi_data = '0;
  logic         bxo_valid;
  logic         bxo_ready = 1'b0;
  logic [63:0]  bxo_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  trsv dut (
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string current_case = "setup";

  function automatic void fail(input string message);
    errors++;
    $display("%0.3f ns: ERROR [%s] %s", $realtime, current_case, message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: [%s] %s", $realtime, current_case, message);
  endfunction

  task automatic finish_run();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    #200_000;
    fail("time limit of 200 us reached");
    finish_run();
  end

  // CASE FILES
  string        case_dir;
  logic [127:0] case_info [$];
  logic [127:0] value_words [$];
  logic [127:0] index_words [$];
  logic [127:0] stream_words [$];
  logic [127:0] rhs_beats [$];
  logic [127:0] solution_beats [$];
  logic [127:0] exchange_list [$];
  logic [127:0] exchange_out_words [$];
  int           exchange_count;

  // Every line is a comment, blank, or one hex word. Anything else fails the run.
  task automatic read_case_file(input string name, input int expected, output logic [127:0] words [$]);
    string        path;
    string        line;
    int           fd;
    int           line_number;
    logic [127:0] word;

    words.delete();
    path = {case_dir, "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1 || $isunknown(word)) begin
        fail($sformatf("%s line %0d not read: %s", path, line_number, line));
        continue;
      end
      words.push_back(word);
    end
    $fclose(fd);
    if (words.size() != expected) begin
      fail($sformatf("%s holds %0d words, expected %0d", path, words.size(), expected));
    end
  endtask

  task automatic read_case();
    read_case_file("case.hex", 16, case_info);
    if (errors != 0) begin
      return;
    end
    if (case_info[3] != 0 || case_info[6] != 0 || case_info[5] > 128'(LIST_ENTRIES)) begin
      fail($sformatf("%s must be a good case without exchange-in words", case_dir));
      return;
    end
    exchange_count = int'(case_info[5]);
    read_case_file("values.hex", int'(case_info[0]), value_words);
    read_case_file("index.hex", int'(case_info[1]), index_words);
    read_case_file("stream.hex", int'(case_info[2]), stream_words);
    read_case_file("rhs.hex", RHS_BEATS, rhs_beats);
    read_case_file("solution.hex", RHS_BEATS, solution_beats);
    read_case_file("exchange.hex", LIST_ENTRIES, exchange_list);
    read_case_file("exchange_out.hex", LIST_ENTRIES, exchange_out_words);
  endtask

  // MONITOR
  // Ports are sampled at the rising edge and driven at the falling edge.
  longint       edge_count = 0;
  bit           fl_taken = 1'b0;
  bit           rhs_taken = 1'b0;
  bit           bxi_taken = 1'b0;
  longint       last_beat_edge = 0;         // edge that took the last rhs_last beat
  bit           window_open = 1'b0;
  longint       window_start = 0;           // edge that takes the start
  string        start_name = "";
  longint       window_end = 0;             // edge of the last output transfer
  int           ready_faults = 0;
  int           sol_wanted = 0;
  int           bxo_wanted = 0;
  logic [128:0] sol_received [$];           // sol_last, sol_data
  logic [63:0]  bxo_received [$];

  function automatic void check_closed(input string name, input logic ready, input bit taken);
    string edge_name = $sformatf("%s+%0d", start_name, edge_count - window_start);
    if (ready !== 1'b0) begin
      ready_faults++;
      if (ready_faults <= REPORT_LIMIT) begin
        fail($sformatf("%s_ready high at edge %s", name, edge_name));
      end
    end
    if (taken) begin
      fail($sformatf("%s transfer accepted at edge %s", name, edge_name));
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    fl_taken = fl_valid && fl_ready;
    rhs_taken = rhs_valid && rhs_ready;
    bxi_taken = bxi_valid && bxi_ready;
    if (rhs_taken && rhs_last) begin
      last_beat_edge = edge_count;
    end

    if (window_open) begin
      check_closed("fl", fl_ready, fl_taken);
      check_closed("rhs", rhs_ready, rhs_taken);
      check_closed("bxi", bxi_ready, bxi_taken);
    end

    if (sol_valid && sol_ready) begin
      if (sol_wanted > 0) begin
        sol_wanted--;
        sol_received.push_back({sol_last, sol_data});
      end else begin
        fail($sformatf("unexpected solution beat %h", sol_data));
      end
    end
    if (bxo_valid && bxo_ready) begin
      if (bxo_wanted > 0) begin
        bxo_wanted--;
        bxo_received.push_back(bxo_data);
      end else begin
        fail($sformatf("unexpected exchange-out word %h", bxo_data));
      end
    end

    // The edge of the last output transfer is still inside the window.
    if (window_open && sol_wanted == 0 && bxo_wanted == 0) begin
      window_open = 1'b0;
      window_end = edge_count;
    end
  end

  // The output readies drop one cycle in four, which stretches the output.
  always @(negedge clk) begin
    sol_ready = edge_count % 4 != 0;
    bxo_ready = edge_count % 4 != 2;
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    read_data = 'x;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for access to %03h", address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after access to %03h", address));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_access(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // STREAM PORTS
  function automatic void drive(input int port, input logic valid, input logic [127:0] data, input logic last);
    case (port)
      PORT_FL: begin
        fl_valid = valid;
        fl_data = data;
      end
      PORT_RHS: begin
        rhs_valid = valid;
        rhs_data = data;
        rhs_last = last;
      end
      default: begin
        bxi_valid = valid;
        bxi_data = data[63:0];
      end
    endcase
  endfunction

  function automatic bit port_taken(input int port);
    case (port)
      PORT_FL:  return fl_taken;
      PORT_RHS: return rhs_taken;
      default:  return bxi_taken;
    endcase
  endfunction

  // Returns at the falling edge after the last transfer, with valid low.
  task automatic send(input int port, input logic [127:0] words [$]);
    int waited;

    @(negedge clk);
    foreach (words[i]) begin
      drive(port, 1'b1, words[i], port == PORT_RHS && i == RHS_BEATS - 1);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (!port_taken(port) && waited < TRANSFER_LIMIT);
      if (!port_taken(port)) begin
        fail($sformatf("port %0d word %0d not taken in %0d cycles", port, i, TRANSFER_LIMIT));
        break;
      end
    end
    drive(port, 1'b0, '0, 1'b0);
  endtask

  // CASE STEPS
  task automatic reset_both();
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic load_region(input int region, input logic [127:0] words [$]);
    write_register(ADDRESS_LOAD, 32'(region) << 12);
    send(PORT_FL, words);
  endtask

  task automatic load_program();
    load_region(0, value_words);
    load_region(1, index_words);
    load_region(2, stream_words);
    write_register(ADDRESS_BX_COUNT, 32'(exchange_count));
    for (int i = 0; i < exchange_count; i++) begin
      write_register(ADDRESS_BX_LIST + 12'(i), exchange_list[i][31:0]);
    end
  endtask

  // Called in the cycle after the start edge. The factor-load word inverts the signs of lanes 0 to 3 of
  // value beat 0, and the reference model gives 16 other solution beats and two other exchange-out words
  // for good_small with it. The rhs and exchange-in words change unknowns 0 to 3 and the first listed one.
  task automatic offer_during_solve();
    logic [127:0] words [3];
    bit           pending [3];
    longint       taken_at [3];
    int           waited;

    words[PORT_FL] = value_words[0] ^ SIGN_BITS;
    words[PORT_RHS] = rhs_beats[0] ^ SIGN_BITS;
    words[PORT_BXI] = {64'h0, 22'h0, exchange_list[0][9:0], 32'h3F80_0000};
    sol_received.delete();
    bxo_received.delete();
    sol_wanted = RHS_BEATS;
    bxo_wanted = exchange_count;
    ready_faults = 0;
    window_open = 1'b1;
    for (int port = 0; port < 3; port++) begin
      drive(port, 1'b1, words[port], 1'b0);
      pending[port] = 1'b1;
      taken_at[port] = 0;
    end

    waited = 0;
    while ((pending[PORT_FL] || pending[PORT_RHS] || pending[PORT_BXI] || window_open)
           && waited < OUTPUT_LIMIT + TRANSFER_LIMIT) begin
      @(negedge clk);
      waited++;
      for (int port = 0; port < 3; port++) begin
        if (pending[port] && port_taken(port)) begin
          drive(port, 1'b0, '0, 1'b0);
          pending[port] = 1'b0;
          taken_at[port] = edge_count;
        end
      end
    end

    if (window_open) begin
      fail($sformatf("output incomplete after %0d cycles: %0d solution beats and %0d exchange-out words missing",
                     waited, sol_wanted, bxo_wanted));
      window_open = 1'b0;
    end
    for (int port = 0; port < 3; port++) begin
      if (pending[port]) begin
        drive(port, 1'b0, '0, 1'b0);
        fail($sformatf("port %0d word offered during the solve never taken", port));
      end
    end
    note($sformatf("start at edge %0d, last output transfer at %s+%0d, held words taken at %s+%0d, +%0d and +%0d",
                   window_start, start_name, window_end - window_start, start_name, taken_at[PORT_FL] - window_start,
                   taken_at[PORT_RHS] - window_start, taken_at[PORT_BXI] - window_start));
  endtask

  task automatic check_outputs();
    int wrong = 0;

    repeat (QUIET_CYCLES) @(negedge clk);
    if (sol_received.size() != RHS_BEATS || bxo_received.size() != exchange_count) begin
      fail($sformatf("%0d solution beats and %0d exchange-out words received, expected %0d and %0d",
                     sol_received.size(), bxo_received.size(), RHS_BEATS, exchange_count));
      return;
    end
    foreach (sol_received[beat]) begin
      if (sol_received[beat] !== {beat == RHS_BEATS - 1, solution_beats[beat]}) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail($sformatf("solution beat %0d: got %h, sol_last %b, expected %h", beat, sol_received[beat][127:0],
                         sol_received[beat][128], solution_beats[beat]));
        end
      end
    end
    foreach (bxo_received[entry]) begin
      if (bxo_received[entry] !== exchange_out_words[entry][63:0]) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail($sformatf("exchange-out word %0d: got %h, expected %h", entry, bxo_received[entry],
                         exchange_out_words[entry][63:0]));
        end
      end
    end
    if (wrong == 0) begin
      note($sformatf("%0d solution beats and %0d exchange-out words as expected", RHS_BEATS, exchange_count));
    end
    expect_register(ADDRESS_STATUS, STATUS_DONE, "STATUS after the output");
  endtask

  // CASE 1, AUTO_START
  // The solve starts at edge A, which takes the beat with rhs_last, and the bench offers words on all
  // three ports from the cycle after it.
  task automatic run_auto_start();
    current_case = "AUTO_START";
    reset_both();
    load_program();
    write_register(ADDRESS_CTRL, CTRL_AUTO_START);
    write_register(ADDRESS_LOAD, 32'h0);

    send(PORT_RHS, rhs_beats);
    if (last_beat_edge != edge_count) begin
      fail("the rhs_last beat was not taken at the last edge");
    end
    if (dut.u_csr.idle !== 1'b0) begin
      fail("no solve started at the edge that took the rhs_last beat");
    end
    window_start = last_beat_edge;
    start_name = "A";
    offer_during_solve();
    check_outputs();
  endtask

  // CASE 2, START WRITE
  // The ports do not show the edge G at which the compute side takes the START write. G is found from
  // the register block's idle, a registered state decode that falls at G. Its busy output is not used,
  // because release 2.0 raises it combinationally in the cycle before G.
  task automatic run_start_write();
    current_case = "CTRL.START";
    reset_both();
    load_program();
    write_register(ADDRESS_LOAD, 32'h0);
    send(PORT_RHS, rhs_beats);

    fork
      write_register(ADDRESS_CTRL, CTRL_START);
      begin
        int waited = 0;
        do begin
          @(negedge clk);
          waited++;
        end while (dut.u_csr.idle !== 1'b0 && waited < START_LIMIT);
        if (dut.u_csr.idle !== 1'b0) begin
          fail($sformatf("idle still high %0d cycles after the START write began", START_LIMIT));
        end else begin
          window_start = edge_count;
          start_name = "G";
          offer_during_solve();
        end
      end
    join
    check_outputs();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/good_small";
    end
    read_case();
    if (errors == 0) begin
      run_auto_start();
      run_start_write();
    end
    finish_run();
  end

endmodule
