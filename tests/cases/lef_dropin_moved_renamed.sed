# ch_valid one track up the west edge, and so_credit renamed
/^  PIN ch_valid$/,/^  END ch_valid$/s/RECT  0 1200\.26 0\.72 1200\.46 ;/RECT  0 1200.74 0.72 1200.94 ;/
s/^\(  PIN\|  END\) so_credit$/\1 so_credit_n/
