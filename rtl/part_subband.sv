// One subband: tree engine, word buffer, SRAM ring and trial gather
//
// The tree's sums collect in the word buffer and go to the SRAM a block at a
// time. A trial reads the word that holds its start sample and then the next
// word of the same drift. Both words are captured beside the macro, and the
// four-sample window is cut out of the eight samples they hold.
module part_subband (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          front_enable,
  input  logic          back_enable,
  input  logic [1:0]    sample,
  input  logic [3:0]    word,
  input  logic [31:0]   low_channels,
  input  logic [31:0]   high_channels,
  input  logic          memory_enable,
  input  logic          write_window,
  input  logic          write,
  input  logic [8:0]    write_address,
  input  logic          trial_valid,
  input  logic          read_next,
  input  logic          read_wait,
  input  logic [4:0]    block,
  input  logic [3:0]    drift,
  input  logic [6:0]    offset,
  output logic [31:0]   window
);

  logic [127:0] sums;
  logic [31:0]  write_data;
  logic [6:0]   start;
  logic [8:0]   read_address;
  logic [8:0]   next_address;
  logic [1:0]   shift;
  logic [8:0]   address;
  logic [31:0]  read_data;
  logic [31:0]  first_word;
  logic [23:0]  second_word;
  logic [1:0]   window_shift;
  logic [55:0]  samples;
  logic         trial_clk;
  logic         first_clk;
  logic         second_clk;

  part_tree u_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .front_enable  (front_enable),
    .back_enable   (back_enable),
    .low_channels  (low_channels),
    .high_channels (high_channels),
    .sums          (sums)
  );

  part_words u_words (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .load         (back_enable),
    .write_window (write_window),
    .sample       (sample),
    .sums         (sums),
    .word         (word),
    .write_data   (write_data)
  );

  // start sample of the trial
  assign start = {block, 2'b00} - offset;
  assign read_address = {drift, start[6:2]};

  // Word 1 address and the window position, taken on the trial's edge.
  // The address has no reset because it drives the SRAM pins.
  dedisp_clock_gate u_trial_gate (
    .clk       (clk),
    .enable    (trial_valid),
    .test_en   (test_en),
    .gated_clk (trial_clk)
  );

  always_ff @(posedge trial_clk) begin
    next_address <= {drift, start[6:2] + 5'd1};
  end

  always_ff @(posedge trial_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else begin
      shift <= start[1:0];
    end
  end

  // writes take the port first
  always_comb begin
    if (write) begin
      address = write_address;
    end else if (read_next) begin
      address = next_address;
    end else begin
      address = read_address;
    end
  end

  dedisp_sram_512x32 u_sram (
    .clk    (clk),
    .enable (memory_enable),
    .write  (write),
    .addr   (address),
    .wdata  (write_data),
    .rdata  (read_data)
  );

  // Read capture beside the macro, word 0 on the edge after read_next and
  // word 1 one edge later. Word 1 is kept without its last sample, which no
  // window reaches.
  dedisp_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (read_next),
    .test_en   (test_en),
    .gated_clk (first_clk)
  );

  dedisp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (read_wait),
    .test_en   (test_en),
    .gated_clk (second_clk)
  );

  // read_next stays in the data path too, since test mode opens the gate
  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word <= '0;
      window_shift <= '0;
    end else if (read_next) begin
      first_word <= read_data;
      window_shift <= shift;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_word <= '0;
    end else begin
      second_word <= read_data[23:0];
    end
  end

  // window alignment
  assign samples = {second_word, first_word};
  assign window = samples[8*window_shift +: 32];

endmodule
