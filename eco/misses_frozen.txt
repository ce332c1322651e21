restart  the release 1.1 run holds bad frames whose pi_eof falls on an odd beat count (design review D3) and pi_sof cuts 20 to 25 beats into the tail of a frame (D4), which the frozen RTL fails
tail_restart  a bad frame right after a well-formed frame restarts the column pass's tail schedule (design review D5)
first_line_cut  a bad frame that ends while the gap sequence of the frame before runs gets its result about 360 cycles after its end (design review D6)
double_cut  two bad frames that end while one gap sequence runs get one result, so later frame numbers fall behind (design review D7)
