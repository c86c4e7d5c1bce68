// Wexford-DEDISP tile: 256 dispersion-measure trials of one beam.
// The framer hands each band quarter to its partition, the sequencer walks
// the trial tables and sends each partition its drifts and offsets, and the
// final adder sums the four partial sums into one output beat per trial. The
// register port on the fabric clock loads the tables and the configuration.
module dedisp_tile #(
  parameter int SUBBANDS = dedisp_pkg::SUBBANDS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ch_valid,
  input  logic         ch_sof,
  input  logic [31:0]  ch_data,
  output logic         so_valid,
  output logic [7:0]   so_trial,
  output logic [47:0]  so_sum,
  input  logic         so_credit,
  input  logic         ahb_sel,
  input  logic [13:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [2:0]   ahb_burst,
  input  logic [3:0]   ahb_prot,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  logic                        core_reset_n;
  logic                        core_alive;
  logic                        link_core_reset_n;
  logic                        link_fabric_reset_n;
  logic                        test_en;
  logic [3:0]                  smp_valid;
  logic [3:0][31:0]            smp_data;
  logic                        spectrum_done;
  logic [15:0]                 short_spectra;
  logic [15:0]                 stray_beats;
  logic                        read_next;
  logic [7:0]                  index_next;
  logic                        raise_next;
  logic                        frame_active;
  logic                        warm;
  logic [15:0]                 frames_skipped;
  logic [15:0]                 frames_truncated;
  logic                        credit_error;
  logic                        credit_clear;
  logic [15:0]                 blocks;
  logic                        config_valid;
  logic                        config_enable;
  logic [7:0]                  config_credits;
  logic                        access_valid;
  logic                        access_write;
  logic [1:0]                  access_table;
  logic [7:0]                  access_entry;
  logic [43:0]                 access_data;
  logic                        access_grant;
  logic [3:0][43:0]            table_data;
  logic                        trial_valid;
  logic [7:0]                  trial_index;
  logic [3:0]                  trl_valid;
  logic [3:0][7:0]             trl_index;
  logic [3:0][4*SUBBANDS-1:0]  trl_drift;
  logic [3:0][7*SUBBANDS-1:0]  trl_offset;
  logic [3:0]                  psum_valid;
  logic [3:0][39:0]            psum_data;
  logic                        request_toggle;
  logic [1:0]                  request_op;
  logic [10:0]                 request_index;
  logic [43:0]                 request_data;
  logic                        acknowledge_toggle;
  logic [21:0]                 response;

  assign test_en = scan_en | test_mode;

  tile_reset u_reset (
    .clk                 (clk),
    .hclk                (hclk),
    .rst_n               (rst_n),
    .hresetn             (hresetn),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .core_alive          (core_alive),
    .link_core_reset_n   (link_core_reset_n),
    .link_fabric_reset_n (link_fabric_reset_n)
  );

  // stream input
  tile_framer #(
    .SUBBANDS (SUBBANDS)
  ) u_framer (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .test_en       (test_en),
    .ch_valid      (ch_valid),
    .ch_sof        (ch_sof),
    .ch_data       (ch_data),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .spectrum_done (spectrum_done),
    .short_spectra (short_spectra),
    .stray_beats   (stray_beats)
  );

  // trials
  tile_sequencer u_sequencer (
    .clk              (clk),
    .core_reset_n     (core_reset_n),
    .test_en          (test_en),
    .spectrum_done    (spectrum_done),
    .so_credit        (so_credit),
    .config_valid     (config_valid),
    .config_enable    (config_enable),
    .config_credits   (config_credits),
    .credit_clear     (credit_clear),
    .read_next        (read_next),
    .index_next       (index_next),
    .raise_next       (raise_next),
    .frame_active     (frame_active),
    .warm             (warm),
    .frames_skipped   (frames_skipped),
    .frames_truncated (frames_truncated),
    .blocks           (blocks),
    .credit_error     (credit_error)
  );

  tile_tables #(
    .SUBBANDS (SUBBANDS)
  ) u_tables (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .test_en      (test_en),
    .read_next    (read_next),
    .index_next   (index_next),
    .raise_next   (raise_next),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_table (access_table),
    .access_entry (access_entry),
    .access_data  (access_data),
    .access_grant (access_grant),
    .table_data   (table_data),
    .trial_valid  (trial_valid),
    .trial_index  (trial_index),
    .trl_valid    (trl_valid),
    .trl_index    (trl_index),
    .trl_drift    (trl_drift),
    .trl_offset   (trl_offset)
  );

  // partitions, P0 at the north
  dedisp_part u_part0 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .smp_valid  (smp_valid[0]),
    .smp_data   (smp_data[0]),
    .trl_valid  (trl_valid[0]),
    .trl_index  (trl_index[0]),
    .trl_drift  (trl_drift[0]),
    .trl_offset (trl_offset[0]),
    .psum_valid (psum_valid[0]),
    .psum_data  (psum_data[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  dedisp_part u_part1 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .smp_valid  (smp_valid[1]),
    .smp_data   (smp_data[1]),
    .trl_valid  (trl_valid[1]),
    .trl_index  (trl_index[1]),
    .trl_drift  (trl_drift[1]),
    .trl_offset (trl_offset[1]),
    .psum_valid (psum_valid[1]),
    .psum_data  (psum_data[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  dedisp_part u_part2 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .smp_valid  (smp_valid[2]),
    .smp_data   (smp_data[2]),
    .trl_valid  (trl_valid[2]),
    .trl_index  (trl_index[2]),
    .trl_drift  (trl_drift[2]),
    .trl_offset (trl_offset[2]),
    .psum_valid (psum_valid[2]),
    .psum_data  (psum_data[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  dedisp_part u_part3 (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .smp_valid  (smp_valid[3]),
    .smp_data   (smp_data[3]),
    .trl_valid  (trl_valid[3]),
    .trl_index  (trl_index[3]),
    .trl_drift  (trl_drift[3]),
    .trl_offset (trl_offset[3]),
    .psum_valid (psum_valid[3]),
    .psum_data  (psum_data[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[18:16] = '0;

  // output
  tile_adder u_adder (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .test_en      (test_en),
    .trial_valid  (trial_valid),
    .trial_index  (trial_index),
    .psum_valid   (psum_valid),
    .psum_data    (psum_data),
    .so_valid     (so_valid),
    .so_trial     (so_trial),
    .so_sum       (so_sum)
  );

  // register port
  tile_ahb #(
    .SUBBANDS (SUBBANDS)
  ) u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_alive         (core_alive),
    .link_reset_n       (link_fabric_reset_n),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .request_toggle     (request_toggle),
    .request_op         (request_op),
    .request_index      (request_index),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response           (response)
  );

  tile_command u_command (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .link_reset_n       (link_core_reset_n),
    .request_toggle     (request_toggle),
    .request_op         (request_op),
    .request_index      (request_index),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .response           (response),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_table       (access_table),
    .access_entry       (access_entry),
    .access_data        (access_data),
    .access_grant       (access_grant),
    .table_data         (table_data),
    .config_valid       (config_valid),
    .config_enable      (config_enable),
    .config_credits     (config_credits),
    .frame_active       (frame_active),
    .warm               (warm),
    .credit_error       (credit_error),
    .credit_clear       (credit_clear),
    .short_spectra      (short_spectra),
    .stray_beats        (stray_beats),
    .frames_skipped     (frames_skipped),
    .frames_truncated   (frames_truncated),
    .blocks             (blocks)
  );

endmodule
