// Partition sequencing: spectrum steps, blocks, write window and trial slots
//
// A step counter starts when release beat 0 is captured. It paces the two
// tree stages of each subband and, on the last spectrum of a block, the 16
// cycles of the write window. A trial holds the SRAMs for two slots, word 0
// and word 1, and the frame's block is latched at trial index 0.
module part_control #(
  parameter int SUBBANDS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                sample_valid,
  input  logic                trial_valid,
  input  logic [7:0]          trial_index,
  output logic [SUBBANDS-1:0] front_enable,
  output logic [SUBBANDS-1:0] back_enable,
  output logic [1:0]          sample,
  output logic [3:0]          word,
  output logic                memory_enable,
  output logic                write_window,
  output logic                write,
  output logic [8:0]          write_address,
  output logic                read_next,
  output logic                read_wait,
  output logic [4:0]          block,
  output logic                sum_ready
);

  logic [4:0] step;
  logic       last_step;
  logic       block_done;
  logic [4:0] collected;
  logic [4:0] complete;
  logic [4:0] frame_block;
  logic       first_trial;
  logic       address_clk;

  // Step is 3 + k in the cycle after the edge that captures release beat k,
  // so the tree stages of subband s fall at steps 2s + 4 and 2s + 5 and the
  // words of the write window at steps 16 to 31. Beat 0 is the first valid
  // beat while the counter rests at 0, and the counter wraps back to rest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end else if (sample_valid) begin
      step <= 5'd4;
    end
  end

  for (genvar s = 0; s < SUBBANDS; s++) begin : g_stage
    assign front_enable[s] = step == 5'(2 * s + 4);
    assign back_enable[s] = step == 5'(2 * s + 5);
  end

  // spectrum and block counts
  assign last_step = step == 5'd31;
  assign block_done = last_step && sample == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      collected <= '0;
    end else begin
      if (last_step) begin
        sample <= sample + 2'd1;
      end
      if (block_done) begin
        collected <= collected + 5'd1;
      end
    end
  end

  // write window, drift d at step 16 + d
  assign word = step[3:0];

  // Registers that drive the SRAM pins have no reset, so that a reset never
  // moves the pins between clock edges. The write window still closes at the
  // first edge in reset, because the step counter is reset.
  assign write_window = step[4] && sample == 2'd3;

  always_ff @(posedge clk) begin
    write <= write_window;
    read_next <= trial_valid;
    if (block_done) begin
      complete <= collected;
    end
    if (trial_valid && first_trial) begin
      frame_block <= complete;
    end
  end

  // The write address is read only in the window, so its flops are clocked
  // only on the window's edges.
  dedisp_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (write_window),
    .test_en   (test_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= {word, collected};
  end

  // trial 0 of a frame already reads the newest block
  assign first_trial = trial_index == 8'd0;
  assign block = first_trial ? complete : frame_block;

  assign memory_enable = write || trial_valid || read_next;

  // read data and window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      read_wait <= read_next;
      sum_ready <= read_wait;
    end
  end

  // The top leaves no trial in the write window. Were one there, its reads
  // would be lost to the write. The SRAM pin registers have no reset of
  // their own, so the check waits for the first reset; reset_seen feeds
  // nothing but the assertion.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_outside_write: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(write && (trial_valid || read_next))
  );

endmodule
