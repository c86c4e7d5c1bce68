// AHB-Lite slave on the fabric clock.
// CTRL and CREDITS live here and answer at once. Table accesses, reads of the
// core registers and STATUS writes become one request at a time to the core:
// its operation, address and data are held in flops that no reset clears, and
// a toggle, synchronized in the core, hands it over. The configuration goes
// first after either reset and after every CTRL or CREDITS write.
module tile_ahb #(
  parameter int SUBBANDS = 4
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_alive,
  input  logic         link_reset_n,
  input  logic         ahb_sel,
  input  logic [13:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,
  output logic         request_toggle,
  output logic [1:0]   request_op,
  output logic [10:0]  request_index,
  output logic [43:0]  request_data,
  input  logic         acknowledge_toggle,
  input  logic [21:0]  response
);

  localparam logic [1:0] OP_CONFIG = 2'd0;
  localparam logic [1:0] OP_TABLE_WRITE = 2'd1;
  localparam logic [1:0] OP_TABLE_READ = 2'd2;
  localparam logic [1:0] OP_REGISTER_READ = 2'd3;
  localparam logic [6:0] OFFSET_LIMIT = 7'd120;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    SEND,
    WAIT,
    CONFIG,
    ERROR
  } state_t;

  state_t      state;
  logic        core_down;
  logic        acknowledge_sync;
  logic        transfer;
  logic        word_access;
  logic        table_space;
  logic        register_space;
  logic        fabric_register;
  logic        status_register;
  logic        core_access;
  logic        accept;
  logic        address_error;
  logic        phase_write;
  logic        phase_table;
  logic [10:0] phase_address;
  logic        word_one;
  logic        first_present;
  logic        second_present;
  logic        offsets_ok;
  logic        half_valid;
  logic [1:0]  half_table;
  logic [7:0]  half_entry;
  logic [21:0] half_data;
  logic        half_match;
  logic        table_word;
  logic        register_write;
  logic        credits_selected;
  logic        data_error;
  logic        hold_half;
  logic        commit;
  logic        read_accept;
  logic        access_ready;
  logic        access_table;
  logic        access_write;
  logic [10:0] access_address;
  logic        enable;
  logic [7:0]  credits;
  logic        config_due;
  logic        busy;
  logic        can_send;
  logic        send_config;
  logic        send_access;
  logic        done;
  logic [31:0] read_data;

  dedisp_sync u_acknowledge (
    .clk   (hclk),
    .rst_n (link_reset_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  // core_alive follows the core reset through two hclk flops, and the
  // handshake reset follows core_alive two edges later on either edge.
  assign core_down = ~core_alive;

  // address decode
  assign transfer = ahb_sel & ahb_trans[1] & ahb_ready;
  assign word_access = ahb_size == 3'd2 && ahb_addr[1:0] == 2'd0;
  assign table_space = ~ahb_addr[13];
  assign register_space = ahb_addr[13] && ahb_addr[12:5] == '0;
  assign fabric_register = register_space && ahb_addr[4:3] == 2'd0;
  assign status_register = register_space && ahb_addr[4:2] == 3'd2;
  assign core_access = table_space | (register_space & ~fabric_register & (~ahb_write | status_register));
  assign accept = state == IDLE && transfer;
  assign address_error = ~(word_access & (table_space | register_space)) | (core_access & core_down);

  // table words
  // Word 0 carries subbands 0 and 1, word 1 subbands 2 and 3, and only the
  // offsets of subbands that exist are checked.
  assign word_one = phase_address[0];
  assign first_present = ~word_one || SUBBANDS > 2;
  assign second_present = ~word_one || SUBBANDS > 3;
  assign offsets_ok = (~first_present || ahb_wdata[10:4] <= OFFSET_LIMIT)
                   && (~second_present || ahb_wdata[21:15] <= OFFSET_LIMIT);
  assign half_match = half_valid && half_table == phase_address[10:9] && half_entry == phase_address[8:1];

  assign table_word = state == WRITE_DATA && phase_table;
  assign register_write = state == WRITE_DATA && !phase_table;
  assign credits_selected = phase_address[0];
  assign data_error = table_word & (~offsets_ok | (word_one & ~half_match));
  assign hold_half = table_word & ~word_one & offsets_ok;
  assign commit = table_word & word_one & offsets_ok & half_match;

  // transfer state
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      phase_write <= 1'b0;
      phase_table <= 1'b0;
      phase_address <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          if (accept) begin
            phase_write <= ahb_write;
            phase_table <= table_space;
            phase_address <= ahb_addr[12:2];
            if (address_error) begin
              state <= ERROR;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
            end else if (ahb_write && (table_space || fabric_register)) begin
              state <= WRITE_DATA;
              ahb_readyout <= 1'b0;
            end else if (core_access) begin
              state <= send_access ? WAIT : SEND;
              ahb_readyout <= 1'b0;
            end
          end
        end

        WRITE_DATA: begin
          if (data_error) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
          end else if (commit) begin
            state <= send_access ? WAIT : SEND;
          end else if (register_write && !core_down) begin
            state <= CONFIG;
          end else begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
          end
        end

        SEND: begin
          if (core_down) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
          end else if (send_access) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!core_alive) begin
            state <= ERROR;
            ahb_resp <= 1'b1;
          end else if (done) begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
          end
        end

        // A CTRL or CREDITS write ends once the core has the new value, or at
        // once if the core is in reset, since it gets the value on release.
        CONFIG: begin
          if (core_down || (!config_due && (!busy || done))) begin
            state <= IDLE;
            ahb_readyout <= 1'b1;
          end
        end

        // second cycle of an ERROR response
        default: begin
          state <= IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      read_data <= '0;
    end else if (accept && !address_error && !ahb_write && fabric_register) begin
      read_data <= ahb_addr[2] ? 32'(credits) : 32'(enable);
    end else if (state == WAIT && done && !phase_write) begin
      read_data <= 32'(response);
    end
  end

  assign ahb_rdata = read_data;

  // fabric registers
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b0;
      credits <= 8'd8;
    end else if (register_write && !credits_selected) begin
      enable <= ahb_wdata[0];
    end else if (register_write) begin
      credits <= ahb_wdata[7:0];
    end
  end

  // held first half of a table entry
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      half_valid <= 1'b0;
    end else if (core_down || (accept && address_error) || data_error || commit) begin
      half_valid <= 1'b0;
    end else if (hold_half) begin
      half_valid <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (hold_half) begin
      half_table <= phase_address[10:9];
      half_entry <= phase_address[8:1];
      half_data <= ahb_wdata[21:0];
    end
  end

  // requests to the core
  // A read goes out from its address phase and a table write from its data
  // phase where the handshake is free, otherwise from SEND. A STATUS write
  // always goes from SEND, in its data phase, as a register read.
  assign read_accept = accept & ~address_error & core_access & ~ahb_write;
  assign access_ready = read_accept | commit | (state == SEND);
  assign access_table = accept ? table_space : phase_table;
  assign access_write = accept ? 1'b0 : phase_write;
  assign access_address = accept ? ahb_addr[12:2] : phase_address;

  assign can_send = ~busy & link_reset_n & core_alive;
  assign send_config = can_send & config_due;
  assign send_access = can_send & ~config_due & access_ready;
  assign done = busy & core_alive & (acknowledge_sync == request_toggle);

  // These two are cleared with the handshake, on hclk edges, so that no reset
  // can open the request flops between edges while the core still reads them.
  always_ff @(posedge hclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      config_due <= 1'b1;
      busy <= 1'b0;
    end else begin
      config_due <= ~core_alive | register_write | (config_due & ~send_config);
      busy <= (busy & core_alive & ~done) | send_config | send_access;
    end
  end

  // Held request. Neither reset clears it, so the core can finish a request
  // that it has taken whatever the fabric does meanwhile. Bit 24 carries the
  // clear of a STATUS write. It is masked for reads, which go out in their
  // address phase while the bus still holds the previous transfer's data.
  always_ff @(posedge hclk) begin
    if (send_config) begin
      request_op <= OP_CONFIG;
      request_data <= 44'({credits, enable});
    end else if (send_access) begin
      request_op <= !access_table ? OP_REGISTER_READ : access_write ? OP_TABLE_WRITE : OP_TABLE_READ;
      request_index <= access_address;
      request_data <= {ahb_wdata[21:3], ahb_wdata[2] & access_write, ahb_wdata[1:0], half_data};
    end
  end

  always_ff @(posedge hclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      request_toggle <= 1'b0;
    end else if (send_config || send_access) begin
      request_toggle <= ~request_toggle;
    end
  end

endmodule
