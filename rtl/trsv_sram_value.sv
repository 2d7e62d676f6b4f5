// Factor value memory (256 x 128) with its read-data register.
module trsv_sram_value (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  input  logic         hold,
  output logic [127:0] read_data
);

  // MACRO
  logic         chip_enable;
  logic [127:0] macro_data;

  assign chip_enable = enable & ~test_mode;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // READ-DATA REGISTER
  logic read_pending;                       // a read was sampled at the last edge
  logic capture_clk;

  always_ff @(posedge clk) begin
    read_pending <= chip_enable & ~write;
  end

  trsv_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_pending & ~hold),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
