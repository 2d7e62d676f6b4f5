// Directed and random testbench for the factor-load port.
module trsv_factor_load_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_clk_n;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  trsv_sync rst_sync (.clk(clk), .d(rst_n), .q(rst_clk_n));

  // DEVICE
  logic         fl_valid = 1'b0;
  logic         fl_ready;
  logic [127:0] fl_data = '0;
  logic         busy = 1'b0;
  logic [1:0]   load_region = '0;
  logic [10:0]  load_pointer = '0;
  logic         load_advance;
  logic [7:0]   value_write;
  logic [7:0]   value_address;
  logic [127:0] value_data;
  logic [3:0]   index_write;
  logic [7:0]   index_address;
  logic [63:0]  index_data;
  logic [1:0]   block_write;
  logic [7:0]   block_address [2];
  logic [31:0]  block_data [2];

  trsv_factor_load dut (
    .clk           (clk),
    .rst_clk_n     (rst_clk_n),
    .fl_valid      (fl_valid),
    .fl_ready      (fl_ready),
    .fl_data       (fl_data),
    .busy          (busy),
    .load_region   (load_region),
    .load_pointer  (load_pointer),
    .load_advance  (load_advance),
    .value_write   (value_write),
    .value_address (value_address),
    .value_data    (value_data),
    .index_write   (index_write),
    .index_address (index_address),
    .index_data    (index_data),
    .block_write   (block_write),
    .block_address (block_address),
    .block_data    (block_data)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  // POINTER STAND-IN
  // The LOAD register as the control registers keep it: a write wins over an advance.
  bit          load_write = 1'b0;
  logic [1:0]  written_region;
  logic [10:0] written_pointer;

  function automatic logic [10:0] wrap(input logic [1:0] region, input logic [10:0] pointer);
    case (region)
      2'd1: return pointer & 11'h3FF;
      2'd2: return pointer & 11'h0FF;
      default: return pointer;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_clk_n) begin
      load_region <= '0;
      load_pointer <= '0;
    end else if (load_write) begin
      load_region <= written_region;
      load_pointer <= written_pointer;
      load_write <= 1'b0;
    end else if (load_advance) begin
      load_pointer <= wrap(load_region, load_pointer + 11'd1);
    end
  end

  // MEMORY MODELS
  logic [127:0] value_memory [8][256];
  logic [63:0]  index_memory [4][256];
  logic [31:0]  block_memory [2][256];
  logic [127:0] value_expected [8][256];
  logic [63:0]  index_expected [4][256];
  logic [31:0]  block_expected [2][256];
  int           writes = 0;

  always @(posedge clk) begin
    for (int memory = 0; memory < 8; memory++) begin
      if (value_write[memory]) begin
        value_memory[memory][value_address] = value_data;
        writes++;
      end
    end
    for (int memory = 0; memory < 4; memory++) begin
      if (index_write[memory]) begin
        index_memory[memory][index_address] = index_data;
        writes++;
      end
    end
    for (int memory = 0; memory < 2; memory++) begin
      if (block_write[memory]) begin
        block_memory[memory][block_address[memory]] = block_data[memory];
        writes++;
      end
    end
    if (rst_clk_n === 1'b1) begin
      check($countones(value_write) <= 1, "more than one value memory written");
      check(!(|value_write && |index_write) && !(|value_write && |block_write) && !(|index_write && |block_write),
            "two regions written at once");
    end
  end

  // REFERENCE
  // A transfer reaches the memories at the pointer that LOAD holds when it advances past it.
  logic [127:0] accepted [$];
  int           transfers = 0;
  int           ignored = 0;

  always @(posedge clk) begin
    if (rst_clk_n !== 1'b1) begin
      accepted.delete();
    end else begin
      if (load_advance) begin
        logic [127:0] data;
        int           beat;
        check(accepted.size() > 0, "advance without a transfer");
        data = accepted.pop_front();
        case (load_region)
          2'd0: begin
            beat = int'(load_pointer[10:1]);
            value_expected[4 * int'(load_pointer[0]) + beat / 256][beat % 256] = data;
          end
          2'd1: begin
            beat = int'(load_pointer[9:0]);
            index_expected[beat / 256][beat % 256] = data[63:0];
          end
          2'd2: begin
            block_expected[0][load_pointer[7:0]] = data[31:0];
            block_expected[1][load_pointer[7:0]] = data[63:32];
          end
          default: begin
            ignored++;
          end
        endcase
      end
      if (fl_valid && fl_ready) begin
        accepted.push_back(fl_data);
        transfers++;
      end
    end
  end

  // READY RULES
  logic previous_busy = 1'b0;
  logic previous_reset = 1'b0;
  int   busy_cycles = 0;

  always @(posedge clk) begin
    if (previous_busy || previous_reset) begin
      check(!fl_ready, "fl_ready high while busy or in reset");
    end
    busy_cycles = busy ? busy_cycles + 1 : 0;
    if (busy_cycles > 3) begin
      check(value_write == '0 && index_write == '0 && block_write == '0, "memory written under a solve");
    end
    previous_busy = busy;
    previous_reset = rst_clk_n === 1'b0;
  end

  // TRAFFIC
  int offer_percent = 0;
  int to_send = 0;
  bit manual = 1'b0;

  always @(posedge clk) begin
    if (!manual && (fl_valid && fl_ready || !fl_valid)) begin
      fl_valid <= 1'b0;
      if (to_send > 0 && $urandom_range(1, 100) <= offer_percent) begin
        fl_valid <= 1'b1;
        fl_data <= {$urandom, $urandom, $urandom, $urandom};
        to_send <= to_send - 1;
      end
    end
  end

  // SEQUENCE
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic write_load(input logic [1:0] region, input logic [10:0] pointer);
    written_region = region;
    written_pointer = pointer;
    load_write = 1'b1;
    clk_cycles(1);
  endtask

  task automatic send(input int count, input int percent);
    to_send = count;
    offer_percent = percent;
    clk_cycles(1);
    while (to_send != 0 || fl_valid) begin
      clk_cycles(1);
    end
    clk_cycles(4);
  endtask

  task automatic compare();
    for (int memory = 0; memory < 8; memory++) begin
      for (int word = 0; word < 256; word++) begin
        check(value_memory[memory][word] === value_expected[memory][word],
              $sformatf("value memory %0d word %0d", memory, word));
      end
    end
    for (int memory = 0; memory < 4; memory++) begin
      for (int word = 0; word < 256; word++) begin
        check(index_memory[memory][word] === index_expected[memory][word],
              $sformatf("index memory %0d word %0d", memory, word));
      end
    end
    for (int memory = 0; memory < 2; memory++) begin
      for (int word = 0; word < 256; word++) begin
        check(block_memory[memory][word] === block_expected[memory][word],
              $sformatf("block memory %0d word %0d", memory, word));
      end
    end
  endtask

  // TRANSFERS AS THE RESET TAKES HOLD
  // A word is offered at every edge from edge 0 on, into index memory 2 from word 0, and rst_n falls just
  // after edge 3. The synchronized reset takes hold at E, the third edge after that. The word taken at E-2
  // reaches its memory at E. The word taken at E-1 is in the write register at E, and the word taken at E
  // in the pin register, and the reset clears both.
  localparam int FALL_EDGE = 3;
  localparam int HOLD_EDGE = FALL_EDGE + 3;
  localparam int HOLD_EDGES = HOLD_EDGE + 3;

  task automatic reset_hold_case();
    logic [127:0] word [HOLD_EDGES];
    logic [63:0]  old_word [HOLD_EDGES];
    bit           taken [HOLD_EDGES];
    bit           ready [HOLD_EDGES];

    write_load(2'd1, 11'd512);
    for (int address = 0; address < HOLD_EDGES; address++) begin
      old_word[address] = index_memory[2][address];
    end

    manual = 1'b1;
    fl_valid = 1'b1;
    for (int edge_number = 0; edge_number < HOLD_EDGES; edge_number++) begin
      word[edge_number] = {4{32'hC0DE_0000 | 32'(edge_number)}};
      fl_data = word[edge_number];
      @(posedge clk);
      ready[edge_number] = fl_ready;
      taken[edge_number] = fl_valid && fl_ready;
      #1;
      if (edge_number == FALL_EDGE) begin
        rst_n = 1'b0;
      end
    end
    fl_valid = 1'b0;
    manual = 1'b0;
    clk_cycles(4);
    rst_n = 1'b1;
    clk_cycles(6);

    // Edge E is the last with fl_ready high, and every word up to it is taken at once.
    for (int edge_number = 0; edge_number < HOLD_EDGES; edge_number++) begin
      check(taken[edge_number] == (edge_number <= HOLD_EDGE) && ready[edge_number] == (edge_number <= HOLD_EDGE),
            $sformatf("reset hold: fl_ready %b at edge %0d, expected high up to edge %0d", ready[edge_number],
                      edge_number, HOLD_EDGE));
    end

    // The word taken at edge n belongs in index memory 2, word n.
    for (int edge_number = 0; edge_number <= HOLD_EDGE - 2; edge_number++) begin
      check(index_memory[2][edge_number] === word[edge_number][63:0],
            $sformatf("reset hold: word taken %0d edges before E did not reach its memory", HOLD_EDGE - edge_number));
    end
    check(index_memory[2][HOLD_EDGE - 1] === old_word[HOLD_EDGE - 1],
          "reset hold: word taken at the edge before E reached its memory");
    check(index_memory[2][HOLD_EDGE] === old_word[HOLD_EDGE], "reset hold: word taken at E reached its memory");
    for (int address = HOLD_EDGE + 1; address < HOLD_EDGES; address++) begin
      check(index_memory[2][address] === old_word[address], $sformatf("reset hold: index memory 2 word %0d written", address));
    end
  endtask

  initial begin
    int cycles;
    int transfers_before;
    bit taken;

    clk_cycles(6);
    check(!fl_ready, "fl_ready in reset");
    rst_n = 1'b1;
    clk_cycles(4);

    // WHOLE IMAGE AT FULL RATE
    write_load(2'd0, 11'd0);
    send(2048, 100);
    check(load_pointer == 11'd0, "value pointer did not wrap at 2048");
    write_load(2'd1, 11'd0);
    send(1024, 100);
    check(load_pointer == 11'd0, "index pointer did not wrap at 1024");
    write_load(2'd2, 11'd0);
    send(256, 100);
    check(load_pointer == 11'd0, "block pointer did not wrap at 256");
    compare();
    check(writes == 2048 + 1024 + 2 * 256, $sformatf("%0d memory writes", writes));

    // RANDOM RATES, WRAPS AND LOAD WRITES IN MID-STREAM
    for (int round = 0; round < 30; round++) begin
      write_load(2'($urandom_range(0, 3)), 11'($urandom));
      to_send = $urandom_range(1, 300);
      offer_percent = $urandom_range(10, 100);
      cycles = $urandom_range(0, 200);
      clk_cycles(cycles);
    end
    send(0, 0);
    compare();
    check(ignored > 0, "no transfer in region 3");

    // BUSY IN MID-STREAM
    write_load(2'd0, 11'd100);
    to_send = 400;
    offer_percent = 100;
    for (int round = 0; round < 8; round++) begin
      clk_cycles($urandom_range(1, 30));
      busy = 1'b1;
      clk_cycles($urandom_range(1, 30));
      busy = 1'b0;
    end
    send(0, 0);
    compare();

    // COMPUTE RESET IN MID-STREAM
    // Transfers around the reset are lost with it, so the image is loaded again afterwards.
    write_load(2'd1, 11'd0);
    to_send = 1000;
    offer_percent = 100;
    clk_cycles(50);
    rst_n = 1'b0;
    clk_cycles(4);
    to_send = 0;
    clk_cycles(4);
    check(!fl_ready && value_write == '0 && index_write == '0 && block_write == '0, "active in reset");

    // Transfer offered in the first cycle after rst_n rises
    manual = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;
    transfers_before = transfers;
    fl_valid = 1'b1;
    fl_data = {4{32'h0BAD_F00D}};
    cycles = 0;
    taken = 1'b0;
    while (!taken && cycles < 8) begin
      @(posedge clk);
      taken = fl_valid && fl_ready;
      cycles++;
    end
    #1;
    fl_valid = 1'b0;
    manual = 1'b0;
    clk_cycles(4);
    check(taken && cycles <= 4, $sformatf("first transfer after rst_n took %0d cycles", cycles));
    check(transfers == transfers_before + 1 && load_pointer == 11'd1, "first transfer after rst_n not taken once");
    write_load(2'd1, 11'd0);
    send(1024, 100);
    compare();

    reset_hold_case();
    compare();

    $display("%0d transfers, %0d in region 3", transfers, ignored);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: factor-load port");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: time limit");
    $fatal(1);
  end

endmodule
