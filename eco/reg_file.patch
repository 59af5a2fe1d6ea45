--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -51,6 +51,7 @@
 );
 
   localparam logic [31:0] ChipId = 32'h43484B41;
+  localparam logic [31:0] Revision = 32'h00000102;
 
   // Register addresses
   localparam logic [6:0] AddrId = 7'h00;
@@ -66,6 +67,7 @@
   localparam logic [6:0] AddrTplWrite = 7'h0E;
   localparam logic [6:0] AddrWinCount = 7'h10;
   localparam logic [6:0] AddrLatMax = 7'h18;
+  localparam logic [6:0] AddrRevision = 7'h1A;
   localparam logic [6:0] AddrBistCtrl = 7'h1C;
   localparam logic [6:0] AddrBistStatus = 7'h1D;
   localparam logic [6:0] AddrBistCycles = 7'h1E;
@@ -143,7 +145,7 @@
 
   // Control and configuration
   logic       acq_en;
-  logic [2:0] irq_mask;
+  logic [3:0] irq_mask;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -164,7 +166,7 @@
         out_rst <= cmd_data[2];
       end
       if (write_irq_mask) begin
-        irq_mask <= cmd_data[2:0];
+        irq_mask <= cmd_data[3:0];
       end
       if (write_bl_cfg) begin
         bl_thresh <= cmd_data[11:0];
@@ -288,14 +290,14 @@
   end
 
   // Interrupts
-  logic [2:0] irq_status;
-  logic [2:0] irq_set;
+  logic [3:0] irq_status;
+  logic [3:0] irq_set;
   logic       bist_done_seen;
   logic       dropped;
 
   assign dropped = win_drop_pulse | fifo_ovf_pulse | rec_drop_pulse | hist_drop_pulse
                    | frame_ovr_pulse;
-  assign irq_set = {dropped, bist_done & ~bist_done_seen, frame_ready_pulse};
+  assign irq_set = {win_drop_pulse, dropped, bist_done & ~bist_done_seen, frame_ready_pulse};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -305,7 +307,7 @@
     end else begin
       bist_done_seen <= bist_done;
       if (write_irq_status) begin
-        irq_status <= (irq_status & ~cmd_data[2:0]) | irq_set;
+        irq_status <= (irq_status & ~cmd_data[3:0]) | irq_set;
       end else begin
         irq_status <= irq_status | irq_set;
       end
@@ -325,8 +327,8 @@
       AddrId: read_value = ChipId;
       AddrCtrl: read_value = {29'd0, out_rst, fe_rst, acq_en};
       AddrStatus: read_value = {26'd0, status};
-      AddrIrqStatus: read_value = {29'd0, irq_status};
-      AddrIrqMask: read_value = {29'd0, irq_mask};
+      AddrIrqStatus: read_value = {28'd0, irq_status};
+      AddrIrqMask: read_value = {28'd0, irq_mask};
       AddrBlCfg: read_value = {12'd0, bl_shift, 4'd0, bl_thresh};
       AddrTrigThresh: read_value = {20'd0, trig_thresh};
       AddrFitMin: read_value = {14'd0, fit_min};
@@ -334,6 +336,7 @@
       7'h0A, 7'h0B, 7'h0C, 7'h0D: read_value = tpl_row[cmd_addr[1:0] - 2'd2];
       7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17: read_value = counters[cmd_addr[2:0]];
       AddrLatMax: read_value = {25'd0, latency_max};
+      AddrRevision: read_value = Revision;
       AddrBistStatus: read_value = {14'd0, bist_busy, bist_done, 6'd0, bist_fail};
       AddrBistCycles: read_value = bist_cycles;
       AddrBistFault: read_value = {22'd0, bist_fault};
