`timescale 1ns/1ps

// Frame joins after a credit stall and the block that a delayed frame reads, checked at the ports
module join_tb;

  localparam int PARTITIONS = 4;
  localparam int SUBBANDS = 4;
  localparam int BANDS = PARTITIONS * SUBBANDS;
  localparam int CHANNELS = 16 * BANDS;
  localparam int BEATS = CHANNELS / 8;
  localparam int LEVELS = 5;
  localparam int TRIALS = 256;
  localparam int ENTRIES = PARTITIONS * TRIALS;
  localparam int MAX_OFFSET = 120;

  localparam int SPECTRUM_PERIOD = 144;
  localparam int BLOCK_EDGES = 4 * SPECTRUM_PERIOD;
  localparam int FIRST_FRAME_BLOCK = 30;
  localparam int HOLE_FIRST = 11;
  localparam int HOLE_LAST = 30;
  localparam int COMPLETE_DELAY = 31;
  localparam int OUTPUT_DELAY = 9;
  localparam int READ_SPACING = 2;
  localparam int DEPTH = 8;
  localparam int ENGINE_DELAY = 2;
  localparam int HISTORY = 1024;

  localparam logic [13:0] ADDR_CTRL = 14'h2000;
  localparam logic [13:0] ADDR_CREDITS = 14'h2004;
  localparam logic [13:0] ADDR_STATUS = 14'h2008;
  localparam logic [13:0] ADDR_SHORT = 14'h200C;
  localparam logic [13:0] ADDR_STRAY = 14'h2010;
  localparam logic [13:0] ADDR_SKIPPED = 14'h2014;
  localparam logic [13:0] ADDR_TRUNCATED = 14'h2018;
  localparam logic [13:0] ADDR_BLOCKS = 14'h201C;

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.37;
  localparam realtime RUN_LIMIT = 2.5ms;

  // the hold starts once the stalled frame has read this many trials
  localparam int STALL_TRIAL = 140;

  // STATUS reads aimed at joins: set up this many trials before a frame's end, the read
  // posted 2 to 9 core cycles ahead of the join, in quarter-cycle steps across joins
  localparam int JOIN_LOOKAHEAD = 16;
  localparam int JOIN_LEAD_FIRST = 2;
  localparam int JOIN_LEADS = 8;

  // ports
  real clk_period = 7.84;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        ch_valid = 1'b0;
  logic        ch_sof = 1'b0;
  logic [31:0] ch_data = '0;
  logic        so_valid;
  logic [7:0]  so_trial;
  logic [47:0] so_sum;
  logic        so_credit = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [13:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic        test_mode = 1'b0;
  logic [18:0] scan_out;

  dedisp_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .ch_valid     (ch_valid),
    .ch_sof       (ch_sof),
    .ch_data      (ch_data),
    .so_valid     (so_valid),
    .so_trial     (so_trial),
    .so_sum       (so_sum),
    .so_credit    (so_credit),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'b0011),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (19'd0),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    longint toggle;
    longint last_ps;
    longint next_ps;
    toggle = 0;
    last_ps = 0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      toggle++;
      next_ps = (toggle * longint'(clk_period * 1.0e6) + 1000) / 2000;
      #((next_ps - last_ps) / 1000.0);
      last_ps = next_ps;
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // bookkeeping
  string  test_name = "join";
  int     errors = 0;
  int     silent = 0;
  longint edge_count = 0;
  bit     checking = 1'b0;
  bit     sums_checked = 1'b1;

  function automatic void fail(string text);
    errors++;
    if (errors - silent <= 100)
      $display("BENCH FAIL at core edge %0d (%0t): %s", edge_count, $realtime, text);
  endfunction

  //--------------------------------------------------------------------------------------
  // Stimulus: tables, spectra and tree sums

  logic [43:0] table_image [ENTRIES];
  logic [31:0] spectrum_beats [$];
  int          tree [$];

  function automatic logic [43:0] random_entry(int e);
    logic [43:0] entry;
    for (int s = 0; s < SUBBANDS; s++) begin
      entry[11 * s +: 4] = 4'($urandom_range(0, 15));
      entry[11 * s + 4 +: 7] = 7'($urandom_range(0, MAX_OFFSET));
    end
    // corner drifts and offsets
    if (e < 4 || e == 128 || e == 255)
      for (int s = 0; s < SUBBANDS; s++) begin
        entry[11 * s +: 4] = 4'd15;
        entry[11 * s + 4 +: 7] = (e == 1) ? 7'd1 : (e == 2) ? 7'd119 : (e == 3 || e == 255) ? 7'd120 : 7'd0;
      end
    return entry;
  endfunction

  function automatic void add_spectrum();
    repeat (BEATS)
      spectrum_beats.push_back($urandom);
  endfunction

  function automatic logic [31:0] spectrum_beat(int n, int k);
    while (spectrum_beats.size() <= BEATS * n + k)
      add_spectrum();
    return spectrum_beats[BEATS * n + k];
  endfunction

  function automatic int tree_value(int t, int level, int index);
    if (t < 0)
      return 0;
    return tree[(t * LEVELS + level) * CHANNELS + index];
  endfunction

  // T[d](t) of every subband: at level k a group of 2^k channels holds drift d at index
  // group * 2^k + d, and its lower half is the one delayed
  function automatic void grow_tree(logic [31:0] beats [BEATS]);
    int t = tree.size() / (LEVELS * CHANNELS);
    int size;
    int half;
    for (int c = 0; c < CHANNELS; c++)
      tree.push_back(int'(beats[c / 8][4 * (c % 8) +: 4]));
    for (int level = 1; level < LEVELS; level++) begin
      size = 1 << level;
      half = size / 2;
      for (int group = 0; group < CHANNELS / size; group++)
        for (int d = 0; d < size; d++)
          tree.push_back(tree_value(t - (d + 1) / 2, level - 1, 2 * group * half + d / 2) +
                         tree_value(t, level - 1, (2 * group + 1) * half + d / 2));
    end
  endfunction

  function automatic logic [47:0] trial_sum(int block, int trial);
    logic [47:0] sum;
    logic [43:0] entry;
    int          total;
    for (int j = 0; j < 4; j++) begin
      total = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        entry = table_image[p * TRIALS + trial];
        for (int s = 0; s < SUBBANDS; s++)
          total += tree_value(4 * block + j - int'(entry[11 * s + 4 +: 7]), LEVELS - 1,
                              16 * (SUBBANDS * p + s) + int'(entry[11 * s +: 4]));
      end
      sum[12 * j +: 12] = total[11:0];
    end
    return sum;
  endfunction

  // the block whose sums a beat carries, searched near a guess
  function automatic int block_of(int trial, logic [47:0] sum, int guess);
    int spectra_done = tree.size() / (LEVELS * CHANNELS);
    if (guess >= 0 && 4 * guess + 3 < spectra_done && trial_sum(guess, trial) == sum)
      return guess;
    for (int b = guess - 3; b <= guess + 3; b++)
      if (b >= 0 && 4 * b + 3 < spectra_done && trial_sum(b, trial) == sum)
        return b;
    return -1;
  endfunction

  //--------------------------------------------------------------------------------------
  // Reference sequencer, stepped at every core edge by the rules of the interface

  typedef struct {
    longint due;
    longint read_edge;
    int     trial;
    int     block;
  } beat_t;

  typedef struct {
    bit [1:0] active;
    bit       warm;
    bit       credit_error;
    int       skipped;
    int       truncated;
    int       blocks;
  } registers_t;

  // framer and blocks
  int          framer_count = -1;
  logic [31:0] framer_beats [BEATS];
  int          spectra = 0;
  int          short_spectra = 0;
  int          stray_beats = 0;
  longint      hole_first [int];
  longint      hole_last [int];
  longint      complete_edge [int];
  int          blocks = 0;
  bit          warm = 1'b0;

  // sequencer
  bit     enable = 1'b0;
  bit     pending_valid = 1'b0;
  int     pending_block = 0;
  bit     running = 1'b0;
  int     frame_block = 0;
  int     next_trial = 0;
  longint last_read = -100;
  longint finished_edge = -1;
  longint truncated_edge = -1;
  int     frames_started = 0;
  int     frames_skipped = 0;
  int     frames_truncated = 0;
  longint take_edge [int];
  longint first_read [int];
  longint final_read [int];
  longint join_edges [$];

  // credits: count[e % 4] is N(e), pulse[e % 4] the pulse sampled at edge e
  int     count [4] = '{DEPTH, DEPTH, DEPTH, DEPTH};
  bit     pulse [4] = '{0, 0, 0, 0};
  bit     credit_error = 1'b0;

  beat_t      expected_beats [$];
  bit         beat_due = 1'b0;
  beat_t      due_beat;
  registers_t history [HISTORY];

  function automatic bit in_hole(longint e);
    foreach (hole_first[b])
      if (e >= hole_first[b] && e <= hole_last[b])
        return 1;
    return 0;
  endfunction

  function automatic void accept_spectrum(longint e);
    int block = spectra / 4;
    grow_tree(framer_beats);
    spectra++;
    if (spectra % 4 != 0)
      return;
    if (hole_first.exists(block - 8)) begin
      hole_first.delete(block - 8);
      hole_last.delete(block - 8);
    end
    hole_first[block] = e + HOLE_FIRST;
    hole_last[block] = e + HOLE_LAST;
    complete_edge[block] = e + COMPLETE_DELAY;
  endfunction

  function automatic void model_edge(longint e);
    beat_t beat;
    bit    read = 0;
    bit    taken;
    int    in_hand;

    pulse[e % 4] = (so_credit === 1'b1);

    // framer
    if (ch_valid === 1'b1) begin
      if (ch_sof === 1'b1) begin
        if (framer_count > 0)
          short_spectra++;
        framer_count = 0;
      end
      if (framer_count < 0)
        stray_beats++;
      else begin
        framer_beats[framer_count] = ch_data;
        framer_count++;
        if (framer_count == BEATS) begin
          framer_count = -1;
          accept_spectrum(e);
        end
      end
    end

    // completion
    if (complete_edge.exists(blocks) && complete_edge[blocks] == e) begin
      if (blocks >= FIRST_FRAME_BLOCK) begin
        warm = 1;
        if (pending_valid)
          frames_skipped++;
        pending_valid = 1;
        pending_block = blocks;
      end
      blocks++;
    end

    // truncation at the hole of block b+2
    if (running && hole_first.exists(frame_block + 2) && hole_first[frame_block + 2] == e) begin
      running = 0;
      truncated_edge = e;
      frames_truncated++;
    end

    // frame start
    if (!running && pending_valid && !in_hole(e)) begin
      pending_valid = 0;
      if (enable) begin
        running = 1;
        frame_block = pending_block;
        next_trial = 0;
        frames_started++;
        take_edge[frame_block] = e;
        if (finished_edge == e - 1)
          join_edges.push_back(e);
      end
    end

    // trial read
    if (running && !in_hole(e) && e >= last_read + READ_SPACING && count[(e + 2) % 4] > 0) begin
      read = 1;
      beat.due = e + OUTPUT_DELAY;
      beat.read_edge = e;
      beat.trial = next_trial;
      beat.block = frame_block;
      expected_beats.push_back(beat);
      if (next_trial == 0)
        first_read[frame_block] = e;
      final_read[frame_block] = e;
      last_read = e;
      next_trial++;
      if (next_trial == TRIALS) begin
        running = 0;
        finished_edge = e;
      end
    end

    // N(e-1) = N(e-2) + a(e-2) - r(e), a pulse that meets a full count being dropped
    in_hand = count[(e + 2) % 4];
    taken = pulse[(e + 2) % 4] && in_hand < DEPTH;
    if (pulse[(e + 2) % 4] && !taken)
      credit_error = 1;
    count[(e + 3) % 4] = in_hand + int'(taken) - int'(read);

    // registers as they stand after this edge; the truncation edge may show either level
    history[e % HISTORY].active = (running || finished_edge == e) ? 2'b10 : (truncated_edge == e) ? 2'b11 : 2'b01;
    history[e % HISTORY].warm = warm;
    history[e % HISTORY].credit_error = credit_error;
    history[e % HISTORY].skipped = frames_skipped;
    history[e % HISTORY].truncated = frames_truncated;
    history[e % HISTORY].blocks = blocks;

    // output register
    beat_due = 0;
    if (expected_beats.size() > 0 && expected_beats[0].due == e) begin
      due_beat = expected_beats.pop_front();
      beat_due = 1;
    end
  endfunction

  // credits in hand after the last edge
  function automatic int credits_now();
    return count[(edge_count + 3) % 4];
  endfunction

  //--------------------------------------------------------------------------------------
  // Output check and observed beats

  typedef struct {
    longint beat_edge;
    int     trial;
    logic [47:0] sum;
  } seen_t;

  seen_t  seen [$];
  longint beats_compared = 0;
  longint beats_wrong = 0;

  // Wrong beats come in runs once the tile and the reference part, so only the first three of
  // a run are printed and the run's length follows at the next right beat.
  int     wrong_run = 0;
  longint wrong_run_edge = 0;

  function automatic bit wrong_beat();
    beats_wrong++;
    wrong_run++;
    wrong_run_edge = edge_count;
    if (wrong_run <= 3)
      return 1;
    errors++;
    silent++;
    return 0;
  endfunction

  function automatic void right_beat();
    if (wrong_run > 3)
      fail($sformatf("%0d wrong or missing beats in a row, the last at edge %0d", wrong_run, wrong_run_edge));
    wrong_run = 0;
  endfunction

  function automatic void check_output(longint e);
    seen_t item;
    int    found;
    if (!checking)
      return;
    if ($isunknown({so_valid, so_trial, so_sum})) begin
      fail($sformatf("unknown output: so_valid %b so_trial %h so_sum %h", so_valid, so_trial, so_sum));
      return;
    end
    if (so_valid) begin
      item.beat_edge = e;
      item.trial = so_trial;
      item.sum = so_sum;
      seen.push_back(item);
    end else if (so_trial != 0 || so_sum != 0)
      fail($sformatf("so_trial %0d so_sum %012h while so_valid is low", so_trial, so_sum));

    if (!beat_due) begin
      if (so_valid && wrong_beat())
        fail($sformatf("beat of trial %0d (sums of block %0d) at edge %0d, none due", so_trial,
                       block_of(so_trial, so_sum, frame_block), e));
      return;
    end
    beats_compared++;
    if (so_valid && so_trial == due_beat.trial[7:0] &&
        (!sums_checked || so_sum == trial_sum(due_beat.block, due_beat.trial))) begin
      right_beat();
      return;
    end
    if (!wrong_beat())
      return;
    if (!so_valid)
      fail($sformatf("no beat at edge %0d, expected trial %0d of block %0d read at edge %0d", e, due_beat.trial,
                     due_beat.block, due_beat.read_edge));
    else begin
      found = block_of(so_trial, so_sum, due_beat.block);
      fail($sformatf("beat at edge %0d is trial %0d sum %012h (%s), expected trial %0d of block %0d sum %012h",
                     e, so_trial, so_sum, (found < 0) ? "no nearby block's sums" : $sformatf("block %0d's sums", found),
                     due_beat.trial, due_beat.block, trial_sum(due_beat.block, due_beat.trial)));
    end
  endfunction

  //--------------------------------------------------------------------------------------
  // Stream and search engine

  bit     streaming = 1'b0;
  longint stream_start = 0;
  bit     engine_hold = 1'b0;
  longint engine_due [$];

  // edge L of a block: beat 31 of its fourth spectrum sampled
  function automatic longint last_beat_edge(int block);
    return stream_start + SPECTRUM_PERIOD * (4 * block + 3) + BEATS - 1;
  endfunction

  function automatic void drive_inputs(longint next_edge);
    longint phase;
    int     n;
    ch_valid = 1'b0;
    ch_sof = 1'b0;
    ch_data = '0;
    if (streaming && next_edge >= stream_start) begin
      n = int'((next_edge - stream_start) / SPECTRUM_PERIOD);
      phase = (next_edge - stream_start) % SPECTRUM_PERIOD;
      if (phase < BEATS) begin
        ch_valid = 1'b1;
        ch_sof = (phase == 0);
        ch_data = spectrum_beat(n, int'(phase));
      end
    end
    so_credit = 1'b0;
    if (!engine_hold && engine_due.size() > 0 && engine_due[0] <= next_edge) begin
      void'(engine_due.pop_front());
      so_credit = 1'b1;
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;
    model_edge(edge_count);
    #(clk_period * 0.25);
    drive_inputs(edge_count + 1);
  end

  // the engine frees an entry the cycle after it takes a beat and returns the credit the next
  always @(negedge clk) begin
    check_output(edge_count);
    if (so_valid === 1'b1)
      engine_due.push_back(edge_count + ENGINE_DELAY);
  end

  //--------------------------------------------------------------------------------------
  // AHB master, pipelined, with HREADY taken from HREADYOUT while it owns the data phase

  class bus_transfer;
    bit          write = 0;
    logic [13:0] address = '0;
    logic [31:0] wdata = '0;
    logic [31:0] rdata = '0;
    bit          error = 0;
    bit          done = 0;
    longint      accept_edge = 0;
    longint      end_edge = 0;
    int          waits = 0;
  endclass

  bus_transfer bus_queue [$];
  bus_transfer address_phase;
  bus_transfer data_phase;
  bit          data_owner = 1'b0;
  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  assign ahb_ready = data_owner ? ahb_readyout : 1'b1;

  always @(negedge hclk) begin
    ready_seen = ahb_readyout;
    resp_seen = ahb_resp;
    rdata_seen = ahb_rdata;
  end

  initial begin
    forever begin
      @(posedge hclk);
      if (hresetn === 1'b1) begin
        if (data_owner && ready_seen !== 1'b1) begin
          data_phase.waits++;
          if (data_phase.waits == 1000) begin
            fail($sformatf("transfer at %04h hangs after 1000 wait states", data_phase.address));
            finish_run();
          end
        end else begin
          if (data_phase != null) begin
            data_phase.rdata = rdata_seen;
            data_phase.error = (resp_seen !== 1'b0);
            data_phase.end_edge = edge_count;
            data_phase.done = 1;
          end
          data_phase = address_phase;
          address_phase = null;
          if (data_phase != null)
            data_phase.accept_edge = edge_count;
        end
      end
      #(HCLK_PERIOD * 0.1);
      if (address_phase == null && bus_queue.size() > 0)
        address_phase = bus_queue.pop_front();
      ahb_sel = (address_phase != null);
      ahb_trans = (address_phase != null) ? 2'b10 : 2'b00;
      ahb_addr = (address_phase != null) ? address_phase.address : '0;
      ahb_write = (address_phase != null) ? address_phase.write : 1'b0;
      ahb_size = 3'd2;
      ahb_wdata = (data_phase != null) ? data_phase.wdata : '0;
      data_owner = (data_phase != null);
    end
  end

  function automatic bus_transfer post(bit write, logic [13:0] address, logic [31:0] wdata);
    bus_transfer x = new;
    x.write = write;
    x.address = address;
    x.wdata = wdata;
    bus_queue.push_back(x);
    return x;
  endfunction

  task automatic finish(bus_transfer x);
    while (!x.done)
      @(posedge hclk);
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    bus_transfer x = post(1, address, data);
    finish(x);
    if (x.error)
      fail($sformatf("write of %08h to %04h got ERROR", data, address));
  endtask

  // A core register read. With check_model set, the value must be one that the reference held
  // at some edge while the read was under way.
  task automatic read_core(logic [13:0] address, string what, bit check_model, output bus_transfer x);
    bit          matched = 0;
    registers_t  held;
    logic [15:0] value;
    x = post(0, address, '0);
    finish(x);
    if (x.error || x.rdata[31:16] !== 16'd0 || (address == ADDR_STATUS && x.rdata[15:3] !== 13'd0)) begin
      fail($sformatf("%s: read of %04h returned %08h with response %0d", what, address, x.rdata, x.error));
      return;
    end
    if (!check_model)
      return;
    for (longint e = x.accept_edge - 1; e <= x.end_edge; e++) begin
      held = history[e % HISTORY];
      case (address)
        ADDR_STATUS:    matched |= held.active[x.rdata[0]] && held.warm == x.rdata[1] && held.credit_error == x.rdata[2];
        ADDR_SKIPPED:   matched |= held.skipped == int'(x.rdata[15:0]);
        ADDR_TRUNCATED: matched |= held.truncated == int'(x.rdata[15:0]);
        ADDR_BLOCKS:    matched |= held.blocks == int'(x.rdata[15:0]);
        ADDR_SHORT:     matched |= short_spectra == int'(x.rdata[15:0]);
        ADDR_STRAY:     matched |= stray_beats == int'(x.rdata[15:0]);
        default: ;
      endcase
    end
    if (!matched) begin
      held = history[x.end_edge % HISTORY];
      value = (address == ADDR_STATUS) ? {13'd0, held.credit_error, held.warm, held.active[1]} :
              (address == ADDR_SKIPPED) ? 16'(held.skipped) : (address == ADDR_TRUNCATED) ? 16'(held.truncated) :
              (address == ADDR_BLOCKS) ? 16'(held.blocks) : (address == ADDR_SHORT) ? 16'(short_spectra) :
              16'(stray_beats);
      fail($sformatf("%s: register %04h reads %08h between edges %0d and %0d, expected %08h", what, address,
                     x.rdata, x.accept_edge, x.end_edge, value));
    end
  endtask

  task automatic read_counters(string what, int skipped, int truncated);
    bus_transfer x;
    read_core(ADDR_SKIPPED, what, 0, x);
    if (x.rdata !== skipped)
      fail($sformatf("%s: FRAMES_SKIPPED reads %0d, expected %0d", what, x.rdata, skipped));
    read_core(ADDR_TRUNCATED, what, 0, x);
    if (x.rdata !== truncated)
      fail($sformatf("%s: FRAMES_TRUNCATED reads %0d, expected %0d", what, x.rdata, truncated));
    read_core(ADDR_BLOCKS, what, 1, x);
    read_core(ADDR_SHORT, what, 1, x);
    read_core(ADDR_STRAY, what, 1, x);
  endtask

  //--------------------------------------------------------------------------------------
  // STATUS reads aimed at joins

  bit join_reads_on = 1'b0;
  int join_reads = 0;
  int join_reads_across = 0;
  int join_reads_low = 0;

  task automatic status_at_join(longint join_edge, int serial);
    bus_transfer x;
    int          lead = JOIN_LEAD_FIRST + serial % JOIN_LEADS;
    wait (edge_count >= join_edge - lead);
    #(clk_period * 0.25 * ((serial / JOIN_LEADS) % 4));
    read_core(ADDR_STATUS, $sformatf("STATUS read aimed at the join at edge %0d", join_edge), 1, x);
    foreach (join_edges[i])
      if (join_edges[i] >= x.accept_edge && join_edges[i] <= x.end_edge) begin
        join_reads_across++;
        if (x.rdata[0] !== 1'b1)
          join_reads_low++;
        break;
      end
  endtask

  task automatic watch_joins();
    int     remaining;
    longint join_edge;
    bit     clear;
    forever begin
      @(negedge clk);
      if (!join_reads_on || !running || !pending_valid || last_read != edge_count)
        continue;
      remaining = TRIALS - next_trial;
      if (remaining != JOIN_LOOKAHEAD)
        continue;
      join_edge = edge_count + READ_SPACING * remaining + 1;
      clear = 1;
      for (longint e = edge_count; e <= join_edge; e++)
        if (in_hole(e))
          clear = 0;
      if (!clear)
        continue;
      fork
        status_at_join(join_edge, join_reads);
      join_none
      join_reads++;
    end
  endtask

  //--------------------------------------------------------------------------------------
  // Checks on the observed beats

  // edge of the table read of a block's trial, from its beat, or -1
  function automatic longint seen_read(int block, int trial, longint from);
    foreach (seen[i])
      if (seen[i].beat_edge >= from && seen[i].trial == trial && block_of(trial, seen[i].sum, block) == block)
        return seen[i].beat_edge - OUTPUT_DELAY;
    return -1;
  endfunction

  function automatic int seen_count(int block, longint from, longint last_edge);
    int total = 0;
    foreach (seen[i])
      if (seen[i].beat_edge >= from && seen[i].beat_edge <= last_edge && block_of(seen[i].trial, seen[i].sum, block) == block)
        total++;
    return total;
  endfunction

  function automatic string relative(longint e, longint origin, string name);
    if (e < 0)
      return "never";
    return $sformatf("%s%s%0d", name, (e >= origin) ? "+" : "-", (e >= origin) ? e - origin : origin - e);
  endfunction

  // the reference must agree with the figures worked out by hand for the case
  function automatic void expect_reference(string what, longint value, longint wanted);
    if (value != wanted)
      fail($sformatf("reference sequencer: %s is %0d, the case gives %0d", what, value, wanted));
  endfunction

  //--------------------------------------------------------------------------------------
  // Bring-up and pacing

  task automatic power_up();
    // Test mode carries the resets past their synchronizers once, so that every register sees
    // a falling reset whatever level a two-state simulator gave the synchronizers at time 0.
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.01;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    #(0.25 * clk_period);
    test_mode = 1'b0;
    repeat (10) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    checking = 1;
  endtask

  task automatic configure();
    bus_transfer x;
    write_register(ADDR_CREDITS, DEPTH);
    write_register(ADDR_CTRL, 32'd1);
    x = post(0, ADDR_CTRL, '0);
    finish(x);
    if (x.error || x.rdata !== 32'd1)
      fail($sformatf("CTRL reads %08h, expected 1", x.rdata));
    enable = 1;
  endtask

  task automatic load_tables();
    bus_transfer sent [$];
    foreach (table_image[i])
      table_image[i] = random_entry(i % TRIALS);
    for (int e = 0; e < TRIALS; e++)
      for (int p = 0; p < PARTITIONS; p++) begin
        sent.push_back(post(1, 14'(p * 'h800 + e * 8), {10'd0, table_image[p * TRIALS + e][21:0]}));
        sent.push_back(post(1, 14'(p * 'h800 + e * 8 + 4), {10'd0, table_image[p * TRIALS + e][43:22]}));
      end
    finish(sent[$]);
    foreach (sent[i])
      if (sent[i].error)
        fail($sformatf("table write of %08h to %04h got ERROR", sent[i].wdata, sent[i].address));
  endtask

  task automatic start_stream();
    stream_start = edge_count + 16;
    streaming = 1;
  endtask

  // returns at the falling edge after core edge e, so that the inputs set then are sampled at e+2
  task automatic wait_edge(longint e);
    while (edge_count < e)
      @(negedge clk);
  endtask

  // the next frame that starts as its block completes, with every credit home and none pending
  task automatic wait_steady_frame(string what, output int block, output bit found);
    int     started = frames_started;
    longint deadline = last_beat_edge(FIRST_FRAME_BLOCK) + COMPLETE_DELAY;
    if (deadline < edge_count)
      deadline = edge_count;
    deadline += 16 * BLOCK_EDGES;
    forever begin
      @(negedge clk);
      if (frames_started != started && running && take_edge[frame_block] == complete_edge[frame_block] &&
          !pending_valid && next_trial == 1 && credits_now() == DEPTH - 1)
        break;
      started = frames_started;
      if (edge_count > deadline) begin
        fail($sformatf("%s: no frame started as its block completed within 16 blocks", what));
        found = 0;
        return;
      end
    end
    block = frame_block;
    found = 1;
  endtask

  // ENABLE is cleared just after a frame start and the tile left to fall idle. The reference
  // then takes the tile's counters and a full credit count, so that a case that failed does not
  // carry over into the next.
  task automatic settle(string what);
    bus_transfer x;
    int          started = frames_started;
    longint      deadline = edge_count + 20 * BLOCK_EDGES;
    int          quiet = 0;
    while (frames_started == started && edge_count < deadline)
      @(negedge clk);
    write_register(ADDR_CTRL, 32'd0);
    enable = 0;
    while (quiet < BLOCK_EDGES && edge_count < deadline) begin
      @(negedge clk);
      quiet = (so_valid === 1'b1 || running || pending_valid || engine_due.size() > 0) ? 0 : quiet + 1;
    end
    if (quiet < BLOCK_EDGES)
      fail($sformatf("%s: the tile did not fall idle with ENABLE clear", what));
    foreach (count[i])
      count[i] = DEPTH;
    expected_beats.delete();
    read_core(ADDR_SKIPPED, what, 0, x);
    frames_skipped = int'(x.rdata[15:0]);
    read_core(ADDR_TRUNCATED, what, 0, x);
    frames_truncated = int'(x.rdata[15:0]);
  endtask

  // ENABLE set again well clear of any frame start
  task automatic resume();
    int block = 0;
    while (last_beat_edge(block) + COMPLETE_DELAY <= edge_count)
      block++;
    wait_edge(last_beat_edge(block) + COMPLETE_DELAY + 50);
    write_register(ADDR_CTRL, 32'd1);
    enable = 1;
  endtask

  //--------------------------------------------------------------------------------------
  // Case 1: the frame of block b-1 reads trial 255 at edge L+x, L being the last beat edge
  // of block b+1, with block b pending

  task automatic join_case(int x);
    int     old_block;
    int     block;
    int     next_block;
    int     remaining;
    int     skipped_start = frames_skipped;
    int     truncated_start = frames_truncated;
    int     skipped_more = 0;
    int     truncated_more = 0;
    int     beats_of_block;
    int     errors_start = errors;
    longint wrong_start = beats_wrong;
    longint origin;
    longint target;
    longint last_wanted;
    longint hold_edge;
    longint release_edge;
    longint wanted_first;
    longint first_seen;
    longint last_seen;
    longint from;
    string  name = $sformatf("join L+%0d", x);
    bit     found;

    wait_steady_frame(name, old_block, found);
    if (!found)
      return;
    block = old_block + 1;
    origin = last_beat_edge(old_block + 2);
    target = origin + x;
    from = edge_count;

    // hold every credit, then hand the eight back so that the last trial is read at the target
    while (next_trial < STALL_TRIAL)
      @(negedge clk);
    engine_hold = 1;
    hold_edge = edge_count;
    repeat (60) @(negedge clk);
    remaining = TRIALS - next_trial;
    release_edge = target - READ_SPACING * remaining - 1;
    if (!running || frame_block != old_block || credits_now() != 0 || engine_due.size() != DEPTH ||
        release_edge <= edge_count + 4 || release_edge + 3 <= last_beat_edge(block) + HOLE_LAST) begin
      fail($sformatf("%s: the stall of frame %0d cannot be placed (trial %0d, %0d credits, release at edge %0d)",
                     name, old_block, next_trial, credits_now(), release_edge));
      engine_hold = 0;
      return;
    end
    wait_edge(release_edge - 2);
    engine_hold = 0;
    $display("%s: frame %0d holds its credits from trial %0d for %0d cycles, block %0d pending, L at edge %0d",
             name, old_block, STALL_TRIAL, release_edge - hold_edge, block, origin);

    // the block that gets the next frame, and its first read
    if (x <= 9) begin
      next_block = block;
      wanted_first = (target + READ_SPACING >= origin + HOLE_FIRST) ? origin + COMPLETE_DELAY : target + READ_SPACING;
    end else begin
      next_block = block + 1;
      wanted_first = origin + COMPLETE_DELAY;
      skipped_more = 1;
      truncated_more = (x > 10);
    end
    last_wanted = (x <= 10) ? target : target - READ_SPACING;

    // until the next frame has ended
    wait_edge(origin + COMPLETE_DELAY + 2 * TRIALS + 60);
    while (running && frame_block == next_block)
      @(negedge clk);
    wait_edge(edge_count + OUTPUT_DELAY + 2);

    // the reference against the case
    expect_reference($sformatf("%s: last read of frame %0d", name, old_block), final_read[old_block], last_wanted);
    if (x <= 9)
      expect_reference($sformatf("%s: take of block %0d", name, block), take_edge.exists(block) ? take_edge[block] : -1,
                       target + 1);
    expect_reference($sformatf("%s: first read of block %0d", name, next_block),
                     first_read.exists(next_block) ? first_read[next_block] : -1, wanted_first);
    expect_reference($sformatf("%s: added FRAMES_SKIPPED", name), frames_skipped - skipped_start, skipped_more);
    expect_reference($sformatf("%s: added FRAMES_TRUNCATED", name), frames_truncated - truncated_start, truncated_more);

    // what the tile did
    last_seen = seen_read(old_block, (x <= 10) ? TRIALS - 1 : TRIALS - 2, from);
    first_seen = seen_read(next_block, 0, from);
    beats_of_block = seen_count(next_block, from, edge_count);
    if (last_seen != last_wanted)
      fail($sformatf("%s: trial %0d of block %0d read at %s, expected at %s", name, (x <= 10) ? TRIALS - 1 : TRIALS - 2,
                     old_block, relative(last_seen, origin, "L"), relative(last_wanted, origin, "L")));
    if (x > 10 && seen_read(old_block, TRIALS - 1, from) >= 0)
      fail($sformatf("%s: trial 255 of block %0d came out, the frame is truncated at L+11", name, old_block));
    if (first_seen != wanted_first)
      fail($sformatf("%s: trial 0 of block %0d read at %s, expected at %s", name, next_block,
                     relative(first_seen, origin, "L"), relative(wanted_first, origin, "L")));
    if (beats_of_block != TRIALS)
      fail($sformatf("%s: %0d beats carry the sums of block %0d, expected %0d", name, beats_of_block, next_block, TRIALS));
    if (x >= 10 && seen_count(block, from, edge_count) > 8)
      fail($sformatf("%s: %0d beats carry the sums of block %0d, which must be skipped", name,
                     seen_count(block, from, edge_count), block));
    read_counters(name, skipped_start + skipped_more, truncated_start + truncated_more);
    $display("%s: frame %0d read trial %0d at %s, frame %0d read trial 0 at %s and gave %0d beats of its sums",
             name, old_block, (x <= 10) ? TRIALS - 1 : TRIALS - 2, relative(last_seen, origin, "L"), next_block,
             relative(first_seen, origin, "L"), beats_of_block);

    // block b+1 joins the frame of block b
    if (x <= 9) begin
      while (!take_edge.exists(block + 1) || (running && frame_block == block + 1))
        @(negedge clk);
      wait_edge(edge_count + OUTPUT_DELAY + 2);
      last_seen = seen_read(block, TRIALS - 1, from);
      first_seen = seen_read(block + 1, 0, from);
      beats_of_block = seen_count(block + 1, from, edge_count);
      expect_reference($sformatf("%s: first read of block %0d", name, block + 1),
                       first_read.exists(block + 1) ? first_read[block + 1] : -1, final_read[block] + READ_SPACING);
      if (last_seen < 0 || first_seen != last_seen + READ_SPACING)
        fail($sformatf("%s: trial 0 of block %0d read at %s, trial 255 of block %0d at %s, expected two edges apart",
                       name, block + 1, relative(first_seen, origin, "L"), block, relative(last_seen, origin, "L")));
      if (beats_of_block != TRIALS)
        fail($sformatf("%s: %0d beats carry the sums of block %0d, expected %0d", name, beats_of_block, block + 1, TRIALS));
      $display("%s: frame %0d joined at %s with %0d beats of its sums", name, block + 1,
               relative(first_seen, origin, "L"), beats_of_block);
    end
    $display("%s: FRAMES_SKIPPED +%0d and FRAMES_TRUNCATED +%0d by the rules, %0d beats wrong, %0d errors", name, skipped_more,
             truncated_more, beats_wrong - wrong_start, errors - errors_start);
  endtask

  task automatic run_join();
    int cases [$] = '{9, 8, 7, 10, 11};
    int selected;
    int block;
    int failed;
    bit found;
    if ($value$plusargs("last=%d", selected))
      cases = '{selected};
    start_stream();
    fork
      watch_joins();
    join_none
    foreach (cases[i]) begin
      if (i > 0) begin
        settle($sformatf("before join L+%0d", cases[i]));
        resume();
      end
      // frames run back to back until the backlog clears, unless the tile has already parted
      // from the reference
      failed = errors;
      join_reads_on = 1;
      join_case(cases[i]);
      if (errors == failed)
        wait_steady_frame($sformatf("after join L+%0d", cases[i]), block, found);
      join_reads_on = 0;
    end
    $display("join: %0d joins, %0d STATUS reads aimed at them, %0d spanned one, %0d of those read FRAME_ACTIVE 0",
             join_edges.size(), join_reads, join_reads_across, join_reads_low);
    if (join_reads_across < JOIN_LEADS)
      fail($sformatf("only %0d STATUS reads spanned a join", join_reads_across));
  endtask

  //--------------------------------------------------------------------------------------
  // Case 2: every credit held from frame 33 on, so frame 35 waits with block 36 complete

  task automatic run_frame_block();
    bus_transfer x;
    longint      origin;
    longint      release_edge;
    longint      wanted_first;
    longint      wanted_last;
    longint      first_seen;
    longint      last_seen;
    int          trials_wanted;
    int          count_seen;
    string       name = "frame_block";

    start_stream();

    // hold from the start of frame 33
    wait_edge(last_beat_edge(33) + COMPLETE_DELAY - 2);
    engine_hold = 1;
    wait_edge(last_beat_edge(35) + COMPLETE_DELAY + 100);
    read_counters("frame_block, frame 35 waiting", 1, 1);

    // block 36 completes while frame 35 waits, and the credits come back 60 edges later
    origin = last_beat_edge(36);
    wait_edge(origin + COMPLETE_DELAY + 20);
    read_core(ADDR_STATUS, "frame_block, frame 35 waiting", 1, x);
    if (x.rdata !== 32'h3)
      fail($sformatf("%s: STATUS reads %08h while frame 35 waits for credits, expected 3", name, x.rdata));
    release_edge = origin + COMPLETE_DELAY + 60;
    wait_edge(release_edge - 2);
    engine_hold = 0;
    $display("%s: credits held from edge %0d, returned from edge %0d, L36 at edge %0d", name,
             last_beat_edge(33) + COMPLETE_DELAY, release_edge, origin);

    wait_edge(last_beat_edge(38) + COMPLETE_DELAY + 2 * TRIALS + 40);

    // the reference against the case
    wanted_first = release_edge + 3;
    wanted_last = wanted_first + READ_SPACING * ((last_beat_edge(37) + HOLE_FIRST - 1 - wanted_first) / READ_SPACING);
    trials_wanted = int'((wanted_last - wanted_first) / READ_SPACING) + 1;
    expect_reference("take of block 35", take_edge.exists(35) ? take_edge[35] : -1, last_beat_edge(35) + COMPLETE_DELAY);
    expect_reference("trials of frame 33", final_read[33] - first_read[33], READ_SPACING * (DEPTH - 1));
    expect_reference("first read of frame 35", first_read.exists(35) ? first_read[35] : -1, wanted_first);
    expect_reference("last read of frame 35", final_read.exists(35) ? final_read[35] : -1, wanted_last);
    expect_reference("first read of frame 37", first_read.exists(37) ? first_read[37] : -1,
                     last_beat_edge(37) + COMPLETE_DELAY);
    expect_reference("FRAMES_SKIPPED", frames_skipped, 2);
    expect_reference("FRAMES_TRUNCATED", frames_truncated, 2);

    // what the tile did
    first_seen = seen_read(35, 0, origin);
    last_seen = seen_read(35, trials_wanted - 1, origin);
    count_seen = seen_count(35, origin, edge_count);
    if (first_seen != wanted_first)
      fail($sformatf("%s: trial 0 of block 35 read at %s, expected at %s", name, relative(first_seen, origin, "L36"),
                     relative(wanted_first, origin, "L36")));
    if (last_seen != wanted_last)
      fail($sformatf("%s: trial %0d of block 35 read at %s, expected at %s", name, trials_wanted - 1,
                     relative(last_seen, origin, "L36"), relative(wanted_last, origin, "L36")));
    if (count_seen != trials_wanted)
      fail($sformatf("%s: %0d beats carry the sums of block 35, expected %0d", name, count_seen, trials_wanted));
    if (seen_count(37, origin, edge_count) != TRIALS)
      fail($sformatf("%s: %0d beats carry the sums of block 37, expected %0d", name, seen_count(37, origin, edge_count),
                     TRIALS));
    read_counters("frame_block, end", 2, 2);
    $display("%s: frame 35 read trials 0 to %0d from %s to %s, %0d beats with block 35's sums, %0d beats wrong",
             name, trials_wanted - 1, relative(first_seen, origin, "L36"), relative(last_seen, origin, "L36"),
             count_seen, beats_wrong);
  endtask

  //--------------------------------------------------------------------------------------
  // Case 3: hresetn alone in test mode, during a running frame with ENABLE set

  task automatic run_test_mode_reset();
    bus_transfer x;
    bus_transfer ctrl;
    longint      answer_edge;
    longint      quiet_edge;
    int          block;
    int          late_starts = 0;
    string       name = "test_mode_reset";
    bit          found;

    start_stream();
    wait_steady_frame(name, block, found);
    if (!found)
      return;

    // Test mode with scan_en low holds the clock gates open, so the sample flops shift at every
    // edge and the sums are lost. From here on beats are checked by edge and trial only.
    @(negedge clk);
    test_mode = 1'b1;
    sums_checked = 0;
    wait_steady_frame(name, block, found);
    if (!found)
      return;
    repeat (20) @(negedge clk);

    // The frame must have no block pending and none completing until the STATUS answer is in,
    // because the core may start a frame with the old ENABLE until the configuration arrives.
    if (!running || pending_valid || bus_queue.size() > 0 || address_phase != null || data_phase != null ||
        last_beat_edge(block + 1) + HOLE_FIRST < edge_count + 200) begin
      fail($sformatf("%s: the fabric reset cannot be placed in frame %0d", name, block));
      return;
    end

    // hresetn alone, with the master idle
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    $display("%s: hresetn low in test mode during frame %0d, released at core edge %0d", name, block, edge_count);

    read_core(ADDR_STATUS, $sformatf("%s, after the fabric reset", name), 1, x);
    answer_edge = x.end_edge;
    enable = 0;
    if (x.rdata[0] !== 1'b1)
      fail($sformatf("%s: STATUS reads %08h after the fabric reset, expected FRAME_ACTIVE 1 in frame %0d", name, x.rdata,
                     block));
    ctrl = post(0, ADDR_CTRL, '0);
    finish(ctrl);
    if (ctrl.error || ctrl.rdata !== 32'd0)
      fail($sformatf("%s: CTRL reads %08h after the fabric reset, expected 0", name, ctrl.rdata));
    $display("%s: STATUS answered at core edge %0d, ENABLE = 0 taken by then", name, answer_edge);

    // one block period after the next completion, inside the frame that block b+2 would start
    quiet_edge = last_beat_edge(block + 2) + COMPLETE_DELAY + 2 * OUTPUT_DELAY;
    wait_edge(quiet_edge);
    read_core(ADDR_STATUS, $sformatf("%s, as block %0d completes", name, block + 2), 1, x);
    if (x.rdata[0] !== 1'b0)
      fail($sformatf("%s: STATUS reads %08h at core edges %0d to %0d, FRAME_ACTIVE is 1 with ENABLE = 0", name, x.rdata,
                     x.accept_edge, x.end_edge));

    // no frame started after the answer
    foreach (seen[i])
      if (seen[i].trial == 0 && seen[i].beat_edge > answer_edge + OUTPUT_DELAY) begin
        late_starts++;
        if (late_starts == 1)
          fail($sformatf("%s: trial 0 of a frame out at edge %0d, after the configuration with ENABLE = 0 was taken by edge %0d",
                         name, seen[i].beat_edge, answer_edge));
      end
    $display("%s: %0d frames started after the answer, %0d beats wrong", name, late_starts, beats_wrong);
  endtask

  //--------------------------------------------------------------------------------------

  task automatic finish_run();
    $display("run %s: %0d beats compared, %0d wrong", test_name, beats_compared, beats_wrong);
    if (errors == 0 && beats_compared > 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: run %s, %0d mismatches", test_name, errors);
      $error("run %s failed with %0d mismatches", test_name, errors);
    end
    $finish;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(RUN_LIMIT);
        fail($sformatf("watchdog: run %s still going after %0t", test_name, $realtime));
        finish_run();
      end
    join_none

    power_up();
    configure();
    load_tables();
    case (test_name)
      "join":            run_join();
      "frame_block":     run_frame_block();
      "test_mode_reset": run_test_mode_reset();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
