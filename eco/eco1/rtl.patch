diff --git a/rtl/ing_stream.sv b/rtl/ing_stream.sv
index e4c06c5..7ce63bf 100644
--- a/rtl/ing_stream.sv
+++ b/rtl/ing_stream.sv
@@ -373,13 +373,19 @@ module ing_stream (
       ctrl   <= 2'd0;
       mu     <= 5'd0;
       lambda <= 5'd0;
-    end else if (register_write) begin
-      case (beat_data[23:16])
-        8'h00: ctrl <= beat_data[1:0];
-        8'h01: mu <= beat_data[4:0];
-        8'h02: lambda <= beat_data[4:0];
-        default: ;
-      endcase
+    end else begin
+      if (register_write) begin
+        case (beat_data[23:16])
+          8'h00: ctrl <= beat_data[1:0];
+          8'h01: mu <= beat_data[4:0];
+          8'h02: lambda <= beat_data[4:0];
+          default: ;
+        endcase
+      end
+      // A committed frame with missing mic beats stops adaptation, and the clear wins over a write.
+      if (count_mic_error) begin
+        ctrl[0] <= 1'b0;
+      end
     end
   end
 
