Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - place1
     - e0e760a
     - detailed placement, 8 bins
     - -0.101
     - -0.275
     - not timed
     - 0
     - not routed
     - 7,634 cells, 3,933 macros
     - place1.rst
   * - place2
     - 8495286
     - detailed placement, 6 bins
     - +0.155
     - 0
     - not timed
     - 0
     - not routed
     - 6,302 cells at synthesis, 3,371 macros
     - place2.rst
   * - route1, full1
     - 8495286
     - GDS, full sign-off
     - +0.134 (SS)
     - 0
     - -0.0062 (FF)
     - 0
     - 0
     - 7,650 cells, 3,371 macros
     - full1.rst
   * - full1r
     - 8495286
     - full sign-off of route1, recorded
     - +0.134 (SS)
     - 0
     - -0.0062 (FF)
     - 0
     - 0
     - as route1
     - full1.rst, signoff.csv
   * - closure1
     - 8495286
     - GDS of a first closure round, not landed
     - +0.134 (SS)
     - 0
     - -0.0016 (FF)
     - 0
     - 1
     - 54,512 logic cells
     - closure1.rst
   * - closure2
     - 7e9a9f0
     - global route (the stage stopped on an edit of its script)
     - +0.098 (SS, global route)
     - 0
     - +0.0004 (FF, global route)
     - 0
     - not routed
     - 4,011 hold buffers after the tree
     - closure2.rst
   * - closure3
     - 58b196d
     - detailed route, stopped after 19 passes
     - +0.098 (SS, global route)
     - 0
     - +0.012 (FF, global route)
     - 0
     - 366 (Rect Only)
     - 2,107 hold buffers after the tree
     - closure3.rst
   * - closure4, full4
     - 00af3d4
     - GDS, ECO, full sign-off
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0 router violations; LVS 6 wire ends
     - 2,107 + 681 + 2 hold buffers
     - closure4.rst
   * - closure5, full5, full6
     - 888dd1c (flow), 480de5a (sign-off)
     - ECO and GDS again, full sign-off
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - as closure4
     - closure5.rst, signoff.csv
   * - release1, release1r
     - a5a840d
     - clean ``make signoff`` to GDS, views, sign-off and own checks, then ``--release``
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - as closure5 (DEF and netlist byte for byte)
     - release1.rst
   * - eco1
     - b5c8869
     - patch stage on the release 1.0 layout, stage by stage, then fill, GDS and views
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC on the 37 windows that the patch touched (six ``--seed`` draws)
     - 31 cells added, 14 removed
     - release11.rst
   * - rel11, rel11r
     - b5c8869
     - clean ``make signoff``: 1.0 base, patch, views, sign-off and own checks, then ``--release``
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - 51,130 cells; DEF byte for byte eco1's
     - release11.rst
   * - rel12b to rel12f
     - fc10a81 to e7523ac
     - ``make signoff`` and stage builds in one build folder (started empty
       at 37e129c): base, ``5_patch11``, ``5_patch12`` in attempts
     - see record
     - see record
     - see record
     - 0
     - 0 router violations (second attempt); ECO sign-off failed on
       ``equiv`` (rel12c, rel12e)
     - patch generator faults found and fixed
     - release12.rst
   * - rel12g, rel12r, rel12rec
     - 72482b0
     - ``make signoff`` on that build (stages and views up to date), then
       ``--release`` and ``--record``
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass; nine ``--seed`` draws over the 67 touched windows
     - 51,364 cells; 368 added, 134 removed
     - release12.rst
   * - rel12h, rel12hr, rel12hrec
     - b1d7ba5
     - ``make signoff`` in a clean clone with an empty ``build/``, then
       ``--release`` and ``--record``
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - 51,364 cells; DEF, netlist, parasitics and views byte for byte rel12g's
     - release12.rst
   * - rel12i
     - 600f3db
     - ``signoff run signoff/altona_dsr_eco.toml`` on the build of rel12h
       (``make gds views`` rebuilt nothing), with the 1.2 copy's new bench
       cases
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - SIGNOFF PASS, 31 passed; figures those of rel12h but for run times
     - release12.rst
   * - s1x
     - 534e91e
     - ``make signoff-1.x`` on the build of rel12h, after the derivative's
       changes to the make fragments and the power-grid stage (no stage
       rebuilt)
     - +0.116 (SS)
     - 0
     - +0.0044 (FF)
     - 0
     - 0; DRC and LVS pass
     - 18 of 18 steps; ECO SIGNOFF PASS, 31 passed; frozen SIGNOFF PASS, 29
       passed; check-base and check-release11 equal
     - README
   * - d8a
     - fcea0ba, 79a048e
     - derivative: synthesis to GDS from an empty ``build/dsr8``, then
       ``signoff run signoff/altona_dsr8.toml``
     - +0.141 (SS)
     - 0
     - +0.0033 (FF)
     - 0
     - 0; DRC and LVS pass
     - SIGNOFF FAIL on ``record`` alone; own drop check missed (VDD 2.79%,
       VSS 2.32%); 57,048 cells, die 191.376 x 120.960 um
     - dsr8.rst
   * - d8b
     - 534e91e
     - derivative, from the power grid: detailed routing
     - +0.117 (SS, global route)
     - 0
     - not timed
     - 0
     - 1 router violation (M3 spacing), stage stopped
     - drop estimate at placement VDD 1.43%
     - dsr8.rst
   * - d8c, d8c_record, d8c_signoff
     - 77af4bd, 692a8cd
     - derivative, from the power grid to GDS with the route repair, then
       ``signoff run --record``
     - +0.140 (SS)
     - 0
     - +0.0017 (FF)
     - 0
     - 1 router violation, 0 after the repair; DRC and LVS pass
     - SIGNOFF PASS, 28 passed (record written), then 29 passed; 56,970
       cells; own drop VDD 1.78%, VSS 1.66%
     - dsr8.rst
   * - rel20a
     - 4aa9877
     - ``make dsr8-gds`` in a clean clone with an empty ``build/``
     - not timed
     - 0
     - not timed
     - 0
     - 1 router violation, 0 after the repair stage
     - DEF byte for byte d8c's; its views committed in a96c557
     - release20.rst
   * - rel20, rel20r
     - a96c557
     - ``make signoff`` in a clean clone with an empty ``build/``, both
       products, then ``--release`` on the derivative
     - +0.140 (SS)
     - 0
     - +0.0017 (FF)
     - 0
     - 1 router violation, 0 after the repair stage; DRC and LVS pass
     - 31 of 31 steps, 2 h 52 min; SIGNOFF PASS altona_dsr8, 30 passed
       (``rebuilt`` 7 of 7), and ``--release`` 30 passed; release 1.2's
       sign-offs 31 and 29 passed, its files equal to rel12h's
     - release20.rst
   * - scan_en check
     - 330908e (before the flow change)
     - ``shift`` constraints on the clock tree databases of the first
       attempt of both products, hold paths of ``scan_en`` cut in the flow
     - 
     - 
     - -0.0473 (2.1, SS), -0.0139 (1.3, SS), all at ``scan_en``
     - 
     - 
     - runs stopped, restarted from the clock tree stage with the hold
       repair of ``scan_en``
     - release13_21.rst
   * - r21a, r21r
     - 330908e
     - ``make dsr8-gds``, ``dsr8-views``, ``signoff run --record``, own
       checks; then ``--release``
     - +0.099 (SS)
     - 0
     - +0.0043 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF PASS altona_dsr8, 29 passed; --release 30 passed; 56,855 cells
     - release13_21.rst
   * - r13a
     - 330908e
     - ``make dsr6-gds``, ``dsr6-views``, ``signoff run --record``, own
       checks
     - +0.136 (SS)
     - 0
     - +0.0056 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF PASS altona_dsr, 29 passed; own drop at TT VDD 2.21%, VSS
       2.03%, over the block's 2.0%; 51,202 cells
     - release13_21.rst
   * - r13b, r13r
     - a62856e
     - as r13a from the power grid stage, M5 pairs clear of the macro edges;
       then ``--release``
     - +0.140 (SS)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF PASS altona_dsr, 29 passed; --release 30 passed; own drop
       VDD 1.56%, VSS 1.79%; 51,769 cells
     - release13_21.rst
   * - rel29a, rel29b
     - 6cedea5
     - ``make signoff-dsr8`` and ``make signoff-dsr6`` in clean clones with an
       empty ``build/``
     - +0.099, +0.140 (SS)
     - 0
     - +0.0043, +0.0067 (FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 13 of 13 steps each, 79 and 90 min; SIGNOFF PASS 30 passed each; DEF,
       netlists and views equal to r21a's and r13b's
     - release13_21.rst
   * - r22a
     - 6d2db29
     - ``make dsr8-gds``, ``dsr8-views``; sign-off stopped
     - +0.1035 (flow, SS)
     - 0
     - +0.0074 (flow, FF)
     - 0
     - 0 router violations
     - core 188.352 x 116.640 um from the synthesized area, 1.296 um wider
       than the frozen outline; stopped, restarted as r22c
     - release14_22.rst
   * - r14a, r14r
     - 6d2db29
     - ``make dsr6-gds``, ``dsr6-views``, ``signoff run --record``, own
       checks; then ``--release``
     - +0.107 (SS)
     - 0
     - +0.0065 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF PASS altona_dsr, 29 passed; --release 30 passed; own drop
       VDD 1.51%, VSS 1.64%; 52,726 cells
     - release14_22.rst
   * - r22b
     - bf4c131
     - as r22a from the floorplan stage, on the frozen outline;
       ``signoff run --record``
     - +0.070 (SS)
     - 0
     - -0.0019 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF FAIL altona_dsr8, 28 passed, ``slack`` failed: hold at FF
       -1.9 ps from ``pi_eol``; 57,661 cells
     - release14_22.rst
   * - r22c, r22r
     - 0b6fdac
     - r22b's database from the ECO stage, with the input ports' hold repaired
       against the sign-off's port reference; then ``--release``
     - +0.070 (SS)
     - 0
     - +0.0067 (FF)
     - 0
     - 0 router violations; DRC (default draw) and LVS pass
     - SIGNOFF PASS altona_dsr8, 29 passed; --release 30 passed; own drop VDD 1.71%,
       VSS 1.74%; 57,762 cells
     - release14_22.rst
   * - r14b
     - 0b6fdac
     - ``make dsr6-gds`` with the changed ECO stage on r14a's build
     - +0.107 (SS)
     - 0
     - +0.0065 (FF)
     - 0
     - as r14a
     - port reference 0.2 ps from the mean, nothing mended, ``5_eco.odb``
       unchanged, no later stage run again
     - release14_22.rst

Function runs (``signoff run --only``):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checks
     - result
     - record
   * - mut2
     - 8495286
     - coverage, mutants
     - mutants 24 of 30 (fail), control 17 of 20
     - mutants1.rst
   * - mutfix
     - 1190372
     - lock, design, bench, coverage, mutants
     - all pass; 11 runs, 27 of 30 and 17 of 20 mutants, lines 99.1%,
       branches 96.75%
     - mutants1.rst
   * - mut3
     - e1bee4a
     - lock, design, bench, mutants
     - 11 runs pass; 27 of 30 and 17 of 20 mutants
     - mutants2.rst
   * - mut4
     - e3f810b
     - lock, design, bench, coverage, mutants
     - 12 runs pass; 28 of 30 and 18 of 20 mutants, lines 99.1%, branches 96.75%
     - mutants2.rst
   * - mut5, mut5s1
     - 6d181bb
     - lock, design, bench, coverage, mutants (default draw, then ``--seed 1``)
     - 12 runs pass; 28 of 30 and 17 of 20 mutants, lines 99.1%, branches
       96.75%; the seed-1 draw 25 of 30 and 17 of 20
     - mutants3.rst
   * - ci12
     - b0a3a0a
     - ``.ci/run`` in a clean clone with an empty HOME, beside run rel12
     - 11 passed, 0 failed, 29 min 9 s (lock, design and bench of the frozen
       design and of the 1.2 copy, the copy's 28 model tests, synthesis,
       placement, ``--early``)
     - none
   * - mut12, mut12s1
     - b0a3a0a
     - coverage, mutants of the ECO configuration (1.2 copy), default draw,
       then ``--seed 1``
     - 28 of 30 and 17 of 20 mutants (as 1.1), lines 99.38%, branches 97.80%;
       the seed-1 draw 26 of 30 and 18 of 20
     - mutants4.rst
   * - mut12s1h
     - b1d7ba5
     - mutants of the ECO configuration, ``--seed 1``, on the build of rel12h
     - 26 of 30 and 18 of 20 (survivors 3, 10, 16, 18, 96, 99, as mut12s1)
     - mutants4.rst
   * - mut12s1i
     - 600f3db
     - mutants of the ECO configuration, ``--seed 1``, with the three new
       boundary cases of the 1.2 copy's bench
     - 29 of 30 and 18 of 20 (survivors 10, 96, 99; 3, 16 and 18 caught)
     - mutants4.rst
   * - d8_function
     - 79a048e
     - lock, design, bench, coverage, mutants of the derivative
     - bench 16 of 16; lines 99.38%, branches 97.83%; mutants 28 of 30, 16 of
       20 (survivors 10, 27; 90, 97, 101, 103)
     - mutants5.rst
   * - d8_mut_s1
     - 9fdc58a
     - mutants of the derivative, ``--seed 1``
     - 30 of 30 and 16 of 20 (control survivors 98, 99, 100, 104)
     - mutants5.rst
   * - rel12
     - b0a3a0a
     - ``make signoff`` in a clean clone with an empty ``build/``
     - base-gds, check-base, check-release11 and their failing inputs pass;
       the frozen design's sign-off SIGNOFF PASS (29 passed); stage
       ``5_patch12`` failed in detailed routing (DRT-1231), so gds, views and
       the ECO sign-off failed
     - release12_frozen.rst
   * - d8_function23
     - bca2314
     - lock, design, bench, coverage, mutants of the derivative, with the
       new ``restart`` frames and the output marker check
     - bench 16 of 16; lines 99.38%, branches 97.83%; mutants 28 of 30, 16
       of 20 (survivors as d8_function)
     - mutants6.rst
   * - d8_mut23_s1
     - bca2314
     - mutants of the derivative, ``--seed 1``
     - 30 of 30 and 17 of 20 (99 caught; 98, 100, 104 argued)
     - mutants6.rst
   * - ci23a, ci23b
     - 4aa9877, a96c557
     - ``.ci/run`` in clean clones beside the lock, empty HOME
     - 14 of 14 steps each, 11 min 19 s and 9 min 50 s
     - release20.rst
   * - rel20 DRC draws
     - a96c557
     - ``--only drc --seed N`` on the GDS of rel20, seeds 37, 31, 3, 9, 35,
       5, 2, 11
     - all pass, 0 violations; with the default draw 219 of 260 windows
     - release20.rst
   * - r21a DRC draws
     - 330908e
     - ``--only drc --seed N`` on the GDS of r21a, seeds 37, 31, 3, 9
     - all pass, 0 violations; with the default draw five draws of 52 of 260
       windows, about 170 windows in all (from the clips' positions)
     - release13_21.rst
   * - ci29a
     - a62856e
     - ``.ci/run`` in a clean clone beside the lock, empty HOME, system
       PATH, beside the r13b layout run
     - 14 of 14 steps, 11 min 0 s
     - release13_21.rst
   * - r13b DRC draws
     - a62856e
     - ``--only drc --seed N`` on the GDS of r13b, seeds 37, 31, 3, 9
     - all pass, 0 violations; with the default draw five draws of 46 of 228
       windows, about 145 windows in all (from the clips' positions)
     - release13_21.rst
   * - ci29b
     - 30b9e0b
     - ``.ci/run`` in a clean clone beside the lock, empty HOME, system
       PATH
     - 14 of 14 steps, 11 min 27 s
     - release13_21.rst
   * - f14, f22
     - 6d2db29
     - lock, design, bench, coverage, mutants of both products' copies
     - bench 16 of 16; lines 99.39%, branches 97.88%; mutants 28 of 30 and
       17 of 20 (six bins), 28 of 30 and 16 of 20 (eight bins), the survivors
       of releases 1.3 and 2.1
     - release14_22.rst
   * - oldpick6, oldpick8
     - 6d2db29
     - bench of the new cases on the peak picker and top of releases 1.3 and
       2.1
     - ``settings``, ``double_cut`` and ``double_end`` fail (FRAMES 43, 50,
       55, 58; 57, 64, 71; 30, 36, 42, 48), the other 9 runs pass
     - release14_22.rst
   * - r14a DRC draws
     - 6d2db29
     - ``--only drc --seed N`` on the GDS of r14a, seeds 37, 31, 3, 9
     - all pass, 0 violations; with the default draw five draws of 46 of 228
       windows, about 143 windows in all (from the clips' positions)
     - release14_22.rst
   * - r22c DRC draws
     - 0b6fdac
     - ``--only drc --seed N`` on the GDS of r22c, seeds 37, 31, 3, 9
     - all pass, 0 violations; with the default draw five draws of 52 of 260
       windows, about 170 windows in all (from the clips' positions)
     - release14_22.rst
   * - ci33a
     - bf4c131
     - ``.ci/run`` in a clean clone beside the lock, empty HOME, system
       PATH, beside the r22b sign-off
     - 14 of 14 steps, 10 min 55 s
     - release14_22.rst
   * - ci33b
     - 280b398
     - ``.ci/run`` in a clean clone beside the lock, empty HOME, system
       PATH
     - 14 of 14 steps, 15 min 36 s
     - release14_22.rst
