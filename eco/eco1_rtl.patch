--- a/rtl/brx_apb.sv
+++ b/rtl/brx_apb.sv
@@ -307,6 +307,20 @@
     end
   end
 
+  // NO_ACK COUNT
+  // Results that arrive with ACK = 0, counted from presetn and wrapping at 16 bits
+  localparam int ACK_BIT = 39;
+
+  logic [15:0] no_ack_count;
+
+  always_ff @(posedge pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      no_ack_count <= '0;
+    end else if (result_arrived && !result_word[ACK_BIT]) begin
+      no_ack_count <= no_ack_count + 16'd1;
+    end
+  end
+
   // CONFIGURATION TRANSFER
   // The whole configuration is sent again after every change, after either
   // reset, and while the core is in reset, so the core always ends with the
@@ -338,6 +352,7 @@
       4'd6: local_data = {16'd0, freq};
       4'd7: local_data = {16'd0, phase};
       4'd8: local_data = {number, 6'd0, kept, ack, 1'b0, mode};
+      4'd9: local_data = {16'd0, no_ack_count};
       default: ;
     endcase
     if (!local_hit) begin
