diff -ru a/tb/dedisp_tile_tb.sv b/tb/dedisp_tile_tb.sv
--- a/tb/dedisp_tile_tb.sv
+++ b/tb/dedisp_tile_tb.sv
@@ -196,6 +196,10 @@
   longint engine_due [$];
   longint stall_first = -1;
   longint stall_last = -1;
+  bit     engine_off = 1'b0;
+  longint extra_credits [$];
+  bit     log_beats = 1'b0;
+  longint beat_edges [$];
 
   // figures
   longint block_first_beat [int];
@@ -330,6 +334,17 @@
       end
     end
 
+    // a pulse while the configuration crosses: taken if it arrived by this edge, else ignored
+    if (so_credit === 1'b1) begin
+      count = candidates.size();
+      for (int i = 0; i < count; i++)
+        if (candidates[i].config_pending()) begin
+          variant = candidates[i].clone();
+          variant.take_config();
+          candidates.push_back(variant);
+        end
+    end
+
     foreach (candidates[i])
       candidates[i].step_late(e, so_credit, tables);
 
@@ -393,6 +408,8 @@
       if (so_valid)
         note_beat(e, matched[0].out);
     end
+    if (so_valid && log_beats)
+      beat_edges.push_back(e);
     if (so_valid && quiet_watch && e > quiet_from)
       fail($sformatf("beat of trial %0d at edge %0d after FRAME_ACTIVE read 0 with ENABLE clear", so_trial, e));
     if (so_valid && vectors_active) begin
@@ -433,7 +450,7 @@
   // the engine takes the beat at the edge after it is loaded
   function automatic void engine_take(longint e);
     longint due;
-    if (rst_n !== 1'b1 || so_valid !== 1'b1)
+    if (engine_off || rst_n !== 1'b1 || so_valid !== 1'b1)
       return;
     engine_outstanding++;
     // R2: outstanding beats never exceed the engine's depth, which CREDITS gave the core
@@ -447,6 +464,13 @@
 
   function automatic void drive_credit(longint next_edge);
     so_credit = 1'b0;
+    while (extra_credits.size() > 0 && extra_credits[0] < next_edge)
+      void'(extra_credits.pop_front());
+    if (rst_n === 1'b1 && extra_credits.size() > 0 && extra_credits[0] == next_edge) begin
+      void'(extra_credits.pop_front());
+      so_credit = 1'b1;
+      return;
+    end
     if (rst_n !== 1'b1 || engine_due.size() == 0 || engine_due[0] > next_edge)
       return;
     if (next_edge >= stall_first && next_edge <= stall_last)
@@ -627,8 +651,11 @@
       end
     if (x.error)
       return;
-    if (x.rdata[31:16] !== 16'd0 || (watch.index == REG_STATUS && x.rdata[15:2] !== 14'd0))
+    if (x.rdata[31:16] !== 16'd0 || (watch.index == REG_STATUS && x.rdata[15:3] !== 13'd0))
       fail($sformatf("register %04h reads %08h, unused bits must read 0", x.addr, x.rdata));
+    else if (watch.index == REG_STATUS && !watch.holds(x.rdata[15:0]) && watch.holds(x.rdata[15:0] ^ 16'd4))
+      fail($sformatf("STATUS reads %08h with CREDIT_ERROR %0d, the model held %0d during the read (%0t to %0t)",
+                     x.rdata, x.rdata[2], !x.rdata[2], x.start_time, x.end_time));
     else if (!watch.holds(x.rdata[15:0])) begin
       string held_values = "";
       foreach (watch.values[i])
@@ -1323,6 +1350,7 @@
 
   // sustained workload at full stream rate and 8 credits; gives the throughput and latency
   task automatic run_workload();
+    logic [31:0] data;
     int last_block;
     int span;
     int widest = 0;
@@ -1352,6 +1380,11 @@
     $display("FIGURE block_cycles %0d", widest);
     $display("FIGURE latency_cycles %0d", latency_most);
     check_bounds(widest);
+
+    // the engine never returns more credits than it was given
+    read_core_register(ADDR_STATUS, data);
+    if (data[2] !== 1'b0)
+      fail($sformatf("CREDIT_ERROR set after the sustained workload (STATUS %08h)", data));
   endtask
 
   // Latency is counted from the table read edge to the edge that loads the output register,
@@ -1939,6 +1972,343 @@
     reset_in_frame(0.6);
   endtask
 
+  //--------------------------------------------------------------------------------------
+  // Credit check
+
+  localparam int SWEEP_LAST = 40;
+  localparam int SWEEP_FALLBACK = 16;
+  localparam int DEPTH_SWEEP = 5;
+  localparam int DEPTH_FRAMES = 4;
+  localparam int CREDITS_ABOVE = 9;
+  localparam int DEPTH_FULL = 255;
+
+  function automatic void extra_credit(longint e);
+    extra_credits.push_back(e);
+    extra_credits.sort();
+  endfunction
+
+  // time after which the clk and hclk edges repeat, 0 if they never do
+  function automatic realtime common_period();
+    real ratio;
+    for (int m = 1; m <= 1000; m++) begin
+      ratio = m * hclk_period / clk_period;
+      if (ratio - $floor(ratio + 0.5) < 1e-6 && $floor(ratio + 0.5) - ratio < 1e-6)
+        return m * hclk_period;
+    end
+    return 0;
+  endfunction
+
+  // The release lands at one phase of both clocks, so the configuration reaches the core at
+  // the same edge after it every time.
+  task automatic aligned_core_reset(output longint release_edge);
+    realtime common = common_period();
+    realtime length = core_reset_length();
+    realtime rise;
+    if (common == 0) begin
+      fail("clk and hclk have no common period, so the release can't be repeated at one phase");
+      common = clk_period;
+    end
+    rise = common * $ceil(($realtime + length + clk_period) / common) + 0.9 * clk_period;
+    #(rise - length - $realtime);
+    core_reset(length);
+    release_edge = edge_count;
+  endtask
+
+  function automatic void keep_credit_error(bit seen);
+    tile_model kept [$];
+    foreach (candidates[i])
+      if (candidates[i].credit_error == seen)
+        kept.push_back(candidates[i]);
+    if (kept.size() == 0)
+      fail($sformatf("CREDIT_ERROR reads %0d, which no model copy holds", seen));
+    else
+      candidates = kept;
+  endfunction
+
+  task automatic check_credit_error(string what, bit expected);
+    logic [31:0] data;
+    read_core_register(ADDR_STATUS, data);
+    if (data[2] !== expected)
+      fail($sformatf("CREDIT_ERROR reads %0d %s, expected %0d", data[2], what, expected));
+    keep_credit_error(data[2] === 1'b1);
+  endtask
+
+  // x was posted for the first hclk cycle after the reset; it is repeated until the core answers
+  task automatic first_status(ahb_transfer x, string what, bit expected);
+    bit answered;
+    int refused = 0;
+    finish(x);
+    answered = !x.error && !x.aborted;
+    while (!answered && refused < 200) begin
+      refused++;
+      x = post(0, ADDR_STATUS, '0);
+      finish(x);
+      answered = !x.error && !x.aborted;
+    end
+    if (!answered)
+      fail($sformatf("STATUS never answered after %s", what));
+    else if (x.rdata[2] !== expected)
+      fail($sformatf("CREDIT_ERROR reads %0d in the first STATUS answer after %s, expected %0d", x.rdata[2], what, expected));
+    else
+      $display("%t  STATUS reads %08h after %s, %0d ERROR answers before", $realtime, x.rdata, what, refused);
+  endtask
+
+  task automatic core_reset_status(string what, bit expected);
+    ahb_transfer x;
+    core_reset(core_reset_length());
+    x = post(0, ADDR_STATUS, '0);
+    first_status(x, what, expected);
+  endtask
+
+  // edge L at which beat 31 of the block's fourth spectrum is sampled
+  task automatic wait_block_last_beat(int block, output longint last_beat);
+    tile_model current;
+    bit        found = 0;
+    last_beat = -1;
+    while (!found) begin
+      @(negedge clk);
+      current = model();
+      foreach (current.completions[i])
+        if (current.completions[i].block == block) begin
+          found = 1;
+          last_beat = current.completions[i].due_edge - COMPLETE_DELAY;
+        end
+      if (!found && current.blocks > block) begin
+        fail($sformatf("block %0d completed before the credit check looked for it", block));
+        return;
+      end
+    end
+  endtask
+
+  // Table reads from edge first to edge last, taken from the beats nine edges later, against
+  // the edges that the credit rules give. Edges print relative to origin.
+  task automatic expect_reads(string what, longint first, longint last, longint origin, longint reads [$]);
+    longint seen [$];
+    string  seen_text = "";
+    string  expected_text = "";
+    bit     same;
+    while (edge_count < last + OUTPUT_DELAY)
+      @(negedge clk);
+    foreach (beat_edges[i])
+      if (beat_edges[i] - OUTPUT_DELAY >= first && beat_edges[i] - OUTPUT_DELAY <= last)
+        seen.push_back(beat_edges[i] - OUTPUT_DELAY);
+    same = seen.size() == reads.size();
+    foreach (seen[i]) begin
+      seen_text = {seen_text, $sformatf(" %0d", seen[i] - origin)};
+      if (same && seen[i] != reads[i])
+        same = 0;
+    end
+    foreach (reads[i])
+      expected_text = {expected_text, $sformatf(" %0d", reads[i] - origin)};
+    if (!same)
+      fail($sformatf("credit count, %s: table reads at edge %0d +%s, expected +%s", what, origin,
+                     (seen.size() == 0) ? " none" : seen_text, (reads.size() == 0) ? " none" : expected_text));
+    else
+      $display("%t  %s: reads at edge %0d +%s", $realtime, what, origin, (reads.size() == 0) ? " none" : expected_text);
+  endtask
+
+  // Each trial returns one pulse k edges after the release. Pulses before the configuration
+  // are ignored and one from its edge c on meets the full count, so the first k that sets
+  // CREDIT_ERROR is c.
+  task automatic find_config_edge(output int config_offset);
+    ahb_transfer x;
+    longint      release_edge;
+    logic [31:0] data;
+    bit          seen;
+    config_offset = -1;
+    for (int k = 2; k <= SWEEP_LAST; k++) begin
+      aligned_core_reset(release_edge);
+      x = post(0, ADDR_STATUS, '0);
+      extra_credit(release_edge + k);
+      finish(x);
+      while (edge_count < release_edge + k + 2)
+        @(negedge clk);
+      read_core_register(ADDR_STATUS, data);
+      seen = data[2] === 1'b1;
+      keep_credit_error(seen);
+      if (seen && config_offset < 0)
+        config_offset = k;
+      if (!seen && config_offset >= 0)
+        fail($sformatf("CREDIT_ERROR clear after a pulse %0d edges after the release, one at %0d set it", k, config_offset));
+      if (config_offset >= 0 && k >= config_offset + 2)
+        break;
+    end
+    if (config_offset < 0)
+      fail($sformatf("CREDIT_ERROR: no pulse up to %0d edges after the core reset release set it", SWEEP_LAST));
+    else if (config_offset == 2)
+      fail("CREDIT_ERROR set by a pulse 2 edges after the release, before the configuration can arrive");
+    else
+      $display("%t  configuration at edge %0d after the release: CREDIT_ERROR clear up to %0d, set from %0d",
+               $realtime, config_offset, config_offset - 1, config_offset);
+  endtask
+
+  // A frame reads until the count is used up, and the engine returns nothing in this run, so
+  // the reads after each pulse show the count.
+  task automatic run_credit_check();
+    ahb_transfer x;
+    longint      release_edge;
+    longint      last_beat;
+    longint      start;
+    longint      checked_to;
+    longint      reads [$];
+    int          config_offset;
+    bit          error;
+
+    engine_off = 1;
+    log_beats = 1;
+    for (int e = 0; e < 8; e++)
+      for (int p = 0; p < PARTITIONS; p++) begin
+        write_entry(p, e, random_entry(), error);
+        if (error)
+          fail($sformatf("table %0d entry %0d got ERROR", p, e));
+      end
+    enable_frames();
+    write_register(ADDR_CREDITS, DEPTH_SWEEP, error);
+
+    // edge c from the release
+    step_note("one pulse at each edge after the core reset release");
+    find_config_edge(config_offset);
+    if (config_offset < 0)
+      config_offset = SWEEP_FALLBACK;
+
+    // at the depth with no frame, then each reset
+    step_note("pulse at the depth, core and fabric resets");
+    core_reset_status("a core reset", 0);
+    extra_credit(edge_count + 3);
+    wait_edges(6);
+    check_credit_error("after a pulse at the depth", 1);
+    x = post(0, ADDR_STATUS, '0);
+    fabric_reset();
+    first_status(x, "a fabric reset", 1);
+
+    step_note("CREDITS written above the depth");
+    enable_frames();
+    write_register(ADDR_CREDITS, DEPTH_SWEEP, error);
+    core_reset_status("a core reset", 0);
+    write_register(ADDR_CREDITS, CREDITS_ABOVE, error);
+    extra_credit(edge_count + 3);
+    wait_edges(6);
+    check_credit_error("after a pulse at the depth, CREDITS written above it", 1);
+
+    // every bit of the depth and the count set
+    write_register(ADDR_CREDITS, DEPTH_FULL, error);
+    core_reset_status("a core reset", 0);
+    extra_credit(edge_count + 3);
+    wait_edges(6);
+    check_credit_error("after a pulse at a depth of 255", 1);
+
+    x = post(0, ADDR_STATUS, '0);
+    reset_kind(RESET_BOTH);
+    first_status(x, "both resets", 0);
+
+    // depth 0
+    step_note("depth 0, pulses at the configuration and in a frame");
+    enable_frames();
+    write_register(ADDR_CREDITS, 0, error);
+    aligned_core_reset(release_edge);
+    x = post(0, ADDR_STATUS, '0);
+    extra_credit(release_edge + config_offset);
+    extra_credit(release_edge + config_offset + 6);
+    finish(x);
+    while (edge_count < release_edge + config_offset + 8)
+      @(negedge clk);
+    check_credit_error("after pulses at depth 0", 1);
+    fork
+      feed_compact(4 * (FIRST_FRAME_BLOCK + 1));
+    join_none
+    wait_block_last_beat(FIRST_FRAME_BLOCK, last_beat);
+    start = last_beat + HOLE_LAST + 1;
+    extra_credit(start + 4);
+    extra_credit(start + 11);
+    reads.delete();
+    expect_reads("depth 0", last_beat + HOLE_FIRST, start + 80, start, reads);
+
+    // just before and at edge c, in mid-frame
+    step_note("pulses just before and at the configuration");
+    write_register(ADDR_CREDITS, DEPTH_SWEEP, error);
+    aligned_core_reset(release_edge);
+    x = post(0, ADDR_STATUS, '0);
+    extra_credit(release_edge + config_offset - 1);
+    extra_credit(release_edge + config_offset);
+    finish(x);
+    while (edge_count < release_edge + config_offset + 2)
+      @(negedge clk);
+    check_credit_error("after pulses just before and at the configuration", 1);
+    fork
+      feed_compact(4 * (FIRST_FRAME_BLOCK + 1));
+    join_none
+    wait_block_last_beat(FIRST_FRAME_BLOCK, last_beat);
+    start = last_beat + HOLE_LAST + 1;
+    reads.delete();
+    for (int n = 0; n < DEPTH_SWEEP; n++)
+      reads.push_back(start + READ_SPACING * n);
+    expect_reads("pulses just before and at the configuration", last_beat + HOLE_FIRST, start + 80, start, reads);
+
+    // frames from a clear CREDIT_ERROR
+    step_note("frames at depth 4");
+    write_register(ADDR_CREDITS, DEPTH_FRAMES, error);
+    if (!model().frame_active)
+      fail("credit check: no frame was running at the core reset in mid-frame");
+    core_reset_status("a core reset in mid-frame", 0);
+    fork
+      feed_compact(4 * (FIRST_FRAME_BLOCK + 9));
+    join_none
+
+    // Below the depth, with a read at e+2 and with none. The burst from F+50 meets reads at
+    // every other pulse, and its last pulse takes the count from 3 to the depth.
+    wait_block_last_beat(FIRST_FRAME_BLOCK, last_beat);
+    start = last_beat + HOLE_LAST + 1;
+    extra_credit(start);
+    extra_credit(start + 30);
+    for (int n = 50; n <= 56; n++)
+      extra_credit(start + n);
+    reads.delete();
+    for (int n = 0; n <= DEPTH_FRAMES; n++)
+      reads.push_back(start + READ_SPACING * n);
+    reads.push_back(start + 33);
+    for (int n = 53; n <= 65; n += 2)
+      reads.push_back(start + n);
+    expect_reads("below the depth", last_beat + HOLE_FIRST, start + 80, start, reads);
+    checked_to = start + 80;
+    check_credit_error("after pulses below the depth", 0);
+
+    // The count refills in the hole, where no read is made, and the next frame takes it all.
+    for (int block = FIRST_FRAME_BLOCK + 2; block <= FIRST_FRAME_BLOCK + 8; block += 2) begin
+      wait_block_last_beat(block, last_beat);
+      start = last_beat + HOLE_LAST + 1;
+      for (int n = 0; n < DEPTH_FRAMES; n++)
+        extra_credit(last_beat + HOLE_FIRST + 1 + 2 * n);
+      extra_credit((block == FIRST_FRAME_BLOCK + 2) ? start - 2 : last_beat + HOLE_FIRST + 9);
+      reads.delete();
+      for (int n = 0; n < DEPTH_FRAMES; n++)
+        reads.push_back(start + READ_SPACING * n);
+      case (block)
+        FIRST_FRAME_BLOCK + 2: begin
+          expect_reads("at the depth, read at e+2", checked_to + 1, start + 80, start, reads);
+          check_credit_error("after a pulse at the depth met a read", 1);
+        end
+        FIRST_FRAME_BLOCK + 4: begin
+          expect_reads("at the depth, no read at e+2", checked_to + 1, start + 80, start, reads);
+          write_register(ADDR_CREDITS, CREDITS_ABOVE, error);
+        end
+        FIRST_FRAME_BLOCK + 6: begin
+          expect_reads("at the depth, CREDITS written above it", checked_to + 1, start + 80, start, reads);
+          x = post(0, ADDR_STATUS, '0);
+          fabric_reset();
+          first_status(x, "a fabric reset in mid-frame", 1);
+          enable_frames();
+        end
+        default: begin
+          expect_reads("at the depth after a fabric reset", checked_to + 1, start + 80, start, reads);
+          if (!model().frame_active)
+            fail("credit check: no frame was running at the last core reset");
+          core_reset_status("a core reset in mid-frame", 0);
+        end
+      endcase
+      checked_to = start + 80;
+    end
+  endtask
+
   // the independent model's vectors: every output beat in order
   logic [48:0] table_lines [ENTRIES];
   logic [32:0] spectrum_lines [BEATS * 1024];
@@ -2050,6 +2420,7 @@
       "tables":   run_tables();
       "reload":   run_reload();
       "vectors":  run_vectors();
+      "credit_check": run_credit_check();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_edges(20);
diff -ru a/tb/dedisp_tile_tb_pkg.sv b/tb/dedisp_tile_tb_pkg.sv
--- a/tb/dedisp_tile_tb_pkg.sv
+++ b/tb/dedisp_tile_tb_pkg.sv
@@ -172,6 +172,9 @@
     bit         configured;
     bit         enable;
     int         credits;
+    int         depth;
+    bit         credit_error;
+    bit         credit_returned;
     longint     credit_ready [$];
     arrival_t   arrivals [$];
 
@@ -226,6 +229,9 @@
       copy.configured = configured;
       copy.enable = enable;
       copy.credits = credits;
+      copy.depth = depth;
+      copy.credit_error = credit_error;
+      copy.credit_returned = credit_returned;
       copy.credit_ready = credit_ready;
       copy.arrivals = arrivals;
       copy.framer_open = framer_open;
@@ -264,8 +270,9 @@
     // follow from the accepted spectra, which every copy sees alike.
     function string signature();
       string text;
-      text = $sformatf("%0d%0d%0d %0d %0d/%0d %0d %0d %0d%0d %0d %0d%0d%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
-                       in_reset, configured, enable, credits, credit_ready.size(), arrivals.size(),
+      text = $sformatf("%0d%0d%0d %0d %0d%0d%0d %0d/%0d %0d %0d %0d%0d %0d %0d%0d%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+                       in_reset, configured, enable, credits, depth, credit_error, credit_returned,
+                       credit_ready.size(), arrivals.size(),
                        framer_open, framer_count, pending_valid, pending_block, frame_clear_edge,
                        frame_active, running, credit_wait, frame_block, next_trial, last_read,
                        spectra, short_spectra, stray_beats, frames_skipped, frames_truncated,
@@ -290,6 +297,9 @@
       configured = 0;
       enable = 0;
       credits = 0;
+      depth = 0;
+      credit_error = 0;
+      credit_returned = 0;
       credit_ready.delete();
       arrivals.delete();
       framer_open = 0;
@@ -351,14 +361,34 @@
       arrival_t sent;
       repeat (count) begin
         sent = arrivals.pop_front();
-        if (sent.is_config && !configured)
+        if (sent.is_config && !configured) begin
           credits = sent.credits;
+          depth = sent.credits;
+        end
         if (sent.is_config)
           configured = 1;
         enable = sent.enable;
       end
     endfunction
 
+    // a configuration is on its way to a core that has none yet
+    function bit config_pending();
+      if (in_reset || configured)
+        return 0;
+      foreach (arrivals[i])
+        if (arrivals[i].is_config)
+          return 1;
+      return 0;
+    endfunction
+
+    function void take_config();
+      foreach (arrivals[i])
+        if (arrivals[i].is_config) begin
+          take_arrivals(i + 1);
+          return;
+        end
+    endfunction
+
     // an answer from the core proves that everything sent before it has arrived
     function void confirm(longint serial);
       int count = 0;
@@ -624,13 +654,22 @@
           credit_wait = 1;
       end
 
+      // The pulse sampled at the edge before meets the count after that edge, which already
+      // holds this edge's read, so it is judged here rather than when it is sampled.
+      if (credit_returned) begin
+        credit_returned = 0;
+        if (credits + credit_ready.size() >= depth)
+          credit_error = 1;
+        else
+          credit_ready.push_back(e - 1 + CREDIT_DELAY);
+      end
       if (credit && configured)
-        credit_ready.push_back(e + CREDIT_DELAY);
+        credit_returned = 1;
     endfunction
 
     function logic [15:0] register_value(int index);
       case (index)
-        REG_STATUS:    return {14'd0, warm, frame_active};
+        REG_STATUS:    return {13'd0, credit_error, warm, frame_active};
         REG_SHORT:     return short_spectra[15:0];
         REG_STRAY:     return stray_beats[15:0];
         REG_SKIPPED:   return frames_skipped[15:0];
