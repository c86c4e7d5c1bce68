// Trial tables and trial-bus launch.
// Each partition has its own table SRAM, read by the sequencer for every
// trial and otherwise free for the register port, which takes any edge that
// the sequencer leaves. Read data goes straight into flops at the SRAM pins,
// and the trial buses are launched from those one edge later.
module tile_tables #(
  parameter int SUBBANDS = 4
) (
  input  logic                          clk,
  input  logic                          core_reset_n,
  input  logic                          test_en,
  input  logic                          read_next,
  input  logic [7:0]                    index_next,
  input  logic                          raise_next,
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [1:0]                    access_table,
  input  logic [7:0]                    access_entry,
  input  logic [43:0]                   access_data,
  output logic                          access_grant,
  output logic [3:0][43:0]              table_data,
  output logic                          trial_valid,
  output logic [7:0]                    trial_index,
  output logic [3:0]                    trl_valid,
  output logic [3:0][7:0]               trl_index,
  output logic [3:0][4*SUBBANDS-1:0]    trl_drift,
  output logic [3:0][7*SUBBANDS-1:0]    trl_offset
);

  localparam int ENTRY_BITS = 11 * SUBBANDS;

  logic [3:0]                  sram_enable;
  logic [3:0]                  sram_write;
  logic [3:0][7:0]             sram_addr;
  logic [ENTRY_BITS-1:0]       sram_wdata;
  logic [3:0][47:0]            sram_rdata;
  logic [3:0][ENTRY_BITS-1:0]  read_data;
  logic                        write_grant;
  logic                        write_clk;
  logic                        sequencer_read;
  logic                        capture;
  logic                        capture_clk;
  logic                        trial_read;
  logic [7:0]                  read_index;
  logic                        launch_clk;
  logic                        index_clk;
  logic                        trial_clk;
  logic [2:0]                  raise_stage;

  assign access_grant = access_valid & ~read_next;
  assign write_grant = access_grant & access_write;

  // SRAM pin registers
  // They have no reset and load only on clock edges, so no reset of either
  // domain can change an SRAM input between edges.
  // The address flops are clocked only for an access of their table.
  for (genvar t = 0; t < 4; t++) begin : g_pins
    logic selected;
    logic address_clk;

    assign selected = access_grant && access_table == 2'(t);

    always_ff @(posedge clk) begin
      sram_enable[t] <= read_next | selected;
      sram_write[t] <= selected & access_write;
    end

    dedisp_clock_gate u_address_gate (
      .clk       (clk),
      .enable    (read_next | selected),
      .test_en   (test_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      sram_addr[t] <= read_next ? index_next : access_entry;
    end
  end

  dedisp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_grant),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= access_data[ENTRY_BITS-1:0];
  end

  // macros
  for (genvar t = 0; t < 4; t++) begin : g_table
    dedisp_sram_256x48 u_sram (
      .clk   (clk),
      .enable (sram_enable[t]),
      .write (sram_write[t]),
      .addr  (sram_addr[t]),
      .wdata (48'(sram_wdata)),
      .rdata (sram_rdata[t])
    );
  end

  // trial pipe to the read data
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sequencer_read <= 1'b0;
      trial_read <= 1'b0;
      trial_valid <= 1'b0;
      capture <= 1'b0;
    end else begin
      sequencer_read <= read_next;
      trial_read <= sequencer_read;
      trial_valid <= trial_read;
      capture <= |(sram_enable & ~sram_write);
    end
  end

  // offset raise beside the read
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      raise_stage <= '0;
    end else begin
      raise_stage <= {raise_stage[1:0], raise_next & read_next};
    end
  end

  // trial index beside the read, one stage a clock gate
  dedisp_clock_gate u_index_gate (
    .clk       (clk),
    .enable    (sequencer_read),
    .test_en   (test_en),
    .gated_clk (index_clk)
  );

  dedisp_clock_gate u_trial_gate (
    .clk       (clk),
    .enable    (trial_read),
    .test_en   (test_en),
    .gated_clk (trial_clk)
  );

  always_ff @(posedge index_clk) begin
    read_index <= sram_addr[0];
  end

  always_ff @(posedge trial_clk) begin
    trial_index <= read_index;
  end

  // read data, flops at the SRAM pins
  dedisp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_en   (test_en),
    .gated_clk (capture_clk)
  );

  for (genvar t = 0; t < 4; t++) begin : g_capture
    always_ff @(posedge capture_clk) begin
      read_data[t] <= sram_rdata[t][ENTRY_BITS-1:0];
    end

    assign table_data[t] = 44'(read_data[t]);
  end

  // trial-bus launch
  dedisp_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (trial_valid),
    .test_en   (test_en),
    .gated_clk (launch_clk)
  );

  for (genvar p = 0; p < 4; p++) begin : g_launch
    always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        trl_valid[p] <= 1'b0;
      end else begin
        trl_valid[p] <= trial_valid;
      end
    end

    always_ff @(posedge launch_clk) begin
      trl_index[p] <= trial_index;
    end

    for (genvar s = 0; s < SUBBANDS; s++) begin : g_subband
      // A raised offset reads one block back. Offsets stop at 120, so it
      // never wraps.
      always_ff @(posedge launch_clk) begin
        trl_drift[p][4*s +: 4] <= read_data[p][11*s +: 4];
        trl_offset[p][7*s +: 7] <= read_data[p][11*s+4 +: 7] + {4'd0, raise_stage[2], 2'd0};
      end
    end
  end

endmodule
