// Single-port memory macro as the kit's fakeram views describe it, with the enable check.
module trsv_single_port_model #(
  parameter int BITS = 64
) (
  output logic [BITS-1:0] rd_out,
  input  logic [7:0]      addr_in,
  input  logic            we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic            clk,
  input  logic            ce_in
);

  logic [BITS-1:0] memory [256];

  // READ AND WRITE, OLD WORD ON A WRITE
  // A cycle without ce_in leaves the read data unknown, as on the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  trsv_memory_quiet u_quiet (
    .clk    (clk),
    .enable ({ce_in, 1'b0})
  );

endmodule
