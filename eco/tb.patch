diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -116,12 +116,18 @@
                                                    and scattered node coordinates
 ``test=evidence``       evidence  random, L = 150  five frames, decay, roll both ways
                                                    through all four grid macros
-``test=tblerr_ahb``     tblerr    ready, L = 2     table error, register and bus checks
-``test=core_reset``     main      L = 240, then    late returns and a core reset in
-                                  random           mid-frame, then case main from an empty
-                                                   grid
-``test=fabric_reset``   main      random, L = 100  hresetn in mid-frame and when idle
-``test=both_resets``    main      random           both resets from a random state
+``test=tblerr_ahb``     tblerr    ready, L = 2     table error, register and bus checks,
+                                                   error interrupt from TABLE and
+                                                   NONE_OUTSTANDING, frame done with an
+                                                   error pending
+``test=core_reset``     main      L = 240, then    persistent LATE and its interrupt, a
+                                  random           core reset in mid-frame and one while
+                                                   idle with an error pending, then case
+                                                   main from an empty grid
+``test=fabric_reset``   main      random, L = 100  hresetn in mid-frame, when idle and
+                                                   with an error pending
+``test=both_resets``    main      random           both resets from a random state, and
+                                                   again with an error pending
 ``test=xfer_reset``     none      none             a reset in each cycle of a transfer
 ======================  ========  ===============  ========================================
 
@@ -131,8 +137,10 @@
 ``tblerr_ahb`` checks the reset value of every register, the stored width and
 limits of each field (FRAME_BANDS 0 stores 1 and above 64 stores 64), that
 writes to read-only registers are ignored with OKAY, and the write-one-to-clear
-registers. A halfword, byte or doubleword transfer and ten unmapped addresses
-must get ERROR. A sequence with BUSY and IDLE transfers and two transfers to a
+registers. ERROR_IRQ must store ENABLE alone, and a write to PENDING or to the
+reserved bits must be ignored. A halfword, byte or doubleword transfer and ten
+unmapped addresses (0x3038 is no longer one of them) must get ERROR, and so must
+ERROR_IRQ in every size but a word, which must leave it unchanged. A sequence with BUSY and IDLE transfers and two transfers to a
 second slave, which holds ``hready`` low for three cycles, must leave the block's
 registers right. START and a config write during the hold-off must get ERROR.
 The whole table (1536 words) is loaded and read back. While the frame is active,
@@ -148,11 +156,13 @@
 asserted and released at arbitrary points of core_clk. ``hresetn`` is asserted
 and released 1 ns after an hclk edge, as a synchronous fabric reset.
 
-``core_reset`` starts a frame with L = 240 and, in its second band, moves every
-pending return 24 cycles later, so that about 264 beats are outstanding.
-ERRORS must then read LATE alone. The outputs are not judged from there on,
-because the interface specification leaves them undefined until the next core
-reset. The core reset follows, with about 240 returns in flight. The
+``core_reset`` starts a frame with L = 240 and, in its second band, holds back
+every return until more than 256 beats are outstanding. ERRORS must then read
+LATE alone. The outputs are not judged from there on, because the interface
+specification leaves them undefined until the next core reset. The error
+interrupt checks of section 4.5 follow, and the fetch-engine model then drops
+all but the newest 240 beats and returns those. The core reset follows, with
+about 240 returns in flight and LATE pending. The
 fetch-engine model is not reset and keeps returning them. During the reset,
 core-side accesses must get ERROR and IRQ_ENABLE must keep its value. The first
 access is sampled at the first hclk edge after the release and must get ERROR,
@@ -161,14 +171,21 @@
 release, and none may produce output. A return with no request behind it is
 registered at core_clk edge 259 after the release, the first edge after the
 hold-off, so ERRORS must read NONE_OUTSTANDING alone (the reset cleared LATE).
-The next frame must equal frame 0 of case main, so the evidence grid, the gains
-and the predictor must have been cleared.
+A second core reset, while idle with NONE_OUTSTANDING pending, is followed by an
+ERROR_IRQ read sampled at the first hclk edge after the release, which must get
+OKAY after one wait state with ENABLE kept and PENDING at 0. The next frame must
+equal frame 0 of case main, so the evidence grid, the gains and the predictor
+must have been cleared.
 
 ``fabric_reset`` asserts ``hresetn`` two cycles into a core-side read in
 mid-frame. The read is abandoned. The first access, in the first hclk cycle
 after the release, must get OKAY with the active state, and the frame must
 complete with all outputs matching. A second ``hresetn`` while idle, after one
-completed frame, must not raise a frame-done interrupt.
+completed frame, must not raise a frame-done interrupt. Two more ``hresetn``
+pulses follow with ENABLE set and NONE_OUTSTANDING pending. After the first, an
+ERROR_IRQ read sampled at the first hclk edge must return 0 and the next one
+PENDING alone, ERRORS must still hold the error and ``irq`` must stay low. After
+the second, the read sampled at the second edge must return PENDING.
 
 ``both_resets`` first makes a random state: random register writes, random
 writes to the unused table words, and an unchecked frame of random height with
@@ -177,7 +194,10 @@
 is registered at core_clk edge 258 after the release, the last edge of the
 hold-off, and must be dropped without an error. The first access is judged as
 in ``core_reset``, every register must read its reset value (ERRORS included),
-and the next frame must equal frame 0 of case main.
+and the next frame must equal frame 0 of case main. Both resets are then
+applied again while idle, with ENABLE set and NONE_OUTSTANDING pending. The
+ERROR_IRQ read sampled at the first hclk edge after the release must return 0,
+and after the hold-off ERRORS, ERROR_IRQ and ``irq`` must be 0.
 
 The edges are counted from the rise of ``core_rst_n``, edge 1 being the first
 core_clk edge that sees it high. The core leaves reset at edge 2 and holds off
@@ -270,6 +290,48 @@
 0.2 s, so the first frame was held at 16 bands, which leaves about 9 s of the
 limit free.
 
+4.5 Error interrupt
+-------------------
+
+``irq`` is recorded just after every hclk edge, so a bound is judged at its own
+edge even when the test reaches it later. The hclk edges of a bound are counted
+as in *Hepatica-BEV Interface*, section 5.2, edge 1 being the first edge after
+the event. Where a bound names PENDING, an ERROR_IRQ read is issued so that its
+address phase is sampled at exactly that edge, and the bench fails if it is
+sampled at any other. The following cases are checked.
+
+==========================================  ==============  ============================================
+Case                                        Run             Check
+==========================================  ==============  ============================================
+NONE_OUTSTANDING set, ENABLE 1 and 0        tblerr_ahb      PENDING 1 at edge 5, ``irq`` at edge 6
+                                                            equal to ENABLE, and low throughout with
+                                                            ENABLE at 0
+LATE set, ENABLE 1 and 0                    core_reset      as above
+TABLE set in mid-frame                      tblerr_ahb      ``irq`` rises, STATUS reads the active
+                                                            state, IRQ_STATUS 0 and ERROR_IRQ 3
+ERRORS cleared, cause gone                  tblerr_ahb,     PENDING 0 at edge 1 after the write
+                                            core_reset,     completes, ``irq`` low at edge 2
+                                            fabric_reset
+TABLE and LATE cleared while they persist   tblerr_ahb,     the bit reads set again, ``irq`` stays
+                                            core_reset      high until ENABLE is cleared
+Clear in the cycle that sets LATE           core_reset      six clears while a beat is issued in every
+                                                            cycle, each must leave LATE set
+ENABLE cleared and set again                tblerr_ahb,     ``irq`` follows one hclk cycle after the
+                                            core_reset      data phase
+Frame done with TABLE pending               tblerr_ahb      ``irq`` stays high from its rise through
+                                                            the frame done and the IRQ_STATUS clear,
+                                                            and falls only with the ERRORS clear
+Core reset with LATE pending                core_reset      PENDING 0 at edge 5 after the assertion,
+                                                            ``irq`` low at edge 6
+==========================================  ==============  ============================================
+
+The event of a rising bound is taken at the port: the core_clk edge that
+registers the stray return, or the handshake that brings the outstanding count
+above 256. The ERRORS bit is set at that edge or later, so these bounds are at
+least as strict as the specification's. The TABLE error has no port event, so
+its bounds are counted from the end of the ERRORS read that sees it set again,
+which is later than the setting edge.
+
 5. Fetch-engine model
 =====================
 
@@ -331,6 +393,14 @@
 the block is selected. After the LATE error of ``core_reset`` the outputs are
 not compared, and the frame is cut by the core reset.
 
+The error interrupt bounds of section 4.5 that start from an error are counted
+from the port event, which comes before the setting edge by the block's own
+delay (one core_clk cycle in the present RTL). A block that used the full bound
+after the setting edge could therefore fail them. The rise of PENDING and ``irq`` for a TABLE error is judged
+from a read after the setting edge, so a slow rise is found only within that
+slack. The rise of ``irq`` in the frame-done case with an error pending is not
+timed.
+
 8. Known weaknesses
 ===================
 
diff -ruN a/tb/bev_tb_ahb_master.sv b/tb/bev_tb_ahb_master.sv
--- a/tb/bev_tb_ahb_master.sv
+++ b/tb/bev_tb_ahb_master.sv
@@ -45,6 +45,7 @@
   logic [31:0] result_rdata        [DEPTH];
   int          result_waits        [DEPTH];
   realtime     result_address_time [DEPTH];
+  realtime     result_end_time     [DEPTH];
 
   int          errors;
   longint      completed;
@@ -76,6 +77,7 @@
     result_rdata[list_count]        = '0;
     result_waits[list_count]        = 0;
     result_address_time[list_count] = 0.0;
+    result_end_time[list_count]     = 0.0;
     list_count++;
   endtask
 
@@ -94,26 +96,57 @@
     hwdata = '0;
   end
 
+  // The bus is driven from a forked process, because the simulator suspends a
+  // task at each delayed nonblocking assignment. Every input then changes
+  // DRIVE_DELAY after the call.
   task automatic drive_address(input int index);
-    hsel   <= #(DRIVE_DELAY) !list_other[index];
-    haddr  <= #(DRIVE_DELAY) list_addr[index];
-    htrans <= #(DRIVE_DELAY) list_trans[index];
-    hwrite <= #(DRIVE_DELAY) list_write[index];
-    hsize  <= #(DRIVE_DELAY) list_size[index];
-    hburst <= #(DRIVE_DELAY) list_burst[index];
-    hprot  <= #(DRIVE_DELAY) list_prot[index];
+    fork
+      automatic logic        select   = !list_other[index];
+      automatic logic [15:0] address  = list_addr[index];
+      automatic logic [1:0]  trans    = list_trans[index];
+      automatic logic        write    = list_write[index];
+      automatic logic [2:0]  size     = list_size[index];
+      automatic logic [2:0]  burst    = list_burst[index];
+      automatic logic [3:0]  prot     = list_prot[index];
+      begin
+        #(DRIVE_DELAY);
+        hsel   = select;
+        haddr  = address;
+        htrans = trans;
+        hwrite = write;
+        hsize  = size;
+        hburst = burst;
+        hprot  = prot;
+      end
+    join_none
   endtask
 
   task automatic drive_idle();
-    hsel   <= #(DRIVE_DELAY) 1'b1;
-    htrans <= #(DRIVE_DELAY) TRANS_IDLE;
-    hwrite <= #(DRIVE_DELAY) 1'b0;
-    hburst <= #(DRIVE_DELAY) 3'd0;
+    fork
+      begin
+        #(DRIVE_DELAY);
+        hsel   = 1'b1;
+        htrans = TRANS_IDLE;
+        hwrite = 1'b0;
+        hburst = 3'd0;
+      end
+    join_none
+  endtask
+
+  task automatic drive_wdata(input int index);
+    fork
+      automatic logic [31:0] data = list_wdata[index];
+      begin
+        #(DRIVE_DELAY);
+        hwdata = data;
+      end
+    join_none
   endtask
 
   // Runs the list back to back, address phase of one transfer over the data
   // phase of the one before. With aligned set the caller stands just after a
   // rising edge of hclk, so the first address phase starts in this cycle.
+  // Returns DRIVE_DELAY after the edge that ends the last transfer.
   task automatic run(input bit aligned = 1'b0);
     int address_index;
     int data_index;
@@ -138,6 +171,7 @@
       if (!hresetn) begin
         drive_idle();
         in_data_phase    = 1'b0;
+        #(DRIVE_DELAY);
         return;
       end
 
@@ -146,6 +180,7 @@
           result_resp[data_index]  = hresp ? RESP_ERROR : RESP_OKAY;
           result_rdata[data_index] = hrdata;
           result_waits[data_index] = stall;
+          result_end_time[data_index] = $realtime;
           completed++;
           if (!list_write[data_index] && !list_other[data_index] &&
               list_trans[data_index] == TRANS_NONSEQ && !hresp && $isunknown(hrdata)) begin
@@ -159,7 +194,7 @@
           result_address_time[address_index] = $realtime;
         data_index = address_index;
         if (data_index >= 0)
-          hwdata <= #(DRIVE_DELAY) list_wdata[data_index];
+          drive_wdata(data_index);
         stall = 0;
         if (next_index < list_count) begin
           drive_address(next_index);
@@ -178,10 +213,14 @@
                    $realtime, list_addr[data_index], stall);
           drive_idle();
           in_data_phase    = 1'b0;
+          #(DRIVE_DELAY);
           return;
         end
       end
     end
+
+    // Callers sample the block's outputs once its flops have settled.
+    #(DRIVE_DELAY);
   endtask
 
   task automatic single(input bit write, input logic [15:0] address, input logic [31:0] data,
diff -ruN a/tb/bev_tb_fetch_engine.sv b/tb/bev_tb_fetch_engine.sv
--- a/tb/bev_tb_fetch_engine.sv
+++ b/tb/bev_tb_fetch_engine.sv
@@ -89,6 +89,42 @@
     last_return_edge += longint'(edges);
   endtask
 
+  // While set, no return is sent and every pending one moves back an edge
+  // at each edge. ready_low holds fe_req_ready low.
+  bit hold_returns;
+  bit ready_low;
+
+  // Keeps the newest returns and sends them on consecutive edges from the
+  // given number of edges on. The others are lost, as by a fetch engine that
+  // was restarted, so the block still counts them as outstanding.
+  task automatic restart_returns(input int keep, input int offset);
+    while (pending_edge.size() > keep) begin
+      void'(pending_request.pop_front());
+      void'(pending_edge.pop_front());
+      void'(pending_current.pop_front());
+      void'(pending_image.pop_front());
+    end
+    foreach (pending_edge[i])
+      pending_edge[i] = edge_number + longint'(offset + i);
+    last_return_edge = (pending_edge.size() > 0) ? pending_edge[$] : edge_number;
+    hold_returns     = 1'b0;
+  endtask
+
+  // Beats outstanding as the block counts them, and the first edge after
+  // arm_late at which the count passed 256
+  longint  outstanding;
+  bit      late_seen;
+  realtime late_time;
+
+  task automatic arm_late();
+    late_seen = 1'b0;
+  endtask
+
+  // Stray returns registered by the block, and the edge of the last one
+  int      strays_registered;
+  realtime stray_time;
+  bit      stray_driven;
+
   task automatic clear_counts();
     handshakes    = 0;
     returns       = 0;
@@ -151,6 +187,25 @@
       $display("[%0.1f ns] CHECK FAILED: fe_req_valid not low during core reset", $realtime);
     end
 
+    // Outstanding count and stray returns at this edge
+    if (stray_driven) begin
+      strays_registered++;
+      stray_time   = $realtime;
+      stray_driven = 1'b0;
+    end
+    if (!core_rst_n) begin
+      outstanding = 0;
+    end else begin
+      if (fe_req_valid === 1'b1 && fe_req_ready)
+        outstanding++;
+      if (fe_ret_valid && ret_current)
+        outstanding--;
+      if (!late_seen && outstanding > longint'(MAX_LATENCY)) begin
+        late_seen = 1'b1;
+        late_time = $realtime;
+      end
+    end
+
     // Handshake
     if (core_rst_n && fe_req_valid === 1'b1 && fe_req_ready) begin
       if ($isunknown(fe_req_data)) begin
@@ -181,6 +236,11 @@
       stray_pending = 1'b1;
       stray_edge    = 0;
     end
+    if (hold_returns) begin
+      foreach (pending_edge[i])
+        pending_edge[i]++;
+      last_return_edge++;
+    end
     if (pending_edge.size() > 0 && pending_edge[0] <= edge_number) begin
       errors++;
       $display("[%0.1f ns] CHECK FAILED: fetch model missed a return edge", $realtime);
@@ -205,11 +265,15 @@
       fe_ret_valid <= #(DRIVE_DELAY) stray_pending;
       fe_ret_data  <= #(DRIVE_DELAY) junk;
       ret_current  <= #(DRIVE_DELAY) 1'b0;
+      stray_driven  = stray_pending;
       stray_pending = 1'b0;
     end
 
     // Ready for the next edge
-    fe_req_ready <= #(DRIVE_DELAY) ready_random ? (int'(draw() % 100) < ready_percent) : 1'b1;
+    if (ready_low)
+      fe_req_ready <= #(DRIVE_DELAY) 1'b0;
+    else
+      fe_req_ready <= #(DRIVE_DELAY) ready_random ? (int'(draw() % 100) < ready_percent) : 1'b1;
   end
 
 endmodule
diff -ruN a/tb/bev_tb_pkg.sv b/tb/bev_tb_pkg.sv
--- a/tb/bev_tb_pkg.sv
+++ b/tb/bev_tb_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [15:0] ADDR_FRAME_COUNT = 16'h302C;
   localparam logic [15:0] ADDR_ERRORS      = 16'h3030;
   localparam logic [15:0] ADDR_ROLL        = 16'h3034;
+  localparam logic [15:0] ADDR_ERROR_IRQ   = 16'h3038;
   localparam logic [15:0] ADDR_GAIN_SEED   = 16'h3040;
   localparam logic [15:0] ADDR_GAIN_CUR    = 16'h3080;
 
diff -ruN a/tb/hepatica_bev_tb.sv b/tb/hepatica_bev_tb.sv
--- a/tb/hepatica_bev_tb.sv
+++ b/tb/hepatica_bev_tb.sv
@@ -220,6 +220,94 @@
       fail("irq not low during hresetn");
   end
 
+  // irq is sampled half a nanosecond after every hclk edge, and each change is
+  // kept with the time of its edge, so that a bound can be judged afterwards.
+  realtime irq_change_time  [$];
+  logic    irq_change_value [$];
+  logic    irq_last        = 1'bx;
+  realtime hclk_first_edge = -1.0;
+
+  always @(posedge hclk) begin
+    realtime edge_time;
+    edge_time = $realtime;
+    if (hclk_first_edge < 0.0)
+      hclk_first_edge = edge_time;
+    #0.5;
+    if (irq !== irq_last) begin
+      irq_change_time.push_back(edge_time);
+      irq_change_value.push_back(irq);
+      irq_last = irq;
+    end
+  end
+
+  // Time of hclk edge k after a moment, the first edge later than it being 1
+  function automatic realtime edge_after(input realtime moment, input int k);
+    longint first_ps;
+    longint moment_ps;
+    longint period_ps;
+    longint passed;
+    first_ps  = longint'(hclk_first_edge * 1000.0);
+    moment_ps = longint'(moment * 1000.0);
+    period_ps = longint'(HCLK_PERIOD * 1000.0);
+    passed    = (moment_ps < first_ps) ? 0 : (moment_ps - first_ps) / period_ps + 1;
+    return real'(first_ps + (passed + longint'(k) - 1) * period_ps) / 1000.0;
+  endfunction
+
+  function automatic bit same_edge(input realtime time_a, input realtime time_b);
+    return time_a > time_b - 0.001 && time_a < time_b + 0.001;
+  endfunction
+
+  // irq as sampled just after the hclk edge at edge_time
+  function automatic logic irq_after(input realtime edge_time);
+    logic value;
+    value = 1'bx;
+    foreach (irq_change_time[i])
+      if (irq_change_time[i] < edge_time + 0.001)
+        value = irq_change_value[i];
+    return value;
+  endfunction
+
+  function automatic int irq_changes(input realtime from_time, input realtime to_time);
+    int count;
+    count = 0;
+    foreach (irq_change_time[i])
+      if (irq_change_time[i] > from_time + 0.001 && irq_change_time[i] < to_time + 0.001)
+        count++;
+    return count;
+  endfunction
+
+  // Returns in the hclk cycle that the edge at edge_time starts, early enough
+  // for an aligned transfer to be sampled at the edge after it
+  task automatic wait_edge(input realtime edge_time);
+    if ($realtime > edge_time + HCLK_PERIOD - 2.0 * DRIVE_DELAY)
+      fail($sformatf("the test reached %0.1f ns, too late in the hclk cycle from %0.1f ns that it had to wait for",
+                     $realtime, edge_time));
+    while ($realtime < edge_time - 0.001)
+      @(posedge hclk);
+  endtask
+
+  task automatic irq_check(input realtime edge_time, input logic value, input string what);
+    if ($realtime < edge_time + 1.0)
+      #(edge_time + 1.0 - $realtime);
+    if (irq_after(edge_time) !== value)
+      fail($sformatf("%s: irq %b after the hclk edge at %0.1f ns, expected %b", what,
+                     irq_after(edge_time), edge_time, value));
+  endtask
+
+  // irq must hold its value from the edge at from_time to the edge at to_time.
+  task automatic irq_steady(input realtime from_time, input realtime to_time, input logic value,
+                            input string what);
+    if ($realtime < to_time + 1.0)
+      #(to_time + 1.0 - $realtime);
+    if (irq_after(from_time) !== value || irq_changes(from_time, to_time) != 0)
+      fail($sformatf("%s: irq did not stay %b from %0.1f to %0.1f ns", what, value, from_time,
+                     to_time));
+  endtask
+
+  function automatic realtime last_edge_now();
+    return edge_after($realtime, 0);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Bus access helpers
   // ---------------------------------------------------------------------------
@@ -263,6 +351,100 @@
       fail($sformatf("read 0x%04h got %s", address, resp_name(resp)));
   endtask
 
+  // IRQ_STATUS, IRQ_ENABLE and ERROR_IRQ answer OKAY after one wait state.
+  task automatic local_write(input logic [15:0] address, input logic [31:0] data,
+                             input bit aligned = 1'b0);
+    int resp;
+    bus_write(address, data, resp, aligned);
+    if (resp != RESP_OKAY || u_ahb.result_waits[0] != 1)
+      fail($sformatf("write 0x%04h = %08h got %s after %0d wait states, expected OKAY after 1",
+                     address, data, resp_name(resp), u_ahb.result_waits[0]));
+  endtask
+
+  task automatic local_read(input logic [15:0] address, input logic [31:0] expected,
+                            input string what = "", input bit aligned = 1'b0);
+    int          resp;
+    logic [31:0] data;
+    bus_read(address, data, resp, aligned);
+    if (resp != RESP_OKAY || u_ahb.result_waits[0] != 1)
+      fail($sformatf("%sread 0x%04h got %s after %0d wait states, expected OKAY after 1", what,
+                     address, resp_name(resp), u_ahb.result_waits[0]));
+    else if (data !== expected)
+      fail($sformatf("%sread 0x%04h = %08h, expected %08h", what, address, data, expected));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Error interrupt bounds
+  // ---------------------------------------------------------------------------
+
+  // ERROR_IRQ read whose address phase is sampled at the hclk edge at edge_time
+  task automatic error_irq_read_at(input realtime edge_time, input logic [31:0] expected,
+                                   input string what);
+    wait_edge(edge_time - HCLK_PERIOD);
+    local_read(ADDR_ERROR_IRQ, expected, {what, ": "}, 1'b1);
+    if (!same_edge(u_ahb.result_address_time[0], edge_time))
+      fail($sformatf("%s: ERROR_IRQ read sampled at %0.1f ns, not at the hclk edge at %0.1f ns",
+                     what, u_ahb.result_address_time[0], edge_time));
+  endtask
+
+  // A bit of ERRORS set at the core_clk edge at set_time. The set edge is taken
+  // as that of the port event that causes it, which is the earliest it can be.
+  task automatic error_rise_bound(input realtime set_time, input logic enable, input string what);
+    error_irq_read_at(edge_after(set_time, 5), {30'd0, 1'b1, enable}, what);
+    irq_check(edge_after(set_time, 6), enable, what);
+  endtask
+
+  // ERRORS write that clears every set bit
+  task automatic clear_errors_bound(input logic [31:0] flags, input logic enable, input string what);
+    realtime done_time;
+    write_check(ADDR_ERRORS, flags);
+    done_time = u_ahb.result_end_time[0];
+    error_irq_read_at(edge_after(done_time, 1), {31'd0, enable}, what);
+    irq_check(edge_after(done_time, 2), 1'b0, what);
+  endtask
+
+  // ENABLE write, which irq follows one hclk cycle after the data phase
+  task automatic error_enable_write(input logic enable, input logic irq_expected,
+                                    input string what);
+    local_write(ADDR_ERROR_IRQ, {31'd0, enable});
+    irq_check(edge_after(u_ahb.result_end_time[0], 1), irq_expected, what);
+  endtask
+
+  task automatic wait_stray(input int strays_seen);
+    int waited;
+    waited = 0;
+    while (u_fetch.strays_registered == strays_seen && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (u_fetch.strays_registered == strays_seen)
+      fail("stray return not sent");
+  endtask
+
+  // One return with no beat outstanding, and its rise bound
+  task automatic stray_error(input logic enable, input string what);
+    int strays_seen;
+    strays_seen = u_fetch.strays_registered;
+    u_fetch.send_stray_return();
+    wait_stray(strays_seen);
+    error_rise_bound(u_fetch.stray_time, enable, what);
+  endtask
+
+  // Returns held back until more than 256 beats are outstanding
+  task automatic stop_returns_until_late(output realtime set_time);
+    int waited;
+    u_fetch.arm_late();
+    u_fetch.hold_returns = 1'b1;
+    waited = 0;
+    while (!u_fetch.late_seen && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!u_fetch.late_seen)
+      fail("the outstanding count did not pass 256 with the returns stopped");
+    set_time = u_fetch.late_time;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Case files
   // ---------------------------------------------------------------------------
@@ -558,19 +740,31 @@
       write_check(ADDR_CONTROL, 32'd1);
   endtask
 
+  // With error_pending set, irq is already high for an error, so IRQ_STATUS is
+  // polled for the frame-done event and irq must stay high after its clear.
   task automatic complete_frame(input string case_name, input int frame,
-                                input real cycles_per_cell = 1.0);
-    longint limit;
-    longint beats;
-    longint waited;
+                                input real cycles_per_cell = 1.0, input bit error_pending = 1'b0);
+    longint      limit;
+    longint      beats;
+    longint      waited;
+    logic [31:0] done_flag;
 
     limit  = longint'((real'(frame_cells[frame]) * cycles_per_cell + 60000.0) * period_ns / 10.0);
     waited = 0;
-    while (irq !== 1'b1 && waited < limit) begin
-      @(posedge hclk);
-      waited++;
+    if (error_pending) begin
+      done_flag = '0;
+      while (done_flag !== 32'd1 && waited < limit) begin
+        read_value(ADDR_IRQ_STATUS, done_flag);
+        waited += 2;
+      end
+    end else begin
+      while (irq !== 1'b1 && waited < limit) begin
+        @(posedge hclk);
+        waited++;
+      end
+      done_flag = {31'd0, irq};
     end
-    if (irq !== 1'b1)
+    if (done_flag !== 32'd1)
       fail($sformatf("no frame-done interrupt for %s frame %0d (%0d cells, %0d evidence words seen)",
                      case_name, frame, u_score.cell_count, u_score.ev_count));
     u_score.finish_frame(frame);
@@ -584,8 +778,9 @@
     read_check(ADDR_IRQ_STATUS, 32'd1);
     write_check(ADDR_IRQ_STATUS, 32'd1);
     repeat (3) @(posedge hclk);
-    if (irq !== 1'b0)
-      fail("irq still high after IRQ_STATUS was cleared");
+    if (irq !== error_pending)
+      fail(error_pending ? "irq fell when IRQ_STATUS was cleared with an error pending"
+                         : "irq still high after IRQ_STATUS was cleared");
     $display("[%0.1f ns] %s frame %0d done: %0d cells, %0d evidence words, latency %0d to %0d",
              $realtime, case_name, frame, u_score.cell_count, u_score.ev_count,
              u_score.latency_min, u_score.latency_max);
@@ -690,6 +885,7 @@
     read_check(ADDR_STATUS, 32'd1);
     read_check(ADDR_IRQ_STATUS, 32'd0);
     read_check(ADDR_IRQ_ENABLE, 32'd0);
+    read_check(ADDR_ERROR_IRQ, 32'd0);
     read_check(ADDR_FRAME_BANDS, 32'd64);
     read_check(ADDR_DECAY, 32'hF0);
     read_check(ADDR_FILL, {2'b00, 10'd64, 10'd512, 10'd512});
@@ -736,6 +932,21 @@
     write_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
     read_check(ADDR_IRQ_ENABLE, 32'd1);
     write_check(ADDR_IRQ_ENABLE, 32'd0);
+
+    // ERROR_IRQ with no error: ENABLE is stored, PENDING ignores writes
+    local_write(ADDR_ERROR_IRQ, 32'hFFFF_FFFF);
+    local_read(ADDR_ERROR_IRQ, 32'd1);
+    local_write(ADDR_ERROR_IRQ, 32'hFFFF_FFFE);
+    local_read(ADDR_ERROR_IRQ, 32'd0);
+    local_write(ADDR_ERROR_IRQ, 32'd1);
+    local_read(ADDR_ERROR_IRQ, 32'd1);
+    if (irq !== 1'b0)
+      fail("irq high with ERROR_IRQ.ENABLE set and no error");
+    local_write(ADDR_ERROR_IRQ, 32'd2);
+    local_read(ADDR_ERROR_IRQ, 32'd0);
+    local_write(ADDR_IRQ_ENABLE, 32'd0);
+    local_read(ADDR_IRQ_ENABLE, 32'd0);
+    local_read(ADDR_IRQ_STATUS, 32'd0);
     for (int i = 0; i < 12; i++)
       write_check(ADDR_GAIN_SEED + 16'(4 * i), 32'hFFFF_F000 | 32'(i * 32'h111 + 1));
     for (int i = 0; i < 12; i++) begin
@@ -778,12 +989,25 @@
       fail($sformatf("doubleword table write got %s", resp_name(resp)));
     read_check(ADDR_DECAY, 32'hF0);
 
+    // ERROR_IRQ in other sizes, which must change nothing
+    for (int size = 0; size < 8; size++)
+      if (size != 2) begin
+        u_ahb.single(1'b1, ADDR_ERROR_IRQ, 32'h1, 1'b0, resp, data, 3'(size));
+        if (resp != RESP_ERROR || u_ahb.result_waits[0] != 1)
+          fail($sformatf("ERROR_IRQ write of size %0d got %s after %0d wait states", size,
+                         resp_name(resp), u_ahb.result_waits[0]));
+        u_ahb.single(1'b0, ADDR_ERROR_IRQ, 32'h0, 1'b0, resp, data, 3'(size));
+        if (resp != RESP_ERROR)
+          fail($sformatf("ERROR_IRQ read of size %0d got %s", size, resp_name(resp)));
+      end
+    local_read(ADDR_ERROR_IRQ, 32'd0);
+
     // Unmapped addresses
-    unmapped = '{16'h3038, 16'h303C, 16'h3070, 16'h307C, 16'h30B0, 16'h30FC, 16'h3100,
+    unmapped = '{16'h3078, 16'h303C, 16'h3070, 16'h307C, 16'h30B0, 16'h30FC, 16'h3100,
                  16'h4000, 16'h8000, 16'hFFFC};
     foreach (unmapped[i])
       read_check(unmapped[i], 32'd0, RESP_ERROR);
-    write_check(16'h3038, 32'h1, RESP_ERROR);
+    write_check(16'h303C, 32'h1, RESP_ERROR);
     write_check(16'hA000, 32'h1, RESP_ERROR);
 
     // IDLE and BUSY with hsel high, then a second slave with wait states
@@ -837,11 +1061,77 @@
                      resp_name(resp)));
   endtask
 
+  // Polls ERRORS until TABLE is set again; returns the end of that read.
+  task automatic wait_table_error(input string what, output realtime seen_time);
+    logic [31:0] flags;
+    int          polls;
+    flags = '0;
+    polls = 0;
+    while (flags !== 32'd1 && polls < 200) begin
+      read_value(ADDR_ERRORS, flags);
+      polls++;
+    end
+    if (flags !== 32'd1)
+      fail($sformatf("%s: ERRORS reads %08h, TABLE not set again", what, flags));
+    seen_time = u_ahb.result_end_time[0];
+  endtask
+
+  // Case tblerr has cells of bad patches in every row, so TABLE is set again
+  // throughout the frame. Returns the edge from which irq must stay high.
+  task automatic table_error_interrupt(output realtime high_from);
+    int          waited;
+    int          resp;
+    logic [31:0] data;
+    realtime     seen_time;
+    realtime     low_from;
+
+    waited = 0;
+    while (irq !== 1'b1 && waited < 20000) begin
+      @(posedge hclk);
+      waited++;
+    end
+    if (irq !== 1'b1)
+      fail("no error interrupt for the table errors of case tblerr");
+    local_read(ADDR_IRQ_STATUS, 32'd0, "TABLE interrupt: ");
+    local_read(ADDR_ERROR_IRQ, 32'd3, "TABLE interrupt: ");
+    read_check(ADDR_ERRORS, 32'd1);
+    bus_read(ADDR_STATUS, data, resp);
+    if (resp != RESP_OKAY || data[2:0] != 3'(STATE_ACTIVE))
+      fail($sformatf("STATUS %08h (%s) at the TABLE interrupt, expected the active state", data,
+                     resp_name(resp)));
+
+    // Cleared, TABLE is set again by the next cell of a bad patch.
+    write_check(ADDR_ERRORS, 32'd1);
+    wait_table_error("TABLE cleared with ENABLE set", seen_time);
+    irq_check(edge_after(seen_time, 6), 1'b1, "TABLE set again");
+
+    error_enable_write(1'b0, 1'b0, "ENABLE cleared with TABLE pending");
+    irq_steady(edge_after(seen_time, 6), u_ahb.result_address_time[0], 1'b1,
+               "TABLE pending before ENABLE was cleared");
+    low_from = edge_after(u_ahb.result_end_time[0], 1);
+    local_read(ADDR_ERROR_IRQ, 32'd2, "ENABLE cleared with TABLE pending: ");
+
+    // With ENABLE clear, TABLE set again raises PENDING and not irq.
+    write_check(ADDR_ERRORS, 32'd1);
+    wait_table_error("TABLE cleared with ENABLE clear", seen_time);
+    error_irq_read_at(edge_after(seen_time, 5), 32'd2, "TABLE set again with ENABLE clear");
+    irq_steady(low_from, last_edge_now(), 1'b0, "TABLE set again with ENABLE clear");
+
+    error_enable_write(1'b1, 1'b1, "ENABLE set with TABLE pending");
+    high_from = edge_after(u_ahb.result_end_time[0], 1);
+    bus_read(ADDR_STATUS, data, resp);
+    if (resp != RESP_OKAY || data[2:0] != 3'(STATE_ACTIVE))
+      fail($sformatf("STATUS %08h (%s): the frame ended before the TABLE checks were done", data,
+                     resp_name(resp)));
+  endtask
+
   task automatic test_tblerr_ahb();
     int          frames;
     logic [31:0] decay_before;
     logic [31:0] seed_before;
     logic [31:0] error_flags;
+    realtime     high_from;
+    realtime     low_from;
 
     start_up(1'b1);
     check_reset_values();
@@ -858,9 +1148,13 @@
     prepare_frame("tblerr", 0, 1'b0, 1'b0);
     read_value(ADDR_DECAY, decay_before);
     read_value(ADDR_GAIN_SEED, seed_before);
+    local_write(ADDR_ERROR_IRQ, 32'd1);
     write_check(ADDR_CONTROL, 32'd1);
     check_busy_refusals(decay_before, seed_before);
-    complete_frame("tblerr", 0);
+    table_error_interrupt(high_from);
+
+    // Frame done with the error pending: irq stays high until both are cleared.
+    complete_frame("tblerr", 0, 1.0, 1'b1);
 
     // Nothing refused above may have changed state.
     read_check(16'(8 * 5), table_words[5][31:0]);
@@ -872,14 +1166,25 @@
       fail($sformatf("ERRORS %08h after case tblerr, TABLE not set", error_flags));
     write_check(ADDR_ERRORS, 32'd0);
     read_check(ADDR_ERRORS, error_flags);
-    write_check(ADDR_ERRORS, error_flags);
+    local_write(ADDR_ERROR_IRQ, 32'hFFFF_FFFD);
+    local_read(ADDR_ERROR_IRQ, 32'd3, "PENDING written 0: ");
+    irq_steady(high_from, last_edge_now(), 1'b1, "frame done and TABLE error together");
+    clear_errors_bound(error_flags, 1'b1, "TABLE cleared after the frame");
     read_check(ADDR_ERRORS, 32'd0);
 
     // A return with nothing outstanding is dropped and flagged.
-    u_fetch.send_stray_return();
-    repeat (4) @(posedge core_clk);
+    stray_error(1'b1, "NONE_OUTSTANDING with ENABLE set");
+    read_check(ADDR_ERRORS, 32'd4);
+    clear_errors_bound(32'd4, 1'b1, "NONE_OUTSTANDING cleared");
+    read_check(ADDR_ERRORS, 32'd0);
+
+    // The same with ENABLE clear: PENDING rises and irq stays low.
+    local_write(ADDR_ERROR_IRQ, 32'd0);
+    low_from = edge_after(u_ahb.result_end_time[0], 1);
+    stray_error(1'b0, "NONE_OUTSTANDING with ENABLE clear");
     read_check(ADDR_ERRORS, 32'd4);
-    write_check(ADDR_ERRORS, 32'd4);
+    clear_errors_bound(32'd4, 1'b0, "NONE_OUTSTANDING cleared with ENABLE clear");
+    irq_steady(low_from, last_edge_now(), 1'b0, "NONE_OUTSTANDING with ENABLE clear");
     read_check(ADDR_ERRORS, 32'd0);
   endtask
 
@@ -903,6 +1208,60 @@
     end
   endtask
 
+  // The fetch engine stops returning in mid-frame, so LATE is set at every
+  // beat issued from then on and any clear of it meets a new one.
+  task automatic late_interrupt();
+    realtime set_time;
+    realtime high_from;
+    realtime low_from;
+    longint  beats;
+    longint  edges;
+    longint  waited;
+
+    local_write(ADDR_ERROR_IRQ, 32'd1);
+    stop_returns_until_late(set_time);
+    error_rise_bound(set_time, 1'b1, "LATE with ENABLE set");
+    high_from = edge_after(set_time, 6);
+    read_check(ADDR_ERRORS, 32'd2);
+
+    beats = u_fetch.handshakes;
+    edges = u_fetch.edge_number;
+    for (int i = 0; i < 6; i++) begin
+      write_check(ADDR_ERRORS, 32'd2);
+      read_check(ADDR_ERRORS, 32'd2);
+    end
+    local_read(ADDR_ERROR_IRQ, 32'd3, "LATE cleared while it persists: ");
+    if (u_fetch.handshakes - beats != u_fetch.edge_number - edges)
+      fail($sformatf("%0d beats in %0d cycles while LATE was cleared, so a clear could miss a new one",
+                     u_fetch.handshakes - beats, u_fetch.edge_number - edges));
+
+    error_enable_write(1'b0, 1'b0, "ENABLE cleared with LATE persisting");
+    irq_steady(high_from, u_ahb.result_address_time[0], 1'b1, "LATE cleared while it persists");
+    low_from = edge_after(u_ahb.result_end_time[0], 1);
+    local_read(ADDR_ERROR_IRQ, 32'd2, "ENABLE cleared with LATE persisting: ");
+
+    // No beat is issued while the count drains below 256, so a clear holds.
+    u_fetch.ready_low    = 1'b1;
+    u_fetch.hold_returns = 1'b0;
+    waited = 0;
+    while (u_fetch.outstanding > 200 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (u_fetch.outstanding > 200)
+      fail($sformatf("%0d beats still outstanding with the returns flowing", u_fetch.outstanding));
+    clear_errors_bound(32'd2, 1'b0, "LATE cleared with no beat issued");
+
+    // LATE again with ENABLE clear: PENDING rises and irq stays low.
+    u_fetch.ready_low = 1'b0;
+    stop_returns_until_late(set_time);
+    error_rise_bound(set_time, 1'b0, "LATE with ENABLE clear");
+    read_check(ADDR_ERRORS, 32'd2);
+    irq_steady(low_from, last_edge_now(), 1'b0, "LATE with ENABLE clear");
+
+    error_enable_write(1'b1, 1'b1, "ENABLE set with LATE pending");
+  endtask
+
   task automatic test_core_reset();
     int          frames;
     int          cut;
@@ -923,14 +1282,14 @@
     cut = draw_range(CELLS_PER_BAND + 1600, 2 * CELLS_PER_BAND - 1600);
     wait_cells(cut);
 
-    // Returns 24 cycles late push the outstanding count to about 264, which
-    // must set ERRORS.LATE. The outputs from there on are undefined.
+    // An outstanding count above 256 must set ERRORS.LATE. The outputs from
+    // there on are undefined. The returns then start again with 240 beats in
+    // flight, and the others are lost.
     u_score.mute();
-    u_fetch.delay_returns(24);
-    repeat (40) @(posedge core_clk);
-    read_check(ADDR_ERRORS, 32'd2);
+    late_interrupt();
+    u_fetch.restart_returns(240, 24);
 
-    // Core reset with about 240 beats in flight
+    // Core reset with about 240 beats in flight and LATE pending
     @(posedge hclk);
     #3.0;
     u_score.disarm();
@@ -941,21 +1300,31 @@
     $display("[%0.1f ns] core reset after %0d cells, %0d returns in flight", $realtime,
              u_score.cell_count, u_fetch.pending_edge.size());
 
-    // Core-side accesses get ERROR, the fabric-side register keeps its value.
+    // Core-side accesses get ERROR, the fabric-side registers keep their
+    // values. The list starts in this cycle, so the ERROR_IRQ read is sampled
+    // at hclk edge 5 after the assertion, by which PENDING must be 0.
     u_ahb.clear();
     u_ahb.add(1'b0, ADDR_STATUS, 32'd0);
     u_ahb.add(1'b0, ADDR_IRQ_ENABLE, 32'd0);
+    u_ahb.add(1'b0, ADDR_ERROR_IRQ, 32'd0);
     u_ahb.add(1'b1, ADDR_DECAY, 32'h12);
     u_ahb.add(1'b0, ADDR_FRAME_COUNT, 32'd0);
-    u_ahb.run();
-    if (u_ahb.result_resp[0] != RESP_ERROR || u_ahb.result_resp[2] != RESP_ERROR ||
-        u_ahb.result_resp[3] != RESP_ERROR)
+    u_ahb.run(1'b1);
+    if (u_ahb.result_resp[0] != RESP_ERROR || u_ahb.result_resp[3] != RESP_ERROR ||
+        u_ahb.result_resp[4] != RESP_ERROR)
       fail($sformatf("core-side accesses during core reset got %s, %s and %s",
-                     resp_name(u_ahb.result_resp[0]), resp_name(u_ahb.result_resp[2]),
-                     resp_name(u_ahb.result_resp[3])));
+                     resp_name(u_ahb.result_resp[0]), resp_name(u_ahb.result_resp[3]),
+                     resp_name(u_ahb.result_resp[4])));
     if (u_ahb.result_resp[1] != RESP_OKAY || u_ahb.result_rdata[1] !== 32'd1)
       fail($sformatf("IRQ_ENABLE during core reset got %s %08h", resp_name(u_ahb.result_resp[1]),
                      u_ahb.result_rdata[1]));
+    if (!same_edge(u_ahb.result_address_time[2], edge_after(assert_time, 5)))
+      fail($sformatf("ERROR_IRQ read during core reset sampled at %0.1f ns, not at edge 5 after %0.1f ns",
+                     u_ahb.result_address_time[2], assert_time));
+    else if (u_ahb.result_resp[2] != RESP_OKAY || u_ahb.result_rdata[2] !== 32'd1)
+      fail($sformatf("ERROR_IRQ at hclk edge 5 of the core reset got %s %08h, expected OKAY 00000001",
+                     resp_name(u_ahb.result_resp[2]), u_ahb.result_rdata[2]));
+    irq_check(edge_after(assert_time, 6), 1'b0, "core reset with LATE pending");
 
     // Release 160 ns after the assertion, 3 ns after an hclk edge, so that
     // the first access is sampled at the first edge after the release.
@@ -988,6 +1357,7 @@
     read_check(ADDR_FRAME_BANDS, 32'd64);
     read_check(ADDR_FRAME_COUNT, 32'd0);
     read_check(ADDR_IRQ_ENABLE, 32'd1);
+    local_read(ADDR_ERROR_IRQ, 32'd1, "after core reset: ");
     wait_holdoff_end();
     if (u_fetch.stale_returns == 0)
       fail("no return arrived after the core reset was released");
@@ -998,10 +1368,40 @@
     repeat (10) @(posedge core_clk);
     if (u_fetch.stray_edge != 0)
       fail("the return at edge 259 after the release was not sent");
+    irq_check(edge_after(u_fetch.stray_time, 6), 1'b1, "NONE_OUTSTANDING after the hold-off");
     read_check(ADDR_ERRORS, 32'd4);
+    local_read(ADDR_ERROR_IRQ, 32'd3);
     write_check(ADDR_ERRORS, 32'd7);
     read_check(ADDR_ERRORS, 32'd0);
 
+    // Core reset while idle with an error pending, and an ERROR_IRQ read in
+    // the first hclk cycle after it
+    stray_error(1'b1, "NONE_OUTSTANDING before the second core reset");
+    @(posedge hclk);
+    #3.0;
+    core_rst_n  = 1'b0;
+    assert_time = $realtime;
+    irq_check(edge_after(assert_time, 6), 1'b0, "core reset while idle with NONE_OUTSTANDING pending");
+    #(assert_time + 156.0 - $realtime);
+    @(posedge hclk);
+    fork
+      begin
+        #3.0;
+        core_rst_n        = 1'b1;
+        core_release_time = $realtime;
+      end
+    join_none
+    bus_read(ADDR_ERROR_IRQ, data, resp, 1'b1);
+    if (release_edge(u_ahb.result_address_time[0]) != 1)
+      fail($sformatf("ERROR_IRQ read sampled at hclk edge %0d after the core reset, expected 1",
+                     release_edge(u_ahb.result_address_time[0])));
+    else if (resp != RESP_OKAY || u_ahb.result_waits[0] != 1 || data !== 32'd1)
+      fail($sformatf("ERROR_IRQ in the first hclk cycle after the core reset got %s %08h after %0d wait states",
+                     resp_name(resp), data, u_ahb.result_waits[0]));
+    wait_holdoff_end();
+    read_check(ADDR_ERRORS, 32'd0);
+    local_read(ADDR_ERROR_IRQ, 32'd1);
+
     u_fetch.configure(1'b1, 1'b1, 0, seed);
     prepare_frame("main", 0, 1'b0);
     complete_frame("main", 0);
@@ -1014,6 +1414,7 @@
     int          first_resp;
     logic [31:0] data;
     logic [31:0] first_data;
+    realtime     release_time;
 
     start_up();
     load_table("main", TABLE_USED_WORDS);
@@ -1069,6 +1470,37 @@
       fail($sformatf("STATUS %08h (%s) after hresetn while idle", data, resp_name(resp)));
     if (irq !== 1'b0)
       fail("irq raised by hresetn while idle");
+
+    // hresetn with an error pending clears ENABLE and the synchronizer behind
+    // PENDING, which reads 0 at the first edge after the release.
+    local_write(ADDR_ERROR_IRQ, 32'd1);
+    stray_error(1'b1, "NONE_OUTSTANDING before hresetn");
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY) 1'b0;
+    repeat (16) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn      = 1'b1;
+    release_time = $realtime;
+    local_read(ADDR_ERROR_IRQ, 32'd0, "first hclk cycle after hresetn: ", 1'b1);
+    if (!same_edge(u_ahb.result_address_time[0], edge_after(release_time, 1)))
+      fail("ERROR_IRQ read after hresetn not sampled at the first edge");
+    local_read(ADDR_ERROR_IRQ, 32'd2, "after hresetn: ");
+    read_check(ADDR_ERRORS, 32'd4);
+    irq_steady(edge_after(release_time, 1), last_edge_now(), 1'b0,
+               "hresetn with NONE_OUTSTANDING pending");
+
+    // From the second edge on PENDING shows the error level again.
+    @(posedge hclk);
+    hresetn <= #(DRIVE_DELAY) 1'b0;
+    repeat (16) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn      = 1'b1;
+    release_time = $realtime;
+    local_read(ADDR_ERROR_IRQ, 32'd2, "second hclk cycle after hresetn: ");
+    if (!same_edge(u_ahb.result_address_time[0], edge_after(release_time, 2)))
+      fail("ERROR_IRQ read after hresetn not sampled at the second edge");
+    error_enable_write(1'b1, 1'b1, "ENABLE set after hresetn with NONE_OUTSTANDING pending");
+    clear_errors_bound(32'd4, 1'b1, "NONE_OUTSTANDING cleared after hresetn");
   endtask
 
   task automatic random_register_writes();
@@ -1150,6 +1582,8 @@
     if (bands < 1 || bands > 2)
       fail($sformatf("FRAME_BANDS reads %0d after random writes", bands));
     cells = int'(bands) * CELLS_PER_BAND;
+    local_write(ADDR_ERROR_IRQ, 32'd1);
+    stray_error(1'b1, "NONE_OUTSTANDING before both resets");
     u_fetch.configure(1'b1, 1'b1, 0, seed);
     u_score.arm(cells, 1'b0, 1'b0);
     u_fetch.clear_counts();
@@ -1164,16 +1598,17 @@
     // Both resets together for exactly 16 hclk cycles
     @(posedge hclk);
     traffic_stop = 1'b1;
-    hresetn    <= #(DRIVE_DELAY) 1'b0;
-    core_rst_n <= #(DRIVE_DELAY) 1'b0;
     #(DRIVE_DELAY);
+    hresetn    = 1'b0;
+    core_rst_n = 1'b0;
     u_score.disarm();
     $display("[%0.1f ns] both resets after %0d cells, %0d returns in flight", $realtime, cut,
              u_fetch.pending_edge.size());
     repeat (16) @(posedge hclk);
-    hresetn    <= #(DRIVE_DELAY) 1'b1;
-    core_rst_n <= #(DRIVE_DELAY) 1'b1;
-    core_release_time = $realtime + DRIVE_DELAY;
+    #(DRIVE_DELAY);
+    hresetn           = 1'b1;
+    core_rst_n        = 1'b1;
+    core_release_time = $realtime;
 
     // A return registered at edge 258 after the release falls in the last
     // cycle of the hold-off and must be dropped without an error, which
@@ -1186,6 +1621,7 @@
 
     read_check(ADDR_IRQ_ENABLE, 32'd0);
     read_check(ADDR_IRQ_STATUS, 32'd0);
+    local_read(ADDR_ERROR_IRQ, 32'd0, "after both resets: ");
     wait_holdoff_end();
     if (u_fetch.stray_edge != 0)
       fail("the return at edge 258 after the release was not sent");
@@ -1193,6 +1629,31 @@
     u_fetch.configure(1'b1, 1'b1, 0, seed + 7);
     prepare_frame("main", 0, 1'b0);
     complete_frame("main", 0);
+
+    // Both resets again while idle with an error pending, and an ERROR_IRQ
+    // read in the first hclk cycle after them
+    local_write(ADDR_ERROR_IRQ, 32'd1);
+    stray_error(1'b1, "NONE_OUTSTANDING before the second pair of resets");
+    @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn    = 1'b0;
+    core_rst_n = 1'b0;
+    repeat (16) @(posedge hclk);
+    #(DRIVE_DELAY);
+    hresetn           = 1'b1;
+    core_rst_n        = 1'b1;
+    core_release_time = $realtime;
+    local_read(ADDR_ERROR_IRQ, 32'd0, "first hclk cycle after both resets: ", 1'b1);
+    if (release_edge(u_ahb.result_address_time[0]) != 1)
+      fail($sformatf("ERROR_IRQ read sampled at hclk edge %0d after both resets, expected 1",
+                     release_edge(u_ahb.result_address_time[0])));
+    local_read(ADDR_IRQ_ENABLE, 32'd0, "after both resets: ");
+    local_read(ADDR_IRQ_STATUS, 32'd0, "after both resets: ");
+    wait_holdoff_end();
+    local_read(ADDR_ERROR_IRQ, 32'd0, "after the hold-off: ");
+    read_check(ADDR_ERRORS, 32'd0);
+    if (irq !== 1'b0)
+      fail("irq high after both resets");
   endtask
 
   // One register transfer between the clocks with a reset asserted in hclk
