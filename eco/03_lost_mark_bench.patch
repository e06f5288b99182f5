diff -ruN a/tb/vsr_bank_clock.sv b/tb/vsr_bank_clock.sv
--- a/tb/vsr_bank_clock.sv
+++ b/tb/vsr_bank_clock.sv
@@ -1,10 +1,12 @@
-// Every clock edge that reaches a bank must come with ce_in high. The check
-// is bound to the macro model, whose instances and pins the flattened netlist
-// keeps. It reads ce_in at the macro's own edge, as the model does, because in
-// a netlist with delays ce_in changes shortly after that edge.
+// Every clock edge that reaches a bank must come with ce_in high, and each
+// such edge is counted as a read or a write for the bench's access check. The
+// check is bound to the macro model, whose instances and pins the flattened
+// netlist keeps. It reads ce_in and we_in at the macro's own edge, as the model
+// does, because in a netlist with delays they change shortly after that edge.
 module vsr_tb_bank_clock (
   input logic clk,
-  input logic ce_in
+  input logic ce_in,
+  input logic we_in
 );
 
   timeunit 1ns;
@@ -20,6 +22,9 @@
     if (bank_check_armed) begin
       if (ce_in === 1'b1) begin
         bank_access_edges[bank]++;
+        bank_accesses++;
+        if (we_in === 1'b1) bank_writes[bank]++;
+        else bank_reads[bank]++;
       end else begin
         bank_idle_edges[bank]++;
         if (bank_idle_edges[bank] <= 3) begin
@@ -48,5 +53,6 @@
 
 bind fakeram_256x128 vsr_tb_bank_clock u_clock_check (
   .clk   (clk),
-  .ce_in (ce_in)
+  .ce_in (ce_in),
+  .we_in (we_in)
 );
diff -ruN a/tb/vsr_tb.sv b/tb/vsr_tb.sv
--- a/tb/vsr_tb.sv
+++ b/tb/vsr_tb.sv
@@ -160,11 +160,13 @@
     int mark_wait_cycles;
     longint accept_cycle;
     longint first_beat_cycle;
+    longint last_beat_cycle;
     longint last_blend_cycle;
     int iterations;
   } pair_t;
 
   pair_t pairs [$];
+  int pair_writes [$];
   int descriptor_queue [$];
   int volume_queue [$];
   int pairs_sent;
@@ -182,6 +184,10 @@
   int load_state;
   int load_count;
   longint load_window;
+  int segment_beats;
+  bit segment_marked;
+  bit moving_ended;
+  int lost_pending;
   int volume_taken;
   int blend_count;
   int record_count;
@@ -199,6 +205,17 @@
   bit blend_sink_hold;
   bit record_sink_hold;
 
+  // bank accesses of the pair in progress, or of the idle time between pairs
+  bit access_check;
+  int account_pair;
+  longint account_close;
+  int account_start;
+  bit account_reported;
+  int account_reads [BANKS];
+  int account_writes [BANKS];
+  int accounts_checked;
+  int passes_checked;
+
   // register domain state
   bit reg_clock_stopped;
   bit reg_entering;
@@ -224,7 +241,7 @@
   logic [31:0] model_ramp [3];
   bit ctrl_known;
   bit ramp_known [3];
-  logic [2:0] model_sticky;
+  logic [3:0] model_sticky;
   logic [31:0] model_pairs;
   logic [31:0] model_last;
   logic [9:0] model_last_flags;
@@ -429,9 +446,11 @@
     pair.mark_wait_cycles = 0;
     pair.accept_cycle = -1;
     pair.first_beat_cycle = -1;
+    pair.last_beat_cycle = -1;
     pair.last_blend_cycle = -1;
     pair.iterations = -1;
     pairs.push_back(pair);
+    repeat (BANKS) pair_writes.push_back(0);
     return pairs.size() - 1;
   endfunction
 
@@ -480,6 +499,79 @@
     pairs_sent++;
   endfunction
 
+  // bank access accounts
+
+  function automatic int bank_count(int bank, bit write);
+    int count = 0;
+    foreach (bank_number[index]) begin
+      if (bank_number[index] == bank) count += write ? bank_writes[index] : bank_reads[index];
+    end
+    return count;
+  endfunction
+
+  function automatic void open_account(int id);
+    account_pair = id;
+    account_close = -1;
+    account_start = bank_accesses;
+    account_reported = 0;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      account_reads[bank] = bank_count(bank, 0);
+      account_writes[bank] = bank_count(bank, 1);
+    end
+  endfunction
+
+  // A finished pair must match its counts exactly. A dropped pair may stop
+  // short of them, but never reads before its load is over or beyond eight
+  // iterations and the blend.
+  function automatic void close_account();
+    int id = account_pair;
+    bit finished;
+    int passes;
+    string line;
+    if (!access_check) return;
+    if (id < 0) begin
+      open_account(-1);
+      return;
+    end
+    finished = pairs[id].state == PAIR_DONE;
+    passes = 9;
+    if (!pairs[id].load_over || pairs[id].error_flags != 0) passes = 0;
+    else if (finished) passes = pairs[id].iterations + 1;
+    line = $sformatf("bank accesses of pair %0d (%s, flags %h, %0d passes):", id,
+                     finished ? "finished" : "dropped", pairs[id].error_flags, passes);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      int reads = bank_count(bank, 0) - account_reads[bank];
+      int writes = bank_count(bank, 1) - account_writes[bank];
+      int read_limit = passes * pass_reads(bank);
+      int write_limit = pair_writes[BANKS * id + bank];
+      line = {line, $sformatf(" %0d/%0d", reads, writes)};
+      if (finished ? reads != read_limit : reads > read_limit) begin
+        fail($sformatf("%s read %0d times for pair %0d, expected %s%0d", bank_name(bank), reads, id,
+                       finished ? "" : "at most ", read_limit));
+      end
+      if (finished ? writes != write_limit : writes > write_limit) begin
+        fail($sformatf("%s written %0d times for pair %0d, expected %s%0d", bank_name(bank), writes, id,
+                       finished ? "" : "at most ", write_limit));
+      end
+    end
+    $display("%s", line);
+    accounts_checked++;
+    if (finished) passes_checked += passes;
+    open_account(-1);
+  endfunction
+
+  function automatic void check_idle_banks();
+    if (!access_check || account_pair >= 0 || account_reported || bank_accesses == account_start) return;
+    account_reported = 1;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      int reads = bank_count(bank, 0) - account_reads[bank];
+      int writes = bank_count(bank, 1) - account_writes[bank];
+      if (reads != 0 || writes != 0) begin
+        fail($sformatf("%s got %0d reads and %0d writes with no pair in progress", bank_name(bank), reads, writes));
+      end
+    end
+  endfunction
+
   // acceptance and completion
 
   function automatic void accept_pair(int id);
@@ -490,6 +582,10 @@
     record_count = 0;
     pairs[id].state = PAIR_ACCEPTED;
     pairs[id].accept_cycle = core_cycle;
+    if (access_check) begin
+      check_idle_banks();
+      open_account(id);
+    end
     if (ctrl_known && model_ctrl[0] == 1'b0) fail("descriptor accepted while CTRL.enable is 0");
     if (pairs[id].seam != 2'd3) begin
       if (!ramp_known[pairs[id].seam]) begin
@@ -519,6 +615,7 @@
     pairs[id].state = PAIR_DONE;
     pairs_finished++;
     current = -1;
+    close_account();
     model_busy = 0;
     busy_settle_time = $realtime + 16 * REG_PERIOD;
     if (near_reg_reset_edge()) begin
@@ -527,16 +624,18 @@
       model_pairs++;
       model_last = {word[51:48], word[47:44], word[43:40], word[35:32], word[15:0]};
       model_last_flags = {word[17:16], word[31:24]};
-      model_sticky |= word[26:24];
+      model_sticky |= {word[30], word[26:24]};
       copies_settle_time = $realtime + 16 * REG_PERIOD;
     end
   endfunction
 
+  // accesses still in flight when the reset acts count for the dropped pair
   function automatic void drop_pair();
     if (current >= 0) begin
       pairs[current].state = PAIR_DROPPED;
       pairs_finished++;
       current = -1;
+      account_close = core_cycle + 2;
     end
     blend_held = 0;
     record_held = 0;
@@ -560,6 +659,7 @@
 
   function automatic void count_beat(bit loaded);
     if (volume_id < 0) return;
+    pairs[volume_id].last_beat_cycle = core_cycle;
     if (loaded) pairs[volume_id].loaded_beats++;
     else pairs[volume_id].discarded_beats++;
   endfunction
@@ -580,13 +680,43 @@
     end
   endfunction
 
+  // segments of the accepted beats, and whether this beat ends a lost pair
+  function automatic bit count_segment(bit marked, bit last);
+    bit lost;
+    if (marked) begin
+      segment_beats = 0;
+      segment_marked = 1;
+    end
+    if (segment_beats < 4095) segment_beats++;
+    if (!last) return 0;
+    lost = !segment_marked && segment_beats == FIXED_BEATS && moving_ended;
+    moving_ended = !segment_marked && segment_beats == MOVING_BEATS;
+    segment_beats = 0;
+    segment_marked = 0;
+    return lost;
+  endfunction
+
+  function automatic void clear_segments();
+    segment_beats = 0;
+    segment_marked = 0;
+    moving_ended = 0;
+    lost_pending = 0;
+  endfunction
+
+  function automatic void note_write(int id, bit fixed, int beat);
+    pair_writes[BANKS * id + load_bank(fixed, beat)]++;
+  endfunction
+
   // s_vol_tready is the inverse of s_vol_tuser, except from the third edge
-  // after a descriptor until its marked beat, where it is 1, and for five
-  // edges after the core reset pin rises, where it may still be 0
+  // after a descriptor until its marked beat or its retire, where it is 1,
+  // and for five edges after the core reset pin rises, where it may still be 0
   function automatic void check_volume(int pair_before);
     bit expected;
     bit taken;
-    expected = load_state == LOAD_WAIT && core_cycle >= load_window ? 1'b1 : !s_vol_tuser;
+    bit lost;
+    bit starting = load_state == LOAD_WAIT && core_cycle == load_window - 1;
+    bit waiting = load_state == LOAD_WAIT && core_cycle >= load_window;
+    expected = waiting ? 1'b1 : !s_vol_tuser;
     if (core_high_edges <= 5) begin
       if (s_vol_tready === 1'b1 && !expected) fail("s_vol_tready is 1 for a marked beat after the core reset");
     end else if (s_vol_tready !== expected) begin
@@ -596,6 +726,17 @@
     taken = s_vol_tvalid && s_vol_tready === 1'b1;
     if (taken) volume_fired = 1;
 
+    // retire in the load_start cycle or while waiting
+    // A lost pair that retires the descriptor in its own last cycle is not
+    // counted, so a retire with a pending pair and a new one leaves the count.
+    lost = taken && count_segment(s_vol_tuser, s_vol_tlast);
+    if ((starting && lost_pending > 0) || ((starting || waiting) && lost)) begin
+      if (!lost) lost_pending--;
+      end_load(pair_before, FLAG_LOST);
+    end else if (lost && lost_pending < 15) begin
+      lost_pending++;
+    end
+
     // a marked beat offered in a load ends it and waits
     if (s_vol_tvalid && s_vol_tuser && !taken) begin
       if (volume_id >= 0) pairs[volume_id].mark_wait_cycles++;
@@ -608,6 +749,7 @@
         if (s_vol_tuser) begin
           if (volume_id != pair_before) fail("the marked beat of another pair was taken for the accepted descriptor");
           pairs[pair_before].first_beat_cycle = core_cycle;
+          note_write(pair_before, 0, 0);
           count_beat(1);
           volume_taken = 1;
           load_state = LOAD_MOVING;
@@ -619,6 +761,7 @@
       end
       LOAD_MOVING: begin
         if (volume_id != pair_before) fail("a beat of another pair was loaded into the pair in progress");
+        note_write(pair_before, 0, load_count);
         count_beat(1);
         volume_taken++;
         load_count++;
@@ -633,6 +776,7 @@
       end
       LOAD_FIXED: begin
         if (volume_id != pair_before) fail("a beat of another pair was loaded into the pair in progress");
+        note_write(pair_before, 1, load_count);
         count_beat(1);
         volume_taken++;
         load_count++;
@@ -778,19 +922,27 @@
       core_in_reset = 1;
       core_acted = 1;
       drop_pair();
+      clear_segments();
     end
+
+    if (account_close >= 0 && core_cycle >= account_close) close_account();
+    check_idle_banks();
   end
 
-  // The bank clock check is bound to the macros from a file of its own, which
-  // only the runs with +bank_clocks compile, because the sign-off runs of this
-  // bench must not reach inside the design.
+  // The bank clock and access checks are bound to the macros from a file of
+  // their own, which only the runs with +bank_clocks compile, because the
+  // sign-off runs of this bench must not reach inside the design.
   function automatic void check_bank_clocks();
+    bit [BANKS-1:0] found;
+    found = '0;
     if (bank_index.num() != BANKS) begin
       fail($sformatf("the bank clock check is bound to %0d macros, expected %0d", bank_index.num(), BANKS));
     end
     foreach (bank_index[path]) begin
       int bank = bank_index[path];
       int idle = bank_idle_cycles[bank];
+      if (bank_number[bank] < 0 || found[bank_number[bank]]) fail($sformatf("no bank or a second one is named by %s", path));
+      else found[bank_number[bank]] = 1;
       if (bank_idle_start[bank] >= 0.0) idle += idle_periods(bank_idle_start[bank]);
       $display("bank clock %s: %0d access edges, %0d idle cycles, %0d edges with ce_in low",
                path, bank_access_edges[bank], idle, bank_idle_edges[bank]);
@@ -803,7 +955,8 @@
   // core domain sources and sinks
 
   // the source sends every beat of a pair, also after a framing error or a
-  // core reset, but withdraws a dropped pair whose marked beat was not taken
+  // core reset, but withdraws a dropped pair whose marked beat was not taken,
+  // and a dropped pair without its mark that it has not started
   function automatic bit volume_held(int id);
     int other = pairs[id].hold_for;
     return other >= 0 && (pairs[other].state == PAIR_QUEUED || pairs[other].state == PAIR_ACCEPTED);
@@ -818,7 +971,8 @@
     end
     if (volume_id >= 0) begin
       if (volume_index >= stream_beats(volume_id) ||
-          (pairs[volume_id].state == PAIR_DROPPED && pairs[volume_id].first_beat_cycle < 0)) begin
+          (pairs[volume_id].state == PAIR_DROPPED && pairs[volume_id].first_beat_cycle < 0 &&
+           (pairs[volume_id].marked || volume_index == 0))) begin
         volume_id = -1;
         s_vol_tvalid = 0;
       end
@@ -984,10 +1138,10 @@
       end
       ADDR_CTRL: value = {31'h0, model_ctrl[0]};
       ADDR_STATUS: begin
-        value = {21'h0, model_sticky, 6'h0, ready_state == READY_HIGH, model_busy};
+        value = {20'h0, model_sticky, 6'h0, ready_state == READY_HIGH, model_busy};
         if (!busy_settled) mask[0] = 0;
         if (ready_state == READY_UNKNOWN || start < ready_settle_time) mask[1] = 0;
-        if (!copies_settled) mask[10:8] = 3'b000;
+        if (!copies_settled) mask[11:8] = 4'b0000;
       end
       ADDR_PAIRS: begin
         value = model_pairs;
@@ -1024,7 +1178,7 @@
         model_ctrl = {31'h0, data[0]};
         ctrl_known = 1;
       end
-      ADDR_STATUS: model_sticky &= ~data[10:8];
+      ADDR_STATUS: model_sticky &= ~data[11:8];
       ADDR_RAMP0: begin
         model_ramp[0] = data;
         ramp_known[0] = 1;
@@ -1290,6 +1444,34 @@
     end
   endtask
 
+  // returns in the cycle after the edge that takes the last of those beats
+  task automatic wait_discarded(int id, int beats);
+    longint start = core_cycle;
+    while (pairs[id].discarded_beats < beats) begin
+      @(negedge clk_core);
+      if (core_cycle - start > pair_limit()) begin
+        fail($sformatf("pair %0d did not reach %0d discarded beats", id, beats));
+        return;
+      end
+    end
+  endtask
+
+  // The descriptor is offered so that it is taken at the edge that takes beat
+  // number beats of the stream, which must flow without a gap, while the
+  // core is idle and enabled.
+  task automatic send_descriptor_at(int id, int stream, int beats);
+    longint target;
+    wait_discarded(stream, beats - 2);
+    target = core_cycle + 2;
+    @(posedge clk_core);
+    #(core_period / 4.0);
+    send_descriptor_only(id);
+    wait_accepted(id);
+    if (pairs[id].accept_cycle != target) begin
+      fail($sformatf("testbench order: descriptor of pair %0d was not accepted with beat %0d of pair %0d", id, beats, stream));
+    end
+  endtask
+
   task automatic expect_not_accepted(int id, int reg_cycles);
     repeat (reg_cycles) @(posedge reg_clock);
     if (pairs[id].state != PAIR_QUEUED) fail($sformatf("descriptor of pair %0d was accepted early", id));
@@ -1322,7 +1504,7 @@
       return;
     end
     if (word[31:24] !== flags) fail($sformatf("pair %0d: record flags %h, expected %h", id, word[31:24], flags));
-    if (flags[2:0] != 3'b000 && word[51:32] !== 20'h0) fail($sformatf("pair %0d: error record with iterations or shift, word 0 %h", id, word));
+    if ((flags & (FLAG_LOST | FLAG_LONG | FLAG_SHORT | FLAG_SEAM)) != 0 && word[51:32] !== 20'h0) fail($sformatf("pair %0d: error record with iterations or shift, word 0 %h", id, word));
     if (pairs[id].loaded_beats != loaded) fail($sformatf("pair %0d: %0d beats loaded, expected %0d", id, pairs[id].loaded_beats, loaded));
     if (pairs[id].discarded_beats != discarded) begin
       fail($sformatf("pair %0d: %0d beats discarded, expected %0d", id, pairs[id].discarded_beats, discarded));
@@ -1343,6 +1525,28 @@
     if (value != expected) fail($sformatf("blended voxel (%0d, %0d, %0d) is %0d, expected %0d", x, y, z, value, expected));
   endfunction
 
+  function automatic int lost_pair(int case_id, int seam = -1, int moving_beats = MOVING_BEATS);
+    int id = new_pair(case_id, seam, moving_beats);
+    pairs[id].marked = 0;
+    return id;
+  endfunction
+
+  task automatic expect_lost(int id);
+    expect_outcome(id, pairs[id].seam == 2'd3 ? FLAG_LOST | FLAG_SEAM : FLAG_LOST, 0, PAIR_BEATS);
+  endtask
+
+  task automatic expect_accepted_before_end(int id, int stream);
+    if (pairs[id].accept_cycle < 0 || pairs[id].accept_cycle >= pairs[stream].last_beat_cycle) begin
+      fail($sformatf("testbench order: descriptor of pair %0d was not accepted before the last beat of pair %0d", id, stream));
+    end
+  endtask
+
+  task automatic expect_accepted_after_end(int id, int stream);
+    if (pairs[id].accept_cycle <= pairs[stream].last_beat_cycle) begin
+      fail($sformatf("testbench order: descriptor of pair %0d was accepted before the last beat of pair %0d", id, stream));
+    end
+  endtask
+
   task automatic run_pair(int id);
     send_pair(id);
     wait_finished();
@@ -2106,6 +2310,377 @@
     check_status_all();
   endtask
 
+  task automatic test_lost_mark();
+    int first;
+    int second;
+    int third;
+    int fourth;
+    int fifth;
+    int sixth;
+    int seventh;
+    int lost [16];
+    set_enable(1);
+    set_case_ramps();
+
+    // lost mark alone
+    first = lost_pair(CASE_CONV_FAST);
+    second = new_pair(CASE_FLAT);
+    send_pair(first);
+    send_pair(second);
+    wait_done(first);
+    settle_copies();
+    expect_register(ADDR_LAST, {16'h0, pairs[first].tag});
+    expect_register(ADDR_LAST_FLAGS, {22'h0, pairs[first].seam, FLAG_LOST});
+    expect_register(ADDR_STATUS, 32'h0000_0802, 32'hFFFF_FFFE);
+    expect_register(ADDR_PAIRS, 32'd1);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    expect_accepted_before_end(first, first);
+    if (pairs[second].mark_wait_cycles == 0) fail("the marked beat after the lost pair was not held back");
+    settle_copies();
+    expect_register(ADDR_STATUS, 32'h0000_0802);
+    expect_register(ADDR_PAIRS, 32'd2);
+    reg_write(ADDR_STATUS, 32'h0000_0700);
+    expect_register(ADDR_STATUS, 32'h0000_0802);
+    reg_write(ADDR_STATUS, 32'h0000_0800);
+    expect_register(ADDR_STATUS, 32'h0000_0002);
+
+    // right after a short moving slab, and after a short fixed slab
+    first = new_pair(CASE_NEGATIVE, -1, 1000);
+    second = lost_pair(CASE_CONV_FAST);
+    third = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS, 500);
+    fourth = lost_pair(CASE_FLAT, 3);
+    fifth = new_pair(CASE_FLAT);
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    send_pair(fourth);
+    send_pair(fifth);
+    wait_finished();
+    expect_outcome(first, FLAG_SHORT, 1000, FIXED_BEATS);
+    expect_lost(second);
+    expect_outcome(third, FLAG_SHORT, MOVING_BEATS + 500, 0);
+    expect_lost(fourth);
+    expect_clean(fifth);
+    check_status_all();
+
+    // right after long slabs, whose rest is still being discarded when the
+    // next descriptor is accepted
+    first = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS + 37);
+    second = lost_pair(CASE_CONV_FAST);
+    third = new_pair(CASE_NEGATIVE);
+    pairs[third].moving_last = 0;
+    fourth = lost_pair(CASE_FLAT);
+    fifth = new_pair(CASE_NEGATIVE, -1, MOVING_BEATS, FIXED_BEATS + 64);
+    sixth = lost_pair(CASE_CONV_FAST);
+    seventh = new_pair(CASE_FLAT);
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    send_pair(fourth);
+    send_pair(fifth);
+    send_pair(sixth);
+    send_pair(seventh);
+    wait_finished();
+    expect_outcome(first, FLAG_LONG, MOVING_BEATS, 37 + FIXED_BEATS);
+    expect_lost(second);
+    expect_outcome(third, FLAG_LONG, MOVING_BEATS, FIXED_BEATS);
+    expect_lost(fourth);
+    expect_outcome(fifth, FLAG_LONG, PAIR_BEATS, 64);
+    expect_lost(sixth);
+    expect_clean(seventh);
+    expect_accepted_before_end(second, first);
+    expect_accepted_before_end(fourth, third);
+    expect_accepted_before_end(sixth, fifth);
+    check_status_all();
+    reg_write(ADDR_STATUS, 32'h0000_0F00);
+
+    // a moving slab one beat too long, whose mark is first offered while its
+    // descriptor waits, so that only the taken mark starts the segment
+    first = new_pair(CASE_FLAT, -1, MOVING_BEATS + 1);
+    second = new_pair(CASE_CONV_FAST);
+    send_descriptor_only(first);
+    wait_accepted(first);
+    wait_core_cycles(4);
+    if (load_state != LOAD_WAIT || core_cycle < load_window) fail("testbench order: the descriptor was not waiting for its mark");
+    send_volume_only(first);
+    send_pair(second);
+    wait_finished();
+    expect_outcome(first, FLAG_LONG, MOVING_BEATS, 1 + FIXED_BEATS);
+    expect_clean(second);
+    if (pairs[first].mark_wait_cycles != 0) fail("testbench order: the mark of the long slab was held back");
+    check_status_all();
+
+    // two in a row, each descriptor waiting for its pair
+    first = lost_pair(CASE_CONV_FAST);
+    second = lost_pair(CASE_FLAT, 3);
+    third = new_pair(CASE_NEGATIVE);
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    wait_finished();
+    expect_lost(first);
+    expect_lost(second);
+    expect_clean(third);
+    expect_accepted_before_end(second, second);
+    check_status_all();
+
+    // two in a row, both pending while an earlier pair runs its search
+    first = new_pair(CASE_CONV_FAST);
+    second = lost_pair(CASE_NEGATIVE);
+    third = lost_pair(CASE_FLAT);
+    fourth = new_pair(CASE_FLAT);
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    send_pair(fourth);
+    wait_finished();
+    expect_clean(first);
+    expect_lost(second);
+    expect_lost(third);
+    expect_clean(fourth);
+    expect_accepted_after_end(second, third);
+    check_status_all();
+
+    // late descriptor, with the mark held back until it comes
+    first = new_pair(CASE_FLAT);
+    send_volume_only(first);
+    wait_core_cycles(300);
+    if (pairs[first].mark_wait_cycles < 200) fail("the marked beat was not held back before its descriptor");
+    send_descriptor_only(first);
+    wait_finished();
+    expect_clean(first);
+
+    // late descriptor without the mark, accepted in the middle of its pair
+    first = lost_pair(CASE_CONV_FAST);
+    second = new_pair(CASE_FLAT);
+    send_volume_only(first);
+    send_volume_only(second);
+    wait_discarded(first, 1500);
+    send_descriptor_only(first);
+    send_descriptor_only(second);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    expect_accepted_before_end(first, first);
+
+    // late descriptor without the mark, accepted after its pair
+    first = lost_pair(CASE_NEGATIVE);
+    second = new_pair(CASE_CONV_FAST);
+    send_volume_only(first);
+    send_volume_only(second);
+    wait_discarded(first, PAIR_BEATS);
+    wait_core_cycles(50);
+    send_descriptor_only(first);
+    send_descriptor_only(second);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    check_status_all();
+
+    // core reset in the middle of a lost pair, whose rest is then discarded
+    first = lost_pair(CASE_CONV_FAST);
+    send_pair(first);
+    wait_discarded(first, 1500);
+    fork
+      reset_pulse(1, 0);
+      begin
+        wait_core_in_reset();
+        second = new_pair(CASE_FLAT);
+        send_pair(second);
+      end
+    join
+    wait_finished();
+    if (pairs[first].state != PAIR_DROPPED) fail("the descriptor waiting in the core reset was not dropped");
+    if (pairs[first].discarded_beats != PAIR_BEATS) begin
+      fail($sformatf("%0d of the lost pair's beats were taken", pairs[first].discarded_beats));
+    end
+    expect_clean(second);
+
+    // core reset in the first cycle after a lost pair ends, with no descriptor waiting
+    first = lost_pair(CASE_NEGATIVE);
+    send_volume_only(first);
+    wait_discarded(first, PAIR_BEATS);
+    reset_pulse(1, 0);
+    second = new_pair(CASE_FLAT);
+    send_pair(second);
+    wait_finished();
+    expect_clean(second);
+
+    // the same with its descriptor waiting, so the reset meets the retire
+    first = lost_pair(CASE_FLAT);
+    send_pair(first);
+    wait_discarded(first, PAIR_BEATS);
+    fork
+      reset_pulse(1, 0);
+      begin
+        wait_core_in_reset();
+        second = new_pair(CASE_NEGATIVE);
+        send_pair(second);
+      end
+    join
+    wait_finished();
+    if (pairs[first].state != PAIR_DROPPED) fail("the retired descriptor's record outlived the core reset");
+    expect_clean(second);
+    check_status_all();
+
+    // the retired descriptor's record held back by the sink
+    first = lost_pair(CASE_CONV_FAST);
+    second = new_pair(CASE_NEGATIVE);
+    record_sink_hold = 1;
+    send_pair(first);
+    send_pair(second);
+    wait_done_load(first);
+    wait_core_cycles(200);
+    if (m_res_valid !== 1'b1) fail("the retired descriptor's record is not offered");
+    record_sink_hold = 0;
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    if (pairs[second].mark_wait_cycles < 150) fail("the marked beat behind the held record was not held back");
+
+    // a lost pair that ends while an earlier record is held back
+    first = new_pair(CASE_FLAT, 3);
+    second = lost_pair(CASE_NEGATIVE);
+    third = new_pair(CASE_CONV_FAST);
+    record_sink_hold = 1;
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    wait_discarded(second, PAIR_BEATS);
+    wait_core_cycles(20);
+    record_sink_hold = 0;
+    wait_finished();
+    expect_outcome(first, FLAG_SEAM, PAIR_BEATS, 0);
+    expect_lost(second);
+    expect_clean(third);
+    expect_accepted_after_end(second, second);
+    check_status_all();
+
+    // a second lost pair found in the cycle of a retire, which leaves the count at 1
+    first = lost_pair(CASE_NEGATIVE);
+    second = lost_pair(CASE_FLAT);
+    third = new_pair(CASE_CONV_FAST);
+    send_volume_only(first);
+    send_volume_only(second);
+    send_volume_only(third);
+    send_descriptor_at(first, second, PAIR_BEATS - 2);
+    send_descriptor_only(second);
+    send_descriptor_only(third);
+    wait_finished();
+    expect_lost(first);
+    expect_lost(second);
+    expect_clean(third);
+    if (pairs[first].load_end_cycle != pairs[second].last_beat_cycle) begin
+      fail("testbench order: the retire did not meet the end of the second lost pair");
+    end
+
+    // accepted one cycle before its lost pair ends, so that the pair is
+    // pending when the load starts
+    first = lost_pair(CASE_CONV_FAST);
+    second = new_pair(CASE_NEGATIVE);
+    send_volume_only(first);
+    send_volume_only(second);
+    send_descriptor_at(first, first, PAIR_BEATS - 1);
+    send_descriptor_only(second);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 1) fail("testbench order: the lost pair did not end after its descriptor");
+
+    // accepted two cycles before its lost pair ends, so that the pair ends in
+    // the load_start cycle and retires the descriptor without being counted
+    first = lost_pair(CASE_FLAT);
+    second = new_pair(CASE_CONV_FAST);
+    send_volume_only(first);
+    send_volume_only(second);
+    send_descriptor_at(first, first, PAIR_BEATS - 2);
+    send_descriptor_only(second);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 2) fail("testbench order: the lost pair did not end as the load started");
+
+    // accepted three cycles before its lost pair ends, which then ends in the
+    // first cycle in which the descriptor waits
+    first = lost_pair(CASE_NEGATIVE);
+    second = new_pair(CASE_FLAT);
+    send_volume_only(first);
+    send_volume_only(second);
+    send_descriptor_at(first, first, PAIR_BEATS - 3);
+    send_descriptor_only(second);
+    wait_finished();
+    expect_lost(first);
+    expect_clean(second);
+    if (pairs[first].last_beat_cycle != pairs[first].accept_cycle + 3) fail("testbench order: the lost pair did not end as the descriptor began to wait");
+    check_status_all();
+
+    // random gaps, descriptor delays and sink stalls
+    stall_mode = 1;
+    first = lost_pair(CASE_NEGATIVE);
+    second = new_pair(CASE_CONV_FAST);
+    third = lost_pair(CASE_FLAT, 3);
+    fourth = new_pair(CASE_FLAT);
+    send_pair(first);
+    send_pair(second);
+    send_pair(third);
+    send_pair(fourth);
+    wait_finished(1);
+    stall_mode = 0;
+    expect_lost(first);
+    expect_clean(second);
+    expect_lost(third);
+    expect_clean(fourth);
+    check_status_all();
+
+    // Two lost marks that are not recognized: one on a pair with a short
+    // moving slab, and one on a pair that follows a fixed slab without
+    // s_vol_tlast. Neither stream retires the waiting descriptor, which then
+    // takes the next marked pair, so the bench sends each as a stream alone.
+    first = lost_pair(CASE_FLAT, -1, MOVING_BEATS - 4);
+    second = new_pair(CASE_NEGATIVE);
+    third = new_pair(CASE_NEGATIVE);
+    pairs[third].fixed_last = 0;
+    fourth = lost_pair(CASE_CONV_FAST);
+    fifth = new_pair(CASE_FLAT);
+    send_volume_only(first);
+    send_pair(second);
+    send_pair(third);
+    send_volume_only(fourth);
+    send_pair(fifth);
+    wait_finished();
+    expect_clean(second);
+    expect_outcome(third, FLAG_LONG, PAIR_BEATS, 0);
+    expect_clean(fifth);
+    expect_accepted_before_end(second, first);
+    expect_accepted_before_end(fifth, fourth);
+    check_status_all();
+
+    // Sixteen lost pairs while the block is disabled. The count holds 15, so
+    // the sixteenth is not counted and the next descriptor meets the next
+    // marked pair. The bench sends that pair's own descriptor there.
+    set_enable(0);
+    foreach (lost[index]) begin
+      lost[index] = lost_pair(index % 2 == 0 ? CASE_NEGATIVE : CASE_FLAT);
+      send_volume_only(lost[index]);
+    end
+    first = new_pair(CASE_CONV_FAST);
+    send_volume_only(first);
+    wait_discarded(lost[15], PAIR_BEATS);
+    wait_core_cycles(50);
+    for (int index = 0; index < 15; index++) send_descriptor_only(lost[index]);
+    send_descriptor_only(first);
+    set_enable(1);
+    wait_finished();
+    for (int index = 0; index < 15; index++) expect_lost(lost[index]);
+    expect_clean(first);
+    second = new_pair(CASE_FLAT);
+    run_pair(second);
+    expect_clean(second);
+    check_status_all();
+  endtask
+
   function automatic bit [CASES-1:0] test_cases(string name);
     bit [CASES-1:0] needed = '0;
     case (name)
@@ -2128,7 +2703,7 @@
       end
       "reset_sweep": needed[CASE_NEGATIVE] = 1;
       "errors": needed = '1;
-      "framing", "recovery": begin
+      "framing", "recovery", "lost_mark": begin
         needed[CASE_CONV_FAST] = 1;
         needed[CASE_NEGATIVE] = 1;
         needed[CASE_FLAT] = 1;
@@ -2208,6 +2783,17 @@
     descriptor_delay = -1;
     blend_sink_hold = 0;
     record_sink_hold = 0;
+    access_check = 0;
+    account_pair = -1;
+    account_close = -1;
+    account_start = 0;
+    account_reported = 0;
+    accounts_checked = 0;
+    passes_checked = 0;
+    segment_beats = 0;
+    segment_marked = 0;
+    moving_ended = 0;
+    lost_pending = 0;
     reg_clock_stopped = 0;
     reg_entering = 0;
     reg_low_edges = 0;
@@ -2274,6 +2860,10 @@
     #(RESET_LENGTH);
     rst_core_n = 1;
     rst_reg_n = 1;
+    if (bank_clocks) begin
+      access_check = 1;
+      open_account(-1);
+    end
     reg_read(ADDR_ID, value);
     lanes = int'(value[7:0]);
     if (lanes != 2 && lanes != 4) fail($sformatf("ID reports %0d lanes", lanes));
@@ -2291,12 +2881,17 @@
       "errors": test_errors();
       "framing": test_framing();
       "recovery": test_recovery();
+      "lost_mark": test_lost_mark();
       default: fail({"unknown test ", test_name});
     endcase
 
     wait_core_cycles(20);
     if (pairs_finished != pairs_sent) fail("pairs are left unfinished at the end of the run");
-    if (bank_clocks) check_bank_clocks();
+    if (bank_clocks) begin
+      check_bank_clocks();
+      check_idle_banks();
+      $display("bank accesses: %0d pairs checked, %0d read passes", accounts_checked, passes_checked);
+    end
     $display("core cycles %0d, pairs %0d", core_cycle, pairs_finished);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL with %0d errors", errors);
diff -ruN a/tb/vsr_tb_pkg.sv b/tb/vsr_tb_pkg.sv
--- a/tb/vsr_tb_pkg.sv
+++ b/tb/vsr_tb_pkg.sv
@@ -25,12 +25,13 @@
 
   localparam logic [31:0] RAMP_RESET = 32'h0000_0100;
   localparam logic [31:0] RAMP_MASK = 32'hFFFF_07FF;
-  localparam logic [23:0] ID_UPPER = 24'h5652_01;
+  localparam logic [23:0] ID_UPPER = 24'h5652_02;
 
   // record flags
   localparam logic [7:0] FLAG_SEAM = 8'h01;
   localparam logic [7:0] FLAG_SHORT = 8'h02;
   localparam logic [7:0] FLAG_LONG = 8'h04;
+  localparam logic [7:0] FLAG_LOST = 8'h40;
 
   function automatic bit is_core_side(logic [7:0] address);
     logic [7:0] word = {address[7:2], 2'b00};
@@ -59,19 +60,60 @@
     return 8'(sum >> 8);
   endfunction
 
-  // bank clock check
+  // bank checks
   localparam int BANKS = 12;
   real bank_clock_period = 0.714;
   bit bank_check_armed = 0;
+  int bank_accesses = 0;
   int bank_index [string];
+  int bank_number [$];
   int bank_access_edges [$];
+  int bank_reads [$];
+  int bank_writes [$];
   int bank_idle_cycles [$];
   int bank_idle_edges [$];
   realtime bank_idle_start [$];
 
+  // u_mbank_<y mod 3><z mod 3> is bank 3 (y mod 3) + z mod 3, and u_fbank_<y mod 3> is bank 9 + y mod 3
+  function automatic int bank_of_path(string path);
+    for (int index = 0; index + 7 < path.len(); index++) begin
+      if (path.substr(index, index + 5) == "mbank_") begin
+        int y = path[index + 6] - "0";
+        int z = path[index + 7] - "0";
+        if (y >= 0 && y < 3 && z >= 0 && z < 3) return 3 * y + z;
+      end
+      if (path.substr(index, index + 5) == "fbank_") begin
+        int y = path[index + 6] - "0";
+        if (y >= 0 && y < 3) return 9 + y;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic string bank_name(int bank);
+    if (bank < 9) return $sformatf("u_mbank_%0d%0d", bank / 3, bank % 3);
+    return $sformatf("u_fbank_%0d", bank - 9);
+  endfunction
+
+  // reads of one pass over the interior: words 0 to 3 of each of the 160 rows,
+  // which a fixed bank serves only for the rows of its own y mod 3
+  function automatic int pass_reads(int bank);
+    if (bank < 9) return 640;
+    return bank == 10 ? 224 : 208;
+  endfunction
+
+  function automatic int load_bank(bit fixed, int beat);
+    int y = (beat / 4) % 48;
+    if (fixed) return 9 + y % 3;
+    return 3 * (y % 3) + (beat / 192) % 3;
+  endfunction
+
   function automatic int bank_register(string path);
     bank_index[path] = bank_access_edges.size();
+    bank_number.push_back(bank_of_path(path));
     bank_access_edges.push_back(0);
+    bank_reads.push_back(0);
+    bank_writes.push_back(0);
     bank_idle_cycles.push_back(0);
     bank_idle_edges.push_back(0);
     bank_idle_start.push_back(-1.0);
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset_sweep",
       "+test=errors",
       "+test=framing",
-      "+test=recovery"
+      "+test=recovery",
+      "+test=lost_mark"
     ],
     "timescale": "1ns/1ps"
   },
