--- a/rtl/bev_ahb_slave.sv
+++ b/rtl/bev_ahb_slave.sv
@@ -33,7 +33,8 @@
   input  logic        x_ack,
   input  logic [31:0] x_rdata,
   input  logic        x_err,
-  input  logic        frame_done_toggle
+  input  logic        frame_done_toggle,
+  input  logic        error_pending
 );
 
   // --------------------------------------------------------------------------
@@ -42,6 +43,7 @@
 
   localparam logic [15:2] ADDR_IRQ_STATUS = 14'h0C02;   // 0x3008
   localparam logic [15:2] ADDR_IRQ_ENABLE = 14'h0C03;   // 0x300C
+  localparam logic [15:2] ADDR_ERROR_IRQ  = 14'h0C0E;   // 0x3038
 
   typedef enum logic [2:0] {
     READY     = 3'd0,
@@ -61,6 +63,8 @@
   logic         done_prev;
   logic         irq_status;
   logic         irq_enable;
+  logic         error_sync;
+  logic         error_enable;
   logic [15:2]  phase_addr;
   logic         phase_write;
   logic         ready_reg;
@@ -86,6 +90,13 @@
     .q     (done_sync)
   );
 
+  sync_2ff #(.WIDTH(1)) u_error_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (error_pending),
+    .q     (error_sync)
+  );
+
   // --------------------------------------------------------------------------
   // Address phase
   // --------------------------------------------------------------------------
@@ -97,13 +108,14 @@
 
   assign accept   = hsel & hready & htrans[1] & hreadyout;
   assign is_table = haddr[15:12] < 4'd3;
-  assign is_local = (haddr[15:2] == ADDR_IRQ_STATUS) | (haddr[15:2] == ADDR_IRQ_ENABLE);
+  assign is_local = (haddr[15:2] == ADDR_IRQ_STATUS) | (haddr[15:2] == ADDR_IRQ_ENABLE) |
+                    (haddr[15:2] == ADDR_ERROR_IRQ);
 
   always_comb begin
     is_mapped = is_table;
     if (haddr[15:8] == 8'h30) begin
       case (haddr[7:6])
-        2'b00:   is_mapped = haddr[5:2] <= 4'hD;
+        2'b00:   is_mapped = haddr[5:2] <= 4'hE;
         2'b01,
         2'b10:   is_mapped = haddr[5:2] < 4'd12;
         default: is_mapped = 1'b0;
@@ -256,7 +268,11 @@
     if (!hresetn) begin
       hrdata <= '0;
     end else if (state == LOCAL) begin
-      hrdata <= {31'd0, (phase_addr == ADDR_IRQ_STATUS) ? irq_status : irq_enable};
+      if (phase_addr == ADDR_ERROR_IRQ) begin
+        hrdata <= {30'd0, error_sync, error_enable};
+      end else begin
+        hrdata <= {31'd0, (phase_addr == ADDR_IRQ_STATUS) ? irq_status : irq_enable};
+      end
     end else if (state == CORE_REQ && ack_sync) begin
       hrdata <= x_rdata;
     end
@@ -269,25 +285,31 @@
   logic done_event;
   logic status_clear;
   logic enable_write;
+  logic error_enable_write;
 
-  assign done_event   = done_sync ^ done_prev;
-  assign status_clear = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_STATUS) & hwdata[0];
-  assign enable_write = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_ENABLE);
+  assign done_event         = done_sync ^ done_prev;
+  assign status_clear       = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_STATUS) & hwdata[0];
+  assign enable_write       = (state == LOCAL) & phase_write & (phase_addr == ADDR_IRQ_ENABLE);
+  assign error_enable_write = (state == LOCAL) & phase_write & (phase_addr == ADDR_ERROR_IRQ);
 
   // A frame-done event in the cycle of a clearing write wins, so no event is lost.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
-      done_prev  <= 1'b0;
-      irq_status <= 1'b0;
-      irq_enable <= 1'b0;
-      irq        <= 1'b0;
+      done_prev    <= 1'b0;
+      irq_status   <= 1'b0;
+      irq_enable   <= 1'b0;
+      error_enable <= 1'b0;
+      irq          <= 1'b0;
     end else begin
       done_prev  <= done_sync;
       irq_status <= done_event | (irq_status & ~status_clear);
       if (enable_write) begin
         irq_enable <= hwdata[0];
       end
-      irq        <= irq_status & irq_enable;
+      if (error_enable_write) begin
+        error_enable <= hwdata[0];
+      end
+      irq        <= (irq_status & irq_enable) | (error_sync & error_enable);
     end
   end
 
--- a/rtl/bev_control.sv
+++ b/rtl/bev_control.sv
@@ -15,6 +15,7 @@
   output logic         x_err,
   input  logic         hrst_core_n,
   output logic         frame_done_toggle,
+  output logic         error_pending,
 
   output logic         frame_start,
   output logic         holdoff,
@@ -378,6 +379,16 @@
     end
   end
 
+  // The fabric side takes this level through a synchronizer, so it comes from
+  // a register. The synchronized hresetn leaves it alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_pending <= 1'b0;
+    end else begin
+      error_pending <= |errors;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Frame sequencer
   // --------------------------------------------------------------------------
--- a/rtl/hepatica_bev.sv
+++ b/rtl/hepatica_bev.sv
@@ -109,6 +109,7 @@
   logic [31:0]           x_rdata;
   logic                  x_err;
   logic                  frame_done_toggle;
+  logic                  error_pending;
 
   logic                  frame_start;
   logic                  holdoff;
@@ -213,7 +214,8 @@
     .x_ack             (x_ack),
     .x_rdata           (x_rdata),
     .x_err             (x_err),
-    .frame_done_toggle (frame_done_toggle)
+    .frame_done_toggle (frame_done_toggle),
+    .error_pending     (error_pending)
   );
 
   bev_control u_control (
@@ -228,6 +230,7 @@
     .x_err             (x_err),
     .hrst_core_n       (hrst_core_n),
     .frame_done_toggle (frame_done_toggle),
+    .error_pending     (error_pending),
     .frame_start       (frame_start),
     .holdoff           (holdoff),
     .blank_start       (blank_start),
