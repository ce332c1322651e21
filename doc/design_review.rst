Altona-DSR design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements followed. Each row gives the failing
case, its severity, the fix (now in the specification) and the test or run that
covers it. Bench runs are named as the sign-off tool names them (``test=blank``),
model tests by their pytest name.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With whole-pixel distance bins, one lane step moves the distance by only
       0.54 pixel over a 1,024-line frame, so adjacent lanes hold equal counts
       (at +0.015 and +0.045 degree every row floors to the same bin).
     - high
     - Bins of half a pixel; each bank holds one H and one V window of 256 bins.
     - ``test_angle_sweep``; ``test=angles``
   * - R2
     - A step edge flags two rows or columns; voting both gives every lane the
       same maximum, and the picker reads -0.105 degree or divides 0 by 0.
     - high
     - Each crossing votes at one half-pixel position estimated from the two
       first differences of its window; lanes compare pair sums, which still
       change within one bin of drift; flat and zero-curvature cases rejected.
     - ``test_single_edge``; ``test=angles`` (single edges at 0 and +0.05 degree)
   * - R3
     - A one-cycle ``res_valid`` or event is missed or counted twice by the
       register port, whose clock rises on every other core edge; with gaps of
       256 and 257 cycles every other result is lost.
     - high
     - Results, status and counters are core-held levels; commands cross as
       toggles acted on once; core-held reads wait during a core reset.
     - ``test=phases``; ``test=core_reset``
   * - R4
     - A blank frame picks bin 0 with a 0/0 vertex and shears the next frame by
       about 2 pixels; a skew past the last bin has no outer neighbour.
     - high
     - Acceptance needs the least score and negative curvature for an inner
       bin; a rejected frame keeps angle, offsets and windows and is flagged.
     - ``test=blank``; ``test_blank_frames``
   * - R5
     - Settings copied at ``sof`` reach the gap steps a frame late, the first
       frame after a core reset uses defaults, and a two-register setting can
       tear.
     - medium
     - One copy point for every consumer (last beat of each frame, and every
       cycle of a core reset); settings that belong together share one register.
     - ``test=settings``; ``test=core_reset``
   * - R6
     - A frame that loses its ``eof`` gets no scan or clear, and the next frame
       votes on top of it.
     - medium
     - The gap sequence also starts at a ``sof`` inside a frame; the ended frame
       is bad and its result rejected.
     - ``test=errors``
   * - R7
     - Counter saturation is unreachable (at most about 1,024 votes a counter
       in a frame), so its logic could never be covered.
     - medium
     - No saturation; a frame over ``MAX_LINES`` is a stream error and stops
       voting.
     - ``test=errors``; coverage and mutant reports
   * - R8
     - Equal thirds leave the vote channels 82% dense and the west 11%.
     - high
     - Regions sized from their cells at about 60% density (west 35, middle
       105, east 50 um); lane logic spreads into the middle band.
     - run place2: placed density 0.395 to 0.452 in every region, global-route
       overflow 0 at every bank pin edge
   * - R9
     - Sizing ``N_BINS`` at first placement misses the clock tree and about
       5,600 hold buffers on the macro inputs.
     - medium
     - 7,500-cell allowance in the sizing rule; write mask tied in the wrapper.
     - run place1 chose 6 bins (53,928 placed cells with 8, so 55,200 expected
       with 6); run full1 has 53,290 placed cells after the tree and hold repair
   * - R10
     - Stock 0.288 um straps on M6 and M7 put the static drop at about 3%.
     - medium
     - Straps of 0.544 um within the 25% track share.
     - ``signoff ir`` of run full1: VDD 1.75%, VSS 1.67% (block share 2.0%);
       track share 23.6% on M6, 21.6% on M7 (place2)
   * - R11
     - With M7 at 25% and M6 at 20% of tracks the estimate reaches 3.4 to 4%,
       peaking over the south bank row.
     - high
     - M5 as the main vertical conductor, M6 straps over the macro rows, bank
       rows on the feed lattice; drop measured at the floorplan stage.
     - drop analysis after placement (place2: 1.66%, 1.85%); ``signoff ir``
       as R10
   * - R12
     - With a fixed 0.03 degree step, 6 or 7 bins span only 0.075 or 0.09
       degree.
     - medium
     - The bins always span plus or minus 0.105 degree.
     - ``test_angle_sweep`` for 6, 7 and 8 bins; ``test=angles`` at plus and
       minus 0.1 degree

Findings of the second reading
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A steady skew of 0.095 degree wins the end bin (0.105) and is never
       applied, because only inner bins were interpolated.
     - high
     - An end bin that reaches the least score is accepted at its own angle.
     - ``test_angle_sweep`` (each point from reset); ``test=angles`` at 0.095
       and 0.1 degree
   * - S2
     - After a frame without ``eof``, new factors reach passes 2 and 3 during
       the next frame while pass 1 keeps the old ones, so one frame is sheared
       with two angles; a bad frame's angle can also be applied.
     - high
     - A bad frame is always rejected, and passes 2 and 3 take their factors
       from pass 1's copy for the frame, so every frame uses one set.
     - ``test=errors`` (lost ``eof``, next frame checked pixel by pixel)
   * - S3
     - ``clk`` and ``s_axi_aclk`` arrive on separate pins; a skew of 40 ps between
       them breaks hold on the crossing paths that signed off with 5 ps.
     - high
     - The integration notes require at most 20 ps between the two pins at every
       corner, and the constraints add it to the uncertainty between the two
       clocks in both directions.
     - ``signoff timing`` (run full1: inter-clock paths time with 50 ps setup and
       28 ps hold uncertainty; hold misses at FF are listed in the pending
       list)
   * - S4
     - A blank frame moves the next windows to its first bin, off the street
       edge, and registration never recovers.
     - high
     - A rejected frame keeps the windows of the last accepted one, or the
       configured positions.
     - ``test=blank`` (several blank frames, then good ones); ``test_blank_frames``
   * - S5
     - Offsets pivot at x = 0 while the shear pivots at x = 512, so a reported
       offset is off by up to 0.9 pixel in the deskewed image.
     - medium
     - Both pivot at (512, 512); offsets are deskewed positions.
     - ``test_offsets_deskewed``; ``test=angles`` compares offsets

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - V words split by the row's half-pixel phase cannot hold a beat whose V
       votes sit at half-pixel positions of both phases, which the thinning
       produces.
     - low
     - A beat's V votes count into the bin of its first V pixel, as H votes do,
       so each kind needs one word a beat.
     - ``test=hazards``
   * - D2
     - Pass 2 reads the last words of a row while pass 1 already writes the
       first words of the row that replaces it in the same store.
     - low
     - The reads lead the writes at every address; the macro model returns an
       undefined word if they ever meet.
     - every bench run
   * - D3
     - A bad frame whose ``pi_eof`` falls on an odd beat count of a line leaves
       its last pixels in word 0 of the row-0 line buffer, since the gradient
       unit's even-word enable assumes an even count at every ``pi_sof``. The
       next well-formed frame then votes on them (score 2 and no end-bin flag,
       where the model gives 0 and the end bin).
     - medium
     - Fixed in release 1.1. The even-word enable counts from the line start.
     - ``test=restart`` (the sequences of ``early_eof`` and more counts)
   * - D4
     - A mid-line ``pi_sof`` in the tail of a frame, 20 to 25 beats into the
       next line and with no valid gap, moves the line-store pointer ahead, so
       the new frame's row 0 is written over the store that the old frame's
       last output row still reads (at 25 beats in the same cycle, at 20
       before the read). The old frame broke no rule, so its output is defined.
     - medium
     - Fixed in release 1.1. The pointer does not move onto a store that a
       scheduled row has yet to read (specification, section Line stores).
     - ``test=restart`` (the sequences of ``early_tail`` and more cuts)
   * - D5
     - A bad frame that follows a well-formed frame with no gap and ends with
       ``pi_eof`` early in its second line restarts the resampler's tail
       schedule, about 256 to 510 cycles after the well-formed frame's
       ``pi_eof``. The last output row of the well-formed frame then starts
       late, or is cut off, and is formed from the bad frame's lines.
     - medium
     - Fixed in release 1.2 (runs rel12g and rel12h, the clean build of the
       release: the run passes on the 1.2 copy's RTL and on its final netlist,
       which equivalence proves equal to the 1.2 synthesis). A ``pi_eof`` that comes before the last output
       row of the frame before has read its stores starts no tail, so the bad
       frame gets no tail rows (specification, section Line stores).
     - ``test=tail_restart`` (ends and cuts on beats of the bad frame's first
       two lines)
   * - D6
     - A ``pi_sof`` 19 to 27 beats into the first line after a well-formed frame
       ends a bad frame while the frame-gap sequence of the frame before still
       runs. The bad frame's own sequence waits for it, so its ``res_valid``
       comes about 360 cycles after the ``pi_sof``, where the interface allowed
       256. Pixels and the results of well-formed frames are correct.
     - low
     - Specified and fixed in release 1.2 (runs rel12g and rel12h: the run
       passes on the 1.2 copy's RTL and final netlist). One sequence runs at a time, since the scan
       clears the banks, so a frame that ends while one runs waits for it. The
       specification gives the exact cycle of every result and a bound of 384
       cycles for a frame that waits (section Peak picker). A well-formed frame
       never waits.
     - ``test=first_line_cut`` (ends 7, 6, 3 and 0 cycles before the running
       sequence's result, waits of 378 to 384 cycles)
   * - D7
     - Two bad frames that both end while one frame-gap sequence runs get one
       result between them, so the frame number and ``FRAMES`` of every later
       frame, well-formed ones included, fall one behind for each such pair.
     - medium
     - Fixed in release 1.2 (runs rel12g and rel12h: the run passes on the 1.2
       copy's RTL and final netlist). The specification defines sequences that overlap:
       at most one waits, later frames join it and share its result, which
       carries the number of the last of them, and ``FRAMES`` counts them all.
       The peak picker counts the frames that join.
     - ``test=double_cut`` (one to six frames that join, the last end that joins
       and the first that does not)
   * - D8
     - A beat with both ``pi_sof`` and ``pi_eof`` inside a frame ends two
       frames, the one that it cuts and the one-beat frame that it starts, but
       the input unit signals one frame end. The two frames get one result and
       ``FRAMES`` counts one, so later frame numbers fall one behind. Found by
       reading the RTL while fixing D7.
     - low
     - Fixed in both products, in the eight-bin derivative (altona_dsr8) from
       its first pass and in release 1.3. The input unit reports the second end
       in the same cycle, and the peak picker queues the one-beat frame behind
       the cut one and counts both.
     - ``test=double_end`` on the RTL and final netlist of both products (runs
       r13b and r21a)
   * - D9
     - A reseed was taken when the next gap sequence started, not at the next
       frame end. A reseed accepted one ``clk`` edge after the edge that took a
       frame's last beat acted at that frame's end, where a settings write of
       the same edge waits for the next copy, and a frame end that waited
       behind a running sequence took every reseed of its wait, with the
       ``POS`` copied before it.
     - medium
     - The peak picker binds a reseed to the first frame end that reaches it
       after the command, and keeps it with a frame end that waits. The
       interface gives the boundary beside that of the settings copy.
     - reseeds at the last beat's edge, one edge after it and during a waiting
       sequence in the bench, on the RTL and final netlist of both products
       (runs r13b and r21a)
   * - D10
     - ``scan_en`` was held by case analysis in both modes, so its paths to
       the scan flip-flops, the clock gates' test enables and the macro
       enables were timed in no mode, and the timing views gave it no arc.
     - medium
     - The ``shift`` mode times ``scan_en`` as a signal of the tester clock
       with its 5 ns budget, and the timing views are written with it free,
       so they carry its setup and hold arcs.
     - setup and hold of ``scan_en`` at SS and FF in the sign-off's ``shift``
       mode, and its arcs in the views (runs r13b and r21a)
   * - D11
     - The gap sequence read the shadow settings at each of its steps, and the
       shadow takes a copy at every ``pi_eof`` beat. A bad frame that ended
       while an earlier frame's sequence ran or waited handed its copy to that
       sequence, so the earlier frame was judged with a later ``MIN_SCORE``,
       its windows moved by a later ``STEP`` or reseeded from a later ``POS``,
       and its factors formed from a later ``CTRL``.
     - medium
     - The peak picker keeps the copy of each frame end with it, and a
       sequence uses the copy of the last frame end that it serves in all its
       steps. The specification (Settings copy) and the interface give the
       rule.
     - ``test=settings`` (``MIN_SCORE``, ``STEP`` and ``CTRL`` copied by a
       one-beat frame while the sequence runs), ``test=double_cut`` (``POS``
       and a reseed at a waiting end, shared sequences) and ``test=double_end``
       (cut frames of a double end), on the RTL and final netlist of both
       products (runs r14a and r22a)

Findings on the derivative's plan
---------------------------------

The plan's section on the eight-bin derivative was read against the
requirements and release 1.2 before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The derivative's limits were to be those of ``altona_dsr``, whose goal
       ``die_area_um2`` of at most 20,623 um2 is the six-bin outline. The
       eight-bin die at 50% and 1.6:1 is about 23,200 um2, so every sign-off of
       ``altona_dsr8`` would miss by about 12%.
     - medium
     - The derivative's limits are those of ``altona_dsr`` without that goal.
       Its own outline goal joins them at its RTL freeze; the specification's
       limits for ``altona_dsr8`` now hold it (at most 23,149 um2).
     - the floorplan stage of run d8a: 191.376 x 120.960 um (23,149 um2),
       recorded in the specification (section Sizing)
   * - V2
     - CI with two syntheses and two placements would run over its 20-minute
       aim, and a bank pair facing away from its channel or clock pins outside
       the centre gap of the derivative would land unseen until ``make signoff``.
     - medium
     - CI keeps the 1.x function checks, adds the derivative's ``lock``,
       ``design``, ``bench`` and mutants (coverage from its RTL freeze), and runs
       the flow through global placement, ``--early`` and the target check with
       its failing inputs on the derivative only. ``make signoff`` lays out
       both products.
     - ``make dsr8-check-targets`` and ``dsr8-test-targets`` in CI
   * - V3
     - (a) "A beat with both markers ends two frames" over-counts when the beat
       follows a frame gap. No frame is open, so it is one one-beat frame, and
       counting two ends would put every later frame number one ahead. (b) With
       eight bins ``res_valid`` comes at e + 197, a waiting one 191 cycles later
       and at most 388 after a frame's end, where the interface gave 195 and
       384, and the ID register reads 0x44535208.
     - low
     - The D8 rule applies to a beat inside a frame. The specification and the
       interface give the result times and the ID for both bin counts.
     - ``test=double_end`` (the beat after a 300-cycle gap, while a sequence
       runs and while one waits); the bench's result-time checks at eight bins;
       the ID read of ``test=core_reset``
   * - V4
     - Frames that join a waiting sequence were to carry votes in some run, so
       that a shared result's score and end bins are judged. No such frame can
       vote. A frame waits or joins only if it ends before the ``res_valid`` of
       a sequence of earlier frames, which comes at most 388 cycles after their
       end, so it is shorter than 388 beats, and no frame votes before its beat
       512 (row 0 never votes and row 1 needs line 2).
     - low
     - None in the design. A shared result's score is 0 by the specification.
       The bench gives cut frames pixel content and judges the score and the
       end-bin flag of every shared result.
     - ``test=double_cut`` (cut frames with noise, shared results judged)
