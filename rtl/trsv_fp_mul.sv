// Binary32 multiplier in three stages, subnormals flushed to zero.
module trsv_fp_mul (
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
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_top = a[30:23] == 8'hFF;
  assign b_top = b[30:23] == 8'hFF;
  assign a_nan = a_top && a[22:0] != 23'd0;
  assign b_nan = b_top && b[22:0] != 23'd0;
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // STAGE 1: TWO HALF PRODUCTS
  logic [35:0] s1_product_low;
  logic [35:0] s1_product_high;
  logic [8:0]  s1_exponent_sum;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_product_low <= a_significand * b_significand[11:0];
    s1_product_high <= a_significand * b_significand[23:12];
    s1_exponent_sum <= a[30:23] + b[30:23];
    s1_sign <= a[31] ^ b[31];
    s1_nan <= a_nan || b_nan || (a_top && b_zero) || (b_top && a_zero);
    s1_infinite <= a_top || b_top;
    s1_zero <= a_zero || b_zero;
  end

  // STAGE 2: FULL PRODUCT
  logic [47:0] product;
  logic [25:0] s2_product;                  // product bits 47 to 22
  logic        s2_sticky;                   // OR of product bits 21 to 0
  logic [9:0]  s2_exponent;                 // biased, signed, for a product in [1, 2)
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_zero;

  assign product = {12'd0, s1_product_low} + {s1_product_high, 12'd0};

  always_ff @(posedge clk) begin
    s2_product <= product[47:22];
    s2_sticky <= product[21:0] != 22'd0;
    s2_exponent <= {1'b0, s1_exponent_sum} - 10'd127;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_infinite <= s1_infinite;
    s2_zero <= s1_zero;
  end

  // STAGE 3: NORMALIZE AND ROUND
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic [9:0]  normal_exponent;
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  exponent;
  logic        overflow;
  logic        underflow;

  assign fraction = s2_product[25] ? s2_product[24:2] : s2_product[23:1];
  assign guard = s2_product[25] ? s2_product[1] : s2_product[0];
  assign sticky = s2_sticky || (s2_product[25] && s2_product[0]);
  assign normal_exponent = s2_exponent + {9'd0, s2_product[25]};
  assign round_up = guard && (sticky || fraction[0]);
  assign rounded = {1'b0, fraction} + {23'd0, round_up};
  assign exponent = normal_exponent + {9'd0, rounded[23]};

  // Flush is judged on the rounded exponent, so a product that rounds up to 2^-126 stays normal.
  // A zero operand keeps the exponent below 130, so it never reaches the overflow test.
  assign overflow = !exponent[9] && exponent >= 10'd255;
  assign underflow = exponent[9] || exponent == 10'd0;

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      y <= 32'h7FC00000;
    end else if (s2_infinite || overflow) begin
      y <= {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero || underflow) begin
      y <= {s2_sign, 31'd0};
    end else begin
      y <= {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
