--- a/tb/bfr_tb_pkg.sv
+++ b/tb/bfr_tb_pkg.sv
@@ -16,6 +16,7 @@
 
   // Register map
   localparam logic [11:0] ADDR_ID         = 12'h000;
+  localparam logic [11:0] ADDR_CTRL       = 12'h004;
   localparam logic [11:0] ADDR_ERR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_DONE       = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
@@ -24,6 +25,7 @@
   localparam logic [11:0] ADDR_STAGING    = 12'h100;
   localparam logic [11:0] ADDR_COMMITTED  = 12'h200;
   localparam logic [15:0] ID_CODE         = 16'hBF01;
+  localparam logic [3:0]  ID_REVISION     = 4'd1;
 
   function automatic logic [11:0] user_cfg_addr(input int user);
     return ADDR_STAGING + 12'(16 * user);
@@ -45,7 +47,7 @@
   function automatic bit address_mapped(input logic [11:0] addr);
     if (addr[1:0] != 2'b00)
       return 0;
-    if (addr == ADDR_ID || addr == ADDR_ERR_STATUS || addr == ADDR_DONE ||
+    if (addr == ADDR_ID || addr == ADDR_CTRL || addr == ADDR_ERR_STATUS || addr == ADDR_DONE ||
         addr == ADDR_IRQ_ENABLE || addr == ADDR_MAP_VALID || addr == ADDR_COMMIT)
       return 1;
     if (addr >= 12'h100 && addr < 12'h180)
--- a/tb/bfr_tb.sv
+++ b/tb/bfr_tb.sv
@@ -165,6 +165,7 @@
   logic [31:0] committed_lo   [8];
   logic [31:0] committed_hi   [8];
   logic [15:0] irq_enable;
+  logic        drop_busy;
   logic [7:0]  err_status;
   logic [7:0]  done_status;
   logic [7:0]  map_valid;
@@ -184,8 +185,19 @@
   logic [31:0] packet_lo;
   logic [31:0] packet_hi;
   logic [63:0] packet_data [$];
+  int          packet_outcome;
   bit          last_packet_good;
 
+  // Report whose outcome the run decides once it has read the block
+  bit          undecided_open = 1'b0;
+  logic [63:0] undecided_header;
+  int          undecided_user;
+  bit          undecided_bad;
+  logic [3:0]  undecided_cfg;
+  logic [31:0] undecided_lo;
+  logic [31:0] undecided_hi;
+  logic [63:0] undecided_data [$];
+
   // Last good report of each user
   logic [63:0] stored_beat [$];
   int          good_first  [8];
@@ -249,11 +261,13 @@
     for (int index = 0; index < 8 * 16 * 192; index++)
       expected_known[index] = 1'b0;
     irq_enable = '0;
+    drop_busy = 1'b0;
     err_status = '0;
     done_status = '0;
     map_valid = '0;
     packet_open = 1'b0;
     packet_data.delete();
+    undecided_open = 1'b0;
     stored_beat.delete();
     pending_observations.delete();
   endfunction
@@ -267,6 +281,8 @@
       done_status &= ~data[7:0];
     else if (addr == ADDR_IRQ_ENABLE)
       irq_enable = data[15:0];
+    else if (addr == ADDR_CTRL)
+      drop_busy = data[0];
     else if (addr == ADDR_COMMIT) begin
       for (user = 0; user < 8; user++)
         if (data[user]) begin
@@ -294,7 +310,9 @@
     if (!address_mapped(addr))
       return '0;
     if (addr == ADDR_ID)
-      value = {ID_CODE, 12'h000, 4'(lanes)};
+      value = {ID_CODE, 8'h00, ID_REVISION, 4'(lanes)};
+    else if (addr == ADDR_CTRL)
+      value[0] = drop_busy;
     else if (addr == ADDR_ERR_STATUS)
       value[7:0] = err_status;
     else if (addr == ADDR_DONE)
@@ -327,15 +345,37 @@
   endfunction
 
   function automatic bit register_writable(input logic [11:0] addr);
-    if (addr == ADDR_ERR_STATUS || addr == ADDR_DONE || addr == ADDR_IRQ_ENABLE || addr == ADDR_COMMIT)
+    if (addr == ADDR_CTRL || addr == ADDR_ERR_STATUS || addr == ADDR_DONE || addr == ADDR_IRQ_ENABLE ||
+        addr == ADDR_COMMIT)
       return 1;
     return addr >= 12'h100 && addr < 12'h180 && addr[3:2] != 2'b11;
   endfunction
 
+  // Outcome of a report at its header: the check of the header alone, dropped for a busy
+  // buffer, or left to the run, which reads the block and then calls decide_packet
+  localparam int OUTCOME_CHECK  = 0;
+  localparam int OUTCOME_BUSY   = 1;
+  localparam int OUTCOME_EITHER = 2;
+
   // Report outcome, decided when its last beat is taken
   function automatic void finish_packet();
     int user;
     user = packet_user;
+    if (packet_outcome == OUTCOME_EITHER) begin
+      if (undecided_open)
+        fail("bench: a second report left undecided");
+      undecided_open = 1'b1;
+      undecided_header = packet_header;
+      undecided_user = packet_user;
+      undecided_bad = packet_bad;
+      undecided_cfg = packet_cfg;
+      undecided_lo = packet_lo;
+      undecided_hi = packet_hi;
+      undecided_data = packet_data;
+      last_packet_good = 1'b0;
+      forget_user_seq(user, int'(4'(map_seq[user] + 4'd1)));
+      return;
+    end
     last_packet_good = !packet_bad;
     if (packet_bad) begin
       err_status[user] = 1'b1;
@@ -358,7 +398,7 @@
       stored_beat.push_back(packet_data[index]);
   endfunction
 
-  function automatic void predict_beat(input int tid, input logic [63:0] data, input bit last);
+  function automatic void predict_beat(input int tid, input logic [63:0] data, input bit last, input int outcome);
     if (!packet_open) begin
       packet_header = data;
       packet_user = tid;
@@ -366,12 +406,14 @@
       packet_cfg = committed_cfg[tid];
       packet_lo = committed_lo[tid];
       packet_hi = committed_hi[tid];
-      packet_bad = !header_good(data, committed_cfg[tid]);
+      packet_bad = !header_good(data, committed_cfg[tid]) || outcome == OUTCOME_BUSY;
+      packet_outcome = outcome;
       packet_expected = report_beats(data);
       packet_data.delete();
       packet_data.push_back(data);
       if (last) begin
         packet_bad = 1'b1;
+        packet_outcome = OUTCOME_CHECK;
         finish_packet();
       end
       else
@@ -389,6 +431,22 @@
     end
   endfunction
 
+  // The run has read the block: the undecided report was taken, or dropped as busy
+  function automatic void decide_packet(input bit taken);
+    if (!undecided_open || packet_open)
+      fail("bench: no undecided report, or a report still open");
+    undecided_open = 1'b0;
+    packet_header = undecided_header;
+    packet_user = undecided_user;
+    packet_bad = undecided_bad || !taken;
+    packet_cfg = undecided_cfg;
+    packet_lo = undecided_lo;
+    packet_hi = undecided_hi;
+    packet_data = undecided_data;
+    packet_outcome = OUTCOME_CHECK;
+    finish_packet();
+  endfunction
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -436,6 +494,7 @@
   logic [31:0] apb_result_rdata;
   bit          apb_result_slverr;
   bit          apb_result_aborted;
+  real         apb_setup_time = 0.0;
 
   task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit slverr, output bit aborted);
@@ -473,6 +532,7 @@
     apb_result_aborted = 1'b0;
     apb_result_rdata = '0;
     apb_result_slverr = 1'b0;
+    apb_setup_time = $realtime;
     apb_psel <= #(DRIVE_SKEW) 1'b1;
     apb_penable <= #(DRIVE_SKEW) 1'b0;
     apb_pwrite <= #(DRIVE_SKEW) apb_request_write;
@@ -543,8 +603,8 @@
   task automatic read_lanes();
     logic [31:0] data;
     apb_read(ADDR_ID, data);
-    if (data[31:16] !== ID_CODE || data[15:4] !== 12'h000)
-      fail($sformatf("ID reads 0x%08h", data));
+    if (data[31:16] !== ID_CODE || data[15:8] !== 8'h00 || data[7:4] !== ID_REVISION)
+      fail($sformatf("ID reads 0x%08h, expected 0x%04h in 31:16 and revision %0d in 7:4", data, ID_CODE, ID_REVISION));
     lanes = int'(data[3:0]);
     if (lanes < 2 || lanes > 5)
       fail($sformatf("ID gives %0d lanes, outside 2 to 5", lanes));
@@ -573,31 +633,63 @@
     core_reset_release();
   endtask
 
-  // Beats queued for the stream master process below
+  // Beats queued for the stream master process below. The outcome and the idle cycles ahead
+  // of a packet go with its first beat.
   typedef struct packed {
     logic [2:0]  tid;
     logic        last;
+    logic        first;
+    logic [1:0]  outcome;
+    logic [15:0] gap;
     logic [63:0] data;
   } beat_t;
 
   beat_t beat_queue [$];
   int    beats_queued = 0;
+  bit    queue_packet_open = 1'b0;
+  int    queue_outcome = 0;
+  int    queue_gap = 0;
 
   task automatic send_beat(input int tid, input logic [63:0] data, input bit last);
     beat_t beat;
     beat.tid = 3'(tid);
     beat.last = last;
+    beat.first = !queue_packet_open;
+    beat.outcome = queue_packet_open ? 2'(OUTCOME_CHECK) : 2'(queue_outcome);
+    beat.gap = queue_packet_open ? 16'd0 : 16'(queue_gap);
     beat.data = data;
+    if (!queue_packet_open)
+      queue_gap = 0;
+    queue_packet_open = !last;
     beat_queue.push_back(beat);
     beats_queued++;
   endtask
 
+  // Packets as the stream took them. Cycles count clk_core edges, and a stall is an edge at
+  // which a presented beat was not taken.
+  typedef struct {
+    int     user;
+    int     beats;
+    longint header_cycle;
+    real    header_time;
+    longint end_cycle;
+    real    end_time;
+    int     stalls;
+    int     longest_wait;
+    int     longest_wait_beat;
+    real    longest_wait_end;
+  } sent_packet_t;
+
+  sent_packet_t sent_packets [$];
+
   task automatic stream_flush();
     wait (beats_sent == beats_queued);
   endtask
 
   initial forever begin : stream_master
     int waited;
+    longint taken_cycle;
+    real taken_time;
     beat_t beat;
 
     // A beat that follows an idle stream starts right after a clk_core edge
@@ -608,6 +700,10 @@
       stream_now = 1'b0;
     end
     beat = beat_queue.pop_front();
+    repeat (int'(beat.gap)) begin
+      rpt_tvalid <= #(DRIVE_SKEW) 1'b0;
+      @(posedge clk_core);
+    end
     while (stream_gap_percent > 0 && int'(xorshift(random_stream) % 100) < stream_gap_percent) begin
       rpt_tvalid <= #(DRIVE_SKEW) 1'b0;
       @(posedge clk_core);
@@ -631,6 +727,8 @@
     waited = 0;
     forever begin
       @(posedge clk_core);
+      taken_cycle = cycle;
+      taken_time = $realtime;
       if (rpt_tready === 1'b1 && rst_core_n === 1'b1)
         break;
       waited++;
@@ -642,11 +740,47 @@
       rpt_tvalid <= #(DRIVE_SKEW) 1'b0;
       rpt_tlast <= #(DRIVE_SKEW) 1'b0;
     end
+    log_beat(beat, waited, taken_cycle, taken_time);
     packet_beat_index = beat.last ? 0 : packet_beat_index + 1;
-    predict_beat(int'(beat.tid), beat.data, beat.last);
+    predict_beat(int'(beat.tid), beat.data, beat.last, int'(beat.outcome));
     beats_sent++;
   end
 
+  function automatic void log_beat(input beat_t beat, input int waited, input longint taken_cycle,
+                                   input real taken_time);
+    sent_packet_t item;
+    int last;
+    if (beat.first) begin
+      item.user = int'(beat.tid);
+      item.beats = 0;
+      item.header_cycle = taken_cycle;
+      item.header_time = taken_time;
+      item.end_cycle = -1;
+      item.end_time = -1.0;
+      item.stalls = 0;
+      item.longest_wait = 0;
+      item.longest_wait_beat = 0;
+      item.longest_wait_end = 0.0;
+      sent_packets.push_back(item);
+    end
+    if (sent_packets.size() == 0)
+      return;
+    last = sent_packets.size() - 1;
+    item = sent_packets[last];
+    if (waited > item.longest_wait) begin
+      item.longest_wait = waited;
+      item.longest_wait_beat = item.beats;
+      item.longest_wait_end = taken_time;
+    end
+    item.stalls += waited;
+    item.beats++;
+    if (beat.last) begin
+      item.end_cycle = taken_cycle;
+      item.end_time = taken_time;
+    end
+    sent_packets[last] = item;
+  endfunction
+
   // ==========================================================================
   // Precoder port: requester, response checker and observations
   // ==========================================================================
@@ -755,7 +889,7 @@
       observed_count[user] += delta;
       seen_seq[user] = pcd_rsp_seq;
       completion_cycles.push_back(cycle);
-      if (observed_count[user] > predicted_count[user])
+      if (observed_count[user] > predicted_count[user] + int'(undecided_open && undecided_user == user && !undecided_bad))
         fail($sformatf("user %0d shows %0d map completions, but only %0d good reports were sent",
                        user, observed_count[user], predicted_count[user]));
     end
@@ -1009,6 +1143,16 @@
     return 1;
   endfunction
 
+  // Words seen during traffic before the bench knew them
+  function automatic void check_pending_observations();
+    observation_t waiting [$];
+    waiting = pending_observations;
+    pending_observations.delete();
+    foreach (waiting[index])
+      if (expected_known[slot(int'(waiting[index].user), int'(waiting[index].seq), int'(waiting[index].addr))])
+        check_observation(waiting[index]);
+  endfunction
+
   task automatic barrier_checks();
     int user;
     int addr;
@@ -1111,15 +1255,7 @@
         fail($sformatf("precoder read user %0d addr %0d outside the map answered without err", user, addr));
     end
 
-    // Words seen during traffic
-    begin
-      observation_t waiting [$];
-      waiting = pending_observations;
-      pending_observations.delete();
-      foreach (waiting[index])
-        if (expected_known[slot(int'(waiting[index].user), int'(waiting[index].seq), int'(waiting[index].addr))])
-          check_observation(waiting[index]);
-    end
+    check_pending_observations();
 
     word_records.delete();
     register_records.delete();
@@ -1277,7 +1413,7 @@
         case (kind)
           KIND_END:  done = 1'b1;
           KIND_APB:  shadow_write(record[43:32], record[31:0]);
-          KIND_BEAT: predict_beat(int'(record[70:68]), record[63:0], record[64]);
+          KIND_BEAT: predict_beat(int'(record[70:68]), record[63:0], record[64], OUTCOME_CHECK);
           KIND_WORD: begin
             user = int'(record[138:136]);
             addr = int'(record[135:128]);
@@ -1314,11 +1450,7 @@
     $display("library: %0d good reports from the cases", library_size);
   endtask
 
-  // Configure the user if needed, then send one library report (variant 0 good, 1 short, 2 long, 3 bad header)
-  task automatic send_entry(input int entry, input int user, input int variant);
-    int count;
-    int first;
-    logic [63:0] data;
+  task automatic configure_entry(input int entry, input int user);
     if (committed_cfg[user] != library_cfg[entry] || committed_lo[user] != library_lo[entry] ||
         committed_hi[user] != library_hi[entry]) begin
       apb_write(user_cfg_addr(user), {28'h0, library_cfg[entry]});
@@ -1326,6 +1458,22 @@
       apb_write(seg_hi_addr(user), library_hi[entry]);
       apb_write(ADDR_COMMIT, 32'(1) << user);
     end
+  endtask
+
+  // Configure the user if needed, then send one library report (variant 0 good, 1 short, 2 long, 3 bad header)
+  task automatic send_entry(input int entry, input int user, input int variant);
+    configure_entry(entry, user);
+    queue_entry(entry, user, variant);
+    stream_flush();
+    if (last_packet_good)
+      expect_entry_words(entry, user, int'(map_seq[user]));
+  endtask
+
+  // Beats of one library report, queued behind those already waiting
+  task automatic queue_entry(input int entry, input int user, input int variant);
+    int count;
+    int first;
+    logic [63:0] data;
     count = library_count[entry];
     first = library_first[entry];
     if (variant == 1 && count < 3)
@@ -1340,15 +1488,15 @@
     end
     if (variant == 2)
       send_beat(user, 64'hFEED_0000_0000_0000 | 64'(user), 1'b1);
-    stream_flush();
-    if (last_packet_good)
-      for (int index = 0; index < 3 * (library_end[entry] - library_start[entry] + 1); index++) begin
-        expected_word[slot(user, int'(map_seq[user]), 3 * library_start[entry] + index)] =
-          library_word[library_word_first[entry] + index];
-        expected_known[slot(user, int'(map_seq[user]), 3 * library_start[entry] + index)] = 1'b1;
-      end
   endtask
 
+  function automatic void expect_entry_words(input int entry, input int user, input int seq_value);
+    for (int index = 0; index < 3 * (library_end[entry] - library_start[entry] + 1); index++) begin
+      expected_word[slot(user, seq_value, 3 * library_start[entry] + index)] = library_word[library_word_first[entry] + index];
+      expected_known[slot(user, seq_value, 3 * library_start[entry] + index)] = 1'b1;
+    end
+  endfunction
+
   // Packet for a user, with random payload
   task automatic send_raw_packet(input int user, input logic [63:0] header, input int beats);
     send_beat(user, header, beats == 1);
@@ -1818,7 +1966,7 @@
       end
       begin
         apb_transfer_now(1'b0, ADDR_ID, '0, data, slverr, aborted);
-        if (slverr || data !== {ID_CODE, 12'h000, 4'(lanes)})
+        if (slverr || data !== shadow_read(ADDR_ID))
           fail($sformatf("first APB read after an APB reset: 0x%08h pslverr %0d", data, slverr));
       end
     join
@@ -1866,7 +2014,7 @@
     @(posedge clk_apb);
     #(1.2);
     scan_mode = 1'b1;
-    apb_expect(ADDR_ID, {ID_CODE, 12'h000, 4'(lanes)}, "ID in scan mode");
+    apb_expect(ADDR_ID, shadow_read(ADDR_ID), "ID in scan mode");
     send_entry(random_below(library_size), 3, 0);
     barrier();
     if (apb_irq !== 1'b1)
@@ -1925,6 +2073,14 @@
       if (address_mapped(addr))
         apb_expect(addr, shadow_read(addr), "reset value");
     end
+    apb_expect(ADDR_ID, {ID_CODE, 8'h00, ID_REVISION, 4'(lanes)}, "ID with its revision");
+
+    // CTRL keeps DROP_BUSY only, and holds 1 through the sweep below
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    apb_expect(ADDR_CTRL, 32'h0000_0001, "CTRL after writing all ones");
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    apb_expect(ADDR_CTRL, 32'h0000_0000, "CTRL after writing 0 to DROP_BUSY and 1 to reserved bits");
+    apb_write(ADDR_CTRL, 32'h0000_0001);
 
     // Staging, committed copies and COMMIT
     for (int user = 0; user < 8; user++) begin
@@ -1963,6 +2119,7 @@
         apb_expect(addr, shadow_read(addr), "after staging writes and a commit of user 5");
     end
     apb_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
+    apb_write(ADDR_CTRL, 32'h0000_0000);
 
     // Writes to read-only registers have no effect
     apb_write(ADDR_ID, 32'hFFFF_FFFF);
@@ -2045,44 +2202,721 @@
   endtask
 
   // ==========================================================================
-  // Main
+  // Reports for a busy user
   // ==========================================================================
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if ($value$plusargs("seed=%d", seed)) begin
-      random_main = random_main ^ 32'(seed * 32'h9E3779B9);
-      random_stream = random_stream ^ 32'(seed * 32'h85EBCA6B);
-      random_port = random_port ^ 32'(seed * 32'hC2B2AE35);
+  localparam int ZONE_BUSY   = 0;
+  localparam int ZONE_EITHER = 1;
+  localparam int ZONE_FREE   = 2;
+
+  function automatic int entry_tones(input int entry);
+    return library_end[entry] - library_start[entry] + 1;
+  endfunction
+
+  function automatic int longest_entry();
+    int best;
+    best = 0;
+    for (int entry = 1; entry < library_size; entry++)
+      if (library_count[entry] > library_count[best])
+        best = entry;
+    return best;
+  endfunction
+
+  // Library report whose tone count is nearest the given one
+  function automatic int entry_near(input int tones);
+    int best;
+    int distance;
+    best = 0;
+    for (int entry = 1; entry < library_size; entry++) begin
+      distance = entry_tones(entry) > tones ? entry_tones(entry) - tones : tones - entry_tones(entry);
+      if (distance < (entry_tones(best) > tones ? entry_tones(best) - tones : tones - entry_tones(best)))
+        best = entry;
     end
-    reset_all();
-    read_lanes();
-    case (test_name)
-      "mixed", "backpressure", "random": build_library("mixed");
-      "core_reset", "apb_reset", "registers": build_library("smoke");
-      default: ;
-    endcase
-    case (test_name)
-      "workload":        test_workload();
-      "codebooks":       test_case_file("codebooks");
-      "mixed":           test_mixed();
-      "errors":          test_errors();
-      "commit":          test_case_file("commit");
-      "smoke":           test_case_file("smoke");
-      "backpressure":    test_backpressure();
-      "core_reset":      test_core_reset();
-      "core_reset_pair": test_core_reset_pair();
-      "apb_reset":       test_apb_reset();
-      "registers":       test_registers();
-      "random":          test_random();
-      default:           fail($sformatf("unknown test %s", test_name));
+    return best;
+  endfunction
+
+  // Another library report that the same committed configuration serves, else the same one
+  function automatic int partner_entry(input int entry);
+    for (int other = 0; other < library_size; other++)
+      if (other != entry && library_cfg[other] == library_cfg[entry] && library_lo[other] == library_lo[entry] &&
+          library_hi[other] == library_hi[entry] && library_count[other] != library_count[entry])
+        return other;
+    return entry;
+  endfunction
+
+  // clk_core cycles in which a report of this many tones resolves, with margin
+  function automatic int resolve_bound(input int tones);
+    return 400 + 64 * tones / lanes;
+  endfunction
+
+  function automatic bit follows(input int earlier, input int later);
+    return sent_packets[later].header_cycle == sent_packets[earlier].end_cycle + 1;
+  endfunction
+
+  task automatic set_drop_busy(input bit value);
+    apb_write(ADDR_CTRL, 32'(value));
+  endtask
+
+  // Header of a library report with a random payload of the same length, dropped as busy
+  task automatic queue_busy_copy(input int entry, input int user);
+    queue_outcome = OUTCOME_BUSY;
+    send_raw_packet(user, library_beat[library_first[entry]], library_count[entry]);
+    queue_outcome = OUTCOME_CHECK;
+  endtask
+
+  // A report dropped as busy passes the stream as a written report does
+  task automatic check_not_held(input int written, input int dropped);
+    if (sent_packets[dropped].stalls > sent_packets[written].stalls)
+      fail($sformatf("report of user %0d dropped as busy waited %0d cycles on the stream, the written report before it %0d",
+                     sent_packets[dropped].user, sent_packets[dropped].stalls, sent_packets[written].stalls));
+  endtask
+
+  // Map completions of a user counted from the sequence number base, until wanted or the bound.
+  // With stop_on_error, an ERR_STATUS bit seen once wanted - 1 have completed ends the wait.
+  task automatic await_completions(input int user, input logic [3:0] base, input int wanted, input int bound,
+                                   input bit stop_on_error, output int seen);
+    logic [127:0] data;
+    logic [31:0]  status;
+    logic [3:0]   seq_value;
+    bit           err;
+    longint       start;
+    start = cycle;
+    forever begin
+      read_word(user, 0, data, err, seq_value);
+      seen = int'(4'(seq_value - base));
+      if (seen >= wanted || cycle - start > bound)
+        break;
+      if (stop_on_error && seen == wanted - 1) begin
+        apb_read(ADDR_ERR_STATUS, status);
+        if (status[user])
+          break;
+      end
+      repeat (16) @(posedge clk_core);
+    end
+  endtask
+
+  task automatic test_busy_drop();
+    int entry_a;
+    int entry_c;
+    int entry_e;
+    int partner;
+    int mark;
+    logic [3:0] base;
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    entry_a = longest_entry();
+    partner = partner_entry(entry_a);
+    entry_c = random_below(library_size);
+    entry_e = random_below(library_size);
+
+    // DROP_BUSY 0: the header waits for the buffer and holds the stream
+    configure_entry(entry_a, 2);
+    base = map_seq[2];
+    mark = sent_packets.size();
+    queue_entry(entry_a, 2, 0);
+    queue_entry(partner, 2, 0);
+    stream_flush();
+    expect_entry_words(entry_a, 2, int'(4'(base + 1)));
+    expect_entry_words(partner, 2, int'(4'(base + 2)));
+    if (!follows(mark, mark + 1))
+      fail("the stream paused between two reports with DROP_BUSY 0 before the second header");
+    if (sent_packets[mark + 1].longest_wait == 0)
+      fail("report of a busy user with DROP_BUSY 0 passed without holding the stream");
+    if (sent_packets[mark + 1].longest_wait_beat < 1 || sent_packets[mark + 1].longest_wait_beat > 2)
+      fail($sformatf("held report: the stream stopped at beat %0d, expected beat 1 or 2",
+                     sent_packets[mark + 1].longest_wait_beat));
+    $display("busy drop: held header, stream stopped at beat %0d for %0d cycles",
+             sent_packets[mark + 1].longest_wait_beat, sent_packets[mark + 1].longest_wait);
+    full_map_reads = 1'b1;
+    barrier();
+
+    // DROP_BUSY 1: each user's second report is dropped, the others pass, and the stream never stops
+    set_drop_busy(1'b1);
+    configure_entry(entry_a, 2);
+    configure_entry(entry_c, 5);
+    configure_entry(entry_e, 6);
+    mark = sent_packets.size();
+    queue_entry(entry_a, 2, 0);
+    queue_busy_copy(entry_a, 2);
+    queue_entry(entry_c, 5, 0);
+    queue_busy_copy(entry_c, 5);
+    queue_entry(entry_e, 6, 0);
+    stream_flush();
+    expect_entry_words(entry_a, 2, int'(map_seq[2]));
+    expect_entry_words(entry_c, 5, int'(map_seq[5]));
+    expect_entry_words(entry_e, 6, int'(map_seq[6]));
+    for (int index = mark; index < mark + 4; index++)
+      if (!follows(index, index + 1))
+        fail($sformatf("the stream paused before the header of user %0d with DROP_BUSY 1", sent_packets[index + 1].user));
+    check_not_held(mark, mark + 1);
+    check_not_held(mark + 2, mark + 3);
+    $display("busy drop: five reports in %0d cycles, %0d beats",
+             sent_packets[mark + 4].end_cycle - sent_packets[mark].header_cycle + 1,
+             sent_packets[mark].beats + sent_packets[mark + 1].beats + sent_packets[mark + 2].beats +
+             sent_packets[mark + 3].beats + sent_packets[mark + 4].beats);
+    barrier();
+    full_map_reads = 1'b0;
+    set_drop_busy(1'b0);
+  endtask
+
+  task automatic test_busy_map();
+    int long_entry;
+    int waiting;
+    int entry_a;
+    int entry_b;
+    int tone;
+    int user;
+    int mark;
+    logic [31:0] data;
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    set_drop_busy(1'b1);
+
+    // Complete report waiting behind two long ones when the next report of its user is dropped
+    long_entry = longest_entry();
+    waiting = random_below(library_size);
+    configure_entry(long_entry, 0);
+    configure_entry(long_entry, 1);
+    configure_entry(waiting, 4);
+    mark = sent_packets.size();
+    queue_entry(long_entry, 0, 0);
+    queue_entry(long_entry, 1, 0);
+    queue_entry(waiting, 4, 0);
+    queue_busy_copy(waiting, 4);
+    stream_flush();
+    apb_read(ADDR_DONE, data);
+    if (data[4])
+      fail("bench: the report of user 4 was resolved before the next one was dropped, so it never waited");
+    expect_entry_words(long_entry, 0, int'(map_seq[0]));
+    expect_entry_words(long_entry, 1, int'(map_seq[1]));
+    expect_entry_words(waiting, 4, int'(map_seq[4]));
+    if (!follows(mark + 2, mark + 3))
+      fail("the stream paused before the header of user 4 with DROP_BUSY 1");
+    check_not_held(mark + 2, mark + 3);
+    full_map_reads = 1'b1;
+    barrier();
+
+    // Tone reads of a valid map while a new report of its user is written and the next one dropped
+    user = 7;
+    pick_pair(entry_a, entry_b, tone);
+    send_entry(entry_a, user, 0);
+    wait_idle();
+    configure_entry(entry_b, user);
+    hammer_user = user;
+    hammer_tone = tone;
+    hammer_triples = 0;
+    hammer_mixed = 0;
+    hammer_started = 1'b0;
+    hammer_seq_changed = 1'b0;
+    poll_mode = POLL_HAMMER;
+    mark = sent_packets.size();
+    queue_entry(entry_b, user, 0);
+    queue_busy_copy(entry_b, user);
+    stream_flush();
+    expect_entry_words(entry_b, user, int'(map_seq[user]));
+    if (!follows(mark, mark + 1))
+      fail("the stream paused before the header of user 7 with DROP_BUSY 1");
+    check_not_held(mark, mark + 1);
+    wait_idle();
+    poll_mode = POLL_SWEEP;
+    if (!hammer_seq_changed)
+      fail("continuous tone reads never saw the seq change of the rebuild");
+    $display("busy map: tone %0d of user %0d, %0d triples read, %0d of them across a change", tone, user,
+             hammer_triples, hammer_mixed);
+    barrier();
+    full_map_reads = 1'b0;
+    set_drop_busy(1'b0);
+  endtask
+
+  // A buffer report (good, ended early, ended late or with a bad header), then a good report of
+  // the same user after gap idle cycles. Busy is certain for a header on the edge right after the
+  // end, free once the event bit has been read set before the header.
+  int window_count [4][3][2];
+
+  function automatic string window_kind(input int kind);
+    case (kind)
+      0:       return "good report";
+      1:       return "report ended early";
+      2:       return "report ended late";
+      default: return "report with a bad header";
     endcase
+  endfunction
+
+  task automatic window_trial(input int kind, input int entry, input int partner, input int user, input int gap);
+    logic [31:0] data;
+    logic [11:0] status_addr;
+    logic [3:0]  base;
+    bit          slverr;
+    bit          aborted;
+    real         event_seen;
+    int          mark;
+    int          zone;
+    int          wanted;
+    int          bound;
+    int          seen;
+    bit          taken;
+
+    apb_write(ADDR_ERR_STATUS, 32'(1) << user);
+    apb_write(ADDR_DONE, 32'(1) << user);
+    base = map_seq[user];
+    status_addr = kind == 0 ? ADDR_DONE : ADDR_ERR_STATUS;
+    event_seen = -1.0;
+    mark = sent_packets.size();
+
+    queue_entry(entry, user, kind);
+    queue_gap = gap;
+    queue_outcome = OUTCOME_EITHER;
+    queue_entry(partner, user, 0);
+    queue_outcome = OUTCOME_CHECK;
+
+    // Event bit read until the next header is taken
+    fork
+      stream_flush();
+      while (sent_packets.size() < mark + 2) begin
+        apb_transfer(1'b0, status_addr, '0, data, slverr, aborted);
+        if (!slverr && data[user] && event_seen < 0.0)
+          event_seen = $realtime;
+      end
+    join
+    if (kind == 0)
+      expect_entry_words(entry, user, int'(4'(base + 1)));
+
+    // Whether a report with a bad header becomes the buffer report is left open
+    zone = ZONE_EITHER;
+    if (kind != 3 && follows(mark, mark + 1))
+      zone = ZONE_BUSY;
+    else if (kind != 3 && event_seen >= 0.0 && event_seen <= sent_packets[mark + 1].header_time)
+      zone = ZONE_FREE;
+
+    wanted = kind == 0 ? 2 : 1;
+    bound = resolve_bound(entry_tones(partner)) + (kind == 0 ? resolve_bound(entry_tones(entry)) : 0);
+    await_completions(user, base, wanted, bound, kind == 0, seen);
+    if (seen > wanted || seen < wanted - 1)
+      fail($sformatf("%s of user %0d, then a good one: %0d map completions, expected %0d or %0d",
+                     window_kind(kind), user, seen, wanted - 1, wanted));
+    taken = seen == wanted;
+    if (zone == ZONE_BUSY && taken)
+      fail($sformatf("%s of user %0d, then a good one with its header on the next edge: taken, but the buffer is busy then",
+                     window_kind(kind), user));
+    if (zone == ZONE_FREE && !taken)
+      fail($sformatf("%s of user %0d, then a good one %0d cycles after its end and after the event bit read 1: dropped, but the buffer is free then",
+                     window_kind(kind), user, sent_packets[mark + 1].header_cycle - sent_packets[mark].end_cycle - 1));
+    check_not_held(mark, mark + 1);
+    decide_packet(taken);
+    if (taken)
+      expect_entry_words(partner, user, int'(map_seq[user]));
+
+    // Reads of a map made before its words were known, checked now because the sequence number wraps
+    check_pending_observations();
+
+    // Exactly one status bit for each report
+    apb_expect(ADDR_ERR_STATUS, shadow_read(ADDR_ERR_STATUS), "ERR_STATUS after a report and the next of its user");
+    apb_expect(ADDR_DONE, shadow_read(ADDR_DONE), "DONE_STATUS after a report and the next of its user");
+    window_count[kind][zone][taken]++;
+  endtask
+
+  task automatic test_busy_window();
+    int entry;
+    int partner;
+    int user;
+    int good_gaps [$];
+    int bad_gaps [$];
+    string zones [3];
+    zones = '{"busy", "either", "free"};
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    good_gaps = '{0, 1, 2, 3, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536};
+    bad_gaps = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 24, 32, 48, 64, 96, 128};
+    for (int kind = 0; kind < 4; kind++)
+      for (int zone = 0; zone < 3; zone++)
+        window_count[kind][zone] = '{0, 0};
+    user = 3;
+    entry = entry_near(16);
+    partner = partner_entry(entry);
+    configure_entry(entry, user);
+    set_drop_busy(1'b1);
+
+    foreach (good_gaps[index])
+      window_trial(0, entry, partner, user, good_gaps[index]);
+    barrier();
+    foreach (bad_gaps[index]) begin
+      window_trial(1, entry, partner, user, bad_gaps[index]);
+      window_trial(2, entry, partner, user, bad_gaps[index]);
+    end
+    window_trial(3, entry, partner, user, 0);
+    barrier();
+
+    for (int kind = 0; kind < 4; kind++)
+      for (int zone = 0; zone < 3; zone++)
+        if (window_count[kind][zone][0] + window_count[kind][zone][1] > 0)
+          $display("busy window: %s, then a good one, %s: %0d dropped, %0d taken", window_kind(kind), zones[zone],
+                   window_count[kind][zone][0], window_count[kind][zone][1]);
+    for (int kind = 0; kind < 3; kind++)
+      if (window_count[kind][ZONE_BUSY][0] == 0 || window_count[kind][ZONE_FREE][1] == 0)
+        fail($sformatf("busy window: the gaps after a %s did not reach both a certainly busy and a certainly free buffer",
+                       window_kind(kind)));
+    set_drop_busy(1'b0);
+  endtask
+
+  // ==========================================================================
+  // Changes of DROP_BUSY
+  // ==========================================================================
+  localparam int RESUME_CYCLES = 6;     // clk_core cycles from apb_pready to the next beat of a dropped report
+
+  task automatic test_ctrl_change();
+    logic [31:0] data;
+    logic [3:0]  base;
+    bit          slverr;
+    bit          aborted;
+    real         start_ns;
+    real         ready_ns;
+    int          entry;
+    int          partner;
+    int          user;
+    int          mark;
+    int          held;
+    int          seen;
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    user = 3;
+    entry = longest_entry();
+    partner = partner_entry(entry);
+    configure_entry(entry, user);
+
+    // Set while a header is held: dropped once the core sees 1
+    set_drop_busy(1'b0);
+    mark = sent_packets.size();
+    queue_entry(entry, user, 0);
+    queue_busy_copy(entry, user);
+    wait (sent_packets.size() == mark + 2);
+    repeat (24) @(posedge clk_core);
+    held = sent_packets[mark + 1].beats;
+    if (held > 2)
+      fail($sformatf("held report: %0d beats taken before the stream stopped, at most 2", held));
+    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, slverr, aborted);
+    start_ns = apb_setup_time;
+    ready_ns = $realtime;
+    if (slverr)
+      fail("write of CTRL ended with pslverr");
+    stream_flush();
+    expect_entry_words(entry, user, int'(map_seq[user]));
+    if (sent_packets[mark + 1].longest_wait_end < start_ns)
+      fail("the held header moved on before DROP_BUSY was set, so the buffer was not busy as the test needs");
+    if (sent_packets[mark + 1].longest_wait_end > ready_ns + RESUME_CYCLES * core_period)
+      fail($sformatf("held header of a busy user: the stream moved on %0.1f cycles after apb_pready of the write that set DROP_BUSY, at most %0d",
+                     (sent_packets[mark + 1].longest_wait_end - ready_ns) / core_period, RESUME_CYCLES));
+    $display("ctrl change: held header dropped, the stream moved on %0.1f cycles after the setup phase and %0.1f before apb_pready",
+             (sent_packets[mark + 1].longest_wait_end - start_ns) / core_period,
+             (ready_ns - sent_packets[mark + 1].longest_wait_end) / core_period);
+    barrier();
+
+    // Cleared while a dropped report drains: a whole good report in its remaining beats is not taken
+    base = map_seq[user];
+    mark = sent_packets.size();
+    queue_entry(entry, user, 0);
+    queue_outcome = OUTCOME_BUSY;
+    send_beat(user, library_beat[library_first[entry]], 1'b0);
+    send_beat(user, {xorshift(random_main), xorshift(random_main)}, 1'b0);
+    send_beat(user, {xorshift(random_main), xorshift(random_main)}, 1'b0);
+    queue_outcome = OUTCOME_CHECK;
+    stream_flush();
+    apb_transfer(1'b1, ADDR_CTRL, 32'h0, data, slverr, aborted);
+    if (slverr)
+      fail("write of CTRL ended with pslverr");
+    repeat (4) @(posedge clk_core);
+    for (int index = 0; index < library_count[partner]; index++)
+      send_beat(user, library_beat[library_first[partner] + index], index == library_count[partner] - 1);
+    stream_flush();
+    expect_entry_words(entry, user, int'(map_seq[user]));
+    if (!follows(mark, mark + 1))
+      fail("the stream paused before the header of a busy user with DROP_BUSY 1");
+    check_not_held(mark, mark + 1);
+    await_completions(user, base, 2, resolve_bound(entry_tones(entry)) + resolve_bound(entry_tones(partner)), 1'b0, seen);
+    if (seen != 1)
+      fail($sformatf("DROP_BUSY cleared while a dropped report drained: %0d map completions from it and the written report before it, expected 1",
+                     seen));
+    barrier();
+
+    // Set while a report is written: the report is written, the next one of its user is dropped
+    mark = sent_packets.size();
+    for (int index = 0; index < 3; index++)
+      send_beat(user, library_beat[library_first[entry] + index], 1'b0);
+    stream_flush();
+    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, slverr, aborted);
+    if (slverr)
+      fail("write of CTRL ended with pslverr");
+    repeat (4) @(posedge clk_core);
+    for (int index = 3; index < library_count[entry]; index++)
+      send_beat(user, library_beat[library_first[entry] + index], index == library_count[entry] - 1);
+    queue_busy_copy(entry, user);
+    stream_flush();
+    expect_entry_words(entry, user, int'(map_seq[user]));
+    if (!follows(mark, mark + 1))
+      fail("the stream paused before the header of a busy user with DROP_BUSY 1");
+    check_not_held(mark, mark + 1);
+    full_map_reads = 1'b1;
+    barrier();
+    full_map_reads = 1'b0;
+    set_drop_busy(1'b0);
+  endtask
+
+  // CTRL cleared at many points around the header check of a busy user's report. The report
+  // takes the value that the core sees in the cycle of its check: 1 drops it, 0 holds it until
+  // the buffer is free and then writes it. A write that ends before the header is taken comes
+  // before the check, and one that starts after the whole report passed unheld comes after it.
+  localparam int CHECK_STEPS = 80;
+
+  task automatic test_ctrl_check();
+    logic [63:0] header;
+    logic [31:0] data;
+    logic [3:0]  base;
+    bit          slverr;
+    bit          aborted;
+    real         setup_ns;
+    real         ready_ns;
+    int          user;
+    int          mark;
+    int          seen;
+    int          count [2];
+    int          certain [2];
+    real         latest_dropped;
+    real         earliest_taken;
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    user = 2;
+    header = make_header(5, 5, 4'h1);
+    apb_write(user_cfg_addr(user), 32'h1);
+    apb_write(seg_lo_addr(user), 32'h0);
+    apb_write(seg_hi_addr(user), 32'h0);
+    apb_write(ADDR_COMMIT, 32'(1) << user);
+    count = '{0, 0};
+    certain = '{0, 0};
+    latest_dropped = -1.0e9;
+    earliest_taken = 1.0e9;
+
+    for (int step = 0; step < CHECK_STEPS; step++) begin
+      set_drop_busy(1'b1);
+      apb_write(ADDR_ERR_STATUS, 32'(1) << user);
+      base = map_seq[user];
+      mark = sent_packets.size();
+      @(posedge clk_apb);
+      fork
+        begin
+          repeat (step) @(posedge clk_core);
+          send_raw_packet(user, header, report_beats(header));
+          queue_outcome = OUTCOME_EITHER;
+          send_raw_packet(user, header, report_beats(header));
+          queue_outcome = OUTCOME_CHECK;
+          stream_flush();
+        end
+        begin
+          repeat (2) @(posedge clk_apb);
+          apb_transfer(1'b1, ADDR_CTRL, 32'h0, data, slverr, aborted);
+          setup_ns = apb_setup_time;
+          ready_ns = $realtime;
+          if (slverr)
+            fail("write of CTRL ended with pslverr");
+        end
+      join
+
+      await_completions(user, base, 2, 2 * resolve_bound(1), 1'b1, seen);
+      if (seen < 1)
+        fail("the first of two one-tone reports did not complete");
+      decide_packet(seen == 2);
+      if (seen == 1)
+        check_not_held(mark, mark + 1);
+
+      // Outcomes that the order of write and header decides
+      if (follows(mark, mark + 1)) begin
+        if (ready_ns <= sent_packets[mark + 1].header_time) begin
+          certain[1]++;
+          if (seen != 2)
+            fail($sformatf("CTRL cleared %0.2f ns before the header of a busy user's report: dropped, expected held and taken",
+                           sent_packets[mark + 1].header_time - ready_ns));
+        end
+        if (sent_packets[mark + 1].stalls == 0 && setup_ns >= sent_packets[mark + 1].end_time) begin
+          certain[0]++;
+          if (seen != 1)
+            fail($sformatf("CTRL cleared %0.2f ns after a busy user's report passed unheld: taken, expected dropped",
+                           setup_ns - sent_packets[mark + 1].end_time));
+        end
+        if (seen == 1 && sent_packets[mark + 1].header_time - setup_ns > latest_dropped)
+          latest_dropped = sent_packets[mark + 1].header_time - setup_ns;
+        if (seen == 2 && sent_packets[mark + 1].header_time - setup_ns < earliest_taken)
+          earliest_taken = sent_packets[mark + 1].header_time - setup_ns;
+      end
+      count[seen - 1]++;
+      apb_expect(ADDR_ERR_STATUS, shadow_read(ADDR_ERR_STATUS), "ERR_STATUS after two reports of a user");
+    end
+    $display("ctrl check: %0d dropped, %0d taken, %0d and %0d of them certain by order; headers up to %0.2f ns after the setup phase dropped, from %0.2f ns taken",
+             count[0], count[1], certain[0], certain[1], latest_dropped, earliest_taken);
+    if (count[0] == 0 || count[1] == 0 || certain[0] == 0 || certain[1] == 0)
+      fail("the CTRL writes did not fall both before and after the header checks");
+    barrier();
+  endtask
+
+  // Core reset while a busy user's report is dropped: CTRL clears, and the stream holds again
+  task automatic test_reset_drop();
+    logic [31:0] data;
+    bit          slverr;
+    bit          aborted;
+    int          entry;
+    int          partner;
+    int          user;
+    int          mark;
+    ready_random = 1'b0;
+    poll_mode = POLL_SWEEP;
+    user = 2;
+    entry = random_below(library_size);
+    partner = partner_entry(entry);
+
+    // Reset 40 beats into a report dropped as busy
+    configure_entry(entry, user);
+    set_drop_busy(1'b1);
+    apb_expect(ADDR_CTRL, 32'h1, "CTRL before the core reset");
+    mark = sent_packets.size();
+    queue_entry(entry, user, 0);
+    queue_outcome = OUTCOME_BUSY;
+    send_raw_packet(user, library_beat[library_first[entry]], 160);
+    queue_outcome = OUTCOME_CHECK;
+    wait (sent_packets.size() == mark + 2);
+    reset_at_beat = 40;
+    stream_flush();
+    if (reset_at_beat >= 0)
+      fail("bench: the core reset was never applied");
+    repeat (8) @(posedge clk_apb);
+    apb_expect(ADDR_CTRL, 32'h0, "CTRL after a core reset");
+    barrier();
+    if (err_status != 8'(1 << user))
+      fail("the rest of a dropped report cut by a core reset was not dropped as a bad report");
+
+    // DROP_BUSY is 0 again: the next report of a busy user holds the stream and is taken
+    configure_entry(entry, user);
+    mark = sent_packets.size();
+    queue_entry(entry, user, 0);
+    queue_entry(partner, user, 0);
+    stream_flush();
+    expect_entry_words(entry, user, int'(4'(map_seq[user] - 1)));
+    expect_entry_words(partner, user, int'(map_seq[user]));
+    if (sent_packets[mark + 1].longest_wait == 0)
+      fail("after a core reset, a busy user's report passed without holding the stream");
+    full_map_reads = 1'b1;
+    barrier();
+    full_map_reads = 1'b0;
+
+    // A stream beat and a write of CTRL in the first cycle after a core reset
+    set_drop_busy(1'b1);
+    core_reset_assert();
+    #(core_period * 10);
+    between_edges();
+    fork
+      core_reset_release();
+      begin
+        stream_now = 1'b1;
+        send_raw_packet(user, make_header(0, 0, 4'h1), 3);
+      end
+      apb_transfer_now(1'b1, ADDR_CTRL, 32'h1, data, slverr, aborted);
+    join
+    if (!slverr)
+      fail("write of CTRL in the first APB cycle after a core reset ended without pslverr");
+    repeat (8) @(posedge clk_apb);
+    apb_expect(ADDR_CTRL, 32'h0, "CTRL after a write in the first cycle after a core reset");
+    barrier();
+
+    // Traffic as before, with DROP_BUSY set again
+    set_drop_busy(1'b1);
+    configure_entry(entry, user);
+    mark = sent_packets.size();
+    queue_entry(entry, user, 0);
+    queue_busy_copy(entry, user);
+    stream_flush();
+    expect_entry_words(entry, user, int'(map_seq[user]));
+    check_not_held(mark, mark + 1);
+    barrier();
+    set_drop_busy(1'b0);
+  endtask
+
+  // ==========================================================================
+  // Main
+  // ==========================================================================
+  string run_tests [$];
+
+  // A run may name several tests separated by commas, each from its own reset
+  function automatic void split_tests(input string text);
+    int start;
+    start = 0;
+    for (int index = 0; index <= text.len(); index++)
+      if (index == text.len() || text[index] == ",") begin
+        run_tests.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+  endfunction
+
+  task automatic test_defaults();
+    ready_random = 1'b0;
+    stream_gap_percent = 0;
+    request_gap_percent = 0;
+    poll_mode = POLL_OFF;
+    full_map_reads = 1'b0;
+    irq_high_checks = 0;
+    completion_cycles.delete();
+    barrier_event_mark = -1;
+  endtask
+
+  task automatic end_test();
     poll_mode = POLL_OFF;
     repeat (100) @(posedge clk_core);
     if (outstanding.size() != 0 || request_queue.size() != 0)
       fail($sformatf("%0d precoder requests never answered", outstanding.size() + request_queue.size()));
     $display("%s: %0d beats, %0d requests, %0d responses, %0d traffic words checked, %0d core cycles",
              test_name, beats_sent, requests_accepted, responses_seen, observations_checked, cycle);
+  endtask
+
+  initial begin
+    string run_name;
+    if (!$value$plusargs("test=%s", run_name))
+      run_name = "workload";
+    if ($value$plusargs("seed=%d", seed)) begin
+      random_main = random_main ^ 32'(seed * 32'h9E3779B9);
+      random_stream = random_stream ^ 32'(seed * 32'h85EBCA6B);
+      random_port = random_port ^ 32'(seed * 32'hC2B2AE35);
+    end
+    split_tests(run_name);
+    foreach (run_tests[index]) begin
+      test_name = run_tests[index];
+      if (index > 0)
+        test_defaults();
+      reset_all();
+      read_lanes();
+      if (library_size == 0)
+        case (test_name)
+          "mixed", "backpressure", "random": build_library("mixed");
+          "core_reset", "apb_reset", "registers": build_library("smoke");
+          "busy_drop", "busy_window", "busy_map", "ctrl_change", "ctrl_check", "reset_drop": build_library("mixed");
+          default: ;
+        endcase
+      case (test_name)
+        "workload":        test_workload();
+        "codebooks":       test_case_file("codebooks");
+        "mixed":           test_mixed();
+        "errors":          test_errors();
+        "commit":          test_case_file("commit");
+        "smoke":           test_case_file("smoke");
+        "backpressure":    test_backpressure();
+        "core_reset":      test_core_reset();
+        "core_reset_pair": test_core_reset_pair();
+        "apb_reset":       test_apb_reset();
+        "registers":       test_registers();
+        "random":          test_random();
+        "busy_drop":       test_busy_drop();
+        "busy_window":     test_busy_window();
+        "busy_map":        test_busy_map();
+        "ctrl_change":     test_ctrl_change();
+        "ctrl_check":      test_ctrl_check();
+        "reset_drop":      test_reset_drop();
+        default:           fail($sformatf("unknown test %s", test_name));
+      endcase
+      end_test();
+    end
     if (!failed)
       $display("BENCH PASS");
     $finish;
