// Final adder and search output.
// The partial sums of the four partitions are registered as they arrive,
// eight edges after the table read, and added into four 12-bit sums that are
// registered at the output pins one edge later. The trial index follows in a
// separate pipe, which also gates the partial-sum flops. Each stage of the
// index pipe is clocked only when the stage before holds a trial.
module tile_adder (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                test_en,
  input  logic                trial_valid,
  input  logic [7:0]          trial_index,
  input  logic [3:0]          psum_valid,
  input  logic [3:0][39:0]    psum_data,
  output logic                so_valid,
  output logic [7:0]          so_trial,
  output logic [47:0]         so_sum
);

  // pipe registers loaded at edges 2 to 8 after the table read, the valid
  // bit only up to edge 7 where it opens the partial-sum flops
  localparam int FIRST = 2;
  localparam int LAST = 8;

  logic [LAST-1:FIRST]    pipe_valid;
  logic [LAST:FIRST][7:0]  pipe_index;
  logic [3:0]             partial_valid;
  logic [3:0][39:0]       partial_data;
  logic                   partial_clk;
  logic                   sum_valid;
  logic [3:0][11:0]       sum;
  logic                   output_clk;

  // trial pipe
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[LAST-2:FIRST], trial_valid};
    end
  end

  for (genvar s = FIRST; s <= LAST; s++) begin : g_stage
    logic load;
    logic stage_clk;

    if (s == FIRST) begin : g_first
      assign load = trial_valid;
    end else begin : g_next
      assign load = pipe_valid[s-1];
    end

    dedisp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_en   (test_en),
      .gated_clk (stage_clk)
    );

    if (s == FIRST) begin : g_first_index
      always_ff @(posedge stage_clk) begin
        pipe_index[s] <= trial_index;
      end
    end else begin : g_next_index
      always_ff @(posedge stage_clk) begin
        pipe_index[s] <= pipe_index[s-1];
      end
    end
  end

  // partial-sum inputs
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      partial_valid <= '0;
    end else begin
      partial_valid <= psum_valid;
    end
  end

  dedisp_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (pipe_valid[LAST-1]),
    .test_en   (test_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_data <= psum_data;
  end

  // final adder
  assign sum_valid = &partial_valid;

  for (genvar j = 0; j < 4; j++) begin : g_sample
    assign sum[j] = 12'(partial_data[0][10*j +: 10])
                  + 12'(partial_data[1][10*j +: 10])
                  + 12'(partial_data[2][10*j +: 10])
                  + 12'(partial_data[3][10*j +: 10]);
  end

  // Output registers at the east pins. The trial and sum flops are clocked
  // for a result and on the edge after it, which returns them to zero.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      so_valid <= 1'b0;
    end else begin
      so_valid <= sum_valid;
    end
  end

  dedisp_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sum_valid || so_valid),
    .test_en   (test_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      so_trial <= '0;
      so_sum <= '0;
    end else begin
      so_trial <= sum_valid ? pipe_index[LAST] : '0;
      so_sum <= sum_valid ? sum : '0;
    end
  end

endmodule
