deliberate test bug: the exchange-out pin register takes the word meant for a held pin when bxo_ready
is high, and the other way round.

--- a/build/source_2_0/rtl/trsv_vector_io.sv
+++ b/build/source_2_0/rtl/trsv_vector_io.sv
@@ -404,7 +404,7 @@
     if (sol_handoff) begin
       sol_spare <= offer;
     end
-    bxo_word <= bxo_ready ? bxo_word_if_ready : bxo_word_if_held;
+    bxo_word <= bxo_ready ? bxo_word_if_held : bxo_word_if_ready;
     if (bxo_handoff) begin
       bxo_spare <= offer[41:0];
     end
