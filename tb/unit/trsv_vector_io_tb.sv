// Directed and random testbench for the vector port unit and its banks.
module trsv_vector_io_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;
  localparam int BANKS = 4;
  localparam int WORDS = 128;
  localparam int BEATS = 256;
  localparam int START_WAIT = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_clk_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  trsv_sync rst_sync (.clk(clk), .d(rst_n), .q(rst_clk_n));

  // DEVICE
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
  logic         busy;
  logic         solving;
  logic         outputting;
  logic         start;
  logic [5:0]   exchange_count = '0;
  logic [9:0]   exchange_list [32];
  logic         rhs_done;
  logic         output_done;
  logic [3:0]   solve_read_enable = '0;
  logic [6:0]   solve_read_address [4];
  logic [3:0]   solve_write_enable = '0;
  logic [6:0]   solve_write_address = '0;
  logic [63:0]  solve_write_data = '0;
  logic [63:0]  solve_write_mask = '0;
  logic [63:0]  bank_read_data [4];

  trsv_vector_io dut (
    .clk                 (clk),
    .rst_clk_n           (rst_clk_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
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
    .solve_read_enable   (solve_read_enable),
    .solve_read_address  (solve_read_address),
    .solve_write_enable  (solve_write_enable),
    .solve_write_address (solve_write_address),
    .solve_write_data    (solve_write_data),
    .solve_write_mask    (solve_write_mask),
    .bank_read_data      (bank_read_data)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  // CONTROL STAND-IN
  // The states follow the control registers: a solve starts on rhs_done with auto_start or on
  // start_request, and waits in STARTING before the start pulse.
  typedef enum logic [1:0] {
    IDLE,
    STARTING,
    SOLVING,
    OUTPUTTING
  } state_t;

  state_t   state = IDLE;
  int       start_wait = 0;
  bit       auto_start = 1'b0;
  bit       start_request = 1'b0;
  bit       solve_finished = 1'b0;
  int       solves = 0;

  assign busy = state != IDLE;
  assign solving = state == SOLVING;
  assign outputting = state == OUTPUTTING;
  assign start = state == STARTING && start_wait == START_WAIT;

  always @(posedge clk) begin
    if (!rst_clk_n) begin
      state <= IDLE;
      start_wait <= 0;
    end else begin
      case (state)
        IDLE: begin
          if ((auto_start && rhs_done) || start_request) begin
            state <= STARTING;
            start_request <= 1'b0;
            solves <= solves + 1;
          end
        end
        STARTING: begin
          if (start) begin
            state <= SOLVING;
          end
        end
        SOLVING: begin
          if (solve_finished) begin
            state <= OUTPUTTING;
          end
        end
        OUTPUTTING: begin
          if (output_done) begin
            state <= IDLE;
          end
        end
      endcase
      start_wait <= (state == STARTING) ? start_wait + 1 : 0;
    end
  end

  // REFERENCE BANKS
  // Updated when a transfer is accepted, the right-hand side before the exchange word, and by the
  // solve stand-in when it writes.
  logic [63:0] reference [BANKS][WORDS];
  int          beat = 0;                  // next right-hand-side beat number
  int          rhs_accepted = 0;
  int          bxi_accepted = 0;
  int          rhs_lasts = 0;
  int          rhs_dones = 0;
  bit          closing = 1'b0;                // rhs_last accepted at the last edge

  // BANK CONTENTS
  function automatic bit bank_matches(input logic [63:0] stored [WORDS], input int bank);
    for (int word = 0; word < WORDS; word++) begin
      if (!$isunknown(reference[bank][word]) && stored[word] !== reference[bank][word]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_banks(input string moment);
    check(bank_matches(dut.g_bank[0].u_memory.u_macro.memory, 0), {"bank 0 differs ", moment});
    check(bank_matches(dut.g_bank[1].u_memory.u_macro.memory, 1), {"bank 1 differs ", moment});
    check(bank_matches(dut.g_bank[2].u_memory.u_macro.memory, 2), {"bank 2 differs ", moment});
    check(bank_matches(dut.g_bank[3].u_memory.u_macro.memory, 3), {"bank 3 differs ", moment});
  endtask

  always @(posedge clk) begin
    if (!rst_clk_n) begin
      beat = 0;
      closing = 1'b0;
    end else begin
      if (closing) begin
        check(!rhs_ready && !bxi_ready, "input ready in the cycle after rhs_last");
        closing = 1'b0;
      end
      if (rhs_valid && rhs_ready) begin
        reference[2 * (beat % 2)][beat / 2] = rhs_data[63:0];
        reference[2 * (beat % 2) + 1][beat / 2] = rhs_data[127:64];
        beat = rhs_last ? 0 : (beat + 1) % BEATS;
        rhs_accepted++;
        if (rhs_last) begin
          rhs_lasts++;
          closing = 1'b1;
        end
      end
      if (bxi_valid && bxi_ready) begin
        if (bxi_data[32]) begin
          reference[bxi_data[34:33]][bxi_data[41:35]][63:32] = bxi_data[31:0];
        end else begin
          reference[bxi_data[34:33]][bxi_data[41:35]][31:0] = bxi_data[31:0];
        end
        bxi_accepted++;
      end
      if (rhs_done) begin
        check(rhs_valid && rhs_ready && rhs_last, "rhs_done without rhs_last");
        rhs_dones++;
      end
      if (start) begin
        check_banks("at the start");
      end
      if (solving) begin
        beat = 0;
      end
    end
  end

  // READY RULES
  logic previous_busy = 1'b0;
  logic previous_reset = 1'b0;

  always @(posedge clk) begin
    if (previous_busy || previous_reset) begin
      check(!rhs_ready && !bxi_ready, "ready high while busy or in reset");
    end
    if (!rst_clk_n && previous_reset) begin
      check(!sol_valid && !bxo_valid, "output valid in reset");
    end
    previous_busy = busy;
    previous_reset = rst_clk_n === 1'b0;
  end

  // SOLVE STAND-IN
  // Reads and masked half-word writes on random banks, each read checked two cycles later.
  int          solve_cycles = 0;
  int          solve_length = 40;
  logic [63:0] expected_read [2][BANKS];
  logic [3:0]  expected_valid [2];

  always @(posedge clk) begin
    solve_finished <= 1'b0;
    solve_read_enable <= '0;
    solve_write_enable <= '0;
    expected_valid[1] <= expected_valid[0];
    expected_read[1] <= expected_read[0];
    expected_valid[0] <= '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (expected_valid[1][bank]) begin
        check(bank_read_data[bank] === expected_read[1][bank], $sformatf("solve read of bank %0d", bank));
      end
    end
    if (solving) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (solve_read_enable[bank]) begin
          expected_read[0][bank] <= reference[bank][solve_read_address[bank]];
          expected_valid[0][bank] <= 1'b1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (solve_write_enable[bank]) begin
          reference[bank][solve_write_address] = (reference[bank][solve_write_address] & ~solve_write_mask)
                                               | (solve_write_data & solve_write_mask);
        end
      end
      solve_cycles <= solve_cycles + 1;
      if (solve_cycles < solve_length) begin
        logic [1:0] write_bank;
        solve_read_enable <= 4'($urandom);
        for (int bank = 0; bank < BANKS; bank++) begin
          solve_read_address[bank] <= 7'($urandom);
        end
        write_bank = 2'($urandom);
        solve_write_enable[write_bank] <= 1'($urandom);
        solve_write_address <= 7'($urandom);
        solve_write_data <= {2{$urandom}};
        solve_write_mask <= ($urandom_range(0, 1) == 1) ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};
      end
      solve_finished <= solve_cycles == solve_length + 3;
    end else begin
      solve_cycles <= 0;
    end
  end

  // OUTPUT CHECKS
  int  solution_beats = 0;
  int  exchange_sent = 0;
  int  output_dones = 0;
  bit  sol_stalled = 1'b0;
  bit  bxo_stalled = 1'b0;
  logic [127:0] stalled_sol;
  logic [63:0]  stalled_bxo;
  int  sol_ready_percent = 100;
  longint cycle = 0;
  longint first_sol_cycle = 0;
  longint last_sol_cycle = 0;
  longint first_bxo_cycle = 0;
  longint last_bxo_cycle = 0;
  int  bxo_ready_percent = 100;

  // A compute reset may drop a word that waits for its transfer.
  always @(posedge clk) begin
    if (rst_clk_n !== 1'b1) begin
      sol_stalled = 1'b0;
      bxo_stalled = 1'b0;
    end
    if (sol_stalled) begin
      check(sol_valid && sol_data === stalled_sol, "solution beat changed before its transfer");
    end
    if (bxo_stalled) begin
      check(bxo_valid && bxo_data === stalled_bxo, "exchange word changed before its transfer");
    end
    sol_stalled = sol_valid && !sol_ready;
    stalled_sol = sol_data;
    bxo_stalled = bxo_valid && !bxo_ready;
    stalled_bxo = bxo_data;
    cycle++;
    if (sol_valid && sol_ready) begin
      logic [127:0] expected;
      if (solution_beats == 0) begin
        first_sol_cycle = cycle;
      end
      last_sol_cycle = cycle;
      expected = {reference[2 * (solution_beats % 2) + 1][solution_beats / 2],
                  reference[2 * (solution_beats % 2)][solution_beats / 2]};
      check(solution_beats < BEATS, "solution beat past 255");
      check(sol_data === expected, $sformatf("solution beat %0d: %h, expected %h", solution_beats, sol_data,
                                             expected));
      check(sol_last === (solution_beats == BEATS - 1), $sformatf("sol_last on beat %0d", solution_beats));
      solution_beats++;
    end
    if (bxo_valid && bxo_ready) begin
      logic [9:0]  unknown;
      logic [63:0] expected;
      check(solution_beats == BEATS, "exchange word before the last solution beat");
      check(exchange_sent < exchange_count, "exchange word past the list");
      unknown = exchange_list[exchange_sent % 32];
      if (exchange_sent == 0) begin
        first_bxo_cycle = cycle;
      end
      last_bxo_cycle = cycle;
      expected = {22'd0, unknown, unknown[0] ? reference[unknown[2:1]][unknown[9:3]][63:32]
                                             : reference[unknown[2:1]][unknown[9:3]][31:0]};
      check(bxo_data === expected, $sformatf("exchange word %0d: %h, expected %h", exchange_sent, bxo_data,
                                             expected));
      exchange_sent++;
    end
    if (output_done) begin
      check(solution_beats == BEATS && exchange_sent == int'(exchange_count), "output_done before the last word");
      output_dones++;
    end
    sol_ready <= $urandom_range(1, 100) <= sol_ready_percent;
    bxo_ready <= $urandom_range(1, 100) <= bxo_ready_percent;
  end

  // TRAFFIC
  // Each port offers at its own rate and holds valid and data until the transfer.
  int  rhs_percent = 0;
  int  bxi_percent = 0;
  int  rhs_to_send = 0;                     // beats before rhs_last, or -1 for no rhs_last
  bit  near_unknowns = 1'b1;                // exchange words aim at the beats in flight
  bit  manual_rhs = 1'b0;                   // the sequence drives the right-hand side itself
  bit  manual_bxi = 1'b0;

  always @(posedge clk) begin
    if (!manual_rhs && (rhs_valid && rhs_ready || !rhs_valid)) begin
      rhs_valid <= 1'b0;
      if (rhs_to_send != 0 && $urandom_range(1, 100) <= rhs_percent) begin
        rhs_valid <= 1'b1;
        rhs_data <= {$urandom, $urandom, $urandom, $urandom};
        rhs_last <= rhs_to_send == 1;
        if (rhs_to_send > 0) begin
          rhs_to_send <= rhs_to_send - 1;
        end
      end
    end
    if (!manual_bxi && (bxi_valid && bxi_ready || !bxi_valid)) begin
      bxi_valid <= 1'b0;
      if ($urandom_range(1, 100) <= bxi_percent) begin
        logic [9:0] unknown;
        unknown = near_unknowns ? 10'(4 * beat + $urandom_range(0, 11)) : 10'($urandom);
        bxi_valid <= 1'b1;
        bxi_data <= {22'($urandom), unknown, $urandom};
      end
    end
  end

  // COVERAGE OF THE ARBITRATION AND QUEUE CASES
  int merges = 0;
  int supersedes = 0;
  int delays = 0;
  int hold_refills = 0;
  int queue_full = 0;
  int word_waits = 0;

  always @(posedge clk) begin
    if (rst_clk_n === 1'b1) begin
      if (dut.exchange_merge) begin
        merges++;
      end
      if (dut.conflict && dut.same_word && dut.hold_valid) begin
        supersedes++;
      end
      if (dut.exchange_delay) begin
        delays++;
      end
      if (dut.hold_load && dut.hold_valid) begin
        hold_refills++;
      end
      if (dut.stage_valid && (dut.sol_spare_valid || dut.bxo_spare_valid)) begin
        queue_full++;
      end
      if (dut.word_valid && !dut.move) begin
        word_waits++;
      end
    end
  end

  // SEQUENCE
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((busy || rhs_valid) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    clk_cycles(2);
    check(!busy, "solve never returned to idle");
  endtask

  task automatic new_list(input int count);
    exchange_count = 6'(count);
    foreach (exchange_list[entry]) begin
      exchange_list[entry] = 10'($urandom);
    end
  endtask

  // One right-hand side and a solve, checking the output afterwards.
  task automatic solve_round(input int rhs_rate, input int bxi_rate, input int sol_rate, input int bxo_rate,
                             input int count);
    int dones_before;
    int outputs_before;
    new_list(count);
    auto_start = 1'b1;
    solution_beats = 0;
    exchange_sent = 0;
    dones_before = rhs_dones;
    outputs_before = output_dones;
    sol_ready_percent = sol_rate;
    bxo_ready_percent = bxo_rate;
    bxi_percent = bxi_rate;
    rhs_percent = rhs_rate;
    rhs_to_send = BEATS;
    @(posedge clk);
    while (!busy) begin
      @(posedge clk);
    end
    bxi_percent = 0;
    wait_idle(20000);
    check(rhs_dones == dones_before + 1, "rhs_done not exactly once");
    check(output_dones == outputs_before + 1, "output_done not exactly once");
    check(solution_beats == BEATS && exchange_sent == count, "output incomplete");
    if (sol_rate == 100) begin
      check(int'(last_sol_cycle - first_sol_cycle) == BEATS - 1, $sformatf("solution took %0d cycles",
                                                                      last_sol_cycle - first_sol_cycle + 1));
    end
    if (bxo_rate == 100 && count > 0) begin
      check(int'(last_bxo_cycle - first_bxo_cycle) == count - 1, $sformatf("exchange list took %0d cycles",
                                                                      last_bxo_cycle - first_bxo_cycle + 1));
    end
  endtask

  bit rhs_taken;

  initial begin
    int outputs_before;
    int accepted_before;
    int cycles;

    foreach (reference[bank, word]) begin
      reference[bank][word] = 'x;
    end
    foreach (solve_read_address[bank]) begin
      solve_read_address[bank] = '0;
    end
    foreach (expected_valid[stage]) begin
      expected_valid[stage] = '0;
    end
    new_list(0);
    clk_cycles(6);
    check(!rhs_ready && !bxi_ready && !sol_valid && !bxo_valid, "port active in reset");
    rst_n = 1'b1;
    clk_cycles(4);

    // FULL RATE, THEN RANDOM RATES
    solve_round(100, 0, 100, 100, 32);
    solve_round(100, 100, 100, 100, 32);
    solve_round(60, 70, 50, 40, 17);
    solve_round(100, 100, 30, 30, 0);
    solve_round(30, 90, 100, 10, 1);
    for (int round = 0; round < 6; round++) begin
      solve_round($urandom_range(20, 100), $urandom_range(0, 100), $urandom_range(10, 100),
                  $urandom_range(10, 100), $urandom_range(0, 32));
    end

    // Exchange word in the cycle of rhs_last, on the last beat's bank but another word, so that it
    // waits a cycle behind the beat.
    new_list(4);
    solution_beats = 0;
    exchange_sent = 0;
    manual_rhs = 1'b1;
    manual_bxi = 1'b1;
    for (int count = 0; count < BEATS; count++) begin
      rhs_valid = 1'b1;
      rhs_data = {$urandom, $urandom, $urandom, $urandom};
      rhs_last = count == BEATS - 1;
      bxi_valid = count == BEATS - 1;
      bxi_data = {22'd0, 7'd5, 2'd2, 1'b1, 32'h4049_0FDB};
      @(posedge clk);
      while (!rhs_ready) begin
        @(posedge clk);
      end
      check(!bxi_valid || bxi_ready, "exchange word not taken with rhs_last");
      #1;
    end
    rhs_valid = 1'b0;
    bxi_valid = 1'b0;
    manual_rhs = 1'b0;
    manual_bxi = 1'b0;
    while (!busy) begin
      @(posedge clk);
    end
    wait_idle(20000);
    check(solution_beats == BEATS && reference[2][5][63:32] == 32'h4049_0FDB, "exchange word with rhs_last");

    // START IN MID-TRAFFIC
    // A start with both inputs busy must find every accepted word in the banks, and the first
    // solution checks that against the reference.
    auto_start = 1'b0;
    for (int round = 0; round < 8; round++) begin
      new_list(32);
      solution_beats = 0;
      exchange_sent = 0;
      rhs_to_send = -1;
      rhs_percent = 100;
      bxi_percent = 100;
      near_unknowns = round % 2 == 0;
      sol_ready_percent = 100;
      bxo_ready_percent = 100;
      clk_cycles(BEATS + 7 * round);
      start_request = 1'b1;
      clk_cycles(2);
      check(busy, "START did not make the block busy");
      rhs_percent = 0;
      bxi_percent = 0;
      rhs_to_send = 0;
      wait_idle(20000);
      check(solution_beats == BEATS && exchange_sent == 32, "output after a start in mid-traffic");
    end
    near_unknowns = 1'b1;

    // Exchange words only, then a right-hand side that overwrites them
    new_list(32);
    solution_beats = 0;
    exchange_sent = 0;
    bxi_percent = 100;
    clk_cycles(200);
    solve_round(100, 100, 100, 100, 32);

    // COMPUTE RESET IN MID-TRAFFIC
    // Words accepted around the reset are lost with it, so a whole right-hand side follows.
    rhs_to_send = -1;
    rhs_percent = 100;
    bxi_percent = 100;
    clk_cycles(100);
    rst_n = 1'b0;
    clk_cycles(3);
    rhs_to_send = 0;
    bxi_percent = 0;
    clk_cycles(6);
    check(!rhs_ready && !bxi_ready && !sol_valid && !bxo_valid, "port active in a compute reset");

    // Transfer offered in the first cycle after rst_n rises
    manual_rhs = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;
    accepted_before = rhs_accepted;
    rhs_valid = 1'b1;
    rhs_data = {4{32'h3F80_0000}};
    rhs_last = 1'b0;
    cycles = 0;
    rhs_taken = 1'b0;
    while (!rhs_taken && cycles < 8) begin
      @(posedge clk);
      rhs_taken = rhs_valid && rhs_ready;
      cycles++;
    end
    #1;
    rhs_valid = 1'b0;
    check(rhs_taken && cycles <= 4, $sformatf("first transfer after rst_n took %0d cycles", cycles));
    clk_cycles(2);
    check(rhs_accepted == accepted_before + 1, "first transfer after rst_n not taken once");
    manual_rhs = 1'b0;
    rhs_to_send = BEATS - 1;
    rhs_percent = 100;
    bxi_percent = 50;
    auto_start = 1'b1;
    new_list(32);
    solution_beats = 0;
    exchange_sent = 0;
    outputs_before = output_dones;
    @(posedge clk);
    while (!busy) begin
      @(posedge clk);
    end
    bxi_percent = 0;
    wait_idle(20000);
    check(output_dones == outputs_before + 1 && solution_beats == BEATS, "solve after a compute reset");

    // Compute reset during the output
    solve_round(100, 0, 100, 100, 32);
    rhs_to_send = BEATS;
    rhs_percent = 100;
    sol_ready_percent = 20;
    solution_beats = 0;
    exchange_sent = 0;
    while (!outputting) begin
      @(posedge clk);
    end
    clk_cycles(50);
    rst_n = 1'b0;
    clk_cycles(8);
    check(!sol_valid && !bxo_valid && !busy, "output not stopped by a compute reset");
    rst_n = 1'b1;
    clk_cycles(8);
    solve_round(100, 30, 100, 100, 5);

    $display("%0d solves, %0d beats and %0d exchange words accepted", solves, rhs_accepted, bxi_accepted);
    $display("%0d merged, %0d superseded and %0d delayed exchange words, %0d held refills", merges, supersedes,
             delays, hold_refills);
    $display("%0d cycles with the stage and a spare full, %0d with a read word waiting", queue_full, word_waits);
    check(merges > 0 && supersedes > 0 && delays > 0 && hold_refills > 0, "arbitration case not reached");
    check(queue_full > 0 && word_waits > 0, "output queue case not reached");
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: vector port unit");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: time limit");
    $fatal(1);
  end

endmodule
