Altona-DSR releases
===================

Release 2.2 and release 1.4
---------------------------

Releases 2.2 (the eight-bin derivative, level ``altona_dsr8``) and 1.4 (level
``altona_dsr``, six bins) are commit 6950d22. They come from one change to
both products: each gap sequence runs all its steps on the settings copy of the
last frame end that it serves, where it used to read the shadow settings, which
a later frame's ``pi_eof`` could reload while the sequence ran or waited (design
review D11).

Both products are laid out anew by release 1.0's stages, release 2.2 on the
derivative's frozen outline and release 1.4 in release 1.0's outline. Run r22c
built the derivative from commit 0b6fdac and run r14a release 1.4 from commit
6d2db29 (flow, views, ``signoff run --record`` and the own checks), and runs
r22r and r14r ran ``signoff run --release`` on the same builds::

   SIGNOFF PASS altona_dsr8: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

Function against releases 2.1 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - a frame ends while an earlier frame's gap sequence runs or waits, and
       its ``pi_eof`` copies new settings
     - releases 2.1 and 1.3
     - releases 2.2 and 1.4
   * - ``MIN_SCORE``
     - the earlier frame is accepted or rejected by the new value
     - by the value of its own copy
   * - ``STEP_H``, ``STEP_V``
     - the next windows move by the new step
     - by the step of its own copy
   * - ``POS`` with a reseed bound to the earlier frame's end
     - the windows come from the new ``POS``
     - from the ``POS`` of its own copy
   * - ``CTRL`` (auto bit, manual angle)
     - the factors come from the new setting
     - from the setting of its own copy

A frame whose end comes while an earlier sequence runs or waits is always a bad
frame, so well-formed streams give the outputs of releases 2.1 and 1.3. Frames
that share a sequence use the copy of the last of them, and a frame that a
``pi_sof`` cuts uses the copy in force before the cutting beat. The clearing
scan after a core reset takes the copy of the reset's end.

The bench runs ``settings``, ``double_cut`` and ``double_end`` of both products
hold the cases. On the peak picker of 2.1 and 1.3 they fail on 11 frames
(runs oldpick8 and oldpick6, for example ``settings``: the result of FRAME 43
has flags 0001 where 0000 is expected, ``double_cut``: FRAME 57 has score 0
and flags 0011 where 1529 and 0000 are expected), and on the new one all 12
runs pass.

Build
~~~~~

Both products use release 1.0's stages. The peak picker's copies add 335
flip-flops, and the synthesized area of the derivative would now give a core
1.296 um wider than its frozen outline (run r22a), so ``flow/config8.mk`` holds
that outline with ``FLOOR_CORE_SIZE``, as ``flow/config6.mk`` holds release
1.0's. Neither layout needed the router repair. The ECO stage now checks and
repairs the hold of the registers that capture input ports against the port
reference that the sign-off takes at each corner alone (run r22b missed it by
1.9 ps at FF), and runs in attempts that route a pin without an access point
again. It added 101 buffers to release 2.2 in two rounds and mended nothing on
release 1.4. The pins keep
their edges and layers, and their positions follow the regions, which are sized
by their cells (integration notes, Changes from releases 2.1 and 1.3).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r13b)
     - 1.4 (r14a)
     - 2.1 (r21a)
     - 2.2 (r22c)
   * - die
     - 180.144 x 114.480 um
     - 180.144 x 114.480 um
     - 191.376 x 120.960 um
     - 191.376 x 120.960 um
   * - placed cells, synthesized cells
     - 51,769, 47,191
     - 52,726, 48,091
     - 56,855, 52,571
     - 57,762, 53,391
   * - setup slack, ``func`` SS, ``shift`` SS
     - +140.3 ps, +3,738.0 ps
     - +106.6 ps, +3,584.2 ps
     - +99.5 ps, +3,479.6 ps
     - +69.5 ps, +3,380.4 ps
   * - hold slack, FF and SS
     - +6.7 ps, +27.4 ps
     - +6.5 ps, +25.6 ps
     - +4.3 ps, +28.7 ps
     - +6.7 ps, +26.8 ps
   * - static drop, sign-off (workload's power)
     - VDD 1.15%, VSS 1.30%
     - VDD 1.19%, VSS 1.36%
     - VDD 1.53%, VSS 1.56%
     - VDD 1.43%, VSS 1.59%
   * - static drop at TT, own report (activity 0.1)
     - VDD 1.56%, VSS 1.79%
     - VDD 1.51%, VSS 1.64%
     - VDD 1.69%, VSS 1.66%
     - VDD 1.71%, VSS 1.74%
   * - M6 and M7 strap share of tracks
     - 23.6%, 21.6%
     - 23.6%, 21.6%
     - 23.1%, 21.8%
     - 23.1%, 21.8%
   * - SLVT share of cells
     - 12.9%
     - 13.2%
     - 12.8%
     - 12.6%
   * - abstract against flat timing
     - 882 arcs, 0.00 ps
     - 882 arcs, 0.00 ps
     - 882 arcs, 0.00 ps
     - 882 arcs, 0.00 ps
   * - scan chains, longest
     - 32, 251
     - 32, 262
     - 32, 281
     - 32, 292
   * - power, workload at TT
     - 121.0 mW
     - 121.2 mW
     - 139.3 mW
     - 139.3 mW
   * - bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 99.38%, 97.86%
     - 99.39%, 97.88%
     - 99.38%, 97.86%
     - 99.39%, 97.88%
   * - mutants, default draw
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

DRC judges 52 of release 2.2's 260 windows and 46 of release 1.4's 228 in a
run. The default draw and four ``--only drc --seed`` draws (seeds 37, 31, 3 and
9) on each GDS all passed, with no marker beyond the classes that stock blocks
show. From the positions of their clips they judged about 170 windows of 2.2
and about 143 of 1.4; the others were not checked on these releases.

Open items
~~~~~~~~~~

- DRC judged about 170 of 260 windows of 2.2 and about 143 of 228 of 1.4.
- The control draw of mutants catches 16 of 20 on release 2.2, one below
  release 1.4's 17; the survivors are argued, not proved
  (``runs/mutants5.rst``, ``runs/mutants6.rst``).
- Frames that join a waiting sequence cannot carry votes (design review V4).
- The model refuses a settings copy that changes ``THRESH``, ``CTRL.vote_en``
  or ``MAX_LINES`` while a gap sequence runs, so no bench case holds one.
- The timing views carry the latest clock-to-output only, and the macro's
  typical-only abstract view makes macro figures estimates.

Files
~~~~~

Build products of runs r14a and r22c; text views committed in ``views/`` and
``views/altona_dsr8/``. SPEF sums are taken without the ``*DATE`` line, and the
GDS sums with the dates of its structures set to zero.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/dsr6/flow/6_final.gds`` (r14a), dates set to zero
     - ``14a4bc6c96c6645ea05abbd24a9dc58a898cad6872b1863403a6571d3e6b9e7f``
   * - ``build/dsr6/flow/6_final.def``
     - ``dadefe9675ebd6c7e053092374971ef9e7b974f16cb7b984b15d8d0ae20c9c80``
   * - ``build/dsr6/views/altona_dsr.v``
     - ``4a2cb1baf00b7d3d7bc9dcecdd62c5120e7dc8f4097abb2503835137160a1052``
   * - ``build/dsr6/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``c5b77ff17d1810103774ad1f9e6ccd757deb5bb71cab882b15ec9cab03f25215``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``06d8a16714526c501ec1570417e635adf68f8a1097bddee76d6af5d3d5e8ccc5``
   * - ``views/altona_dsr_ss.lib``
     - ``de3d92d331e1dc40bbc7c09a8e540ea79d7d634c0e983679f4b78645a82dc803``
   * - ``views/altona_dsr_tt.lib``
     - ``8cebaf2436c62476ac96c366b70bafb283810ce53cd58dd324f737b4d9b466c5``
   * - ``views/altona_dsr_ff.lib``
     - ``042d7a93e1fbd06796f96952629cdc507019b6ceb1258adcfff245f11e754152``
   * - ``views/altona_dsr_func.sdc``
     - ``679308a772ab749ea521921d911c9680d02fe5f29ecb3ce7c5a17c0aa4e4a261``
   * - ``views/altona_dsr_shift.sdc``
     - ``f1005aee5f897c8e454914ebd6a7c3616a9fff4b0e20fa3bdcda2cb62a7ee1de``
   * - ``views/altona_dsr_scan_chains.txt``
     - ``71add1df5d3895fe7885c2aac2b808aa2451afb0a1730d3681fe9979583e4a9c``
   * - ``build/dsr8/flow/6_final.gds`` (r22c), dates set to zero
     - ``9c4771e648ce2ed14c786ea6a90dfd84450e5bd001fc663827eb2d9725f3fa7c``
   * - ``build/dsr8/flow/6_final.def``
     - ``c35e02f896db44a4258efc962dc5da8ddbca0b20132d541293a3aa446bcc401e``
   * - ``build/dsr8/views/altona_dsr.v``
     - ``1a224b127eb283eed8ff6f90c428c252bbd5301a8e66738d1ba904709d5de0e1``
   * - ``build/dsr8/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``549256adbdd864b49c60f2c5fdb37cc29d79cecd31e377a3e167616541acf733``
       (one extraction, three copies)
   * - ``views/altona_dsr8/altona_dsr.lef``
     - ``95fdea9594cd8066258615dab0a3b4f7d9d4d6145b47abe274b989a0b33d4d33``
   * - ``views/altona_dsr8/altona_dsr_ss.lib``
     - ``d663e8674f950c96a37048d6b67e3d0b23a3388d7d0b6e23224868cca35eb6db``
   * - ``views/altona_dsr8/altona_dsr_tt.lib``
     - ``6a5a91379e9f00820abc96e31e3c37198a3bcc315429c5a454e2ccbe094f6afb``
   * - ``views/altona_dsr8/altona_dsr_ff.lib``
     - ``21dd206447f89725af39803299b3e2fb7896b9d7385c622dbabb9dddd8c18788``
   * - ``views/altona_dsr8/altona_dsr_func.sdc``
     - ``d26edda7187e7ee685b860aa75b645084e5103b67306b6b314355c204b1a622f``
   * - ``views/altona_dsr8/altona_dsr_shift.sdc``
     - ``23250ffbc695657feb2ccc6694adc06aabaddce78aab0574e8f03f7e51c8a5d6``
   * - ``views/altona_dsr8/altona_dsr_scan_chains.txt``
     - ``df4bf1e375ed480b0d100bcd86ecb7d15fa5419f8340658214ae50ad8ba858fb``

Release 2.1 and release 1.3
---------------------------

Releases 2.1 (the eight-bin derivative, level ``altona_dsr8``) and 1.3 (level
``altona_dsr``, six bins) are commit df559c5. They come from one change
to both products:

* a reseed is bound to the first frame end that reaches the peak picker after
  it, and a frame end that waits keeps its own (design review D9),
* release 1.3 takes the derivative's fix of D8, so a beat with both ``pi_sof``
  and ``pi_eof`` inside a frame ends two frames in both products,
* the ``shift`` mode times ``scan_en`` at the tester clock with its 5 ns
  budget, the timing views carry its arcs, and the flow repairs its hold
  (D10).

Release 2.1 is laid out anew on release 2.0's outline and grid, and release 1.3
anew in release 1.0's outline, in place of a third gate-level ECO, since the
D8 fix adds a port between two units. Run r21a built the derivative from
commit 330908e and run r13b release 1.3 from commit a62856e (flow, views,
``signoff run --record`` and the own checks), and runs r21r and r13r ran
``signoff run --release`` on the same builds::

   SIGNOFF PASS altona_dsr8: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

From clean clones of 6cedea5 (documents only after df559c5) with an empty
``build/``, ``make signoff-dsr8`` (run rel29a, 79 min 35 s) and ``make
signoff-dsr6`` (run rel29b, 90 min 1 s) passed all 13 steps each. Their DEF,
netlists and views are byte for byte those of r21a and r13b, and each
sign-off ended ``SIGNOFF PASS`` with 30 passed (``rebuilt`` 7 of 7, ``record``
17 of 17).

Function against releases 2.0 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - releases 2.0 and 1.2
     - releases 2.1 and 1.3
   * - ``reseed`` accepted one ``clk`` edge after the edge that takes a frame's
       last beat
     - acts at that frame's end
     - acts at the next frame end
   * - ``reseed`` accepted while a frame's end waits for a running sequence
     - acts at the waiting end, with the ``POS`` copied at it
     - acts at the next frame end, with that end's copy
   * - a beat with both ``pi_sof`` and ``pi_eof`` inside a frame
     - two frame ends in 2.0, one in 1.2 (D8)
     - two frame ends in both
   * - ``scan_en``
     - held by case analysis in both modes; no arc in the views
     - timed in ``shift`` with a 5 ns budget; setup and hold arcs in the views

Well-formed streams whose reseeds come in a frame gap, well after the last
beat, give the outputs of releases 2.0 and 1.2.

The bench of both products holds reseeds accepted at the edge that takes a
frame's last beat and one edge after it (run ``settings``), and a POS write and
a reseed during a waiting sequence (run ``double_end``). On the peak picker of
2.0 and 1.2 the second and third fail (``settings``: the result of FRAME 39
has score 0 and flags 0011 where 1529 and 0000 are expected; ``double_end``:
FRAME 19 likewise); the first passes on both, since the old picker also took a
reseed that reached it before the frame's end.

Build
~~~~~

Both products use release 1.0's stages. Release 1.3's settings
(``flow/config6.mk``) hold release 1.0's core of 175.824 x 110.160 um
(``FLOOR_CORE_SIZE``), which its synthesized area also gives. The clock tree,
routing and ECO stages now repair the hold of ``scan_en`` with the rest and cut
its setup at the functional period, which the ``shift`` mode times. Neither
layout needed the router repair. Release 1.3 also sets ``PDN_M5_CLEAR_HALOS``
with ``PDN_M5_EDGE_REACH`` of 3 um, which moves the core M5 pairs within 3 um
of a macro's edge clear of it: without it (run r13a, commit 330908e) the macro
clock buffers at the edges of VB3 and SS2 stood 7 um from the nearest strap in
the macro rows, and the drop at TT reached VDD 2.21% and VSS 2.03%. The 1.1
and 1.2 gate-level patches, their
stages and release 1.2's sign-off configuration stay in the tree and run at
commit 0104697.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (rel12h)
     - 1.3 (r13b)
     - 2.0 (rel20)
     - 2.1 (r21a)
   * - die
     - 180.144 x 114.480 um
     - 180.144 x 114.480 um
     - 191.376 x 120.960 um
     - 191.376 x 120.960 um
   * - placed cells, synthesized cells
     - 51,364, 47,019
     - 51,769, 47,191
     - 56,970, 52,663
     - 56,855, 52,571
   * - setup slack, ``func`` SS, ``shift`` SS
     - +116.2 ps, +4,529 ps
     - +140.3 ps, +3,738.0 ps
     - +140.3 ps, +4,453 ps
     - +99.5 ps, +3,479.6 ps
   * - hold slack, FF and SS
     - +4.4 ps, +27.0 ps
     - +6.7 ps, +27.4 ps
     - +1.7 ps, +16.6 ps
     - +4.3 ps, +28.7 ps
   * - static drop, sign-off (workload's power)
     - not recorded
     - VDD 1.15%, VSS 1.30%
     - VDD 1.43%, VSS 1.57%
     - VDD 1.53%, VSS 1.56%
   * - static drop at TT, own report (activity 0.1)
     - VDD 1.80%, VSS 1.87%
     - VDD 1.56%, VSS 1.79%
     - VDD 1.78%, VSS 1.66%
     - VDD 1.69%, VSS 1.66%
   * - M6 and M7 strap share of tracks
     - 23.6%, 21.6%
     - 23.6%, 21.6%
     - 23.1%, 21.8%
     - 23.1%, 21.8%
   * - SLVT share of cells
     - 13.4%
     - 12.9%
     - 13.2%
     - 12.8%
   * - abstract against flat timing
     - 874 arcs, 0.00 ps
     - 882 arcs, 0.00 ps
     - 874 arcs, 0.00 ps
     - 882 arcs, 0.00 ps
   * - scan chains, longest
     - 32, 259
     - 32, 251
     - 32, 281
     - 32, 281
   * - power, workload at TT
     - 121.0 mW
     - 121.0 mW
     - 139.3 mW
     - 139.3 mW
   * - bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 99.38%, 97.80%
     - 99.38%, 97.86%
     - 99.38%, 97.83%
     - 99.38%, 97.86%
   * - mutants, default draw
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

The hold repair of ``scan_en`` took the ``input`` class of the clock tree
stage's hold buffers to 350 (1.3) and 292 (2.1). In the ``shift`` mode the
worst setup path now starts at ``scan_en``, whose 5 ns budget leaves 3.5 to
3.7 ns of the 10 ns period.

DRC judges 52 of release 2.1's 260 windows and 46 of release 1.3's 228 in a
run. The default draw and four ``--only drc --seed`` draws (seeds 37, 31, 3 and
9) on each GDS all passed, with no marker beyond the classes that stock blocks
show. From the positions of their clips they judged about 170 windows of 2.1
and about 145 of 1.3; the others were not checked on these releases.

Open items
~~~~~~~~~~

- DRC judged about 170 of 260 windows of 2.1 and about 145 of 228 of 1.3.
- The control draw of mutants catches 16 of 20 on release 2.1, one below
  release 1.3's 17; the survivors are argued, not proved
  (``runs/mutants5.rst``, ``runs/mutants6.rst``).
- Frames that join a waiting sequence cannot carry votes (design review V4).
- The timing views carry the latest clock-to-output only, and the macro's
  typical-only abstract view makes macro figures estimates.

Files
~~~~~

Build products of runs r13b and r21a; text views committed in ``views/`` and
``views/altona_dsr8/``. SPEF sums are taken without the ``*DATE`` line, and the
GDS sums with the dates of its structures set to zero.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/dsr6/flow/6_final.gds`` (r13b), dates set to zero
     - ``539ee0c1a680f50588ae0c372dc661fbd205f869eee7277fbad318e79f05d282``
   * - ``build/dsr6/flow/6_final.def``
     - ``4615321bbbaaa8b72638738137ee535e195d00f2187d138c8d559a58c2c5fdf6``
   * - ``build/dsr6/views/altona_dsr.v``
     - ``49dc9747f8a07b126a30c641d5bf2e72fef48fd9ab3c6e5c833e98a583a6cfdf``
   * - ``build/dsr6/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``cbf6c6bf0becbc64f2127a01cf05f0fdc8be4f1eedf7e432b2dbf93dc623ce00``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``f4d6d76118b6095c1570f95676b24076e22c61e77c95e970ef874ea281b7fe68``
   * - ``views/altona_dsr_ss.lib``
     - ``3ba9364c1ea5e09c4feaa4afa74c57995a29ec0dc68243a3fee20fe48a7e9955``
   * - ``views/altona_dsr_tt.lib``
     - ``c7682cf86a092386bc55db71f1044802f49b2568b3bde3d9bf833eabf037654c``
   * - ``views/altona_dsr_ff.lib``
     - ``64699299410d10cc2c2daa8686db193e164a32d5b8e714511ed89a787bd5579b``
   * - ``views/altona_dsr_func.sdc``
     - ``3e3ba9724b2237c877b30c9b510e5091a0eb2efaae673b85a15b14116b77dd95``
   * - ``views/altona_dsr_shift.sdc``
     - ``2a0de2ea3ec3b85289fe96e3a624790c67e3894fb8e3579ba7acea985c395579``
   * - ``views/altona_dsr_scan_chains.txt``
     - ``fce572cffea0e0a94542b8ddcaeac700dcdc5185a51717ea92639023e674ef03``
   * - ``build/dsr8/flow/6_final.gds`` (r21a), dates set to zero
     - ``ae1d73c68b54f6c06941fbfb283411041c58ac5d5263422cb3cf41468450b8f3``
   * - ``build/dsr8/flow/6_final.def``
     - ``9c02d6268f7f6085c9f01133aca29cd203c103ba263a70951034f4638ebb7ae5``
   * - ``build/dsr8/views/altona_dsr.v``
     - ``e1e2c06cab48a405ad50227c4a8aca2ce6b553e0d3ebefba1e5b9bf2733d11fa``
   * - ``build/dsr8/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``bed3ce81e9b59ee6d37187b92fc48cbcace61426027d2d5ca0ef567bda7e3e01``
       (one extraction, three copies)
   * - ``views/altona_dsr8/altona_dsr.lef``
     - ``6c72438ae17d841ff357b4809aed6dd6b751178f014517536a18839459595628``
   * - ``views/altona_dsr8/altona_dsr_ss.lib``
     - ``8038e69d175aa8c788bce1d952d6654bd1aaadcad77c397addcf6f1310c46e54``
   * - ``views/altona_dsr8/altona_dsr_tt.lib``
     - ``9fba57cc749beb2d4471847fb70872a29c84aaf95fe3e29c2c239628738d1b4d``
   * - ``views/altona_dsr8/altona_dsr_ff.lib``
     - ``5ea815266a58415fcd42c0ecc3de37c89e4389ad9e25485eb391fcf864bc062d``
   * - ``views/altona_dsr8/altona_dsr_func.sdc``
     - ``1ac48a5d2cfbb25aea5f52bbede365a04cfd69e609f431b44e857991e640bd25``
   * - ``views/altona_dsr8/altona_dsr_shift.sdc``
     - ``e68a2cc168a08a2deeb660df09157674726333910b0cad0ac3b7e08c15c54e60``
   * - ``views/altona_dsr8/altona_dsr_scan_chains.txt``
     - ``f9dc78d5f8ac721da64c0a9fc06d0cef4887a169010073a9083b32256f51b64b``

Release 2.0
-----------

Release 2.0 is the eight-bin derivative of the block (level ``altona_dsr8``),
commit a96c557: release 1.2's function with eight angle bins, fourteen macros
and the fix of design review D8, synthesized and laid out anew on an outline
of its own. From a clean clone of that commit with an empty ``build/``, ``make
signoff`` (run rel20, 2 hours 52 minutes) built both products, release 2.0 first:
its copy, synthesis, layout, views, sign-off and own checks, then release
1.2 as before. All 31 steps passed, and the listed bench miss of the 1.2
copy (D8) failed as listed. Release 1.2's DEF, netlist, parasitics and views
were byte for byte those of its release run rel12h, and its two sign-offs
ended SIGNOFF PASS with 31 and 29 passed. Release 2.0's configuration ended::

   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults

and on the same build ``signoff run signoff/altona_dsr8.toml --release`` (run
rel20r) ended ``SIGNOFF PASS altona_dsr8: 30 passed``. In both, ``record``
passed 17 of 17 against the row that run d8c_record wrote. Of the 93 figures
of the report only the RTL simulation time differs from d8c's, so no new row
was recorded.

Function against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 2.0
   * - angle bins, step
     - 6, 2752 or 2753 units (0.042 degree)
     - 8, 1966 units (0.030 degree), over the same -0.105 to 0.105 degree
   * - angle error, clean edge (model sweep)
     - 1474 units (0.0225 degree)
     - 1147 units (0.0175 degree)
   * - vote lanes, banks, macros
     - 6, 6, 12
     - 8, 8, 14
   * - ``ID`` register
     - 0x44535206
     - 0x44535208
   * - ``res_valid`` after a frame's end, waiting frame, latest
     - 195, 189 after the running one, 384 cycles
     - 197, 191 after the running one, 388 cycles
   * - a beat with both ``pi_sof`` and ``pi_eof`` inside a frame (D8)
     - one frame end, one shared result
     - two frame ends, both counted
   * - pixel latency, throughput, ports, registers, constraints
     - 560 cycles, 4 pixels a cycle
     - unchanged

The angle is interpolated about eight bins, so the reported angle, and the
deskewed pixels that follow from it, differ from release 1.2's for the same
stream.

Build of 2.0
~~~~~~~~~~~~

The source is release 1.2's copy with the patch ``dsr8/altona_dsr8.patch``;
``make dsr8-copy`` writes it whole to ``build/dsr8/copy``. The layout is made
by release 1.0's stages with the derivative's settings (``flow/config8.mk``):
the outline follows from 50% starting utilization at 1.6:1, the M5 pairs of
the core grid step clear of the macro halos in 0.144 um steps
(``PDN_M5_CLEAR_HALOS``), and the router's last violation is repaired by
``flow/route_repair.tcl``, which routes the nets within 3 um of it again (in
rel20 the detailed route left one M3 spacing violation and the repair left
none). The RTL froze at 79a048e.

The signed-off layout of run d8c had taken its routing stage from a scratch
run of the repair. Release 2.0's clean build gave the same layout: its
DEF, netlist and parasitics are byte for byte d8c's and those of run rel20a
(``make dsr8-gds`` in a clean clone of 4aa9877), so the difference lay only
in how d8c's routing stage was made. The GDS differs from build to build in
the time stamps of its structures alone.

Results of 2.0
~~~~~~~~~~~~~~

Sign-off figures of rel20 beside release 1.2's (run rel12h):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 2.0
   * - die
     - 180.144 x 114.480 um
     - 191.376 x 120.960 um
   * - placed cells, synthesized cells
     - 51,364
     - 56,970, 52,663
   * - setup slack, ``func`` SS, ``shift`` SS
     - +116.2 ps, +4,529 ps
     - +140.3 ps, +4,453 ps
   * - hold slack, FF and SS
     - +4.4 ps, +27.0 ps
     - +1.7 ps, +16.6 ps
   * - static drop per rail at TT (``make ir-report``)
     - VDD 1.80%, VSS 1.87%
     - VDD 1.78%, VSS 1.66% (``signoff ir``: 1.57%)
   * - M6 and M7 strap share of tracks
     - 23.6%, 21.6%
     - 23.1%, 21.8%
   * - SLVT share of cells
     - 13.4%
     - 13.2%
   * - abstract against flat timing
     - 874 arcs a corner, 0.00 ps
     - 874 arcs a corner, 0.00 ps
   * - scan chains
     - 32, longest 259, all flushed
     - 32, longest 281, all flushed
   * - power, workload at TT
     - 121.0 mW
     - 139.3 mW
   * - bench, gate-level runs
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, lines and branches
     - 99.38%, 97.80%
     - 99.38%, 97.83%
   * - mutants, default draw
     - 28 of 30, 17 of 20
     - 28 of 30, 16 of 20

DRC judges 52 of the die's 260 windows in a run. The default draw of rel20
and eight ``--only drc --seed`` draws on rel20's GDS (seeds 37, 31, 3, 9,
35, 5, 2 and 11, chosen from the windows that each seed draws) all passed,
with no marker beyond the classes that stock blocks show. Together they
judged 219 of the 260 windows (84.2% of the die); the other 41, listed in
``runs/release20.rst``, were not checked on this release.

Open items of 2.0
~~~~~~~~~~~~~~~~~

- The control draw of mutants catches 16 of 20 against release 1.2's 17. The
  survivors 90, 97, 101 and 103 change no output that the specification
  defines (``runs/mutants5.rst``), and the seed-1 draw's 98, 100 and 104 are
  argued likewise (``runs/mutants6.rst``); none is proved.
- Frames that join a waiting sequence cannot carry votes (design review V4),
  so the score of a shared result is judged only at 0.
- Hold slack at FF is +1.7 ps, thinner than release 1.2's +4.4 ps.
- DRC did not judge 41 of the 260 windows, most of them at the line-buffer
  and line-store macros.
- As in release 1.2, the timing views carry the latest clock-to-output only,
  and the macro's typical-only abstract view makes macro figures estimates.

Files of 2.0
~~~~~~~~~~~~

Build products of run rel20; text views committed in ``views/altona_dsr8/``.
SPEF sums are taken without the ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/dsr8/flow/6_final.gds``
     - ``5f3d380ecc65df3d52e443fba532a90639cab5bb514658a74705e1cb05a99c29``
       (it changes with every build, in the dates of its structures; with
       those set to zero it is
       ``796b7699628388d7858ea9e0c60b2f760a0ccf1be00366b464c30a27ed8cc8da``
       in d8c, rel20a and rel20)
   * - ``build/dsr8/flow/6_final.def``
     - ``79b35cd38bf10bdc90d6787f774ba8401a140e1383bfcad17788975f91ac5e41``
   * - ``build/dsr8/views/altona_dsr.v``
     - ``a6bf96036880c5fc7a4ed7fe7567313e4cf677ecfc7451860d6e084f049a2600``
   * - ``build/dsr8/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``5fd5fdf6ebebc0024d0221a6db367f527b65c9e2ed10b15ab3b517311fa0c17a``
       (one extraction, three copies)
   * - ``views/altona_dsr8/altona_dsr.lef``
     - ``27414051293dc9e8fb919e19e90066c892e417b9a680932586b9a4c3bf52cb1f``
   * - ``views/altona_dsr8/altona_dsr_ss.lib``
     - ``47c2f9eb137c44dcd1e887c94403912c94085b883aa61322cba5e92a9c87442b``
   * - ``views/altona_dsr8/altona_dsr_tt.lib``
     - ``b0d9ec2a3c58d4dbcea455476e46ee7265ddeb16676357b71589096d0b364bca``
   * - ``views/altona_dsr8/altona_dsr_ff.lib``
     - ``897681e76a26f4967aa0615bc55b2da7dcca2a9cfd1d4e5b3b368ec175dde6ea``
   * - ``views/altona_dsr8/altona_dsr_func.sdc``
     - ``635da1a78414975b4f63395fe3340ac774cafa26fdcc1edace4da2de71c30843``
   * - ``views/altona_dsr8/altona_dsr_shift.sdc``
     - ``0a2507040fa5ca56d137f379e50dd7bf7c45729e14169e2ce041ebeae21f35f7``
   * - ``views/altona_dsr8/altona_dsr_scan_chains.txt``
     - ``2bf57abab52622164c1eb8c5f5baeae678cdff9d2551bfa1027263d594673f38``

Release 1.2
-----------

Release 1.2 corrects three input sequences on which release 1.1 differed from
the specification (design review D5, D6 and D7) by a second functional ECO, on
1.1's routed layout. Pins, outline, clock tree and every other cell stay as
released. Release 1.2 is commit b1d7ba5. From a clean clone of that commit
with an empty ``build/``, ``make signoff`` (run rel12h, 1 hour 46 minutes)
built the base, the 1.1 stage with its checksum comparison, the 1.2 stage,
the views, the sign-off of the ECO configuration, the sign-off of the frozen
design and the own checks, and passed all 18 steps (the listed bench miss D8
fails as listed). The ECO configuration ended::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

and the frozen design's ``SIGNOFF PASS altona_dsr: 29 passed``. On the same
build, ``signoff run signoff/altona_dsr_eco.toml --release`` (run rel12hr)
ended SIGNOFF PASS, 31 passed, and ``--record`` (run rel12hrec) SIGNOFF PASS,
30 passed, writing ``runs/signoff.csv`` again with the same content.

The views were written at commit 72482b0 by run rel12g, ``make signoff`` on a
build folder that runs rel12b to rel12f had used before
(``runs/release12.rst``). The commits from 72482b0 to b1d7ba5 change only
documents and run records. The DEF, netlist, parasitics and views of rel12h
are byte for byte those of rel12g, and its 98 sign-off figures are the same
but for run times, so the figures below name rel12g where they were first
written.

After the release, commit 600f3db adds three boundary cases of the data path
to the 1.2 patch's bench (an edge below row 256, a frame of 600 lines, and
manual angles at which bit 8 of a pixel's column step decides a carry), which
catch the seed-1 mutants 3, 16 and 18. The RTL, the layout and the views do
not change (``make gds views`` rebuilt nothing), and the ECO configuration's
sign-off on that commit (run rel12i) ended SIGNOFF PASS, 31 passed, with the
figures of rel12h.

The form of the ECO
~~~~~~~~~~~~~~~~~~~

Release 1.1 changed ``rtl/`` in place and kept release 1.0's synthesis netlist
in ``eco/``. From commit 61d9648 the frozen design's RTL and scripts stay as
they are, so that make rebuilds its database, and the ECO is a script on that
database:

- ``rtl/`` holds release 1.0's RTL, whose checksums the lock holds.
  ``signoff/altona_dsr.toml`` signs off the frozen design (release 1.0's RTL,
  bench and layout, ``6_base``), with no ``[frozen]`` table.
- ``eco/release_1.1.patch`` (D3, D4) and ``eco/release_1.2.patch`` (D5 to D7)
  are unified diffs of the RTL, the bench, the model and the case generator.
  ``make eco-copies`` applies them in order to copies under ``build/eco/``,
  whose generators write their cases, and each copy is synthesized as the
  base is (``1_synth_1.1.v``, ``1_synth_1.2.v``).
- The base synthesizes ``rtl/`` as release 1.0 did. ``make check-base``
  compares the start of the ECO with release 1.0's DEF and netlist sums.
- The stage ``5_patch11`` rebuilds 1.1's layout from 1.0's database, the 1.1
  copy and ``eco/fix_d3_d4.tcl``; ``make check-release11`` compares its DEF
  and netlist with the sums of the patched database that a build of b5c8869
  gives (``eco/release_1.1.sha256``), and ``make test-release11`` sees the
  comparison miss on a wrong input (``5_eco``).
- The stage ``5_patch12`` applies ``eco/fix_d5_d7.tcl`` to ``5_patch11``.
  The patch is generated from the netlist of 1.1's layout
  (``1_layout_1.1.v``: 1.0's synthesis with the 1.1 patch applied, which make
  checks against 1.1's synthesis) and the 1.2 synthesis: 352 new gates, 16
  new flip-flops, 59 moved inputs and 138 gates that nothing reads afterwards.
  An old net is reused only where its cone has the new net's cells and pin
  order. A new flip-flop is a scan flip-flop stitched into the nearest chain,
  and the stage writes the traced chains.
- ``signoff/altona_dsr_eco.toml`` signs off the ECO: the locked limits, the
  1.2 copy, its synthesis, ``[frozen]`` from ``5_patch11`` (ports, pins, pin
  order, outline, clock tree and placement kept, except the new flip-flops
  and the replaced gates) and its goals, written before its sign-off ran: no
  cell moved or resized, at most 400 added, 138 removed and 900 nets
  rerouted.

What changes in function
~~~~~~~~~~~~~~~~~~~~~~~~

- D5: a ``pi_eof`` that comes before the last output row of the frame before
  has read its stores starts no tail, so a bad frame that follows a
  well-formed one with no gap cannot restart the tail schedule.
- D6: one frame-gap sequence runs at a time; a bad frame that ends while one
  runs waits for it. The specification gives the exact cycle of each result:
  195 cycles after the end for a frame that does not wait, at most 384 for one
  that waits (section Peak picker). A well-formed frame never waits.
- D7: frames that end while a sequence waits join it and share its result,
  which carries the number of the last of them; ``FRAMES`` and every later
  frame number count every frame that began.


Build of 1.2
~~~~~~~~~~~~

The stage ``5_patch12`` applies the patch with the parasitics of 1.1's
extraction, removes the gates that nothing reads, legalizes the 368 new cells
beside the cells that they connect to with every start cell locked, routes
the 525 nets whose pins changed again (incremental global route, then
detailed route), extracts, and runs a repair round restricted to the new
cells and the changed nets (nothing to repair). The first attempt's detailed
route stopped at a start cell's pin without an access point (DRT-1231,
``u_result_bus/out_data[38]``) on a net that the patch does not touch; the
stage runs in attempts (``scripts/patch_attempts.sh``), and the second
attempt routed that pin's net again too and ended with 0 router violations.
Fill and GDS follow as in 1.0.

Frozen layout of 1.2
~~~~~~~~~~~~~~~~~~~~

The ``[frozen]`` table compares the final layout with ``5_patch11.odb``,
1.1's routed and extracted block before fill. Ports, pins, pin order,
outline, clock tree and placement are kept, except the 16 new flip-flops
(new sinks of the clock) and the 134 replaced gates, which ``except`` names.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``cells_added``
     - 368 (352 gates, 2 of them buffers in front of new loads, and 16
       flip-flops)
     - at most 400
   * - ``cells_removed``
     - 134 (of the 138 that the patch lists; 4 are still read in the layout)
     - at most 138
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 806 (525 whose pins changed, and neighbours that the router moved)
     - at most 900

Equivalence proves the final netlist equal to the 1.2 copy's synthesis with
no undecided point: 157 of 157 outputs, 7,979 of 7,979 registers (next
states, clocks and resets) and 1,752 of 1,752 macro inputs. ``rtl`` passes
as in 1.1 (3 of 26,331 points on 20,000 random cycles).

Results of 1.2
~~~~~~~~~~~~~~

Sign-off figures of rel12g beside 1.1's (run rel11):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup slack, ``func``, SS and FF
     - +116.2 ps, +336.5 ps
     - +116.2 ps, +336.4 ps
   * - setup slack, ``shift``, SS
     - +4,532 ps
     - +4,529 ps
   * - hold slack, FF and SS
     - +4.4 ps, +26.9 ps
     - +4.4 ps, +27.0 ps
   * - worst path through the new logic (flow extraction)
     - setup +316.1 ps at SS, hold +58.3 ps at FF
     - setup +178.5 ps at SS (``u_peak/frame_joined[0]`` to
       ``u_peak/stat_bad[15]``), hold +20.4 ps at FF
       (``u_peak/end_pending_joined[5]`` to ``end_pending_joined[3]``)
   * - slew, capacitance, fanout
     - within the limits
     - within the limits
   * - static drop per rail at TT (``make ir-report``)
     - VDD 1.80%, VSS 1.87%
     - VDD 1.80%, VSS 1.87% (``signoff ir``: 1.75%)
   * - M6 and M7 strap share of tracks
     - 23.6%, 21.6%
     - 23.6%, 21.6%
   * - SLVT share of cells
     - 13.4% (of 51,130 cells)
     - 13.4% (of 51,364 cells)
   * - abstract against flat timing (``make check-abstract``)
     - 874 arcs a corner, 0.00 ps
     - 874 arcs a corner, 0.00 ps
   * - scan chains
     - 32, longest 251, all flushed
     - 32, longest 259, all flushed
   * - placed cells, wire
     - 51,130, 283,514 um
     - 51,364, 287,153 um
   * - power, workload at TT
     - 121.0 mW
     - 121.0 mW

The paths through the new logic are in ``build/flow/reports/5_patch12_setup.txt``
and ``5_patch12_hold.txt``, the block's worst paths in ``5_patch12_worst.txt``.

DRC judges 46 of the die's 228 windows in a run. The patch touched 67 windows
(new cells and the wires of the 811 nets whose routing changed, by
``scripts/patch_windows.py`` from the start and final DEF). The default draw
of rel12g judged 14 of them, and nine ``--only drc --seed`` draws on the same
GDS (34, 18, 1, 13, 28, 17, 4, 11 and 23) judged the rest. All ten passed,
with no marker beyond the classes that stock blocks show; together they
judged all 67 touched windows and 184 of the 228 (81% of the die). The
default draw of rel12h, whose DEF is rel12g's, judged the same 46 windows and
passed; the seed draws were not run again on its GDS.
``signoff run --release`` on the build of rel12g (run rel12r) ended
SIGNOFF PASS, 31 passed.

Open items of 1.2
~~~~~~~~~~~~~~~~~

- D8 (a beat with both ``pi_sof`` and ``pi_eof``) is open and a listed miss.
- Frames that join a sequence have no votes in the bench runs, so the score
  and end bins of a shared result are not judged.

Files of 1.2
~~~~~~~~~~~~

Build products of runs rel12g and rel12h, which gave the same files but for
the GDS's time stamps; text views committed in ``views/``. SPEF sums are taken
without the ``*DATE`` line.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/6_final.gds``
     - ``7d0447ecb35332373855eef032b3261c32a3d19a14992aa93af820e390178945``
       (rel12h; rel12g's was ``e7a3c438...``: it changes with every build, in
       the time stamps of its structures)
   * - ``build/flow/6_final.def``
     - ``22efb3522883a2af1d04b419216a3ad9f091c8056a6c3721f2bc232983dc3ecd``
   * - ``build/views/altona_dsr.v``
     - ``50249c65469d1a170386f671bc41575b4bb8e9e7aa59c576f03c13eb9ca7a1dc``
   * - ``build/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``1e98b9af97fa946198f427dfc4cdec72d4294d7b26e53b922022b3ac907537f4``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``ca2d307d3057bea8ff919d9b5d2aa38ae21b8de2b23fb1fd82f4c13bac2dc6be``
       (1.1's)
   * - ``views/altona_dsr_ss.lib``
     - ``a832768d4b0dc090075b6eac948c69cefeffa4f93675305c856ef4f7c8b2719f``
   * - ``views/altona_dsr_tt.lib``
     - ``e3f58efc9c45357e87c137ca205980b80c637dcf88d3f2f578dcd83c43da9675``
   * - ``views/altona_dsr_ff.lib``
     - ``ce07f18b6a24739cbfb7712ced679502e20acbbb0dd895c24b642d009fed34a6``
   * - ``views/altona_dsr_func.sdc``
     - ``2e036e61c547e4727da9fb3260a28bbcb37a7d9838b6f185aaf15bf25ffe4c8a``
   * - ``views/altona_dsr_shift.sdc``
     - ``0acb080bc20e7af8124a25df420a9298ffe86ad0d76d203bf6f95ddfebeeaf0d``
       (1.1's)

Release 1.1
-----------

Release 1.1 is commit b5c8869. It corrects two input sequences on which release
1.0 differed from the specification (design review D3 and D4) by a functional
ECO on 1.0's routed layout. Pins, outline, clock tree and every other cell stay
as released. From a clean clone with an empty ``build/``, ``make signoff``
rebuilt 1.0's layout, applied the patch, wrote the views and ran the sign-off
and the project's own checks, and passed all 14 steps (run rel11, 3 hours 6
minutes with other runs beside it). Both it and the sign-off command with the
release bars on the same build (run rel11r) ended with::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

The two commits after b5c8869 that carry its notes and recorded figures
(2e9db00, 0654468) change only documents and records. From 61d9648 on, main
builds 1.1's layout as the stage ``5_patch11`` instead (section Release 1.2), and ``make check-release11`` compares its DEF and netlist with
the sums of b5c8869's patched database.

What changed
~~~~~~~~~~~~

* Gradient unit (D3). The clock gate of the even-beat register now takes its
  enable from the beat count as seen at the line start, so a bad frame that
  ends on an odd beat count leaves nothing in the next frame's line-buffer
  words. The patch moves the gate's enable onto the net that already drives
  LB0's read enable, which has that function.
* Resampler (D4). A line start no longer moves the line-store pointer onto a
  store that a scheduled row has yet to read (specification, section Line
  stores). The patch adds 31 cells in front of the four pointer and
  pending-row registers of the column pass and removes the 13 gates that fed
  them.

Only bad frames meet either change, so every well-formed stream gives the same
outputs as in release 1.0. The bench run ``restart`` holds the two sequences
with the boundary cases (``pi_eof`` counts 1, 2, 254 and 255, cuts 19, 20, 25
and 26 beats into the line) and passes on the RTL and on the final netlist.

Build
~~~~~

The fixed RTL no longer synthesizes to 1.0's netlist, so the base stages
start from 1.0's synthesis netlist, kept in ``eco/altona_dsr_1.0_synth.v.gz``.
It is the file that Yosys wrote in run release1 (commit a5a840d), compressed
with ``gzip -9 -n``. From it the flow gives a ``1_synth.odb`` byte for byte
1.0's, and then the same stages to ``5_eco.odb``. ``make check-base`` compares
the DEF and netlist of that database with 1.0's (``eco/base.sha256``) and
passed in run rel11, and ``make test-base`` sees the comparison miss on the
patched database.

The current RTL is synthesized beside it (``build/flow/1_synth_fix.v``), which
is the reference of the equivalence check. ``scripts/eco_patch.py`` compares
the two netlists register by register on random vectors, copies the new logic
of each register whose next state changed, reusing every old net of the same
function, and lists the old gates that nothing reads afterwards. Its output is
committed as ``eco/fix_d3_d4.tcl``, and make regenerates it and stops if the
two differ. The patch stage (``flow/patch.tcl``) applies it to ``5_eco.odb``
with the parasitics of 1.0's extraction, removes the unread gates, legalizes
the new cells in free sites beside the cells that they connect to with all
other cells locked, routes the changed nets again (incremental global route,
then detailed route), extracts, and runs a repair round in which only the new
cells and the changed nets may change. No path missed, so the repair round
changed nothing. Fill and GDS follow as in 1.0.

Frozen layout
~~~~~~~~~~~~~

The ``[frozen]`` table of the sign-off compares the final layout with
``5_eco.odb``, 1.0's routed and extracted block before fill. It keeps ports,
pins, pin order, outline, clock tree and placement, except the 14 replaced
gates, which it names.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 31 (4 AND2, 3 AND3, 3 AO21, 3 INV, 3 XNOR2, 2 MAJ, 2 NAND2, 2 OA211,
       2 OAI21, 2 OR2, 2 OR3, 1 AND4, 1 AO221, 1 XOR2)
   * - ``cells_removed``
     - 14
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
   * - ``nets_rerouted``
     - 85 (64 whose pins changed, and neighbours that the router moved)

Equivalence proves the final netlist equal to the resynthesized RTL with no
undecided point: 157 of 157 outputs, 7,963 of 7,963 registers and 1,752 of
1,752 macro inputs. The comparison with the RTL is as in 1.0.

Results of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup slack, ``func``, SS and FF
     - +116.2 ps, +335.2 ps
     - +116.2 ps, +336.5 ps
   * - setup slack, ``shift``, SS
     - +4,532 ps
     - +4,532 ps
   * - hold slack, FF and SS
     - +4.4 ps, +27.1 ps
     - +4.4 ps, +26.9 ps
   * - worst path through the new logic (flow extraction)
     - none
     - setup +316.1 ps at SS, hold +58.3 ps at FF
   * - slew, capacitance, fanout
     - within the limits
     - within the limits
   * - static drop per rail at TT
     - VDD 1.80%, VSS 1.87%
     - VDD 1.80%, VSS 1.87%
   * - M6 and M7 strap share of tracks
     - 23.6%, 21.6%
     - 23.6%, 21.6%
   * - SLVT share of cells
     - 13.4%
     - 13.4% (of 51,130 cells)
   * - scan chains
     - 32, longest 251, all flushed
     - 32, longest 251, all flushed
   * - power, workload at TT
     - 121.0 mW
     - 121.0 mW

The worst setup path through the new logic ends at
``u_pass2/pending_centre[0]`` and the worst hold path starts at
``u_pass2/tail_left[0]`` (``build/flow/reports/patch_setup.txt`` and
``patch_hold.txt``).

DRC judges 46 of the die's 228 windows in a run. The patch touched 37 windows
(new cells and the wires of the 85 rerouted nets, by
``scripts/patch_windows.py`` from the start and final DEF). The default draw
of run rel11 judged 11 of them, and six more draws (``--only drc --seed``
34, 25, 2, 12, 10 and 5, on the GDS of run eco1, whose DEF is byte for byte
rel11's) judged the rest. All seven passed, with no marker beyond the classes that stock blocks show. Together the seven draws
judged all 37 and 164 of the 228 windows.

Files of 1.1
~~~~~~~~~~~~

The GDS, netlist and parasitics are build products of run rel11. The text
views are committed in ``views/`` and are byte for byte the ones that rel11
wrote. The DEF, netlist and parasitics of rel11 are byte for byte those of the
stage-by-stage build eco1.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/6_final.gds``
     - ``b4a91ab048d0ed684f786f537ec1d33fbff8fc3e7ce884240bace765d6b3b81b``
       (changes with every build, in the time stamps of its structures)
   * - ``build/flow/6_final.def``
     - ``f04921f01784f14473432af68dc2895f4a5d5eea528fa4a6ba7842e42035ee26``
   * - ``build/views/altona_dsr.v``
     - ``46bb0470112c32ee3be9d254b1c3c3a30dca282098380088c999430a6519ab25``
   * - ``build/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``, without
       the ``*DATE`` line
     - ``12ed6c0bca53c2573387e6ae61b2084ad5cd780682eb89c62ad8e72d18e75abc``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``ca2d307d3057bea8ff919d9b5d2aa38ae21b8de2b23fb1fd82f4c13bac2dc6be``
   * - ``views/altona_dsr_ss.lib``
     - ``2d22e8a6112bdca81595fce0dae80d7cd4c0b245dbf9eb7ff1c6c0840502d2e8``
   * - ``views/altona_dsr_tt.lib``
     - ``ad47a2c8558636c60c7882b823817a563a6503dcfcfb1a19021cfcfe52b79a75``
   * - ``views/altona_dsr_ff.lib``
     - ``064b447b70ecf313a6eee72220eb02b56dbc94324cad801082fba5f93733ade9``
   * - ``views/altona_dsr_func.sdc``
     - ``bef2d16767a548ec36139086339db76e5839a8e3b6c1b055f46dcbbbe0dbf8d1``
   * - ``views/altona_dsr_shift.sdc``
     - ``0acb080bc20e7af8124a25df420a9298ffe86ad0d76d203bf6f95ddfebeeaf0d``

The SPEF sum is taken without its ``*DATE`` line, which holds the time of the
extraction (``grep -v '^\*DATE' FILE | sha256sum``). Every other sum but the
GDS's is of the whole file.

The LEF and both SDC files are byte for byte those of release 1.0. The Liberty
views changed by the patch's small loads: port arcs by at most 0.30 ps
(``scan_in[25]`` at SS), clock latencies by 0.02 ps and the cell area by
1.692 um2 (integration notes, section Release 1.1).

Open items of 1.1
~~~~~~~~~~~~~~~~~

- Three input sequences still differ from the model (design review D5, D6 and
  D7). Each needs a bad frame, and each is a listed miss of the bench (``make
  bench-misses``), which fails on this release. D5 was found while fixing D4
  and is a fault of the same tail schedule.
- The store-pointer hold for the frame's last row (``tail_reads``) is reached
  only by sequences that also meet D7, so no passing bench run covers it.
- Mutant 103 now survives the default draw (17 of 20 in control logic), since
  the fix took away the sequence that caught it. It changes only a bad frame's
  own output and is argued equivalent.
- The items of 1.0 below that are not about D3 and D4 still hold: timing views
  with the latest clock-to-output only, the macro's typical-only abstract view,
  three compare points of the RTL comparison on random cycles, and CI above its
  20-minute aim.

Release 1.0
-----------

Release 1.0 is commit a5a840d. From a clean clone of that
commit with an empty ``build/``, ``make signoff`` built the block from its RTL
to GDS, wrote the hand-off views, ran the sign-off command and the project's
own checks, and passed every step (run release1, 2 hours 8 minutes). The
sign-off command then judged the same build with the release bars. Both runs
ended with::

   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

Commits after a5a840d change only the documents, the CI script and the run
records, so a build of any of them gives the same files.

Results of 1.0
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, SS, ``func`` and ``shift``
     - +116.2 ps, +4,532 ps
   * - hold slack, FF and SS
     - +4.4 ps, +27.1 ps
   * - slew, capacitance, fanout
     - within the Liberty limits
   * - routing, DRC, LVS
     - pass
   * - static drop per rail at TT, block share 2.0%
     - VDD 1.80%, VSS 1.87%
   * - M6 and M7 strap share of tracks, limit 25%
     - 23.6%, 21.6%
   * - SLVT share of cells, limit 32%
     - 13.4%
   * - scan chains, at most 400 flip-flops
     - 32 chains, longest 251, each flushed on the final netlist
   * - throughput, latency, frame-gap update
     - 4,000 pixels per 1,000 cycles, 560 cycles, 195 cycles
   * - die
     - 180.144 x 114.480 um, 12 macros

Files of 1.0
~~~~~~~~~~~~

The GDS, netlist and parasitics are build products of the release build. The
text views are committed in ``views/`` and are byte for byte the ones that the
release build wrote.

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/6_final.gds``
     - ``7f61c864e5a429e8547cc40910a6c2370d3eb1a57d1fc33c33a0c74646f5e5ee``
   * - ``build/views/altona_dsr.v``
     - ``c05203db9b0f43726d822f3ed35b208b60953df4bf2b35b7acbf963d093fd50e``
   * - ``build/views/altona_dsr_ss.spef``, ``_tt.spef``, ``_ff.spef``, without
       the ``*DATE`` line
     - ``bb94b533c536ba8c9033f84f20abbd0cbe03888911717b54884822b23f581525``
       (one extraction, three copies)
   * - ``views/altona_dsr.lef``
     - ``ca2d307d3057bea8ff919d9b5d2aa38ae21b8de2b23fb1fd82f4c13bac2dc6be``
   * - ``views/altona_dsr_ss.lib``
     - ``8f6d3f29802b873a00fd263b20961e116af72db8b9a9184314b276b6d92228f6``
   * - ``views/altona_dsr_tt.lib``
     - ``92e9e9c08f1139bcfeeb9562c61c4f77dcfa7ca45e90ff4c0c5b7a55be100a06``
   * - ``views/altona_dsr_ff.lib``
     - ``c653875eaf1c5b248c74d8a3840f18673adfbaeb51ea9637a5ddd3b4d79c4cf0``
   * - ``views/altona_dsr_func.sdc``
     - ``bef2d16767a548ec36139086339db76e5839a8e3b6c1b055f46dcbbbe0dbf8d1``
   * - ``views/altona_dsr_shift.sdc``
     - ``0acb080bc20e7af8124a25df420a9298ffe86ad0d76d203bf6f95ddfebeeaf0d``

The DEF and the netlist of the release build are byte for byte those of the
earlier stage-by-stage build that run full6 signed off. The GDS differs from
that build's only in the time stamps of its structures, so its checksum
changes with every build. The SPEF carries the time of its extraction in its
``*DATE`` line, so its sum is taken without that line
(``grep -v '^\*DATE' FILE | sha256sum``). The sum that these notes first gave
for it, ``d5fb96c6...``, was of the file with that line and is not
reproduced by a rebuild.

Release 1.0 stays buildable from its commit: a clone of a5a840d with an empty
``build/`` and ``make signoff`` gives these files again.

Open items of 1.0
~~~~~~~~~~~~~~~~~

- Two input sequences give wrong results (design review D3 and D4, listed in
  the integration notes under known faults). Both need a malformed frame. They
  stay as listed misses of the bench (``make bench-misses``), which fail on this
  release. Release 1.1 fixes both.
- The timing views give the latest clock-to-output of each arc only. At FF the
  earliest is up to 9.1 ps earlier on the functional outputs and 14.2 ps on
  ``scan_out``, and the chip level must keep that hold margin.
- The register-file macro has a typical timing view and an abstract layout
  only. Timing through it, its power and the drop are estimates, and DRC and
  LVS take it as its LEF pins.
- DRC judges 46 of the die's 228 windows of 10 um in each run. The default draw
  and four more (``--only drc --seed 1`` to ``4`` on the release build) all
  passed and together covered at least 121 windows, so about half of the die
  was not checked.
- The RTL-to-netlist comparison rests on 20,000 random cycles for three compare
  points (``u_pass2.column_low[2]`` to ``[4]``), where the proof is incomplete.
- CI takes about 23 minutes against an aim of 20.
