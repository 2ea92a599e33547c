diff -ru a/rtl/rx_regs.sv b/rtl/rx_regs.sv
--- a/rtl/rx_regs.sv	2026-12-26 00:37:07.641515429 +0000
+++ b/rtl/rx_regs.sv	2026-12-26 00:37:07.884853239 +0000
@@ -71,7 +71,7 @@
   localparam logic [7:0] ADDR_MEM_ADDR   = 8'h20;
   localparam logic [7:0] ADDR_MEM_DATA   = 8'h21;
 
-  localparam logic [31:0] ID_VALUE = 32'h5258_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5258_0003;
 
   localparam logic [17:0] RATIO_MIN = 18'd64226;
   localparam logic [17:0] RATIO_MAX = 18'd66846;
diff -ru a/rtl/rx_sample_buffer.sv b/rtl/rx_sample_buffer.sv
--- a/rtl/rx_sample_buffer.sv	2026-12-26 00:47:09.004179793 +0000
+++ b/rtl/rx_sample_buffer.sv	2026-12-26 00:47:08.987148477 +0000
@@ -111,8 +111,9 @@
   // --------------------------------------------------------------------------
   // Memory commands
   // --------------------------------------------------------------------------
-  // A read of the symbol's buffer takes the cycle. The top never writes the
-  // buffer that a running symbol reads, and a write that did would be lost.
+  // A read of the symbol's buffer takes the cycle, so a write to that buffer
+  // in the cycle of a read is lost. The top never writes the buffer that a
+  // running symbol reads.
   logic       read0;
   logic       read1;
   logic       men0_q;
diff -ru a/rtl/rx_seq.sv b/rtl/rx_seq.sv
--- a/rtl/rx_seq.sv	2026-12-26 00:37:07.642756015 +0000
+++ b/rtl/rx_seq.sv	2026-12-26 00:37:07.884518201 +0000
@@ -229,8 +229,8 @@
       ctl_wr_addr0 <= '0;
       ctl_wr_addr1 <= '0;
     end else begin
-      ctl_wr_addr0 <= (new_write && !new_write_buffer) ? new_write_address : old_write_address;
-      ctl_wr_addr1 <= (new_write && new_write_buffer) ? new_write_address : old_write_address;
+      ctl_wr_addr0 <= (new_write && !new_write_drop && !new_write_buffer) ? new_write_address : old_write_address;
+      ctl_wr_addr1 <= (new_write && !new_write_drop && new_write_buffer) ? new_write_address : old_write_address;
     end
   end
 
@@ -355,13 +355,15 @@
     end
   end
 
+  // Every completion names the older frame: the other buffer's while that
+  // one waits full, else its own.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       older_q <= 1'b0;
-    end else if (old_done && (state_q[!old_write_buffer] != FULL)) begin
-      older_q <= old_write_buffer;
-    end else if (new_done && (state_q[!new_write_buffer] != FULL)) begin
-      older_q <= new_write_buffer;
+    end else if (old_done) begin
+      older_q <= (state_q[!old_write_buffer] == FULL) ? !old_write_buffer : old_write_buffer;
+    end else if (new_done) begin
+      older_q <= (state_q[!new_write_buffer] == FULL) ? !new_write_buffer : new_write_buffer;
     end
   end
 
