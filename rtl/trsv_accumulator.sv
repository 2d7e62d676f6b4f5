// Row accumulator shared by two interleaved row slots, and the row writeback.
module trsv_accumulator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] tree_sum,

  // BEAT ENTERING THE ADD
  input  logic        prepare_slot,
  input  logic        prepare_first,
  input  logic        prepare_chain,

  // BEAT LEAVING THE ADD
  input  logic        result_valid,
  input  logic        result_slot,
  input  logic        result_last,
  input  logic [9:0]  result_unknown,

  // WRITEBACK
  output logic        broadcast_valid,
  output logic [9:0]  broadcast_unknown,
  output logic [31:0] broadcast_value,
  output logic [3:0]  bank_write_enable,
  output logic [6:0]  bank_write_address,
  output logic [63:0] bank_write_data,
  output logic [63:0] bank_write_mask
);

  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  logic        gated_clk;
  logic [31:0] partial [2];
  logic [31:0] prepared;
  logic [3:0]  chain;                       // one copy of the select per byte of the addend
  logic [31:0] addend;
  logic [31:0] result;

  trsv_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ADDEND
  // A row's first beat adds -0, which leaves the tree sum unchanged. A later beat takes its row's sum
  // straight from the adder output when the row's previous beat leaves the adder in the same cycle.
  // Otherwise the sum is prepared a cycle early from the slot's partial sum, which keeps the select
  // off the adder's first stage.
  always_ff @(posedge gated_clk) begin
    chain <= {4{prepare_chain}};
    if (prepare_first) begin
      prepared <= NEGATIVE_ZERO;
    end else if (result_valid && result_slot == prepare_slot) begin
      prepared <= result;
    end else begin
      prepared <= partial[prepare_slot];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      addend[8 * b +: 8] = chain[b] ? result[8 * b +: 8] : prepared[8 * b +: 8];
    end
  end

  trsv_fp_add u_add (
    .clk (gated_clk),
    .a   (tree_sum),
    .b   (addend),
    .y   (result)
  );

  always_ff @(posedge gated_clk) begin
    if (result_valid) begin
      partial[result_slot] <= result;
    end
  end

  // WRITEBACK
  assign broadcast_valid = result_valid && result_last;
  assign broadcast_unknown = result_unknown;
  assign broadcast_value = result;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write_enable[b] = broadcast_valid && result_unknown[2:1] == 2'(b);
    end
  end

  assign bank_write_address = result_unknown[9:3];
  assign bank_write_data = {result, result};
  assign bank_write_mask = result_unknown[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

endmodule
