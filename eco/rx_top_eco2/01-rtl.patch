--- a/rtl/rx_doppler_loop.sv
+++ b/rtl/rx_doppler_loop.sv
@@ -10,6 +10,7 @@
   input  logic [15:0] cfg_kp,
   input  logic [15:0] cfg_ki,
   input  logic [31:0] cfg_threshold,
+  input  logic        hold,
 
   input  logic        load,
   input  logic        load_first,
@@ -539,7 +540,7 @@
       update8_q <= 1'b0;
     end else begin
       c8_q      <= c7_q;
-      update8_q <= update7_q;
+      update8_q <= update7_q && !hold;
     end
   end
 
--- a/rtl/rx_regs.sv
+++ b/rtl/rx_regs.sv
@@ -15,6 +15,7 @@
 
   input  logic        load,
   output logic        freeze,
+  output logic        hold,
   output logic        ratio_pending,
   output logic [17:0] ratio_value,
   output logic [8:0]  cfg_step,
@@ -70,7 +71,7 @@
   localparam logic [7:0] ADDR_MEM_ADDR   = 8'h20;
   localparam logic [7:0] ADDR_MEM_DATA   = 8'h21;
 
-  localparam logic [31:0] ID_VALUE = 32'h5258_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5258_0002;
 
   localparam logic [17:0] RATIO_MIN = 18'd64226;
   localparam logic [17:0] RATIO_MAX = 18'd66846;
@@ -192,10 +193,12 @@
   always_ff @(posedge control_clk or negedge rst_n) begin
     if (!rst_n) begin
       freeze     <= 1'b0;
+      hold       <= 1'b0;
       mem_addr_q <= '0;
     end else begin
       if (acc_addr == ADDR_CONTROL) begin
         freeze <= acc_wdata[0];
+        hold   <= acc_wdata[1];
       end
 
       if (acc_addr == ADDR_MEM_ADDR) begin
@@ -279,7 +282,7 @@
   always_comb begin
     case (acc_addr)
       ADDR_ID:         read_value = ID_VALUE;
-      ADDR_CONTROL:    read_value = {31'd0, freeze};
+      ADDR_CONTROL:    read_value = {30'd0, hold, freeze};
       ADDR_STEP:       read_value = {23'd0, step_q};
       ADDR_CHIRP_FREQ: read_value = {8'd0, chirp_freq_q};
       ADDR_CHIRP_RATE: read_value = {14'd0, chirp_rate_q};
@@ -289,7 +292,7 @@
       ADDR_LOOP_KP:    read_value = {16'd0, kp_q};
       ADDR_LOOP_KI:    read_value = {16'd0, ki_q};
       ADDR_RATIO:      read_value = {14'd0, ratio_value};
-      ADDR_STATUS:     read_value = {27'd0, buffer_full, freeze, ratio_pending, running};
+      ADDR_STATUS:     read_value = {26'd0, hold, buffer_full, freeze, ratio_pending, running};
       ADDR_CUR_RATIO:  read_value = {14'd0, ratio};
       ADDR_LAST_LOW:   read_value = last_low_q;
       ADDR_LAST_SUM:   read_value = last_sum_q;
--- a/rtl/rx_top.sv
+++ b/rtl/rx_top.sv
@@ -103,6 +103,7 @@
   logic        load;
   logic        load_first;
   logic        freeze;
+  logic        hold;
   logic        ratio_pending;
   logic [17:0] ratio_value;
   logic [8:0]  cfg_step;
@@ -147,6 +148,7 @@
     .acc_rdata          (acc_rdata),
     .load               (load),
     .freeze             (freeze),
+    .hold               (hold),
     .ratio_pending      (ratio_pending),
     .ratio_value        (ratio_value),
     .cfg_step           (cfg_step),
@@ -532,6 +534,7 @@
     .cfg_kp            (cfg_kp),
     .cfg_ki            (cfg_ki),
     .cfg_threshold     (cfg_threshold),
+    .hold              (hold),
     .load              (load),
     .load_first        (load_first),
     .ratio_apply       (ratio_pending),
