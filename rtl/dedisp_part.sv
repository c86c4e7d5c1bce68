// Hardened partition of the dedispersion tile
//
// The partition takes its quarter of each spectrum from the sample bus, and
// each of its subbands forms 16 drift sums per spectrum and keeps them in
// its SRAM ring. For every trial on the trial bus the subbands read one
// four-sample window each, and the windows are added into four partial
// sums. Every functional port is registered at the boundary.
module dedisp_part #(
  parameter int SUBBANDS = dedisp_pkg::SUBBANDS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  smp_valid,
  input  logic [31:0]           smp_data,
  input  logic                  trl_valid,
  input  logic [7:0]            trl_index,
  input  logic [4*SUBBANDS-1:0] trl_drift,
  input  logic [7*SUBBANDS-1:0] trl_offset,
  output logic                  psum_valid,
  output logic [39:0]           psum_data,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  logic                       test_en;
  logic                       sample_valid;
  logic [31:0]                sample_beat;
  logic [31:0]                previous_beat;
  logic                       trial_valid;
  logic [7:0]                 trial_index;
  logic [4*SUBBANDS-1:0]      trial_drift;
  logic [7*SUBBANDS-1:0]      trial_offset;
  logic [SUBBANDS-1:0]        front_enable;
  logic [SUBBANDS-1:0]        back_enable;
  logic [1:0]                 sample;
  logic [3:0]                 word;
  logic                       memory_enable;
  logic                       write_window;
  logic                       write;
  logic [8:0]                 write_address;
  logic                       read_next;
  logic                       read_wait;
  logic [4:0]                 block;
  logic                       sum_ready;
  logic [SUBBANDS-1:0][31:0]  windows;
  logic [3:0][9:0]            totals;
  logic                       sample_clk;
  logic                       previous_clk;
  logic                       trial_clk;
  logic                       sum_clk;

  assign test_en = scan_en || test_mode;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // Sample bus, with the beat before kept for the low channels of a subband.
  // The beats are clocked only when valid, since the tree reads them only
  // within a spectrum's burst of release beats.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  dedisp_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (smp_valid),
    .test_en   (test_en),
    .gated_clk (sample_clk)
  );

  dedisp_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .test_en   (test_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_beat <= '0;
    end else begin
      sample_beat <= smp_data;
    end
  end

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_beat <= '0;
    end else begin
      previous_beat <= sample_beat;
    end
  end

  // Trial bus, without reset because it drives the SRAM pins through the
  // start sample. The top holds trl_valid low in reset. The trial's fields
  // are clocked only with a valid trial.
  always_ff @(posedge clk) begin
    trial_valid <= trl_valid;
  end

  dedisp_clock_gate u_trial_gate (
    .clk       (clk),
    .enable    (trl_valid),
    .test_en   (test_en),
    .gated_clk (trial_clk)
  );

  always_ff @(posedge trial_clk) begin
    trial_index <= trl_index;
    trial_drift <= trl_drift;
    trial_offset <= trl_offset;
  end

  part_control #(
    .SUBBANDS (SUBBANDS)
  ) u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .sample_valid  (sample_valid),
    .trial_valid   (trial_valid),
    .trial_index   (trial_index),
    .front_enable  (front_enable),
    .back_enable   (back_enable),
    .sample        (sample),
    .word          (word),
    .memory_enable (memory_enable),
    .write_window  (write_window),
    .write         (write),
    .write_address (write_address),
    .read_next     (read_next),
    .read_wait     (read_wait),
    .block         (block),
    .sum_ready     (sum_ready)
  );

  // subband s takes release beats 2s and 2s + 1
  for (genvar s = 0; s < SUBBANDS; s++) begin : g_subband
    part_subband u_subband (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_en       (test_en),
      .front_enable  (front_enable[s]),
      .back_enable   (back_enable[s]),
      .sample        (sample),
      .word          (word),
      .low_channels  (previous_beat),
      .high_channels (sample_beat),
      .memory_enable (memory_enable),
      .write_window  (write_window),
      .write         (write),
      .write_address (write_address),
      .trial_valid   (trial_valid),
      .read_next     (read_next),
      .read_wait     (read_wait),
      .block         (block),
      .drift         (trial_drift[4*s +: 4]),
      .offset        (trial_offset[7*s +: 7]),
      .window        (windows[s])
    );
  end

  // subband sums
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      totals[j] = '0;
      for (int s = 0; s < SUBBANDS; s++) begin
        totals[j] = totals[j] + 10'(windows[s][8*j +: 8]);
      end
    end
  end

  // Partial-sum bus. The data flops are clocked for a sum and on the edge
  // after it, which returns the bus to zero as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= sum_ready;
    end
  end

  dedisp_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_ready || psum_valid),
    .test_en   (test_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_data <= '0;
    end else begin
      psum_data <= sum_ready ? totals : '0;
    end
  end

endmodule
