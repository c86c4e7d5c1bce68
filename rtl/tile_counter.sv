// Saturating event counter for the status registers, clocked only on a count
module tile_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        increment,
  output logic [15:0] value
);

  logic count;
  logic count_clk;

  assign count = increment && value != 16'hFFFF;

  dedisp_clock_gate u_gate (
    .clk       (clk),
    .enable    (count),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  // The count stays in the data path too, since test mode opens the gate.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else if (count) begin
      value <= value + 16'd1;
    end
  end

endmodule
