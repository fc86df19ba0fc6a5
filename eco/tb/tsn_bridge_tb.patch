--- a/tb/tsn_bridge_tb.sv
+++ b/tb/tsn_bridge_tb.sv
@@ -76,7 +76,7 @@
     .tx``n``_tready (tx_tready[n]), \
     .tx``n``_hold   (tx_hold[n]),
 
-  tsn_bridge dut (
+  tsn_bridge_revb dut (
     .core_clk            (core_clk),
     .core_rst_n          (core_rst_n),
     .fabric_clk          (fabric_clk),
@@ -237,6 +237,27 @@
     rx_tuser[p] = rng.next() % 2;
   endfunction
 
+  // A frame can pause before one beat and slow down from another. In line
+  // mode the pause moves the rest of the frame, so that no burst follows it.
+  function automatic bit rx_due(int p, real now);
+    frame_item frame;
+    frame = rx_frame[p];
+    if (frame.pause_cycles > 0 && rx_beat[p] == frame.pause_beat) begin
+      if (frame.pause_until == 0.0) begin
+        frame.pause_until = now + frame.pause_cycles;
+        rx_frame_start[p] += frame.pause_cycles;
+        rx_wire_next[p] += frame.pause_cycles;
+      end
+      if (now < frame.pause_until) return 0;
+    end
+    if (rx_mode[p] == RX_LINE && now < rx_frame_start[p] + 4.0 * rx_beat[p] / bytes_per_cycle) return 0;
+    if (frame.slow_interval > 0 && rx_beat[p] >= frame.slow_beat) begin
+      if (now < frame.slow_next) return 0;
+      frame.slow_next = now + frame.slow_interval;
+    end
+    return 1;
+  endfunction
+
   function automatic void rx_step(int p);
     bit hold_beat;
     real now;
@@ -246,6 +267,7 @@
     hold_beat = 0;
     if (rx_tvalid[p] && rx_frame[p] != null) begin
       if (rx_ready_seen[p]) begin
+        if (rx_beat[p] == 0) rx_frame[p].rx_first_cycle = cycle;
         if (rx_tlast[p]) begin
           rx_frame[p].sent = 1;
           rx_frame[p].rx_end_cycle = cycle;
@@ -275,8 +297,7 @@
 
     // Beat for the next edge
     if (hold_beat) begin
-    end else if (rx_frame[p] != null
-                 && (rx_mode[p] == RX_FULL || now >= rx_frame_start[p] + 4.0 * rx_beat[p] / bytes_per_cycle)) begin
+    end else if (rx_frame[p] != null && rx_due(p, now)) begin
       rx_present(p);
     end else begin
       rx_idle(p);
@@ -327,6 +348,9 @@
   bit           tx_hold_seen [PORTS];
   int_list      tx_hold_edges [PORTS];
   int           tx_gaps [PORTS];
+  int           tx_mixed_beats [PORTS];
+  bit [63:0]    tx_signature [PORTS];
+  bit           signature_frozen = 0;
 
   function automatic bit tx_decide(int p);
     case (tx_mode[p])
@@ -362,7 +386,8 @@
 
     // Beat format and hold
     if (valid) begin
-      if (tx_tuser[p][1]) fail($sformatf("tx%0d_tuser[1] set", p));
+      if (tx_tuser[p][1] && !(tx_tlast[p] && express))
+        fail($sformatf("tx%0d_tuser[1] set on a beat that is not the last of an express frame", p));
       if (!tx_tlast[p] && tx_tkeep[p] != 4'hF) fail($sformatf("tx%0d tkeep %h inside a frame", p, tx_tkeep[p]));
       if (tx_tlast[p] && !(tx_tkeep[p] inside {4'h1, 4'h3, 4'h7, 4'hF}))
         fail($sformatf("tx%0d tkeep %h on the last beat", p, tx_tkeep[p]));
@@ -372,6 +397,7 @@
       int_list hold_list;
       hold_list = tx_hold_edges[p];
       hold_list.items.push_back(cycle);
+      if (!signature_frozen) tx_signature[p] = (tx_signature[p] ^ {cycle, 31'b0, tx_hold[p]}) * 64'h0000_0100_0000_01B3;
     end
     tx_hold_seen[p] = tx_hold[p];
 
@@ -379,6 +405,10 @@
     tx_tready[p] = ready;
     accepted = valid && ready;
 
+    // Stream signature: every offered beat with its edge and acceptance
+    if (valid && !signature_frozen)
+      tx_signature[p] = (tx_signature[p] ^ {24'(cycle), accepted, beat}) * 64'h0000_0100_0000_01B3 + 64'(tx_hold[p]);
+
     // Frame assembly per class
     if (accepted) begin
       byte_list assembly;
@@ -395,7 +425,7 @@
       for (int b = 0; b < count; b++) assembly.items.push_back(tx_tdata[p][8 * b +: 8]);
       tx_beats[index]++;
       if (tx_tlast[p]) begin
-        text = model.deliver(p, assembly.items, express, tx_first[index], cycle + 1);
+        text = model.deliver(p, assembly.items, express, tx_first[index], cycle + 1, tx_tuser[p][1], count);
         if (text != "") fail(text);
         tx_busy[index] = 0;
       end
@@ -427,6 +457,12 @@
       end
     end
 
+    // A MAC at line rate never sees a preemptable beat inside an express frame
+    if (tx_mode[p] == TX_LINE && accepted && !express && tx_busy[2 * p + 1]) begin
+      tx_mixed_beats[p]++;
+      fail($sformatf("tx%0d preemptable beat inside an express frame at line rate", p));
+    end
+
     // No gap at line rate: an express frame always advances, and a
     // preemptable one unless an express frame or hold takes the line
     if (tx_mode[p] == TX_LINE && ready && !valid) begin
@@ -961,6 +997,7 @@
   // Counters of every port against the model
   task automatic check_counters(bit with_congestion = 1);
     for (int p = 0; p < PORTS; p++) begin
+      expect_reg(port_reg(p, TX_ERRORS), model.tx_errors[p], 32'hFFFF_FFFF, $sformatf("TX_ERRORS%0d", p));
       expect_reg(port_reg(p, RX_FRAMES), model.rx_frames[p], 32'hFFFF_FFFF, $sformatf("RX_FRAMES%0d", p));
       expect_reg(port_reg(p, TX_FRAMES), model.tx_frames[p], 32'hFFFF_FFFF, $sformatf("TX_FRAMES%0d", p));
       expect_reg(port_reg(p, DROP_ERROR), model.drop_error[p], 32'hFFFF_FFFF, $sformatf("DROP_ERROR%0d", p));
@@ -996,11 +1033,12 @@
   // Tests
   // ==========================================================================
 `include "tsn_bridge_tests.svh"
+`include "tsn_bridge_revb_tests.svh"
 
   // ==========================================================================
   // Main
   // ==========================================================================
-  longint watchdog_ns = 2_000_000;
+  longint watchdog_ns = 3_000_000;
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1018,6 +1056,8 @@
       rx_watch_reported[p] = 0;
       tx_hold_seen[p] = 0;
       tx_gaps[p] = 0;
+      tx_mixed_beats[p] = 0;
+      tx_signature[p] = 64'hCBF2_9CE4_8422_2325;
       tx_line_credit[p] = 0.0;
       rx_idle(p);
       tx_tready[p] = 1'b0;
@@ -1071,8 +1111,43 @@
       default:              fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Equal streams with the bit clear, then the run's cut-through part
+    signature_frozen = 1;
+    for (int p = 0; p < PORTS; p++) begin
+      longint unsigned expected;
+      expected = revision_a_signature(test_name, p);
+      $display("port %0d stream signature %016h", p, tx_signature[p]);
+      if (expected == 0) fail($sformatf("mismatch no revision A stream signature of run %s", test_name));
+      else if (tx_signature[p] != expected)
+        fail($sformatf("mismatch port %0d stream differs from revision A, signature %016h expected %016h", p, tx_signature[p],
+                       expected));
+    end
+    if (!$test$plusargs("revision_a_part")) begin
+      case (test_name)
+        "latency":   revb_latency();
+        "mixed":     begin
+                       revb_mixed();
+                       slow_ingress();
+                     end
+        "filter":    revb_filter();
+        "exhaust":   revb_exhaust();
+        "gates":     revb_gates();
+        "queues":    begin
+                       // Not in the stored signatures
+                       head_load_order();
+                       revb_queues();
+                     end
+        "host":      revb_host();
+        "resets":    revb_resets();
+        "multicast": mixed_cut_through();
+        default:     ;
+      endcase
+    end
+
     $display("line-rate gaps per port %0d %0d %0d %0d %0d %0d", tx_gaps[0], tx_gaps[1], tx_gaps[2], tx_gaps[3], tx_gaps[4],
              tx_gaps[5]);
+    $display("preemptable beats inside express frames per port %0d %0d %0d %0d %0d %0d", tx_mixed_beats[0],
+             tx_mixed_beats[1], tx_mixed_beats[2], tx_mixed_beats[3], tx_mixed_beats[4], tx_mixed_beats[5]);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
     $finish;
--- a/tb/tsn_bridge_tests.svh
+++ b/tb/tsn_bridge_tests.svh
@@ -1764,7 +1764,6 @@
       end
     end
     finish_traffic();
-    head_load_order();
   endtask
 
   // ==========================================================================
@@ -1846,7 +1845,7 @@
   // Register access
   // ==========================================================================
   task automatic test_host();
-    logic [15:0] unmapped[12] = '{16'h0018, 16'h0FFC, 16'h1024, 16'h10D4, 16'h1058, 16'h1600, 16'h1F00, 16'h2C00,
+    logic [15:0] unmapped[12] = '{16'h0018, 16'h0FFC, 16'h1024, 16'h10D8, 16'h1058, 16'h1600, 16'h1F00, 16'h2C00,
                                   16'h3000, 16'h4C00, 16'h8000, 16'hFFFC};
     logic [15:0] sample;
     logic [31:0] value;
@@ -1876,7 +1875,7 @@
     for (int i = 0; i < 16; i++) expect_reg(stream_key_hi(i * 17), 0, 32'h8000_0000, "STREAM_KEY valid");
 
     // Writable fields
-    write_reg(REG_CTRL, 32'hFFFF_FFFF);
+    write_reg(REG_CTRL, 32'hFFFF_FFFE);
     expect_reg(REG_CTRL, 0, 32'hFFFF_FFFF, "CTRL reserved");
     write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
     expect_reg(REG_IRQ_ENABLE, 32'h0001_3F3F, 32'hFFFF_FFFF, "IRQ_ENABLE");
