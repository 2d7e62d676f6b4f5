// Self-checking top-level testbench of the solve engine.
`timescale 1ns / 1ps

module trsv_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h001;
  localparam logic [11:0] ADDR_STATUS       = 12'h002;
  localparam logic [11:0] ADDR_LOAD         = 12'h003;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h004;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h005;
  localparam logic [11:0] ADDR_ERROR_BEAT   = 12'h006;
  localparam logic [11:0] ADDR_SOLVE_COUNT  = 12'h007;
  localparam logic [11:0] ADDR_BX_COUNT     = 12'h008;
  localparam logic [11:0] ADDR_BX_LIST      = 12'h040;

  localparam logic [31:0] ID_VALUE       = 32'h5452_5356;
  localparam logic [31:0] CTRL_START     = 32'h1;
  localparam logic [31:0] CTRL_AUTO      = 32'h2;
  localparam logic [31:0] STATUS_BUSY    = 32'h1;
  localparam logic [31:0] STATUS_SOLVING = 32'h2;
  localparam logic [31:0] STATUS_DONE    = 32'h4;
  localparam logic [31:0] STATUS_ERROR   = 32'h8;

  // LIMITS
  localparam int RHS_BEATS      = 256;
  localparam int SOLUTION_BEATS = 256;
  localparam int SOLVE_LIMIT    = 1400;     // workload, last rhs beat to first solution beat
  localparam int RESULT_LIMIT   = trsv_latency_pkg::RESULT_LIMIT;
  localparam int READY_LIMIT    = 5;        // edges from rst_n rising to a transfer offered at once
  localparam int STALL_LIMIT    = 4000;     // clk cycles without progress on a port
  localparam int OUTPUT_LIMIT   = 40000;    // clk cycles from the start to the last output
  localparam int STATUS_POLLS   = 80;
  localparam int REPORT_LIMIT   = 8;        // mismatches printed per case
  localparam int ERROR_LIMIT    = 40;

  localparam int PORT_FL  = 0;
  localparam int PORT_RHS = 1;
  localparam int PORT_BXI = 2;

  localparam int SOURCE_VALUES   = 0;
  localparam int SOURCE_INDEX    = 1;
  localparam int SOURCE_STREAM   = 2;
  localparam int SOURCE_RHS      = 3;
  localparam int SOURCE_EXCHANGE = 4;
  localparam int SOURCE_SCRATCH  = 5;

  localparam int STEP_LOAD_CASE     = 0;
  localparam int STEP_LOAD_PROGRAM  = 1;
  localparam int STEP_WRITE_LIST    = 2;
  localparam int STEP_START_SOLVE   = 3;
  localparam int STEP_CHECK_OUTPUTS = 4;
  localparam int STEP_SOLVE_CASE    = 5;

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
  logic         test_mode;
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
    .test_mode (test_mode),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  trsv_reg_host host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  trsv_idle_monitor idle_monitor (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .fl_valid  (fl_valid),
    .fl_ready  (fl_ready),
    .rhs_valid (rhs_valid),
    .rhs_ready (rhs_ready),
    .bxi_valid (bxi_valid),
    .sol_valid (sol_valid),
    .bxo_valid (bxo_valid)
  );

  trsv_port_checks checks (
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
    .reg_rdata (reg_rdata)
  );

  // RUN SETTINGS
  string       test_name;
  string       cases_dir;
  int          seed;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned name_hash(input string text);
    int unsigned hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ 32'(text[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // CLOCKS
  // clk takes +period_ns, rounded to whole picoseconds per half period.
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.833;
    end
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    clk = 1'b0;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // reg_clk starts at an odd number of picoseconds that follows the run's name and seed, so
  // that every run meets the crossing at another phase.
  int reg_phase_ps;

  initial begin
    string name;
    int    phase_seed;
    if (!$value$plusargs("test=%s", name)) begin
      name = "";
    end
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    reg_phase_ps = 1001 + 2 * int'((name_hash(name) + 32'(phase_seed) * 7919) % 4000);
    reg_clk = 1'b0;
    #(reg_phase_ps / 1000.0);
    forever begin
      #5 reg_clk = 1'b1;
      #5 reg_clk = 1'b0;
    end
  end

  // ERROR REPORTING
  int    errors = 0;
  bit    stop_request = 1'b0;
  string current_case = "none";

  function automatic void fail(input string message);
    errors++;
    $display("%0.3f ns: ERROR [%s] %s", $realtime, current_case, message);
    if (errors >= ERROR_LIMIT) begin
      stop_request = 1'b1;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: [%s] %s", $realtime, current_case, message);
  endfunction

  function automatic void finish_run();
    errors += trsv_latency_pkg::finish();
    if (errors + host.faults + checks.violations != 0) begin
      $display("BENCH FAIL: %0d errors, %0d register-port faults, %0d protocol violations",
               errors, host.faults, checks.violations);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    wait (stop_request);
    $display("stopping after %0d errors", errors);
    finish_run();
  end

  // CASE DATA
  logic [31:0]  case_info [16];
  logic [127:0] value_words [$];
  logic [127:0] index_words [$];
  logic [127:0] stream_words [$];
  logic [127:0] rhs_beats [$];
  logic [127:0] exchange_in_words [$];
  logic [127:0] solution_beats [$];
  logic [127:0] exchange_list [$];
  logic [127:0] exchange_out_words [$];
  logic [127:0] scratch_words [$];

  bit case_ok;
  int value_count;
  int index_count;
  int stream_count;
  int expected_code;
  int expected_beat;
  int exchange_count;
  int exchange_in_count;

  // Reads one value a line and skips lines that start with //. A missing file gives -1.
  task automatic read_hex(input string path, output logic [127:0] words [$], output int count);
    int           fd;
    string        line;
    logic [127:0] word;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      count = -1;
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h", word) == 1) begin
        words.push_back(word);
      end
    end
    $fclose(fd);
    count = words.size();
  endtask

  task automatic load_case_files(input string name);
    string        files [9] = '{"case.hex", "values.hex", "index.hex", "stream.hex", "rhs.hex", "exchange_in.hex",
                                "solution.hex", "exchange.hex", "exchange_out.hex"};
    logic [127:0] words [$];
    int           count;
    int           expected;
    current_case = name;
    case_ok = 1'b1;
    foreach (files[i]) begin
      string path = $sformatf("%s/%s/%s", cases_dir, name, files[i]);
      case (i)
        0:       expected = 16;
        1:       expected = int'(case_info[0]);
        2:       expected = int'(case_info[1]);
        3:       expected = int'(case_info[2]);
        5:       expected = case_info[6] == 0 ? 1 : int'(case_info[6]);
        4, 6:    expected = 256;
        default: expected = 32;
      endcase
      read_hex(path, words, count);
      if (count < 0) begin
        fail($sformatf("case file %s is missing", path));
        case_ok = 1'b0;
        return;
      end
      if (count != expected) begin
        fail($sformatf("case file %s holds %0d words, expected %0d", path, count, expected));
        case_ok = 1'b0;
        return;
      end
      case (i)
        0: begin
          foreach (case_info[j]) begin
            case_info[j] = words[j][31:0];
          end
          if (case_info[0] > 2048 || case_info[1] > 1024 || case_info[2] > 256 || case_info[3] > 7 || case_info[5] > 32) begin
            fail($sformatf("case.hex out of range: %p", case_info));
            case_ok = 1'b0;
            return;
          end
        end
        1:       value_words = words;
        2:       index_words = words;
        3:       stream_words = words;
        4:       rhs_beats = words;
        5:       exchange_in_words = words;
        6:       solution_beats = words;
        7:       exchange_list = words;
        default: exchange_out_words = words;
      endcase
    end
    value_count = int'(case_info[0]);
    index_count = int'(case_info[1]);
    stream_count = int'(case_info[2]);
    expected_code = int'(case_info[3]);
    expected_beat = int'(case_info[4]);
    exchange_count = int'(case_info[5]);
    exchange_in_count = int'(case_info[6]);
  endtask

  // MONITOR
  // Transfers are sampled at the rising edge, and the drivers act on them at the falling edge.
  longint cycle = 0;
  bit     fl_taken = 1'b0;
  bit     rhs_taken = 1'b0;
  bit     bxi_taken = 1'b0;
  int     rhs_total = 0;
  int     sol_total = 0;
  int     bxo_total = 0;

  logic [128:0] sol_queue [$];               // sol_last, sol_data
  logic [63:0]  bxo_queue [$];
  int           sol_expected = 0;            // transfers that the current solve may still send
  int           bxo_expected = 0;
  int           unexpected = 0;

  longint last_rhs_cycle = 0;
  longint first_sol_cycle = 0;
  bit     wait_first_sol = 1'b0;

  // Readies of fl, rhs and bxi must be low from a solve's start until its last output transfer.
  // A start by rhs_last arms the guard at that edge and allows one cycle for the ready flops.
  bit     auto_guard_armed = 1'b0;
  bit     guard_active = 1'b0;
  longint guard_from = 0;
  int     guard_sol_target = 0;
  int     guard_bxo_target = 0;
  int     guard_reports = 0;

  always @(posedge clk) begin
    cycle++;
    fl_taken = fl_valid && fl_ready;
    rhs_taken = rhs_valid && rhs_ready;
    bxi_taken = bxi_valid && bxi_ready;

    if (guard_active && rst_n && guard_reports < 2) begin
      if (cycle > guard_from + 1 && (fl_ready || rhs_ready || bxi_ready)) begin
        guard_reports++;
        fail($sformatf("ready high during a solve or its output: fl_ready %b rhs_ready %b bxi_ready %b, %0d cycles after the start",
                       fl_ready, rhs_ready, bxi_ready, cycle - guard_from));
      end else if (fl_taken || rhs_taken || bxi_taken) begin
        guard_reports++;
        fail("transfer accepted in the cycle after the solve started");
      end
    end

    if (rhs_taken) begin
      rhs_total++;
      if (rhs_last) begin
        last_rhs_cycle = cycle;
        wait_first_sol = 1'b1;
        if (auto_guard_armed) begin
          guard_active = 1'b1;
          guard_from = cycle;
          auto_guard_armed = 1'b0;
        end
      end
    end

    if (rst_n && sol_valid && wait_first_sol) begin
      first_sol_cycle = cycle;
      wait_first_sol = 1'b0;
    end
    if (rst_n && sol_valid && sol_ready) begin
      sol_total++;
      if (sol_expected > 0) begin
        sol_expected--;
        sol_queue.push_back({sol_last, sol_data});
      end else begin
        unexpected++;
        if (unexpected <= REPORT_LIMIT) begin
          fail($sformatf("unexpected solution beat %h, sol_last %b", sol_data, sol_last));
        end
      end
    end
    if (rst_n && bxo_valid && bxo_ready) begin
      bxo_total++;
      if (bxo_expected > 0) begin
        bxo_expected--;
        bxo_queue.push_back(bxo_data);
      end else begin
        unexpected++;
        if (unexpected <= REPORT_LIMIT) begin
          fail($sformatf("unexpected exchange-out word %h", bxo_data));
        end
      end
    end

    if (guard_active && sol_total >= guard_sol_target && bxo_total >= guard_bxo_target) begin
      guard_active = 1'b0;
    end
  end

  // A register access must wait through rst_n without an acknowledge.
  always @(posedge reg_clk) begin
    if (!rst_n && reg_rst_n && reg_ack) begin
      fail("reg_ack high while rst_n holds the compute side in reset");
    end
  end

  // READY GENERATION
  bit sol_hold = 1'b0;
  int ready_gap = 0;                         // percent of cycles with ready low
  int valid_gap = 0;                         // percent of cycles with valid low between transfers

  always @(negedge clk) begin
    sol_ready = !sol_hold && (ready_gap == 0 || random_below(100) >= ready_gap);
    bxo_ready = ready_gap == 0 || random_below(100) >= ready_gap;
  end

  // REGISTER ACCESS
  // Every access runs in this one process, which keeps the simulator from copying the
  // handshake into each caller.
  bit          access_busy = 1'b0;
  logic        access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  bit          access_check;
  logic [31:0] access_expected;
  string       access_what;
  logic [31:0] access_result;

  initial begin
    forever begin
      wait (access_busy);
      host.start(access_write, access_address, access_data);
      wait (!host.busy);
      access_result = host.result;
      if (!host.done) begin
        fail($sformatf("%s of %03h not completed", access_write ? "write" : "read", access_address));
      end else if (access_check && access_result !== access_expected) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", access_what, access_address, access_result, access_expected));
      end
      access_busy = 1'b0;
    end
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                                 input bit check, input logic [31:0] expected, input string what);
    access_write = write;
    access_address = address;
    access_data = data;
    access_check = check;
    access_expected = expected;
    access_what = what;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    register_access(1'b1, address, data, 1'b0, '0, "");
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, 1'b0, '0, "");
    data = access_result;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    register_access(1'b0, address, '0, 1'b1, expected, what);
  endtask

  bit ctrl_auto = 1'b0;                      // AUTO_START as last written
  int solves = 0;                            // solves ended since rst_n, for SOLVE_COUNT

  task automatic set_auto_start(input bit enable);
    if (ctrl_auto != enable) begin
      reg_write(ADDR_CTRL, enable ? CTRL_AUTO : 32'h0);
      ctrl_auto = enable;
    end
  endtask

  // Starts a write in the background and returns once its request is raised.
  task automatic launch(input logic [11:0] address, input logic [31:0] data);
    int raised = host.launched;
    host.start(1'b1, address, data);
    wait (host.launched != raised);
    note($sformatf("write of %08h to %03h raised at toggle parity %0d", data, address, raised % 2));
  endtask

  task automatic finish_launched(input string what);
    wait (!host.busy);
    if (!host.done) begin
      fail($sformatf("%s: write never acknowledged", what));
    end
  endtask

  // The request toggle flips once for every access, so its parity follows the count.
  task automatic set_parity(input int parity);
    if (host.launched % 2 != parity) begin
      reg_expect(ADDR_ID, ID_VALUE, "ID");
    end
  endtask

  // STREAM DRIVERS
  bit stream_abort = 1'b0;                   // set by a reset, ends every driver

  function automatic logic [127:0] source_word(input int source, input int index);
    logic [127:0] junk = random_wide();
    case (source)
      SOURCE_VALUES:   return value_words[index];
      SOURCE_INDEX:    return {junk[127:64], index_words[index][63:0]};
      SOURCE_STREAM:   return {junk[127:64], stream_words[index][63:0]};
      SOURCE_RHS:      return rhs_beats[index];
      SOURCE_EXCHANGE: return {64'h0, junk[63:42], exchange_in_words[index][41:0]};
      default:         return scratch_words[index];
    endcase
  endfunction

  // Data and rhs_last carry noise while valid is low.
  function automatic void drive(input int port, input logic valid, input logic [127:0] data, input logic last);
    logic [127:0] word = valid ? data : random_wide();
    logic         flag = valid ? last : random_word() % 2 == 1;
    case (port)
      PORT_FL: begin
        fl_valid = valid;
        fl_data = word;
      end
      PORT_RHS: begin
        rhs_valid = valid;
        rhs_data = word;
        rhs_last = flag;
      end
      default: begin
        bxi_valid = valid;
        bxi_data = word[63:0];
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

  function automatic string port_name(input int port);
    case (port)
      PORT_FL:  return "fl";
      PORT_RHS: return "rhs";
      default:  return "bxi";
    endcase
  endfunction

  // A job either sends words first to first+count-1 of a source, with rhs_last on rhs beat
  // 255, or offers one word at once and expects it taken within limit edges.
  bit    driver_busy [3];
  bit    driver_offer [3];
  int    driver_source [3];
  int    driver_first [3];
  int    driver_count [3];
  string driver_what [3];
  int    driver_edges [3];                   // edges until the offered word was taken

  task automatic run_driver(input int port);
    int  sent = 0;
    int  waited = 0;
    bit  offered = 1'b0;
    int  source = driver_source[port];
    int  first = driver_first[port];
    int  count = driver_count[port];

    if (driver_offer[port]) begin
      drive(port, 1'b1, source_word(source, first), source == SOURCE_RHS && first == RHS_BEATS - 1);
      do begin
        @(negedge clk);
        waited++;
      end while (!port_taken(port) && waited < STALL_LIMIT + count);
      drive(port, 1'b0, '0, 1'b0);
      driver_edges[port] = waited;
      if (!port_taken(port)) begin
        fail($sformatf("%s: %s word never taken", driver_what[port], port_name(port)));
      end else if (waited > count) begin
        fail($sformatf("%s: %s word taken after %0d clk edges, expected at most %0d",
                       driver_what[port], port_name(port), waited, count));
      end
      return;
    end

    while (sent < count && !stream_abort) begin
      @(negedge clk);
      if (offered && port_taken(port)) begin
        sent++;
        offered = 1'b0;
        waited = 0;
      end
      if (sent == count || stream_abort) begin
        break;
      end
      if (!offered) begin
        if (valid_gap > 0 && random_below(100) < valid_gap) begin
          drive(port, 1'b0, '0, 1'b0);
        end else begin
          drive(port, 1'b1, source_word(source, first + sent), source == SOURCE_RHS && first + sent == RHS_BEATS - 1);
          offered = 1'b1;
        end
      end
      waited++;
      if (waited > STALL_LIMIT) begin
        fail($sformatf("%s word %0d not accepted in %0d cycles", port_name(port), first + sent, STALL_LIMIT));
        break;
      end
    end
    if (!stream_abort) begin
      drive(port, 1'b0, '0, 1'b0);
    end
  endtask

  for (genvar port = 0; port < 3; port++) begin : g_driver
    initial begin
      driver_busy[port] = 1'b0;
      forever begin
        wait (driver_busy[port]);
        run_driver(port);
        driver_busy[port] = 1'b0;
      end
    end
  end

  function automatic void start_driver(input int port, input bit offer, input int source, input int first,
                                       input int count, input string what);
    driver_offer[port] = offer;
    driver_source[port] = source;
    driver_first[port] = first;
    driver_count[port] = count;
    driver_what[port] = what;
    driver_busy[port] = 1'b1;
  endfunction

  function automatic void start_send(input int port, input int source, input int first, input int count);
    if (count > 0) begin
      start_driver(port, 1'b0, source, first, count, "");
    end
  endfunction

  task automatic send(input int port, input int source, input int first, input int count);
    start_send(port, source, first, count);
    wait (!driver_busy[port]);
  endtask

  // Called at a falling edge, which is the first cycle of the offer.
  task automatic offer_once(input int port, input int source, input int index, input int limit, input string what);
    start_driver(port, 1'b1, source, index, limit, what);
    wait (!driver_busy[port]);
    note($sformatf("%s taken at edge %0d", what, driver_edges[port]));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // RESETS
  task automatic assert_compute_reset();
    @(negedge clk);
    rst_n = 1'b0;
    stream_abort = 1'b1;
    drive(PORT_FL, 1'b0, '0, 1'b0);
    drive(PORT_RHS, 1'b0, '0, 1'b0);
    drive(PORT_BXI, 1'b0, '0, 1'b0);
    guard_active = 1'b0;
    auto_guard_armed = 1'b0;
    wait_first_sol = 1'b0;
    sol_expected = 0;
    bxo_expected = 0;
    sol_queue.delete();
    bxo_queue.delete();
    ctrl_auto = 1'b0;
    solves = 0;
  endtask

  // Ends at the falling edge where rst_n rises, which opens the first cycle after the reset.
  task automatic release_compute_reset(input int cycles);
    wait_cycles(cycles);
    rst_n = 1'b1;
    stream_abort = 1'b0;
  endtask

  // Asserted a little after a falling edge, away from both edges of reg_clk.
  task automatic assert_register_reset();
    @(negedge reg_clk);
    #2 reg_rst_n = 1'b0;
  endtask

  // Released after a rising edge, so the next falling edge opens the first cycle after the reset.
  task automatic release_register_reset(input int cycles);
    repeat (cycles) @(negedge reg_clk);
    @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    host.restart_count();
    wait_cycles(8);
  endtask

  // CASE STEPS
  task automatic load_region(input int region, input int source, input int first, input int count);
    if (count > 0) begin
      reg_write(ADDR_LOAD, 32'(region) << 12 | 32'(first));
      send(PORT_FL, source, first, count);
    end
  endtask

  // With switching, the stream goes first and the values are split around the index words,
  // which checks the pointer that each region leaves behind.
  task automatic load_program_body(input bit switching);
    int half = value_count / 2;
    if (!switching) begin
      load_region(0, SOURCE_VALUES, 0, value_count);
      load_region(1, SOURCE_INDEX, 0, index_count);
      load_region(2, SOURCE_STREAM, 0, stream_count);
      return;
    end
    load_region(2, SOURCE_STREAM, 0, stream_count);
    reg_expect(ADDR_LOAD, 32'h2000 | 32'(stream_count % 256), "LOAD after the block stream");
    load_region(0, SOURCE_VALUES, 0, half);
    reg_expect(ADDR_LOAD, 32'(half), "LOAD after the first values");
    load_region(1, SOURCE_INDEX, 0, index_count);
    reg_expect(ADDR_LOAD, 32'h1000 | 32'(index_count % 1024), "LOAD after the index words");
    load_region(0, SOURCE_VALUES, half, value_count - half);
    reg_expect(ADDR_LOAD, 32'(value_count % 2048), "LOAD after the last values");
  endtask

  task automatic write_list_body(input int count_value);
    reg_write(ADDR_BX_COUNT, 32'(count_value));
    for (int i = 0; i < exchange_count; i++) begin
      reg_write(ADDR_BX_LIST + 12'(i), exchange_list[i][31:0]);
    end
  endtask

  function automatic void expect_outputs(input int solution, input int exchange);
    sol_queue.delete();
    bxo_queue.delete();
    sol_expected = solution;
    bxo_expected = exchange;
    unexpected = 0;
    guard_reports = 0;
    guard_sol_target = sol_total + solution;
    guard_bxo_target = bxo_total + exchange;
  endfunction

  // Sends the rhs and the exchange-in words and starts the solve. A case without exchange-in
  // words starts on rhs_last, any other by CTRL.START.
  task automatic start_solve_body();
    bit good = expected_code == 0;
    bit by_register = exchange_in_count > 0;
    set_auto_start(!by_register);
    if (good) begin
      expect_outputs(SOLUTION_BEATS, exchange_count);
      auto_guard_armed = !by_register;
    end else begin
      expect_outputs(0, 0);
    end
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    if (by_register) begin
      send(PORT_BXI, SOURCE_EXCHANGE, 0, exchange_in_count);
      reg_write(ADDR_CTRL, CTRL_START | (ctrl_auto ? CTRL_AUTO : 32'h0));
      if (good) begin
        guard_from = cycle - 1;
        guard_active = 1'b1;
      end
    end
    solves++;
  endtask

  // START IN PLACE
  // CTRL.START on what the memories hold, with the output counted from the edge before the write.
  task automatic start_in_place();
    reg_write(ADDR_CTRL, CTRL_START);
    guard_from = cycle - 1;
    guard_active = 1'b1;
    solves++;
  endtask

  task automatic check_outputs_body();
    int waited = 0;
    int wrong = 0;
    while ((sol_queue.size() < SOLUTION_BEATS || bxo_queue.size() < exchange_count) && waited < OUTPUT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (sol_queue.size() < SOLUTION_BEATS || bxo_queue.size() < exchange_count) begin
      fail($sformatf("output incomplete after %0d cycles: %0d of %0d solution beats, %0d of %0d exchange-out words",
                     OUTPUT_LIMIT, sol_queue.size(), SOLUTION_BEATS, bxo_queue.size(), exchange_count));
    end
    foreach (sol_queue[beat]) begin
      logic [127:0] data = sol_queue[beat][127:0];
      logic         last = sol_queue[beat][128];
      if (data !== solution_beats[beat] || last !== (beat == SOLUTION_BEATS - 1)) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (data[32*lane +: 32] !== solution_beats[beat][32*lane +: 32]) begin
              fail($sformatf("solution beat %0d, unknown %0d: got %08h, expected %08h",
                             beat, 4 * beat + lane, data[32*lane +: 32], solution_beats[beat][32*lane +: 32]));
            end
          end
          if (last !== (beat == SOLUTION_BEATS - 1)) begin
            fail($sformatf("solution beat %0d: sol_last %b", beat, last));
          end
        end
      end
    end
    foreach (bxo_queue[entry]) begin
      if (bxo_queue[entry] !== exchange_out_words[entry][63:0]) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail($sformatf("exchange-out word %0d: got %016h, expected %016h", entry, bxo_queue[entry], exchange_out_words[entry][63:0]));
        end
      end
    end
    if (wrong > REPORT_LIMIT) begin
      fail($sformatf("%0d output words differ in all", wrong));
    end
  endtask

  // The counters are held to their definitions: every beat issues in a cycle of its own, a
  // stalled cycle issues none, and the last writeback comes before the first solution beat.
  task automatic check_counters(input int measured);
    logic [31:0] solve_cycles;
    logic [31:0] stall_cycles;
    int          beats = int'(case_info[8]);
    reg_read(ADDR_SOLVE_CYCLES, solve_cycles);
    reg_read(ADDR_STALL_CYCLES, stall_cycles);
    if (solve_cycles < 32'(beats) + stall_cycles || (measured > 0 && solve_cycles > 32'(measured))) begin
      fail($sformatf("SOLVE_CYCLES %0d, STALL_CYCLES %0d for %0d stored beats and %0d cycles to the first solution beat",
                     solve_cycles, stall_cycles, beats, measured));
    end
  endtask

  task automatic check_error();
    logic [31:0] status;
    int          polls = 0;
    logic [31:0] expected = STATUS_ERROR | 32'(expected_code) << 4;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] && polls < STATUS_POLLS);
    if (status !== expected) begin
      fail($sformatf("STATUS %08h after the error solve, expected %08h (ERROR, ERROR_CODE %0d)", status, expected, expected_code));
    end
    reg_expect(ADDR_ERROR_BEAT, 32'(expected_beat), "ERROR_BEAT");
    if (sol_queue.size() != 0 || bxo_queue.size() != 0) begin
      fail("error solve sent output");
    end
  endtask

  // One case from the factor load to the checked output, with the cycles from the rhs_last
  // beat to the first solution beat where rhs_last started the solve.
  task automatic solve_case_body(input string name, input bit switching, output int measured);
    measured = 0;
    load_case_files(name);
    if (!case_ok) begin
      return;
    end
    load_program_body(switching);
    write_list_body(exchange_count);
    start_solve_body();
    if (expected_code != 0) begin
      check_error();
    end else begin
      check_outputs_body();
      if (exchange_in_count == 0 && !wait_first_sol) begin
        measured = int'(first_sol_cycle - last_rhs_cycle);
      end
      reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the output");
      check_counters(measured);
    end
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT");
    if (measured > 0) begin
      note($sformatf("checked, %0d cycles from rhs_last to the first solution beat", measured));
    end else begin
      note("checked");
    end
  endtask

  // The steps run in one process of their own, for the same reason as the drivers.
  bit    step_busy = 1'b0;
  int    step_kind;
  string step_name;
  int    step_argument;
  int    step_result;

  initial begin
    forever begin
      wait (step_busy);
      case (step_kind)
        STEP_LOAD_CASE:     load_case_files(step_name);
        STEP_LOAD_PROGRAM:  load_program_body(step_argument != 0);
        STEP_WRITE_LIST:    write_list_body(step_argument);
        STEP_START_SOLVE:   start_solve_body();
        STEP_CHECK_OUTPUTS: check_outputs_body();
        default:            solve_case_body(step_name, step_argument != 0, step_result);
      endcase
      step_busy = 1'b0;
    end
  end

  task automatic step(input int kind, input string name, input int argument);
    step_kind = kind;
    step_name = name;
    step_argument = argument;
    step_busy = 1'b1;
    wait (!step_busy);
  endtask

  task automatic load_case(input string name, output bit ok);
    step(STEP_LOAD_CASE, name, 0);
    ok = case_ok;
  endtask

  task automatic load_program(input bit switching);
    step(STEP_LOAD_PROGRAM, "", int'(switching));
  endtask

  task automatic write_exchange_list(input int count_value);
    step(STEP_WRITE_LIST, "", count_value);
  endtask

  task automatic start_solve();
    step(STEP_START_SOLVE, "", 0);
  endtask

  task automatic check_outputs();
    step(STEP_CHECK_OUTPUTS, "", 0);
  endtask

  task automatic run_case(input string name, input bit switching, output int measured);
    step(STEP_SOLVE_CASE, name, int'(switching));
    measured = step_result;
  endtask

  // RUNS
  task automatic run_workload();
    int measured;
    run_case("workload", 1'b0, measured);
    $display("FIGURE solve_cycles %0d", measured);
    if (measured <= 0 || measured > SOLVE_LIMIT) begin
      fail($sformatf("solve_cycles %0d, limit %0d", measured, SOLVE_LIMIT));
    end
  endtask

  task automatic run_chains();
    string names [4] = '{"chain_window_short", "chain_window_long", "chain_refill_short", "chain_refill_long"};
    int    measured [4];
    int    rows [4];
    int    beats [4];
    real   per_row [2];
    real   worst;
    foreach (names[i]) begin
      run_case(names[i], 1'b0, measured[i]);
      rows[i] = int'(case_info[11]);
      beats[i] = int'(case_info[8]);
    end
    for (int kind = 0; kind < 2; kind++) begin
      int    short_chain = 2 * kind;
      int    long_chain = 2 * kind + 1;
      int    span = rows[long_chain] - rows[short_chain];
      int    further = beats[long_chain] - rows[long_chain] - beats[short_chain] + rows[short_chain];
      int    cycles = measured[long_chain] - measured[short_chain];
      string kind_name = kind == 0 ? "window" : "refill";
      per_row[kind] = 0.0;
      if (span <= 0 || measured[short_chain] <= 0 || measured[long_chain] <= 0) begin
        fail($sformatf("%s chains give no latency: %0d and %0d rows, %0d and %0d cycles", kind_name,
                       rows[short_chain], rows[long_chain], measured[short_chain], measured[long_chain]));
        continue;
      end
      per_row[kind] = real'(cycles) / real'(span);
      $display("chain %s: %0d rows in %0d cycles, %0d rows in %0d cycles, %0.2f cycles per row", kind_name,
               rows[short_chain], measured[short_chain], rows[long_chain], measured[long_chain], per_row[kind]);

      // Each further beat of a row issues two slots after the one before, which the figure counts.
      $display("chain %s: %0.2f cycles per row without the two slots of each further beat", kind_name,
               real'(cycles - 2 * further) / real'(span));
    end
    worst = per_row[0] > per_row[1] ? per_row[0] : per_row[1];

    // Where the probes are bound, the end of the run gives the figure from every row.
    if (trsv_latency_pkg::file_probes == 0) begin
      $display("FIGURE result_cycles %0d", $rtoi($ceil(worst)));
    end else begin
      $display("chains: result_cycles %0d, rounded up", $rtoi($ceil(worst)));
    end
    if (worst > RESULT_LIMIT) begin
      fail($sformatf("result_cycles %0.2f, limit %0d", worst, RESULT_LIMIT));
    end
  endtask

  task automatic run_refill16();
    int          measured;
    logic [31:0] stall_cycles;
    run_case("refill16", 1'b0, measured);
    reg_read(ADDR_STALL_CYCLES, stall_cycles);
    $display("refill16: %0d stored beats in %0d blocks, %0d stall cycles, %0.2f beats per cycle while issuing",
             case_info[8], case_info[7], stall_cycles, real'(case_info[8]) / real'(case_info[8] + stall_cycles));
    $display("FIGURE refill16_solve_cycles %0d", measured);
  endtask

  task automatic run_list(input string names [$]);
    int measured;
    foreach (names[i]) begin
      run_case(names[i], 1'b0, measured);
    end
  endtask

  task automatic run_errors();
    string names [$];
    string header_faults [8] = '{"window", "items", "zero", "long", "first", "stream", "count", "last"};
    for (int code = 1; code <= 7; code++) begin
      names.push_back($sformatf("error_%0d", code));
      names.push_back("good_small");
    end
    foreach (header_faults[i]) begin
      names.push_back({"error_6_", header_faults[i]});
      names.push_back("good_small");
    end
    names.push_back("error_7_duplicate");
    names.push_back("good_small");
    run_list(names);
  endtask

  task automatic run_backpressure();
    valid_gap = 35;
    ready_gap = 40;
    run_list('{"good_small", "exchange"});
    valid_gap = 0;
    ready_gap = 0;
  endtask

  // rst_n alone during the factor load, the rhs, a solve and the solution output. The first
  // three carry a write that is raised just before the reset and so crosses during it, at
  // alternating toggle parity. The last follows a completed CTRL.START and raises a read in
  // the first reg_clk cycle after the reset.
  task automatic run_reset_compute();
    bit ok;
    int measured;
    int first;
    int sol_valid_wait = 0;

    load_case("good_small", ok);
    if (!ok) begin
      return;
    end

    // DURING THE FACTOR LOAD
    current_case = "rst_n in the factor load";
    reg_write(ADDR_LOAD, 32'h0);
    set_parity(0);
    launch(ADDR_BX_LIST + 12'd3, 32'h155);
    start_send(PORT_FL, SOURCE_VALUES, 0, value_count);
    wait_cycles(2);
    assert_compute_reset();
    release_compute_reset(24);
    if (!host.busy) begin
      fail("write acknowledged during rst_n");
    end
    offer_once(PORT_FL, SOURCE_VALUES, 0, READY_LIMIT, "factor word in the first cycle after rst_n");
    finish_launched("BX_LIST write across rst_n");
    reg_expect(ADDR_BX_LIST + 12'd3, 32'h155, "BX_LIST[3] written across rst_n");
    reg_expect(ADDR_LOAD, 32'h1, "LOAD after one transfer following rst_n");
    reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after rst_n");

    // DURING THE RHS
    current_case = "rst_n in the rhs";
    load_program(1'b0);
    set_parity(1);
    first = rhs_total;
    start_send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    while (rhs_total < first + 100) begin
      @(negedge clk);
    end
    launch(ADDR_LOAD, 32'h12A5);
    assert_compute_reset();
    release_compute_reset(24);
    offer_once(PORT_RHS, SOURCE_RHS, 0, READY_LIMIT, "rhs beat in the first cycle after rst_n");
    finish_launched("LOAD write across rst_n");
    reg_expect(ADDR_LOAD, 32'h12A5, "LOAD written across rst_n");
    send(PORT_RHS, SOURCE_RHS, 1, RHS_BEATS - 1);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n and a whole rhs");

    // DURING A SOLVE
    current_case = "rst_n in a solve";
    load_program(1'b0);
    write_exchange_list(exchange_count);
    set_auto_start(1'b1);
    set_parity(0);
    expect_outputs(0, 0);
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    wait_cycles(6);
    launch(ADDR_BX_LIST + 12'd7, 32'h2C3);
    if (sol_valid || !wait_first_sol) begin
      fail("the solve had ended before rst_n");
    end
    assert_compute_reset();
    note($sformatf("rst_n asserted %0d cycles after rhs_last", cycle - last_rhs_cycle));
    release_compute_reset(24);
    offer_once(PORT_BXI, SOURCE_EXCHANGE, 0, READY_LIMIT, "exchange word in the first cycle after rst_n");
    finish_launched("BX_LIST write across rst_n");
    reg_expect(ADDR_BX_LIST + 12'd7, 32'h2C3, "BX_LIST[7] written across rst_n");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a solve lost to rst_n");
    reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after rst_n");

    // DURING THE SOLUTION OUTPUT
    current_case = "rst_n in the output";
    load_program(1'b0);
    write_exchange_list(exchange_count);
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    send(PORT_BXI, SOURCE_EXCHANGE, 0, exchange_in_count);
    expect_outputs(SOLUTION_BEATS, exchange_count);
    sol_hold = 1'b1;
    set_parity(0);
    reg_write(ADDR_CTRL, CTRL_START);
    first = sol_total;
    while (sol_queue.size() < 40 && sol_valid_wait < OUTPUT_LIMIT) begin
      sol_valid_wait++;
      @(negedge clk);
      sol_hold = !sol_valid;
    end
    if (sol_queue.size() < 40) begin
      fail("no solution output before rst_n");
    end
    sol_hold = 1'b1;
    assert_compute_reset();
    note($sformatf("rst_n asserted after %0d solution beats", sol_total - first));
    release_compute_reset(24);
    sol_hold = 1'b0;
    fork
      offer_once(PORT_FL, SOURCE_VALUES, 0, READY_LIMIT, "factor word in the first cycle after rst_n");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS read in the first reg_clk cycle after rst_n");
    join
    reg_expect(ADDR_LOAD, 32'h1, "LOAD after one transfer following rst_n");
    wait_cycles(400);
    reg_expect(ADDR_SOLVE_COUNT, 32'h0, "SOLVE_COUNT after rst_n, CTRL.START not replayed");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after rst_n, CTRL.START not replayed");

    // EXCHANGE WORD HELD AT THE RESET
    // reset_exchange's case.hex gives the beats of the second pass. rst_n falls as the third beat from
    // the end is offered, so the synchronized reset takes hold at the edge of the last one. The exchange
    // word goes with the beat before it, on another word of its bank, and must not reach the bank.
    load_case("reset_exchange", ok);
    if (!ok) begin
      return;
    end
    load_program(1'b0);
    set_auto_start(1'b0);
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    wait_cycles(4);
    first = rhs_total;
    for (int beat = 0; beat < int'(case_info[12]); beat++) begin
      drive(PORT_RHS, 1'b1, source_word(SOURCE_RHS, beat) ^ {4{32'h8000_0000}}, 1'b0);
      if (beat == int'(case_info[12]) - 3) begin
        rst_n = 1'b0;
      end
      if (beat == int'(case_info[12]) - 2) begin
        drive(PORT_BXI, 1'b1, source_word(SOURCE_EXCHANGE, 0), 1'b0);
      end
      @(negedge clk);
      if (!rhs_taken) begin
        fail($sformatf("second-pass beat %0d not taken", beat));
      end
      if (beat == int'(case_info[12]) - 2 && !bxi_taken) begin
        fail("exchange word not taken with the beat before the reset takes hold");
      end
      drive(PORT_BXI, 1'b0, '0, 1'b0);
    end
    drive(PORT_RHS, 1'b0, '0, 1'b0);
    if (rhs_ready || rhs_total != first + int'(case_info[12])) begin
      fail($sformatf("rhs_ready %b after %0d second-pass beats, expected low after %0d", rhs_ready,
                     rhs_total - first, case_info[12]));
    end
    ctrl_auto = 1'b0;
    solves = 0;
    release_compute_reset(24);
    wait_cycles(8);
    expect_outputs(SOLUTION_BEATS, 0);
    start_in_place();
    check_outputs();
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the solve that reads the banks back");
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT after the solve that reads the banks back");

    run_case("good_small", 1'b0, measured);
  endtask

  // reg_rst_n alone with a write under way at each toggle parity. The first is the CTRL.START
  // of a solve, which must run and end once. The second writes LOAD.
  task automatic run_reset_register();
    bit          ok;
    int          measured;
    int          parity;
    logic [31:0] data;

    load_case("good_small", ok);
    if (!ok) begin
      return;
    end
    load_program(1'b0);
    write_exchange_list(exchange_count);
    set_auto_start(1'b0);

    // CTRL.START ACROSS THE RESET
    current_case = "reg_rst_n with CTRL.START";
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    send(PORT_BXI, SOURCE_EXCHANGE, 0, exchange_in_count);
    parity = host.launched % 2;
    expect_outputs(SOLUTION_BEATS, exchange_count);
    launch(ADDR_CTRL, CTRL_START);
    @(posedge reg_clk);
    assert_register_reset();
    solves++;
    release_register_reset(10);
    reg_read(ADDR_SOLVE_COUNT, data);
    note($sformatf("first access after reg_rst_n done, SOLVE_COUNT %0d", data));
    if (data !== 32'(solves) && data !== 32'(solves - 1)) begin
      fail($sformatf("SOLVE_COUNT %0d in the first access after reg_rst_n, expected %0d or %0d", data, solves - 1, solves));
    end
    check_outputs();
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT, CTRL.START done once");
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the solve");

    // LOAD ACROSS THE RESET
    // reg_rst_n falls 1 ns after the request rises, before the edge that accepts it, so the write
    // crosses while the register side goes into reset. Factor words sent late in the reset move
    // the pointer on, and a replayed write would set it back. The write is either done once,
    // before those words, or not accepted at all.
    current_case = "reg_rst_n with LOAD";
    reg_write(ADDR_LOAD, 32'h0000_0200);
    scratch_words.delete();
    repeat (5) begin
      scratch_words.push_back(random_wide());
    end
    set_parity(1 - parity);
    launch(ADDR_LOAD, 32'h0000_0100);
    #1 reg_rst_n = 1'b0;
    repeat (5) @(negedge reg_clk);
    send(PORT_FL, SOURCE_SCRATCH, 0, 5);
    release_register_reset(3);
    reg_read(ADDR_LOAD, data);
    note($sformatf("first access after reg_rst_n done, LOAD %08h", data));
    if (data !== 32'h0000_0105 && data !== 32'h0000_0205) begin
      fail($sformatf("LOAD reads %08h after a write across reg_rst_n and five factor words, expected 00000105, or 00000205 for a write never accepted", data));
    end

    // REQUEST RAISED IN THE RESET
    // The request rises two cycles into reg_rst_n and is held. Factor words sent late in the reset
    // move the pointer, so a write accepted during the reset would read back five words on.
    current_case = "request during reg_rst_n";
    assert_register_reset();
    repeat (2) @(negedge reg_clk);
    host.start_in_reset(1'b1, ADDR_LOAD, 32'h0000_0300);
    repeat (14) @(negedge reg_clk);
    if (!host.busy || reg_ack) begin
      fail("write raised during reg_rst_n acknowledged in the reset");
    end
    send(PORT_FL, SOURCE_SCRATCH, 0, 5);
    release_register_reset(2);
    finish_launched("LOAD write raised during reg_rst_n");
    reg_expect(ADDR_LOAD, 32'h0000_0300, "LOAD after a write raised during reg_rst_n and five factor words in the reset");

    run_case("good_small", 1'b0, measured);
  endtask

  // Sends the rhs and the exchange-in words together. Each word goes in the cycle of the rhs beat
  // that holds its unknown, or later, and never ahead of an earlier word. Both are offered only
  // while both readies are high, so a pair is taken in one cycle and the exchange value stands.
  task automatic send_rhs_with_exchange();
    int beat = 0;
    int word = 0;
    int paired = 0;
    int waited = 0;
    bit rhs_offered = 1'b0;
    bit bxi_offered = 1'b0;
    while ((beat < RHS_BEATS || word < exchange_in_count) && waited < STALL_LIMIT) begin
      @(negedge clk);
      waited++;
      if (rhs_offered && rhs_taken) begin
        beat++;
        waited = 0;
      end
      if (bxi_offered && bxi_taken) begin
        word++;
        waited = 0;
      end
      rhs_offered = 1'b0;
      bxi_offered = 1'b0;
      drive(PORT_RHS, 1'b0, '0, 1'b0);
      drive(PORT_BXI, 1'b0, '0, 1'b0);
      if (rhs_ready && bxi_ready) begin
        if (beat < RHS_BEATS) begin
          drive(PORT_RHS, 1'b1, source_word(SOURCE_RHS, beat), beat == RHS_BEATS - 1);
          rhs_offered = 1'b1;
        end
        if (word < exchange_in_count && int'(exchange_in_words[word][41:32]) / 4 <= beat) begin
          drive(PORT_BXI, 1'b1, source_word(SOURCE_EXCHANGE, word), 1'b0);
          bxi_offered = 1'b1;
          paired += int'(rhs_offered && int'(exchange_in_words[word][41:32]) / 4 == beat);
        end
      end
    end
    if (waited >= STALL_LIMIT) begin
      fail($sformatf("rhs and exchange-in stuck at rhs beat %0d, exchange word %0d", beat, word));
    end
    note($sformatf("%0d of %0d exchange-in words taken with the rhs beat of their unknown", paired, exchange_in_count));
  endtask

  task automatic run_ports();
    bit          ok;
    int          measured;
    logic [31:0] data;
    logic [11:0] unmapped [7] = '{12'h009, 12'h00F, 12'h03F, 12'h060, 12'h7FF, 12'h808, 12'h848};

    // RESET VALUES
    current_case = "registers";
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    for (logic [11:0] address = ADDR_CTRL; address <= ADDR_BX_COUNT; address++) begin
      reg_expect(address, 32'h0, "reset value");
    end
    for (int i = 0; i < 32; i++) begin
      reg_expect(ADDR_BX_LIST + 12'(i), 32'h0, "BX_LIST reset value");
    end

    // READ-WRITE BITS
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, CTRL_AUTO, "CTRL bits");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_LOAD, 32'hFFFF_FFFF);
    reg_expect(ADDR_LOAD, 32'h0000_37FF, "LOAD bits");
    reg_write(ADDR_BX_COUNT, 32'hFFFF_FFD5);
    reg_expect(ADDR_BX_COUNT, 32'h15, "BX_COUNT bits");
    for (int i = 0; i < 32; i++) begin
      reg_write(ADDR_BX_LIST + 12'(i), i == 0 ? 32'hFFFF_FFFF : 32'(i * 37 % 1024) | 32'hFFFF_FC00);
    end
    for (int i = 0; i < 32; i++) begin
      reg_expect(ADDR_BX_LIST + 12'(i), i == 0 ? 32'h3FF : 32'(i * 37 % 1024), "BX_LIST bits");
    end

    // READ-ONLY AND UNMAPPED ADDRESSES
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (logic [11:0] address = ADDR_SOLVE_CYCLES; address <= ADDR_SOLVE_COUNT; address++) begin
      reg_write(address, 32'hFFFF_FFFF);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (logic [11:0] address = ADDR_STATUS; address <= ADDR_SOLVE_COUNT; address++) begin
      if (address != ADDR_LOAD) begin
        reg_expect(address, 32'h0, "read-only register after a write");
      end
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(ADDR_BX_COUNT, 32'h15, "BX_COUNT after unmapped writes");
    reg_expect(ADDR_BX_LIST + 12'd8, 32'(8 * 37), "BX_LIST[8] after unmapped writes");
    reg_expect(ADDR_LOAD, 32'h0000_37FF, "LOAD after unmapped writes");

    // LOAD POINTER WRAP
    current_case = "load pointer";
    scratch_words.delete();
    repeat (3) begin
      scratch_words.push_back(random_wide());
    end
    reg_write(ADDR_LOAD, 32'h0000_07FE);
    send(PORT_FL, SOURCE_SCRATCH, 0, 3);
    reg_expect(ADDR_LOAD, 32'h0000_0001, "region 0 pointer after 2046 + 3");
    reg_write(ADDR_LOAD, 32'h0000_13FE);
    send(PORT_FL, SOURCE_SCRATCH, 0, 3);
    reg_expect(ADDR_LOAD, 32'h0000_1001, "region 1 pointer after 1022 + 3");
    reg_write(ADDR_LOAD, 32'h0000_20FE);
    send(PORT_FL, SOURCE_SCRATCH, 0, 3);
    reg_expect(ADDR_LOAD, 32'h0000_2001, "region 2 pointer after 254 + 3");

    // EXCHANGE CASE WITH REGION SWITCHING
    // A BX_COUNT above 32 is taken as 32, so a full list is written as 63.
    load_case("exchange", ok);
    if (!ok) begin
      return;
    end
    load_program(1'b1);
    write_exchange_list(exchange_count == 32 ? 63 : exchange_count);
    set_auto_start(1'b0);
    send_rhs_with_exchange();
    expect_outputs(SOLUTION_BEATS, exchange_count);
    sol_hold = 1'b1;
    start_in_place();

    // WRITES DURING THE SOLVE
    // The output is held back, so every access below meets the solve or its output.
    reg_read(ADDR_STATUS, data);
    if ((data & ~STATUS_SOLVING) !== STATUS_BUSY) begin
      fail($sformatf("STATUS %08h during the solve, expected BUSY", data));
    end
    reg_write(ADDR_CTRL, CTRL_START | CTRL_AUTO);
    reg_expect(ADDR_CTRL, CTRL_AUTO, "CTRL.AUTO_START written during the solve");
    ctrl_auto = 1'b1;
    reg_write(ADDR_BX_COUNT, 32'h3);
    reg_read(ADDR_BX_COUNT, data);
    if (data !== 32'(exchange_count) && !(exchange_count == 32 && data === 32'd63)) begin
      fail($sformatf("BX_COUNT reads %08h after a write during the solve, expected %08h", data, exchange_count));
    end
    reg_write(ADDR_BX_LIST, ~exchange_list[0][31:0]);
    reg_expect(ADDR_BX_LIST, exchange_list[0][31:0] & 32'h3FF, "BX_LIST write during the solve");
    reg_write(ADDR_LOAD, 32'h0000_1155);
    reg_expect(ADDR_LOAD, 32'h0000_1155, "LOAD write during the solve");
    while (!sol_valid && cycle < guard_from + longint'(OUTPUT_LIMIT)) begin
      @(negedge clk);
    end
    reg_expect(ADDR_STATUS, STATUS_BUSY, "STATUS with the output held back");

    // An exchange-in word offered now must wait for the end of the output.
    scratch_words.delete();
    scratch_words.push_back({64'h0, 22'h0, 10'd5, 32'h3F80_0000});
    @(negedge clk);
    start_driver(PORT_BXI, 1'b1, SOURCE_SCRATCH, 0, OUTPUT_LIMIT, "exchange word offered during the output");
    wait_cycles(20);
    sol_hold = 1'b0;
    check_outputs();
    wait (!driver_busy[PORT_BXI]);
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the output");
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT, CTRL.START during the solve ignored");

    // AUTO_START WRITTEN DURING THE SOLVE
    run_case("good_small", 1'b0, measured);

    // TEST MODE
    // test_mode holds the memory enables off, so factor-load, rhs and exchange-in words taken while it
    // is high must change nothing, and the next solve gives good_small's result again. The resets stay
    // high, because test_mode passes the reset pins straight through.
    current_case = "test_mode";
    set_auto_start(1'b0);
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    scratch_words.delete();
    repeat (value_count > RHS_BEATS ? value_count : RHS_BEATS) begin
      scratch_words.push_back(random_wide());
    end
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    load_region(0, SOURCE_SCRATCH, 0, value_count);
    load_region(1, SOURCE_SCRATCH, 0, index_count);
    load_region(2, SOURCE_SCRATCH, 0, stream_count);
    send(PORT_RHS, SOURCE_SCRATCH, 0, RHS_BEATS);
    send(PORT_BXI, SOURCE_SCRATCH, 0, 8);
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    expect_outputs(SOLUTION_BEATS, exchange_count);
    start_in_place();
    check_outputs();
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after the solve that follows test_mode");
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT after test_mode");

    // TEST MODE DURING AN OUTPUT
    // The output of a solve is held back, and test_mode rises before it goes on with ready gaps. The output
    // reads the banks while no macro may be enabled, so its data has no meaning and only its transfers are
    // counted. The banks then still hold the solve's result, which a second solve in place turns into
    // good_small_again's output.
    current_case = "test_mode in an output";
    send(PORT_RHS, SOURCE_RHS, 0, RHS_BEATS);
    sol_hold = 1'b1;
    reg_write(ADDR_CTRL, CTRL_START);
    guard_from = cycle - 1;
    guard_active = 1'b1;
    guard_sol_target = sol_total + SOLUTION_BEATS;
    guard_bxo_target = bxo_total + exchange_count;
    solves++;
    while (!sol_valid && cycle < guard_from + longint'(OUTPUT_LIMIT)) begin
      @(negedge clk);
    end
    test_mode = 1'b1;
    sol_expected = SOLUTION_BEATS;
    bxo_expected = exchange_count;
    ready_gap = 30;
    wait_cycles(4);
    sol_hold = 1'b0;
    while ((sol_expected > 0 || bxo_expected > 0) && cycle < guard_from + longint'(OUTPUT_LIMIT)) begin
      @(negedge clk);
    end
    if (sol_expected > 0 || bxo_expected > 0) begin
      fail($sformatf("%0d solution beats and %0d exchange-out words missing in test_mode", sol_expected, bxo_expected));
    end
    ready_gap = 0;
    sol_queue.delete();
    bxo_queue.delete();
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(4);
    reg_expect(ADDR_STATUS, STATUS_DONE, "STATUS after an output in test_mode");
    load_case("good_small_again", ok);
    if (!ok) begin
      return;
    end
    expect_outputs(SOLUTION_BEATS, exchange_count);
    start_in_place();
    check_outputs();
    reg_expect(ADDR_SOLVE_COUNT, 32'(solves), "SOLVE_COUNT after the solve that follows the output in test_mode");
  endtask

  // MAIN
  initial begin
    int watchdog_us;
    fl_valid = 1'b0;
    fl_data = '0;
    rhs_valid = 1'b0;
    rhs_data = '0;
    rhs_last = 1'b0;
    bxi_valid = 1'b0;
    bxi_data = '0;
    sol_ready = 1'b0;
    bxo_ready = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = name_hash(test_name) ^ 32'(seed) * 32'h9E37_79B9 | 32'h1;
    watchdog_us = 60;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
        finish_run();
      end
    join_none

    $display("test %s, cases %s, clk %0.3f ns, reg_clk phase %0d ps", test_name, cases_dir, period_ns, reg_phase_ps);
    reset_both();
    case (test_name)
      "workload":       run_workload();
      "chains":         run_chains();
      "refill16":       run_refill16();
      "hazards":        run_list('{"hazard_inflight", "hazard_adjacent", "hazard_broadcast", "hazard_late_refill",
                                          "hazard_prefetch", "hazard_list_order"});
      "random":         run_list('{"random_1", "random_2", "random_3", "random_4", "random_5", "random_6"});
      "errors":         run_errors();
      "fp":             run_list('{"fp_corners"});
      "backpressure":   run_backpressure();
      "reset_compute":  run_reset_compute();
      "reset_register": run_reset_register();
      "ports":          run_ports();
      default:          fail($sformatf("unknown run +test=%s", test_name));
    endcase
    wait_cycles(64);
    current_case = test_name;
    if (sol_expected != 0 || bxo_expected != 0) begin
      fail($sformatf("%0d solution beats and %0d exchange-out words never came", sol_expected, bxo_expected));
    end
    finish_run();
  end

endmodule
