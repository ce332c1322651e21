Release 1.4 (level altona_dsr, six bins): release 1.3 with the settings of each gap sequence
bound to the last frame end that it serves.

The shadow settings are reloaded at every pi_eof beat that is taken, and a frame that ended while
an earlier frame's gap sequence ran or waited used to hand its copy to that sequence. The peak
picker now keeps the shadow one edge behind (the copy of the last beat of the frame end that
reaches it) and two edges behind (for the frame that a double end cuts), keeps that copy with a
waiting end, and loads it when the sequence starts. Acceptance, next windows, reseed windows and
factors come from it. The clearing scan after a core reset takes the copy of the reset's end.

The model gives every frame end the copy in force when it ends and runs a sequence on the copy of
its last frame end. The runs settings, double_cut and double_end hold copies taken while a
sequence runs or waits: MIN_SCORE, STEP and CTRL written four edges after a frame's last beat with
a one-beat frame 21 cycles later, MIN_SCORE with the one-beat frame at the next edge, POS and a
reseed bound to a waiting end, shared sequences whose last frame's copy must win, and cut frames
of a double end with POS and a manual angle.

diff --git a/model/dsr_model.py b/model/dsr_model.py
index 5e79222..a11f4ec 100644
--- a/model/dsr_model.py
+++ b/model/dsr_model.py
@@ -562,12 +562,14 @@ class Core:
         self.flag(errors, drops)
         return output, counters, drops
 
-    def gap_sequence(self, counters, drops, well_formed, frames=1, bad_frames=None, reseed=False):
+    def gap_sequence(self, counters, drops, well_formed, frames=1, bad_frames=None, reseed=False, settings=None):
         """one gap sequence on the banks; frames that share it count in FRAMES together
 
-        reseed is set when a reseed command is bound to one of its frame ends.
+        reseed is set when a reseed command is bound to one of its frame ends,
+        and settings is the copy of the last frame end that the sequence serves
+        (the shadow when not given).
         """
-        settings = self.shadow
+        settings = self.shadow if settings is None else settings
         lanes = [scan(lane_counters) for lane_counters in counters]
         chosen = pick([lane.score for lane in lanes], self.n_bins)
         accepted = well_formed and chosen.score >= settings.min_score and chosen.curved
@@ -725,6 +727,8 @@ class Write:
     delta: int = 0
 
     def word(self):
+        if not -128 <= self.delta < 128:
+            raise ValueError("the delta of a timing-1 write is a signed byte")
         return (OP_WRITE << 60 | self.timing << 56 | (self.delta & 0xFF) << 48
                 | self.address << 40 | self.strobe << 32 | self.data & 0xFFFFFFFF)
 
@@ -829,6 +833,7 @@ class Part:
     well_formed: bool
     end: int = None
     reseed: bool = False
+    settings: Settings = None
 
 
 @dataclass
@@ -852,6 +857,11 @@ class Scenario:
     A reseed belongs to the first frame end at or after the edge that accepts
     it, whether or not that end waits for a running sequence, and acts at the
     end of that end's gap sequence.
+
+    Every frame end carries the settings copy in force when it ends: the one
+    taken at its own pi_eof beat, or for a frame cut by a pi_sof the one from
+    before the cutting beat. A gap sequence runs all its steps on the copy of
+    its last frame end, whatever later frames copy while it runs or waits.
     """
 
     def __init__(self, n_bins=N_BINS):
@@ -967,6 +977,9 @@ class Scenario:
         self.last_end = edge
         part.end = edge
 
+        # a cut frame ends before the copy of the beat that cuts it
+        part.settings = replace(self.core.shadow)
+
         # reseeds accepted up to this edge belong to this end
         if self.core.reseed and self.command_floor is not None and edge < self.command_floor + COMMAND_REACH:
             raise ValueError("a reseed written after a result must be accepted before the next frame end")
@@ -1008,7 +1021,8 @@ class Scenario:
             drops = sum(part.drops for part in parts)
             bad_frames = sum(not part.well_formed for part in parts)
             reseed = any(part.reseed for part in parts)
-            chosen, lanes = self.core.gap_sequence(counters, drops, bad_frames == 0, len(parts), bad_frames, reseed)
+            chosen, lanes = self.core.gap_sequence(counters, drops, bad_frames == 0, len(parts), bad_frames, reseed,
+                                                   parts[-1].settings)
             sequence.result = self.core.result
             for part in parts:
                 report = part.report
@@ -1023,8 +1037,15 @@ class Scenario:
     def copy(self, edge):
         settings = self.registers.settings()
         self.settle(edge)
-        if settings != self.core.shadow and self.settled < len(self.sequences):
-            raise ValueError("a settings copy that changes the shadow while a gap sequence runs is not modelled")
+
+        # the last rows of a frame are voted while its sequence drains the
+        # pipelines, and the model takes every vote of a frame from the copy
+        # in force at its start
+        streamed = ("thresh", "vote_en", "max_lines")
+        changed = any(getattr(settings, name) != getattr(self.core.shadow, name) for name in streamed)
+        if changed and self.settled < len(self.sequences):
+            raise ValueError("a settings copy that changes THRESH, CTRL.vote_en or MAX_LINES "
+                             "while a gap sequence runs is not modelled")
         self.core.copy(settings)
 
     # frames
diff --git a/model/gen_cases.py b/model/gen_cases.py
index fa2f876..e3f8cd5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -323,7 +323,9 @@ def settings():
                  Frame(moving[3], gap=300), Frame(moving[0], gap=300), *results(),
                  Frame(moving[1], gap=300), Read(REG_POS), *results()]
     commands += carry_frames()
-    return commands + reseed_at_last_beat(last_beat_edge(commands))
+    last = last_beat_edge(commands)
+    tail = reseed_at_last_beat(last)
+    return commands + tail + copies_meet_running_sequence(walk(last, tail), settings_copies())
 
 
 def last_beat_edge(commands):
@@ -332,6 +334,23 @@ def last_beat_edge(commands):
     return scenario.last_beat_edge
 
 
+def frame_beats(command):
+    if command.fault == FAULT_CUT:
+        return CaseScenario.fault_index(command)
+    if command.fault == FAULT_EARLY_EOF:
+        return CaseScenario.fault_index(command) + 1
+    return command.lines * BEATS
+
+
+def walk(last, commands):
+    """last beat edge after the frames of commands, which hold no reset and no valid-gap fault"""
+    for command in commands:
+        if isinstance(command, Frame):
+            assert command.fault != dsr.FAULT_VALID_GAP
+            last += command.gap + frame_beats(command)
+    return last
+
+
 def carry_angles():
     """manual angles at which a carry of the column pass is decided by bit 8 of a pixel's step
 
@@ -439,8 +458,8 @@ def reseed_while_waiting():
     return commands
 
 
-# handshake edges of the timing-1 reseeds above, from the last beat of their frame
-RESEED_LANDINGS = {"settings": [0, 1], "double_end": [90, -2]}
+# handshake edges of the timing-1 reseeds of these runs, from the last beat of their frame
+RESEED_LANDINGS = {"settings": [0, 1], "double_cut": [6, 7, 7], "double_end": [90, -2, -100]}
 
 
 def core_reset():
@@ -670,8 +689,10 @@ def double_cut():
     for index, beats in enumerate(JOINS):
         commands += cut_tail(beats, seed=130 + index, reads=[Read(REG_FRAMES)], content=True)
     commands += [cut(0, 10), ended(0, 50), bad(blank(4), gap=0), Read(REG_FRAMES), next_frame(129)]
-    commands += both_markers_after_gap()
-    return commands + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
+    commands += both_markers_after_gap() + [Read(REG_STATUS), Read(REG_FRAMES), *results()]
+    last = last_beat_edge(commands)
+    tail = copy_meets_waiting_sequence(last)
+    return commands + tail + copies_meet_shared_sequence(walk(last, tail))
 
 
 # beats of B's first two lines on which it ends
@@ -723,8 +744,134 @@ def double_end():
     # beat join it
     commands += [ended(0, 20), cut(0, 30, gap=5, image=busy(194)), ended(0, 0, image=busy(195)),
                  bad(blank(4), gap=0), Read(REG_FRAMES), next_frame(196), *results()]
-    commands += [Read(REG_STATUS), Read(REG_FRAMES)]
-    return commands + reseed_while_waiting()
+    commands += [Read(REG_STATUS), Read(REG_FRAMES)] + reseed_while_waiting()
+    last = last_beat_edge(commands)
+    tail = copies_meet_running_sequence(last, [reseed_copy()])
+    return commands + tail + copies_of_cut_frames()
+
+
+# settings copies that meet a gap sequence
+#
+# The tracked frames hold one H street edge at row 6.3 with a skew of 0.03
+# degree. A reseed from POS puts the windows on it, and STEP 0 keeps them there.
+# A one-beat bad frame that ends while an earlier sequence runs or waits takes a
+# copy of its own, with settings that would reject A, move the windows of B off
+# the edge or deskew B by a manual angle if the earlier sequence used them.
+TRACK_POS = pos(round(4 * (EDGE_ROW + 0.25)), 2048)
+TRACK_ANGLE = 0.03
+FAR_WINDOWS = pos(0xC00, 0xC00)
+MANUAL_ANGLE = -5000
+
+
+def tracked(gap=256):
+    return Frame(edge(TRACK_ANGLE), gap=gap)
+
+
+# a one-line image keeps the pixel words of the one-beat frames few
+def lone_beat(gap):
+    return ended(0, 0, gap=gap, image=blank(1))
+
+
+def on_track():
+    return [Write(REG_MIN_SCORE, 20), Write(REG_STEP, 0), Write(REG_CTRL, ctrl()), Write(REG_POS, TRACK_POS),
+            Write(REG_CMD, dsr.CMD_RESEED), tracked(), tracked()]
+
+
+def gap_to(last, beats, parity):
+    """the gap of at least 256 cycles that puts the last beat of a frame of the given beats on the parity"""
+    return 256 + (last + 256 + beats - parity) % 2
+
+
+# cycles from A to X, and from a waiting frame to one that joins it
+X_AFTER = 21
+JOIN_AFTER = 20
+
+
+# A case holds its writes, the parity of A's last beat and the cycles from A to
+# X. A write is accepted 4 edges after A's last beat, or with X one edge after
+# it, and a reseed while A streams.
+def settings_copies():
+    return [([Write(REG_MIN_SCORE, 0x3FFFF, timing=1, delta=4)], 0, X_AFTER),
+            ([Write(REG_STEP, pos(1536, 0), timing=1, delta=4)], 0, X_AFTER),
+            ([Write(REG_CTRL, ctrl(auto=False, angle=MANUAL_ANGLE), timing=1, delta=4)], 0, X_AFTER),
+            ([Write(REG_MIN_SCORE, 0x3FFFF, timing=1, delta=1)], 1, 1)]
+
+
+def reseed_copy():
+    return ([Write(REG_CMD, dsr.CMD_RESEED, timing=1, delta=-100), Write(REG_POS, FAR_WINDOWS, timing=1, delta=4)],
+            0, X_AFTER)
+
+
+def copies_meet_running_sequence(last, cases):
+    """A, a one-beat frame X that ends while A's sequence runs, and B, for each case"""
+    commands = []
+    for writes, parity, x_after in cases:
+        setup = on_track()
+        last = walk(last, setup)
+        tail = [tracked(gap_to(last, LINES * BEATS, parity)), lone_beat(x_after - 1), tracked(), *results()]
+        commands += setup + writes + tail
+        last = walk(last, tail)
+    return commands
+
+
+def copy_meets_waiting_sequence(last):
+    """a reseed bound to a one-beat frame Y2 that waits behind Y1, and a copy taken during the wait
+
+    The reseed is accepted 6 edges after Y1 and belongs to Y2, 21 cycles after
+    Y1. A far POS is accepted just after Y2. Y3 ends 6 cycles before Y1's
+    res_valid, so it waits behind Y2 and takes its copy before Y2's sequence
+    has run. B must vote in the windows from the POS of Y2's copy.
+    """
+    setup = on_track()
+    return setup + [Write(REG_CMD, dsr.CMD_RESEED, timing=1, delta=6), lone_beat(gap_to(walk(last, setup), 1, 0)),
+                    Write(REG_POS, FAR_WINDOWS, timing=1, delta=4), lone_beat(X_AFTER - 1),
+                    lone_beat(dsr.RESULT_DELAY - 6 - X_AFTER - 1), tracked(300), *results()]
+
+
+def copies_meet_shared_sequence(last):
+    """as above, with Y3 joining the sequence of Y2 and Y4 waiting behind them
+
+    Y1 and Y2 copy a far POS, Y3 the POS on the edge, and Y4, 6 cycles before
+    Y1's res_valid, the far one again. B votes on the edge only if the shared
+    sequence uses the copy of its last frame. Y3 joins 20 cycles after Y2, and
+    then in the last cycle that joins, one edge before Y4 copies.
+    """
+    commands = []
+    y4_after = dsr.RESULT_DELAY - 6
+    for y3_after in (X_AFTER + JOIN_AFTER, y4_after - 1):
+        setup = on_track() + [Write(REG_POS, FAR_WINDOWS)]
+        last = walk(last, setup)
+        tail = [Write(REG_CMD, dsr.CMD_RESEED, timing=1, delta=6), lone_beat(gap_to(last, 1, y4_after % 2)),
+                Write(REG_POS, TRACK_POS, timing=1, delta=4), lone_beat(X_AFTER - 1),
+                lone_beat(y3_after - X_AFTER - 1),
+                Write(REG_POS, FAR_WINDOWS, timing=1, delta=0), lone_beat(y4_after - y3_after - 1),
+                tracked(300), *results()]
+        commands += setup + tail
+        last = walk(last, tail)
+    return commands
+
+
+def copies_of_cut_frames():
+    """frames cut by a pi_sof, whose sequences use the copy of the frame before
+
+    The writes after P's result are copied first by the frame that cuts: a
+    one-beat frame on the cutting beat (a double end), or a frame whose pi_eof
+    comes 5 beats later. The cut frame's sequence runs alone, with its reseed
+    from P's POS and its factors from P's angle. B comes before the result of
+    the cutting frame.
+    """
+    def reseed():
+        return [Write(REG_POS, FAR_WINDOWS), Write(REG_CMD, dsr.CMD_RESEED)]
+
+    def manual():
+        return [Write(REG_CTRL, ctrl(auto=False, angle=MANUAL_ANGLE))]
+
+    commands = []
+    for writes, cutter in ((reseed(), lone_beat(0)), (manual(), lone_beat(0)),
+                           (reseed(), ended(0, 5, image=blank(1)))):
+        commands += on_track() + [tracked(), *writes, cut(0, 100, gap=300, image=blank(1)), cutter, tracked(300),
+                                  *results()]
+    return commands
 
 
 # A lane's V distance has a whole part that starts at the frame's first row and
diff --git a/model/test_model.py b/model/test_model.py
index 10d19c1..f4e7b63 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -550,3 +550,120 @@ def test_reseed_binding_left_open_is_refused():
     for message, tail in cases:
         with pytest.raises(ValueError, match=message):
             gen_cases.CaseScenario().run(gen_cases.start() + tail)
+
+
+# settings copies against gap sequences
+
+def copy_run(commands):
+    import gen_cases
+    scenario = gen_cases.CaseScenario()
+    reports = scenario.run(commands + [dsr.End(2000)]).reports
+    return scenario, [part_of(scenario, report) for report in reports]
+
+
+def running_case(case):
+    """F1, F2, A, X and B of one case, from a fresh reset"""
+    import gen_cases
+    writes = case[0]
+    scenario, parts = copy_run(gen_cases.copies_meet_running_sequence(-1, [case]))
+    landings = [landing_of(scenario, write) for write in writes]
+    return scenario, parts[2:], landings
+
+
+def test_running_sequence_keeps_its_copy():
+    import gen_cases
+    minimum, step, manual, early = gen_cases.settings_copies()
+
+    # X takes its copy 21 cycles after A, while A's sequence runs
+    scenario, (a, x, b), landings = running_case(minimum)
+    assert landings == [4] and x.end - a.end == 21
+    assert sequence_of(scenario, x.end).waited
+    assert (a.settings.min_score, x.settings.min_score) == (20, 0x3FFFF)
+    assert a.report.result.flags == 0
+    assert b.report.result.flags == dsr.FLAG_REJECTED
+
+    # B votes in the windows that A's sequence placed with A's STEP
+    scenario, (a, x, b), _ = running_case(step)
+    assert (a.settings.step_h, x.settings.step_h) == (0, 1536)
+    assert b.report.result.flags == 0 and b.report.result.off_h == a.report.result.off_h
+
+    # B is deskewed by A's measured angle, not by the manual angle of X's copy
+    scenario, (a, x, b), _ = running_case(manual)
+    angle = a.report.result.angle
+    assert x.settings.angle == gen_cases.MANUAL_ANGLE and not x.settings.auto and a.settings.auto
+    assert (a.report.alpha, a.report.beta) == dsr.coefficients(angle)
+    assert (x.report.alpha, x.report.beta) == dsr.coefficients(gen_cases.MANUAL_ANGLE)
+    image = gen_cases.tracked().image
+    assert np.array_equal(b.report.output, dsr.resample(image, *dsr.coefficients(angle)))
+    assert not np.array_equal(b.report.output, dsr.resample(image, *dsr.coefficients(gen_cases.MANUAL_ANGLE)))
+
+    # a write accepted with X, one edge after A's last beat, is X's alone
+    scenario, (a, x, b), landings = running_case(early)
+    assert landings == [1] and x.end - a.end == 1
+    assert (a.settings.min_score, x.settings.min_score) == (20, 0x3FFFF)
+    assert a.report.result.flags == 0
+
+
+def test_reseed_takes_pos_of_its_own_copy():
+    import gen_cases
+    scenario, (a, x, b), landings = running_case(gen_cases.reseed_copy())
+    assert landings == [-100, 4]
+    assert a.reseed and not x.reseed
+    assert (a.settings.pos_h, x.settings.pos_h) == (25, 0xC00)
+    assert b.report.result.flags == 0 and b.report.result.off_h == a.report.result.off_h
+
+
+def test_waiting_sequence_keeps_its_copy():
+    import gen_cases
+    scenario, parts = copy_run(gen_cases.copy_meets_waiting_sequence(-1))
+    track = gen_cases.TRACK_POS & 0xFFF
+
+    # Y3 waits behind Y2 and copies the far POS before Y2's sequence runs
+    y1, y2, y3, b = parts[2:]
+    first, second, third = [sequence_of(scenario, part.end) for part in (y1, y2, y3)]
+    assert y2.end - y1.end == 21 and first.due - y3.end == 6
+    assert second.waited and third.waited and second is not third
+    assert y2.reseed and (y2.settings.pos_h, y3.settings.pos_h) == (track, 0xC00)
+    assert b.report.result.flags == 0 and b.report.result.off_h == parts[1].report.result.off_h
+
+
+def test_shared_sequence_takes_the_copy_of_its_last_frame():
+    import gen_cases
+    scenario, parts = copy_run(gen_cases.copies_meet_shared_sequence(-1))
+    track = gen_cases.TRACK_POS & 0xFFF
+    for group, y3_after in zip((parts[:7], parts[7:]), (41, dsr.RESULT_DELAY - 7)):
+        y1, y2, y3, y4, b = group[2:]
+        shared = sequence_of(scenario, y2.end)
+        assert shared.parts == [y2, y3] and y3.end - y1.end == y3_after
+        assert sequence_of(scenario, y4.end).waited and sequence_of(scenario, y1.end).due - y4.end == 6
+        assert [part.settings.pos_h for part in (y1, y2, y3, y4)] == [0xC00, 0xC00, track, 0xC00]
+        assert y2.reseed and b.report.result.flags == 0
+        assert b.report.result.off_h == group[1].report.result.off_h
+
+
+def test_cut_frame_uses_the_copy_before_the_cutting_beat():
+    import gen_cases
+    _, parts = copy_run(gen_cases.copies_of_cut_frames())
+    double, manual, later = [parts[6 * index:6 * index + 6] for index in range(3)]
+    for group, pause in ((double, 0), (manual, 0), (later, 5)):
+        _, _, p, cut_frame, cutter, b = group
+        assert cutter.end - cut_frame.end == pause
+        assert cut_frame.settings == p.settings and cutter.settings != p.settings
+        assert b.report.result.flags == 0
+
+    # the reseed takes P's POS, the factors P's angle
+    assert double[3].reseed and later[3].reseed
+    assert double[5].report.result.off_h == double[2].report.result.off_h
+    assert later[5].report.result.off_h == later[2].report.result.off_h
+    angle = manual[2].report.result.angle
+    assert (manual[3].report.alpha, manual[3].report.beta) == dsr.coefficients(angle)
+    assert np.array_equal(manual[5].report.output, dsr.resample(gen_cases.tracked().image, *dsr.coefficients(angle)))
+
+
+def test_stream_settings_copied_during_a_sequence_are_refused():
+    import gen_cases
+    case = ([dsr.Write(dsr.REG_THRESH, 300, timing=1, delta=4)], 0, gen_cases.X_AFTER)
+    with pytest.raises(ValueError, match="THRESH"):
+        gen_cases.CaseScenario().run(gen_cases.copies_meet_running_sequence(-1, [case]))
+    with pytest.raises(ValueError, match="signed byte"):
+        dsr.Write(dsr.REG_CMD, dsr.CMD_RESEED, timing=1, delta=-200).word()
diff --git a/rtl/altona_dsr.sv b/rtl/altona_dsr.sv
index 9bf5f31..ab91a19 100644
--- a/rtl/altona_dsr.sv
+++ b/rtl/altona_dsr.sv
@@ -336,6 +336,7 @@ module altona_dsr #(
     .clk            (clk),
     .rst            (rst_peak),
     .scan_en        (scan_en),
+    .copy           (copy),
     .fr_end         (fr_end),
     .fr_double      (fr_double),
     .fr_bad         (fr_bad),
diff --git a/rtl/dsr_peak.sv b/rtl/dsr_peak.sv
index 17c67da..ecea52c 100644
--- a/rtl/dsr_peak.sv
+++ b/rtl/dsr_peak.sv
@@ -5,6 +5,7 @@ module dsr_peak #(
   input  logic                 clk,
   input  logic                 rst,
   input  logic                 scan_en,
+  input  logic                 copy,
 
   input  logic                 fr_end,
   input  logic                 fr_double,
@@ -228,6 +229,75 @@ module dsr_peak #(
     end
   end
 
+  // settings of the gap sequence
+  // The shadow is reloaded at every pi_eof beat that is taken, also while an
+  // earlier frame's sequence runs or waits, so each frame end brings its own
+  // copy here. A frame end reaches this unit one edge after the shadow has
+  // taken the copy of its last beat. The frame that a double end cuts takes
+  // the copy from before the cutting beat, one edge older.
+  localparam int SET_BITS = 18 + 4 * 12 + 1 + 16;
+
+  logic [SET_BITS-1:0] shadow_set;
+  logic [SET_BITS-1:0] end_set;
+  logic [SET_BITS-1:0] cut_set;
+  logic [SET_BITS-1:0] pending_set;
+  logic [SET_BITS-1:0] sequence_set;
+  logic                shadow_loaded;
+  logic                shadow_loaded_before;
+  logic                rst_delayed;
+  logic                history_clk;
+  logic                pending_set_clk;
+  logic                sequence_set_clk;
+
+  logic [17:0]         sequence_min_score;
+  logic [11:0]         sequence_pos_h;
+  logic [11:0]         sequence_pos_v;
+  logic [11:0]         sequence_step_h;
+  logic [11:0]         sequence_step_v;
+  logic                sequence_auto;
+  logic [15:0]         sequence_angle;
+
+  assign shadow_set = {set_min_score, set_pos_h, set_pos_v, set_step_h, set_step_v, set_auto, set_angle};
+
+  assign {sequence_min_score, sequence_pos_h, sequence_pos_v, sequence_step_h, sequence_step_v,
+          sequence_auto, sequence_angle} = sequence_set;
+
+  always_ff @(posedge clk) begin
+    shadow_loaded        <= rst | copy;
+    shadow_loaded_before <= shadow_loaded;
+    rst_delayed          <= rst;
+  end
+
+  dsr_cg u_cg_history (.clk(clk), .en(shadow_loaded | shadow_loaded_before), .test_en(scan_en), .gclk(history_clk));
+
+  always_ff @(posedge history_clk) begin
+    end_set <= shadow_set;
+    cut_set <= end_set;
+  end
+
+  // the last frame end of a waiting sequence gives its copy
+  dsr_cg u_cg_pending_set (.clk(clk), .en(end_waits), .test_en(scan_en), .gclk(pending_set_clk));
+
+  always_ff @(posedge pending_set_clk) begin
+    pending_set <= end_set;
+  end
+
+  // The clearing scan after a core reset takes the copy of the reset's last
+  // edge, which the shadow holds one edge after rst falls here.
+  dsr_cg u_cg_sequence_set (.clk(clk), .en(rst | rst_delayed | start_sequence), .test_en(scan_en), .gclk(sequence_set_clk));
+
+  always_ff @(posedge sequence_set_clk) begin
+    if (rst || rst_delayed) begin
+      sequence_set <= shadow_set;
+    end else if (end_pending) begin
+      sequence_set <= pending_set;
+    end else if (fr_double) begin
+      sequence_set <= cut_set;
+    end else begin
+      sequence_set <= end_set;
+    end
+  end
+
   // events of the open frame
   // Drops still in flight when the scan starts are counted for the frame that
   // ends, since the vote pipelines are drained by then.
@@ -315,8 +385,8 @@ module dsr_peak #(
       best_score  <= cand_score;
       best_idx_h  <= cand_idx_h;
       best_idx_v  <= cand_idx_v;
-      best_edge_h <= cand_best_h >= set_min_score[17:1];
-      best_edge_v <= cand_best_v >= set_min_score[17:1];
+      best_edge_h <= cand_best_h >= sequence_min_score[17:1];
+      best_edge_v <= cand_best_v >= sequence_min_score[17:1];
       best_theta  <= BIN_ANGLES[cand_bin * 16 +: 16];
       below_score <= prev_score;
       take_next   <= 1'b1;
@@ -348,7 +418,7 @@ module dsr_peak #(
   always_ff @(posedge solve_clk) begin
     num      <= $signed({1'b0, below_score}) - $signed({1'b0, above_score});
     den      <= $signed({2'b0, below_score}) + $signed({2'b0, above_score}) - $signed({1'b0, best_score, 1'b0});
-    score_ok <= best_score >= set_min_score;
+    score_ok <= best_score >= sequence_min_score;
     end_bin  <= (best_bin == 0) || (best_bin == BIN_BITS'(N_BINS - 1));
 
     negative     <= num[18] ^ den[19];
@@ -412,7 +482,7 @@ module dsr_peak #(
     if (rst) begin
       coef_angle <= '0;
     end else if (phase == SOLVE && count == 8'(FINISH)) begin
-      coef_angle <= set_auto ? (accept ? theta : res_angle) : set_angle;
+      coef_angle <= sequence_auto ? (accept ? theta : res_angle) : sequence_angle;
     end
   end
 
@@ -431,13 +501,13 @@ module dsr_peak #(
   always_ff @(posedge solve_clk) begin
     off_h   <= base_h + 12'(best_idx_h) + 12'd1;
     off_v   <= base_v + 12'(best_idx_v) + 12'd1;
-    track_h <= $signed({2'b0, off_h}) + 14'($signed(set_step_h)) - 14'sd128;
-    track_v <= $signed({2'b0, off_v}) + 14'($signed(set_step_v)) - 14'sd128;
+    track_h <= $signed({2'b0, off_h}) + 14'($signed(sequence_step_h)) - 14'sd128;
+    track_v <= $signed({2'b0, off_v}) + 14'($signed(sequence_step_v)) - 14'sd128;
     next_h  <= window_clamp(track_h);
     next_v  <= window_clamp(track_v);
 
-    pos_h_shifted <= $signed({2'b0, set_pos_h}) - 14'sd128;
-    pos_v_shifted <= $signed({2'b0, set_pos_v}) - 14'sd128;
+    pos_h_shifted <= $signed({2'b0, sequence_pos_h}) - 14'sd128;
+    pos_v_shifted <= $signed({2'b0, sequence_pos_v}) - 14'sd128;
     seed_h        <= window_clamp(pos_h_shifted);
     seed_v        <= window_clamp(pos_v_shifted);
   end
