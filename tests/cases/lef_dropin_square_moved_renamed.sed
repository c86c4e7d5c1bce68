# ch_valid one track up the west edge of dedisp_tile_square, and so_credit renamed
/^  PIN ch_valid$/,/^  END ch_valid$/s/RECT  0 1088\.54 0\.72 1088\.74 ;/RECT  0 1089.02 0.72 1089.22 ;/
s/^\(  PIN\|  END\) so_credit$/\1 so_credit_n/
