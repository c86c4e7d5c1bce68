// Trial sequencer.
// It times every block from the release of its last spectrum, keeps the hole
// around the partitions' write window, and walks the 256 trials of the newest
// complete block, one table read every two edges while credits last. A
// credit returned beyond the depth that the first configuration gave is
// dropped and flagged until a STATUS write clears the flag. The decision for
// a table read is made one edge early, so that the SRAM pin registers hold it
// when the SRAMs sample, and all timing below counts in those SRAM edges.
// The partitions read a frame's block as the newest one they have completed
// when trial 0 arrives, so a frame whose trial 0 is read after a later
// completion is marked to have its offsets raised by one block.
module tile_sequencer (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        test_en,
  input  logic        spectrum_done,
  input  logic        so_credit,
  input  logic        config_valid,
  input  logic        config_enable,
  input  logic [7:0]  config_credits,
  input  logic        credit_clear,
  output logic        read_next,
  output logic [7:0]  index_next,
  output logic        raise_next,
  output logic        frame_active,
  output logic        warm,
  output logic [15:0] frames_skipped,
  output logic [15:0] frames_truncated,
  output logic [15:0] blocks,
  output logic        credit_error
);

  // Edges after the release of a block's last spectrum: spectrum_done is
  // seen after edge L+1, and the timer holds n after edge L+n, so it
  // describes SRAM edge L+n+2. The hole and completion flags are decoded
  // from the timer one edge ahead, to keep the compare off the read path.
  localparam logic [4:0] TIMER_START = 5'd2;
  localparam logic [4:0] HOLE_FIRST = 5'd9;
  localparam logic [4:0] HOLE_LAST = 5'd28;
  localparam logic [4:0] COMPLETE = 5'd29;
  localparam int WARM_UP_BLOCKS = 30;

  logic [1:0] block_phase;
  logic [4:0] block_timer;
  logic       hole;
  logic       hole_start;
  logic       completion;
  logic       eligible;
  logic       new_block;
  logic       pending;
  logic       available;
  logic       frame_running;
  logic       frame_free;
  logic       block_ahead;
  logic [8:0] trial;
  logic       trial_done;
  logic       hole_seen;
  logic       read_recent;
  logic       take;
  logic       start;
  logic       truncate;
  logic       running;
  logic       credit_pin;
  logic       credit_returned;
  logic       credit_excess;
  logic       credit_add;
  logic [7:0] credits;
  logic [7:0] credit_depth;
  logic       configured;
  logic       enable;

  // block timing
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      block_phase <= '0;
    end else if (spectrum_done) begin
      block_phase <= block_phase + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      block_timer <= '0;
    end else if (spectrum_done && block_phase == 2'd3) begin
      block_timer <= TIMER_START;
    end else if (block_timer == COMPLETE) begin
      block_timer <= '0;
    end else if (block_timer != '0) begin
      block_timer <= block_timer + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      hole <= 1'b0;
      hole_start <= 1'b0;
      completion <= 1'b0;
    end else begin
      hole <= block_timer >= HOLE_FIRST - 1'b1 && block_timer <= HOLE_LAST - 1'b1;
      hole_start <= block_timer == HOLE_FIRST - 1'b1;
      completion <= block_timer == COMPLETE - 1'b1;
    end
  end

  tile_counter u_blocks (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .increment (completion),
    .value     (blocks)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      eligible <= 1'b0;
      warm <= 1'b0;
    end else begin
      eligible <= blocks >= 16'(WARM_UP_BLOCKS);
      warm <= blocks > 16'(WARM_UP_BLOCKS);
    end
  end

  // frame control
  // A block is pending from its completion edge, where it can already be
  // taken, until a frame takes it or a newer block replaces it.
  assign new_block = completion & eligible;
  assign available = pending | new_block;
  assign trial_done = trial[8];

  // A frame is free from the edge after its last read, so a pending block can
  // be taken there and the frames join with no idle edge between them.
  assign frame_free = ~frame_running | trial_done;
  assign take = frame_free & ~hole & available;
  assign start = take & enable;
  assign truncate = frame_running & ~trial_done & hole_start & hole_seen;
  assign running = (frame_running & ~trial_done & ~truncate) | start;
  assign read_next = running & ~hole & ~read_recent & (credits != '0);
  assign index_next = start ? '0 : trial[7:0];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
    end else begin
      pending <= available & ~take;
    end
  end

  tile_counter u_skipped (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .increment (new_block & pending),
    .value     (frames_skipped)
  );

  tile_counter u_truncated (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .increment (truncate),
    .value     (frames_truncated)
  );

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_running <= 1'b0;
      trial <= '0;
      hole_seen <= 1'b0;
      read_recent <= 1'b0;
    end else begin
      frame_running <= running;
      trial <= {1'b0, index_next} + 9'(read_next);
      hole_seen <= ~start & (hole_seen | hole_start);
      read_recent <= read_next;
    end
  end

  assign frame_active = frame_running;

  // block of the frame
  // A completion after the start and no later than the read of trial 0 moves
  // the partitions one block ahead of the frame. A frame ends before the hole
  // of block b+2, so it never sees two.
  assign raise_next = ~start & (block_ahead | (completion & trial == 9'd0));

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      block_ahead <= 1'b0;
    end else begin
      block_ahead <= raise_next;
    end
  end

  // credits
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= so_credit;
    end
  end

  // A pulse with no credit outstanding is dropped, also on the edge of a read.
  assign credit_returned = credit_pin & configured;
  assign credit_excess = credit_returned & (credits == credit_depth);
  assign credit_add = credit_returned & ~credit_excess;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credits <= '0;
      configured <= 1'b0;
      enable <= 1'b0;
    end else begin
      if (config_valid && !configured) begin
        credits <= config_credits;
      end else if (credit_add && !read_next && credits != 8'hFF) begin
        credits <= credits + 1'b1;
      end else if (read_next && !credit_add) begin
        credits <= credits - 1'b1;
      end
      if (config_valid) begin
        configured <= 1'b1;
        enable <= config_enable;
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credit_depth <= '0;
    end else if (config_valid && !configured) begin
      credit_depth <= config_credits;
    end
  end

  // An excess in the cycle of a clear wins, so that no excess goes unseen.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      credit_error <= 1'b0;
    end else if (credit_excess) begin
      credit_error <= 1'b1;
    end else if (credit_clear) begin
      credit_error <= 1'b0;
    end
  end

endmodule
