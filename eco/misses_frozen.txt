restart  the release 1.1 run holds bad frames whose pi_eof falls on an odd beat count (design review D3) and pi_sof cuts 20 to 25 beats into the tail of a frame (D4)
tail_restart  bad frames right after a well-formed frame, ended or cut in their first two lines, restart the column pass's tail schedule (design review D5) and move the line-store pointer (D4)
first_line_cut  frames that wait for a running gap sequence at the boundaries of the rule, and second cuts that reach the pointer hold for the last row, meet D4 in the pixels and D7 in the frame numbers
double_cut  frames that join a waiting gap sequence are not counted (design review D7), and the cuts meet D4 in the pixels
