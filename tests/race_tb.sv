`timescale 1ns/1ps

// Fabric reset against a table commit or a STATUS clear that the register port sends to the core
module race_tb;

  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.37;
  localparam realtime CASE_LIMIT = 20us;

  // Every bus input changes 2 ns after the hclk edge, as a master's clock-to-output, because the
  // delayed copy of the RTL samples some of them up to 0.5 ns after the edge.
  localparam realtime DRIVE_DELAY = 2.0;
  localparam realtime RESET_LEAD = 0.2;
  localparam int      RESET_HOLD = 4;
  localparam int      CORE_RESET_CYCLES = 12;
  localparam int      WAIT_LIMIT = 1000;

  localparam int DEPTH = 8;
  localparam int MAX_OFFSET = 120;

  localparam logic [13:0] ADDR_CTRL = 14'h2000;
  localparam logic [13:0] ADDR_CREDITS = 14'h2004;
  localparam logic [13:0] ADDR_STATUS = 14'h2008;
  localparam logic [31:0] CREDIT_ERROR = 32'h4;

  // entries: read before the write, written across the reset, and the one at the STATUS word
  // A request that keeps the address of the one before it but takes the new operation and data
  // writes the entry that address names. The STATUS word (0x008 within its half of the window)
  // names word 0 of table 0 entry 1, so that entry is checked after a STATUS clear too.
  localparam int ENTRIES = 3;
  localparam int READ_ENTRY = 0;
  localparam int WRITE_ENTRY = 1;
  localparam int STATUS_ENTRY = 2;
  localparam int ENTRY_TABLE [ENTRIES] = '{0, 1, 0};
  localparam int ENTRY_INDEX [ENTRIES] = '{90, 5, 1};

  localparam logic [21:0] NEW_WORD0 = 22'h09a352;
  localparam logic [21:0] NEW_WORD1 = 22'h2fca11;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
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
    .ch_valid     (1'b0),
    .ch_sof       (1'b0),
    .ch_data      (32'd0),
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

  // bookkeeping
  string  test_name = "table_commit";
  int     cases = 150;
  real    clk_period = 6.667;
  int     errors = 0;
  int     made = 0;
  int     dropped = 0;
  int     failed = 0;
  int     current_case = -1;
  string  notes [$];

  // The simulator folds $realtime times a constant into whole time units, so it is copied first.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void mismatch(string text);
    errors++;
    notes.push_back(text);
  endfunction

  //--------------------------------------------------------------------------------------
  // Clocks

  // clk stops low between cases and restarts with its first rising edge at clock_origin_ps
  bit     clock_on = 1'b0;
  bit     clock_stopped = 1'b1;
  longint clock_origin_ps = 0;

  initial begin
    longint period_fs;
    longint toggle;
    longint next_ps;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_fs = longint'(clk_period * 1.0e6);
    forever begin
      wait (clock_on);
      clock_stopped = 1'b0;
      toggle = 0;
      while (clock_on || clk) begin
        next_ps = clock_origin_ps + (toggle * period_fs + 1000) / 2000;
        if (next_ps > now_ps())
          #((next_ps - now_ps()) / 1000.0);
        clk = ~clk;
        toggle++;
      end
      clock_stopped = 1'b1;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // clk phase: first rising clk edge at or after the commit edge
  realtime commit_time = 0.0;
  realtime clk_phase = -1.0;
  bit      phase_pending = 1'b0;

  always @(posedge clk)
    if (phase_pending && $realtime >= commit_time) begin
      clk_phase = $realtime - commit_time;
      phase_pending = 1'b0;
    end

  //--------------------------------------------------------------------------------------
  // AHB master, pipelined, with HREADY taken from HREADYOUT while it owns the data phase

  class bus_transfer;
    bit          write = 0;
    logic [13:0] address = '0;
    logic [31:0] wdata = '0;
    logic [31:0] rdata = '0;
    bit          error = 0;
    bit          cut = 0;
    bit          done = 0;
    bit          reset_at_commit = 0;
    int          waits = 0;
  endclass

  bus_transfer bus_queue [$];
  bus_transfer address_phase;
  bus_transfer data_phase;
  logic        ready_seen = 1'b1;
  logic        resp_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  assign ahb_ready = (data_phase != null) ? ahb_readyout : 1'b1;

  always @(negedge hclk) begin
    ready_seen = ahb_readyout;
    resp_seen = ahb_resp;
    rdata_seen = ahb_rdata;
  end

  function automatic void cut_transfer(bus_transfer x);
    if (x == null)
      return;
    x.cut = 1;
    x.done = 1;
  endfunction

  // hresetn falls just before the edge at which the slave takes the write data
  task automatic commit_reset();
    commit_time = $realtime + HCLK_PERIOD;
    #(HCLK_PERIOD - RESET_LEAD);
    hresetn = 1'b0;
    phase_pending = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        cut_transfer(data_phase);
        cut_transfer(address_phase);
        data_phase = null;
        address_phase = null;
      end else if (data_phase != null && ready_seen !== 1'b1) begin
        data_phase.waits++;
        if (data_phase.waits == WAIT_LIMIT) begin
          mismatch($sformatf("transfer at %04h hangs after %0d wait states", data_phase.address, WAIT_LIMIT));
          report_case(current_case);
          finish_run();
        end
      end else begin
        if (data_phase != null) begin
          data_phase.rdata = rdata_seen;
          data_phase.error = (resp_seen !== 1'b0);
          data_phase.done = 1;
        end
        data_phase = address_phase;
        address_phase = null;
        if (data_phase != null && data_phase.reset_at_commit)
          fork
            commit_reset();
          join_none
      end

      #(DRIVE_DELAY);
      if (hresetn === 1'b1 && address_phase == null && bus_queue.size() > 0)
        address_phase = bus_queue.pop_front();
      ahb_sel = (address_phase != null);
      ahb_trans = (address_phase != null) ? 2'b10 : 2'b00;
      ahb_addr = (address_phase != null) ? address_phase.address : '0;
      ahb_write = (address_phase != null) ? address_phase.write : 1'b0;
      ahb_size = 3'd2;
      ahb_wdata = (data_phase != null) ? data_phase.wdata : '0;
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

  task automatic write_word(string phase, logic [13:0] address, logic [31:0] data);
    bus_transfer x = post(1, address, data);
    finish(x);
    if (x.error || x.cut)
      mismatch($sformatf("%s: write of %06h to %04h got %s, expected OKAY", phase, data, address,
                         x.cut ? "no response" : "ERROR"));
  endtask

  task automatic read_word(string phase, logic [13:0] address, output logic [31:0] data, output bit ok);
    bus_transfer x = post(0, address, '0);
    finish(x);
    data = x.rdata;
    ok = !x.error && !x.cut;
    if (!ok)
      mismatch($sformatf("%s: read of %04h got %s, expected OKAY", phase, address, x.cut ? "no response" : "ERROR"));
  endtask

  //--------------------------------------------------------------------------------------
  // Table entries

  logic [21:0] old_words [ENTRIES][2];

  function automatic logic [13:0] word_address(int entry, int word);
    return 14'(ENTRY_TABLE[entry] * 'h800 + ENTRY_INDEX[entry] * 8 + word * 4);
  endfunction

  function automatic string entry_name(int entry);
    return $sformatf("table %0d entry %0d", ENTRY_TABLE[entry], ENTRY_INDEX[entry]);
  endfunction

  function automatic string words_text(logic [21:0] word0, logic [21:0] word1);
    return $sformatf("%06h %06h", word0, word1);
  endfunction

  // two subbands of valid drifts and offsets, never equal to the word that the race writes
  function automatic logic [21:0] random_word(logic [21:0] avoid);
    logic [21:0] word;
    do begin
      for (int s = 0; s < 2; s++) begin
        word[11 * s +: 4] = 4'($urandom_range(0, 15));
        word[11 * s + 4 +: 7] = 7'($urandom_range(0, MAX_OFFSET));
      end
    end while (word == avoid);
    return word;
  endfunction

  task automatic load_entries();
    for (int e = 0; e < ENTRIES; e++) begin
      old_words[e][0] = random_word(NEW_WORD0);
      old_words[e][1] = random_word(NEW_WORD1);
      write_word("load", word_address(e, 0), {10'd0, old_words[e][0]});
      write_word("load", word_address(e, 1), {10'd0, old_words[e][1]});
    end
  endtask

  task automatic read_entry(string phase, int entry, output logic [21:0] word0, output logic [21:0] word1,
                            output bit ok);
    logic [31:0] data0;
    logic [31:0] data1;
    bit          ok0;
    bit          ok1;
    read_word(phase, word_address(entry, 0), data0, ok0);
    read_word(phase, word_address(entry, 1), data1, ok1);
    word0 = data0[21:0];
    word1 = data1[21:0];
    ok = ok0 && ok1;
    if (ok && (data0[31:22] !== '0 || data1[31:22] !== '0)) begin
      mismatch($sformatf("%s: %s reads %08h %08h, bits 31:22 must read 0", phase, entry_name(entry), data0, data1));
      ok = 0;
    end
  endtask

  task automatic expect_kept(string phase, int entry);
    logic [21:0] word0;
    logic [21:0] word1;
    bit          ok;
    read_entry(phase, entry, word0, word1, ok);
    if (ok && (word0 !== old_words[entry][0] || word1 !== old_words[entry][1]))
      mismatch($sformatf("%s: %s reads %s, expected %s", phase, entry_name(entry), words_text(word0, word1),
                         words_text(old_words[entry][0], old_words[entry][1])));
  endtask

  //--------------------------------------------------------------------------------------
  // Case steps

  task automatic expect_status(string phase, logic [31:0] wanted);
    logic [31:0] data;
    bit          ok;
    read_word(phase, ADDR_STATUS, data, ok);
    if (ok && (data & CREDIT_ERROR) !== wanted)
      mismatch($sformatf("%s: STATUS reads %08h, expected CREDIT_ERROR %0d", phase, data, wanted != 0));
  endtask

  // With no frame running the count stays at its depth, so every pulse is an excess
  task automatic credit_excess();
    @(posedge clk);
    #(clk_period * 0.25);
    so_credit = 1'b1;
    @(posedge clk);
    #(clk_period * 0.25);
    so_credit = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Test mode carries the resets past their synchronizers once, so that every register sees a
  // falling reset whatever level a two-state simulator gave the synchronizers at time 0.
  task automatic power_up();
    clock_origin_ps = 1000;
    clock_on = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.01;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (2) @(posedge clk);
    #(0.25 * clk_period);
    test_mode = 1'b0;
  endtask

  // both resets, clk restarted period/N later against hclk than in the case before
  task automatic fresh_start(int index);
    @(posedge hclk);
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk);
    clock_on = 1'b0;
    wait (clock_stopped);
    @(posedge hclk);
    clock_origin_ps = now_ps() + longint'(index * clk_period * 1000.0 / cases);
    clock_on = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    // configuration
    write_word("configuration", ADDR_CREDITS, DEPTH);
    write_word("configuration", ADDR_CTRL, 32'd1);
  endtask

  // word 0 and word 1 of the written entry, hresetn falling before the commit edge of word 1
  task automatic race_write();
    bus_transfer word0;
    bus_transfer word1;
    realtime     deadline;
    word0 = post(1, word_address(WRITE_ENTRY, 0), {10'd0, NEW_WORD0});
    word1 = post(1, word_address(WRITE_ENTRY, 1), {10'd0, NEW_WORD1});
    word1.reset_at_commit = 1;
    clk_phase = -1.0;
    deadline = $realtime + WAIT_LIMIT * HCLK_PERIOD;
    while (hresetn === 1'b1 && $realtime < deadline)
      @(posedge hclk or negedge hresetn);
    if (hresetn === 1'b1) begin
      mismatch("word 1 of the write never reached its data phase");
      return;
    end
    repeat (RESET_HOLD) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    if (!word0.done || word0.cut || word0.error)
      mismatch($sformatf("word 0 of the write ended with %s, expected OKAY before the reset",
                         !word0.done ? "no end" : word0.cut ? "the reset" : "ERROR"));
    if (!word1.cut)
      mismatch($sformatf("word 1 of the write ended with %s before the reset", word1.error ? "ERROR" : "OKAY"));
  endtask

  // the written entry whole, either old or new
  task automatic check_written(string phase);
    logic [21:0] word0;
    logic [21:0] word1;
    bit          ok;
    read_entry(phase, WRITE_ENTRY, word0, word1, ok);
    if (!ok)
      return;
    if (word0 === NEW_WORD0 && word1 === NEW_WORD1)
      made++;
    else if (word0 === old_words[WRITE_ENTRY][0] && word1 === old_words[WRITE_ENTRY][1])
      dropped++;
    else
      mismatch($sformatf("%s: %s reads %s, expected the old %s or the new %s", phase, entry_name(WRITE_ENTRY),
                         words_text(word0, word1), words_text(old_words[WRITE_ENTRY][0], old_words[WRITE_ENTRY][1]),
                         words_text(NEW_WORD0, NEW_WORD1)));
  endtask

  function automatic void report_case(int index);
    string text;
    if (notes.size() == 0)
      return;
    failed++;
    text = $sformatf("case %0d, clk %0.3f ns after the commit edge: %s", index, clk_phase, notes[0]);
    for (int i = 1; i < notes.size(); i++)
      text = {text, "; ", notes[i]};
    $display("%s", text);
    notes.delete();
  endfunction

  task automatic run_case(int index);
    logic [31:0] data;
    bit          ok;
    current_case = index;
    fresh_start(index);
    load_entries();

    // the request before the commit: a table read, or a STATUS clear after a first excess
    if (test_name == "status_clear") begin
      credit_excess();
      expect_status("first excess", CREDIT_ERROR);
      write_word("clear", ADDR_STATUS, CREDIT_ERROR);
      credit_excess();
    end else begin
      read_word("read before the write", word_address(READ_ENTRY, 0), data, ok);
      if (ok && data !== {10'd0, old_words[READ_ENTRY][0]})
        mismatch($sformatf("read before the write: %s word 0 reads %08h, expected %06h", entry_name(READ_ENTRY),
                           data, old_words[READ_ENTRY][0]));
    end

    race_write();

    // after the reset
    if (test_name == "status_clear")
      expect_status("after the reset", CREDIT_ERROR);
    expect_kept("after the reset", READ_ENTRY);
    expect_kept("after the reset", STATUS_ENTRY);
    check_written("after the reset");

    // the clear still works, so CREDIT_ERROR read above was not left set by a clear that does nothing
    if (test_name == "status_clear") begin
      write_word("clear after the reset", ADDR_STATUS, CREDIT_ERROR);
      expect_status("clear after the reset", 32'd0);
    end
    report_case(index);
  endtask

  //--------------------------------------------------------------------------------------

  function automatic void finish_run();
    $display("run %s: %0d cases at %0.3f ns, commit made in %0d, dropped in %0d, %0d failed", test_name, cases,
             clk_period, made, dropped, failed);
    if (errors == 0 && made + dropped == cases)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: run %s, %0d mismatches", test_name, errors);
      $error("run %s failed with %0d mismatches", test_name, errors);
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 2, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%d", cases));
    if (test_name != "table_commit" && test_name != "status_clear") begin
      $display("BENCH FAIL: run %s, 1 mismatches", test_name);
      $error("unknown run %s", test_name);
      $finish;
    end
    fork
      begin
        #(CASE_LIMIT * cases);
        mismatch($sformatf("watchdog: run %s still going after %0t", test_name, $realtime));
        report_case(current_case);
        finish_run();
      end
    join_none

    power_up();
    for (int index = 0; index < cases; index++)
      run_case(index);
    finish_run();
  end

endmodule
