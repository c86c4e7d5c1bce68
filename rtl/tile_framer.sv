// Stream framer and sample-bus release.
// Valid beats are registered at the pins and written into a spectrum buffer,
// one clock gate per beat. A spectrum is accepted only with all its beats after a
// start-of-spectrum beat, and its band quarters then leave on the four sample
// buses in parallel, one beat per cycle, from the second edge after beat 31.
module tile_framer #(
  parameter int SUBBANDS = 4
) (
  input  logic                  clk,
  input  logic                  core_reset_n,
  input  logic                  test_en,
  input  logic                  ch_valid,
  input  logic                  ch_sof,
  input  logic [31:0]           ch_data,
  output logic [3:0]            smp_valid,
  output logic [3:0][31:0]      smp_data,
  output logic                  spectrum_done,
  output logic [15:0]           short_spectra,
  output logic [15:0]           stray_beats
);

  localparam int BEATS = 8 * SUBBANDS;
  localparam int PART_BEATS = 2 * SUBBANDS;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int RELEASE_BITS = $clog2(PART_BEATS);

  logic                    beat_valid;
  logic                    beat_sof;
  logic [31:0]             beat_data;
  logic                    spectrum_open;
  logic [BEAT_BITS-1:0]    beat_count;
  logic                    beat_first;
  logic                    beat_next;
  logic                    beat_stray;
  logic                    beat_last;
  logic                    beat_write;
  logic [BEAT_BITS-1:0]    write_index;
  logic [BEATS-1:0][31:0]  buffer;
  logic                    release_active;
  logic [RELEASE_BITS-1:0] release_beat;
  logic                    release_clk;
  logic                    beat_clk;

  // pin registers
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ch_valid;
    end
  end

  // A beat's flags and data are read only with beat_valid, so they are
  // clocked only with ch_valid. The data then move on the spectrum buffer's
  // 1,024 data pins only with a valid beat.
  dedisp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (ch_valid),
    .test_en   (test_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_sof <= ch_sof;
    beat_data <= ch_data;
  end

  // beat classification
  assign beat_first = beat_valid & beat_sof;
  assign beat_next = beat_valid & ~beat_sof & spectrum_open;
  assign beat_stray = beat_valid & ~beat_sof & ~spectrum_open;
  assign beat_last = beat_next && beat_count == BEAT_BITS'(BEATS - 1);
  assign beat_write = beat_first | beat_next;
  assign write_index = beat_first ? '0 : beat_count;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      spectrum_open <= 1'b0;
      beat_count <= '0;
    end else if (beat_first) begin
      spectrum_open <= 1'b1;
      beat_count <= BEAT_BITS'(1);
    end else if (beat_next) begin
      spectrum_open <= ~beat_last;
      beat_count <= beat_count + 1'b1;
    end
  end

  tile_counter u_short (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .increment (beat_first & spectrum_open),
    .value     (short_spectra)
  );

  tile_counter u_stray (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .test_en   (test_en),
    .increment (beat_stray),
    .value     (stray_beats)
  );

  // spectrum buffer
  for (genvar k = 0; k < BEATS; k++) begin : g_beat
    logic word_clk;

    dedisp_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_write && write_index == BEAT_BITS'(k)),
      .test_en   (test_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      buffer[k] <= beat_data;
    end
  end

  // release
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_active <= 1'b0;
      release_beat <= '0;
    end else if (beat_last) begin
      release_active <= 1'b1;
      release_beat <= '0;
    end else if (release_active) begin
      release_active <= release_beat != RELEASE_BITS'(PART_BEATS - 1);
      release_beat <= release_beat + 1'b1;
    end
  end

  assign spectrum_done = release_active && release_beat == '0;

  // sample-bus launch
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {4{release_active}};
    end
  end

  dedisp_clock_gate u_release_gate (
    .clk       (clk),
    .enable    (release_active),
    .test_en   (test_en),
    .gated_clk (release_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_launch
    always_ff @(posedge release_clk) begin
      smp_data[p] <= buffer[PART_BEATS * p + int'(release_beat)];
    end
  end

endmodule
