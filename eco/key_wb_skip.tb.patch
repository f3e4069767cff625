ECO revision key_wb_skip, testbench: the bit's cases in test=keys, across resets in test=core_reset and test=apb_reset, toggled in test=random, and write-back bounds in the scoreboard.
Applied with patch -p1 to a copy of the sources by 'make eco-src' (eco/eco.mk).

--- a/tb/iommu_tb_scoreboard.sv
+++ b/tb/iommu_tb_scoreboard.sv
@@ -209,6 +209,7 @@
         controls[i].stop = cycle();
     while (controls.size() > 8)
       void'(controls.pop_front());
+    skip_settled();
   endfunction
 
   function automatic bit control_open();
@@ -218,6 +219,79 @@
     return 1'b0;
   endfunction
 
+  // CONTROL.key_wb_skip of the ECO revision: windows in which a request's write-back may be skipped, from the
+  // write that sets the bit until a write that clears it, or an APB reset, has settled like the other control bits
+  typedef struct packed {
+    longint start;
+    longint stop;
+  } skip_window_t;
+
+  skip_window_t skip_windows[$];
+  bit skip_set = 1'b0;
+  int skippable_reads [logic [33:0]];
+  int skippable_writes [logic [33:0]];
+
+  function automatic void set_wb_skip(input bit skip);
+    skip_window_t window;
+    if (skip && !skip_set) begin
+      window.start = cycle();
+      window.stop = FOREVER;
+      skip_windows.push_back(window);
+    end
+    skip_set = skip;
+  endfunction
+
+  function automatic void skip_settled();
+    if (!skip_set)
+      foreach (skip_windows[i])
+        if (skip_windows[i].stop == FOREVER)
+          skip_windows[i].stop = cycle();
+  endfunction
+
+  function automatic bit skip_possible(input longint accepted, input longint now);
+    foreach (skip_windows[i])
+      if (skip_windows[i].start <= now && skip_windows[i].stop >= accepted)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // a notice for the frame was still open when the request was accepted, so the request may have been checked
+  // against the key from before the notice, and skipped a bit that the notice cleared
+  function automatic bit notice_open(input logic [33:0] frame, input longint accepted);
+    foreach (key_aliases[i])
+      if (key_aliases[i].frame == frame && key_aliases[i].valid_until >= accepted)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // a translated request whose write-back may have been skipped counts towards a bound of its frame's write-backs
+  // from above, and its bits must be in memory unless a notice may have cleared them
+  function automatic bit count_skippable(input request_t request, input logic [33:0] frame);
+    if (request.write)
+      skippable_writes[frame] = skippable_writes.exists(frame) ? skippable_writes[frame] + 1 : 1;
+    else
+      skippable_reads[frame] = skippable_reads.exists(frame) ? skippable_reads[frame] + 1 : 1;
+    return notice_open(frame, request.accepted) ? 1'b0 : 1'b1;
+  endfunction
+
+  function automatic void check_write_backs(input logic [33:0] frame, input bit write, input int exact,
+                                            input int skippable, inout int total);
+    int count;
+    string kind;
+    string bits;
+    count = lahore_iommu_tb.memory.write_back_count(frame, write);
+    total += count;
+    kind = "reads";
+    bits = "reference";
+    if (write) begin
+      kind = "writes";
+      bits = "reference and change";
+    end
+    if (count < exact || count > exact + skippable)
+      fail($sformatf("frame %h: %0d translated %s, of which %0d may skip by key_wb_skip, and %0d %s write-backs",
+                     frame, exact + skippable, kind, skippable, count, bits));
+  endfunction
+
   function automatic void set_context(input logic [7:0] function_number, input bit valid, input logic [1:0] table_type,
                                       input logic [33:0] origin, input logic [43:0] base, input logic [43:0] limit);
     context_valid[function_number] = valid;
@@ -530,6 +604,7 @@
     string expected;
     longint latency;
     longint ready_low;
+    bit recorded;
     request = requests[tag];
     if (verbose)
       $display("%0d: leave tag %0d as %s", now, tag, outcome_text(translated, fault, frame));
@@ -558,11 +633,14 @@
     end
     if (translated) begin
       translated_count++;
-      if (request.write)
+      recorded = 1'b1;
+      if (skip_possible(request.accepted, now))
+        recorded = count_skippable(request, frame);
+      else if (request.write)
         writes_by_frame[frame] = writes_by_frame.exists(frame) ? writes_by_frame[frame] + 1 : 1;
       else
         reads_by_frame[frame] = reads_by_frame.exists(frame) ? reads_by_frame[frame] + 1 : 1;
-      if (!record_written.exists(frame) || request.accepted > record_written[frame]) begin
+      if (recorded && (!record_written.exists(frame) || request.accepted > record_written[frame])) begin
         read_since_record[frame] = 1'b1;
         if (request.write)
           write_since_record[frame] = 1'b1;
@@ -662,6 +740,8 @@
       context_valid[i] = 1'b0;
     reads_by_frame.delete();
     writes_by_frame.delete();
+    skippable_reads.delete();
+    skippable_writes.delete();
     read_since_record.delete();
     write_since_record.delete();
     lahore_iommu_tb.memory.clear_write_backs();
@@ -753,7 +833,6 @@
   // end of run
 
   function automatic void final_check();
-    int count;
     int total;
     logic [45:0] address;
     logic [63:0] word;
@@ -765,20 +844,18 @@
           $display("  never left: %s", describe(tag));
     end
     total = 0;
-    foreach (reads_by_frame[frame]) begin
-      count = lahore_iommu_tb.memory.write_back_count(frame, 1'b0);
-      total += count;
-      if (count != reads_by_frame[frame])
-        fail($sformatf("frame %h: %0d translated reads and %0d reference write-backs", frame, reads_by_frame[frame],
-                       count));
-    end
-    foreach (writes_by_frame[frame]) begin
-      count = lahore_iommu_tb.memory.write_back_count(frame, 1'b1);
-      total += count;
-      if (count != writes_by_frame[frame])
-        fail($sformatf("frame %h: %0d translated writes and %0d reference and change write-backs", frame,
-                       writes_by_frame[frame], count));
-    end
+    foreach (reads_by_frame[frame])
+      check_write_backs(frame, 1'b0, reads_by_frame[frame], skippable_reads.exists(frame) ? skippable_reads[frame] : 0,
+                        total);
+    foreach (skippable_reads[frame])
+      if (!reads_by_frame.exists(frame))
+        check_write_backs(frame, 1'b0, 0, skippable_reads[frame], total);
+    foreach (writes_by_frame[frame])
+      check_write_backs(frame, 1'b1, writes_by_frame[frame],
+                        skippable_writes.exists(frame) ? skippable_writes[frame] : 0, total);
+    foreach (skippable_writes[frame])
+      if (!writes_by_frame.exists(frame))
+        check_write_backs(frame, 1'b1, 0, skippable_writes[frame], total);
     if (total != lahore_iommu_tb.memory.write_back_total())
       fail($sformatf("%0d write-backs to frames that no translated request used",
                      lahore_iommu_tb.memory.write_back_total() - total));
--- a/tb/lahore_iommu_tb.sv
+++ b/tb/lahore_iommu_tb.sv
@@ -347,10 +347,27 @@
     end
   endtask
 
+  // CONTROL.key_wb_skip of the ECO revision, written with the other control bits, and the number of write-back
+  // counts that its cases checked
+  bit wb_skip = 1'b0;
+  int write_back_checks = 0;
+
   task automatic set_control(input bit translate, input bit key_check);
     logic [31:0] status;
     scoreboard.set_control(translate, key_check);
-    register_write(REG_CONTROL, {30'd0, key_check, translate});
+    register_write(REG_CONTROL, {29'd0, wb_skip, key_check, translate});
+    register_read(REG_STATUS, status);
+    scoreboard.control_settled();
+  endtask
+
+  task automatic set_wb_skip(input bit skip);
+    logic [31:0] status;
+    logic [2:0] control;
+    control = {skip, scoreboard.controls[scoreboard.controls.size() - 1].key_check,
+               scoreboard.controls[scoreboard.controls.size() - 1].translate};
+    wb_skip = skip;
+    scoreboard.set_wb_skip(skip);
+    register_write(REG_CONTROL, {29'd0, control});
     register_read(REG_STATUS, status);
     scoreboard.control_settled();
   endtask
@@ -877,6 +894,52 @@
     $display("FIGURE hit_latency_max_cycles %0d", scoreboard.hit_latency_max);
   endtask
 
+  // ECO revision: CONTROL.key_wb_skip is kept across a core reset alone and crosses again, so requests after the
+  // sweep skip when the keys that their walks fetch hold the bits
+  task automatic key_wb_skip_core_reset();
+    page_t held;
+    page_t unset;
+    int read_mark [2];
+    int write_mark [2];
+    held = add_page(8'h11, home_sets, 255, 95, 95, 1'b0);
+    unset = add_page(8'h26, home_sets, 255, 96, 96, 1'b0);
+    set_key(held.frame, 4'h2, 1'b0, 1'b1, 1'b1);
+    set_key(unset.frame, 4'h2, 1'b0, 1'b0, 1'b0);
+    set_wb_skip(1'b1);
+    requests.idle_percent = 10;
+    fork
+      traffic(300, 30, 70);
+      begin
+        wait_cycles(150);
+        #(core_period * 0.41);
+        core_rst_n = 1'b0;
+        #(core_period * 0.05);
+        scoreboard.check_reset_outputs("just after core_rst_n fell with key_wb_skip set");
+        wait_cycles(20);
+        #(core_period * 0.23);
+        core_rst_n = 1'b1;
+        requests.clear();
+        send(held, 1'b0, 4'h2);
+        register_expect(REG_CONTROL, 32'h7);
+      end
+    join
+    wait_drained();
+    wait_core_ready();
+    register_expect(REG_CONTROL, 32'h7);
+    restore_contexts();
+    send(held, 1'b0, 4'h2);
+    send(held, 1'b1, 4'h2);
+    send(unset, 1'b0, 4'h2);
+    wait_drained();
+    expect_write_backs(held.frame, read_mark[0], write_mark[0], 0, 0, "accesses after a core reset with key_wb_skip set");
+    expect_write_backs(unset.frame, read_mark[1], write_mark[1], 1, 0, "a read after a core reset with key_wb_skip set");
+    $display("key_wb_skip across a core reset: %0d write-back counts checked", write_back_checks);
+    set_wb_skip(1'b0);
+    warm_home();
+    traffic(100, 30, 70);
+    wait_drained();
+  endtask
+
   task automatic test_core_reset();
     page_t revoked;
     page_t page;
@@ -887,6 +950,8 @@
     longint first_accept;
     longint accepted_before;
 
+    key_wb_skip_core_reset();
+
     // a function whose context must stay invalid after the reset, with a command left behind in staging
     orphan = 8'h77;
     create_function(orphan, TABLE_SEGMENT);
@@ -1045,6 +1110,7 @@
       traffic(2500, 40, 70);
       begin
         // reset while an access is open, which completes after the release
+        set_wb_skip(1'b1);
         register_write(REG_CTX_DATA0, 32'd0);
         fork
           begin
@@ -1058,6 +1124,8 @@
             #(apb_period * 0.3);
             apb_presetn = 1'b0;
             scoreboard.set_control(1'b0, 1'b0);
+            scoreboard.set_wb_skip(1'b0);
+            wb_skip = 1'b0;
             #(apb_period * 0.02);
             if (apb_pready)
               fail("apb_pready high just after apb_presetn fell");
@@ -1070,6 +1138,7 @@
         wait_core_ready();
         wait_cycles(200);
         set_control(1'b1, 1'b1);
+        set_wb_skip(1'b1);
         wait_cycles(300);
 
         // reset while idle, then an access in the first cycle after the release
@@ -1077,6 +1146,8 @@
         #(apb_period * 0.6);
         apb_presetn = 1'b0;
         scoreboard.set_control(1'b0, 1'b0);
+        scoreboard.set_wb_skip(1'b0);
+        wb_skip = 1'b0;
         #(apb_period * 2.2);
         apb_presetn = 1'b1;
         register_expect(REG_CONTROL, 32'd0);
@@ -1654,6 +1725,183 @@
     hit_burst(200);
   endtask
 
+  // ECO revision: write-backs of one frame that reached memory since the marks, reference only (reads) and
+  // reference and change (writes); the marks move on to the present counts
+  task automatic expect_write_backs(input logic [33:0] frame, inout int read_mark, inout int write_mark,
+                                    input int reads, input int writes, input string what);
+    int got_reads;
+    int got_writes;
+    int idle;
+    longint start;
+    // a write-back is queued at ob and issued after its request has left, so the write channels must stay idle
+    idle = 0;
+    start = cycle_now();
+    while (idle < 8 && cycle_now() - start < 2000) begin
+      @(posedge core_clk);
+      idle = (axi_awvalid || axi_wvalid) ? 0 : idle + 1;
+    end
+    wait_quiet();
+    got_reads = memory.write_back_count(frame, 1'b0) - read_mark;
+    got_writes = memory.write_back_count(frame, 1'b1) - write_mark;
+    if (got_reads != reads || got_writes != writes)
+      fail($sformatf("%s: frame %h had %0d reference and %0d reference and change write-backs, expected %0d and %0d",
+                     what, frame, got_reads, got_writes, reads, writes));
+    read_mark = memory.write_back_count(frame, 1'b0);
+    write_mark = memory.write_back_count(frame, 1'b1);
+    write_back_checks++;
+  endtask
+
+  // ECO revision: the write-back skip rule of CONTROL.key_wb_skip, case by case
+  task automatic key_wb_skip_cases();
+    page_t read_page;
+    page_t write_page;
+    page_t both_page;
+    page_t fresh;
+    page_t guarded;
+    int read_mark [5];
+    int write_mark [5];
+    logic [31:0] data;
+    bit error;
+    longint start;
+
+    // the bit reads back, and a write with the strobe of byte 0 low keeps it
+    set_wb_skip(1'b1);
+    register_expect(REG_CONTROL, 32'h7);
+    apb.access(1'b1, REG_CONTROL, 32'h0, 4'b1110, data, error);
+    register_expect(REG_CONTROL, 32'h7);
+    set_wb_skip(1'b0);
+    register_expect(REG_CONTROL, 32'h3);
+
+    // with the bit clear, two reads or two writes of each frame leave its cached key with reference, or with
+    // reference and change; the second access is needed because a returning request leaves the cached key as
+    // fetched
+    read_page = add_page(8'h11, home_sets, 255, 90, 90, 1'b0);
+    write_page = add_page(8'h26, home_sets, 255, 91, 91, 1'b0);
+    both_page = add_page(8'h5a, home_sets, 255, 92, 92, 1'b0);
+    guarded = add_page(8'ha7, home_sets, 255, 93, 93, 1'b0);
+    set_key(read_page.frame, 4'h4, 1'b0, 1'b0, 1'b0);
+    set_key(write_page.frame, 4'h4, 1'b0, 1'b0, 1'b0);
+    set_key(both_page.frame, 4'h4, 1'b0, 1'b0, 1'b0);
+    set_key(guarded.frame, 4'h5, 1'b1, 1'b0, 1'b0);
+    repeat (2) begin
+      send(read_page, 1'b0, 4'h4);
+      send(write_page, 1'b0, 4'h4);
+      send(both_page, 1'b1, 4'h4);
+      send(guarded, 1'b0, 4'h5);
+      wait_drained();
+      wait_cycles(50);
+    end
+    expect_write_backs(read_page.frame, read_mark[0], write_mark[0], 2, 0, "reads with key_wb_skip clear");
+    expect_write_backs(write_page.frame, read_mark[1], write_mark[1], 2, 0, "reads with key_wb_skip clear");
+    expect_write_backs(both_page.frame, read_mark[2], write_mark[2], 0, 2, "writes with key_wb_skip clear");
+    expect_write_backs(guarded.frame, read_mark[3], write_mark[3], 2, 0, "reads with key_wb_skip clear");
+
+    // reads whose key holds reference, and writes and reads whose key holds both bits, skip
+    set_wb_skip(1'b1);
+    for (int i = 0; i < 4; i++) begin
+      send(read_page, 1'b0, 4'h4);
+      send(both_page, 1'b1, 4'h4);
+      send(both_page, 1'b0, 4'h4);
+    end
+    wait_drained();
+    expect_write_backs(read_page.frame, read_mark[0], write_mark[0], 0, 0, "reads of a key with reference");
+    expect_write_backs(both_page.frame, read_mark[2], write_mark[2], 0, 0,
+                       "writes and reads of a key with reference and change");
+
+    // a write whose key holds reference only writes back, and the change bit it sets makes the next ones skip
+    send(write_page, 1'b1, 4'h4);
+    wait_drained();
+    expect_write_backs(write_page.frame, read_mark[1], write_mark[1], 0, 1, "a write of a key with reference only");
+    send(write_page, 1'b1, 4'h4);
+    send(write_page, 1'b0, 4'h4);
+    wait_drained();
+    expect_write_backs(write_page.frame, read_mark[1], write_mark[1], 0, 0, "accesses after the write");
+
+    // a returning request is checked against the key that its walk fetched
+    fresh = add_page(8'h11, home_sets, 255, 94, 94, 1'b0);
+    set_key(fresh.frame, 4'h4, 1'b0, 1'b1, 1'b0);
+    send(fresh, 1'b0, 4'h4);
+    wait_drained();
+    expect_write_backs(fresh.frame, read_mark[4], write_mark[4], 0, 0, "a walk's read of a key with reference");
+    send(fresh, 1'b1, 4'h4);
+    wait_drained();
+    expect_write_backs(fresh.frame, read_mark[4], write_mark[4], 0, 1, "a write of a fetched key with reference only");
+
+    // the host clears change in memory and sends the notice, and the next write writes back
+    scoreboard.key_change_begin(both_page.frame);
+    set_key(both_page.frame, 4'h4, 1'b0, 1'b1, 1'b0);
+    notices.push(both_page.frame, {4'h4, 1'b0, 1'b1, 1'b0}, 0);
+    wait_notices();
+    send(both_page, 1'b1, 4'h4);
+    send(both_page, 1'b1, 4'h4);
+    send(both_page, 1'b0, 4'h4);
+    wait_drained();
+    expect_write_backs(both_page.frame, read_mark[2], write_mark[2], 0, 1, "writes after a notice that cleared change");
+
+    // change cleared while writes to the frame stream: writes checked before the notice skip, and the first one
+    // checked after it writes back, so change is set in memory once a write follows the handshake
+    for (int round = 0; round < 4; round++) begin
+      start = cycle_now() + 10;
+      for (int i = 0; i < 30; i++)
+        send(both_page, 1'b1, 4'h4, 1'b0, start + i);
+      scoreboard.key_change_begin(both_page.frame);
+      set_key(both_page.frame, 4'h4, 1'b0, 1'b1, 1'b0);
+      notices.push(both_page.frame, {4'h4, 1'b0, 1'b1, 1'b0}, start + 8 + 5 * round);
+      wait_notices();
+      wait_drained();
+      send(both_page, 1'b1, 4'h4);
+      wait_drained();
+      expect_write_backs(both_page.frame, read_mark[2], write_mark[2], 0, 1,
+                         "writes streaming across a notice that cleared change");
+      if (!key_record(both_page.frame)[16])
+        fail($sformatf("frame %h was written after the notice but its change bit is 0 in memory", both_page.frame));
+    end
+
+    // reference cleared by a notice of a fetch-protected frame, then refused reads and an allowed one: the refused
+    // reads set no bit, so the allowed read writes back
+    for (int offset = 0; offset < 8; offset++) begin
+      start = cycle_now() + 10;
+      change_key(guarded.frame, 4'h5, 1'b1, 1'b1, start);
+      for (int i = 0; i < 3; i++)
+        send(guarded, 1'b0, 4'h3, 1'b0, start + offset + i);
+      send(guarded, 1'b0, 4'h5, 1'b0, start + offset + 3);
+      wait_notices();
+      wait_drained();
+      send(guarded, 1'b0, 4'h5);
+      wait_drained();
+      expect_write_backs(guarded.frame, read_mark[3], write_mark[3], 1, 0,
+                         "reads after a notice that cleared reference, behind refused reads");
+    end
+
+    // the bit set and cleared while reads and writes of cached keys stream
+    fork
+      for (int i = 0; i < 600; i++) begin
+        send(read_page, 1'b0, 4'h4);
+        send(both_page, 1'($urandom), 4'h4);
+      end
+      repeat (3) begin
+        set_wb_skip(1'b1);
+        wait_cycles(60);
+        set_wb_skip(1'b0);
+        wait_cycles(60);
+      end
+    join
+    wait_quiet();
+
+    // with the bit clear every translated request writes back again
+    read_mark[0] = memory.write_back_count(read_page.frame, 1'b0);
+    read_mark[2] = memory.write_back_count(both_page.frame, 1'b0);
+    write_mark[2] = memory.write_back_count(both_page.frame, 1'b1);
+    for (int i = 0; i < 3; i++) begin
+      send(read_page, 1'b0, 4'h4);
+      send(both_page, 1'b1, 4'h4);
+    end
+    wait_drained();
+    expect_write_backs(read_page.frame, read_mark[0], write_mark[0], 3, 0, "reads with key_wb_skip clear again");
+    expect_write_backs(both_page.frame, read_mark[2], write_mark[2], 0, 3, "writes with key_wb_skip clear again");
+    $display("key_wb_skip cases: %0d write-back counts checked", write_back_checks);
+  endtask
+
   task automatic test_keys();
     page_t page;
     page_t stream;
@@ -1666,6 +1914,8 @@
     longint start;
     int key_set;
 
+    key_wb_skip_cases();
+
     // evictions of one key set during a long walk
     key_set = 77;
     for (int variant = 0; variant < 4; variant++) begin
@@ -2197,8 +2447,12 @@
             change_key(page.frame, 4'($urandom), 1'($urandom), 1'b1, 0);
             change_key(page.frame, 4'($urandom), 1'($urandom), 1'b0, 0);
           end
-          if (choice == 3)
+          // key_wb_skip flips with the same CONTROL write, so the draw and the APB traffic stay as without it
+          if (choice == 3) begin
+            wb_skip = !wb_skip;
+            scoreboard.set_wb_skip(wb_skip);
             set_control(1'b1, 1'($urandom));
+          end
         end
         set_control(1'b1, 1'b1);
       end
