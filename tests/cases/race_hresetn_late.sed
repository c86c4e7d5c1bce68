# The core side of the handshake is held in reset by the fabric side alone, so hresetn reaches it two hclk edges late
s/^  assign link_core_source_n = test_mode ? rst_n : link_fabric_stage2 & hresetn;$/  assign link_core_source_n = test_mode ? rst_n : link_fabric_stage2;/
