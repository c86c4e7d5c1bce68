# The other order of the same race: the toggle flop sees the slave's cleared state 0.5 ns later than
# the operation, index and data flops, so it can flip while they keep the request before. The
# handshake reset reaches the core side 1 ns after it leaves the fabric.
s/^  assign link_core_source_n = /  assign #1 link_core_source_n = /
/^  \/\/ Held request\. Neither reset clears it/i\
  logic        send_config_late;\
  logic        send_access_late;\
\
  assign #0.5 send_config_late = send_config;\
  assign #0.5 send_access_late = send_access;\

s/^    end else if (send_config || send_access) begin$/    end else if (send_config_late || send_access_late) begin/
