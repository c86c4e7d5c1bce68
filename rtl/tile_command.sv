// Core side of the register port.
// A request arrives as a toggle from the fabric with its operation, address
// and data held in fabric flops. The core carries it out once (table write or
// read, configuration, status or counter read), leaves any read data in the
// response register, and returns the toggle. A STATUS write arrives as a
// register read with bit 2 of its data in request_data[24].
module tile_command (
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                link_reset_n,
  input  logic                request_toggle,
  input  logic [1:0]          request_op,
  input  logic [10:0]         request_index,
  input  logic [43:0]         request_data,
  output logic                acknowledge_toggle,
  output logic [21:0]         response,
  output logic                access_valid,
  output logic                access_write,
  output logic [1:0]          access_table,
  output logic [7:0]          access_entry,
  output logic [43:0]         access_data,
  input  logic                access_grant,
  input  logic [3:0][43:0]    table_data,
  output logic                config_valid,
  output logic                config_enable,
  output logic [7:0]          config_credits,
  input  logic                frame_active,
  input  logic                warm,
  input  logic                credit_error,
  output logic                credit_clear,
  input  logic [15:0]         short_spectra,
  input  logic [15:0]         stray_beats,
  input  logic [15:0]         frames_skipped,
  input  logic [15:0]         frames_truncated,
  input  logic [15:0]         blocks
);

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_TABLE_WRITE = 2'd1;
  localparam logic [1:0] OP_TABLE_READ = 2'd2;
  localparam logic [1:0] OP_REGISTER_READ = 2'd3;

  logic        request_sync;
  logic        request_open;
  logic        request_seen;
  logic        request_ready;
  logic        start;
  logic        busy;
  logic        register_read;
  logic        table_start;
  logic        table_pending;
  logic [2:0]  read_stage;
  logic        complete;
  logic        word;
  logic [21:0] register_value;
  logic [43:0] entry;

  dedisp_sync u_request (
    .clk   (clk),
    .rst_n (link_reset_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  // A reset of the handshake asserts between edges and may be caught half
  // way by the two flops below, which have no handshake reset. Each gets a
  // whole cycle to settle, a request counts only if it is still open a cycle
  // after it was seen, and the SRAM pins see only the settled start.
  assign request_open = request_sync ^ acknowledge_toggle;
  assign busy = table_pending | (|read_stage);

  always_ff @(posedge clk) begin
    request_seen <= request_open;
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request_ready <= 1'b0;
    end else begin
      request_ready <= request_seen & request_open & ~busy & ~request_ready;
    end
  end

  assign start = request_ready;

  // operations
  assign config_valid = start && request_op == OP_CONFIG;
  assign register_read = start && request_op == OP_REGISTER_READ;
  assign table_start = start && (request_op == OP_TABLE_WRITE || request_op == OP_TABLE_READ);
  assign credit_clear = register_read & request_data[24];

  assign config_enable = request_data[0];
  assign config_credits = request_data[8:1];

  // table access, waiting for an edge without a trial read
  assign access_valid = table_start | table_pending;
  assign access_write = request_op == OP_TABLE_WRITE;
  assign access_table = request_index[10:9];
  assign access_entry = request_index[8:1];
  assign access_data = request_data;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      table_pending <= 1'b0;
      read_stage <= '0;
    end else begin
      table_pending <= access_valid & ~access_grant;
      read_stage <= {read_stage[1:0], access_grant & ~access_write};
    end
  end

  // response
  always_comb begin
    case (request_index[2:0])
      3'd2:    register_value = 22'({credit_error, warm, frame_active});
      3'd3:    register_value = 22'(short_spectra);
      3'd4:    register_value = 22'(stray_beats);
      3'd5:    register_value = 22'(frames_skipped);
      3'd6:    register_value = 22'(frames_truncated);
      3'd7:    register_value = 22'(blocks);
      default: register_value = '0;
    endcase
  end

  assign word = request_index[0];
  assign entry = table_data[access_table];

  always_ff @(posedge clk) begin
    if (register_read) begin
      response <= register_value;
    end else if (read_stage[2]) begin
      response <= word ? entry[43:22] : entry[21:0];
    end
  end

  // acknowledge
  // The toggle copies the synchronized request rather than inverting, so a
  // request cut off by a handshake reset is never acknowledged afterwards.
  assign complete = config_valid | register_read | (access_grant & access_write) | read_stage[2];

  always_ff @(posedge clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (complete) begin
      acknowledge_toggle <= request_sync;
    end
  end

endmodule
