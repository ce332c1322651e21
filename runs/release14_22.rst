Releases 2.2 and 1.4
====================

One change to both products: each gap sequence uses the settings copy of the
last frame end that it serves (design review D11). Both products were laid out
anew with it, the derivative on its frozen outline and the six-bin product in
release 1.0's outline.

Cause
-----

The shadow settings take a copy at every ``pi_eof`` beat that is taken. The
peak picker read them at each step of a gap sequence: ``MIN_SCORE`` in the pick
step and the acceptance, ``STEP_H`` and ``STEP_V`` for the next windows,
``POS`` for a reseed and ``CTRL`` for the applied angle. A frame that ends
while an earlier frame's sequence runs or waits is always bad, and its copy
reached that sequence. The earlier frame was then judged with the later
``MIN_SCORE``, its next windows moved by the later ``STEP``, its reseed took the
later ``POS`` and the factors came from the later ``CTRL``. The reseed fix of
releases 2.1 and 1.3 bound the command to its frame end but left these
settings unbound.

Mend
----

A frame end reaches the peak picker one edge after the shadow has taken the
copy of its last beat (the last beat is taken at edge ``k``, the shadow loads at
``k + 1`` and the end arrives at ``k + 2``). The picker keeps the shadow one
edge behind (``end_set``) and two edges behind (``cut_set``), each gated on a
load of the shadow, keeps ``end_set`` with a waiting end (``pending_set``), and
loads ``sequence_set`` when a sequence starts: from the waiting end's copy, from
``cut_set`` for the frame that a double end cuts (the one-beat frame has taken
its copy on the cutting beat), or from ``end_set``. During a core reset and one
edge after it, ``sequence_set`` follows the shadow, so the clearing scan takes
the reset's copy. Every step of the sequence reads ``sequence_set``. The four copies of 83 bits
and three control flip-flops add 335 flip-flops and three clock gates to the
peak picker.

Tests
-----

The model gives every frame end the copy in force when it ends, and a sequence
the copy of its last frame end. The bench runs ``settings``, ``double_cut`` and
``double_end`` hold the cases: ``MIN_SCORE``, ``STEP`` and a manual ``CTRL``
written four edges after a frame's last beat with a one-beat frame 21 cycles
later, ``MIN_SCORE`` with the one-beat frame at the next edge, ``POS`` and a
reseed at a waiting end with a third one-beat frame 6 cycles before the first
result, two shared sequences whose last frame's copy must win (one joining in
the last cycle that joins), and cut frames with ``POS`` and a manual angle.

On the peak picker of releases 1.3 and 2.1 (runs oldpick6 and oldpick8, the
old ``dsr_peak.sv`` and top in a scratch copy of the new bench)::

   settings:   MISMATCH cycle 232241: result of FRAME 43 expected flags 0000, got 0001;
   settings:   MISMATCH cycle 248924: result of FRAME 50 expected score 1529, got 0; flags 0000, got 0011;
   settings:   MISMATCH cycle 260832: FRAME 55 line 5 beat 0: expected ... data 28282828, got 10010 data 5b5b5b5b
   double_cut: MISMATCH cycle 53778: result of FRAME 57 expected score 1529, got 0; flags 0000, got 0011;
   double_end: MISMATCH cycle 121126: result of FRAME 30 expected score 1529, got 0; flags 0000, got 0011;

The same frames fail at eight bins, 2 to 12 cycles later. ``settings`` fails on
FRAMES 43, 50, 55 and 58 (``MIN_SCORE`` at ``k + 4``, ``STEP``, ``CTRL``,
``MIN_SCORE`` at ``k + 1``), ``double_cut`` on 57, 64 and 71, and ``double_end``
on 30, 36, 42 and 48. On the new picker all 12 runs pass at both bin counts,
and the model's tests (51) pass. The function checks f14 and f22 (lock,
design, bench, coverage, mutants on the copies) pass with lines 99.39% covered
and mutants 28 of 30 and 17 of 20 (six bins) and 28 of 30 and 16 of 20 (eight
bins). The survivors are those of releases 1.3 and 2.1.

The model still refuses a copy that changes ``THRESH``, ``CTRL.vote_en`` or
``MAX_LINES`` while a sequence runs, since the stream units take those from the
cycle after the copy and the model votes each frame on the copy in force at its
start. No bench case holds such a copy.

Layout runs
-----------

Runs r22a (derivative) and r14a (release 1.4) started side by side at 8
threads from the RTL of commit 6d2db29, in build folders that held releases 2.1
and 1.3. Stage times (s):

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - placement
     - clock tree
     - routing
     - ECO
     - fill, GDS
   * - r22a
     - 154
     - 402
     - 273
     - 2,487
     - 80
     - 91
   * - r14a
     - 143
     - 350
     - 249
     - 2,256
     - 75
     - 72

Both routed with no violation, so the route repair did not run, and neither
ECO stage found anything to mend.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's floorplan stage derived the core from the synthesized area,
as it had for releases 2.0 and 2.1. The copies of the peak picker raised that
area enough to move the snapped width one column step::

   r22a: core 188.352 x 116.640 um at (2.160 2.160), utilization 50.4%

which gives a die of 192.672 x 120.960 um against the specification's goal of
23,149 um2 (191.376 x 120.960 um). Its sign-off was stopped.
``flow/config8.mk`` now holds the outline of the RTL freeze with
``FLOOR_CORE_SIZE``, as ``flow/config6.mk`` holds release 1.0's, and run r22b
(commit bf4c131) ran again from the floorplan stage::

   frozen core 187.056 x 116.640 um, 188.352 x 116.640 um from the area
   core 187.056 x 116.640 um at (2.160 2.160), utilization 50.7%

Hold of the input ports
~~~~~~~~~~~~~~~~~~~~~~~

Run r22b signed off with one failure::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001908 ns (at least 0), pi_eol to u_in/pin_eol$_DFF_P_/D; 1 of 19691 endpoints miss
   SIGNOFF FAIL altona_dsr8 (not signed off): 28 passed; failed: slack

``pi_valid`` (+0.8 ps) and ``pi_eof`` (+1.7 ps) were next, while the ECO stage
had seen +7.2 ps as the worst hold of the block. The input delays count from
the register nearest the mean clock arrival. The sign-off loads one corner at
a time and took ``u_peak/num_abs[16]``, whose clock arrives at 146.8 ps at FF.
The flow loads both corners, and ``at_mean_arrival`` took the register nearest
both means, ``VB[3].u_lane/drop``, which arrives at 159.3 ps at FF. The same
path read +10.5 ps in the flow (a scratch session on r22b's database with the
sign-off's FF parasitics)::

   159.2953 ^ VB[3].u_lane/drop$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   ...
   10.5415   slack (MET)

The pin registers of ``u_in`` get their clock 24 ps after the mean, and their
data path from the pin is 32 ps long, so the 12.5 ps between the two
references decides the check. ``flow/eco.tcl`` now measures that lag for both
clocks, over both corners, and checks and repairs the registers that capture
input ports (other than ``scan_en``) with it added to their hold uncertainty.
The ECO stage also runs in attempts, as the patch stages do, since its first
attempt stopped at a pin without an access point::

   [ERROR DRT-1231] Pin u_peak/next_h\[4\]$_SDFF_PP0_/SE does not have access point

Run r22c (commit 0b6fdac) took r22b's routed database::

   port reference 13.0 ps after the mean at its latest corner, 222 registers that capture inputs: hold -5.8 ps with the lag, scan_en 0
   ECO round 1: 100 buffers added (shift 66, unknown 34)
   round 1: 100 nets added, 202 nets to route again
   round 1: router violations 0
   ECO round 2: 1 buffers added
   after 2 rounds: setup 69.5 ps, hold 4.0 ps (scan_en free), 0 electrical misses

Scan flip-flops keep their ``SI`` hold checks with ``scan_en`` at 0, so the
uncertainty on the registers' clock pins also reached their scan paths, which
took 66 of the buffers, more than the sign-off needs. On release 1.4 the lag is
0.2 ps: run r14b (``make dsr6-gds`` at 0b6fdac) mended nothing and wrote the
same ``5_eco.odb``, so no later stage ran again and r14a's results stand.

.. list-table::
   :header-rows: 1

   * - hold at FF, sign-off
     - r22b
     - r22c
   * - worst endpoint
     - -1.9 ps (``pi_eol``)
     - +6.7 ps
   * - placed cells
     - 57,661
     - 57,762

Sign-off
--------

Sign-off with ``--record`` renewed both rows of ``runs/signoff.csv``, and
``--release`` on the same builds passed with ``record`` against them::

   SIGNOFF PASS altona_dsr8: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed on both: floorplan and scan targets, layers, scan flush
of 32 chains (longest 262 and 292), reset X-check, Vt mix (13.2% and
12.6% SLVT), the abstract (882 arcs a corner within 0.00 ps; misses on the
FF view against SS timing and on a moved pin), the drop at TT (VDD 1.51% and
VSS 1.64% on 1.4, VDD 1.71% and VSS 1.74% on 2.2) and the
pictures. The first drop report of r14a failed, because it read the parasitics
of the sign-off's default folder, which held release 1.3's, and ran again on
r14a's.

DRC judges 52 of release 2.2's 260 windows and 46 of release 1.4's 228 in a
run. The default draw and four ``--only drc --seed`` draws (seeds 37, 31, 3 and
9) on each GDS all passed, with no marker beyond the classes that stock blocks
show. From the positions of their clips they judged about 170 windows of 2.2
and about 143 of 1.4; the others were not checked on these releases.

What was not run: a clean build of either release in a clean clone, the seed-1
draw of mutants, and the DRC windows that no draw picked.
