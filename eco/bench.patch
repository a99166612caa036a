--- a/tb/smw_tb.sv
+++ b/tb/smw_tb.sv
@@ -28,6 +28,7 @@
   localparam logic [7:0] OP_LHZ_STREAM = 8'h10;
   localparam logic [7:0] OP_EXPECT_RELEASE = 8'h11;
   localparam logic [7:0] OP_LINE_LIMIT = 8'h12;
+  localparam logic [7:0] OP_EXPECT_BURST = 8'h13;
 
   localparam int LANE_RESULT = 1;
   localparam int LANE_LOAD = 2;
@@ -41,6 +42,11 @@
   localparam int ID_IDLE = 0;
   localparam int ID_AWAITING = 1;
   localparam int ID_HELD = 2;
+  localparam int NEVER = 32'h7FFF_FFFF;
+
+  localparam int BURST_REFERENCE = 0;
+  localparam int BURST_BUSY = 1;
+  localparam int BURST_QUIET = 2;
 
   // CLOCKS AND RESETS
   real core_period = 0.943;
@@ -224,6 +230,22 @@
     return int'(expect_records[index][687:680]);
   endfunction
 
+  // The cases sit in tests/cases of the tree that holds this bench, so a
+  // patched copy of the sources reads its own cases and not the release's.
+  function automatic string case_folder();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--) begin
+      if (path[index] == "/")
+        slashes++;
+      if (slashes == 2)
+        return {path.substr(0, index), "tests/cases"};
+    end
+    return "tests/cases";
+  endfunction
+
   task automatic load_cases();
     string stim_file;
     string expect_file;
@@ -233,8 +255,8 @@
       stim[index] = '0;
     for (int index = 0; index < EXPECT_DEPTH; index++)
       expect_records[index] = '0;
-    stim_file = $sformatf("tests/cases/%s.stim.hex", test_name);
-    expect_file = $sformatf("tests/cases/%s.exp.hex", test_name);
+    stim_file = $sformatf("%s/%s.stim.hex", case_folder(), test_name);
+    expect_file = $sformatf("%s/%s.exp.hex", case_folder(), test_name);
     $readmemh(stim_file, stim);
     $readmemh(expect_file, expect_records);
 
@@ -386,14 +408,101 @@
   int announcements = 0;
   int held_quiet_cycles = 0;
 
+  // RELEASE WAITS
+  // Core edges at which a held load may have waited for the response port.
+  // A release waits from the edge at which it falls due, which the bench
+  // only knows where a burst has measured it, so it is otherwise bounded by
+  // the held decision and the B responses of the stores that the load needs.
+  int hold_edge [16];                       // held decision, -1 for none
+  int stores_edge [16];                     // first edge with every awaited store answered
+  int release_edge [16];                    // -1 while held
+  int due_edge [16];                        // -1 where not known
+  int dropped_from [16];                    // an old hold dropped by a new announcement
+  int dropped_until [16];
+  int dropped_due [16];                     // -1 where not known
+  int dropped_transfer [16];                // the announcement that dropped it
+  int dropped_sent [16];                    // its releases seen after that transfer
+  int decision_edge [16];
+
+  task automatic clear_waits();
+    for (int id = 0; id < 16; id++) begin
+      hold_edge[id] = -1;
+      stores_edge[id] = -1;
+      release_edge[id] = -1;
+      due_edge[id] = -1;
+      dropped_from[id] = NEVER;
+      dropped_until[id] = -1;
+      dropped_due[id] = -1;
+      dropped_transfer[id] = -1;
+      dropped_sent[id] = 0;
+      decision_edge[id] = -1;
+    end
+  endtask
+
   task automatic clear_loads();
     for (int id = 0; id < 16; id++) begin
       id_state[id] = ID_IDLE;
       id_age[id] = 0;
       id_waits[id].delete();
     end
+    clear_waits();
+  endtask
+
+  function automatic int wait_start(int id);
+    if (due_edge[id] >= 0)
+      return due_edge[id];
+    if (stores_edge[id] < 0)
+      return NEVER;
+    return (stores_edge[id] > hold_edge[id] + 1) ? stores_edge[id] : hold_edge[id] + 1;
+  endfunction
+
+  // Releases that surely wait at an edge, and releases that may. A release
+  // sent at edge s fell due by s - 1, so it surely waited at s - 1 and s.
+  task automatic count_waiting(int core_edge, output int surely, output int maybe);
+    surely = 0;
+    maybe = 0;
+    for (int id = 0; id < 16; id++) begin
+      if (dropped_from[id] <= core_edge && core_edge <= dropped_until[id])
+        maybe++;
+      if (dropped_due[id] >= 0 && dropped_due[id] <= core_edge && core_edge <= dropped_until[id])
+        surely++;
+      if (hold_edge[id] < 0)
+        continue;
+      if (wait_start(id) <= core_edge && (release_edge[id] < 0 || release_edge[id] >= core_edge))
+        maybe++;
+      if (release_edge[id] == core_edge || release_edge[id] == core_edge + 1
+          || (due_edge[id] >= 0 && due_edge[id] <= core_edge && (release_edge[id] < 0 || release_edge[id] >= core_edge)))
+        surely++;
+    end
   endtask
 
+  // Whether a release that fell due before core_edge still waited at it, so
+  // that the response register held one there
+  task automatic count_held_before(int core_edge, output bit surely, output bit maybe);
+    surely = 1'b0;
+    maybe = 1'b0;
+    for (int id = 0; id < 16; id++) begin
+      if (dropped_from[id] < core_edge && core_edge <= dropped_until[id])
+        maybe = 1'b1;
+      if (dropped_due[id] >= 0 && dropped_due[id] < core_edge && core_edge <= dropped_until[id])
+        surely = 1'b1;
+      if (hold_edge[id] < 0)
+        continue;
+      if (wait_start(id) < core_edge && (release_edge[id] < 0 || release_edge[id] >= core_edge))
+        maybe = 1'b1;
+      if (release_edge[id] == core_edge
+          || (due_edge[id] >= 0 && due_edge[id] < core_edge && (release_edge[id] < 0 || release_edge[id] >= core_edge)))
+        surely = 1'b1;
+    end
+  endtask
+
+  function automatic bit stores_answered(int id);
+    foreach (id_waits[id][position])
+      if (!obligation_done[id_waits[id][position]])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   task automatic check_release(int id);
     for (int position = 0; position < id_waits[id].size(); position++) begin
       int index;
@@ -412,6 +521,18 @@
   task automatic announce(int id, logic [33:0] base, logic [7:0] lines);
     int count;
     count = (lines == 8'd0) ? 256 : int'(lines);
+
+    // The old release waits up to the edge after this transfer
+    if (id_state[id] == ID_HELD && hold_edge[id] >= 0) begin
+      dropped_from[id] = wait_start(id);
+      dropped_until[id] = core_cycle + 1;
+      dropped_due[id] = due_edge[id];
+      dropped_transfer[id] = core_cycle;
+      dropped_sent[id] = 0;
+      hold_edge[id] = -1;
+    end else begin
+      dropped_transfer[id] = -1;
+    end
     id_waits[id].delete();
     foreach (live_obligations[index]) begin
       if (obligation_time[index] < $realtime && !obligation_done[index]
@@ -585,6 +706,11 @@
       $display("TRACE %0.3f write %0d stream %0d line 0x%09h strobes %016h offered %0.3f", $realtime,
                writes_paired, stream, line, data_beat.strobes, offered);
     match_write(write_phase, stream, line, data_beat.strobes, data_beat.data);
+    if (write_phase < phase && ready_risen) begin
+      written_after_reset++;
+      fail($sformatf("stream %0d line 0x%09h of phase %0d written after the engine left the reset", stream, line,
+                     write_phase));
+    end
 
     // Memory image
     if (!memory_mask.exists(line)) begin
@@ -660,6 +786,140 @@
     return candidates[choice];
   endfunction
 
+  // CORE RESET WATCH
+  // From the fall of a core reset alone to the engine leaving reset, the
+  // writes that the drain starts after the fall and their AXI edges, in
+  // fabric edges counted from the fall (the first edge after it is 1).
+  bit watch_on = 1'b0;
+  bit watch_report = 1'b0;                  // the reset was placed after a result record
+  int watch_record_edges = 0;
+  int watch_record_phase = 0;
+  int watch_resets = 0;
+  int watch_fall_fabric;
+  int watch_fall_core;
+  int watch_started;                        // writes started at the fall, since the last fabric reset
+  int watch_first_late;                     // pair number of the first write started after the fall
+  int watch_late;
+  int watch_failed;
+  int watch_edge_fabric;                    // fabric_cycle at the first core edge after the fall
+  int watch_aw_rise;
+  int watch_aw_rise_core;                   // core edges from the fall to the rise
+  int watch_aw_rise_edge;                   // fabric edges from the first core edge to the rise
+  int watch_w_rise;
+  int watch_aw_edge;
+  int watch_w_edge;
+  int watch_b_edge;
+  real watch_b_time;
+  int watch_axi_transfers;
+  int watch_mark;
+  int aw_rises = 0;
+  int last_aw_rise_fabric = 0;
+  int fabric_edge_core_cycle = 0;           // core_cycle at the last fabric edge
+  int latest_late_rise = -1;
+  int latest_late_rise_edge = -1;
+  int late_resets = 0;
+  int reported_resets = 0;
+  int written_after_reset = 0;
+  int late_starts = 0;
+  int latest_start = -1;
+  localparam int DRAIN_STOP_EDGE = 4;
+
+  function automatic int started_writes();
+    return (aw_taken + int'(m_axi_awvalid) > w_taken + int'(m_axi_wvalid))
+           ? aw_taken + int'(m_axi_awvalid) : w_taken + int'(m_axi_wvalid);
+  endfunction
+
+  always @(negedge core_rst_n) begin : core_reset_watch
+    if (fabric_rst_n && $realtime > 0.0) begin
+      watch_on = 1'b1;
+      watch_resets++;
+      watch_fall_fabric = fabric_cycle;
+      watch_fall_core = core_cycle;
+      watch_started = started_writes();
+      watch_first_late = writes_paired - ((aw_taken < w_taken) ? aw_taken : w_taken) + watch_started;
+      watch_late = 0;
+      watch_failed = -1;
+      watch_edge_fabric = -1;
+      watch_aw_rise = NEVER;
+      watch_aw_rise_core = NEVER;
+      watch_aw_rise_edge = NEVER;
+      watch_w_rise = NEVER;
+      watch_aw_edge = -1;
+      watch_w_edge = -1;
+      watch_b_edge = -1;
+      watch_b_time = -1.0;
+      watch_axi_transfers = 0;
+    end
+  end
+
+  // Called at a fabric edge for a valid first seen there, so it rose at the
+  // edge before.
+  task automatic note_offer(int write, string channel);
+    int rise;
+    rise = fabric_cycle - 1 - watch_fall_fabric;
+    if (!watch_on || write < watch_started || rise < 1)
+      return;
+    if (channel == "AW") begin
+      watch_late++;
+      if (rise < watch_aw_rise) begin
+        watch_aw_rise = rise;
+        watch_aw_rise_core = fabric_edge_core_cycle - watch_fall_core;
+        watch_aw_rise_edge = fabric_cycle - 1 - watch_edge_fabric;
+      end
+    end else if (rise < watch_w_rise) begin
+      watch_w_rise = rise;
+    end
+    if (watch_failed == write)
+      return;
+    watch_failed = write;
+    late_starts++;
+    if (rise > latest_start)
+      latest_start = rise;
+
+    // The drain may start writes until the reset request has passed its
+    // synchronizer, at the latest at fabric edge DRAIN_STOP_EDGE after the fall
+    if (rise > DRAIN_STOP_EDGE)
+      fail($sformatf("%s of write %0d raised at fabric edge %0d after core_rst_n fell, later than edge %0d",
+                     channel, write, rise, DRAIN_STOP_EDGE));
+  endtask
+
+  task automatic watch_report_line();
+    string written;
+    int ready_fabric;
+    int ready_core;
+    if (!watch_on)
+      return;
+    watch_on = 1'b0;
+    ready_core = core_cycle - watch_fall_core;
+    ready_fabric = fabric_cycle - watch_fall_fabric;
+    if (watch_report) begin
+      reported_resets++;
+      if (watch_late > 0) begin
+        late_resets++;
+        if (watch_aw_rise > latest_late_rise)
+          latest_late_rise = watch_aw_rise;
+        if (watch_aw_rise_edge > latest_late_rise_edge)
+          latest_late_rise_edge = watch_aw_rise_edge;
+        written = $sformatf("AW raised at fabric edge %0d, %0d after the first core edge, %0d core edges in",
+                            watch_aw_rise, watch_aw_rise_edge, watch_aw_rise_core);
+        written = $sformatf("%0s, W raised at %0d, AW taken at %0d, W at %0d, B at %0d, %0s the engine left reset",
+                            written, watch_w_rise, watch_aw_edge, watch_w_edge, watch_b_edge,
+                            (watch_b_time >= 0.0 && watch_b_time < $realtime) ? "before" : "not before");
+      end else if (aw_rises > watch_mark) begin
+        written = $sformatf("no write started after the fall, the last AW rose at fabric edge %0d",
+                            last_aw_rise_fabric - watch_fall_fabric);
+      end else begin
+        written = "no write of the line";
+      end
+      written = $sformatf("%0s, %0d AXI transfers in reset, out of reset at core edge %0d and fabric edge %0d", written,
+                          watch_axi_transfers, ready_core, ready_fabric);
+      $display("%s: core reset %0d falls %0d ps after core edge %0d from the flush: %0s", test_name, watch_resets,
+               watch_record_phase, watch_record_edges, written);
+    end
+    watch_report = 1'b0;
+    watch_mark = aw_rises;
+  endtask
+
   // AXI SLAVE AND CHECKS
   logic previous_awvalid = 1'b0;
   logic previous_awready = 1'b0;
@@ -746,10 +1006,27 @@
       // Offer times
       // A valid first seen at this edge may have risen just after the one
       // before, and a store accepted since then cannot be in its line.
-      if (m_axi_awvalid && !awvalid_seen)
+      if (m_axi_awvalid && !awvalid_seen) begin
         aw_offer_time = $realtime - fabric_period;
-      if (m_axi_wvalid && !wvalid_seen)
+        aw_rises++;
+        last_aw_rise_fabric = fabric_cycle - 1;
+        note_offer(aw_taken, "AW");
+      end
+      if (m_axi_wvalid && !wvalid_seen) begin
         w_offer_time = $realtime - fabric_period;
+        note_offer(w_taken, "W");
+      end
+      if (watch_on) begin
+        watch_axi_transfers += int'(aw_handshake) + int'(w_handshake) + int'(b_handshake);
+        if (aw_handshake && aw_taken >= watch_started)
+          watch_aw_edge = fabric_cycle - watch_fall_fabric;
+        if (w_handshake && w_taken >= watch_started)
+          watch_w_edge = fabric_cycle - watch_fall_fabric;
+        if (b_handshake && b_write_now >= watch_first_late) begin
+          watch_b_edge = fabric_cycle - watch_fall_fabric;
+          watch_b_time = $realtime;
+        end
+      end
       awvalid_seen = m_axi_awvalid && !aw_handshake;
       wvalid_seen = m_axi_wvalid && !w_handshake;
 
@@ -821,6 +1098,7 @@
     previous_awaddr = m_axi_awaddr;
     previous_wdata = m_axi_wdata;
     previous_wstrb = m_axi_wstrb;
+    fabric_edge_core_cycle = core_cycle;
   end
 
   function automatic bit same_masked(logic [511:0] first, logic [511:0] second, logic [63:0] strobes);
@@ -916,12 +1194,21 @@
   int res_record = 0;
   int res_accepted = 0;
   int res_last_accepted = -1;
+  int res_last_accepted_edge = 0;
   int lhz_accepted = 0;
   int stall_edges = 0;
   bit previous_evt_valid = 1'b0;
   bit previous_evt_ready = 1'b0;
   logic [31:0] previous_evt_data;
-  bit previous_lhz_ready = 1'b1;
+  bit transfer_history [4] = '{4{1'b0}};    // load transfers at the last four edges, newest first
+  bit lhz_ready_before = 1'b0;              // lhz_ready at the edge before
+  bit release_excess_seen = 1'b0;
+  int release_excess_max = 0;               // edges past 4 + k, worst release of the bursts
+  int lhz_live_edges = 0;
+  bit lhz_ready_wrong = 1'b0;
+  int lhz_low_edges = 0;
+  int lhz_idle_edges = 0;
+  int lhz_idle_last = -1;
   bit lhz_ready_risen = 1'b0;
   bit ready_check_pending = 1'b0;
   bit ready_risen = 1'b0;
@@ -939,6 +1226,8 @@
     else
       fabric_low_edges++;
     core_in_reset = !core_rst_n || fabric_low_edges >= 3;
+    if (watch_on && watch_edge_fabric < 0)
+      watch_edge_fabric = fabric_cycle;
     res_handshake = res_valid && res_ready;
     lhz_handshake = lhz_valid && lhz_ready;
     evt_handshake = evt_valid && evt_ready;
@@ -964,6 +1253,8 @@
     previous_evt_data = evt_data;
 
     // Hazard responses
+    if (core_in_reset)
+      clear_waits();
     for (int id = 0; id < 16; id++) begin
       if (core_in_reset && id_state[id] != ID_IDLE) begin
         id_state[id] = ID_IDLE;
@@ -980,16 +1271,35 @@
       id = int'(lhz_rsp_id);
       if (trace)
         $display("TRACE %0.3f response load %0d held %0d", $realtime, id, lhz_rsp_held);
-      if (id_state[id] == ID_AWAITING) begin
+      if (id_state[id] == ID_AWAITING && id_age[id] < 3 && dropped_transfer[id] >= 0 && !lhz_rsp_held) begin
+        dropped_sent[id]++;
+        fail($sformatf("load %0d: release of the dropped hold sent %0d edges after the announcement that dropped it",
+                       id, core_cycle - dropped_transfer[id]));
+      end else if (id_state[id] == ID_AWAITING) begin
         decisions++;
+        decision_edge[id] = core_cycle;
         if (id_age[id] > decision_cycles_max)
           decision_cycles_max = id_age[id];
-        if (lhz_rsp_held)
+
+        // The free response edges below are counted from the transfers
+        if (id_age[id] != 3)
+          fail($sformatf("decision for load %0d %0d edges after its transfer, expected 3", id, id_age[id]));
+        if (lhz_rsp_held) begin
           id_state[id] = ID_HELD;
-        else
+          hold_edge[id] = core_cycle;
+          stores_edge[id] = -1;
+          release_edge[id] = -1;
+          due_edge[id] = -1;
+        end else begin
           check_release(id);
+        end
       end else if (id_state[id] == ID_HELD && !lhz_rsp_held) begin
+        release_edge[id] = core_cycle;
         check_release(id);
+      end else if (dropped_transfer[id] >= 0 && !lhz_rsp_held) begin
+        dropped_sent[id]++;
+        fail($sformatf("load %0d: release of the dropped hold sent %0d edges after the announcement that dropped it",
+                       id, core_cycle - dropped_transfer[id]));
       end else begin
         fail($sformatf("response for load %0d (held %0d) that awaits none", id, lhz_rsp_held));
       end
@@ -1000,12 +1310,55 @@
       last_progress_cycle = core_cycle;
     end
 
-    // lhz_ready is low for one cycle at a time outside reset
-    if (core_rst_n && fabric_rst_n && !ready_check_pending && lhz_ready_risen && !lhz_ready && !previous_lhz_ready)
-      fail("lhz_ready low for two cycles outside reset");
+    // lhz_ready against the waiting releases
+    // lhz_ready is low at edge e + 1 exactly when more releases wait at edge
+    // e than there are free response edges: e if no transfer at e - 3 takes
+    // it and a release that fell due before e still waits there, e + 1 and
+    // e + 2 where no transfer at e - 2 and e - 1 takes them, and e + 3 if
+    // lhz_ready was low at e. It used to be low for one cycle at a time, but
+    // k releases that wait together may now take k cycles in a row.
+    for (int id = 0; id < 16; id++)
+      if (id_state[id] == ID_HELD && hold_edge[id] >= 0 && stores_edge[id] < 0 && stores_answered(id))
+        stores_edge[id] = core_cycle;
+    if (core_rst_n && fabric_rst_n && !core_in_reset && !ready_check_pending && lhz_ready_risen)
+      lhz_live_edges++;
+    else
+      lhz_live_edges = 0;
+    // Only the first edge of a run of wrong edges is reported
+    if (lhz_live_edges >= 2) begin
+      int surely;
+      int maybe;
+      int free_fewest;
+      int free_most;
+      bit held_surely;
+      bit held_maybe;
+      bit wrong;
+      count_waiting(core_cycle - 1, surely, maybe);
+      count_held_before(core_cycle - 1, held_surely, held_maybe);
+      free_fewest = 2 + int'(!lhz_ready_before) - int'(transfer_history[1]) - int'(transfer_history[2]);
+      free_most = free_fewest + int'(!transfer_history[3] && held_maybe);
+      free_fewest += int'(!transfer_history[3] && held_surely);
+      wrong = (!lhz_ready && maybe <= free_fewest) || (lhz_ready && surely > free_most);
+      if (wrong && !lhz_ready_wrong && !lhz_ready)
+        fail($sformatf("lhz_ready low with at most %0d releases waiting and %0d response edges free", maybe,
+                       free_fewest));
+      if (wrong && !lhz_ready_wrong && lhz_ready)
+        fail($sformatf("lhz_ready high with %0d releases waiting and %0d response edges free", surely,
+                       free_most));
+      lhz_ready_wrong = wrong;
+      if (!lhz_ready)
+        lhz_low_edges++;
+    end
+    for (int age = 3; age > 0; age--)
+      transfer_history[age] = transfer_history[age - 1];
+    transfer_history[0] = lhz_handshake;
+    lhz_ready_before = lhz_ready;
+    if (!lhz_valid) begin
+      lhz_idle_edges++;
+      lhz_idle_last = core_cycle;
+    end
     if (lhz_ready)
       lhz_ready_risen = 1'b1;
-    previous_lhz_ready = lhz_ready;
 
     // Held loads must not outlive a quiet engine
     any_held = 1'b0;
@@ -1036,6 +1389,7 @@
       int group;
       record = stim[res_record];
       res_last_accepted = res_record;
+      res_last_accepted_edge = core_cycle;
       if (!record[360])
         add_vector_obligations(record);
       if (trace)
@@ -1062,6 +1416,7 @@
     // Ready after reset
     if (ready_check_pending && !ready_risen && (res_ready || lhz_ready)) begin
       ready_risen = 1'b1;
+      watch_report_line();
       if (outstanding_writes() != 0)
         fail($sformatf("res_ready or lhz_ready high after a reset while %0d earlier writes have no B",
                        outstanding_writes()));
@@ -1082,14 +1437,17 @@
         core_release_time = -1.0;
       end
     end
+    // SMW interface, "Resets": both readies rise at most 8 core plus 6
+    // fabric cycles after the later of the last release and the last AXI
+    // handshake of the writes that were outstanding.
     if (ready_check_pending) begin
       real deadline;
       deadline = ((axi_idle_since > ready_check_from) ? axi_idle_since : ready_check_from)
-                 + 16.0 * core_period + 2.0 * fabric_period;
+                 + 8.0 * core_period + 6.0 * fabric_period;
       if (res_ready && lhz_ready)
         ready_check_pending = 1'b0;
       else if (axi_idle && $realtime > deadline) begin
-        fail("res_ready and lhz_ready not high 16 cycles after reset and an idle drain");
+        fail("res_ready and lhz_ready not high 8 core plus 6 fabric cycles after reset and an idle drain");
         ready_check_pending = 1'b0;
       end
     end
@@ -1165,22 +1523,49 @@
       fail($sformatf("record %0d taken with no cycle of res_ready low since record %0d", index, stall_mark_record));
   endtask
 
+  // PLANNED LOAD EDGES
+  // A burst can take one edge of the load port from the lane that drives it,
+  // either to leave it without an announcement or to announce a held ID again.
+  int planned_gap_edge = -1;
+  int planned_edge = -1;
+  int planned_id = 0;
+  logic [33:0] planned_base = '0;
+
+  task automatic load_port_step(output bit planned);
+    planned = 1'b0;
+    if (core_cycle + 1 == planned_gap_edge) begin
+      planned = 1'b1;
+      lhz_valid = 1'b0;
+    end else if (core_cycle + 1 == planned_edge) begin
+      planned = 1'b1;
+      lhz_valid = 1'b1;
+      lhz_id = 4'(planned_id);
+      lhz_base = planned_base;
+      lhz_lines = 8'd1;
+    end
+    core_step();
+    if (planned)
+      lhz_valid = 1'b0;
+  endtask
+
   task automatic offer_load(int id, logic [33:0] base, logic [7:0] lines);
     int count_before;
-    lhz_valid = 1'b1;
-    lhz_id = 4'(id);
-    lhz_base = base;
-    lhz_lines = lines;
-    count_before = lhz_accepted;
-    do
-      core_step();
-    while (lhz_accepted == count_before);
+    bit planned;
+    do begin
+      lhz_valid = 1'b1;
+      lhz_id = 4'(id);
+      lhz_base = base;
+      lhz_lines = lines;
+      count_before = lhz_accepted;
+      load_port_step(planned);
+    end while (planned || lhz_accepted == count_before);
     lhz_valid = 1'b0;
   endtask
 
   task automatic load_stream(logic [15:0] id_mask, int count, logic [7:0] lines, logic [33:0] base,
                              logic [33:0] step);
     int id;
+    bit planned;
     id = 0;
     for (int announcement = 0; announcement < count; announcement++) begin
       int chosen;
@@ -1190,7 +1575,7 @@
           if (chosen < 0 && id_mask[(id + tried) % 16] && id_state[(id + tried) % 16] == ID_IDLE)
             chosen = (id + tried) % 16;
         if (chosen < 0)
-          core_step();
+          load_port_step(planned);
       end
       id = chosen;
       offer_load(id, base + 34'(announcement) * step, lines);
@@ -1199,7 +1584,7 @@
 
   // Follow one held load to its release. It must not come before its stream
   // has the given number of B responses, and must come within the limit after
-  // it. With one load held, lhz_ready can drop only once for its release.
+  // it. lhz_ready may drop once for each release that waits with it.
   int release_reference = -1;
 
   task automatic expect_release(logic [291:0] payload);
@@ -1211,6 +1596,7 @@
     int mode;
     int waited;
     int low_cycles;
+    int held_most;
     bit due;
     id = int'(payload[3:0]);
     stream = int'(payload[5:4]);
@@ -1232,13 +1618,20 @@
 
     waited = 0;
     low_cycles = 0;
+    held_most = 0;
     due = 1'b0;
     while (id_state[id] != ID_IDLE) begin
+      int held;
       core_step();
       if (!due && b_count[record_phase_index][stream] >= count)
         due = 1'b1;
       if (id_state[id] == ID_IDLE)
         break;
+      held = 0;
+      for (int other = 0; other < 16; other++)
+        held += int'(id_state[other] == ID_HELD);
+      if (held > held_most)
+        held_most = held;
       if (!lhz_ready && !core_in_reset)
         low_cycles++;
       if (due)
@@ -1251,20 +1644,247 @@
     if (!due)
       fail($sformatf("load %0d released after %0d of %0d B responses of stream %0d", id,
                      b_count[record_phase_index][stream], count, stream));
-    if (low_cycles > 1)
-      fail($sformatf("lhz_ready low for %0d cycles while load %0d waited", low_cycles, id));
+    // Since release 1.2 each waiting release may take a cycle of lhz_ready
+    // low, so the limit is the most loads held at once, not one cycle.
+    if (low_cycles > held_most)
+      fail($sformatf("lhz_ready low for %0d cycles while load %0d waited with at most %0d loads held", low_cycles,
+                     id, held_most));
     if (mode == 1)
       release_reference = waited;
     $display("%s: load %0d released %0d cycles after B %0d of stream %0d, lhz_ready low for %0d cycles",
              test_name, id, waited, count, stream, low_cycles);
   endtask
 
+  // RELEASE BURSTS
+  // Loads held on one line fall due together when its B is let through. The
+  // due edge cannot be seen, so a reference with the port to itself gives it:
+  // there the first release is sent at the edge after it falls due. The B is
+  // let through at a fabric edge that lies at a fixed point of the core
+  // cycle, so the reference and the run that copies it see the same number
+  // of core edges from the B to the due edge.
+  int burst_due [16][2];                    // due edge less the edge of the B grant, by slot and group
+  bit burst_measured [16];
+
+  initial
+    for (int slot = 0; slot < 16; slot++)
+      burst_measured[slot] = 1'b0;
+
+  // A window of 30 ps keeps the later fabric edges on the B's way into the
+  // core on the same side of their core edges from one burst to the next.
+  task automatic grant_aligned(real target);
+    real offset;
+    do begin
+      fabric_step();
+      offset = fabric_last_rise - core_last_rise;
+      if (offset < 0.0)
+        offset = offset + core_period;
+    end while (offset < target || offset > target + 0.03);
+    b_credit++;
+  endtask
+
+  function automatic string burst_mode(int mode);
+    case (mode)
+      BURST_REFERENCE: return "reference";
+      BURST_BUSY: return "     busy";
+      default: return "    quiet";
+    endcase
+  endfunction
+
+  task automatic expect_burst(logic [291:0] payload);
+    logic [15:0] groups [2];
+    int gap;
+    int mode;
+    int slot;
+    real target;
+    int lead;
+    bit again;
+    int again_id;
+    int again_edge;
+    int gap_edge;
+    int members [$];
+    int member_group [$];
+    int due [16];
+    int grant_edge;
+    int accepted_before;
+    int idle_before;
+    int low_before;
+    int waited;
+    int previous;
+    bit waiting;
+    bit planned;
+    groups[0] = payload[15:0];
+    groups[1] = payload[31:16];
+    gap = int'(payload[39:32]);
+    mode = int'(payload[41:40]);
+    slot = int'(payload[47:44]);
+    target = real'(payload[63:48]) / 1000.0;
+    lead = int'(payload[71:64]);
+    again = payload[72];
+    again_id = int'(payload[76:73]);
+    if (mode != BURST_REFERENCE && !burst_measured[slot]) begin
+      fail($sformatf("burst %0d: no reference measured", slot));
+      return;
+    end
+
+    // Release order: the first group falls due first, each in ascending ID
+    for (int group = 0; group < 2; group++)
+      for (int id = 0; id < 16; id++)
+        if (groups[group][id]) begin
+          members.push_back(id);
+          member_group.push_back(group);
+        end
+    foreach (members[position])
+      while (id_state[members[position]] != ID_HELD)
+        core_step();
+    while (responses.size() < ((groups[1] != '0) ? 2 : 1))
+      core_step();
+    if (mode == BURST_BUSY) begin
+      accepted_before = lhz_accepted;
+      while (lhz_accepted < accepted_before + 8)
+        core_step();
+    end
+
+    // Let the B responses through
+    grant_aligned(target);
+    grant_edge = core_cycle;
+    accepted_before = lhz_accepted;
+    idle_before = lhz_idle_edges;
+    low_before = lhz_low_edges;
+    if (groups[1] != '0) begin
+      repeat (gap) fabric_step();
+      b_credit++;
+    end
+    if (mode != BURST_REFERENCE)
+      foreach (members[position]) begin
+        due[members[position]] = grant_edge + burst_due[slot][member_group[position]];
+        due_edge[members[position]] = due[members[position]];
+      end
+
+    // Planned load edges, counted from the due edge
+    again_edge = -1;
+    gap_edge = -1;
+    if (lead > 0) begin
+      gap_edge = grant_edge + burst_due[slot][0] - lead;
+      planned_gap_edge = gap_edge;
+    end
+    if (again) begin
+      again_edge = due[again_id] + int'($signed(payload[84:77]));
+      planned_edge = again_edge;
+      planned_id = again_id;
+      planned_base = payload[118:85];
+    end
+    if ((lead > 0 && gap_edge <= core_cycle) || (again && again_edge <= core_cycle))
+      fail($sformatf("burst %0d: planned load edge already past at edge %0d", slot, core_cycle - grant_edge));
+
+    waited = 0;
+    do begin
+      if (mode == BURST_QUIET)
+        load_port_step(planned);
+      else
+        core_step();
+      waited++;
+      waiting = 1'b0;
+      foreach (members[position])
+        if (id_state[members[position]] != ID_IDLE)
+          waiting = 1'b1;
+      if (core_in_reset || waited == 1000) begin
+        fail($sformatf("burst %0d not released within %0d cycles of its B", slot, waited));
+        planned_gap_edge = -1;
+        planned_edge = -1;
+        return;
+      end
+    end while (waiting);
+
+    // A release of the dropped hold would show within a few edges
+    if (again)
+      repeat (8) core_step();
+    planned_gap_edge = -1;
+    planned_edge = -1;
+
+    // Reference: the first release of each group is sent at the edge after
+    // the group falls due, so the second group must find the port clear.
+    if (mode == BURST_REFERENCE) begin
+      for (int group = 0; group < 2; group++) begin
+        int first;
+        first = NEVER;
+        foreach (members[position])
+          if (member_group[position] == group && release_edge[members[position]] < first)
+            first = release_edge[members[position]];
+        burst_due[slot][group] = first - 1 - grant_edge;
+      end
+      foreach (members[position])
+        due[members[position]] = grant_edge + burst_due[slot][member_group[position]];
+      foreach (members[position])
+        if (member_group[position] == 0 && groups[1] != '0
+            && release_edge[members[position]] >= grant_edge + burst_due[slot][1])
+          fail($sformatf("burst %0d: load %0d still waited when the second group fell due in the reference",
+                         slot, members[position]));
+      burst_measured[slot] = 1'b1;
+    end
+    if (mode != BURST_BUSY && lhz_accepted != accepted_before + int'(again))
+      fail($sformatf("burst %0d: %0d announcements on a quiet port", slot, lhz_accepted - accepted_before));
+    if (mode == BURST_BUSY && lhz_idle_edges - idle_before != int'(lead > 0))
+      fail($sformatf("burst %0d: announcements paused for %0d cycles while its releases waited", slot,
+                     lhz_idle_edges - idle_before));
+    else if (mode == BURST_BUSY && lead > 0 && lhz_idle_last != gap_edge)
+      fail($sformatf("burst %0d: the pause fell %0d edges before the due edge, not %0d", slot,
+                     grant_edge + burst_due[slot][0] - lhz_idle_last, lead));
+
+    // The new announcement drops the old release at the edge after its
+    // transfer, and its own decision comes 3 edges after it
+    if (again) begin
+      if (dropped_transfer[again_id] != again_edge)
+        fail($sformatf("burst %0d: load %0d not announced again while held at edge %0d from its due edge", slot,
+                       again_id, again_edge - due[again_id]));
+      else if (decision_edge[again_id] != again_edge + 3)
+        fail($sformatf("burst %0d: new decision for load %0d %0d edges after its transfer, expected 3", slot,
+                       again_id, decision_edge[again_id] - again_edge));
+      $display("%s: burst %0d %s load %0d announced again %0d edges after falling due, %0d releases after it, %s",
+               test_name, slot, burst_mode(mode), again_id, again_edge - due[again_id],
+               dropped_sent[again_id], $sformatf("decision %0d edges later", decision_edge[again_id] - again_edge));
+    end
+
+    // Order, and 4 + k edges from falling due, k the releases still waiting
+    // ahead. A dropped release waited up to the edge after its new transfer.
+    previous = -1;
+    foreach (members[position]) begin
+      int id;
+      int ahead;
+      id = members[position];
+      if (again && id == again_id)
+        continue;
+      ahead = 0;
+      for (int earlier = 0; earlier < position; earlier++) begin
+        int leaves;
+        leaves = (again && members[earlier] == again_id) ? again_edge + 1 : release_edge[members[earlier]];
+        if (leaves >= due[id])
+          ahead++;
+      end
+      if (previous >= 0 && release_edge[id] <= release_edge[previous])
+        fail($sformatf("burst %0d: load %0d released at edge %0d, not after load %0d at edge %0d", slot, id,
+                       release_edge[id] - grant_edge, previous, release_edge[previous] - grant_edge));
+      previous = id;
+      if (!release_excess_seen || release_edge[id] - due[id] - 4 - ahead > release_excess_max)
+        release_excess_max = release_edge[id] - due[id] - 4 - ahead;
+      release_excess_seen = 1'b1;
+      if (release_edge[id] <= due[id] || release_edge[id] > due[id] + 4 + ahead)
+        fail($sformatf("burst %0d: load %0d released %0d edges after falling due, %0d ahead of it still waiting",
+                       slot, id, release_edge[id] - due[id], ahead));
+      $display("%s: burst %0d %s load %0d due at edge %0d from the B grant, released %0d edges later, bound %0d",
+               test_name, slot, burst_mode(mode), id, due[id] - grant_edge, release_edge[id] - due[id], 4 + ahead);
+    end
+    $display("%s: burst %0d %s lhz_ready low for %0d cycles", test_name, slot, burst_mode(mode),
+             lhz_low_edges - low_before);
+  endtask
+
   task automatic apply_reset(logic [291:0] payload);
     int kind;
     int align;
     real length;
     real stagger;
     real start;
+    int record;
+    int edges;
     kind = int'(payload[1:0]);
     align = int'(payload[15:8]);
     length = real'(payload[63:32]) / 1000.0;
@@ -1296,6 +1916,23 @@
       /* verilator lint_off ZERODLY */
       #(start - $realtime);
       /* verilator lint_on ZERODLY */
+    end else if (align == 4) begin
+      // Fall in the cycle before the given core edge after a result record
+      record = int'(payload[113:96]);
+      edges = int'(payload[121:114]);
+      while (res_last_accepted < record)
+        core_step();
+      while (core_cycle < res_last_accepted_edge + edges - 1)
+        core_step();
+      start = core_last_rise + real'(payload[31:16]) / 1000.0;
+      if (start < $realtime)
+        start = start + core_period;
+      /* verilator lint_off ZERODLY */
+      #(start - $realtime);
+      /* verilator lint_on ZERODLY */
+      watch_report = 1'b1;
+      watch_record_edges = edges - 1;
+      watch_record_phase = int'(payload[31:16]);
     end
 
     if (kind[0])
@@ -1426,6 +2063,7 @@
             core_step();
         end
         OP_EXPECT_RELEASE: expect_release(payload);
+        OP_EXPECT_BURST: expect_burst(payload);
         OP_LINE_LIMIT: outstanding_limit = int'(payload[31:0]);
         default: fail($sformatf("unknown stimulus op %02h in record %0d", record[383:376], index));
       endcase
@@ -1531,6 +2169,8 @@
     $display("FIGURE cycles %0d", core_cycle);
     if (announcements > 0)
       $display("FIGURE hazard_decision_cycles %0d", decision_cycles_max);
+    if (release_excess_seen)
+      $display("FIGURE hazard_release_excess_cycles %0d", release_excess_max);
     if (measure_used[1]) begin
       if (!measure_stopped[1]) begin
         fail("throughput window never opened: the result port did not stall");
@@ -1591,6 +2231,15 @@
     report_missing();
     check_memory();
     report_figures();
+    if (late_starts > 0)
+      $display("%s: %0d writes started after core_rst_n fell, the latest at fabric edge %0d after the fall", test_name,
+               late_starts, latest_start);
+    if (reported_resets > 0)
+      $display("%s: %0d of %0d placed core resets started a write late, the latest at fabric edge %0d (%0d after %s)",
+               test_name, late_resets, reported_resets, latest_late_rise, latest_late_rise_edge,
+               "the first core edge in reset");
+    if (reported_resets > 0)
+      $display("%s: %0d lines written after the engine left a reset", test_name, written_after_reset);
     $display("%s: %0d vectors and packets, %0d writes, %0d announcements, %0d releases, %0d phases",
              test_name, res_accepted, writes_paired, announcements, releases_seen, phase_count);
     if (errors == 0)
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -35,6 +35,7 @@
 OP_LHZ_STREAM = 0x10
 OP_EXPECT_RELEASE = 0x11
 OP_LINE_LIMIT = 0x12
+OP_EXPECT_BURST = 0x13
 
 LANE_RESULT = 1
 LANE_LOAD = 2
@@ -52,6 +53,10 @@
 RELEASE_REFERENCE = 1
 RELEASE_ABOVE_REFERENCE = 2
 
+BURST_REFERENCE = 0
+BURST_BUSY = 1
+BURST_QUIET = 2
+
 CORE_RESET = 1
 FABRIC_RESET = 2
 BOTH_RESETS = 3
@@ -59,6 +64,7 @@
 ALIGN_CORE_EDGE = 1
 ALIGN_FABRIC_EDGE = 2
 ALIGN_CORE_PHASE = 3
+ALIGN_AFTER_RECORD = 4
 MINIMUM_RESET_PS = 20000
 
 # EXPECTATION RECORD
@@ -230,6 +236,25 @@
         payload |= limit << 48 | mode << 64
         self.record(OP_EXPECT_RELEASE, lane, payload)
 
+    def expect_burst(self, first_ids, second_ids=(), mode=BURST_REFERENCE, slot=0, gap=3, phase_ps=500, lead=0,
+                     again=None, again_line=0):
+        """Let the held B responses through, one for the loads in first_ids
+        and gap fabric cycles later one for those in second_ids, and check
+        their releases. A busy or quiet burst takes its due edges from the
+        reference of its slot, which must have the same timing. With lead the
+        busy port has no announcement that many edges before the first due
+        edge. again is a load ID and an edge offset from its due edge, at
+        which it is announced again on again_line."""
+        first = sum(1 << load_id for load_id in first_ids)
+        second = sum(1 << load_id for load_id in second_ids)
+        payload = first | second << 16 | gap << 32 | mode << 40 | slot << 44 | phase_ps << 48 | lead << 64
+        if again is not None:
+            load_id, offset = again
+            base = region_line(self.phase.index, again_line)
+            self.phase.windows.append((base, 1))
+            payload |= 1 << 72 | load_id << 73 | (offset & 0xFF) << 77 | base << 85
+        self.control(OP_EXPECT_BURST, payload)
+
     def wait_free(self, lane=LANE_LOAD):
         self.record(OP_WAIT_FREE, lane)
 
@@ -277,11 +302,15 @@
     # RESETS
 
     def reset(self, kind, length_ps=MINIMUM_RESET_PS, align=ALIGN_NONE, stagger_ps=0,
-              complete=False, phase_ps=0, hold_back=True):
+              complete=False, phase_ps=0, hold_back=True, after=None, edges=0):
+        """With after, the reset falls phase_ps after the core edge before the
+        edges-th edge after that result record's transfer."""
         # The core port stays live until a fabric reset has crossed, so the
         # packets of the next phase are held back until the reset is over.
-        self.sync(after_release=(kind == FABRIC_RESET and hold_back))
+        self.sync(after_release=(kind == FABRIC_RESET and hold_back) or after is not None)
         payload = kind | align << 8 | phase_ps << 16 | length_ps << 32 | stagger_ps << 64
+        if after is not None:
+            payload |= ALIGN_AFTER_RECORD << 8 | after << 96 | edges << 114
         self.control(OP_RESET, payload)
         self.phase.complete = complete
         self.phases.append(Phase(len(self.phases), self.rules))
@@ -767,6 +796,89 @@
     settle()
 
 
+def hazard_burst(case):
+    load_and_control = LANE_LOAD | LANE_CONTROL
+
+    # Each burst holds its loads on the line of one flush per group, behind a
+    # slave that keeps the B back. The loads are announced out of ID order.
+    def burst(slot, groups, mode, region, lead=0, again=None):
+        case.sync()
+        case.slave(hold_b=True)
+        case.sync()
+        lines = []
+        for stream, load_ids in enumerate(groups):
+            case.descriptor(stream, stream_base(stream, region), [32, 0, 0, 0], [0, 0, 0, 0])
+            address = case.vector(stream, enables=0xFFFFFFFF)
+            case.flush(stream, slot << 8 | mode << 4 | stream)
+            lines.append((stream, line_of(address), load_ids))
+        case.wait_outstanding(len(lines))
+        case.sync()
+        for stream, line, load_ids in lines:
+            for load_id in load_ids:
+                case.load(load_id, line, 1, closes=[stream])
+        for _, _, load_ids in lines:
+            for load_id in load_ids:
+                case.wait_held(load_id)
+        case.sync(load_and_control)
+        held = sum(1 << load_id for group in groups for load_id in group)
+
+        # Announcements on far lines keep a decision on the port in every cycle
+        far_line = (1 << 25) + 0x1000 * slot
+        if mode == BURST_BUSY:
+            case.load_stream(0xFFFF & ~held, 500, far_line, 1, 1)
+        case.expect_burst(groups[0], groups[1] if len(groups) > 1 else (), mode, slot, lead=lead, again=again,
+                          again_line=far_line + 0x800)
+        case.sync()
+        case.slave()
+        quiesce(case)
+
+    bursts = [[[11, 4]],
+              [[13, 2, 8, 5]],
+              [[14, 9], [6, 1]]]
+    for slot, groups in enumerate(bursts):
+        for mode in (BURST_REFERENCE, BURST_BUSY):
+            burst(slot, groups, mode, 0x100000 + 0x10000 * slot + 0x1000 * mode)
+
+    # One pause in the announcements 3 edges before the due edge leaves the
+    # due edge itself without a decision. The release cannot use it, since
+    # it reaches the response register only there.
+    # A held ID announced again at the edge before and the edge at which its
+    # release is loaded for the port (its due edge on an empty register, or
+    # the send of the one ahead), and while it waits there on a busy port.
+    variants = [(3, [[7]], [(BURST_REFERENCE, 0, None), (BURST_BUSY, 3, None),
+                            (BURST_QUIET, 0, (7, -1)), (BURST_QUIET, 0, (7, 0)),
+                            (BURST_BUSY, 0, (7, -1)), (BURST_BUSY, 0, (7, 0)), (BURST_BUSY, 0, (7, 2)),
+                            (BURST_BUSY, 0, (7, 3))]),
+                (4, [[12, 3]], [(BURST_REFERENCE, 0, None), (BURST_BUSY, 3, None),
+                                (BURST_QUIET, 0, (3, 0)), (BURST_QUIET, 0, (12, 0)), (BURST_QUIET, 0, (12, 1)),
+                                (BURST_BUSY, 0, (3, 0)), (BURST_BUSY, 0, (3, 3)), (BURST_BUSY, 0, (12, 3)),
+                                (BURST_BUSY, 0, (12, 4))])]
+    for slot, groups, runs in variants:
+        for variant, (mode, lead, again) in enumerate(runs):
+            burst(slot, groups, mode, 0x100000 + 0x10000 * slot + 0x1000 * variant, lead, again)
+
+
+def reset_drain(case):
+    # A line closed by a flush, with the slave ready and a core reset that
+    # falls at a sweep of points around the close. The flush's line closes
+    # at the fifth core edge after its transfer.
+    for edges in range(3, 14):
+        for phase_ps in range(50, 943, 118):
+            stream = edges % 4
+            case.sync()
+            case.slave()
+            case.sync()
+            case.descriptor(stream, stream_base(stream, 0x200000 + 0x40 * edges), [32, 0, 0, 0], [0, 0, 0, 0])
+            case.vector(stream, enables=0xFFFFFFFF)
+            case.flush(stream, edges << 8 | phase_ps >> 4)
+            case.reset(CORE_RESET, phase_ps=phase_ps, after=case.last_record(), edges=edges)
+    case.slave()
+    case.descriptor(0, stream_base(0, 0x300000), [32, 0, 0, 0], [0, 0, 0, 0])
+    for _ in range(8):
+        case.vector(0)
+    quiesce(case)
+
+
 def resets(case):
     rng = case.random
 
@@ -1110,6 +1222,8 @@
     "flush": (flush, 6, "errors"),
     "backpressure": (backpressure, 7, "errors"),
     "mixed": (mixed, 8, ()),
+    "hazard_burst": (hazard_burst, 9, ()),
+    "reset_drain": (reset_drain, 10, ()),
 }
 
 
