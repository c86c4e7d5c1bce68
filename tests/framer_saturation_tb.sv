// FRAMES_TRUNCATED through its saturation, read over the register port
`timescale 1ns/1ps

module framer_saturation_tb;

  localparam realtime CLK_PERIOD = 7.84;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam int BEATS = 32;
  localparam int SPECTRUM_CYCLES = 144;
  localparam int SPECTRA_PER_BLOCK = 4;
  localparam int WARM_BLOCKS = 30;
  localparam int COMPLETION_EDGES = 31;
  localparam int READ_DELAY = 64;
  localparam int ANSWER_LIMIT = 200;
  localparam logic [15:0] FULL = 16'hFFFF;

  localparam logic [13:0] CTRL = 14'h2000;
  localparam logic [13:0] CREDITS = 14'h2004;
  localparam logic [13:0] STATUS = 14'h2008;
  localparam logic [13:0] FRAMES_SKIPPED = 14'h2014;
  localparam logic [13:0] FRAMES_TRUNCATED = 14'h2018;
  localparam logic [13:0] BLOCKS = 14'h201C;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // hclk is asynchronous to clk, so its first edge is offset
  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  logic        ch_valid = 1'b0;
  logic        ch_sof = 1'b0;
  logic [31:0] ch_data = '0;
  logic        so_valid;
  logic [7:0]  so_trial;
  logic [47:0] so_sum;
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
  logic [18:0] scan_out;
  logic        data_phase = 1'b0;

  assign ahb_ready = data_phase ? ahb_readyout : 1'b1;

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
    .so_credit    (1'b0),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FRAMER SATURATION ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // AHB master, one single transfer at a time

  task automatic transfer(bit write, logic [13:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                          output bit error);
    int waits = 0;

    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = address;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_size = 3'd2;
    @(posedge hclk);

    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    data_phase = 1'b1;
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1) break;
      waits++;
      if (waits == ANSWER_LIMIT) begin
        fail($sformatf("no answer to the transfer at %04h after %0d hclk cycles", address, waits));
        $display("FRAMER SATURATION FAIL: the register port stopped answering");
        $fatal(1, "register port stopped answering");
      end
    end
    rdata = ahb_rdata;
    error = ahb_resp !== 1'b0;

    @(negedge hclk);
    data_phase = 1'b0;
  endtask

  task automatic write_register(logic [13:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;

    transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write of %08h to %04h got ERROR", data, address));
  endtask

  task automatic read_register(logic [13:0] address, output logic [31:0] data);
    bit error;

    transfer(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read of %04h got ERROR", address));
    if ($isunknown(data)) fail($sformatf("read of %04h returned %08h", address, data));
  endtask

  // stream of 32-beat spectra on the 144-cycle grid

  bit streaming = 1'b0;
  int blocks_sent = 0;

  initial begin
    wait (streaming);
    forever begin
      for (int cycle = 0; cycle < SPECTRUM_CYCLES * SPECTRA_PER_BLOCK; cycle++) begin
        @(posedge clk);
        ch_valid <= (cycle % SPECTRUM_CYCLES) < BEATS;
        ch_sof <= (cycle % SPECTRUM_CYCLES) == 0;
        ch_data <= cycle;
        if (cycle == (SPECTRA_PER_BLOCK - 1) * SPECTRUM_CYCLES + BEATS - 1) blocks_sent++;
      end
    end
  end

  // Truncations by the time block n has completed. Frame b ends at the hole
  // of block b+2, and the next frame can start only once that hole is over,
  // so at least every second block after the warm-up is truncated and at
  // most every block is.
  function automatic longint least_truncated(longint block);
    return block < WARM_BLOCKS ? 0 : (block - WARM_BLOCKS) / 2;
  endfunction

  function automatic longint most_truncated(longint block);
    return block <= WARM_BLOCKS ? 0 : block - WARM_BLOCKS - 1;
  endfunction

  longint extra = 16;
  longint last_block;
  longint saturated_block = -1;
  longint held_reads = 0;
  longint blocks_read = 0;
  logic [31:0] status;
  logic [31:0] truncated;
  logic [31:0] skipped;
  logic [31:0] blocks;
  logic [15:0] previous = '0;

  initial begin
    void'($value$plusargs("extra=%d", extra));
    last_block = WARM_BLOCKS + 2 * (longint'(FULL) + extra);
    void'($value$plusargs("blocks=%d", last_block));
    $display("FRAMER SATURATION: %0d blocks, FRAMES_TRUNCATED due to reach %0d by block %0d", last_block + 1,
             FULL, WARM_BLOCKS + 2 * longint'(FULL));

    // A stalled run must not end quietly, so the watchdog fails it.
    fork
      begin
        #((last_block + 8) * SPECTRA_PER_BLOCK * SPECTRUM_CYCLES * CLK_PERIOD);
        $display("FRAMER SATURATION FAIL: watchdog at %0.1f ns, before block %0d was read", $realtime,
                 last_block);
        $fatal(1, "watchdog");
      end
    join_none

    // fabric first, then the configuration while the core is still in reset
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    write_register(CREDITS, 32'd0);
    write_register(CTRL, 32'd1);
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (32) @(posedge clk);
    streaming = 1'b1;

    // The reads of a block start 64 edges after its completion edge and end
    // long before the next hole, so no count changes while one is under way.
    for (longint block = 0; block <= last_block; block++) begin
      wait (blocks_sent > block);
      repeat (COMPLETION_EDGES + READ_DELAY) @(posedge clk);
      read_register(STATUS, status);
      read_register(FRAMES_TRUNCATED, truncated);
      read_register(FRAMES_SKIPPED, skipped);
      read_register(BLOCKS, blocks);
      blocks_read++;

      // a frame always running after the warm-up, and the block count
      if (status !== (block >= WARM_BLOCKS ? 32'd3 : 32'd0))
        fail($sformatf("STATUS reads %08h after block %0d", status, block));
      if (truncated[31:16] !== 0 || skipped[31:16] !== 0 || blocks[31:16] !== 0)
        fail($sformatf("a counter reads above 16 bits after block %0d", block));
      if (blocks[15:0] !== (block + 1 < FULL ? 16'(block + 1) : FULL))
        fail($sformatf("BLOCKS reads %0d after block %0d", blocks[15:0], block));

      // truncations, never falling
      if (truncated[15:0] < previous)
        fail($sformatf("FRAMES_TRUNCATED fell from %0d to %0d after block %0d", previous, truncated[15:0], block));
      previous = truncated[15:0];

      // before saturation, in the range that the sequencer rules allow
      if (least_truncated(block) < FULL) begin
        if (truncated[15:0] < least_truncated(block) || truncated[15:0] > most_truncated(block))
          fail($sformatf("FRAMES_TRUNCATED reads %0d after block %0d, expected %0d to %0d", truncated[15:0], block,
                         least_truncated(block), most_truncated(block) < FULL ? most_truncated(block) : FULL));
      end

      // from saturation on, exactly 65,535
      else begin
        if (truncated[15:0] !== FULL)
          fail($sformatf("FRAMES_TRUNCATED reads %0d after block %0d, with at least %0d frames truncated",
                         truncated[15:0], block, least_truncated(block)));
        else if (saturated_block < 0)
          saturated_block = block;
        if (truncated[15:0] === FULL && least_truncated(block) > FULL)
          held_reads++;
      end

      // Every block since the warm-up is truncated, skipped, running or
      // pending, and the last two are one or two blocks.
      if (block >= WARM_BLOCKS && truncated[15:0] != FULL && skipped[15:0] != FULL &&
          (truncated[15:0] + skipped[15:0] + 2 < block - WARM_BLOCKS + 1 ||
           truncated[15:0] + skipped[15:0] + 1 > block - WARM_BLOCKS + 1))
        fail($sformatf("%0d truncated and %0d skipped frames after block %0d", truncated[15:0], skipped[15:0],
                       block));

      if (block % 16384 == 0 || (block >= WARM_BLOCKS + 2 * (longint'(FULL) - 2) && block % 2 == 0) ||
          block == last_block)
        $display("block %0d: FRAMES_TRUNCATED %0d, FRAMES_SKIPPED %0d, BLOCKS %0d, at least %0d truncated",
                 block, truncated[15:0], skipped[15:0], blocks[15:0], least_truncated(block));
      if (errors > 10) break;
    end

    if (errors == 0 && saturated_block >= 0 && held_reads > 0) begin
      $display("FRAMER SATURATION PASS: FRAMES_TRUNCATED reads %0d from block %0d on and held it over %0d reads, through %0d more truncations",
               FULL, saturated_block, held_reads, least_truncated(last_block) - FULL);
    end else begin
      $display("FRAMER SATURATION FAIL: %0d errors, %0d of %0d blocks read, saturation %s", errors, blocks_read,
               last_block + 1, saturated_block < 0 ? "never seen" : "seen");
      $error("FRAMES_TRUNCATED did not reach and hold its saturation");
    end
    $finish;
  end

endmodule
