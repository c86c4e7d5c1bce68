// Core, handshake and fabric resets of the tile
module tile_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_alive,
  output logic link_core_reset_n,
  output logic link_fabric_reset_n
);

  logic link_core_source_n;
  logic core_alive_stage1;
  logic core_alive_stage2;
  logic link_fabric_stage1;
  logic link_fabric_stage2;

  // The core reset has no asynchronous path, so that the table SRAM pins
  // and the partitions see it only on clock edges.
  dedisp_reset_sync_clocked u_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // core state seen from the fabric
  // No reset, so that it changes only on hclk edges and only with the core.
  always_ff @(posedge hclk) begin
    core_alive_stage1 <= core_reset_n;
    core_alive_stage2 <= core_alive_stage1;
  end

  assign core_alive = core_alive_stage2;

  // handshake, fabric side
  // It asserts and releases on hclk edges, two edges after the fabric sees
  // the core down or hresetn falls. The fabric has then stopped looking at
  // the acknowledge before either side of the handshake is cleared.
  always_ff @(posedge hclk) begin
    link_fabric_stage1 <= hresetn & core_alive;
    link_fabric_stage2 <= link_fabric_stage1;
  end

  // Scan resets each side of the handshake from the port of its own domain.
  // Out of scan, hresetn also holds the core side in reset from the moment it
  // falls. hresetn clears the slave between hclk edges, so a request sent at
  // the next edge may be loaded half way, and the core would take it three clk
  // edges after its synchronizer first sees it. The core side, cleared at once
  // and released only after the fabric side has cleared its toggle, takes no
  // request sent at or after the edge where hresetn falls.
  assign link_fabric_reset_n = test_mode ? hresetn : link_fabric_stage2;
  assign link_core_source_n = test_mode ? rst_n : link_fabric_stage2 & hresetn;

  // handshake, core side, held in reset by the fabric side and by hresetn
  dedisp_reset_sync u_link_core (
    .clk       (clk),
    .rst_in_n  (link_core_source_n),
    .test_mode (test_mode),
    .rst_out_n (link_core_reset_n)
  );

endmodule
