// Vector bank (128 x 64, one read and one write port) with its read-data register.
module trsv_sram_vector (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // MACRO
  logic        macro_read;
  logic        macro_write;
  logic [63:0] macro_data;

  assign macro_read = read_enable & ~test_mode;
  assign macro_write = write_enable & ~test_mode;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // READ-DATA REGISTER
  logic read_pending;                       // a read was sampled at the last edge
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_pending <= macro_read;
  end

  trsv_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
