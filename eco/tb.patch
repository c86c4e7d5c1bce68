diff -ru a/tb/dedisp_tile_tb.sv b/tb/dedisp_tile_tb.sv
--- a/tb/dedisp_tile_tb.sv
+++ b/tb/dedisp_tile_tb.sv
@@ -15,6 +15,10 @@
   localparam int BLOCK_BOUND = 4 * SPECTRUM_PERIOD;
   localparam int GATE_TRIALS = 16;
 
+  // Every STATUS write passes to the core, and the request and its acknowledge each pass a
+  // two-flop synchronizer, so the core's answer can't come in fewer wait states.
+  localparam int CLEAR_WAITS = 2;
+
   localparam logic [13:0] ADDR_CTRL = 14'h2000;
   localparam logic [13:0] ADDR_CREDITS = 14'h2004;
   localparam logic [13:0] ADDR_STATUS = 14'h2008;
@@ -42,6 +46,7 @@
   localparam int KIND_CREDITS_READ = 11;
   localparam int KIND_CORE_READ = 12;
   localparam int KIND_RO_WRITE = 13;
+  localparam int KIND_STATUS_WRITE = 14;
 
   localparam int RESET_CORE = 1;
   localparam int RESET_FABRIC = 2;
@@ -617,9 +622,21 @@
     endcase
   endfunction
 
+  // A clear that an excess may have followed leaves a copy with the bit set as well.
   function automatic void confirm_all(longint transfer_sequence);
-    foreach (candidates[i])
+    tile_model variant;
+    int        count = candidates.size();
+    for (int i = 0; i < count; i++) begin
+      if (candidates[i].clear_open(transfer_sequence)) begin
+        variant = candidates[i].clone();
+        variant.confirm(transfer_sequence);
+        variant.credit_error = 1;
+        candidates.push_back(variant);
+      end
       candidates[i].confirm(transfer_sequence);
+    end
+    if (candidates.size() > 1)
+      merge_candidates();
   endfunction
 
   function automatic int word1_plan(ahb_transfer x, int p, int e);
@@ -668,7 +685,12 @@
           candidates[i].send(x.serial, 0, x.wdata[0], 0);
     end else if (x.addr == ADDR_CREDITS)
       x.plan = x.write ? KIND_CREDITS_WRITE : KIND_CREDITS_READ;
-    else if (register_index(x.addr) >= 0) begin
+    else if (x.addr == ADDR_STATUS && x.write) begin
+      x.plan = KIND_STATUS_WRITE;
+      if (x.wdata[2])
+        foreach (candidates[i])
+          candidates[i].send_clear(x.serial, edge_count);
+    end else if (register_index(x.addr) >= 0) begin
       x.plan = x.write ? KIND_RO_WRITE : KIND_CORE_READ;
       if (!x.write) begin
         watch = new;
@@ -804,11 +826,28 @@
         if (x.error && !near)
           fail($sformatf("%s to a read-only register got ERROR, must be ignored with OKAY", transfer_text(x)));
       end
+      // A write with bit 2 set clears CREDIT_ERROR in the core, and every STATUS write answers
+      // once the core has carried it out.
+      KIND_STATUS_WRITE: begin
+        if (!x.error) begin
+          if (within_reset)
+            fail($sformatf("%s got OKAY while the core was in reset", transfer_text(x)));
+          if (x.waits < CLEAR_WAITS)
+            fail($sformatf("%s got OKAY after %0d wait states, before the core can have carried it out",
+                           transfer_text(x), x.waits));
+          confirm_all(x.serial);
+        end else if (!near)
+          fail($sformatf("%s got ERROR, must get OKAY", transfer_text(x)));
+      end
       KIND_CORE_READ: begin
         if (!x.error) begin
           if (within_reset)
             fail($sformatf("%s got OKAY while the core was in reset", transfer_text(x)));
           confirm_all(x.serial);
+          // a clear that the answer confirms reached the core before the read did
+          if (watch_of.exists(x.serial))
+            foreach (candidates[i])
+              watch_of[x.serial].add(candidates[i].register_value(watch_of[x.serial].index));
         end else if (!near)
           fail($sformatf("%s got ERROR, must get OKAY", transfer_text(x)));
         close_watch(x);
@@ -1179,8 +1218,17 @@
 
   // hresetn low for three hclk cycles, released just after a rising hclk edge
   task automatic fabric_reset();
-    realtime fall = $realtime;
+    realtime   fall = $realtime;
+    tile_model cut [$];
     hresetn = 1'b0;
+    // a clear still on its way may or may not have reached the core
+    foreach (candidates[i])
+      if (candidates[i].has_clear()) begin
+        cut.push_back(candidates[i].clone());
+        cut[$].drop_clears();
+      end
+    foreach (cut[i])
+      candidates.push_back(cut[i]);
     ahb_sel = 1'b0;
     ahb_trans = TRANS_IDLE;
     fabric_enable = 0;
@@ -2565,6 +2613,455 @@
              $realtime, releases_placed, most_delay_ps / 1000.0);
   endtask
 
+  //--------------------------------------------------------------------------------------
+  // STATUS bit 2 write-one-to-clear
+
+  localparam logic [31:0] CLEAR_ONLY = 32'h0000_0004;
+  localparam logic [31:0] CLEAR_ALL = 32'hFFFF_FFFF;
+  localparam logic [31:0] CLEAR_HIGH = 32'h8000_0004;
+  localparam logic [31:0] KEEP_ALL = 32'hFFFF_FFFB;
+  localparam logic [31:0] KEEP_LOW = 32'h0000_0003;
+  localparam int ACCESS_AFTER = 16;
+  localparam int ACCESS_SEARCH = 256;
+  localparam int ACCESS_LEAD = 4;
+  localparam int READ_SWEEP_FIRST = -4;
+  localparam int READ_SWEEP_LAST = 30;
+  localparam int CLEAR_SWEEP_SIDE = 3;
+
+  // With no frame reading, the count stays at the depth and every pulse is an excess.
+  task automatic set_credit_error(string what);
+    extra_credit(edge_count + 3);
+    wait_edges(6);
+    check_credit_error(what, 1);
+  endtask
+
+  task automatic status_write(logic [31:0] data, string what, output ahb_transfer x);
+    x = post(1, ADDR_STATUS, data);
+    finish(x);
+    if (x.error || x.aborted)
+      fail($sformatf("STATUS write of %08h %s got ERROR", data, what));
+  endtask
+
+  task automatic clear_status(string what);
+    ahb_transfer x;
+    status_write(CLEAR_ONLY, what, x);
+    check_credit_error($sformatf("after the clear %s", what), 0);
+  endtask
+
+  // STATUS reads until the core answers; bit 2 may be either value, and the model keeps the
+  // copies that hold what was read.
+  task automatic answered_status(ahb_transfer x, string what, output logic [31:0] data);
+    int refused = 0;
+    finish(x);
+    while ((x.error || x.aborted) && refused < 200) begin
+      refused++;
+      x = post(0, ADDR_STATUS, '0);
+      finish(x);
+    end
+    data = x.rdata;
+    if (x.error || x.aborted)
+      fail($sformatf("STATUS never answered after %s", what));
+    else
+      keep_credit_error(data[2] === 1'b1);
+  endtask
+
+  task automatic run_status_clear();
+    ahb_transfer x;
+    ahb_transfer read;
+    ahb_transfer during_reset [$];
+    logic [31:0] data;
+    logic [31:0] kept [$];
+    bit          error;
+
+    engine_off = 1;
+    core_reset_status("a core reset", 0);
+
+    // clear, with a read queued behind it
+    step_note("STATUS write with bit 2 set");
+    set_credit_error("after a pulse at the depth");
+    x = post(1, ADDR_STATUS, CLEAR_ONLY);
+    read = post(0, ADDR_STATUS, '0);
+    finish(read);
+    if (x.error || x.aborted)
+      fail($sformatf("%s got ERROR", transfer_text(x)));
+    if (read.error || read.rdata[2] !== 1'b0)
+      fail($sformatf("STATUS read after the clear's OKAY: response %0d, CREDIT_ERROR %0d, expected OKAY and 0",
+                     read.error, read.rdata[2]));
+    else
+      $display("%t  clear answered after %0d wait states, the read behind it returns %08h",
+               $realtime, x.waits, read.rdata);
+
+    // bit 2 clear
+    step_note("STATUS writes with bit 2 clear");
+    set_credit_error("before the writes with bit 2 clear");
+    kept.push_back(KEEP_ALL);
+    kept.push_back(KEEP_LOW);
+    kept.push_back(32'h0);
+    foreach (kept[n]) begin
+      status_write(kept[n], "with bit 2 clear", x);
+      check_credit_error($sformatf("after a STATUS write of %08h", kept[n]), 1);
+    end
+
+    // the other data bits
+    step_note("clears with the other data bits set");
+    status_write(CLEAR_ALL, "with every bit set", x);
+    check_credit_error($sformatf("after a STATUS write of %08h", CLEAR_ALL), 0);
+    set_credit_error("before a clear with bit 31 set");
+    status_write(CLEAR_HIGH, "with bits 31 and 2 set", x);
+    check_credit_error($sformatf("after a STATUS write of %08h", CLEAR_HIGH), 0);
+
+    // counters
+    step_note("writes to the counters");
+    set_credit_error("before the writes to the counters");
+    for (logic [13:0] addr = ADDR_SHORT; addr <= ADDR_BLOCKS; addr += 4) begin
+      x = post(1, addr, CLEAR_ALL);
+      finish(x);
+      if (x.error || x.waits != 0)
+        fail($sformatf("%s: %0d wait states, response %0d, must be ignored with a zero-wait OKAY",
+                       transfer_text(x), x.waits, x.error));
+    end
+    check_counters();
+    check_credit_error("after writes to the counters", 1);
+
+    // core in reset
+    step_note("STATUS writes inside a core reset");
+    set_credit_error("before the core reset");
+    fork
+      core_reset(60 * hclk_period);
+      begin
+        #(20 * hclk_period);
+        during_reset.push_back(post(1, ADDR_STATUS, CLEAR_ONLY));
+        during_reset.push_back(post(1, ADDR_STATUS, CLEAR_ALL));
+        during_reset.push_back(post(1, ADDR_STATUS, KEEP_ALL));
+        during_reset.push_back(post(1, ADDR_BLOCKS, CLEAR_ALL));
+        finish(during_reset[3]);
+        for (int n = 0; n < 3; n++)
+          if (!during_reset[n].error)
+            fail($sformatf("%s inside a core reset got OKAY, must get ERROR", transfer_text(during_reset[n])));
+        if (during_reset[3].error || during_reset[3].waits != 0)
+          fail($sformatf("%s inside a core reset: %0d wait states, response %0d, must get a zero-wait OKAY",
+                         transfer_text(during_reset[3]), during_reset[3].waits, during_reset[3].error));
+      end
+    join
+    x = post(0, ADDR_STATUS, '0);
+    first_status(x, "the core reset", 0);
+    clear_status("after the core reset");
+
+    // WARM and FRAME_ACTIVE are kept; the model checks every bit of each read
+    step_note("STATUS writes while WARM and FRAME_ACTIVE are set");
+    for (int e = 0; e < 8; e++)
+      for (int p = 0; p < PARTITIONS; p++) begin
+        write_entry(p, e, random_entry(), error);
+        if (error)
+          fail($sformatf("table %0d entry %0d got ERROR", p, e));
+      end
+    set_credit_error("before the frames");
+    enable_frames();
+    fork
+      feed_compact(4 * (FIRST_FRAME_BLOCK + 1));
+    join_none
+    while (!model().frame_active)
+      @(negedge clk);
+    status_write(KEEP_ALL, "with bit 2 clear in a frame", x);
+    read_core_register(ADDR_STATUS, data);
+    if (data[2:0] !== 3'b111)
+      fail($sformatf("STATUS reads %08h after a write of %08h in a frame, expected 7", data, KEEP_ALL));
+    status_write(CLEAR_ALL, "in a frame", x);
+    read_core_register(ADDR_STATUS, data);
+    if (data[2:0] !== 3'b011)
+      fail($sformatf("STATUS reads %08h after a write of %08h in a frame, expected 3", data, CLEAR_ALL));
+    keep_credit_error(data[2] === 1'b1);
+    wait_stream_empty();
+  endtask
+
+  // Placement of a clear or a read at one order of clk and hclk edges, so that the core takes
+  // the request at the same clk edge after the address phase every time. The order is the clk
+  // cycle of each hclk edge from i - 1 to i + ACCESS_AFTER, counted from clk edge k, the last one
+  // before hclk edge i. The first placement takes the hclk edge of widest clearance among the next
+  // ACCESS_SEARCH, because at 6.667 ns the hclk edges drift by only 1 ps a cycle against clk and
+  // the order then holds for the whole run.
+  int access_reference [$];
+  int access_now [$];
+  bit access_kept = 0;
+
+  function automatic bit access_order(longint i, bit compare, output longint clearance);
+    longint k = clk_edge_at(hclk_rise_ps(i));
+    longint h;
+    longint n;
+    longint gap;
+    access_now.delete();
+    clearance = -1;
+    for (longint j = i - 1; j <= i + ACCESS_AFTER; j++) begin
+      h = hclk_rise_ps(j);
+      n = clk_edge_at(h);
+      gap = h - clk_rise_ps(n);
+      if (clk_rise_ps(n + 1) - h < gap)
+        gap = clk_rise_ps(n + 1) - h;
+      if (gap < ORDER_MARGIN_PS)
+        return 0;
+      if (clearance < 0 || gap < clearance)
+        clearance = gap;
+      if (compare && (access_now.size() >= access_reference.size() ||
+                      access_reference[access_now.size()] != n - k))
+        return 0;
+      access_now.push_back(int'(n - k));
+    end
+    return 1;
+  endfunction
+
+  function automatic longint access_edge();
+    longint first = hclk_edge_after(now_ps()) + ACCESS_LEAD;
+    longint best = -1;
+    longint best_clearance = -1;
+    longint clearance;
+    if (!access_kept) begin
+      for (longint i = first; i < first + ACCESS_SEARCH; i++)
+        if (access_order(i, 0, clearance) && clearance > best_clearance) begin
+          best = i;
+          best_clearance = clearance;
+        end
+      if (best < 0) begin
+        fail($sformatf("no hclk edge among the %0d after %0t has every edge %0d ps from the clk edges",
+                       ACCESS_SEARCH, $realtime, ORDER_MARGIN_PS));
+        return first;
+      end
+      void'(access_order(best, 0, clearance));
+      access_reference = access_now;
+      access_kept = 1;
+      $display("%t  accesses at the order of clk and hclk edges of hclk edge %0d, every edge at least %0d ps from the others",
+               $realtime, best, best_clearance);
+      return best;
+    end
+    for (longint i = first; hclk_rise_ps(i) < now_ps() + PLACE_BOUND_PS; i++)
+      if (access_order(i, 1, clearance))
+        return i;
+    fail($sformatf("no hclk edge within %0.1f us after %0t gives the order of clk and hclk edges of the first access",
+                   PLACE_BOUND_PS / 1.0e6, $realtime));
+    return first;
+  endfunction
+
+  // x goes on the bus at the drive after hclk edge i - 1, so its address phase is taken at edge i
+  task automatic post_at(ahb_transfer x, longint i);
+    longint at = hclk_rise_ps(i - 1) + longint'(hclk_period * 50.0);
+    if (at <= now_ps() || ahb_queue.size() > 0 || address_phase != null || data_phase != null)
+      fail($sformatf("%s can't be placed at hclk edge %0d", transfer_text(x), i));
+    else
+      #((at - now_ps()) / 1000.0);
+    ahb_queue.push_back(x);
+  endtask
+
+  function automatic void check_taken_at(ahb_transfer x, longint i);
+    realtime start = x.start_time;
+    longint  taken = longint'(start * 1000.0);
+    if (taken - hclk_rise_ps(i) > 1 || hclk_rise_ps(i) - taken > 1)
+      fail($sformatf("%s: address phase taken at %0d ps, placed for hclk edge %0d at %0d ps",
+                     transfer_text(x), taken, i, hclk_rise_ps(i)));
+  endfunction
+
+  function automatic int answer_cycles(ahb_transfer x);
+    return int'((x.end_time - x.start_time) / hclk_period);
+  endfunction
+
+  function automatic string cycle_text(int offset);
+    int    count = (offset < 0) ? -offset : offset;
+    string unit = (count == 1) ? "core cycle" : "core cycles";
+    return (offset < 0) ? $sformatf("%0d %s before", count, unit) :
+           (offset == 0) ? "in the same core cycle as" : $sformatf("%0d %s after", count, unit);
+  endfunction
+
+  // an edge named by its offset from edge base, as k+3 or q-1
+  function automatic string edge_text(string base, int offset);
+    return (offset < 0) ? $sformatf("%s-%0d", base, -offset) :
+           (offset == 0) ? base : $sformatf("%s+%0d", base, offset);
+  endfunction
+
+  // An excess sampled at edge e sets CREDIT_ERROR at edge e+1, its set edge s. The write passes to
+  // the core as a STATUS read does, so a clear whose request leaves the fabric at the same hclk
+  // edge as a read's is carried out at the edge q at which that read takes its value. The read
+  // returns 1 for an excess with s < q and 0 for s >= q, which gives q. Against the clear:
+  //   s < q  (the excess before the clear, one cycle before at s = q-1): reads 0, the clear wins;
+  //   s = q  (the same core cycle): reads 1, the excess wins;
+  //   s > q  (the excess after the clear, so it sets the bit again): reads 1.
+  // A write's request can leave only with its data, so the read is placed as many hclk cycles
+  // after the write as its answer comes sooner.
+  task automatic run_clear_timing();
+    ahb_transfer x;
+    ahb_transfer read;
+    longint      i;
+    longint      k;
+    logic [31:0] data;
+    int          shift;
+    int          miss_first = 0;
+    int          seen_one = 0;
+    int          after_miss = 0;
+    bit          expected;
+    bit          error;
+    string       outcomes = "";
+
+    engine_off = 1;
+    write_register(ADDR_CREDITS, DEPTH_SWEEP, error);
+    core_reset_status("a core reset", 0);
+
+    step_note("clear and read answers at one order of clk and hclk edges");
+    set_credit_error("before the first placed clear");
+    i = access_edge();
+    x = new_transfer(1, ADDR_STATUS, CLEAR_ONLY);
+    post_at(x, i);
+    finish(x);
+    check_taken_at(x, i);
+    check_credit_error("after the first placed clear", 0);
+    i = access_edge();
+    read = new_transfer(0, ADDR_STATUS, '0);
+    post_at(read, i);
+    finish(read);
+    check_taken_at(read, i);
+    shift = answer_cycles(x) - answer_cycles(read);
+    $display("%t  clear answered %0d hclk cycles after its address phase, a STATUS read %0d", $realtime,
+             answer_cycles(x), answer_cycles(read));
+    if (x.error || read.error)
+      fail("placed clear or read got ERROR");
+    if (shift < 1) begin
+      fail($sformatf("clear answered %0d hclk cycles after its address phase, a STATUS read %0d: the clear can't leave before its data",
+                     answer_cycles(x), answer_cycles(read)));
+      shift = 1;
+    end
+
+    // q from the read
+    step_note("STATUS reads against an excess at each core edge");
+    for (int d = READ_SWEEP_FIRST; d <= READ_SWEEP_LAST && after_miss < 3; d++) begin
+      clear_status({"before the read with an excess at ", edge_text("k", d + 1)});
+      i = access_edge();
+      k = clk_edge_at(hclk_rise_ps(i));
+      extra_credit(k + d);
+      read = new_transfer(0, ADDR_STATUS, '0);
+      post_at(read, i + shift);
+      finish(read);
+      check_taken_at(read, i + shift);
+      while (edge_count < k + d + 3)
+        @(negedge clk);
+      if (read.error) begin
+        fail({"placed STATUS read with an excess at ", edge_text("k", d + 1), " got ERROR"});
+        continue;
+      end
+      outcomes = {outcomes, " ", edge_text("k", d + 1), $sformatf(":%0d", read.rdata[2])};
+      if (read.rdata[2] === 1'b1) begin
+        seen_one++;
+        if (after_miss > 0)
+          fail({"STATUS read sees an excess set at ", edge_text("k", d + 1), " but missed one at ", edge_text("k", miss_first)});
+      end else begin
+        if (after_miss == 0)
+          miss_first = d + 1;
+        after_miss++;
+      end
+    end
+    $display("%t  STATUS read placed %0d hclk cycles after k, CREDIT_ERROR by set edge:%s", $realtime, shift, outcomes);
+    if (seen_one == 0 || after_miss == 0) begin
+      fail($sformatf("no edge q found: a read saw %0d and missed %0d of the excesses from %s", seen_one, after_miss,
+                     edge_text("k", READ_SWEEP_FIRST + 1)));
+      return;
+    end
+    $display("%t  the read takes STATUS at q = %s", $realtime, edge_text("k", miss_first));
+
+    // the clear against an excess around q
+    step_note("clears against an excess around q");
+    outcomes = "";
+    for (int offset = -CLEAR_SWEEP_SIDE; offset <= CLEAR_SWEEP_SIDE; offset++) begin
+      set_credit_error($sformatf("before the clear with an excess %s it", cycle_text(offset)));
+      i = access_edge();
+      k = clk_edge_at(hclk_rise_ps(i));
+      extra_credit(k + miss_first + offset - 1);
+      x = new_transfer(1, ADDR_STATUS, CLEAR_ONLY);
+      post_at(x, i);
+      finish(x);
+      check_taken_at(x, i);
+      if (x.error)
+        fail($sformatf("clear with an excess %s it got ERROR", cycle_text(offset)));
+      while (edge_count < k + miss_first + offset + 2)
+        @(negedge clk);
+      read_core_register(ADDR_STATUS, data);
+      expected = offset >= 0;
+      outcomes = {outcomes, " ", edge_text("q", offset), $sformatf(":%0d", data[2])};
+      if (data[2] !== expected)
+        fail($sformatf("CREDIT_ERROR reads %0d after a clear with an excess %s it (set at %s), expected %0d",
+                       data[2], cycle_text(offset), edge_text("q", offset), expected));
+      keep_credit_error(data[2] === 1'b1);
+    end
+    $display("%t  CREDIT_ERROR after a clear, by the excess's set edge:%s", $realtime, outcomes);
+  endtask
+
+  // A reset in each hclk cycle of a waiting clear. Either reset ends it. After hresetn the clear
+  // may or may not have been carried out; after rst_n the bit reads 0 in any case.
+  task automatic run_clear_resets();
+    ahb_transfer x;
+    ahb_transfer after;
+    logic [31:0] data;
+    realtime     length;
+    realtime     fall;
+    realtime     known = 3 * clk_period + 4 * hclk_period;
+    int          cycles;
+    string       answer;
+    string       outcomes;
+
+    engine_off = 1;
+    core_reset_status("a core reset", 0);
+    set_credit_error("before an undisturbed clear");
+    x = post(1, ADDR_STATUS, CLEAR_ONLY);
+    finish(x);
+    check_credit_error("after an undisturbed clear", 0);
+    length = x.end_time - x.drive_time;
+    cycles = int'(length / hclk_period) + 1;
+
+    step_note($sformatf("hresetn over the %0d hclk cycles of a clear", cycles));
+    outcomes = "";
+    for (int n = 0; n <= cycles; n++) begin
+      set_credit_error($sformatf("before the clear cut by hresetn in cycle %0d", n));
+      x = post(1, ADDR_STATUS, CLEAR_ONLY);
+      while (address_phase != x && !x.accepted && !x.done)
+        @(negedge hclk);
+      #(x.drive_time + n * hclk_period + hclk_period * (0.45 + 0.05 * (n % 10)) - $realtime);
+      // S2: the read goes out in the first cycle after the release
+      after = post(0, ADDR_STATUS, '0);
+      fabric_reset();
+      finish(x);
+      answered_status(after, $sformatf("hresetn in cycle %0d of a clear", n), data);
+      answer = "OKAY";
+      if (x.aborted)
+        answer = "cut";
+      else if (x.error)
+        answer = "ERROR";
+      outcomes = {outcomes, $sformatf(" %0d:%s/%0d", n, answer, data[2])};
+      if (!x.aborted && !x.error && data[2] !== 1'b0)
+        fail($sformatf("clear answered OKAY before hresetn in cycle %0d, but CREDIT_ERROR reads 1", n));
+      clear_status($sformatf("after hresetn in cycle %0d of a clear", n));
+    end
+    $display("%t  hresetn by cycle, the clear's end and CREDIT_ERROR after it:%s", $realtime, outcomes);
+
+    step_note($sformatf("rst_n over the %0d hclk cycles of a clear", cycles));
+    outcomes = "";
+    for (int n = 0; n <= cycles; n++) begin
+      set_credit_error($sformatf("before the clear cut by rst_n in cycle %0d", n));
+      x = post(1, ADDR_STATUS, CLEAR_ONLY);
+      while (address_phase != x && !x.accepted && !x.done)
+        @(negedge hclk);
+      #(x.drive_time + n * hclk_period + hclk_period * (0.45 + 0.05 * (n % 10)) - $realtime);
+      fall = $realtime;
+      fork
+        core_reset(core_reset_length());
+        finish(x);
+      join
+      if (!x.error && x.end_time > fall + known)
+        fail($sformatf("clear got OKAY %0.1f ns after rst_n fell in cycle %0d, it must end with ERROR",
+                       x.end_time - fall, n));
+      answer = x.error ? "ERROR" : "OKAY";
+      outcomes = {outcomes, $sformatf(" %0d:%s", n, answer)};
+      after = post(0, ADDR_STATUS, '0);
+      first_status(after, $sformatf("rst_n in cycle %0d of a clear", n), 0);
+      set_credit_error($sformatf("after rst_n in cycle %0d of a clear", n));
+      clear_status($sformatf("after rst_n in cycle %0d of a clear", n));
+    end
+    $display("%t  rst_n by cycle and the clear's answer:%s", $realtime, outcomes);
+  endtask
+
   // the independent model's vectors: every output beat in order
   logic [48:0] table_lines [ENTRIES];
   logic [32:0] spectrum_lines [BEATS * 1024];
@@ -2692,6 +3189,9 @@
       "reload":   run_reload();
       "vectors":  run_vectors();
       "credit_check": run_credit_check();
+      "status_clear": run_status_clear();
+      "clear_timing": run_clear_timing();
+      "clear_resets": run_clear_resets();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(20);
diff -ru a/tb/dedisp_tile_tb_pkg.sv b/tb/dedisp_tile_tb_pkg.sv
--- a/tb/dedisp_tile_tb_pkg.sv
+++ b/tb/dedisp_tile_tb_pkg.sv
@@ -44,12 +44,14 @@
     ENTRY_EITHER
   } entry_state_t;
 
-  // configuration sent to the core whose arrival edge is not yet known
+  // configuration, CTRL value or CREDIT_ERROR clear sent to the core, arrival edge not yet known
   typedef struct {
     longint serial;
     bit     is_config;
     bit     enable;
     int     credits;
+    bit     is_clear;
+    longint sent_edge;
   } arrival_t;
 
   function automatic logic [3:0] entry_drift(logic [43:0] entry, int s);
@@ -174,6 +176,7 @@
     int         credits;
     int         depth;
     bit         credit_error;
+    longint     error_edge;
     bit         credit_returned;
     longint     credit_ready [$];
     arrival_t   arrivals [$];
@@ -231,6 +234,7 @@
       copy.credits = credits;
       copy.depth = depth;
       copy.credit_error = credit_error;
+      copy.error_edge = error_edge;
       copy.credit_returned = credit_returned;
       copy.credit_ready = credit_ready;
       copy.arrivals = arrivals;
@@ -277,6 +281,7 @@
                        frame_active, running, credit_wait, frame_block, next_trial, last_read,
                        spectra, short_spectra, stray_beats, frames_skipped, frames_truncated,
                        blocks, warm);
+      text = {text, $sformatf(" e%0d", error_edge)};
       foreach (credit_ready[i])
         text = {text, $sformatf(" c%0d", credit_ready[i])};
       foreach (arrivals[i])
@@ -299,6 +304,7 @@
       credits = 0;
       depth = 0;
       credit_error = 0;
+      error_edge = -1;
       credit_returned = 0;
       credit_ready.delete();
       arrivals.delete();
@@ -357,17 +363,57 @@
       arrivals.push_back(sent);
     endfunction
 
+    // STATUS write with bit 2 set, taken by the fabric at edge e
+    function void send_clear(longint serial, longint e);
+      arrival_t sent;
+      if (in_reset)
+        return;
+      sent.serial = serial;
+      sent.is_clear = 1;
+      sent.sent_edge = e;
+      arrivals.push_back(sent);
+    endfunction
+
+    // A clear up to this serial that an excess may have followed: the bit was set at or after
+    // the edge at which the fabric took the write, so the clear may have come first.
+    function bit clear_open(longint serial);
+      foreach (arrivals[i])
+        if (arrivals[i].is_clear && arrivals[i].serial <= serial && error_edge >= arrivals[i].sent_edge)
+          return 1;
+      return 0;
+    endfunction
+
+    // a fabric reset cut off the clears still on their way
+    function bit has_clear();
+      foreach (arrivals[i])
+        if (arrivals[i].is_clear)
+          return 1;
+      return 0;
+    endfunction
+
+    function void drop_clears();
+      arrival_t kept [$];
+      foreach (arrivals[i])
+        if (!arrivals[i].is_clear)
+          kept.push_back(arrivals[i]);
+      arrivals = kept;
+    endfunction
+
     function void take_arrivals(int count);
       arrival_t sent;
       repeat (count) begin
         sent = arrivals.pop_front();
-        if (sent.is_config && !configured) begin
-          credits = sent.credits;
-          depth = sent.credits;
+        if (sent.is_clear)
+          credit_error = 0;
+        else begin
+          if (sent.is_config && !configured) begin
+            credits = sent.credits;
+            depth = sent.credits;
+          end
+          if (sent.is_config)
+            configured = 1;
+          enable = sent.enable;
         end
-        if (sent.is_config)
-          configured = 1;
-        enable = sent.enable;
       end
     endfunction
 
@@ -658,9 +704,10 @@
       // holds this edge's read, so it is judged here rather than when it is sampled.
       if (credit_returned) begin
         credit_returned = 0;
-        if (credits + credit_ready.size() >= depth)
+        if (credits + credit_ready.size() >= depth) begin
           credit_error = 1;
-        else
+          error_edge = e;
+        end else
           credit_ready.push_back(e - 1 + CREDIT_DELAY);
       end
       if (credit && configured)
