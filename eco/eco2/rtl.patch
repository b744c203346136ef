--- a/rtl/ing_stream.sv
+++ b/rtl/ing_stream.sv
@@ -121,10 +121,13 @@
   assign word_data = {beat_data, hold};
 
   // READY
-  // A header waits for the idle engine; payload beats are always taken
+  // A header waits for the idle engine; payload beats are always taken. A READBACK header waits
+  // while the reply buffer holds a reply and in the cycle in which a READBACK is decoded, whose
+  // reply enters the buffer at the next edge.
   assign at_header_next = accept ? s_axis_tlast : at_header;
   assign header_free    = ~hist_busy & ~starts_work & ~(accept & s_axis_tlast);
-  assign readback_ok    = reply_empty | (s_axis_tvalid & ~accept & (s_axis_tdata[31:28] != TYPE_READBACK));
+  assign readback_ok    = (reply_empty & ~reply_request)
+                        | (s_axis_tvalid & ~accept & (s_axis_tdata[31:28] != TYPE_READBACK));
   assign ready_next     = ~at_header_next | (header_free & readback_ok);
 
   always_ff @(posedge clk or negedge rst_n) begin
