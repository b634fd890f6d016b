diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 18:14:17.061807051 +0000
+++ b/design.json	2026-12-26 18:14:17.063434864 +0000
@@ -67,10 +67,10 @@
       "+test=overrun +seed=4",
       "+test=readystall,stall +seed=5",
       "+test=queue +seed=6",
-      "+test=axi +seed=7",
+      "+test=axi,corestatus +seed=7",
       "+test=corereset,maskreset +seed=8",
       "+test=pll,phase +seed=9",
-      "+test=minreset +seed=10",
+      "+test=minreset,lockloss +seed=10 +pll_moved=300",
       "+test=relock +seed=11 +pll_moved=20",
       "+test=relock +seed=12 +pll_moved=58"
     ]
diff -ruN a/tb/csm_model.sv b/tb/csm_model.sv
--- a/tb/csm_model.sv	2026-12-26 18:14:17.061683570 +0000
+++ b/tb/csm_model.sv	2026-12-26 18:14:17.063291556 +0000
@@ -159,6 +159,8 @@
     int pll_cfg;
     bit status_overrun;
     bit status_queue_drop;
+    bit status_core_reset;
+    int core_reset_count;
 
     // Frames, events and queues
     csm_frame frames [$];
@@ -201,6 +203,7 @@
       pll_cfg = 'h34;
       spacing_seen = 0;
       track_issues = 0;
+      core_reset_count = 0;
       registers_reset();
       core_reset();
     endfunction
@@ -266,6 +269,8 @@
       window_in_use = 4;
       for (int k = 0; k < 4; k++) threshold_in_use[k] = default_threshold(k);
       mask_in_use = 0;
+      status_core_reset = 1;
+      core_reset_count++;
       frames.delete();
       first = new(0);
       first.give_slot();
@@ -304,7 +309,9 @@
     endfunction
 
     // Register writes take effect when the write response is given
-    function void register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
+    // CORE_RESET is cleared at the write's acceptance edge W instead, so the bench tells whether the core reset was
+    // asserted at W or has asserted since, either of which leaves the flag set.
+    function void register_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit core_reset_held = 0);
       bit [31:0] old_value;
       bit [31:0] merged;
       address[1:0] = 2'b00;
@@ -324,6 +331,7 @@
         8'h0C: begin
           if (strobe[0] && data[0]) status_overrun = 0;
           if (strobe[0] && data[1]) status_queue_drop = 0;
+          if (strobe[0] && data[3] && !core_reset_held) status_core_reset = 0;
         end
         8'h30: begin
           // A multiplier other than 4 is refused
@@ -356,10 +364,10 @@
       value = 0;
       address[1:0] = 2'b00;
       case (address)
-        8'h00: value = {16'hC5A1, 8'h02, 8'(thresholds_count)};
+        8'h00: value = {16'hC5A1, 8'h03, 8'(thresholds_count)};
         8'h04: value = window_shadow;
         8'h08: value = pending_valid;
-        8'h0C: value = {29'd0, clearing(last_cycle + 1), status_queue_drop, status_overrun};
+        8'h0C: value = {28'd0, status_core_reset, clearing(last_cycle + 1), status_queue_drop, status_overrun};
         8'h10: value = {11'd0, 5'(closed_unstreamed()), 16'(frames[current].index)};
         8'h14: value = window_in_use;
         8'h18: value = drop_overrun;
diff -ruN a/tb/csm_strip_tb.sv b/tb/csm_strip_tb.sv
--- a/tb/csm_strip_tb.sv	2026-12-26 18:14:17.061737030 +0000
+++ b/tb/csm_strip_tb.sv	2026-12-26 18:14:17.063354153 +0000
@@ -11,6 +11,7 @@
   localparam int RELEASE_EDGE = 3;
   localparam int COMMIT_GAP = 4;
   localparam int ERROR_LIMIT = 30;
+  localparam int LOCKLOSS_MOVED = 300;
 
   // Design ports
   logic [511:0] fe_height;
@@ -111,6 +112,14 @@
   bit [31:0] data_before;
   longint words_moved;
 
+  // Core reset at each edge as the register file sees it, from the interface's release rules
+  // core_reset_active ends a relock's reset only when relock_finish has counted the frames, but STATUS.CORE_RESET
+  // can be cleared from R+3 on.
+  bit core_reset_at [PLAN];
+  bit pin_reset;
+  int pin_release_count;
+  int relock_edge_count;
+
   // Stimulus plans, indexed by cycle
   bit [63:0] plan_hit [PLAN];
   bit [511:0] plan_height [PLAN];
@@ -155,6 +164,8 @@
 
   // Acceptance edge W of the last write
   realtime accept_time;
+  longint accept_cycle;
+  int accept_core_resets;
   longint accept_aclk_edge;
   longint accept_edges [5];
   longint writes_accepted;
@@ -383,6 +394,17 @@
         model.core_release(cycle);
       end
     end
+
+    // Track the core reset that STATUS.CORE_RESET sees
+    if (!rst_n || rst_fell) begin
+      pin_reset = 1;
+      pin_release_count = 0;
+    end else if (pin_reset) begin
+      pin_release_count++;
+      if (pin_release_count >= RELEASE_EDGE) pin_reset = 0;
+    end
+    if (lock_hold) relock_edge_count++;
+    core_reset_at[cycle % PLAN] = pin_reset || (lock_hold && relock_edge_count < RELEASE_EDGE);
     rst_fell = 0;
     in_reset = core_reset_active || lock_hold;
 
@@ -667,6 +689,7 @@
       int steps;
       int resets;
       longint core_resets;
+      bit held;
       done = 0;
       axi_acquire(aligned);
       resets = axi_reset_count;
@@ -694,6 +717,8 @@
         data_done |= data_shake;
         if (address_done && data_done) begin
           accept_time = aclk_time;
+          accept_cycle = cycle;
+          accept_core_resets = model.core_reset_count;
           accept_aclk_edge = clock_edges[4];
           accept_edges = watched_edges;
           writes_accepted++;
@@ -732,8 +757,11 @@
       -> pins_event;
       write_done_cycle = cycle;
 
+      // Keep CORE_RESET set if the core reset was asserted at W or has asserted since
+      held = core_reset_at[accept_cycle % PLAN] || model.core_reset_count != accept_core_resets;
+
       // Drop a PLL_CFG write that rst_n cancelled
-      if (address[7:2] != 6'h0C || rst_n_falls == core_resets) model.register_write(address, data, strobe);
+      if (address[7:2] != 6'h0C || rst_n_falls == core_resets) model.register_write(address, data, strobe, held);
       done = 1;
       axi_busy = 0;
     endtask
@@ -881,6 +909,8 @@
       if (!done || data != model.register_read(8'h00)) error($sformatf("ID reads %h", data));
       if (data[7:0] < 2 || data[7:0] > 4) error("ID gives a threshold count outside 2 to 4");
       wait_core_ready();
+      check_value(8'h00, {16'hC5A1, 8'h03, 8'(T)}, "ID after power-up");
+      check_value(8'h0C, 32'h0000_0008, "STATUS after power-up");
       watch_armed = 1;
       note("out of reset, clear done");
     endtask
@@ -2716,6 +2746,8 @@
       ready_percent = 60;
       wait_cycles(300);
       write_register(8'h0C, 3);
+      write_register(8'h0C, 8);
+      check_core_reset(0, "corereset: cleared in mid-traffic");
       write_set(6, 150, 20, 90, 333);
 
       // Reset with traffic, strobes and reads going on
@@ -2731,6 +2763,7 @@
       check_register(8'h14, "ACTIVE_WINDOW in core reset");
       check_register(8'h50, "ACTIVE_THRESHOLD0 in core reset");
       check_register(8'h08, "COMMIT kept in core reset");
+      check_core_reset(1, "corereset: in a core reset in mid-traffic");
       write_register(8'h4C, 222);
       check_register_file();
       wait_cycles(20);
@@ -2756,6 +2789,7 @@
       check_register(8'h08, "COMMIT applied");
       wait_core_ready();
       check_core_registers();
+      check_core_reset(1, "corereset: after a core reset in mid-traffic");
       if (model.drop_queue[1] != 1) error("corereset: the hit in the first cycle should be dropped during the clear");
 
       // Traffic again
@@ -2855,6 +2889,222 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // STATUS.CORE_RESET: set by every core reset, cleared by a write of 1 to bit 3
+
+    // Read STATUS and check CORE_RESET alone, against the value given and against the model
+    task check_core_reset(bit expected, string label);
+      bit [31:0] data;
+      bit done;
+      axi_read(8'h0C, data, done);
+      if (!done) error($sformatf("%s: read of STATUS did not complete", label));
+      else if (data[3] != expected) error($sformatf("%s: STATUS.CORE_RESET reads %0d, expected %0d (STATUS %h)", label, data[3], expected, data));
+      if (model.status_core_reset != expected)
+        error($sformatf("%s: model gives STATUS.CORE_RESET %0d, expected %0d", label, model.status_core_reset, expected));
+    endtask
+
+    // A write of 1 to bit 3 with rst_n falling the given time before W, or after it for a negative lead
+    // W is the second s_axi_aclk edge after an aligned write starts, four core_clk periods after the edge before it.
+    task clear_at_reset_fall(real lead, string label);
+      real core_period;
+      realtime fall;
+      bit done;
+      note(label);
+      core_period = ref_period / 4.0;
+      write_register(8'h0C, 8);
+      check_core_reset(0, {label, ", before"});
+      axi_edge();
+      fork
+        axi_write(8'h0C, 8, 4'hF, done, 0, 0, 1);
+        begin
+          wait_time(aclk_time + 4.0 * core_period - lead);
+          fall = $realtime;
+          rst_n_drive = 0;
+          -> pins_event;
+        end
+      join
+      if (!done) error($sformatf("%s: write did not complete", label));
+      else if (accept_time - fall < lead - 0.01 || accept_time - fall > lead + 0.01)
+        error($sformatf("%s: rst_n fell %0.2f ns before W, not %0.2f ns", label, accept_time - fall, lead));
+      check_core_reset(1, {label, ", in the core reset"});
+      wait_cycles(4);
+      #3;
+      rst_n_drive = 1;
+      -> pins_event;
+      wait_core_ready();
+      check_core_reset(1, {label, ", after the core reset"});
+    endtask
+
+    // A write of 1 to bit 3 at the given core_clk edge after the rise of rst_n
+    // The core reset lasts up to the second edge, which leaves the flag set, and the third is the first that clears it.
+    task clear_at_release(int release_edge, string label);
+      real core_period;
+      longint rise_cycle;
+      bit done;
+      note(label);
+      core_period = ref_period / 4.0;
+      #3;
+      rst_n_drive = 0;
+      -> pins_event;
+      wait_cycles(6);
+      axi_edge();
+      fork
+        axi_write(8'h0C, 8, 4'hF, done, 0, 0, 1);
+        begin
+          wait_time(aclk_time + real'(4 - release_edge) * core_period + 3.0);
+          rise_cycle = cycle;
+          rst_n_drive = 1;
+          -> pins_event;
+        end
+      join
+      if (!done) error($sformatf("%s: write did not complete", label));
+      else if (accept_cycle - rise_cycle != release_edge)
+        error($sformatf("%s: W at core_clk edge %0d after the rise of rst_n, not %0d", label, accept_cycle - rise_cycle, release_edge));
+      wait_core_ready();
+      check_core_reset(release_edge < RELEASE_EDGE, label);
+    endtask
+
+    // A clear that waits through an AXI reset is taken at the fourth s_axi_aclk edge after the release
+    task clear_after_axi_reset();
+      note("corestatus: clear waiting through an AXI reset");
+      axi_acquire(0);
+      #4;
+      aresetn_drive = 0;
+      -> pins_event;
+      repeat (2) axi_edge();
+      #4;
+      aresetn_drive = 1;
+      master.awvalid = 1;
+      master.awaddr = 8'h0C;
+      master.wvalid = 1;
+      master.wdata = 8;
+      master.wstrb = 4'hF;
+      master.bready = 1;
+      -> pins_event;
+      for (int edge_number = 1; edge_number <= 6; edge_number++) begin
+        @(posedge s_axi_aclk);
+        #2;
+        if (s_axi_awready && s_axi_wready) begin
+          if (edge_number + 1 != 4)
+            error($sformatf("corestatus: waiting write taken at s_axi_aclk edge %0d after the AXI reset, not the fourth", edge_number + 1));
+          break;
+        end
+        if (edge_number == 6) error("corestatus: waiting write never taken after the AXI reset");
+      end
+
+      // Take the response at the edge after W
+      axi_edge();
+      master.awvalid = 0;
+      master.wvalid = 0;
+      -> pins_event;
+      if (!s_axi_bvalid) error("corestatus: no response just after W");
+      axi_edge();
+      axi_release();
+      model.register_write(8'h0C, 8, 4'hF);
+      check_core_reset(0, "corestatus: cleared in the first transfer after an AXI reset");
+    endtask
+
+    // OVERRUN and QUEUE_DROP set, and CORE_RESET with them by the core reset that starts it
+    // A hit in the post-reset clear sets QUEUE_DROP, and sixteen strobes with ro_ready low overrun a frame.
+    task status_bits_set();
+      int headers;
+      note("corestatus: OVERRUN, QUEUE_DROP and CORE_RESET all set");
+      ready_mode = 0;
+      restart_core();
+      plan_hit_at(first_cycle + 20, pixel_of(5, 1), 200);
+      for (int s = 0; s < 16; s++) void'(plan_strobe_at(first_cycle + 40 + 3 * s));
+      wait_core_ready();
+      headers = run_headers;
+      ready_mode = 1;
+      wait_ring(0);
+      strobe_now();
+      wait_stream_idle();
+      check_run_header(headers, 1, 16, "corestatus: overrun frame");
+      check_value(8'h0C, 32'h0000_000B, "corestatus: all sticky bits set");
+    endtask
+
+    task test_corestatus();
+      traffic_tiles = 4'hF;
+      sparse_rate = 250;
+      ready_mode = 2;
+      ready_percent = 60;
+
+      // Writes that leave the flag set, after a core reset
+      note("corestatus: writes that must not clear CORE_RESET");
+      restart_core();
+      wait_core_ready();
+      write_register(8'h0C, 3);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: STATUS before the writes");
+      write_register(8'h0C, 32'hFFFF_FFFF, 4'hE);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: write of ones with s_axi_wstrb[0] low");
+      write_register(8'h0C, 32'h0000_0004);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: write of 1 to bit 2");
+      write_register(8'h0C, 32'hFFFF_FFF7);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: write of ones but bit 3");
+
+      // The clear, which holds through traffic and strobes
+      note("corestatus: clear");
+      write_register(8'h0C, 32'h0000_0008, 4'h1);
+      check_value(8'h0C, 32'h0000_0000, "corestatus: write of 1 to bit 3 with s_axi_wstrb[0] alone");
+      traffic_mode = 1;
+      for (int s = 0; s < 4; s++) begin
+        wait_cycles(100);
+        strobe_now();
+      end
+      settle();
+      check_core_reset(0, "corestatus: still clear after traffic");
+      write_register(8'h0C, 8);
+      check_core_reset(0, "corestatus: second clear");
+
+      // Bits 0 and 1 and bit 3 clear independently
+      status_bits_set();
+      write_register(8'h0C, 8);
+      check_value(8'h0C, 32'h0000_0003, "corestatus: bit 3 alone");
+      restart_core();
+      wait_core_ready();
+      check_value(8'h0C, 32'h0000_000B, "corestatus: core reset with OVERRUN and QUEUE_DROP set");
+      write_register(8'h0C, 1);
+      check_value(8'h0C, 32'h0000_000A, "corestatus: bit 0 alone");
+      write_register(8'h0C, 2);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: bit 1 alone");
+      write_register(8'h0C, 32'h0000_000B, 4'hE);
+      check_value(8'h0C, 32'h0000_0008, "corestatus: bits 0, 1 and 3 with s_axi_wstrb[0] low");
+
+      // AXI reset alone leaves the flag as it is, set or clear
+      note("corestatus: AXI reset alone");
+      axi_reset_alone();
+      check_core_reset(1, "corestatus: set after an AXI reset alone");
+      clear_after_axi_reset();
+      axi_reset_alone();
+      check_core_reset(0, "corestatus: clear after an AXI reset alone");
+
+      // Core reset alone, quiet, with a write of 1 while it lasts
+      note("corestatus: write of 1 in a core reset");
+      #3;
+      rst_n_drive = 0;
+      -> pins_event;
+      wait_cycles(3);
+      check_core_reset(1, "corestatus: set from the assertion of rst_n");
+      write_register(8'h0C, 8);
+      check_core_reset(1, "corestatus: write of 1 in a core reset");
+      wait_cycles(3);
+      #3;
+      rst_n_drive = 1;
+      -> pins_event;
+      wait_core_ready();
+      check_core_reset(1, "corestatus: after the core reset");
+
+      // Writes of 1 in the cycle in which the core reset asserts, and in the first cycles after it
+      clear_at_reset_fall(3.0, "corestatus: rst_n falls 3 ns before W");
+      clear_at_reset_fall(-3.0, "corestatus: rst_n falls 3 ns after W");
+      clear_at_release(2, "corestatus: W at the second edge after the rise of rst_n");
+      clear_at_release(3, "corestatus: W at the third edge after the rise of rst_n");
+      traffic_mode = 1;
+      wait_cycles(200);
+      finish_frames();
+      check_core_reset(0, "corestatus: clear at the end");
+    endtask
+
+    //--------------------------------------------------------------------------
     // PLL configuration: relocks seen at the ports
 
     // Waits that stand a wake-up from an event of an earlier time step
@@ -2891,17 +3141,7 @@
       if (rise_time[4] != stop_time && (stop_time - rise_time[4] < core_period - JITTER_NS || stop_time - rise_time[4] > core_period + JITTER_NS))
         error($sformatf("%s: last s_axi_aclk edge %0.3f ns before S, neither S nor S-1", label, stop_time - rise_time[4]));
       if (ro_valid) error($sformatf("%s: ro_valid high after S", label));
-      quiet_from = stop_time;
-      quiet_until = stop_time + STOP_PERIODS * ref_period;
-
-      // Hold the model in reset from S, with a strobe in every cycle from the restart
-      lock_hold = 1;
-      core_reset_active = 1;
-      enter_core_reset();
-      strobe_hold = 1;
-      frame_drive = 1;
-      -> pins_event;
-      traffic_mode = 0;
+      hold_from_stop(stop_time);
 
       // Inject one pulse onto the watched fe_clk[1] and s_axi_aclk, 1 us after S is found
       if ((relock_fault == 1 || relock_fault == 2) && !fault_done) begin
@@ -2918,6 +3158,20 @@
       end
     endtask
 
+    // Hold the model in reset from S, with a strobe in every cycle from the restart
+    task hold_from_stop(realtime stop_time);
+      quiet_from = stop_time;
+      quiet_until = stop_time + STOP_PERIODS * ref_period;
+      lock_hold = 1;
+      relock_edge_count = 0;
+      core_reset_active = 1;
+      enter_core_reset();
+      strobe_hold = 1;
+      frame_drive = 1;
+      -> pins_event;
+      traffic_mode = 0;
+    endtask
+
     // Wait for R+1 and check that every forwarded clock restarts at it
     task watch_restart(string label, realtime stop_time, output longint restart_edge);
       longint edges [5];
@@ -3124,7 +3378,9 @@
     endtask
 
     // rst_n with a value other than 0x34 in use
-    task relock_reset(string label, real length);
+    // clear_waiting adds a write of 1 to STATUS.CORE_RESET that waits through the stop, to be accepted at R+3.
+    task relock_reset(string label, real length, bit clear_waiting = 0);
+      bit done;
       realtime fall;
       realtime stop_time;
       longint edges [5];
@@ -3154,9 +3410,17 @@
             error($sformatf("%s: PLL_CFG read %h, %0.1f ns after rst_n falls", label, data, $realtime - fall));
         end
       join
-      watch_restart(label, stop_time, restart_edge);
-      reference = cycle;
-      relock_strobes(reference, last_strobe);
+      fork
+        if (clear_waiting) axi_write(8'h0C, 8, 4'hF, done, 0, 0, 1);
+        begin
+          watch_restart(label, stop_time, restart_edge);
+          reference = cycle;
+          relock_strobes(reference, last_strobe);
+        end
+      join
+      if (clear_waiting && (!done || accept_aclk_edge != restart_edge + 1))
+        error($sformatf("%s: waiting write to STATUS accepted at s_axi_aclk edge %0d of the restart, not at the second (R+3)",
+                        label, accept_aclk_edge - restart_edge + 1));
       relock_finish(label, reference, last_strobe);
     endtask
 
@@ -3173,8 +3437,11 @@
       immediate_write('h34, 4'hF, "pll: rewrite of the same PLL_CFG");
 
       // New supported value in mid-traffic with a pending set
+      write_register(8'h0C, 8);
+      check_core_reset(0, "pll: cleared before the relock");
       write_set(7, 11, 222, 33, 444);
       relock_write('h24, "pll: PLL_CFG 0x24 in mid-traffic");
+      check_core_reset(1, "pll: after the relock by a PLL_CFG write");
       traffic_mode = 1;
       wait_cycles(300);
       strobe_now();
@@ -3306,7 +3573,10 @@
 
       // New value in mid-traffic with a pending set
       write_set(6, 20, 90, 400, 500);
+      write_register(8'h0C, 8);
+      check_core_reset(0, "relock: cleared before the relock");
       relock_write('h24, "relock: write 0x24 in mid-traffic");
+      check_core_reset(1, "relock: after the relock by a PLL_CFG write");
       traffic_mode = 1;
       wait_cycles(300);
       strobe_now();
@@ -3320,7 +3590,8 @@
       // rst_n with 0x24 in use
       traffic_mode = 1;
       wait_cycles(200);
-      relock_reset("relock: rst_n with 0x24 in use", 1000.0);
+      relock_reset("relock: rst_n with 0x24 in use", 1000.0, 1);
+      check_core_reset(0, "relock: cleared by a write accepted at R+3");
       traffic_mode = 1;
       wait_cycles(200);
 
@@ -3372,6 +3643,96 @@
     endtask
 
     //--------------------------------------------------------------------------
+    // Loss of lock while the clocks run
+    // The PLL model drops lock only where its moved output ends, +pll_moved reference periods after a change of its
+    // bits, so a moved output that outlasts the write's relock loses lock with the clocks running. The moved clocks
+    // fail the pulse and period checks, which are off from the write to the restart after the loss of lock. Traffic
+    // and the stream are held off meanwhile, because the SRAM model's read needs a low phase of 3 ns, and the loss
+    // of lock resets whatever the core did on the moved clocks.
+    task test_lockloss();
+      int moved;
+      realtime start;
+      realtime stop_time;
+      longint restart_edge;
+      longint reference;
+      longint last_strobe;
+      bit [31:0] data;
+      bit done;
+      if (!$value$plusargs("pll_moved=%d", moved) || moved < LOCKLOSS_MOVED)
+        error($sformatf("lockloss: +pll_moved must be %0d or more for a loss of lock after the relock", LOCKLOSS_MOVED));
+      traffic_tiles = 4'hF;
+      sparse_rate = 250;
+      traffic_mode = 1;
+      ready_mode = 2;
+      ready_percent = 60;
+      use_set(6, 30, 150, 250, 400);
+      wait_cycles(300);
+      settle();
+      strobe_now();
+      ready_mode = 1;
+      wait_stream_idle();
+      ready_mode = 0;
+      write_register(8'h0C, 8);
+      check_core_reset(0, "lockloss: cleared before the relock");
+
+      // Relock by a write, after which the clocks run on the moved output
+      watch_armed = 0;
+      relock_write(model.pll_cfg == 'h24 ? 'h34 : 'h24, "lockloss: PLL_CFG write, output moved past the restart");
+      check_core_reset(1, "lockloss: after the relock by a PLL_CFG write");
+      write_register(8'h0C, 8);
+      check_core_reset(0, "lockloss: cleared on the moved clocks");
+
+      // Find the stop as 2 us without an edge of fe_clk[0]
+      // The PLL model gives no output for the 16 reference periods of its new lock, so a shorter gap is no stop.
+      note("lockloss: waiting for the loss of lock");
+      lock_loss_expected = 1;
+      start = $realtime;
+      while ($realtime - rise_time[0] < 2000.0) begin
+        #100.0;
+        if ($realtime - start > 40000.0) begin
+          error("lockloss: the clocks did not stop within 40 us");
+          return;
+        end
+      end
+      stop_time = rise_time[0];
+      note($sformatf("lockloss: S at %0.1f ns, %0.1f ns after the clear", stop_time, stop_time - start));
+      hold_from_stop(stop_time);
+
+      // A read of STATUS that waits through the stop is accepted at R+3 and returns the flag set
+      ready_rise_edge = -1;
+      fork
+        axi_read(8'h0C, data, done, 0, 1);
+        begin
+          watch_restart("lockloss", stop_time, restart_edge);
+          reference = cycle;
+          relock_strobes(reference, last_strobe);
+        end
+      join
+      if (!done || !data[3]) error($sformatf("lockloss: STATUS reads %h in the first read after the loss of lock", data));
+      if (ready_rise_edge != restart_edge)
+        error($sformatf("lockloss: waiting read accepted at s_axi_aclk edge %0d of the restart, not at the second (R+3)",
+                        ready_rise_edge - restart_edge + 2));
+      relock_finish("lockloss: loss of lock", reference, last_strobe);
+      watch_armed = 1;
+
+      // Recover as software does: on CORE_RESET commit the settings again and clear the flag
+      check_core_reset(1, "lockloss: after the loss of lock");
+      check_value(8'h14, 4, "lockloss: ACTIVE_WINDOW from the core reset");
+      write_register(8'h08, 1);
+      write_register(8'h0C, 8);
+      strobe_now();
+      wait_cycles(3);
+      check_value(8'h14, 6, "lockloss: ACTIVE_WINDOW committed again");
+      check_core_reset(0, "lockloss: cleared after the loss of lock");
+
+      // Traffic on the fresh lock
+      traffic_mode = 1;
+      ready_mode = 2;
+      wait_cycles(300);
+      finish_frames();
+    endtask
+
+    //--------------------------------------------------------------------------
     // Resets at their minimum length, alone and together, in each cycle of a COMMIT and its strobe
     task test_minreset();
       int latency;
@@ -3428,6 +3789,8 @@
           check_register(8'h14, "ACTIVE_WINDOW after the next strobe");
           check_register(8'h50, "ACTIVE_THRESHOLD0 after the next strobe");
           check_register_file();
+          check_core_reset(kind != 1, $sformatf("minreset: kind %0d, offset %0d", kind, offset));
+          write_register(8'h0C, 8);
         end
         note($sformatf("minreset: kind %0d done", kind));
       end
@@ -3501,7 +3864,7 @@
       bit [63:0] second;
       bit done;
       note("mask: registers");
-      check_value(8'h00, {16'hC5A1, 8'h02, 8'(T)}, "ID");
+      check_value(8'h00, {16'hC5A1, 8'h03, 8'(T)}, "ID");
       check_masks(0, 0, "mask: reset values");
       shadow = 0;
       for (int i = 0; i < 16; i++) begin
@@ -4146,6 +4509,9 @@
     lock_hold = 0;
     lock_loss_expected = 0;
     rst_fell = 0;
+    pin_reset = 1;
+    pin_release_count = 0;
+    relock_edge_count = 0;
     first_cycle = -1;
     move_pending = 0;
     valid_before = 0;
@@ -4195,6 +4561,7 @@
       plan_hit[i] = 0;
       plan_height[i] = 0;
       plan_strobe[i] = 0;
+      core_reset_at[i] = 0;
     end
     fe_hit = 0;
     fe_height = 0;
@@ -4243,10 +4610,12 @@
           "queue": steps.test_queue();
           "axi": steps.test_axi();
           "corereset": steps.test_corereset();
+          "corestatus": steps.test_corestatus();
           "pll": steps.test_pll();
           "phase": steps.test_phase();
           "relock": steps.test_relock();
           "minreset": steps.test_minreset();
+          "lockloss": steps.test_lockloss();
           "mask": steps.test_mask();
           "maskreset": steps.test_maskreset();
           default: error($sformatf("unknown test %s", part));
