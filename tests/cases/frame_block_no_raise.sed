# No frame has its offsets raised, so a frame whose trial 0 follows the next completion reads that block
s/raise_stage\[1:0\], raise_next & read_next}/raise_stage[1:0], 1'b0}/
