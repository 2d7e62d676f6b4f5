diff --git a/rtl/trsv_csr.sv b/rtl/trsv_csr.sv
index 9718848..e4298b3 100644
--- a/rtl/trsv_csr.sv
+++ b/rtl/trsv_csr.sv
@@ -180,6 +180,7 @@ module trsv_csr (
   logic [10:0] error_beat_held;
   logic [31:0] solve_cycles;
   logic [31:0] stall_cycles;
+  logic        counters_clear;              // the cycle after a start
   logic [15:0] solve_count;
   logic        solve_failed;
 
@@ -191,16 +192,12 @@ module trsv_csr (
       error <= 1'b0;
       error_code_held <= '0;
       error_beat_held <= '0;
-      solve_cycles <= '0;
-      stall_cycles <= '0;
       solve_count <= '0;
     end else begin
       if (go) begin
         done <= 1'b0;
         error <= 1'b0;
         error_code_held <= '0;
-        solve_cycles <= '0;
-        stall_cycles <= '0;
       end else begin
         if (outputting & output_done) begin
           done <= 1'b1;
@@ -209,12 +206,6 @@ module trsv_csr (
           error <= 1'b1;
           error_code_held <= error_code;
         end
-        if (solving) begin
-          solve_cycles <= solve_cycles + 32'd1;
-        end
-        if (solving & stall) begin
-          stall_cycles <= stall_cycles + 32'd1;
-        end
       end
       if (solve_failed) begin
         error_beat_held <= error_beat;
@@ -225,6 +216,29 @@ module trsv_csr (
     end
   end
 
+  // The cycle counters clear one edge after the start, which takes the start's path from the west pins
+  // off their 64 flops. No solving cycle falls between, and a read in that cycle returns zero.
+  always_ff @(posedge clk) begin
+    if (!rst_clk_n) begin
+      counters_clear <= 1'b0;
+      solve_cycles <= '0;
+      stall_cycles <= '0;
+    end else begin
+      counters_clear <= go;
+      if (counters_clear) begin
+        solve_cycles <= '0;
+        stall_cycles <= '0;
+      end else begin
+        if (solving) begin
+          solve_cycles <= solve_cycles + 32'd1;
+        end
+        if (solving & stall) begin
+          stall_cycles <= stall_cycles + 32'd1;
+        end
+      end
+    end
+  end
+
   // DEADLINE MONITOR
   // In a solving cycle whose count of earlier solving cycles (SOLVE_CYCLES) has reached a nonzero
   // DEADLINE, the solve has overrun: OVERRUN is set and the count of overrunning solves steps once. A
@@ -323,8 +337,8 @@ module trsv_csr (
       ADDRESS_CTRL: read_value = {30'd0, auto_start, 1'b0};
       ADDRESS_STATUS: read_value = {24'd0, overrun, error_code_held, error, done, state == STARTING || solving, busy};
       ADDRESS_LOAD: read_value = {18'd0, load_region, 1'b0, load_pointer};
-      ADDRESS_SOLVE_CYCLES: read_value = solve_cycles;
-      ADDRESS_STALL_CYCLES: read_value = stall_cycles;
+      ADDRESS_SOLVE_CYCLES: read_value = counters_clear ? '0 : solve_cycles;
+      ADDRESS_STALL_CYCLES: read_value = counters_clear ? '0 : stall_cycles;
       ADDRESS_ERROR_BEAT: read_value = {21'd0, error_beat_held};
       ADDRESS_SOLVE_COUNT: read_value = {16'd0, solve_count};
       ADDRESS_BX_COUNT: read_value = {26'd0, exchange_count};
diff --git a/rtl/trsv_fp_add.sv b/rtl/trsv_fp_add.sv
index ca7a2eb..082f3ff 100644
--- a/rtl/trsv_fp_add.sv
+++ b/rtl/trsv_fp_add.sv
@@ -21,37 +21,70 @@ module trsv_fp_add (
   assign a_nan = a_top && a[22:0] != 23'd0;
   assign b_nan = b_top && b[22:0] != 23'd0;
 
-  // COMPARE AND SWAP
-  logic        swap;
-  logic [31:0] larger;
-  logic [31:0] smaller;
-  logic        larger_zero;
-  logic        smaller_zero;
-  logic [23:0] larger_significand;
-  logic [23:0] smaller_significand;
-
-  assign swap = b[30:0] > a[30:0];
-  assign larger = swap ? b : a;
-  assign smaller = swap ? a : b;
-  assign larger_zero = swap ? b_zero : a_zero;
-  assign smaller_zero = swap ? a_zero : b_zero;
-  assign larger_significand = larger_zero ? 24'd0 : {1'b1, larger[22:0]};
-  assign smaller_significand = smaller_zero ? 24'd0 : {1'b1, smaller[22:0]};
+  // EXPONENT DIFFERENCE
+  logic [8:0]  a_minus_b;
+  logic [7:0]  b_minus_a;
+  logic        b_exponent_larger;
+  logic        exponents_equal;
+
+  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
+  assign b_minus_a = b[30:23] - a[30:23];
+  assign b_exponent_larger = a_minus_b[8];
+  assign exponents_equal = a[30:23] == b[30:23];
+
+  // SIGNIFICANDS
+  logic [23:0] a_significand;
+  logic [23:0] b_significand;
+  logic [4:0]  a_trailing_zeros;
+  logic [4:0]  b_trailing_zeros;
+
+  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
+  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
+
+  always_comb begin
+    a_trailing_zeros = 5'd24;
+    b_trailing_zeros = 5'd24;
+    for (int i = 23; i >= 0; i--) begin
+      if (a_significand[i]) begin
+        a_trailing_zeros = 5'(i);
+      end
+      if (b_significand[i]) begin
+        b_trailing_zeros = 5'(i);
+      end
+    end
+  end
 
   // ALIGN
-  // The frame holds the significand, guard and round bits and a sticky bit (27 bits). Shifts of
-  // 26 and more leave only sticky bits, so the shift is clamped there.
-  logic [7:0]  exponent_difference;
-  logic [4:0]  shift;
-  logic [49:0] smaller_shifted;
-  logic [26:0] aligned;
+  // The frame holds the significand, guard and round bits and a sticky bit (27 bits). Each operand has its
+  // own shifter on its own exponent difference, and the borrow of a - b picks one result afterwards, so no
+  // shift waits for the exponent compare. A shift by d moves the significand bits below d - 2 into the
+  // sticky bit, so that bit comes from the trailing zeros.
+  logic [25:0] a_shifted;
+  logic [25:0] b_shifted;
+  logic        a_sticky;
+  logic        b_sticky;
+  logic [23:0] fixed_significand;
+  logic [26:0] aligned_shifted;
+
+  assign a_shifted = b_minus_a[7:5] != 3'd0 ? 26'd0 : {a_significand, 2'd0} >> b_minus_a[4:0];
+  assign b_shifted = a_minus_b[7:5] != 3'd0 ? 26'd0 : {b_significand, 2'd0} >> a_minus_b[4:0];
+  assign a_sticky = !a_zero && {3'd0, a_trailing_zeros} + 8'd3 <= b_minus_a;
+  assign b_sticky = !b_zero && {3'd0, b_trailing_zeros} + 8'd3 <= a_minus_b[7:0];
+  assign fixed_significand = b_exponent_larger ? b_significand : a_significand;
+  assign aligned_shifted = b_exponent_larger ? {a_shifted, a_sticky} : {b_shifted, b_sticky};
+
+  // LATE SWAP
+  // Equal exponents give no shift, so there the fraction compare only has to exchange the two unshifted
+  // frames just ahead of the adder.
+  logic        fraction_swap;
+  logic        swap;
   logic [26:0] larger_frame;
+  logic [26:0] aligned;
 
-  assign exponent_difference = larger[30:23] - smaller[30:23];
-  assign shift = exponent_difference > 8'd26 ? 5'd26 : exponent_difference[4:0];
-  assign smaller_shifted = {smaller_significand, 26'd0} >> shift;
-  assign aligned = {smaller_shifted[49:24], smaller_shifted[23:0] != 24'd0};
-  assign larger_frame = {larger_significand, 3'd0};
+  assign fraction_swap = exponents_equal && b[22:0] > a[22:0];
+  assign swap = b_exponent_larger || fraction_swap;
+  assign larger_frame = fraction_swap ? {b_significand, 3'd0} : {fixed_significand, 3'd0};
+  assign aligned = fraction_swap ? {a_significand, 3'd0} : aligned_shifted;
 
   // STAGE 1: ADD
   logic [27:0] s1_sum;
@@ -63,13 +96,13 @@ module trsv_fp_add (
   logic        s1_infinite_sign;
 
   always_ff @(posedge clk) begin
-    if (larger[31] ^ smaller[31]) begin
+    if (a[31] ^ b[31]) begin
       s1_sum <= {1'b0, larger_frame} - {1'b0, aligned};
     end else begin
       s1_sum <= {1'b0, larger_frame} + {1'b0, aligned};
     end
-    s1_exponent <= larger[30:23];
-    s1_sign <= larger[31];
+    s1_exponent <= b_exponent_larger ? b[30:23] : a[30:23];
+    s1_sign <= swap ? b[31] : a[31];
     s1_zero_sign <= a[31] && b[31];
     s1_nan <= a_nan || b_nan || (a_top && b_top && a[31] != b[31]);
     s1_infinite <= a_top || b_top;
diff --git a/rtl/trsv_fp_mul.sv b/rtl/trsv_fp_mul.sv
index f64583b..9becc2d 100644
--- a/rtl/trsv_fp_mul.sv
+++ b/rtl/trsv_fp_mul.sv
@@ -26,7 +26,11 @@ module trsv_fp_mul (
   assign b_significand = {1'b1, b[22:0]};
 
   // STAGE 1: TWO HALF PRODUCTS
-  logic [35:0] s1_product_low;
+  // The low product's bottom 12 bits only feed the sticky bit, so they are kept as their OR.
+  logic [35:0] product_low;
+  logic [35:0] product_high;
+  logic [35:12] s1_product_low;
+  logic        s1_low_sticky;
   logic [35:0] s1_product_high;
   logic [8:0]  s1_exponent_sum;
   logic        s1_sign;
@@ -34,9 +38,13 @@ module trsv_fp_mul (
   logic        s1_infinite;
   logic        s1_zero;
 
+  assign product_low = a_significand * b_significand[11:0];
+  assign product_high = a_significand * b_significand[23:12];
+
   always_ff @(posedge clk) begin
-    s1_product_low <= a_significand * b_significand[11:0];
-    s1_product_high <= a_significand * b_significand[23:12];
+    s1_product_low <= product_low[35:12];
+    s1_low_sticky <= product_low[11:0] != 12'd0;
+    s1_product_high <= product_high;
     s1_exponent_sum <= a[30:23] + b[30:23];
     s1_sign <= a[31] ^ b[31];
     s1_nan <= a_nan || b_nan || (a_top && b_zero) || (b_top && a_zero);
@@ -44,22 +52,47 @@ module trsv_fp_mul (
     s1_zero <= a_zero || b_zero;
   end
 
-  // STAGE 2: FULL PRODUCT
-  logic [47:0] product;
-  logic [25:0] s2_product;                  // product bits 47 to 22
+  // STAGE 2: MIDDLE OF THE PRODUCT
+  // Product bits 47 to 36 leave as the high product's top bits and a carry, which stage 3 adds, so the
+  // merge add is 24 bits wide.
+  logic [24:0] middle_sum;                  // product bits 36 to 12 before the top is added
+  logic [9:0]  biased_exponent;             // biased, signed, for a product in [1, 2)
+  logic [9:0]  exponent_candidate [3];
+  logic [11:0] s2_product_top;              // high product bits 35 to 24
+  logic        s2_carry;                    // carry into product bit 36
+  logic        s2_top_ones;                 // high product bits 34 to 24 all set
+  logic [13:0] s2_product_middle;           // product bits 35 to 22
   logic        s2_sticky;                   // OR of product bits 21 to 0
-  logic [9:0]  s2_exponent;                 // biased, signed, for a product in [1, 2)
+  logic [7:0]  s2_exponent;
+  logic [2:0]  s2_overflow;                 // by exponent increment
+  logic [2:0]  s2_underflow;
   logic        s2_sign;
   logic        s2_nan;
   logic        s2_infinite;
   logic        s2_zero;
 
-  assign product = {12'd0, s1_product_low} + {s1_product_high, 12'd0};
+  assign middle_sum = {1'b0, s1_product_high[23:0]} + {1'b0, s1_product_low[35:12]};
+  assign biased_exponent = {1'b0, s1_exponent_sum} - 10'd127;
+
+  // Normalization and rounding raise the exponent by 0, 1 or 2, so the range tests for each are made here.
+  // A zero operand keeps the exponent below 130, so it never reaches the overflow test.
+  always_comb begin
+    for (int i = 0; i < 3; i++) begin
+      exponent_candidate[i] = biased_exponent + 10'(i);
+    end
+  end
 
   always_ff @(posedge clk) begin
-    s2_product <= product[47:22];
-    s2_sticky <= product[21:0] != 22'd0;
-    s2_exponent <= {1'b0, s1_exponent_sum} - 10'd127;
+    s2_product_top <= s1_product_high[35:24];
+    s2_carry <= middle_sum[24];
+    s2_top_ones <= &s1_product_high[34:24];
+    s2_product_middle <= middle_sum[23:10];
+    s2_sticky <= s1_low_sticky || middle_sum[9:0] != 10'd0;
+    s2_exponent <= biased_exponent[7:0];
+    for (int i = 0; i < 3; i++) begin
+      s2_overflow[i] <= !exponent_candidate[i][9] && exponent_candidate[i] >= 10'd255;
+      s2_underflow[i] <= exponent_candidate[i][9] || exponent_candidate[i] == 10'd0;
+    end
     s2_sign <= s1_sign;
     s2_nan <= s1_nan;
     s2_infinite <= s1_infinite;
@@ -67,28 +100,34 @@ module trsv_fp_mul (
   end
 
   // STAGE 3: NORMALIZE AND ROUND
+  logic [10:0] product_top;
+  logic [24:0] product;                     // product bits 46 to 22
+  logic        top_bit;
   logic [22:0] fraction;
   logic        guard;
   logic        sticky;
-  logic [9:0]  normal_exponent;
   logic        round_up;
   logic [23:0] rounded;
-  logic [9:0]  exponent;
+  logic [1:0]  increment;
+  logic [7:0]  exponent;
   logic        overflow;
   logic        underflow;
 
-  assign fraction = s2_product[25] ? s2_product[24:2] : s2_product[23:1];
-  assign guard = s2_product[25] ? s2_product[1] : s2_product[0];
-  assign sticky = s2_sticky || (s2_product[25] && s2_product[0]);
-  assign normal_exponent = s2_exponent + {9'd0, s2_product[25]};
+  assign product_top = s2_product_top[10:0] + {10'd0, s2_carry};
+  assign product = {product_top, s2_product_middle};
+  assign top_bit = s2_product_top[11] ^ (s2_carry && s2_top_ones);
+
+  assign fraction = top_bit ? product[24:2] : product[23:1];
+  assign guard = top_bit ? product[1] : product[0];
+  assign sticky = s2_sticky || (top_bit && product[0]);
   assign round_up = guard && (sticky || fraction[0]);
   assign rounded = {1'b0, fraction} + {23'd0, round_up};
-  assign exponent = normal_exponent + {9'd0, rounded[23]};
 
   // Flush is judged on the rounded exponent, so a product that rounds up to 2^-126 stays normal.
-  // A zero operand keeps the exponent below 130, so it never reaches the overflow test.
-  assign overflow = !exponent[9] && exponent >= 10'd255;
-  assign underflow = exponent[9] || exponent == 10'd0;
+  assign increment = {1'b0, top_bit} + {1'b0, rounded[23]};
+  assign exponent = s2_exponent + {6'd0, increment};
+  assign overflow = increment[1] ? s2_overflow[2] : increment[0] ? s2_overflow[1] : s2_overflow[0];
+  assign underflow = increment[1] ? s2_underflow[2] : increment[0] ? s2_underflow[1] : s2_underflow[0];
 
   always_ff @(posedge clk) begin
     if (s2_nan) begin
@@ -98,7 +137,7 @@ module trsv_fp_mul (
     end else if (s2_zero || underflow) begin
       y <= {s2_sign, 31'd0};
     end else begin
-      y <= {s2_sign, exponent[7:0], rounded[22:0]};
+      y <= {s2_sign, exponent, rounded[22:0]};
     end
   end
 
diff --git a/rtl/trsv_vector_io.sv b/rtl/trsv_vector_io.sv
index 08a8756..6905789 100644
--- a/rtl/trsv_vector_io.sv
+++ b/rtl/trsv_vector_io.sv
@@ -89,31 +89,35 @@ module trsv_vector_io (
   end
 
   // EXCHANGE-IN PIN REGISTERS
-  logic        bxi_take;
   logic        bxi_pin_valid;
+  logic        bxi_valid_pin;               // the valid pin as it was, no reset
+  logic        bxi_ready_sent;              // the ready that went with it
   logic [41:0] bxi_pin_data;
   logic        hold_valid;                  // an older exchange word waits for its bank
   logic [41:0] hold_data;
   logic        hold_next;
 
-  assign bxi_take = bxi_valid & bxi_ready;
-
   // The ready drops for a cycle when a word is held and another may arrive, so that at most one
   // word ever waits. The rhs_done term is a path from the west pins.
   always_ff @(posedge clk) begin
     if (!rst_clk_n) begin
       bxi_ready <= 1'b0;
-      bxi_pin_valid <= 1'b0;
+      bxi_ready_sent <= 1'b0;
     end else begin
       bxi_ready <= ~busy & ~rhs_done & ~(hold_next & bxi_ready);
-      bxi_pin_valid <= bxi_take;
+      bxi_ready_sent <= bxi_ready;
     end
   end
 
+  // The valid pin goes straight to its register, which leaves the pin's hold padding room inside the
+  // exchange budget. The transfer is taken with the ready that was sent beside it.
   always_ff @(posedge clk) begin
+    bxi_valid_pin <= bxi_valid;
     bxi_pin_data <= bxi_data[41:0];
   end
 
+  assign bxi_pin_valid = bxi_valid_pin & bxi_ready_sent;
+
   // WRITE ARBITRATION
   // A beat writes two banks in full words and always goes ahead. An exchange word accepted with it
   // is laid over it when both hit one word and waits a cycle when they hit other words of one bank.
@@ -207,6 +211,8 @@ module trsv_vector_io (
   logic       solution_read_all;
   logic [5:0] exchange_entry;               // next exchange-list entry to read
   logic [2:0] in_flight;                    // words read and not yet sent
+  logic [2:0] in_flight_kept;               // next count if no word is sent
+  logic [2:0] in_flight_sent;               // next count if a word is sent
   logic [9:0] exchange_unknown;
   logic       issue;
   logic       send;
@@ -218,6 +224,10 @@ module trsv_vector_io (
                | ((phase == OUT_EXCHANGE) & (exchange_entry != exchange_count)));
   assign output_done = (phase == OUT_EXCHANGE) & (exchange_entry == exchange_count) & (in_flight == 3'd0);
 
+  // Both next counts are formed ahead of the send, which arrives late from the output pins' ready.
+  assign in_flight_kept = in_flight + 3'(issue);
+  assign in_flight_sent = in_flight_kept - 3'd1;
+
   logic [BANKS-1:0] io_read_enable;
   logic [6:0]       io_read_address;
 
@@ -270,7 +280,7 @@ module trsv_vector_io (
       end else if (issue) begin
         exchange_entry <= exchange_entry + 6'd1;
       end
-      in_flight <= in_flight + 3'(issue) - 3'(send);
+      in_flight <= send ? in_flight_sent : in_flight_kept;
     end
   end
 
@@ -356,6 +366,10 @@ module trsv_vector_io (
   logic         bxo_free;
   logic         bxo_handoff;
   logic [41:0]  bxo_word;
+  logic         bxo_load;                   // a word waits for the pin register
+  logic [41:0]  bxo_next;
+  logic [41:0]  bxo_word_if_ready;
+  logic [41:0]  bxo_word_if_held;
 
   assign port_ready = (phase == OUT_SOLUTION) ? ~sol_spare_valid : ~bxo_spare_valid;
   assign sol_handoff = handoff & (phase == OUT_SOLUTION);
@@ -390,14 +404,19 @@ module trsv_vector_io (
     if (sol_handoff) begin
       sol_spare <= offer;
     end
-    if (bxo_free && (bxo_spare_valid || bxo_handoff)) begin
-      bxo_word <= bxo_spare_valid ? bxo_spare : offer[41:0];
-    end
+    bxo_word <= bxo_ready ? bxo_word_if_ready : bxo_word_if_held;
     if (bxo_handoff) begin
       bxo_spare <= offer[41:0];
     end
   end
 
+  // Both next pin words are formed ahead of bxo_ready, which only selects between them, so that the
+  // exchange's 229 ps inside the block hold the pin's buffers and one mux.
+  assign bxo_load = bxo_spare_valid | bxo_handoff;
+  assign bxo_next = bxo_spare_valid ? bxo_spare : offer[41:0];
+  assign bxo_word_if_ready = bxo_load ? bxo_next : bxo_word;
+  assign bxo_word_if_held = (~bxo_valid & bxo_load) ? bxo_next : bxo_word;
+
   assign bxo_data = {22'd0, bxo_word};
 
   // BANKS
