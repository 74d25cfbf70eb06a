--- a/rtl/brx_apb.sv
+++ b/rtl/brx_apb.sv
@@ -246,6 +246,8 @@
   // REGISTERS
   logic        irq_status;
   logic        irq_enable;
+  logic        irq_no_ack_status;
+  logic        irq_no_ack_enable;
   logic        config_dirty;
   logic [15:0] freq;
   logic [15:0] phase;
@@ -265,6 +267,7 @@
       lambda <= 16'h6000;
       qthresh <= 16'h8000;
       irq_enable <= 1'b1;
+      irq_no_ack_enable <= 1'b0;
     end else if (local_write) begin
       case (local_index)
         4'd0: begin
@@ -273,24 +276,41 @@
         end
         4'd2: lambda <= write_data[15:0];
         4'd3: qthresh <= write_data[15:0];
-        4'd5: irq_enable <= write_data[0];
+        4'd5: begin
+          irq_enable <= write_data[0];
+          irq_no_ack_enable <= write_data[1];
+        end
         default: ;
       endcase
     end
   end
 
   // A result that arrives with a write of 1 to IRQ_STATUS leaves the bit set
+  localparam int ACK_BIT = 39;
+
+  logic no_ack_arrived;
+  logic status_write;
+
+  assign no_ack_arrived = result_arrived && !result_word[ACK_BIT];
+  assign status_write = local_write && local_index == 4'd4;
+
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       irq_status <= 1'b0;
+      irq_no_ack_status <= 1'b0;
       apb_irq <= 1'b0;
     end else begin
       if (result_arrived) begin
         irq_status <= 1'b1;
-      end else if (local_write && local_index == 4'd4 && write_data[0]) begin
+      end else if (status_write && write_data[0]) begin
         irq_status <= 1'b0;
       end
-      apb_irq <= irq_status && irq_enable;
+      if (no_ack_arrived) begin
+        irq_no_ack_status <= 1'b1;
+      end else if (status_write && write_data[1]) begin
+        irq_no_ack_status <= 1'b0;
+      end
+      apb_irq <= (irq_status && irq_enable) || (irq_no_ack_status && irq_no_ack_enable);
     end
   end
 
@@ -308,16 +328,20 @@
   end
 
   // NO_ACK COUNT
-  // Results that arrive with ACK = 0, counted from presetn and wrapping at 16 bits
-  localparam int ACK_BIT = 39;
-
+  // Results that arrive with ACK = 0, counted from presetn or the last write
+  // and wrapping at 16 bits. A result at the edge of a write is counted.
   logic [15:0] no_ack_count;
+  logic        no_ack_clear;
+
+  assign no_ack_clear = local_write && local_index == 4'd9;
 
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       no_ack_count <= '0;
-    end else if (result_arrived && !result_word[ACK_BIT]) begin
-      no_ack_count <= no_ack_count + 16'd1;
+    end else if (no_ack_arrived) begin
+      no_ack_count <= (no_ack_clear ? 16'd0 : no_ack_count) + 16'd1;
+    end else if (no_ack_clear) begin
+      no_ack_count <= '0;
     end
   end
 
@@ -347,8 +371,8 @@
       4'd1: local_data = {30'd0, config_dirty || !config_ready, core_in_reset};
       4'd2: local_data = {16'd0, lambda};
       4'd3: local_data = {16'd0, qthresh};
-      4'd4: local_data = {31'd0, irq_status};
-      4'd5: local_data = {31'd0, irq_enable};
+      4'd4: local_data = {30'd0, irq_no_ack_status, irq_status};
+      4'd5: local_data = {30'd0, irq_no_ack_enable, irq_enable};
       4'd6: local_data = {16'd0, freq};
       4'd7: local_data = {16'd0, phase};
       4'd8: local_data = {number, 6'd0, kept, ack, 1'b0, mode};
