--- a/model/bridge_model_pkg.sv
+++ b/model/bridge_model_pkg.sv
@@ -19,7 +19,9 @@
   localparam int HORIZON_NS       = 5500;
   localparam int TTC_SATURATED    = 8191;
   localparam int MAX_OUTSTANDING  = 8;
-  localparam logic [31:0] ID_VALUE = 32'h54534E01;
+  localparam logic [31:0] ID_VALUE = 32'h54534E02;
+  localparam int CUT_MIN_WORDS    = 12;
+  localparam int CUT_BIT          = 0;
 
   // Operations of a list entry
   localparam int OP_SET_GATES   = 0;
@@ -57,6 +59,8 @@
   localparam logic [15:0] DROP_ERROR      = 16'hC8;
   localparam logic [15:0] DROP_FILTER     = 16'hCC;
   localparam logic [15:0] DROP_CONGESTION = 16'hD0;
+  localparam logic [15:0] TX_ERRORS       = 16'hD4;
+  localparam logic [15:0] QUEUE_MAX_SDU   = 16'hE0;
 
   // IRQ_STATUS bits
   localparam int IRQ_CHANGE_DONE  = 0;
@@ -67,6 +71,10 @@
     return 16'h1000 + 16'(port) * 16'h100 + offset;
   endfunction
 
+  function automatic logic [15:0] queue_sdu_reg(int port, int queue);
+    return port_reg(port, QUEUE_MAX_SDU + 16'(queue) * 16'h4);
+  endfunction
+
   function automatic logic [15:0] cbs_reg(int port, int shaper, logic [15:0] offset);
     return port_reg(port, offset + 16'(shaper) * 16'h20);
   endfunction
@@ -133,6 +141,12 @@
     byte unsigned      data[$];
     bit                rx_error;
     int                start_cycle;
+    int                pause_beat;
+    int                pause_cycles;
+    real               pause_until;
+    int                slow_beat;
+    int                slow_interval;
+    real               slow_next;
 
     // Prediction
     verdict_t          verdict;
@@ -143,20 +157,33 @@
     logic [11:0]       vid;
     logic [5:0]        dest_mask;
     int                queue;
+    int                cut_port;
+    int                cut_limit;
+    bit                bad;
 
     // Observation
     logic [5:0]        delivered;
     logic [5:0]        skipped;
     bit                sent;
     int                rx_end_cycle;
+    int                rx_first_cycle;
     int                first_edge[PORTS];
     int                last_edge[PORTS];
+    logic [5:0]        cut_off;
+    int                kept_bytes[PORTS];
 
     function new();
       delivered = '0;
       skipped = '0;
+      cut_off = '0;
       sent = 0;
       rx_end_cycle = -1;
+      rx_first_cycle = -1;
+      cut_port = -1;
+      pause_cycles = 0;
+      pause_until = 0.0;
+      slow_interval = 0;
+      slow_next = 0.0;
       foreach (first_edge[p]) begin
         first_edge[p] = -1;
         last_edge[p] = -1;
@@ -166,6 +193,11 @@
     function int length();
       return data.size();
     endfunction
+
+    // Sent out before its end was received
+    function bit went_through(int port);
+      return delivered[port] && rx_end_cycle >= 0 && first_edge[port] < rx_end_cycle;
+    endfunction
   endclass
 
   // Queue holders. Queue methods are always called through a local handle
@@ -461,13 +493,17 @@
     logic [7:0]   express_mask[PORTS];
     int           default_priority[PORTS];
     int           default_vid[PORTS];
+    bit           cut_through;
+    int           queue_max_sdu[PORTS][QUEUES];
 
     // Frames and expected order per receiving port, egress port and queue
     frame_item    frames[int];
+    int           open_ids[$];
     int_list      order[PORTS * PORTS * QUEUES];
     frame_list    lookups[PORTS];
     int           next_id;
     bit           allow_congestion;
+    bit           allow_cut_off;
 
     // Expected counters
     int           rx_frames[PORTS];
@@ -475,6 +511,7 @@
     int           drop_error[PORTS];
     int           drop_filter[PORTS];
     int           drop_congestion[PORTS];
+    int           tx_errors[PORTS];
 
     function new();
       next_id = 1;
@@ -493,13 +530,16 @@
         express_mask[p] = 8'h00;
         default_priority[p] = 0;
         default_vid[p] = 1;
+        foreach (queue_max_sdu[p][q]) queue_max_sdu[p][q] = MAX_FRAME;
       end
+      cut_through = 0;
       forget();
     endfunction
 
     // Drop every expectation and counter
     function void forget();
       frames.delete();
+      open_ids.delete();
       foreach (order[i]) begin
         int_list list;
         list = order[i];
@@ -516,8 +556,10 @@
         drop_error[p] = 0;
         drop_filter[p] = 0;
         drop_congestion[p] = 0;
+        tx_errors[p] = 0;
       end
       allow_congestion = 0;
+      allow_cut_off = 0;
     endfunction
 
     function int order_index(int in_port, int out_port, int queue);
@@ -589,12 +631,31 @@
       else if (frame.hit && (!p[20] || length > p[10:0])) frame.verdict = DROPPED_FILTER;
       else if (mask == 0) frame.verdict = DROPPED_FILTER;
       else frame.verdict = FORWARD;
+
+      // Cut-through candidate: one express destination, longer than the
+      // words needed to start, header taken with CTRL.cut_through set
+      frame.cut_port = -1;
+      frame.cut_limit = MAX_FRAME;
+      frame.bad = 0;
+      if (cut_through && $countones(mask) == 1 && length > 8 * CUT_MIN_WORDS && !(frame.hit && !p[20])) begin
+        for (int out = 0; out < PORTS; out++) if (mask[out] && express_mask[out][frame.queue]) frame.cut_port = out;
+      end
+      if (frame.cut_port >= 0) begin
+        frame.cut_limit = queue_max_sdu[frame.cut_port][frame.queue];
+        if (frame.hit && p[10:0] < frame.cut_limit) frame.cut_limit = p[10:0];
+        frame.bad = frame.rx_error || length > MAX_FRAME || length > frame.cut_limit;
+      end
+    endfunction
+
+    function void write_queue_sdu(int port, int queue, int value);
+      queue_max_sdu[port][queue] = (value < MIN_FRAME) ? MIN_FRAME : (value > MAX_FRAME) ? MAX_FRAME : value;
     endfunction
 
     // Frame handed to a receive driver
     function void expect_frame(frame_item frame);
       classify(frame);
       frames[frame.id] = frame;
+      open_ids.push_back(frame.id);
       rx_frames[frame.in_port]++;
       if (frame.lookup) begin
         frame_list list;
@@ -635,31 +696,61 @@
     endfunction
 
     // Frame completed on an egress port: empty string when it is the expected one
+    // A cut-off frame (error set) is a prefix of the received frame and one
+    // last beat of last_bytes bytes whose data is not defined.
     function string deliver(int out_port, byte unsigned data[$], bit express, int first_edge,
-                            int last_edge);
+                            int last_edge, bit error = 0, int last_bytes = 0);
       frame_item frame;
       int_list list;
-      int id, index, position;
+      int id, index, position, kept;
       id = frame_id_of(data);
       if (!frames.exists(id)) return $sformatf("mismatch port %0d unknown frame of %0d bytes", out_port, data.size());
       frame = frames[id];
-      if (frame.verdict != FORWARD || !frame.dest_mask[out_port])
+      kept = error ? data.size() - last_bytes : data.size();
+      if (error) begin
+        if (frame.cut_port != out_port)
+          return $sformatf("mismatch port %0d frame %0d cut off, but it is not a cut-through frame of this port", out_port, id);
+        if (kept > frame.length() || kept > 8 * ((frame.cut_limit + 7) / 8))
+          return $sformatf("mismatch port %0d frame %0d of %0d bytes cut off after %0d bytes, limit %0d", out_port, id,
+                           frame.length(), kept, frame.cut_limit);
+        if (!frame.bad && !allow_cut_off && !allow_congestion)
+          return $sformatf("mismatch port %0d frame %0d of %0d bytes cut off after %0d bytes without a cause", out_port, id,
+                           frame.length(), kept);
+      end else if (frame.verdict != FORWARD || !frame.dest_mask[out_port]) begin
         return $sformatf("mismatch port %0d frame %0d not for this port", out_port, id);
+      end
       if (frame.delivered[out_port]) return $sformatf("mismatch port %0d frame %0d repeated", out_port, id);
       if (frame.skipped[out_port]) return $sformatf("mismatch port %0d frame %0d out of order", out_port, id);
-      if (data.size() != frame.length())
+      if (!error && data.size() != frame.length())
         return $sformatf("mismatch port %0d frame %0d length %0d expected %0d", out_port, id, data.size(), frame.length());
-      foreach (data[i]) begin
+      for (int i = 0; i < kept; i++) begin
         if (data[i] != frame.data[i])
           return $sformatf("mismatch port %0d frame %0d byte %0d is %02h expected %02h", out_port, id, i, data[i], frame.data[i]);
       end
       if (express != express_mask[out_port][frame.queue])
         return $sformatf("mismatch port %0d frame %0d express %0d expected %0d", out_port, id, express,
                          express_mask[out_port][frame.queue]);
+      if (!error && frame.bad && frame.cut_port == out_port && frame.rx_end_cycle >= 0 && first_edge < frame.rx_end_cycle)
+        return $sformatf("mismatch port %0d frame %0d of %0d bytes sent whole through cut-through, limit %0d", out_port, id,
+                         frame.length(), frame.cut_limit);
 
-      // Order within the receiving port's stream to this queue
+      // A dropped frame that was cut off never passes a frame of its queue
       index = order_index(frame.in_port, out_port, frame.queue);
       list = order[index];
+      if (frame.verdict != FORWARD) begin
+        if (list.items.size() > 0 && list.items[0] < id)
+          return $sformatf("mismatch port %0d cut-off frame %0d overtook frame %0d", out_port, id, list.items[0]);
+        frame.delivered[out_port] = 1'b1;
+        frame.cut_off[out_port] = 1'b1;
+        frame.kept_bytes[out_port] = kept;
+        frame.first_edge[out_port] = first_edge;
+        frame.last_edge[out_port] = last_edge;
+        tx_frames[out_port]++;
+        tx_errors[out_port]++;
+        return "";
+      end
+
+      // Order within the receiving port's stream to this queue
       position = -1;
       foreach (list.items[i]) if (list.items[i] == id) begin
         position = i;
@@ -675,19 +766,30 @@
       end
       for (int i = 0; i <= position; i++) void'(list.items.pop_front());
       frame.delivered[out_port] = 1'b1;
+      frame.cut_off[out_port] = error;
+      frame.kept_bytes[out_port] = kept;
       frame.first_edge[out_port] = first_edge;
       frame.last_edge[out_port] = last_edge;
       tx_frames[out_port]++;
+      if (error) tx_errors[out_port]++;
       return "";
     endfunction
 
     // Copies still owed
+    // Only frames that may still owe a copy are walked, because the drain
+    // asks every few cycles and a run keeps all its frames
     function int outstanding();
       int count;
+      int open[$];
       count = 0;
-      foreach (frames[id]) begin
-        if (frames[id].verdict == FORWARD && frames[id].sent) count += $countones(frames[id].dest_mask & ~frames[id].delivered);
+      foreach (open_ids[i]) begin
+        frame_item frame;
+        frame = frames[open_ids[i]];
+        if (frame.verdict != FORWARD || (frame.sent && (frame.dest_mask & ~frame.delivered) == 0)) continue;
+        open.push_back(open_ids[i]);
+        if (frame.sent) count += $countones(frame.dest_mask & ~frame.delivered);
       end
+      open_ids = open;
       return count;
     endfunction
 
@@ -702,7 +804,12 @@
         frame_item frame;
         frame = frames[id];
         if (frame.verdict != FORWARD || !frame.sent) continue;
-        if (frame.delivered == frame.dest_mask) continue;
+
+        // A good frame cut off for lack of cells counts as congestion
+        if (frame.delivered == frame.dest_mask) begin
+          if (allow_congestion && frame.cut_off != 0 && !frame.bad && !allow_cut_off) drop_congestion[frame.in_port]++;
+          continue;
+        end
         if (allow_congestion && frame.delivered == 0) begin
           drop_congestion[frame.in_port]++;
           continue;
@@ -919,6 +1026,50 @@
         faults++;
       end
     end
+
+    // Cut-through: a frame over its queue's limit is a candidate and may be
+    // cut off within the limit, a frame under it only with a cause
+    model.cut_through = 1;
+    model.express_mask[4] = 8'h80;
+    model.write_queue_sdu(4, 7, 300);
+    frame = model.new_frame(0);
+    build_frame(frame, 1000, unicast_address(6'b010000, 2), 1, 7, 1);
+    model.expect_frame(frame);
+    if (frame.cut_port != 4 || frame.cut_limit != 300 || !frame.bad || model.queue_max_sdu[4][7] != 300) begin
+      $display("model self-test error: cut-through candidate");
+      faults++;
+    end
+    begin
+      string text;
+      byte unsigned prefix[$];
+      for (int i = 0; i < 312; i++) prefix.push_back(frame.data[i]);
+      if (model.deliver(4, prefix, 1, 10, 20, 1, 4) == "") begin
+        $display("model self-test error: cut off beyond the limit accepted");
+        faults++;
+      end
+      void'(prefix.pop_back());
+      void'(prefix.pop_back());
+      void'(prefix.pop_back());
+      void'(prefix.pop_back());
+      text = model.deliver(4, prefix, 1, 10, 20, 1, 4);
+      if (text != "" || model.tx_errors[4] != 1) begin
+        $display("model self-test error: cut off at the limit %s", text);
+        faults++;
+      end
+    end
+    frame = model.new_frame(0);
+    build_frame(frame, 200, unicast_address(6'b010000, 3), 1, 7, 1);
+    model.expect_frame(frame);
+    if (frame.bad || model.deliver(4, frame.data, 1, 10, 20, 1, 8) == "") begin
+      $display("model self-test error: cut off without a cause accepted");
+      faults++;
+    end
+    model.write_queue_sdu(4, 6, 20);
+    model.write_queue_sdu(4, 5, 5000);
+    if (model.queue_max_sdu[4][6] != MIN_FRAME || model.queue_max_sdu[4][5] != MAX_FRAME) begin
+      $display("model self-test error: QUEUE_MAX_SDU range");
+      faults++;
+    end
     return faults;
   endfunction
 
