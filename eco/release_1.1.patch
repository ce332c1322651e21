Release 1.1, design review D3 and D4: the gradient unit's even-word enable counts from the
line start, and a line start does not move the line-store pointer onto a store that a scheduled
row has yet to read. The restart run takes the sequences that only the fixed RTL passes.

diff --git a/model/gen_cases.py b/model/gen_cases.py
index d821f2f..1fa8ce3 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -63,7 +63,8 @@ def start(pos_h=round(4 * EDGE_ROW), pos_v=2000):
 # line. Both are bad frames: their pixels and votes are undefined, and of
 # their result only what a rejected frame keeps (angle and offsets), the frame
 # number and the flags are checked. They are blank, so that the flags do not
-# depend on how the design votes in a broken stream.
+# depend on how the design votes in a broken stream. An early pi_eof before
+# line 3 also leaves the frame short of 4 lines.
 
 FAULT_CUT = 4
 FAULT_EARLY_EOF = 5
@@ -89,8 +90,8 @@ class CaseScenario(dsr.Scenario):
                 raise ValueError("the cut lies outside the frame")
             taken = index
         else:
-            if index >= command.lines * BEATS or command.fault_beat == BEATS - 1 or command.fault_line < 3:
-                raise ValueError("the early pi_eof must be on a beat of line 3 or later that is not its last")
+            if index >= command.lines * BEATS or command.fault_beat == BEATS - 1 or command.fault_line < 1:
+                raise ValueError("the early pi_eof must be on a beat of line 1 or later that is not its last")
             taken = index + 1
         if command.check_px:
             raise ValueError("the output of a bad frame is undefined")
@@ -102,6 +103,8 @@ class CaseScenario(dsr.Scenario):
         # a pi_sof inside the frame or a pi_eof off the last beat is a marker
         # error; the lines before it stay within MAX_LINES
         errors = dsr.STATUS_MARKER
+        if command.fault == FAULT_EARLY_EOF and command.fault_line < 3:
+            errors |= dsr.STATUS_OVER_HEIGHT
         if (taken + BEATS - 1) // BEATS > self.core.shadow.max_lines:
             raise ValueError("a cut or early-ending frame must stay within MAX_LINES")
         if not self.first_after_reset and command.gap < 256:
@@ -335,23 +338,22 @@ SETTING_DEFAULTS = [(address, default) for address, (_, default) in dsr.SETTING_
 # its output is defined, and so is that of the next well-formed frame.
 #
 # Frame A (8 lines of noise, a manual angle so that pass 2 takes the row above
-# for the left half of every row) ends at edge E. Frame B starts at E + 1 and is
-# cut `cut` beats into its line 1 by the pi_sof of frame C. The line-store
-# pointer advances at every line start, so C's row 0 goes into the store of A's
-# row 6, which A's last output row reads, one word on every even beat, from 26
-# cycles (the start delay of the column pass) after the start of the line that
-# would have followed A. Each word of C's row 0 is then written cut - 25 cycles
-# after that read. A cut of 25 or less makes the RTL itself read the word in
-# the cycle of its write or after it (see early_tail).
+# for the left half of every row) ends at edge E. Bad frames follow with gap 0,
+# each cut at a line and beat of its own by the pi_sof of the next, and the last
+# of them runs its 4 lines. A's row 6 starts its line-store reads near beat 26
+# of the first line after A, and row 7 near beat 26 of the second, one word on
+# every even beat. The first lines of the bad frames must not overwrite A's
+# rows 5 to 7 before those reads, nor meet them.
 RESTART_CUT = 26
 
 
-def restart_tail(cut, gap_beat=None):
-    """frames B and C after the frame A that precedes them, and the next frame, which is an A for the next call"""
-    c_fault = {} if gap_beat is None else dict(fault=dsr.FAULT_VALID_GAP, fault_line=0, fault_beat=gap_beat)
-    return [bad(blank(4), gap=0, fault=FAULT_CUT, fault_line=1, fault_beat=cut),
-            bad(blank(4), gap=0, **c_fault),
-            Frame(frames.noise_frame(8, level=120, noise=40.0, seed=51 + cut), gap=300)]
+def restart_tail(cuts, gap_beat=None, seed=None):
+    """the bad frames after a frame A, and the next well-formed frame, which is an A for the next call"""
+    last_fault = {} if gap_beat is None else dict(fault=dsr.FAULT_VALID_GAP, fault_line=0, fault_beat=gap_beat)
+    commands = [bad(blank(4), gap=0, fault=FAULT_CUT, fault_line=line, fault_beat=beat) for line, beat in cuts]
+    seed = 51 + cuts[-1][1] if seed is None else seed
+    return commands + [bad(blank(4), gap=0, **last_fault),
+                       Frame(frames.noise_frame(8, level=120, noise=40.0, seed=seed), gap=300)]
 
 
 def restart_start():
@@ -359,48 +361,93 @@ def restart_start():
                       Frame(frames.noise_frame(8, level=120, noise=40.0, seed=50), gap=300)]
 
 
-def restart():
-    """mid-line pi_sof in the tail of a well-formed frame
+TAIL_CUTS = (19, 20, 25, 26)
+
+
+def tail_cuts():
+    """mid-line pi_sof in the tail of a well-formed frame A
 
-    First with C's words written one cycle after A's last row reads them, on
-    the odd beat, when pass 2 reads nothing. Then with the cut one beat
-    earlier and one cycle with pi_valid low after C's first beat, so that C's
-    words still come one cycle after the reads: the line-store word address
-    must follow C's beats, not its cycles.
+    The first pi_sof comes RESTART_CUT beats into the second line after A.
+    The next comes one beat earlier, with one cycle of pi_valid low after the
+    new frame's first beat, so that the new frame's line-store words follow its
+    beats and not its cycles. Then the cuts of TAIL_CUTS in that line, around
+    the start of the reads of A's row 7.
     """
-    commands = restart_start() + restart_tail(RESTART_CUT) + restart_tail(RESTART_CUT - 1, gap_beat=1)
+    commands = restart_start() + restart_tail([(1, RESTART_CUT)]) + restart_tail([(1, RESTART_CUT - 1)], gap_beat=1)
+    for cut in TAIL_CUTS:
+        commands += restart_tail([(1, cut)], seed=60 + cut)
     return commands + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
 
 
-# reproducers: input sequences that the specification defines and on which
-# the frozen RTL does not give the model's outputs. They are not bench runs
-# (the bench must pass); each stands for an open question to the design review.
+# lines and beats of an early pi_eof, on both parities of the beat count of
+# the last line and at both ends of the line
+EARLY_EOFS = [(4, 100), (4, 101)] + [(line, beat) for line in (3, 5) for beat in (0, 1, 253, 254)]
+
 
-def early_eof():
-    """a well-formed frame after a bad frame whose pi_eof is on beat 100 of its line 4
+def eof_parity():
+    """a well-formed frame after each bad frame of EARLY_EOFS
 
-    The gradient unit's beat count is then odd at the next pi_sof, so the low
-    half of word 0 of the row-0 line buffer keeps pixels of the bad frame, and
-    row 1 of the well-formed frame votes on them: score 2 and no end-bin flag
-    instead of the model's 0 and end bin. The same bad frame ending on beat 101
-    (second pair) gives the model's result.
+    The bad frames are bright. A blank frame after one must vote on nothing
+    (score 0 and the end bin), since any pixel left in the line buffers would
+    give it votes. A noise frame after another has all its pixels compared.
     """
     commands = start()
-    for beat in (100, 101):
-        commands += [bad(frames.blank(6, level=250), gap=300, fault=FAULT_EARLY_EOF, fault_line=4, fault_beat=beat),
-                     Frame(blank(6), gap=300), *results()]
-    return commands
+    for index, (line, beat) in enumerate(EARLY_EOFS):
+        for probe in (blank(6), frames.noise_frame(6, level=120, noise=40.0, seed=300 + index)):
+            commands += [bad(frames.blank(6, level=250), gap=300, fault=FAULT_EARLY_EOF, fault_line=line,
+                             fault_beat=beat), Frame(probe, gap=300), *results()]
+    return commands + [Read(REG_STATUS), Read(REG_FRAMES)]
+
+
+def restart():
+    """bad frames that end inside a line, cut by a pi_sof or by an early pi_eof"""
+    return tail_cuts() + eof_parity()
+
+
+# reproducers: input sequences that the specification defines and on which
+# the RTL does not give the model's outputs. They are listed misses of the
+# bench and not bench runs, since the bench must pass.
+
+def first_line_cut():
+    """the cuts of TAIL_CUTS and 27 in the first line after A, around the start of the reads of A's row 6
+
+    The bad frame that the pi_sof ends has its frame-gap sequence start while
+    that of A still runs.
+    """
+    commands = restart_start()
+    for cut in TAIL_CUTS + (27,):
+        commands += restart_tail([(0, cut)], seed=90 + cut)
+    return commands + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
+
+
+def double_cut():
+    """two cuts in the first line after A, which move the store pointer twice between the starts of A's last two rows
+
+    The second pi_sof comes up to the start of row 7. Two bad frames end while
+    the frame-gap sequence of A, or of the first of them, still runs.
+    """
+    commands = restart_start()
+    for index, (first, second) in enumerate(((27, 5), (40, 10), (100, 100), (40, 215), (40, 216))):
+        commands += restart_tail([(0, first), (0, second)], seed=120 + index)
+    return commands + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
+
+
+# beats of the early pi_eof in the second line of B
+TAIL_EOFS = (0, 12, 24, 100)
 
 
-def early_tail():
-    """restart with the cut one beat earlier and no valid gap: the last output row of A is wrong
+def tail_restart():
+    """a bad frame B with gap 0 after a well-formed frame A, with its pi_eof early in its second line
 
-    C's row 0 is written into the line store of A's row 6 in the cycle in
-    which A's last output row reads the same word, a read and a write of one
-    address in one cycle. With the cut 6 beats earlier (second restart), C
-    overwrites the words before A reads them.
+    B's pi_eof comes 256 cycles plus its beat after A's pi_eof. Any pi_eof
+    behind a line start restarts the tail schedule of the column pass. At beat
+    0 it meets the tail event of A's last row and at beat 12 it comes before
+    that row starts, at beats 24 and 100 while the row runs.
     """
-    commands = restart_start() + restart_tail(RESTART_CUT - 1) + restart_tail(RESTART_CUT - 6)
+    commands = restart_start()
+    for index, beat in enumerate(TAIL_EOFS):
+        commands += [bad(blank(4), gap=0, fault=FAULT_EARLY_EOF, fault_line=1, fault_beat=beat),
+                     Frame(frames.noise_frame(8, level=120, noise=40.0, seed=140 + index), gap=300)]
     return commands + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
 
 
@@ -420,8 +467,9 @@ CASE_LIST = [
 ]
 
 REPRODUCERS = [
-    ("early_eof", early_eof),
-    ("early_tail", early_tail),
+    ("first_line_cut", first_line_cut),
+    ("double_cut", double_cut),
+    ("tail_restart", tail_restart),
 ]
 
 
diff --git a/rtl/dsr_grad.sv b/rtl/dsr_grad.sv
index af80ac1..3624247 100644
--- a/rtl/dsr_grad.sv
+++ b/rtl/dsr_grad.sv
@@ -126,7 +126,9 @@ module dsr_grad (
   logic even_clk;
 
   dsr_cg u_cg_word (.clk(clk), .en(read_back), .test_en(scan_en), .gclk(word_clk));
-  dsr_cg u_cg_even (.clk(clk), .en(px_valid & ~beat_count[0]), .test_en(scan_en), .gclk(even_clk));
+  // the even beats count from the line start, whatever beat count a bad frame
+  // left behind, so that word 0 takes beat 0 of its own line
+  dsr_cg u_cg_even (.clk(clk), .en(px_valid & ~in_beat[0]), .test_en(scan_en), .gclk(even_clk));
 
   always_ff @(posedge word_clk) begin
     word_mid <= lb0_rdata;
diff --git a/rtl/dsr_rs_col.sv b/rtl/dsr_rs_col.sv
index 8c5481c..451fe35 100644
--- a/rtl/dsr_rs_col.sv
+++ b/rtl/dsr_rs_col.sv
@@ -38,6 +38,8 @@ module dsr_rs_col #(
   assign unused_eol = in_eol;
 
   // input line tracking
+  logic        store_busy;
+  logic [1:0]  next_store;
   logic        in_frame;
   logic [10:0] in_row;
   logic [1:0]  write_store;
@@ -52,7 +54,7 @@ module dsr_rs_col #(
   assign beat_taken = in_valid && (in_frame || in_sof);
   assign next_row = (in_row == 11'h7ff) ? in_row : in_row + 11'd1;
   assign beat_row = in_sof ? 11'd0 : (in_sol ? next_row : in_row);
-  assign beat_store = in_sol ? write_store + 2'd1 : write_store;
+  assign beat_store = (in_sol && !store_busy) ? next_store : write_store;
   assign beat_index = in_sol ? 8'd0 : write_beat;
 
   always_ff @(posedge clk) begin
@@ -141,6 +143,24 @@ module dsr_rs_col #(
   logic [7:0]  start_count;
   logic        row_load;
 
+  // A line start moves the store pointer on unless a row that has not begun its
+  // reads needs the next store: the row that start_count counts down to (rows
+  // centre - 1 to centre + 1, clamped at the frame's edges), and, between the
+  // two tail events, the frame's last row (its last two rows). Only a frame
+  // that starts in the tail of the one before, a bad frame, meets this; its
+  // line then overwrites its own line before, and the old frame's last rows
+  // keep their stores until they have read them.
+  logic [1:0] next_offset;
+  logic       pending_reads;
+  logic       tail_reads;
+
+  assign next_store = write_store + 2'd1;
+  assign next_offset = next_store - pending_centre;
+  assign pending_reads = (start_count != 8'd0) && ((next_offset == 2'd0) ||
+      (next_offset == 2'd3 && !pending_first) || (next_offset == 2'd1 && !pending_last));
+  assign tail_reads = (tail_left == 2'd1) && (next_offset == 2'd0 || next_offset == 2'd1);
+  assign store_busy = pending_reads || tail_reads;
+
   assign row_load = (start_count == 8'd1);
 
   always_ff @(posedge clk) begin
diff --git a/tests/misses.txt b/tests/misses.txt
index 028c00a..e78e1d1 100644
--- a/tests/misses.txt
+++ b/tests/misses.txt
@@ -1,2 +1,3 @@
-early_eof   a bad frame whose pi_eof falls on an odd beat count leaves its last pixels in word 0 of the row-0 line buffer, and the next well-formed frame votes on them
-early_tail  a mid-line pi_sof in the tail of a frame pulls the line-store pointer ahead, so the next frame writes its row 0 over the row that the last output row still reads
+first_line_cut  a pi_sof 19 to 27 beats into the line after a well-formed frame ends a bad frame while the gap sequence of the frame before still runs, and the bad frame's own gap sequence waits for it, so its res_valid comes about 360 cycles after the pi_sof where the bench allows 256
+double_cut  two bad frames that end while one gap sequence runs get one result between them, so the frame number and FRAMES of every later frame, well-formed ones included, fall one behind for each such pair
+tail_restart  a bad frame that follows a well-formed frame with gap 0 and has its pi_eof early in its second line restarts the tail schedule of the column pass, so the last output row of the well-formed frame starts late or is cut off and is formed from the bad frame's lines
