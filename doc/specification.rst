Altona-DSR specification
========================

Altona-DSR is the scan-angle deskew and die-grid registrar of a wafer-inspection
image processor. One instance serves one 1,024-pixel tap group of the TDI sensor
line. In every frame it measures the skew angle of the die grid with a banked
Hough vote, reports the angle and the offsets of two street edges, and rotates
the pixel stream by the angle measured in earlier frames with a three-pass
shear. The block is closed on ASAP7 with seven metal layers at 1.0 GHz.

The ports, registers and results are given in the interface description. This
document gives the function, its exact arithmetic, the timing of the frame gap,
the memories, the clocks and the floorplan. The Python reference model in
``model/`` follows this document bit for bit and is the reference for the
testbench.

Stream
------

A frame is a sequence of lines of 1,024 pixels, carried as 256 beats of four
pixels. Pixel ``4k+i`` of a line is in bits ``8i+7:8i`` of beat ``k``. Within a
frame ``pi_valid`` is high on every cycle and lines follow each other without a
gap. A frame holds 4 to 1,024 lines, limited further by the ``MAX_LINES``
setting. Between frames ``pi_valid`` is low for at least 256 cycles (the frame
gap).

The markers are ``pi_sof`` on the first beat of a frame, ``pi_sol`` on the first
beat of every line (the first beat of a frame included), ``pi_eol`` on beat 255
of every line and ``pi_eof`` on the last beat of the last line. A frame is well
formed when all of the following hold:

* the markers stand exactly on those beats and nowhere else,
* ``pi_valid`` is high from the ``pi_sof`` beat to the ``pi_eof`` beat,
* it has at least 4 and at most ``MAX_LINES`` lines,
* at least 256 cycles with ``pi_valid`` low lie between the ``pi_eof`` beat of
  the previous frame and its ``pi_sof`` beat (not checked for the first frame
  after a core reset).

A frame that breaks a rule is a bad frame. Its output pixels and its result are
undefined, the sticky status bit of the rule is set, and the result carries the
error flag. The block keeps its timing, and the next well-formed frame is
processed correctly. A ``pi_sof`` that arrives inside a frame ends that frame as
a bad frame and starts a new one, whose gap counts from the last beat taken of
the frame that it cuts: 256 cycles of ``pi_valid`` low after that beat leave the
new frame well formed, and 255 make it a bad frame. A frame that passes ``MAX_LINES`` stops voting
from its first line beyond the limit. A valid beat outside a frame is ignored and
sets the marker-order bit.

There is no backpressure. Beats sampled while the core is in reset, and beats
before the first ``pi_sof`` after a core reset, are dropped.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
   * - input
     - ``dsr_in``
     - input registers at the west edge, stream checker, line and beat counters,
       frame events
     - none
   * - gradient unit
     - ``dsr_grad``
     - 3x3 Sobel window on four pixels a beat, edge classification, sub-pixel
       position, one vote summary a beat
     - LB0, LB1
   * - vote lanes
     - ``dsr_lane`` (``N_BINS`` copies)
     - distance of each vote for one angle bin, window match, merge, bank
       read-modify-write with forwarding, scan with per-window maxima
     - VB0 to VB(N_BINS-1)
   * - peak picker
     - ``dsr_peak``
     - frame-gap sequence, best bin, interpolation, acceptance, offsets, window
       tracking, results, status and event counters
     - none
   * - coefficient unit
     - ``dsr_coef``
     - angle to shear factors
     - none
   * - resampler
     - ``dsr_rs_row`` (twice), ``dsr_rs_col``, ``dsr_rs_out``
     - pass 1 row shift, pass 2 column shift through the line stores, pass 3
       row shift, output registers and marker sequencer
     - SS0 to SS3
   * - register file
     - ``dsr_axi``
     - AXI4-Lite slave, settings, reads of core-held values, commands to the
       core
     - none
   * - wrappers
     - ``dsr_mem_1r1w``, ``dsr_cg``
     - the memory macro and the integrated clock gate of the kit
     - none

The top level ``altona_dsr`` has the parameter ``N_BINS`` (6 to 8), which sets the
angle bins, the vote lanes and their banks. Two products are built from the same
source, with the same ports and register map:

.. list-table::
   :header-rows: 1

   * - product
     - sign-off level
     - ``N_BINS`` (default of the top level)
   * - release 1.4
     - ``altona_dsr``
     - 6
   * - the eight-bin derivative (altona_dsr8), release 2.2
     - ``altona_dsr8``
     - 8

Both products have the same function. The formulas below hold for a general
``N_BINS``, and every figure that depends on it is given for both products.

Angles and units
----------------

Angles are signed integers in units of 1/65536 degree. Edge positions are
integers in 1/16 pixel, vote bins and offsets are a quarter pixel wide. The sine
of an angle ``t`` is taken as the Q32 fraction

::

   S(t) = t * 1144

which is the sine of ``t/65536`` degree to within 0.02% over the range used
(1144 is 2^32 times the number of radians in 1/65536 degree, rounded).

Bin ``k`` (``k = 0 .. N_BINS-1``) sits at

::

   theta_k = -6881 + floor((27524 * k + (N_BINS - 1)) / (2 * (N_BINS - 1)))

that is -0.105 degree plus ``k`` steps of 0.21/(N_BINS-1) degree, rounded to the
nearest unit. The bins are, in units with degrees in parentheses:

.. list-table::
   :header-rows: 1

   * - ``k``
     - release 1.4
     - the eight-bin derivative (altona_dsr8)
   * - 0
     - -6881 (-0.105)
     - -6881 (-0.105)
   * - 1
     - -4129 (-0.063)
     - -4915 (-0.075)
   * - 2
     - -1376 (-0.021)
     - -2949 (-0.045)
   * - 3
     - 1376 (0.021)
     - -983 (-0.015)
   * - 4
     - 4129 (0.063)
     - 983 (0.015)
   * - 5
     - 6881 (0.105)
     - 2949 (0.045)
   * - 6
     - (no bin)
     - 4915 (0.075)
   * - 7
     - (no bin)
     - 6881 (0.105)
   * - step
     - 2752 or 2753 (0.042)
     - 1966 (0.030)

With eight bins the step is exactly 1966 units. With six, 27524/10 is not a
whole number, and the steps alternate between 2752 and 2753 units.

The deskew rotates about the pivot pixel (512, 512) of the frame. The lane
distances use the same pivot, so the reported offsets are positions in the
deskewed image.

Gradient unit
-------------

Input line ``y`` completes the window of centre row ``c = y - 1``. LB0 holds row
``y - 1`` and LB1 row ``y - 2``. For each pixel ``x`` of row ``c`` the unit takes
the rows ``t = c - 1``, ``m = c`` and ``b = c + 1`` at columns ``x - 1``, ``x`` and
``x + 1``, with the column weights (1, 2, 1):

::

   U  = sum_w (m - t)        D  = sum_w (b - m)        Gy = U + D
   L  = sum_w (m[x] - m[x-1])  over the rows t, m, b with weights (1, 2, 1)
   R  = sum_w (m[x+1] - m[x])  over the rows t, m, b with weights (1, 2, 1)
   Gx = L + R
   mag = |Gx| + |Gy|

A pixel is an edge when ``mag >= THRESH``. An edge pixel is H (near-horizontal
edge) when ``2 |Gx| < |Gy|`` and V (near-vertical edge) when ``2 |Gy| < |Gx|``;
otherwise it gives no vote. Row 0 of a frame and columns 0 and 1023 are never
flagged. Rows beyond the last line are never formed.

The position across the edge is estimated to 1/16 pixel from the two first
differences of the window. For an H pixel take ``u = max(sign(Gy) * U, 0)`` and
``d = max(sign(Gy) * D, 0)``, for a V pixel ``u = max(sign(Gx) * L, 0)`` and
``d = max(sign(Gx) * R, 0)``, and ``T = u + d``. The position is

::

   pos = 16c - 8 + floor((32 d + T) / (2 T))      (H pixel, 1/16 pixel)
   pos = 16x - 8 + floor((32 d + T) / (2 T))      (V pixel, 1/16 pixel)

which is ``c + 1/2 - u/T`` rounded to 1/16 pixel: an area-sampled edge that lies
within the centre pixel splits its step between the two differences in
proportion to its position. A window whose centre pixel does not hold the edge
sees it in one difference only and would place it on the pixel boundary, which
is wrong by up to half a pixel. Such windows are kept out: an H or V pixel
votes only when

::

   8 * min(u, d) >= max(u, d)    or    |G| >= 2 * THRESH

where ``G`` is ``Gy`` for an H pixel and ``Gx`` for a V pixel. The second term
keeps a sharp step, which lies exactly on a pixel boundary and is seen in one
difference by both windows beside it; both place it on that boundary.

Without the fine position and the rule above, positions in half pixels left
neighbouring lanes with equal counts (the lane term of a lane near 0 degree only
flips once along a line), and windows beside the edge voted on pixel boundaries
whatever the angle. The angle sweep of the model measured a worst error of 0.05
degree that way, against 0.0175 degree with this method at eight bins (see
Accuracy).

Each beat ``b`` of row ``c`` yields one vote summary for the lanes:

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - ``h_cnt``
     - number of voting H pixels in the beat (0 to 4)
   * - ``h_pos``
     - ``pos`` of the first voting H pixel of the beat (lowest ``x``), 14 bits
   * - ``v_cnt``
     - number of voting V pixels in the beat (0 to 4)
   * - ``v_pos``
     - ``pos`` of the first voting V pixel of the beat, 14 bits

Both counts are forced to 0 when voting is off (``CTRL.vote_en`` low) and for
every row formed by a line beyond ``MAX_LINES``. Only the first pixel of each
kind sets the position, so the divider of the position formula is needed once a
beat for each kind. A beat holds at most one crossing of each kind in practice,
and the edge moves by less than 0.01 pixel across a beat.

The line buffers hold 1,024 pixels each as 128 words of 8 pixels. A word is
read ahead of its first beat and written after both of its beats have passed,
never in the cycle in which it is read. The beats of a word are counted from the
line's first beat, so a bad frame that ends on an odd beat count leaves nothing
in the next frame's words.

Vote lanes
----------

Lane ``k`` works at ``theta_k`` with ``s = S(theta_k)``. For a vote summary of
beat ``b`` in row ``c`` it forms

::

   AH    = (8192 - 64b) * s                  AV    = (16c - 8192) * s
   rho_H = h_pos + floor(AH / 2^32)          rho_V = v_pos + floor(AV / 2^32)
   bin_H = floor(rho_H / 4) - base_H         bin_V = floor(rho_V / 4) - base_V

``AH`` is the term ``-(x - 512) sin(theta_k)`` for the first pixel of the beat,
in 1/16 pixel, and ``AV`` the term ``(c - 512) sin(theta_k)``. Since the positions
are whole, adding the floor of the term is exact. The lane keeps both terms by
adding constants: ``AH`` starts at ``8192 s`` on the first beat of a row and drops
by ``64 s`` a beat, ``AV`` starts at ``-8192 s`` on row 0 and rises by ``16 s`` a
row. Both are exact integers, so the running sums equal the products. The floor
of either term lies between -16 and 16.

A vote with ``h_cnt > 0`` and ``0 <= bin_H < 256`` is an H update: counter
``bin_H`` of the H window grows by ``h_cnt``. A vote with ``v_cnt > 0`` and
``0 <= bin_V < 256`` is a V update of counter ``bin_V`` of the V window by
``v_cnt``. Votes outside the windows are discarded without a count.

Bank layout
~~~~~~~~~~~

Each bank holds 512 counters of 16 bits in 128 words of 64 bits. Counter ``j``
of a word is in bits ``16j+15:16j``. H bin ``i`` is counter ``i mod 4`` of word
``i div 4``, and V bin ``i`` is counter ``i mod 4`` of word ``64 + i div 4``. A
bin is a quarter pixel wide: H bin ``i`` counts distances from ``base_H + i`` to
``base_H + i + 1`` quarter pixels, so a window covers 64 pixels. A counter takes
at most 4 votes a beat and, for a clean edge, about two a column or a row, so it
stays below 2^16 in a frame of 1,024 lines, and the counters do not saturate.

Merge
~~~~~

A beat gives at most two updates, always to different words. The lane sends one
update a cycle to the bank and has a one-entry hold register:

* with an H and a V update, the H update is sent and the V update goes into the
  hold register. If the hold register is already full, the V update is dropped,
  the lane's drop flag is raised and the status drop counter counts it;
* with one update, that update is sent and the hold register keeps its entry;
* with no update, the entry of the hold register, if any, is sent and the hold
  register is emptied.

Bank pipeline
~~~~~~~~~~~~~

An update sent in cycle ``n`` puts its word address on the read port in cycle
``n``. The read data is registered at the end of cycle ``n + 1``. In cycle
``n + 2`` the increment is added and the sum is written to the same word. The
add-and-forward loop is one cycle:

* an update to the word written in the previous cycle (distance 1) takes the sum
  of that write in place of its read data;
* an update to the word written two cycles earlier (distance 2) takes a
  registered copy of that sum, because its read met the write at the same edge,
  and the macro returns an undefined value for a read and a write of one
  address in one cycle;
* an update at distance 3 or more reads the written value from the macro.

Distance 1 wins over distance 2 when both match.

Scan
~~~~

In the frame gap the peak picker scans every bank. Each lane reads words 0 to
127 in order and writes 0 to each. For each window it forms the pair sums
``P_i = C_i + C_(i+1)`` for ``i = 0 .. 254`` and keeps the largest,
``best_H`` or ``best_V``, with the smallest ``i`` that reaches it, ``i_H`` or
``i_V``. Pairs do not cross from the H window to the V window. The lane score is
``score_k = best_H + best_V``, and the lane also reports ``best_H`` and
``best_V``.

A pair covers half a pixel. It catches a crossing whose votes straddle a bin
boundary, and still drops by about half for a lane one step off, whose votes
drift by about one pixel over a line.

After a core reset the peak picker runs the same scan with its results
discarded, so the banks hold zeros before the first frame. The first vote of a
frame comes at least 512 cycles after its ``pi_sof``, after the scan has ended.

Peak picker
-----------

The frame-gap sequence starts at the last beat of a frame, or at a ``pi_sof``
that arrives inside a frame. It runs these steps:

.. list-table::
   :header-rows: 1

   * - step
     - cycles (budget)
   * - drain the gradient and vote pipelines, hold registers included
     - 16
   * - scan and clear 128 words in every bank, in parallel
     - 132
   * - collect the lane scores and pick the best bin
     - 12
   * - interpolation (serial divider)
     - 20
   * - acceptance, offsets, next windows, results
     - 8
   * - coefficient unit, load into pass 1
     - 8
   * - total (margin 60 cycles to the 256-cycle gap)
     - 196

A frame ends in the cycle of its ``pi_eof`` beat, or of the ``pi_sof`` beat that
cuts it. Only one sequence runs at a time, because the scan clears the banks that
the next frame votes into, and sequences end in the order of their frames. For a
frame that ends in cycle ``e``, the running sequence is the first whose
``res_valid`` comes in cycle ``e + 7`` or later:

* with no running sequence, the frame's own sequence starts, and raises
  ``res_valid`` in cycle ``e + D``,
* with a running sequence and none behind it, the frame waits, and its sequence
  raises ``res_valid`` ``W`` cycles after that of the running one,
* with a running sequence and a waiting one behind it, the frame joins the
  waiting one.

Each bin adds one cycle to every sequence, in the step that picks the best bin,
so ``D`` and ``W`` depend on ``N_BINS``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - the eight-bin derivative (altona_dsr8)
   * - ``D``, from a frame's end to its ``res_valid`` with no running sequence
     - 195
     - 197
   * - ``W``, from the running sequence's ``res_valid`` to that of the waiting one
     - 189
     - 191
   * - latest ``res_valid`` after a frame's end (``D + W``)
     - 384
     - 388
   * - cycles of a 256-cycle gap left when a well-formed frame's factors are in
       place (``256 - D``)
     - 61
     - 59

``D - W`` is 6 for every ``N_BINS``, so a waiting sequence counts as running for
frames that end in the last 6 cycles before the ``res_valid`` of the one ahead of
it. A well-formed frame never waits, since it ends at least 1,280 cycles after
the frame before it. After a core reset, the scan that clears the banks counts
as a running sequence whose ``res_valid``, which is not raised, would come in
cycle ``r + 165``, where ``rst_n`` is first high at the pin in cycle ``r``, so a
frame that ends before it waits behind it.

All the frames of a sequence share its result, which carries the frame number of
the last of them and the flags of all of them. ``FRAMES`` counts every frame of a
shared result, in the cycle of its ``res_valid``, so frame numbers count every
frame that ended, and the number of a later frame does not depend on how the
bad frames before it overlapped. Every frame that joins is a bad frame.

A beat that carries both ``pi_sof`` and ``pi_eof`` inside a frame ends two
frames in its cycle: the frame that it cuts, and then the one-beat frame that it
starts, which waits behind the first. The input unit reports both ends in that
cycle, and the peak picker and ``FRAMES`` count both. The same beat after a frame
gap, when no frame is open, is one one-beat frame with one end.

The best bin ``k*`` is the smallest ``k`` with the largest score ``S* =
score_k*``. The frame is accepted when all of these hold:

* the frame is well formed,
* ``S* >= MIN_SCORE``,
* ``k*`` is an end bin (0 or ``N_BINS - 1``), or ``den < 0`` with
  ``den = score_(k*-1) - 2 S* + score_(k*+1)``.

The measured angle is ``theta_k*`` for an end bin. For an inner bin it is

::

   theta = theta_k* + trunc((score_(k*-1) - score_(k*+1)) * 13762 / (2 * (N_BINS - 1) * den))

where ``trunc`` rounds toward zero. This is the vertex of the parabola through
the three scores, and its correction is at most half a step. An end bin is taken
as it is, without interpolation, and this gives the worst errors of the accuracy
table below.

When the frame is accepted, the block keeps ``theta`` as the accepted angle. A
window whose best pair sum in the best lane reaches ``MIN_SCORE >> 1`` holds an
edge, and for it the block keeps the offset of the best lane as the accepted
offset and moves the window for the next frame by the die-grid predictor:

::

   off_H  = base_H + i_H(k*) + 1             off_V  = base_V + i_V(k*) + 1
   base_H = clamp(off_H + STEP_H - 128, 0, 3840)
   base_V = clamp(off_V + STEP_V - 128, 0, 3840)

The offsets are in quarter pixels of the deskewed image, and ``STEP_H`` and
``STEP_V`` are the settings for the movement of the street edges from one frame
to the next. With ``MIN_SCORE`` of 2 or more, a window without an edge keeps its
accepted offset and its place, so a frame whose V window sees no street edge
does not drag that window away.

When the frame is rejected, the accepted angle, the accepted offsets and the
windows stay as they were, so with ``MIN_SCORE`` of 1 or more a blank frame or
a bad frame never moves the windows off the street edges. The banks are still
scanned and cleared, and a reseed bound to the frame's end still acts.

After a core reset, and at the first frame end that follows a reseed command,
the windows come from ``POS`` in the copy that the sequence uses (the interface,
section Requests that meet, gives the edge that divides two frame ends):
``base_H = clamp(POS_H - 128, 0, 3840)`` and ``base_V = clamp(POS_V - 128, 0, 3840)``. The accepted angle and offsets are 0
after a core reset.

Accuracy
~~~~~~~~

The model's angle sweep (``test_angle_sweep``) runs a single clean street edge,
area-sampled, through 16-line frames at skews from -0.1 to +0.1 degree in steps
of 0.0025 degree and at 0.095 degree, at four random sub-pixel positions each,
each point from a fresh reset. The worst errors of the reported angle are:

.. list-table::
   :header-rows: 1

   * - ``N_BINS``
     - product
     - bin step (units)
     - worst error (units)
     - worst error (degree)
     - at skew (degree)
   * - 8
     - the eight-bin derivative (altona_dsr8)
     - 1966
     - 1147
     - 0.0175
     - -0.0875
   * - 7
     - none
     - 2293 or 2294
     - 1310
     - 0.0200
     - -0.0850
   * - 6
     - release 1.4
     - 2752 or 2753
     - 1474
     - 0.0225
     - -0.0825

In every row the worst case is a skew at which bin 0 has the best score, so the
block reports -0.105 degree without interpolation. The same sweep with Gaussian
grey-level noise of 2 and 6 levels on the edge step of 160 levels gives the same
worst error for six bins, 1474 units.

Results
~~~~~~~

At the end of every gap sequence the result registers take, all in one cycle,
the accepted angle, the accepted offsets, ``S*``, the frame number and the
flags, and ``res_valid`` is high for that one cycle. The results hold until the
next gap sequence ends. The frame number counts frames from 0 after a core
reset, modulo 2^16. The flags are:

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - rejected: angle and offsets are the earlier accepted values
   * - 1
     - the best bin is an end bin
   * - 2
     - the frame broke a stream rule
   * - 3
     - a lane dropped a vote in this frame

The pass-1 factors of the next frame are in place when ``res_valid`` rises.

Coefficient unit
----------------

The applied angle is the accepted angle when ``CTRL.auto`` is set, and
``CTRL.angle`` otherwise, limited to plus or minus 7208 units (0.11 degree).
The unit forms

::

   beta  = S(applied)            (sin theta, Q32)
   alpha = -(beta >>> 1)         (-tan(theta/2), Q32)

where ``>>>`` is an arithmetic shift. The factors are formed at the end of every
gap sequence, also for a rejected frame, since ``CTRL`` may have changed. After a
core reset they are 0 until the first gap sequence ends, whatever ``CTRL``
holds, so a manual angle set before the reset applies from the second frame.

Resampler
---------

The three passes rotate the image about (512, 512) by the applied angle, so
that an edge at ``y = e + (x - 512) tan(theta)`` leaves at row ``e``. Every
frame is resampled with the factors in force at its ``pi_sof``; each pass takes
its own copy of the factors when the first line of the frame reaches it.

Pass 1 and pass 3 shift each row. For row ``y`` with the row's pixels ``P``:

::

   d   = (alpha * (y - 512)) >>> 24          (Q8 pixels, -126 .. 126)
   k   = d >>> 8                             (-1 or 0)
   f   = d & 255
   out(x) = (P(x + k) * (256 - f) + P(x + k + 1) * f + 128) >> 8

where ``P(j)`` takes ``j`` clamped to 0 .. 1023. Pass 2 shifts each column
through the line stores. For column ``x`` of row ``y`` of the pass-1 image
``Q``:

::

   e   = (beta * (x - 512)) >>> 24           (Q8 pixels, -252 .. 251)
   k   = e >>> 8
   f   = e & 255
   out(x, y) = (Q(x, y + k) * (256 - f) + Q(x, y + k + 1) * f + 128) >> 8

where ``Q(x, j)`` takes ``j`` clamped to the rows of the frame. Since
``|beta (x - 512)|`` is below one pixel after the limit on the angle, output row
``y`` needs only pass-1 rows ``y - 1``, ``y`` and ``y + 1``. All products are
exact; every pixel is an unsigned 8-bit value.

Line stores
~~~~~~~~~~~

Pass 1 writes its rows into SS0 to SS3 in turn, 8 pixels a word. The store
pointer keeps counting across frames, so the first rows of a frame never
overwrite the last rows of the previous one while pass 2 still needs them.
Output row ``y`` is formed while pass 1 writes row ``y + 2``. The reads of a row
run at most 48 cycles behind the writes of the row that replaces it in the same
store, on words already read, so a store is never read and written at one
address in one cycle.

The last two output rows of a frame have no later line to schedule them. They
start 1 and 257 cycles after its ``pi_eof`` beat and read their stores until
about 284 cycles after it. A bad frame can start lines in that time. A line
start then moves the pointer on only if no scheduled row that has not begun
its reads needs the next store. Otherwise the pointer stays, and the new line
overwrites the bad frame's own line before it. A bad frame whose ``pi_eof`` comes
before the last output row of the frame before has finished its reads gets no
tail rows of its own. The frame before keeps its
defined output, and a well-formed frame never meets this case, since its first
line comes at least 257 cycles after the last ``pi_eof``.

Latency
~~~~~~~

If the first beat of line ``y`` is on ``pi_*`` in cycle ``n``, the first beat of
output line ``y`` is on ``po_*`` in cycle ``n + 560``. The latency is fixed at
``L = 2 x 256 + 48 = 560`` cycles, against a limit of 3 line times plus 32
cycles (800). The output has the same number of lines as the input frame, back
to back, with the markers of the input. The output markers come from a sequencer
started ``L`` cycles after ``pi_sof``.

Settings copy
-------------

Settings live in the ``s_axi_aclk`` domain. The core copies them all at once into
shadow registers at one point, every ``pi_eof`` beat that is taken, and holds
them in every cycle of a core reset. A frame that a ``pi_sof`` cuts takes no
copy. The stream units use the shadow copy from the cycle after it is taken. A
gap sequence uses, in all its steps, the copy of the last frame end that it
serves. That is the copy taken at the frame's last beat, or for a frame that a
``pi_sof`` cuts, the copy in force before the cutting beat. A copy taken at a
later frame's ``pi_eof`` while the sequence runs or waits goes only to later
sequences. Settings that belong together and share a register are applied
together. A write that meets the copy is defined in the interface description. No copy is
taken while the register port is in reset, and a core reset that ends then
leaves the shadow settings at their defaults.

Resets
------

The core reset ``rst_n`` and the register reset ``s_axi_aresetn`` are both
synchronous and active low.

* A core reset alone clears the banks (by the scan above), the vote and
  resampler pipelines, the line-store pointer, the results, the status and the
  event counters, and stops ``po_valid`` and ``res_valid``: they and the
  ``res_*`` fields are 0 from the second ``clk`` edge after the one that first
  samples ``rst_n`` low. The register port keeps working, its settings are kept,
  and reads of core-held registers wait until the reset ends. The shadow
  settings take the register values at the end of the reset, or the defaults
  while the register port is in reset. A reseed that has not acted is dropped,
  and the scan that clears the banks takes the windows from the ``POS`` of that
  copy.
* A register reset alone returns the settings to their defaults and holds the
  AXI ready signals low. The core keeps running on its shadow settings until the
  first copy after the reset ends, and keeps its results, status and counters.

Memories
--------

The memories are ``fakeregfile_128x64`` macros of the ASAP7 kit (1R1W, 128 words
of 64 bits, 8.36 x 33.6 um, all pins on the left edge on M4), twelve in release
1.4 and fourteen in the eight-bin derivative (altona_dsr8). Only ``dsr_mem_1r1w``
names the macro. It ties the write mask to all ones and holds the read and write
enables low while ``scan_en`` is high. The macro has a typical timing view only,
so it is timed with a 10% derate.

.. list-table::
   :header-rows: 1

   * - use
     - access
     - release 1.4
     - the eight-bin derivative (altona_dsr8)
   * - gradient line buffers, rows ``y - 1`` and ``y - 2``
     - one line of 1,024 pixels each
     - LB0, LB1
     - LB0, LB1
   * - vote banks, one a lane
     - one read-modify-write a cycle, scanned and cleared in the frame gap
     - VB0 to VB5
     - VB0 to VB7
   * - line stores of pass 2
     - written in turn, three rows read every cycle
     - SS0 to SS3
     - SS0 to SS3
   * - all macros
     -
     - 12
     - 14

The project's own model of the macro returns an undefined word for a read of the
address written in the same cycle.

Clocks
------

``clk`` runs at 1.0 GHz. ``s_axi_aclk`` runs at 500 MHz, divided from ``clk`` at
chip level, with its rising edges aligned to rising edges of ``clk`` at the block
pins. The two are timed as one synchronous system. A result or status value
crosses to the register port as a level held for at least one whole frame, and a
command crosses from the register port as a toggle that the core sees exactly
once. There are no asynchronous inputs and no asynchronous resets.

The skew between the two clock pins is a chip-level requirement, given in the
integration notes.

Timing
------

Every mode is timed at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF) with 5% derates on cells and nets, early and late. The macro has a typical
view only, so its delays and its setup checks are derated by 10%. The setup
uncertainty is 30 ps and the hold uncertainty 8 ps. Between ``clk`` and
``s_axi_aclk`` both grow by the 20 ps allowed between the two clock pins, to
50 ps and 28 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - left inside the block at 1 GHz (setup)
   * - ``pi_*``
     - 450 ps input delay
     - 520 ps to the input registers
   * - ``po_*``
     - 500 ps output delay
     - 470 ps from the output registers
   * - ``res_*``
     - 550 ps output delay
     - 420 ps from the output registers
   * - ``s_axi_*``
     - 900 ps each way, against ``s_axi_aclk`` (2 ns)
     - 1070 ps
   * - ``rst_n``, ``scan_*``
     - 500 ps (5 ns in shift)
     - 470 ps

The budgets count from the mean arrival of the clock at the registers once the
tree is built, so every input is registered beside its pin and every output
leaves from a register beside its pin. The known long paths are pipelined in
the RTL: the pixel bus from the west edge to the resampler (4 stages over about
150 um), the vote bus to the lanes (2 stages), the result bus to the east edge
(2 stages), a copy of the window bases in each lane, the macro read data (always
registered before logic), the distance terms of the lanes (running sums), the
position divider of the gradient unit and the interpolation divider of the peak
picker (serial). There is no multicycle or false path inside a clock. Placed
slack at the slow corner, with scan flip-flops, clock gates, derates and
uncertainty, must be within 50 ps of met before layout goes further.

The fixed latency is made up as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input registers and stream checker
     - 3
   * - pixel bus to the east
     - 4
   * - pass 1
     - 4
   * - two line times in the line stores
     - 512
   * - start delay of the column pass
     - 26
   * - pass 2
     - 6
   * - pass 3
     - 4
   * - output registers
     - 1
   * - total
     - 560

Floorplan
---------

The outline is a 1.6:1 rectangle, long side west to east along the data flow,
sized so that the synthesized cells and the macros fill 50% of the core. It is
computed by the floorplan stage from the synthesized area and fixed at RTL
freeze. Pixels enter at mid-height of the west edge, deskewed pixels and results
leave at mid-height of the east edge, and the register port, clocks, resets and
scan pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - outline
     - releases 1.0 to 1.4
     - the eight-bin derivative (altona_dsr8)
   * - synthesized cells and macros
     - 6,301.6 and 3,370.8 um2
     - 6,993.4 and 3,932.5 um2
   * - core
     - 175.824 x 110.160 um
     - 187.056 x 116.640 um
   * - die, with 2.16 um for the pins on every side
     - 180.144 x 114.480 um (20,623 um2)
     - 191.376 x 120.960 um (23,149 um2)
   * - run that fixed it, RTL freeze
     - full1r
     - d8a, commit 79a048e

The derivative's RTL froze at its first full pass (run d8a: SIGNOFF FAIL on
the missing record alone, commit 79a048e). Releases 2.1 and 2.2 change it only
in the peak picker, for failing cases: the reseed binding (design review D9) and
the settings copy of each gap sequence (D11). A later change needs a reason from
a report, a review or a failing test.

The core is split into three regions whose widths follow the area of their own
cells and macros at the same density, not thirds:

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - macros
   * - west
     - input registers, gradient unit
     - LB0 at the north-west corner and LB1 at the south-west corner, pins
       facing east
   * - middle
     - vote lanes, peak picker, coefficient unit; the pixel and vote buses
       run west to east through the band between the bank rows
     - VB0 to VB(N_BINS-1) in a north and a south row along the core edges,
       pins facing a channel that holds the lane's bank pipeline (facing pairs
       share a channel). The north row takes the first half of the banks,
       rounded up: VB0 to VB2 north and VB3 to VB5 south in release 1.4, VB0 to
       VB3 north and VB4 to VB7 south in the eight-bin derivative (altona_dsr8)
   * - east
     - the three resampler passes and the output registers beside the east
       pins
     - SS0 to SS3 as facing pairs on the north and south edges, with the column
       pass between them

Macros sit flush with the core edge (rows shorter than 14 um beside a macro get
no taps). The register file is placed by the tools near its pins on the south
edge. The clock pins and the clock root sit in a gap of the south bank row near
the centre of the south edge.

Power grid
----------

The supplies are ``VDD`` and ``VSS``. M8 and M9 are removed, so the grid ends on
M7 and shares M6 and M7 with signals:

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1, M2
     - standard-cell rails
   * - M4
     - macro supply pins, joined by a macro grid
   * - M5
     - main vertical conductor, 0.504 um straps (the widest width M5 allows
       below 0.544 um) at 10.8 um pitch, also over every macro
   * - M6
     - horizontal straps of 0.544 um, dense over the two macro rows and sparse
       over the middle band, whose M6 tracks the west-to-east buses need; at
       most 25% of the tracks
   * - M7
     - vertical straps of 0.544 um, at most 25% of the tracks; feed points

The M6 to M7 vias are placed with a cut pitch of 0.078 um to keep the V6 spacing
rule. Each rail is fed at M7 points on a 40 um lattice that stand in for the
bumps; every lattice site is a 16 um pad joined to all straps of its rail under
it. The static drop limit of 3% per rail is shared between the block and the
chip grid above the feed points: the block takes at most 2.0%, measured from the
feed points, and the chip grid must keep its own part within 1.0%. The sign-off's
drop check takes the power of the workload run, with 3 mW for each macro. The
project's own drop report (``make dsr6-ir-report``, ``make dsr8-ir-report``)
sets a uniform activity of 0.1 on every net and adds 3 mW to each macro.

Sizing
------

``N_BINS`` sets the vote lanes and banks. For the 1.x line it was chosen by the
plan's rule: the value whose placed cell count plus 7,500 cells for the clock
tree and hold repair comes nearest 50,000. At the first placement the design
had 53,928 placed cells with 8 bins and about 3,100 placed cells a lane, which
gives about 61,400 for 8 bins, 58,300 for 7 and 55,200 for 6. The 1.x line
therefore has 6 bins, with 12 macros, and the bins step by 0.042 degree. The
eight-bin derivative (altona_dsr8) has 8 bins, with 14 macros and a step of
0.030 degree. Throughput and latency do not depend
on ``N_BINS``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - the eight-bin derivative (altona_dsr8)
   * - vote lanes and banks
     - 6
     - 8
   * - macros
     - 12
     - 14
   * - placed cells, estimate
     - 55,200
     - about 57,000
   * - placed cells, measured
     - 51,364 (release 1.2), 51,769 (release 1.3, run r13b), 52,726 (release
       1.4, run r14a)
     - 57,048 (run d8a, at the RTL freeze), 56,855 (release 2.1, run r21a),
       57,762 (release 2.2, run r22c)

Release 1.2's estimate comes from the sizing rule above, and its measured count
from the release build (Altona-DSR releases, Results of 1.2). The
derivative's estimate is release 1.2's 51,364 placed cells plus two lanes of
about 2,600 synthesized cells and their share of the clock tree and hold
repair. It is below the 61,400 that the sizing rule gave for eight bins because
it starts from release 1.2's measured count, which came out about 3,800 cells
under the rule's 55,200.

The planned cell counts were estimates. The measured counts below are those of
the synthesized netlist with 6 bins (run place2, commit 8495286), before scan,
the clock tree and repair. Function was neither padded nor cut to meet a plan.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - measured cells
     - what drives the difference
   * - input (``dsr_in``)
     - 1,000
     - 649
     - the stream checker needs fewer counters than planned
   * - gradient unit (``dsr_grad``)
     - 5,000
     - 9,246
     - the divider of the 1/16-pixel edge position and the vote rule for windows
       beside an edge, both added after the first accuracy run
   * - vote lanes (``dsr_lane``)
     - 2,050 each
     - 2,495 to 2,640 each, 15,443 for six
     - quarter-pixel bins widen the distance and window-match datapaths
   * - peak picker (``dsr_peak``)
     - 5,000
     - 5,072
     -
   * - coefficient unit (``dsr_coef``)
     - 1,000
     - 554
     -
   * - resampler (``dsr_rs_row`` twice, ``dsr_rs_col``, ``dsr_rs_out``)
     - 12,000
     - 14,040 (3,785, 3,660, 6,268 and 327)
     - the column pass keeps pass 1's copy of the factors for a whole frame
   * - register file (``dsr_axi``)
     - 3,000
     - 1,297
     -
   * - bus pipes and top
     - (not planned)
     - 999
     - pipeline stages on the pixel, vote and result buses across the floorplan
   * - all cells of the netlist
     - 42,500
     - 47,424
     - the memory wrappers hold the rest

The derivative's synthesis (run d8a) against that of release 1.2's copy, by
unit, in cells of the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2's copy
     - the eight-bin derivative (altona_dsr8)
     - difference
   * - vote lanes (``dsr_lane``)
     - 15,503 for six
     - 20,788 for eight
     - two lanes of about 2,640 cells
   * - peak picker (``dsr_peak``)
     - 4,991
     - 5,458
     - two more lanes' scores and maxima, one more compare level, the second
       frame end of D8
   * - input (``dsr_in``)
     - 649
     - 666
     - the second frame end of D8
   * - resampler, gradient unit and register file
     - 24,303
     - 24,083
     - synthesis alone (these units are unchanged)
   * - all cells of the netlist
     - 47,114
     - 52,663
     -

Test
----

Every flip-flop is a scan flip-flop. There are up to 32 chains of at most 400
flip-flops, each within one clock domain, stitched by placement. ``scan_en``
drives the test enable of every clock gate and holds the macro enables low.
