// Word buffer of one subband: four samples of the 16 drifts
//
// Slot j takes the tree's sums of the block's spectrum j, each slot on its
// own clock gate. During the write window the word of one drift a cycle is
// picked from the four slots into the register at the SRAM data pins.
module part_words (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_en,
  input  logic          load,
  input  logic          write_window,
  input  logic [1:0]    sample,
  input  logic [127:0]  sums,
  input  logic [3:0]    word,
  output logic [31:0]   write_data
);

  logic [3:0][7:0] selected;
  logic            data_clk;

  for (genvar j = 0; j < 4; j++) begin : g_slot
    logic         slot_clk;
    logic [127:0] held;

    dedisp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load && sample == 2'(j)),
      .test_en   (test_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= sums;
      end
    end

    assign selected[j] = held[8*word +: 8];
  end

  // SRAM data pins, without reset, clocked only in the write window
  dedisp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_window),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= selected;
  end

endmodule
