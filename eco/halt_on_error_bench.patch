diff --git a/design.json b/design.json
index 22c272f..7b450d6 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,9 @@
       "+test=core_reset +seed=5",
       "+test=last_pass +seed=9",
       "+test=cfg_reset +seed=6",
-      "+test=both_resets +seed=7"
+      "+test=both_resets +seed=7",
+      "+test=halt +seed=10",
+      "+test=halt_resets +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/cpc_tb.sv b/tb/cpc_tb.sv
index b0a9a4d..04b3802 100644
--- a/tb/cpc_tb.sv
+++ b/tb/cpc_tb.sv
@@ -29,6 +29,11 @@ module cpc_tb;
   // window answers later than this have waited for the engine
   localparam int WINDOW_ANSWER_LIMIT = 32;
 
+  // halt timing in clk edges, from the model
+  localparam int HALT_LAST_START = 3;
+  localparam int STATUS_RELEASE = 3;
+  localparam int CTRL_RELEASE = 2;
+
   localparam int STREAM_SOURCE = 0;
   localparam int STREAM_SINK = 1;
   localparam int STREAM_AXI = 2;
@@ -41,6 +46,7 @@ module cpc_tb;
     int last_at;
     int cost_shift;
     bit gaps;
+    int hold;
   } ctu_job_t;
 
   typedef struct {
@@ -161,6 +167,7 @@ module cpc_tb;
   logic [127:0] device_image [WORDS];
   bit device_known [WORDS];
   bit enable_value = 1'b0;
+  bit halt_value = 1'b0;
   int cost_shift_value = 0;
   bit enable_clear_sure = 1'b1;
   int enable_clear_from = 0;
@@ -175,6 +182,8 @@ module cpc_tb;
   int source_gap_longest = 1;
   int beats_accepted = 0;
   int beat0_cycle = 0;
+  int offer_cycle = 0;
+  int previous_beat_cycle = 0;
 
   // framing as the design sees it
   int frame_position = 0;
@@ -182,6 +191,18 @@ module cpc_tb;
   int frame_errors_expected = 0;
   bit frame_error_expected = 1'b0;
 
+  // halt on frame error as the bench knows it
+  int drop_cycle = 0;
+  int drops_decided = 0;
+  int drop_edges [$];
+  bit flag_sure = 1'b0;
+  int flag_sure_from = 0;
+  bit halt_sure = 1'b0;
+  int halt_sure_from = 0;
+  bit status_clear_busy = 1'b0;
+  int bvalid_raised = 0;
+  bit bvalid_before = 1'b0;
+
   // output sink and scoreboard
   int sink_ready_percent = 100;
   bit sink_hold = 1'b0;
@@ -241,6 +262,21 @@ module cpc_tb;
     if (!ok) fail(reason);
   endfunction
 
+  // a beat 0 at this edge is surely refused by the halt
+  function automatic bit halted_at(int cycle);
+    return halt_sure && flag_sure && cycle >= halt_sure_from && cycle >= flag_sure_from;
+  endfunction
+
+  function automatic void note_drop();
+    drop_cycle = clk_cycle;
+    drops_decided++;
+    drop_edges.push_back(clk_cycle);
+    if (!status_clear_busy && !flag_sure) begin
+      flag_sure = 1'b1;
+      flag_sure_from = clk_cycle + HALT_LAST_START + 1;
+    end
+  endfunction
+
   // random numbers, a stream for each user
 
   function automatic int draw(int stream, int range);
@@ -327,6 +363,12 @@ module cpc_tb;
     s_axi_rready <= rready_next;
   end
 
+  // the clk edge that raised s_axi_bvalid
+  always @(negedge clk) begin : response_edges
+    if (s_axi_bvalid === 1'b1 && !bvalid_before) bvalid_raised = clk_cycle;
+    bvalid_before = s_axi_bvalid === 1'b1;
+  end
+
   // core side: reset, source, framing, scoreboard
 
   always @(posedge clk) begin : core_monitor
@@ -361,6 +403,7 @@ module cpc_tb;
         frame_position = 0;
         frame_dropping = 1'b0;
         source_busy = 1'b0;
+        flag_sure = 1'b0;
       end
       if (!handshake_held) begin
         beat_taken = ctu_in_valid && ctu_in_ready;
@@ -387,6 +430,12 @@ module cpc_tb;
           beat0_cycle = clk_cycle;
           if (enable_clear_sure && clk_cycle >= enable_clear_from)
             fail($sformatf("beat 0 of %s accepted while ENABLE was clear", ctu_name(source_job.ctu)));
+          if (halted_at(clk_cycle))
+            fail($sformatf("beat 0 of %s accepted while HALT_ON_ERROR and FRAME_ERROR were set, %0d clk cycles after the beat that decided the drop",
+                           ctu_name(source_job.ctu), clk_cycle - drop_cycle));
+        end else if (halted_at(previous_beat_cycle) && previous_beat_cycle == clk_cycle - 1) begin
+          fail($sformatf("beats %0d and %0d of %s accepted in consecutive cycles while the stream was halted",
+                         frame_position - 1, frame_position, ctu_name(source_job.ctu)));
         end
         if (ctu_in_last) begin
           if (frame_position == BEATS - 1) begin
@@ -397,14 +446,17 @@ module cpc_tb;
           end else begin
             frame_errors_expected++;
             frame_error_expected = 1'b1;
+            note_drop();
           end
           frame_position = 0;
         end else if (frame_position == BEATS - 1) begin
           frame_dropping = 1'b1;
+          note_drop();
         end else begin
           frame_position++;
         end
       end
+      previous_beat_cycle = clk_cycle;
       source_beat++;
       if (source_beat == source_job.beats) source_busy = 1'b0;
     end
@@ -439,13 +491,15 @@ module cpc_tb;
         source_job = source_jobs.pop_front();
         source_busy = 1'b1;
         source_beat = 0;
-        source_pause = 0;
+        source_pause = source_job.hold;
+        offer_cycle = 0;
       end
     if (!presenting) begin
       if (source_busy && source_pause == 0) begin
         ctu_in_valid <= 1'b1;
         ctu_in_data <= beat_data[source_job.ctu * BEATS + source_beat % BEATS];
         ctu_in_last <= source_beat == source_job.last_at;
+        if (source_beat == 0) offer_cycle = clk_cycle + 1;
         if (source_job.gaps && draw(STREAM_SOURCE, 100) < source_gap_percent) source_pause = 1 + draw(STREAM_SOURCE, source_gap_longest);
       end else begin
         ctu_in_valid <= 1'b0;
@@ -576,7 +630,14 @@ module cpc_tb;
       while (axi_write_busy) @(posedge cfg_clk);
       axi_write_busy = 1'b1;
       resets = cfg_resets;
-      if (address[13:2] == CTRL[13:2]) enable_clear_sure = 1'b0;
+      if (address[13:2] == CTRL[13:2]) begin
+        enable_clear_sure = 1'b0;
+        halt_sure = 1'b0;
+      end
+      if (address[13:2] == STATUS[13:2] && data[1] && strobe[0]) begin
+        status_clear_busy = 1'b1;
+        flag_sure = 1'b0;
+      end
       address_wait = delays ? draw(STREAM_AXI, 4) : 0;
       data_wait = delays ? draw(STREAM_AXI, 4) : 0;
       response_wait = delays ? draw(STREAM_AXI, 4) : 0;
@@ -642,6 +703,7 @@ module cpc_tb;
       sync_cfg();
       bready_next = 1'b0;
       note_write(address, data, strobe, result);
+      status_clear_busy = 1'b0;
       axi_write_busy = 1'b0;
     endtask
 
@@ -713,9 +775,14 @@ module cpc_tb;
       case (register_index(address))
         1: begin
           check(result.response == OKAY, "write of CTRL answered SLVERR");
-          if (strobe[0]) enable_value = data[0];
+          if (strobe[0]) begin
+            enable_value = data[0];
+            halt_value = data[1];
+          end
           enable_clear_sure = !enable_value;
           enable_clear_from = clk_cycle + 2;
+          halt_sure = halt_value;
+          halt_sure_from = clk_cycle + 1;
         end
         2: begin
           check(result.response == OKAY, "write of STATUS answered SLVERR");
@@ -765,8 +832,8 @@ module cpc_tb;
     endtask
 
     static task expect_registers(string when);
-      expect_register(ID, {16'h4350, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, {"ID ", when});
-      expect_register(CTRL, {31'd0, enable_value}, 32'hFFFF_FFFF, {"CTRL ", when});
+      expect_register(ID, {16'h4350, 8'h02, 8'(columns)}, 32'hFFFF_FFFF, {"ID ", when});
+      expect_register(CTRL, {30'd0, halt_value, enable_value}, 32'hFFFF_FFFF, {"CTRL ", when});
       expect_register(COST_SHIFT, 32'(cost_shift_value), 32'hFFFF_FFFF, {"COST_SHIFT ", when});
     endtask
 
@@ -854,11 +921,28 @@ module cpc_tb;
     // stream jobs
 
     static task queue_ctu(int ctu, bit gaps);
-      source_jobs.push_back('{ctu: ctu, beats: BEATS, last_at: BEATS - 1, cost_shift: ctu_cost_shift[ctu], gaps: gaps});
+      source_jobs.push_back('{ctu: ctu, beats: BEATS, last_at: BEATS - 1, cost_shift: ctu_cost_shift[ctu], gaps: gaps, hold: 0});
     endtask
 
     static task queue_beats(int ctu, int beats, int last_at, bit gaps);
-      source_jobs.push_back('{ctu: ctu, beats: beats, last_at: last_at, cost_shift: -1, gaps: gaps});
+      source_jobs.push_back('{ctu: ctu, beats: beats, last_at: last_at, cost_shift: -1, gaps: gaps, hold: 0});
+    endtask
+
+    // beat 0 offered hold cycles after the job before it ends
+    static task queue_held(int ctu, int beats, int last_at, int hold);
+      bit whole;
+      whole = beats == BEATS && last_at == BEATS - 1;
+      source_jobs.push_back('{ctu: ctu, beats: beats, last_at: last_at, cost_shift: whole ? ctu_cost_shift[ctu] : -1, gaps: 1'b0, hold: hold});
+    endtask
+
+    // until the last queued job has offered its beat 0 and one more edge has passed
+    static task wait_offered(int limit, string what);
+      int start;
+      start = clk_cycle;
+      while (!(source_jobs.size() == 0 && offer_cycle > 0 && clk_cycle > offer_cycle)) begin
+        @(posedge clk);
+        if (clk_cycle - start > limit) fail($sformatf("%s: beat 0 not offered within %0d clk cycles", what, limit));
+      end
     endtask
 
     static task wait_completed(int count, int limit, string what);
@@ -913,6 +997,8 @@ module cpc_tb;
       cfg_rst_n_next = 1'b0;
       cfg_resets++;
       enable_value = 1'b0;
+      halt_value = 1'b0;
+      halt_sure = 1'b0;
       cost_shift_value = 0;
       enable_clear_sure = 1'b0;
       awvalid_next = 1'b0;
@@ -1029,7 +1115,7 @@ module cpc_tb;
       while (!(core_armed && axi_armed)) @(posedge clk);
       cfg_cycles(4);
       read_register(ID, id);
-      check(id[31:8] == 24'h435001, $sformatf("ID reads %h, expected 435001NN", id));
+      check(id[31:8] == 24'h435002, $sformatf("ID reads %h, expected 435002NN", id));
       columns = int'(id[7:0]);
       check(columns >= 3 && columns <= 5, $sformatf("ID gives MAC_COLUMNS %0d, expected 3 to 5", columns));
       $display("test %s, seed %0d, MAC_COLUMNS %0d", test_name, seed, columns);
@@ -1127,7 +1213,7 @@ module cpc_tb;
       logic [13:0] unmapped [6];
 
       // address decoding
-      for (int a = 0; a < 4; a++) expect_register(14'(a), {16'h4350, 8'h01, 8'(columns)}, 32'hFFFF_FFFF, "ID with low address bits set");
+      for (int a = 0; a < 4; a++) expect_register(14'(a), {16'h4350, 8'h02, 8'(columns)}, 32'hFFFF_FFFF, "ID with low address bits set");
       unmapped = '{14'h0018, 14'h001C, 14'h0040, 14'h0FFC, 14'h1000, 14'h1FFC};
       for (int i = 0; i < 6; i++) begin
         axi_read(unmapped[i], 1'b1, result);
@@ -1141,9 +1227,9 @@ module cpc_tb;
 
       // read-write registers and strobes
       axi_write(CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b0, result);
-      expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after writing all ones");
+      expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after writing all ones");
       axi_write(CTRL, 32'h0, 4'hE, ADDRESS_FIRST, 1'b1, result);
-      expect_register(CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after a write without strobe 0");
+      expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after a write without strobe 0");
       axi_write(CTRL + 14'h2, 32'h0, 4'h1, DATA_FIRST, 1'b1, result);
       expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write to its address plus 2");
       axi_write(COST_SHIFT, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b0, result);
@@ -1888,6 +1974,357 @@ module cpc_tb;
       wait_completed(completed + 1, 60000, "CTU after the window resets");
     endtask
 
+    // halt on frame error
+
+    static task set_control(bit halt, bit enable);
+      write_register(CTRL, {30'd0, halt, enable});
+    endtask
+
+    static task clear_frame_error();
+      access_t result;
+      axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
+    endtask
+
+    static task expect_held(int cycles, string what);
+      int beats;
+      beats = beats_accepted;
+      clk_cycles(cycles);
+      check(beats_accepted == beats && source_busy && source_beat == 0 && ctu_in_valid,
+            $sformatf("%s: beat 0 was not held (accepted at clk edge %0d)", what, beat0_cycle));
+    endtask
+
+    // a STATUS or CTRL write lets the waiting beat 0 in at an exact edge
+    static task release_halt(bit by_status, string what);
+      access_t result;
+      int beats;
+      int raised;
+      int want;
+      string register_name;
+      beats = beats_accepted;
+      register_name = "CTRL";
+      if (by_status) register_name = "STATUS";
+      if (by_status) axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
+      else axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, result);
+      raised = bvalid_raised;
+      check(result.response == OKAY && raised > result.accepted, $sformatf("%s: the releasing write was not answered", what));
+      want = raised + (by_status ? STATUS_RELEASE : CTRL_RELEASE);
+      while (beats_accepted == beats && clk_cycle < want + 64) @(posedge clk);
+      check(beats_accepted > beats && beat0_cycle == want,
+            $sformatf("%s: beat 0 accepted at clk edge %0d, expected %0d (%s write's bvalid raised at clk edge %0d)",
+                      what, beats_accepted > beats ? beat0_cycle : -1, want, register_name, raised));
+    endtask
+
+    // A CTU dropped by an early or a missing last, then a whole CTU offered
+    // hold cycles after the drop's last beat.
+    static task halt_trial(bit halt, bit missing_last, int hold, output int offset, output bit started);
+      int first;
+      int completed;
+      int drops;
+      string what;
+      string drop_name;
+      first = case_first[WORKLOAD];
+      drop_name = "early last";
+      if (missing_last) drop_name = "missing last";
+      wait_idle("before a halt trial");
+      if (frame_error_expected) clear_frame_error();
+      if (halt_value != halt || !enable_value) set_control(halt, 1'b1);
+      completed = ctus_completed_total;
+      drops = drops_decided;
+      if (missing_last) begin
+        queue_held(first, BEATS, -1, 0);
+        queue_held(first + 1, 1, 0, 0);
+      end else begin
+        queue_held(first, 40, 39, 0);
+      end
+      queue_held(first + 2 + hold % 2, BEATS, BEATS - 1, hold);
+      wait_offered(8000, "halt trial");
+      offset = offer_cycle - drop_edges[drops];
+      what = $sformatf("%s, HALT_ON_ERROR %0d, beat 0 offered %0d clk cycles after the deciding beat at clk edge %0d",
+                       drop_name, halt, offset, drop_edges[drops]);
+      started = source_beat > 0;
+      if (!halt || offset <= HALT_LAST_START) begin
+        check(started && beat0_cycle == offer_cycle,
+              $sformatf("%s: beat 0 accepted at clk edge %0d, expected %0d", what, started ? beat0_cycle : -1, offer_cycle));
+      end else begin
+        expect_held(200, what);
+        expect_register(STATUS, 32'h3, 32'h7, {"STATUS, ", what});
+        release_halt(hold % 2 == 0, what);
+      end
+      wait_completed(completed + 1, 60000, what);
+    endtask
+
+    static task test_halt();
+      int first;
+      int offset;
+      bit started;
+      bit seen [2][2][16];
+      string started_list;
+      string held_list;
+      foreach (seen[a, b, c]) seen[a][b][c] = 1'b0;
+      first = case_first[WORKLOAD];
+      load_image(WORKLOAD);
+      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
+      set_control(1'b1, 1'b1);
+      expect_registers("with HALT_ON_ERROR and ENABLE set");
+
+      // beat 0 at each offset from the deciding beat
+      for (int halt = 1; halt >= 0; halt--)
+        for (int missing = 0; missing < 2; missing++)
+          for (int hold = 0; hold < 7; hold++) begin
+            if (halt == 0 && hold != 0 && hold != 3 && hold != 5) continue;
+            if (missing == 1 && hold == 6) continue;
+            halt_trial(halt, missing, hold, offset, started);
+            if (offset >= 0 && offset < 16) seen[halt][missing][offset] = 1'b1;
+            if (halt == 1) begin
+              if (started) started_list = $sformatf("%s %s%0d", started_list, missing == 1 ? "m" : "e", offset);
+              else held_list = $sformatf("%s %s%0d", held_list, missing == 1 ? "m" : "e", offset);
+            end
+          end
+      $display("HALT_ON_ERROR set, beat 0 offsets from the deciding beat (e early last, m missing last): started%s, held%s", started_list, held_list);
+      for (int k = 1; k <= 7; k++) check(seen[1][0][k], $sformatf("no early-last trial offered beat 0 at offset %0d", k));
+      for (int k = HALT_LAST_START; k <= HALT_LAST_START + 5; k++) check(seen[1][1][k], $sformatf("no missing-last trial offered beat 0 at offset %0d", k));
+
+      set_at_write();
+      clear_at_drop();
+    endtask
+
+    // HALT_ON_ERROR set while FRAME_ERROR is set, beat 0 offered around the write
+    static task set_at_write();
+      int first;
+      int start;
+      int lands;
+      int beats;
+      int raised;
+      int relative;
+      bit last_open;
+      bit first_refused;
+      access_t result;
+      first = case_first[WORKLOAD];
+      wait_idle("before the HALT_ON_ERROR write races");
+      set_control(1'b0, 1'b1);
+      queue_held(first, 40, 39, 0);
+      wait_source_done(2000, "drop before the HALT_ON_ERROR write races");
+      sync_cfg();
+      start = clk_cycle;
+      set_control(1'b0, 1'b1);
+      lands = bvalid_raised - start;
+      last_open = 1'b0;
+      first_refused = 1'b0;
+      for (int k = -2; k <= 3; k++) begin
+        beats = beats_accepted;
+        sync_cfg();
+        start = clk_cycle;
+        fork
+          axi_write(CTRL, 32'h3, 4'hF, TOGETHER, 1'b0, result);
+          begin
+            while (clk_cycle < start + lands + k) @(posedge clk);
+            queue_held(first + 1, 1, 0, 0);
+          end
+        join
+        raised = bvalid_raised;
+        wait_offered(200, "HALT_ON_ERROR write race");
+        clk_cycles(2);
+        relative = offer_cycle - raised;
+        if (relative < CTRL_RELEASE) begin
+          last_open |= relative == CTRL_RELEASE - 1;
+          check(beats_accepted > beats && beat0_cycle == offer_cycle,
+                $sformatf("HALT_ON_ERROR set at clk edge %0d: beat 0 offered at %0d was not accepted there", raised, offer_cycle));
+          set_control(1'b0, 1'b1);
+        end else begin
+          first_refused |= relative == CTRL_RELEASE;
+          expect_held(40, $sformatf("HALT_ON_ERROR set at clk edge %0d with FRAME_ERROR set, beat 0 offered at %0d", raised, offer_cycle));
+          release_halt(1'b0, "HALT_ON_ERROR write race");
+        end
+      end
+      check(last_open && first_refused, "the HALT_ON_ERROR write races missed an edge on either side of the first refused one");
+    endtask
+
+    // FRAME_ERROR cleared around the edge that sets it again. A drops and
+    // B starts on its next edge and drops too, C is offered later.
+    static task clear_at_drop();
+      int first;
+      int start;
+      int lands;
+      int beats;
+      int drops;
+      int raised;
+      int dropped_a;
+      int dropped_b;
+      int want;
+      bit flag;
+      bit same_edge;
+      bit edge_before;
+      int cleared;
+      first = case_first[WORKLOAD];
+      wait_idle("before the clearing races");
+      set_control(1'b1, 1'b1);
+      if (frame_error_expected) clear_frame_error();
+      sync_cfg();
+      start = clk_cycle;
+      clear_frame_error();
+      lands = bvalid_raised - start;
+      same_edge = 1'b0;
+      edge_before = 1'b0;
+      cleared = 0;
+      for (int x = 0; x < 6; x++)
+        for (int hold = 0; hold < 3; hold++) begin
+          if (frame_error_expected) clear_frame_error();
+          beats = beats_accepted;
+          drops = drops_decided;
+          sync_cfg();
+          start = clk_cycle;
+          fork
+            begin
+              cfg_cycles(4);
+              clear_frame_error();
+            end
+            begin
+              while (clk_cycle < start + lands + x) @(posedge clk);
+              queue_held(first, 1, 0, 0);
+              queue_held(first + 1, 1, 0, hold);
+              queue_held(first + 2, 1, 0, 8);
+            end
+          join
+          raised = bvalid_raised;
+          wait_offered(200, "clearing race");
+          dropped_a = drop_edges[drops];
+          dropped_b = drop_edges[drops + 1];
+          check(dropped_b == dropped_a + 1 + hold, $sformatf("clearing race: B accepted %0d clk cycles after A's early last, offered at %0d",
+                                                             dropped_b - dropped_a, 1 + hold));
+
+          // set wins over a clear at the same edge
+          flag = dropped_b + 2 >= raised + 1;
+          same_edge |= dropped_b + 2 == raised + 1;
+          edge_before |= dropped_b + 2 == raised;
+          want = offer_cycle > raised + STATUS_RELEASE ? offer_cycle : raised + STATUS_RELEASE;
+          while (clk_cycle < want + 2) @(posedge clk);
+          if (flag) begin
+            frame_error_expected = 1'b1;
+            expect_held(30, $sformatf("FRAME_ERROR cleared at clk edge %0d, set again at %0d", raised + 1, dropped_b + 2));
+            release_halt(1'b1, "clearing race");
+          end else begin
+            cleared++;
+            check(beats_accepted == beats + 3 && beat0_cycle == want,
+                  $sformatf("FRAME_ERROR cleared at clk edge %0d after it was set at %0d: beat 0 accepted at %0d, expected %0d",
+                            raised + 1, dropped_b + 2, beats_accepted == beats + 3 ? beat0_cycle : -1, want));
+          end
+        end
+      $display("clearing races: %0d of 18 left FRAME_ERROR clear", cleared);
+      check(same_edge && edge_before, "the clearing races missed the drop at the clearing edge or the one before it");
+    endtask
+
+    static task test_halt_resets();
+      int first;
+      int completed;
+      int released;
+      int raised;
+      logic [31:0] old;
+      access_t result;
+      first = case_first[WORKLOAD];
+      load_image(WORKLOAD);
+      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
+
+      // read-back and reset value
+      set_control(1'b1, 1'b0);
+      expect_registers("with HALT_ON_ERROR alone");
+      axi_write(CTRL, 32'h0, 4'hE, ADDRESS_FIRST, 1'b1, result);
+      expect_registers("after a CTRL write without strobe 0");
+      axi_write(CTRL, 32'hFFFF_FFFD, 4'h1, DATA_FIRST, 1'b1, result);
+      expect_registers("after a CTRL write of ENABLE alone");
+      axi_write(CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b1, result);
+      expect_registers("after writing all ones to CTRL");
+      cfg_reset(2);
+      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a configuration reset");
+      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
+
+      // window while halted
+      completed = ctus_completed_total;
+      set_control(1'b1, 1'b1);
+      halted_ctu(first, "window while halted");
+      expect_register(STATUS, 32'h3, 32'h7, "STATUS with the stream halted");
+      read_lane(9, 1, 1'b0, result);
+      check(result.response == SLVERR, "window read answered OKAY with ENABLE set while the stream was halted");
+      write_lane(9, 1, ~image_lane(9, 1), 4'hF, TOGETHER, 1'b0, result);
+      check(result.response == SLVERR, "window write answered OKAY with ENABLE set while the stream was halted");
+      set_control(1'b1, 1'b0);
+      read_lane(9, 1, 1'b0, result);
+      check(result.response == OKAY && result.data === image_lane(9, 1),
+            $sformatf("window read with ENABLE clear while halted answered %0d with %h, expected OKAY with %h", result.response, result.data, image_lane(9, 1)));
+      old = image_lane(300, 2);
+      write_lane(300, 2, ~old, 4'hF, TOGETHER, 1'b0, result);
+      check(result.response == OKAY, "window write with ENABLE clear refused while FRAME_ERROR and HALT_ON_ERROR were set");
+      expect_word(300, "after a window write while halted");
+      write_lane(300, 2, old, 4'hF, TOGETHER, 1'b0, result);
+      check(result.response == OKAY, "window write back refused while halted");
+      expect_register(STATUS, 32'h3, 32'h7, "STATUS after window accesses while halted");
+      set_control(1'b1, 1'b1);
+      expect_held(100, "ENABLE set again with FRAME_ERROR and HALT_ON_ERROR set");
+      release_halt(1'b1, "after the window accesses");
+      wait_completed(completed + 1, 60000, "CTU held over window accesses");
+
+      // configuration reset while halted
+      wait_idle("before the configuration reset while halted");
+      halted_ctu(first + 1, "configuration reset while halted");
+      cfg_reset(2);
+      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a configuration reset while halted");
+      expect_register(STATUS, 32'h3, 32'h7, "STATUS after a configuration reset while halted");
+      expect_held(200, "ENABLE clear after a configuration reset");
+      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
+      axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, result);
+      raised = bvalid_raised;
+      while (source_beat == 0 && clk_cycle < result.answered + 64) @(posedge clk);
+      check(source_beat > 0 && beat0_cycle >= raised + 2 && beat0_cycle <= result.answered + 4,
+            $sformatf("ENABLE set at clk edge %0d after a configuration reset while halted: beat 0 accepted at %0d, expected %0d to %0d",
+                      raised, source_beat > 0 ? beat0_cycle : -1, raised + 2, result.answered + 4));
+      expect_register(STATUS, 32'h2, 32'h2, "FRAME_ERROR once ENABLE let the CTU in");
+      wait_completed(completed + 2, 60000, "CTU after a configuration reset while halted");
+
+      // core reset while halted, HALT_ON_ERROR set over a FRAME_ERROR already set
+      wait_idle("before the core reset while halted");
+      set_control(1'b1, 1'b1);
+      queue_held(first + 2, BEATS, BEATS - 1, 0);
+      wait_offered(200, "CTU before the core reset");
+      expect_held(200, "HALT_ON_ERROR set with FRAME_ERROR already set");
+      completed = ctus_completed_total;
+      fork
+        core_reset(4);
+        begin
+          while (!(rst_n === 1'b0 && !source_busy)) @(posedge clk);
+          queue_held(first + 2, BEATS, BEATS - 1, 0);
+        end
+      join
+
+      // rst_n is sampled high at released + 1, and ready may rise at the edge after
+      released = clk_cycle;
+      while (source_beat == 0 && clk_cycle < released + 64) @(posedge clk);
+      check(source_beat > 0 && beat0_cycle == released + 3,
+            $sformatf("core reset while halted, rst_n sampled high at clk edge %0d: beat 0 accepted at %0d, expected %0d",
+                      released + 1, source_beat > 0 ? beat0_cycle : -1, released + 3));
+      expect_register(STATUS, 32'h0, 32'h6, "STATUS after a core reset while halted");
+      expect_register(FRAME_ERRORS, 32'h0, 32'hFFFF_FFFF, "FRAME_ERRORS after a core reset while halted");
+      expect_registers("after a core reset while halted");
+      wait_completed(completed + 1, 60000, "CTU after a core reset while halted");
+      check(ctus_completed == 1, "CTU count after the core reset while halted");
+
+      // the halt again after the reset
+      wait_idle("before the halt after the core reset");
+      halted_ctu(first, "halt after a core reset");
+      release_halt(1'b0, "halt after a core reset");
+      wait_completed(completed + 2, 60000, "CTU after the halt after the core reset");
+    endtask
+
+    // an early last, then a whole CTU offered late enough to be held
+    static task halted_ctu(int ctu, string what);
+      int drops;
+      if (frame_error_expected) clear_frame_error();
+      drops = drops_decided;
+      queue_held(ctu, 40, 39, 0);
+      queue_held(ctu + 1, BEATS, BEATS - 1, 2 * HALT_LAST_START);
+      wait_offered(2000, what);
+      check(drops_decided == drops + 1 && offer_cycle > drop_edges[drops] + HALT_LAST_START, $sformatf("%s: beat 0 offered too early", what));
+      expect_held(100, what);
+    endtask
+
   endclass
 
   // cost shift keeper
@@ -1944,6 +2381,7 @@ module cpc_tb;
     end
     case (test_name)
       "workload", "stalls", "axi", "framing", "enable": watchdog_limit = 400000;
+      "halt": watchdog_limit = 1000000;
       default: watchdog_limit = 700000;
     endcase
     bench::start_run(core_length, cfg_length);
@@ -1958,6 +2396,8 @@ module cpc_tb;
       "last_pass": bench::test_last_pass();
       "cfg_reset": bench::test_cfg_reset();
       "both_resets": bench::test_both_resets();
+      "halt": bench::test_halt();
+      "halt_resets": bench::test_halt_resets();
       default: fail({"unknown test '", test_name, "'"});
     endcase
     bench::finish_run();
