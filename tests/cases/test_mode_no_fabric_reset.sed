# In test mode hresetn no longer resets the fabric side of the handshake, so no configuration follows it
s/^  assign link_fabric_reset_n = test_mode ? hresetn : link_fabric_stage2;$/  assign link_fabric_reset_n = test_mode ? 1'b1 : link_fabric_stage2;/
