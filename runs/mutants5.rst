Mutants on the eight-bin derivative
===================================

Run ``d8_function`` (``signoff run signoff/altona_dsr8.toml --only
lock,design,bench,coverage,mutants``, default draw) on commit 79a048e, the
derivative's first passing bench and its RTL freeze, and the draw of the full
sign-off run d8a on the same commit, which gave the same verdicts::

   PASS  bench        16 of 16 items passed, 30 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 175 s

.. list-table::
   :header-rows: 1

   * - figure
     - mut12 (release 1.2 copy)
     - d8_function, d8a (derivative)
   * - mutants, all, default draw
     - 28 of 30 (11, 29 left)
     - 28 of 30 (10, 27 left; 12 proved equivalent and replaced)
   * - mutants, control, default draw
     - 17 of 20 (90, 101, 103 left)
     - 16 of 20 (90, 97, 101, 103 left)
   * - line coverage
     - 99.378%
     - 99.382%
   * - branch coverage
     - 97.805%
     - 97.826%

The control draw of the derivative is one below release 1.2's, which the
derivative was to match. It is listed as a miss in the README. Mutants 90, 101
and 103 are those of release 1.2 and keep their arguments (records Mutants
after the restart run, Mutants after the D3 and D4 fix, and the section
Mutant 103, drawn again, of the 1.2 copy's record). Mutant 97 is new to the
draw, since its expression now has eight instances to draw from.

Each survivor was applied by hand to a copy of the derivative's RTL, and all
twelve runs were repeated from three random starts. Every run passes on every
survivor. A scratch bench that logs every ``po_*`` beat, every ``res_*`` result
and every register read gave logs equal to the RTL's for mutants 10, 27, 90,
97 and 101. For mutant 103, seven pixel beats differ, all of them beats of bad
frames, whose pixels the specification leaves undefined. No case was added,
since none of the differences is one that the specification defines.

Survivors
---------

Mutant 10 holds the read enable of VB7 at 1. The macro then returns a word in
cycles where the lane reads none, and the model makes that word undefined. The
lane takes the word only two cycles after a real read (``s_valid``), so an
unread word is never used, and with ``scan_en`` high the block is not in
functional operation. What changes is power.

Mutant 27 removes the reset of ``base_v`` in the peak picker. After a core
reset the picker waits, and its clearing scan starts 24 cycles later and loads
``base_v`` from ``seed_v`` before the first vote, which comes at least 512
cycles after a ``pi_sof``. ``base_v`` is read only in the solve phase after
that scan, so the reset value is never used.

Mutant 90 drops ``line_start`` from the read enable of the row-0 line buffer.
It differs only at a line start with an odd beat count. In a well-formed frame
that is row 0, whose windows are never formed, and row 1 writes the whole of
LB1 again before row 2 reads it. An odd line start inside a frame needs a short
line, which makes the frame bad. The even-word register of the D3 fix is not
touched.

Mutant 97 lets lane 6 step its H accumulator on every cycle rather than on
each valid beat. Every row reloads the accumulator at its first beat and the
beats of a well-formed line are contiguous, so the mutant differs only across
a cycle without ``pi_valid`` inside a line, which makes the frame bad.

Mutant 101 inverts the load condition of ``row_first`` in the column pass. The
register is read only in the cycle after ``row_load``, when it holds the
``pending_first`` of the cycle before the load in place of the load cycle's.
``pending_first`` changes only at an event, and an event reloads the start
count, so no event falls in the cycle before a load and both values are
always equal.

Mutant 103 advances the column pass's write index on every cycle. Inside a
line that differs only across a cycle without ``pi_valid``, a bad frame, and
the index never runs ahead of a gap-free stream, so no other store is written
and the D4 rule still protects the frame before.

Not done
--------

A seed-1 draw on the derivative (run d8_mut_s1, ``--only mutants --seed 1`` at
commit 9fdc58a on d8c's build) caught 30 of 30 (one set aside) and 16 of 20 in
control logic, against 26 of 30 and 18 of 20 for release 1.2's seed-1 draw
before its three boundary cases. Its control survivors were not analysed::

   98  dsr_lane.sv:183: VB[7].u_lane.h_valid stuck at 1 in 'scanning || h_valid' (bank_busy)
   99  dsr_rs_col.sv:180: u_pass2.tail_first stuck at 0 in '(tail_left == 2'd2) && tail_first'
   100 dsr_lane.sv:94: 'vt_h_cnt != 3'd0 || vt_v_cnt != 3'd0' stuck at 1 (VB[7].u_lane.vote_in)
   104 dsr_grad.sv:52: u_in.px_sol stuck at 0 in 'px_sol | px_sof' (u_grad.line_start)

Mutant 99 of release 1.2's seed-1 draw was argued as bad-frame only; the
others are new to the derivative's draw and are listed without an argument.

The argument for each survivor of the default draw rests
on the RTL and on the logs of the twelve runs, not on a proof: the sign-off
tool's prover did not settle 27 and 101, which need the reset sequence and an
invariant between two registers.
