Mutants after the D3 and D4 fix
===============================

Run ``mut5`` (commit 6d181bb, the fixed RTL with the longer ``restart`` run,
default draw) and ``mut5s1`` (the same with ``--seed 1``)::

   PASS  coverage     3 of 3 items passed, 68 s
   PASS  mutants      2 of 2 items passed, 177 s
         survivor 103 (control): rtl/dsr_rs_col.sv:66: u_pass2.beat_taken stuck at 1
         as the condition of 'end else if (beat_taken) begin', in the logic of
         u_pass2.write_beat

The bench still has 12 runs, the most it may have, so the sequences of the two
former listed misses ``early_eof`` and ``early_tail`` went into ``restart``
together with the new boundary cases. ``restart`` now has 62 frames (108,000
cycles, 2.2 s of simulation). It begins with the old ``restart`` word for word,
then cuts by ``pi_sof`` 19, 20, 25 and 26 beats into the second line after a
well-formed frame, then early ``pi_eof`` on beats 100 and 101 of line 4 and on
beats 0, 1, 253 and 254 of lines 3 and 5 (counts 1, 2, 254 and 255 in the last
line), each followed once by a blank frame, which must vote on nothing, and once
by a noise frame whose pixels are all compared. On the RTL of release 1.0 the
run fails at every odd count and every cut up to 25. On the fixed RTL it
passes.

Survivor 103
------------

Mutant 103 counts the line-store word address in cycles instead of beats. It
was caught by the old ``restart``, where frame C's words met the reads of
frame A's last output row. The D4 fix keeps the pointer off every store that a
scheduled row has yet to read, so C's words no longer reach A's stores, and the
mutant changes only the line-store words of a frame with a gap in ``pi_valid``.
Such a frame is bad and its output undefined. Its words are in its own stores,
which the next frame writes before any row reads them. No output that the
specification defines differs, so no bench run can catch it. It is argued
equivalent, as the four survivors in the record Mutants after the restart run
are.

Logic of the fix
----------------

No mutant of the default draw falls in the new lines. Scratch copies of the RTL
with the new terms removed one at a time were run on the bench:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - even-word enable back to ``beat_count[0]`` (D3 undone)
     - ``restart`` fails
   * - pointer hold removed (D4 undone)
     - ``restart`` fails
   * - ``pending_reads`` removed, or its offset-3 term, or its ``start_count``
       condition
     - ``restart`` fails
   * - ``tail_reads`` removed, or its offset-0 term
     - every bench run passes; only the listed miss ``double_cut`` differs
   * - other terms of ``pending_reads`` and ``tail_reads``
     - not reachable from a sequence that keeps the frame before defined

``tail_reads`` is needed when a third line start follows a frame's ``pi_eof``
before its last row is scheduled. Any such sequence has two bad frames end
within one frame-gap sequence, which also meets design review D7, so no passing
run covers it. This is a gap of the bench.

The seed-1 draw catches 25 of 30 over all modules, under the 26 that the
default draw is held to, and 17 of 20 in control logic. Its survivors near the
fix are 100 (``px_sol`` stuck at 0 in ``line_start`` of the gradient unit) and
96 (``tail_first`` stuck at 0). Both change only frames of fewer than four
lines or lines that start off the 256-beat count, which are bad frames. Only
the default draw is a bar of the sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - mut4 (release 1.0)
     - mut5 (fixed RTL)
   * - mutants, all
     - 28 of 30
     - 28 of 30 (11, 29 left, both argued equivalent)
   * - mutants, control
     - 18 of 20
     - 17 of 20 (90, 101, 103 left, all argued equivalent)
   * - line coverage
     - 99.105% (1107 of 1117)
     - 99.105% (1107 of 1117)
   * - branch coverage
     - 96.75% (387 of 400)
     - 96.75% (387 of 400)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - bench simulation, all runs
     - 7.4 s
     - about 13 s, of which ``restart`` 2.2 s
   * - listed misses
     - 2 (``early_eof``, ``early_tail``), both failing
     - 2 (``first_line_cut``, ``double_cut``), both failing
