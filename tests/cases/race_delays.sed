# Delays of a laid-out register port, for the fabric-reset race bench. The toggle, operation and data
# flops of the held request see the slave's cleared state 0.5 ns later than the index flops, and the
# handshake reset reaches the core side 1 ns after it leaves the fabric.
s/^  assign link_core_source_n = /  assign #1 link_core_source_n = /
/^  \/\/ Held request\. Neither reset clears it/i\
  logic        send_config_late;\
  logic        send_access_late;\
  logic        access_table_late;\
  logic        access_write_late;\
  logic [7:0]  credits_late;\
  logic        enable_late;\
\
  assign #0.5 send_config_late = send_config;\
  assign #0.5 send_access_late = send_access;\
  assign #0.5 access_table_late = access_table;\
  assign #0.5 access_write_late = access_write;\
  assign #0.5 credits_late = credits;\
  assign #0.5 enable_late = enable;\

/^  always_ff @(posedge hclk) begin$/{
  N
  /if (send_config) begin/{
    s/^.*$/  always_ff @(posedge hclk) begin\
    if (send_access) begin\
      request_index <= access_address;\
    end\
  end\
\
  always_ff @(posedge hclk) begin\
    if (send_config_late) begin/
  }
}
s/^      request_data <= 44'({credits, enable});$/      request_data <= 44'({credits_late, enable_late});/
s/^    end else if (send_access) begin$/    end else if (send_access_late) begin/
/^    end else if (send_access_late) begin$/{
  n
  s/^      request_op <= !access_table ? OP_REGISTER_READ : access_write ? OP_TABLE_WRITE : OP_TABLE_READ;$/      request_op <= !access_table_late ? OP_REGISTER_READ : access_write_late ? OP_TABLE_WRITE : OP_TABLE_READ;/
  n
  /^      request_index <= access_address;$/d
}
s/^      request_data <= {ahb_wdata\[21:3\], ahb_wdata\[2\] & access_write, ahb_wdata\[1:0\], half_data};$/      request_data <= {ahb_wdata[21:3], ahb_wdata[2] \& access_write_late, ahb_wdata[1:0], half_data};/
s/^    end else if (send_config || send_access) begin$/    end else if (send_config_late || send_access_late) begin/
