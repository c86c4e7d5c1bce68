# One flip-flop of the partition's first chain with its scan enable tied low, which the chain trace cannot see
/^ *sg13g2_sdf[a-z0-9_]* \\g_subband\[0\]\.u_subband\.first_word\[0\]\$_/,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
