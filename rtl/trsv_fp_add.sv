// Binary32 adder in two stages, subnormals flushed to zero.
module trsv_fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // OPERAND DECODE
  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic        a_nan;
  logic        b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign a_nan = a_top && a[22:0] != 23'd0;
  assign b_nan = b_top && b[22:0] != 23'd0;

  // COMPARE AND SWAP
  logic        swap;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic        larger_zero;
  logic        smaller_zero;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;

  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a : b;
  assign larger_zero = swap ? b_zero : a_zero;
  assign smaller_zero = swap ? a_zero : b_zero;
  assign larger_significand = larger_zero ? 24'd0 : {1'b1, larger[22:0]};
  assign smaller_significand = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};

  // ALIGN
  // The frame holds the significand, guard and round bits and a sticky bit (27 bits). Shifts of
  // 26 and more leave only sticky bits, so the shift is clamped there.
  logic [7:0]  exponent_difference;
  logic [4:0]  shift;
  logic [49:0] smaller_shifted;
  logic [26:0] aligned;
  logic [26:0] larger_frame;

  assign exponent_difference = larger[30:23] - smaller[30:23];
  assign shift = exponent_difference > 8'd26 ? 5'd26 : exponent_difference[4:0];
  assign smaller_shifted = {smaller_significand, 26'd0} >> shift;
  assign aligned = {smaller_shifted[49:24], smaller_shifted[23:0] != 24'd0};
  assign larger_frame = {larger_significand, 3'd0};

  // STAGE 1: ADD
  logic [27:0] s1_sum;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_infinite_sign;

  always_ff @(posedge clk) begin
    if (larger[31] ^ smaller[31]) begin
      s1_sum <= {1'b0, larger_frame} - {1'b0, aligned};
    end else begin
      s1_sum <= {1'b0, larger_frame} + {1'b0, aligned};
    end
    s1_exponent <= larger[30:23];
    s1_sign <= larger[31];
    s1_zero_sign <= a[31] && b[31];
    s1_nan <= a_nan || b_nan || (a_top && b_top && a[31] != b[31]);
    s1_infinite <= a_top || b_top;
    s1_infinite_sign <= a_top ? a[31] : b[31];
  end

  // STAGE 2: NORMALIZE
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;                  // bits below the leading one
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (s1_sum[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  assign normalized = s1_sum[26:0] << leading_zeros;
  assign fraction = normalized[26:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;

  // ROUND
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exponent = {2'd0, s1_exponent} + 10'd1 - {5'd0, leading_zeros} + {9'd0, rounded[23]};
  assign overflow = !exponent[9] && exponent >= 10'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (s1_nan) begin
      y <= 32'h7FC00000;
    end else if (s1_infinite) begin
      y <= {s1_infinite_sign, 8'hFF, 23'd0};
    end else if (s1_sum == 28'd0) begin
      y <= {s1_zero_sign, 31'd0};
    end else if (underflow) begin
      y <= {s1_sign, 31'd0};
    end else if (overflow) begin
      y <= {s1_sign, 8'hFF, 23'd0};
    end else begin
      y <= {s1_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
