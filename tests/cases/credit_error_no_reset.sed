# The credit_error flip-flop of the final netlist with its reset pin tied high, so that it stays unknown after reset
/^ *sg13g2_[a-z0-9_]* \\u_sequencer\.credit_error\$_/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
