// Directed testbench for the SRAM wrappers: read timing, hold, overwrite, masks and test mode.
module trsv_sram_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD = 833;

  logic clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // DEVICES
  // The three single-port wrappers share their controls, and each sees the low bits of the data.
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic         hold = 1'b0;
  logic [127:0] value_read;
  logic [63:0]  index_read;
  logic [31:0]  block_read;

  trsv_sram_value value_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .hold       (hold),
    .read_data  (value_read)
  );

  trsv_sram_index index_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[63:0]),
    .hold       (hold),
    .read_data  (index_read)
  );

  trsv_sram_block block_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data[31:0]),
    .hold       (hold),
    .read_data  (block_read)
  );

  logic        read_enable = 1'b0;
  logic [6:0]  read_address = '0;
  logic [63:0] vector_read;
  logic        write_enable = 1'b0;
  logic [6:0]  write_address = '0;
  logic [63:0] vector_data = '0;
  logic [63:0] write_mask = '0;

  trsv_sram_vector vector_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (vector_read),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (vector_data),
    .write_mask    (write_mask)
  );

  // CHECKS
  int errors = 0;
  logic [127:0] single_model [256];
  logic [63:0]  vector_model [128];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("BENCH ERROR: %s at %0t", message, $time);
      errors++;
    end
  endtask

  task automatic check_single(input logic [127:0] expected, input string message);
    check(value_read === expected, $sformatf("value %s: %h, expected %h", message, value_read, expected));
    check(index_read === expected[63:0], $sformatf("index %s: %h", message, index_read));
    check(block_read === expected[31:0], $sformatf("block %s: %h", message, block_read));
  endtask

  // Inputs change just after a rising edge, so a cycle runs from one edge to the next.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic single_write(input logic [7:0] where, input logic [127:0] data);
    enable = 1'b1;
    write = 1'b1;
    address = where;
    write_data = data;
    if (!test_mode) begin
      single_model[where] = data;
    end
    next_cycle();
    enable = 1'b0;
    write = 1'b0;
    write_data = {4{$urandom}};
  endtask

  // A read in cycle t is in the read-data register from t+2 and stays there.
  task automatic single_read(input logic [7:0] where);
    enable = 1'b1;
    write = 1'b0;
    address = where;
    next_cycle();
    enable = 1'b0;
    address = 8'($urandom);
    next_cycle();
    check_single(single_model[where], $sformatf("read of %0d", where));
    next_cycle();
    check_single(single_model[where], $sformatf("read of %0d, held", where));
  endtask

  task automatic vector_write(input logic [6:0] where, input logic [63:0] data, input logic [63:0] mask);
    write_enable = 1'b1;
    write_address = where;
    vector_data = data;
    write_mask = mask;
    if (!test_mode) begin
      vector_model[where] = (vector_model[where] & ~mask) | (data & mask);
    end
    next_cycle();
    write_enable = 1'b0;
    vector_data = {2{$urandom}};
  endtask

  task automatic vector_read_check(input logic [6:0] where);
    read_enable = 1'b1;
    read_address = where;
    next_cycle();
    read_enable = 1'b0;
    read_address = 7'($urandom);
    next_cycle();
    check(vector_read === vector_model[where], $sformatf("vector read of %0d: %h, expected %h", where,
                                                         vector_read, vector_model[where]));
    next_cycle();
    check(vector_read === vector_model[where], $sformatf("vector read of %0d, held", where));
  endtask

  // SEQUENCE
  initial begin
    logic [127:0] first;
    logic [127:0] second;

    repeat (3) next_cycle();

    // SINGLE-PORT WRAPPERS
    for (int word = 0; word < 256; word++) begin
      single_write(8'(word), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int round = 0; round < 64; round++) begin
      single_read(8'($urandom));
    end

    // An overwrite replaces the word, which the kit's own model gets wrong.
    single_write(8'd17, '1);
    single_write(8'd17, 128'h0123_4567_89AB_CDEF_0F1E_2D3C_4B5A_6978);
    single_read(8'd17);

    // Back-to-back reads land one a cycle.
    enable = 1'b1;
    address = 8'd3;
    next_cycle();
    address = 8'd4;
    next_cycle();
    address = 8'd5;
    check_single(single_model[3], "first of back-to-back reads");
    next_cycle();
    enable = 1'b0;
    check_single(single_model[4], "second of back-to-back reads");
    next_cycle();
    check_single(single_model[5], "third of back-to-back reads");

    // Hold in the cycle after a read keeps the old read data.
    first = single_model[40];
    second = single_model[41];
    single_read(8'd40);
    enable = 1'b1;
    address = 8'd41;
    next_cycle();
    enable = 1'b0;
    hold = 1'b1;
    next_cycle();
    hold = 1'b0;
    check_single(first, "read with hold");
    next_cycle();
    check_single(first, "read with hold, later");
    check(second !== first, "hold test words are equal");

    // A write leaves the read data alone.
    single_write(8'd40, {4{32'hA5A5_5A5A}});
    next_cycle();
    check_single(first, "read data after a write");

    // Test mode holds the macro off, so a write is lost.
    test_mode = 1'b1;
    single_write(8'd60, {4{32'hDEAD_BEEF}});
    test_mode = 1'b0;
    single_read(8'd60);

    // VECTOR WRAPPER
    for (int word = 0; word < 128; word++) begin
      vector_write(7'(word), {$urandom, $urandom}, '1);
    end
    for (int round = 0; round < 64; round++) begin
      vector_write(7'($urandom), {$urandom, $urandom}, {$urandom, $urandom});
    end
    for (int word = 0; word < 128; word++) begin
      vector_read_check(7'(word));
    end

    // Half-word writes as a result makes them.
    vector_write(7'd9, {32'h1111_1111, 32'h2222_2222}, {32'hFFFF_FFFF, 32'h0});
    vector_write(7'd9, {32'h3333_3333, 32'h4444_4444}, {32'h0, 32'hFFFF_FFFF});
    vector_read_check(7'd9);
    check(vector_model[9] == {32'h1111_1111, 32'h4444_4444}, "half-word model");

    // A read and a write of one word in one cycle return the old word.
    first = {64'd0, vector_model[12]};
    read_enable = 1'b1;
    read_address = 7'd12;
    write_enable = 1'b1;
    write_address = 7'd12;
    vector_data = ~first[63:0];
    write_mask = '1;
    vector_model[12] = ~first[63:0];
    next_cycle();
    read_enable = 1'b0;
    write_enable = 1'b0;
    next_cycle();
    check(vector_read === first[63:0], "same-cycle read did not return the old word");
    vector_read_check(7'd12);

    // Test mode holds both vector ports off.
    test_mode = 1'b1;
    vector_write(7'd20, '0, '1);
    test_mode = 1'b0;
    vector_read_check(7'd20);

    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS: SRAM wrappers");
    $finish;
  end

endmodule
