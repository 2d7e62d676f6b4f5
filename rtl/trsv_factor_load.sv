// Factor-load port, writing the factor image into the value, index and block memories.
module trsv_factor_load (
  input  logic         clk,
  input  logic         rst_clk_n,

  // PORT
  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [127:0] fl_data,

  // CONTROL
  input  logic         busy,
  input  logic [1:0]   load_region,
  input  logic [10:0]  load_pointer,
  output logic         load_advance,

  // MEMORY WRITES
  output logic [7:0]   value_write,
  output logic [7:0]   value_address,
  output logic [127:0] value_data,
  output logic [3:0]   index_write,
  output logic [7:0]   index_address,
  output logic [63:0]  index_data,
  output logic [1:0]   block_write,
  output logic [7:0]   block_address [2],
  output logic [31:0]  block_data [2]
);

  localparam logic [1:0] REGION_VALUE = 2'd0;
  localparam logic [1:0] REGION_INDEX = 2'd1;
  localparam logic [1:0] REGION_BLOCK = 2'd2;

  // PIN REGISTERS
  // The memories never hold a transfer back, so the ready only follows busy and reset.
  logic         pin_valid;
  logic [127:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      fl_ready <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      fl_ready <= ~busy;
      pin_valid <= fl_valid & fl_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= fl_data;
  end

  // The pointer advances as the transfer is decoded, so the next transfer decodes one cycle later
  // with the advanced pointer.
  assign load_advance = pin_valid;

  // DECODE
  logic [7:0] value_select;
  logic [3:0] index_select;

  always_comb begin
    value_select = '0;
    value_select[{load_pointer[0], load_pointer[10:9]}] = 1'b1;
    index_select = '0;
    index_select[load_pointer[9:8]] = 1'b1;
  end

  // WRITE REGISTERS
  logic [127:0] write_data;
  logic [7:0]   write_address;

  always_ff @(posedge clk) begin
    if (!rst_clk_n) begin
      value_write <= '0;
      index_write <= '0;
      block_write <= '0;
    end else begin
      value_write <= (pin_valid && load_region == REGION_VALUE) ? value_select : 8'd0;
      index_write <= (pin_valid && load_region == REGION_INDEX) ? index_select : 4'd0;
      block_write <= (pin_valid && load_region == REGION_BLOCK) ? 2'b11 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= pin_data;
    write_address <= (load_region == REGION_VALUE) ? load_pointer[8:1] : load_pointer[7:0];
  end

  assign value_address = write_address;
  assign value_data = write_data;
  assign index_address = write_address;
  assign index_data = write_data[63:0];
  assign block_address[0] = write_address;
  assign block_address[1] = write_address;
  assign block_data[0] = write_data[31:0];
  assign block_data[1] = write_data[63:32];

endmodule
