// Vector testbench for the multiplier.
module trsv_fp_mul_tb;

  localparam int LATENCY = 3;
  localparam int DEPTH = 65536;
  localparam int REPORT_LIMIT = 10;

  logic        clk;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] y;
  logic [95:0] vectors [DEPTH];             // a, b, expected y
  string       path;
  int          count;
  int          errors;

  trsv_fp_mul dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // LOAD VECTORS
  // Unused entries keep all ones, which no vector can hold because a NaN operand expects 7FC00000.
  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp_mul.hex";
    end
    foreach (vectors[i]) begin
      vectors[i] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count] != '1) begin
      count++;
    end

    // DRIVE AND CHECK
    // Inputs change on the falling edge, and the result of vector i is checked LATENCY edges later.
    errors = 0;
    for (int i = 0; i < count + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY && y !== vectors[i - LATENCY][31:0]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("mismatch at vector %0d: %h * %h gave %h, expected %h", i - LATENCY,
                   vectors[i - LATENCY][95:64], vectors[i - LATENCY][63:32], y, vectors[i - LATENCY][31:0]);
        end
      end
      if (i < count) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
    end

    if (count == 0) begin
      $display("BENCH FAIL: no vectors read from %s", path);
      $fatal(1);
    end else if (errors != 0) begin
      $display("BENCH FAIL: %0d of %0d vectors differ", errors, count);
      $fatal(1);
    end
    $display("BENCH PASS: %0d vectors", count);
    $finish;
  end

endmodule
