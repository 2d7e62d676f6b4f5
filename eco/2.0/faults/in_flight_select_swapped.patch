deliberate test bug: the count of words in flight takes the wrong one of its two next values, so it
drops when no word is sent.

--- a/build/source_2_0/rtl/trsv_vector_io.sv
+++ b/build/source_2_0/rtl/trsv_vector_io.sv
@@ -276,7 +276,7 @@
       end else if (issue) begin
         exchange_entry <= exchange_entry + 6'd1;
       end
-      in_flight <= send ? in_flight_sent : in_flight_kept;
+      in_flight <= send ? in_flight_kept : in_flight_sent;
     end
   end
 
