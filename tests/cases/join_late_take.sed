# A pending block is taken only once the running frame's flag has dropped, two edges after its last read
s/^  assign frame_free = ~frame_running | trial_done;$/  assign frame_free = ~frame_running;/
