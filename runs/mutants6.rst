Mutants of the seed-1 draw on the eight-bin derivative
======================================================

The seed-1 draw on the derivative (run d8_mut_s1) left four mutants in control
logic. Each was applied by hand to a copy of the derivative's RTL, and the
twelve bench runs were repeated with ``+verilator+seed+1``, ``+41`` and
``+977``. Every run passed on every survivor, 36 of 36 each.

A logging bench recorded every ``po_*`` beat, every ``res_*`` result, every
register read and write response, and inside the block the bank reads, bank
writes and scan results of lane 7, the vote summaries and LB0 traffic of the
gradient unit, and the row loads and store traffic of the column pass. Its logs
were compared with those of the unmodified RTL for all twelve runs at seeds 1
and 41. They are equal for mutants 98, 100 and 104, inside the block as well as
at the ports. Mutant 99 gave equal logs too, because no frame of the twelve runs
reaches the mutated term.

Note that a bad frame's output is not the same from seed to seed on the
unmodified RTL (the score of a bad frame in ``phases`` and ``errors``, and a few
pixels of bad frames in ``restart``), so every comparison was made at equal
seeds.

.. list-table::
   :header-rows: 1

   * - mutant
     - twelve runs, three seeds
     - logs against the RTL
     - verdict
   * - 98, ``VB[7]`` ``bank_busy`` held at 1
     - pass
     - equal
     - equivalent, argued below
   * - 99, ``u_pass2`` ``tail_first`` held at 0
     - pass
     - equal, since never reached
     - caught by ``restart`` after the change below
   * - 100, ``VB[7]`` ``vote_in`` on every valid beat
     - pass
     - equal
     - equivalent, argued below
   * - 104, ``u_grad`` ``line_start`` without ``px_sol``
     - pass
     - equal
     - equivalent, argued below

Mutant 99 caught
----------------

``tail_first`` is set when a frame's ``pi_eof`` falls in its second line while
no tail runs. The row that the first tail event schedules is then the frame's
row 0. With the mutant that row loses ``row_first``, so its top row is taken
from the store before, the frame's factors are not loaded, and line 0 of the
frame's output leaves without ``po_sof``. The twelve runs hold six frames that
end in their second line, all in ``tail_restart`` and all during the tail of
the frame before, so none of them started a tail.

The interface description (Altona-DSR interface, section Pixel output) leaves
the pixel values and the number of output lines of a bad frame undefined, but
not the markers: ``po_sof`` is on beat 0 of line 0 and ``po_valid`` is low
outside the lines of a frame. The missing ``po_sof`` is therefore a defined
output. Two changes catch it:

* the bench flags any ``po_valid`` beat that is not inside a frame opened by
  ``po_sof``, that is, with no ``po_sof`` since the last ``po_eof`` or core
  reset (beats within ``RESET_REACH`` cycles of a core reset are exempt),
* the run ``restart`` ends with four frames that end in their second line, on
  beats 0, 1, 100 and 254, each after a gap of 300 cycles and followed by a
  checked noise frame and the results.

On the mutant, ``restart`` now fails at all three seeds::

   MISMATCH cycle 172357: output beat with no po_sof since the last po_eof (sof/eof/sol/eol 0010)
   MISMATCH cycle 175263: output beat with no po_sof since the last po_eof (sof/eof/sol/eol 0010)
   MISMATCH cycle 178268: output beat with no po_sof since the last po_eof (sof/eof/sol/eol 0010)
   MISMATCH cycle 181427: output beat with no po_sof since the last po_eof (sof/eof/sol/eol 0010)
   4 mismatches
   BENCH FAIL

The logs of the new ``restart`` differ in 288, 266, 277 and 264 beats, all in
the output of the four two-line frames (the first marker and pixels of rows 0
and 1). The checked frames after them and every result are equal.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``restart``, frames and cycles
     - 122, 202,892
     - 130, 217,580
   * - unmodified RTL, twelve runs
     - 36 of 36 (seeds 1, 41, 977)
     - 72 of 72 (seeds 1, 2, 3, 41, 977, 20261)
   * - mutant 99
     - 36 of 36
     - 33 of 36, ``restart`` fails at every seed
   * - mutants 98, 100, 104
     - 36 of 36 each
     - 36 of 36 each
   * - ``restart``, four runs in parallel
     - 1.1 s
     - 1.2 to 1.6 s
   * - longest run of the twelve
     - 1.5 s (``hazards``)
     - 1.7 s (``hazards``)

The model's unit tests pass (36 tests).

Equivalent survivors
--------------------

Mutant 98 runs lane 7's bank clock in every cycle. In a cycle where the
original ``bank_busy`` is low, ``scanning``, ``h_valid``, ``v_valid``,
``hold_full`` and the three stage valids are all low, so the extra loads put
values into stages that the next edge marks empty. Every register on that
clock is read only under its own valid (``s_valid`` for the read port,
``w_valid`` for the write and the near forward, ``wq_valid`` for the far
forward, ``k_valid`` for the pair stage), and every valid stage was loaded in a
cycle in which ``bank_busy`` was already high. The pair stage can be valid in
the cycle after the last scan write while ``bank_busy`` is low, but it samples
``wq_addr`` at that edge before the extra load changes it. The read address
moves while ``bank_ren`` is low, which the macro ignores. Only power differs.

Mutant 100 loads lane 7's position registers (``h_quarter``, ``v_quarter``,
``h_inc``, ``v_inc``) on beats without a vote. No vote is made by this,
because ``h_valid`` and ``v_valid`` are registered from the counts and not from
``vote_in``. An update needs ``h_valid`` or ``v_valid``, whose beat loads the
registers in both designs. ``hold_bin`` and ``hold_inc`` follow ``v_bin`` in
every cycle without ``hold_full``, but they are read only while ``hold_full``
is set, and it is set at an edge with both updates present, when ``v_quarter``
holds that beat's value in both designs. The register map has no vote counter
and no view of a bank or its busy state, and ``DROPS`` counts drop flags that
the mutant does not touch (lane 7 drops 11 votes in ``hazards``, equal in
both logs).

Mutant 104 drops ``px_sol`` from the gradient unit's line start. ``px_sol`` is
not the pin marker. The input unit raises it on beat 0 of its own beat count
and only checks ``pi_sol`` against that count. The gradient unit's
``beat_count`` counts the same accepted beats by the same rule, and both are
cleared by the core reset with no beat in flight between them (``rst_grad``
follows one cycle later, and the first beat after a reset is a ``pi_sof``
beat). At every ``px_sol`` without ``px_sof``, ``beat_count`` is therefore
already 0 and ``word_ahead`` is 1, so ``in_beat``, ``lb0_ren``, ``lb0_raddr``
and ``lb0_wen`` are unchanged. This holds for every input stream, bad frames
included. A line of the wrong length at the pins is a marker error and still
reaches the gradient unit as lines of 256 beats. A monitor in the logging bench
for ``px_sol`` at a nonzero ``beat_count`` never fired.

Draws on the changed bench
--------------------------

Both draws were repeated on the changed bench of commit bca2314 on the
build of d8c (the RTL of the copy is unchanged, byte for byte):

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all
     - control
   * - d8_function23
     - default (``--only lock,design,bench,coverage,mutants``)
     - 28 of 30 (10, 27 left)
     - 16 of 20 (90, 97, 101, 103 left)
   * - d8_mut23_s1
     - ``--only mutants --seed 1``
     - 30 of 30 (one set aside)
     - 17 of 20 (98, 100, 104 left)

The bench passed 16 of 16 items and coverage stayed at 99.38% of lines and
97.83% of branches. The default draw's survivors keep their arguments
(``runs/mutants5.rst``): their logs of every output equal the RTL's or differ
only in a bad frame's pixels (103), so the new check of the output markers
cannot see them, and none of them changes an output that the specification
defines. The control draw therefore stays one below release 1.2's 17 of 20.

Not done
--------

Mutants 98, 100 and 104 are argued from the RTL and the logs, not proved. The
catch of mutant 99 rests on reading the interface description as leaving the
markers of a bad frame defined. Release 1.2's copy has the same expression,
and its mutant 99 was argued as changing only a bad frame's output, which that
reading does not support. The 1.2 copy's bench was not changed, so the
argument in its record stands as a listed weakness of release 1.2.
