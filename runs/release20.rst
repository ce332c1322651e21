Release 2.0: the clean build of the eight-bin derivative
========================================================

Release 2.0 makes the eight-bin derivative (level ``altona_dsr8``) the
block's product. Its layout had been signed off in run d8c, whose routing
stage was taken from a scratch run of the route repair made before the
repair's make rule was committed. These runs build it by make alone, from
clean clones with an empty ``build/``, write and commit its views, and sign
off both products from one clean build of the release commit.

rel20a: the derivative alone (4aa9877)
--------------------------------------

``make dsr8-gds`` in a clean clone of 4aa9877 (8 threads a stage), 1 hour 2
minutes 49 seconds and 19.4 GB at most. The detailed route ended with one
violation, as in d8c, an M3 spacing between a clock leaf net and VSS::

   violation type: Metal Spacing
   	srcs: net:net3220 net:VSS
   	bbox = (35.7840, 109.6370) - (35.8020, 109.6510) on Layer M3
   [ERROR FLW-0031] detailed route left 1 violations

and the repair stage (``flow/route_repair.tcl``) routed the nets around it
again, from 183 violations in its first iteration to 0 in its eighth.

Its ``6_final.def`` is byte for byte d8c's. ``make dsr8-views`` on its final
database (commit 96f3e6c) gave views equal to those written from d8c's
database, and these were committed in ``views/altona_dsr8/`` (a96c557).

The first views run on d8c's database stopped in the abstract's window check
(FLW-0093): a V2 via of ``VB[4].bank_wdata[31]`` in the die margin lies under
the M5 pin ``scan_in[8]``. The check compared every via with the windows of
all layers. It now compares a via on the two metals that it joins, and still
fails when that pin is moved to M3 over the same wire (a scratch database).

rel20: ``make signoff`` of the release commit (a96c557)
-------------------------------------------------------

``make signoff`` in a clean clone of a96c557 with an empty ``build/``, 8
threads a stage, the sign-offs on 10 cores, the frozen design's on 4 beside
the stages, 11:41 to 14:33 UTC (2 hours 52 minutes 32 seconds, 19.4 GB
at most). All 31 steps passed. The derivative ran first (1 hour 20 minutes to the
end of its own checks)::

   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` judged the seven committed views (7 of 7) and ``record`` passed
17 of 17 against the row that d8c_record wrote. Of the 93 figures of the
report, only ``rtl_simulation_s`` differs from d8c_signoff's (7.37 s against
8.78 s), so no new row was recorded. Every own check of the derivative
passed with d8c's figures: floorplan and scan targets (longest scan-port net
47.4 um, M6 and M7 straps 23.1% and 21.8% of the tracks), no shape above M7,
32 chains of at most 281 flip-flops flushed, 0 unknown control outputs after
reset, SLVT 13.2% of 56,970 cells, 874 arcs a corner within 0.00 ps of flat
timing (and misses on the FF view against SS timing and on a moved pin), own
drop VDD 1.78% and VSS 1.66% at TT, no listed bench miss.

Release 1.2 followed (1 hour 32 minutes): ``base-gds``, ``check-base`` and
``check-release11`` (equal sums) and their failing inputs, the patch stages,
GDS and views, then::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

for the ECO configuration and the frozen design, and every own check. Its
``6_final.def`` (22efb352...), netlist (50249c65...), parasitics
(1e98b9af...) and views are byte for byte those of rel12h, so the changes of
this release to the shared stages (the abstract's window check, the view
rules) left release 1.2 unchanged. The listed bench miss of its copy (D8)
failed as listed.

On the derivative's build, ``signoff run signoff/altona_dsr8.toml --release
-j 4`` (run rel20r) ended::

   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults

Checksums
---------

The derivative's layout is the same in all three builds. SPEF sums are taken
without the ``*DATE`` line, and the GDS sums of the last row with the dates
of its BGNLIB and BGNSTR records set to zero.

.. list-table::
   :header-rows: 1

   * - file
     - d8c
     - rel20a
     - rel20
   * - ``6_final.def``
     - 79b35cd3...
     - 79b35cd3...
     - 79b35cd3...
   * - netlist, ``altona_dsr.v`` of the views
     - a6bf9603...
     - a6bf9603...
     - a6bf9603...
   * - parasitics of the views (one extraction)
     - 5fd5fdf6...
     - 5fd5fdf6...
     - 5fd5fdf6...
   * - sign-off parasitics, ``TT.spef``
     - fba5532a...
     - not run
     - fba5532a...
   * - ``6_final.gds``
     - d0279e35...
     - 935b595f...
     - 5f3d380e...
   * - ``6_final.gds`` without dates
     - 796b7699...
     - 796b7699...
     - 796b7699...

The GDS files differ only in the dates of their structures, which the writer
takes from the clock. The full sums of rel20 are in the release notes.

DRC draws
---------

The sign-off's deck runs on 52 of the die's 260 windows (a 20 by 13 grid of
9.569 x 9.305 um) in a run, and ``--seed N`` draws others. The windows of
each seed were read from the clips of runs on d8c's GDS stopped once they had
cut (seeds 1 to 40, and the default draw): the grid cell of a clip is the one
that the extents of all its layers overlap, and where several do, the one
they cover most. Seed 37 cut from rel20a's GDS gave the same windows, so the
draw does not follow the GDS's dates. Seeds were then taken greedily, each
adding the most windows not yet judged, until the draws passed 80% of the die,
and one more. Each ran in full on rel20's GDS (``signoff run
signoff/altona_dsr8.toml --only drc --seed N -j 2``, two at a time), and the
windows of every full run were read again from its clips:

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - markers of the stock rules (not judged)
   * - default (rel20)
     - pass, 0 violations
     - 56,775
   * - seed 37
     - pass, 0 violations
     - 59,898
   * - seed 31
     - pass, 0 violations
     - 55,785
   * - seed 3
     - pass, 0 violations
     - 61,155
   * - seed 9
     - pass, 0 violations
     - 57,134
   * - seed 35
     - pass, 0 violations
     - 61,098
   * - seed 5
     - pass, 0 violations
     - 62,738
   * - seed 2
     - pass, 0 violations
     - 61,552
   * - seed 11
     - pass, 0 violations
     - 57,436

Together the nine draws judged 219 of the 260 windows (84.2% of the die). The
41 windows not checked on this release, as (column, row) from the south-west
corner, are (0,0), (7,0), (10,0), (16,0), (17,0), (19,0), (0,1), (4,1),
(16,1), (0,2), (4,2), (16,2), (19,2), (0,3), (4,3), (10,3), (13,3), (19,3),
(15,4), (19,7), (19,8), (0,9), (4,9), (7,9), (10,9), (19,9), (0,10), (4,10),
(16,10), (19,10), (0,11), (4,11), (10,11), (13,11), (16,11), (19,11), (0,12),
(4,12), (16,12), (18,12), (19,12). Of these, 25 lie in the columns of the
line-buffer macros on the west edge and of the line-store macros on the east,
and 7 in the column of VB0 and VB4. The deck sees each macro as a black box
with its LEF pins.

CI
--

``.ci/run`` in clean clones beside the lock, with an empty HOME and the
system PATH alone: 4aa9877 (ci23a) 14 of 14 steps in 11 minutes 19 seconds,
a96c557 (ci23b) 14 of 14 steps in 9 minutes 50 seconds.

Not done
--------

- Mutants 90, 97, 101, 103 (default draw) and 98, 100, 104 (seed-1 draw)
  are argued from the RTL and logs of every output, not proved
  (``runs/mutants5.rst``, ``runs/mutants6.rst``). The control draw stays at
  16 of 20, one below release 1.2's.
- 41 of the 260 windows were not judged by DRC.
- The windows of a draw were read from its clips by their layers' extents,
  outside the sign-off command, which reports only their number.
- Release 1.2's copy keeps its bench; its seed-1 mutant 99 keeps an argument
  that the reading of the interface used here does not support.
