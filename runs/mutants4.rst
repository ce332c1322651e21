Mutants on the release 1.2 copy
===============================

Runs ``mut12`` (``signoff run signoff/altona_dsr_eco.toml --only
coverage,mutants``, default draw) and ``mut12s1`` (``--only mutants --seed
1``), both on commit b0a3a0a, whose configuration of the ECO points at the
copy under ``build/eco/1.2`` (release 1.0's RTL with the 1.1 and 1.2 patches,
and that copy's bench and cases)::

   mut12    PASS  coverage     3 of 3 items passed, 56 s
            PASS  mutants      2 of 2 items passed, 300 s
   mut12s1  PASS  mutants      2 of 2 items passed, 454 s

.. list-table::
   :header-rows: 1

   * - figure
     - mut5 (release 1.1 RTL)
     - mut12 (release 1.2 copy)
   * - mutants, all, default draw
     - 28 of 30 (11, 29 left)
     - 28 of 30 (11, 29 left)
   * - mutants, control, default draw
     - 17 of 20 (90, 101, 103 left)
     - 17 of 20 (90, 101, 103 left)
   * - mutants, all, seed 1
     - 25 of 30
     - 26 of 30 (3, 10, 16, 18 left)
   * - mutants, control, seed 1
     - 17 of 20
     - 18 of 20 (96, 99 left)
   * - line coverage
     - 99.105%
     - 99.378%
   * - branch coverage
     - 96.75%
     - 97.805%

The default draw keeps its catch rates, and its survivors are the five of
release 1.1, each argued equivalent in the records Mutants after the restart
run and Mutants after the D3 and D4 fix. No mutant of either draw falls in
the logic that the 1.2 patch adds (``tail_busy`` of the column pass, and the
joined-sequence registers ``frame_joined`` and ``end_pending_joined`` of the
peak picker), so none of the survivors is in new logic.

Mutant 103, drawn again
-----------------------

Mutant 103 holds ``beat_taken`` at 1 as the condition of the input-line
registers of the column pass (``in_frame``, ``in_row``, ``write_store`` and
``write_beat`` load on every cycle, not only on a taken beat). It survives the
1.2 copy's bench, as it survived 1.1's. The 1.2 patch does not change these
registers or the line-store writes: it adds ``tail_busy`` to the condition
that starts a tail schedule, which reads ``in_row`` only on a taken beat with
``pi_eof``.

The sequence on which the mutant differs from the RTL is a cycle without
``pi_valid`` inside a line: there the mutant advances ``write_beat``, so the
line's later words go to later addresses of its own store. A well-formed line
is 256 beats with ``pi_valid`` on each, and between lines and between frames
the next taken beat carries ``pi_sol`` or ``pi_sof``, which reload the beat
index to 0 and the row to its own value whatever the register held, so no
well-formed frame's store words differ. Between frames the mutant also sets
``in_frame`` again on the first cycle after ``pi_eof`` (it loads ``!in_eof``
on every cycle), which would take a stray valid beat into a store; but the
input unit passes on only the beats of a frame (``start`` or ``ongoing`` in
``dsr_in``) and drops a stray beat after setting the marker-order bit, so the
column pass sees no valid beat between one frame's ``pi_eof`` and the next
``pi_sof``, and that beat reloads the row and the beat index. A frame with a gap inside a line is
bad and its output undefined (specification, section Input stream); its
words are in its own stores, which the next frame writes again before any of
its rows reads them, as the D4 fix keeps the pointer off every store that a
scheduled row has yet to read, and the D5 fix keeps a following bad frame
from restarting the tail. No output that the specification defines differs,
so the mutant is argued equivalent; no bench run can catch it.

Survivors of the seed-1 draw
----------------------------

Only the default draw is a bar of the sign-off. Of the seed-1 survivors, 96
(``tail_first`` stuck at 0) and 99 (``px_sol`` stuck at 0 in the gradient
unit's ``line_start``) are the two that the record Mutants after the D3 and D4
fix gives for that draw on release 1.1 (there numbered 96 and 100): they change
only frames of fewer than four lines or lines that start off the 256-beat
count, which are bad frames.

Run mut12s1h (``--only mutants --seed 1`` on the build of rel12h, commit
b1d7ba5, 12 cores, 99 s) drew the same mutants and left the same six
survivors: 3, 10, 16, 18, 96 and 99 (26 of 30 and 18 of 20).

Better tests for 3, 16 and 18
-----------------------------

The three are in the data path, and each needs a frame that the 1.2 bench
did not have. From commit 600f3db the 1.2 patch adds one case for each to
runs that already exist (the bench keeps its twelve runs):

- Mutant 16 holds bit 8 of ``sel_base_less_h`` at 0: the row before an H
  edge pixel's centre row, which the position takes when the pixel's sub-row
  bits point above the centre. Bit 8 of a row is set only from row 256 on,
  and every frame of the bench had at most 32 lines. The run ``blank`` ends
  with a street edge at row 258.4 (angle 0.1 degree) in a frame of 264 lines,
  with the windows placed on it by a reseed, twice.
- Mutant 18 holds bit 4 (the sign) of lane 1's ``av_whole`` at 0 in the V
  position. A lane's V distance starts at ``AV_FIRST`` on the frame's first
  row and passes zero at row 512; lane 1's bin angle is negative, so its
  whole part starts at 9 and is negative only in frames of more than 512
  lines. The run ``hazards`` (hazards and lanes) ends
  with a frame of 600 lines crossed by a V line at lane 1's bin angle, its
  windows placed as in ``lanes``.
- Mutant 3 holds one bit of a pixel's column step at 0 in the carry of the
  column pass's stage 2 (``pixel_step`` bit 42, which the mutant list gives
  as bit 8 of the add's 24-bit operand; with the array flattened from
  element 0 that is pixel 1's step). The carry then differs
  only where the low 24 bits of a beat's offset and the step pass 2^24 by
  less than 256. The generator searches the manual angles for those at which
  this happens in some beat with bit 8 of the step set, for pixels 1, 2 and
  3, and takes the one nearest 0 of each sign (-410, 2542, -615, 465, -1135
  and 877); the run ``settings`` ends with two frames at each, rows of levels
  10 and 250 in turn, so that an offset 1/256 of a row off changes the output.
  Levels 30 and 220 and noise frames were tried first: there the model gave
  no or one changed pixel, and the mutant survived.

Run mut12s1i (``--only mutants --seed 1`` on commit 600f3db, 14 cores,
104 s) caught 3 (run ``settings``), 16 (``blank``) and 18 (``hazards``):
29 of 30 (10 left) and 18 of 20 (96, 99 left). The default draw is unchanged
(run rel12i below). The new cases passed on the RTL and on both netlists
(rel12i: ``bench`` 16 of 16, ``gatesim`` 24 of 24).

Mutant 10 holds ``test_en`` at 1 on the clock gate of lane 1's window maxima
(``u_cg_maxima`` in ``dsr_lane``), so that their clock runs on every cycle,
not only while ``scan_start`` or ``scan_busy`` is high. Read from the copy's
``dsr_lane.sv``, the registers on that clock are ``scan_count``, ``best_h``,
``best_v``, ``idx_h``, ``idx_v`` and ``score``:

- ``scan_count`` counts on in the extra cycles. It is read only through
  ``scanning`` (``scan_busy`` and not bit 7), through ``scan_count ==
  SCAN_END`` together with ``scan_busy``, and by ``s_addr`` only while
  ``scanning``; ``scan_start``, which comes only while ``scan_busy`` is low
  (an assertion of the lane), loads it with 0 before ``scan_busy`` rises.
- ``best_*`` and ``idx_*`` load only with ``scan_start`` or with ``m_valid``.
  ``m_valid`` is ``scanning`` delayed by five stages (``s_scan``, ``r_scan``,
  ``w_scan`` with ``w_valid``, ``k_valid``, ``m_valid``), so it is last high
  at ``scan_count`` 132, while ``scan_busy`` still holds (it falls after 133).
- ``score`` loads only with ``scan_busy``.

So the extra edges change no register that is read before ``scan_start``
loads it again. The mutant is argued equivalent; it changes power only, which
the bench does not judge, and no bench run can catch it. The five-stage delay
holds although ``s_scan``, ``r_scan`` and ``w_scan`` are on the bank's gated
clock: its enable (``bank_busy``) holds ``scanning``, ``s_valid``,
``r_valid`` and ``w_valid``, and ``s_valid`` is ``scanning`` a cycle later,
so the bank clock runs on every edge that moves the scan through those
stages.
