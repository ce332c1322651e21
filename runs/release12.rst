Runs rel12b to rel12i: the 1.2 patch stage on the rebuilt 1.1 layout
=====================================================================

All runs used one build folder, which started empty in a clean clone of commit
37e129c. The checkout was moved forward between runs (and once during the
first, while ``base-gds`` ran, whose inputs no later commit changes); make
redoes a stage when the content of its inputs changes (``scripts/stamp.py``),
so each run rebuilt only what its commit changed: the base stages were built
once, stage ``5_patch11`` again whenever ``flow/patch.tcl`` changed, and
stage ``5_patch12`` in every run. 8 threads a stage, the frozen sign-off on 4
cores beside the stages.

rel12b (37e129c, then fc10a81): frozen design and the first routed patch
---------------------------------------------------------------------------

``make signoff``. ``base-gds`` built release 1.0 from ``rtl/`` in 50 minutes,
``check-base`` and ``check-release11`` passed (their DEF and netlist sums
equal release 1.0's and b5c8869's), as did ``test-base`` and
``test-release11`` (both comparisons miss on a wrong input), and the frozen
design's sign-off ended ``SIGNOFF PASS altona_dsr: 29 passed``.

Stage ``5_patch12`` ran in attempts (``scripts/patch_attempts.sh``, commit
fc10a81). The first attempt's detailed route stopped in its second
iteration with::

   [ERROR DRT-1231] Pin u_result_bus/out_data\[38\]$_DFF_P_/D does not have access point

on a net that the patch does not touch; the second attempt removed that
net's wire too (``u_result_bus/data_stage[116]``) and routed with 0
violations. The stage then failed in its own path report: ``get_pins``
given the whole list of new pins missed every name with an escaped bracket,
which is every new flip-flop (16 STA-0363 warnings, which the stage's log
check rejects).

rel12c (224b84e): the first signed-off attempt, with a wrong column-pass patch
------------------------------------------------------------------------------

Pins found one name at a time. The stage passed (2 attempts, 10.7 min), fill
and GDS and the views followed, and the ECO sign-off failed:

- ``equiv``: 26 of 7,979 registers' next states differed from the 1.2
  synthesis (``u_pass2.tail_*`` and counters of the peak picker).
- ``electrical``: 96 pins over the slew limit at SS (worst
  ``u_peak/eco12_102/A1``, 0.540 ns against 0.32) and ``u_peak/_7566_/Y``
  over the capacitance limit (48.4 fF against 46.1): an OR3x1 of the layout
  had taken 46 new loads.
- ``rebuilt``: the views were 1.1's.

``reset-xcheck`` failed too (``po_*`` unknown after reset). The stage's own
estimate of setup at SS fell from +116.2 to +57.0 ps, on the path through
that OR3x1. The run was stopped during ``check-abstract``.

Two causes were found in the patch generator. The 1.2 patch had been
generated from 1.1's synthesis, whose column pass names its gates otherwise
than the layout (built from 1.0's synthesis and the 1.1 patch), so some of
its sources named other nets. ``scripts/patch_netlist.py`` (commit 975f6c2)
now writes the layout's netlist of 1.1 (``build/flow/1_layout_1.1.v``: 1.0's
synthesis with the 1.1 patch applied in the modules that the 1.2 patch
edits, the other modules from 1.1's synthesis); make checks that it has the
function of 1.1's synthesis, and the 1.2 patch is generated from it.

rel12d (975f6c2): repair of slew in the stage
---------------------------------------------

``make build/flow/6_final.gds``. The stage ran ``repair_design`` when a
limit was exceeded; with the extracted parasitics loaded it fell back to
wire-load models for every net of the block and stopped (RSZ-3006, a buffer
in front of a held load). The step was removed; the generator instead puts a
BUFx4 in front of each group of at most 12 new loads of one old net
(commit 0969e56).

rel12e (0969e56): the whole sign-off, with the patch still wrong
----------------------------------------------------------------

``make signoff``: 17 of 18 steps passed and the ECO sign-off failed. Stage
``5_patch12``: 302 cells added, 94 removed, 461 nets routed again (2
attempts, 0 router violations), setup at SS back to +116.2 ps, no slew or
capacitance over its limit. Sign-off: ``electrical``, ``frozen``, ``slack``,
``drc``, ``lvs``, ``gatesim`` (24 of 24), ``bench``, ``mutants`` and
``goals`` (9 of 9) passed; ``equiv`` found 25 registers unequal (10 of the
column pass's tail schedule, 15 high bits of the peak picker's counters),
``rtl`` 2,387 registers and 5 outputs unequal to the 1.2 RTL on random
cycles, and ``rebuilt`` the 1.1 views. The own checks passed (scan flush,
reset X-check, Vt mix, check-abstract and its failing input, IR report,
pictures, layers, targets); the listed bench misses failed as listed.

The cause: the generator reused an old net wherever its value on 3,072
random vectors equalled a new net's. Two other seeds gave patches with 38
and 48 changed register inputs instead of 40, so the matching was not
sound. Applying the patch to the layout netlist (``patch_netlist.py``) and
comparing the result with the 1.2 synthesis on other seeds reproduced the
failure (21 registers unequal with seed 7). From commit e7523ac the
generator takes 32,768 vectors, and for release 1.2 (``reuse_1.2 =
structure``) reuses an old net only where its cone has the new net's cells
and pin order; the patch grew to 352 gates and 16 flip-flops, 59 moved
inputs and 138 gates that nothing reads, and its netlist-level comparison
with the 1.2 synthesis found no unequal register with seeds 1, 7, 11, 13
and 17. The 1.1 patch that the generator gives is unchanged.

rel12f (e7523ac): a source that the layout no longer has
--------------------------------------------------------

The stage stopped at once (FLW-0071): the only pin named for the peak
picker's ``rst`` was the input of its synthesis buffer ``u_peak/_6528_``,
which the flow removed. From commit 1c75dd2 a net with no driving cell is
also found through the buffers that it feeds; every source of the patch then
found a pin in the 1.1 layout (checked on ``5_patch11.odb`` before the run).

rel12g (72482b0): release 1.2 signed off
----------------------------------------

``make build/flow/6_final.gds`` at 1c75dd2 rebuilt stage ``5_patch12`` (two
attempts, 9.5 min; the first stopped at DRT-1231 as before, the second routed
with 0 violations), fill and GDS; ``make views`` wrote the views, which commit
72482b0 holds together with the ECO configuration's ``except`` list (3238c4a),
written from the stage's summary before any sign-off of this patch ran. Then
``make signoff`` at 72482b0, on the same build: base, ``check-base``,
``check-release11`` and their failing inputs pass; the stages and views were
up to date; the ECO sign-off ended::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

Stage ``5_patch12`` (summary ``build/flow/reports/5_patch12.txt``): 368
cells added (352 gates, 2 of them buffers, 16 scan flip-flops stitched into
the nearest chains), 134 removed, 59 inputs moved, 525 nets routed again;
setup at SS +116.2 ps and hold at FF +4.4 ps after extraction, as before the
patch; no slew or capacitance over its limit; nothing to repair.

Sign-off figures (``report.json``): setup func SS +116.2 ps, TT +290.8 ps,
FF +336.4 ps; shift SS +4,529 ps; hold FF +4.4 ps, TT +14.3 ps, SS +27.0 ps;
``frozen`` 7 of 7 (cells_added 368, cells_removed 134, cells_resized 0,
cells_moved 0, nets_rerouted 806); ``equiv`` 157 of 157 outputs, 7,979 of
7,979 registers (next state, clock, reset), 1,752 of 1,752 macro inputs;
``rtl`` 7 of 7 (3 of 26,331 points on 20,000 random cycles); ``gatesim`` 24
of 24 (12 runs on the synthesis and on the final netlist, ``tail_restart``,
``first_line_cut`` and ``double_cut`` among them); ``bench`` 16 of 16;
coverage 99.38% of lines and 97.80% of branches; mutants 28 of 30 and 17 of
20 (survivors 11, 29, 90, 101 and 103, as in run mut12); goals 9 of 9;
static drop 1.75%; power 121.0 mW; 51,364 placed cells; wire 287,153 um;
``drc`` on the default draw: pass, 49,857 markers in 17 stock rules.

rel12r: ``signoff run signoff/altona_dsr_eco.toml --release`` on the build of
rel12g (own ``--out``, 6 cores, beside the DRC draws) ended::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

rel12rec, ``--record`` on the same build (own ``--out``, 4 cores), ended
``SIGNOFF PASS altona_dsr: 30 passed; not applicable: antenna, levels,
faults, record`` and renewed ``runs/signoff.csv`` with the figures of the
ECO configuration.

CI (``.ci/run`` in a clean clone of 8716d01 with an empty HOME, beside these
runs): 11 passed, 0 failed.

DRC over the windows that the patch touched
-------------------------------------------

``scripts/patch_windows.py`` on the start and final DEF of the ``frozen``
check: the 368 new cells and every wire of the 811 nets whose routing changed
touch 67 of the die's 228 windows. The default draw of rel12g judged 14 of
them. The draw of a seed depends on the GDS, so the windows of seeds 1 to 36
were read from the clips of runs on rel12g's GDS stopped once they had cut
(``--only drc --seed N``), and the smallest set found that covers the rest
was run in full on the same GDS, three at a time with 4 cores each:

.. list-table::
   :header-rows: 1

   * - draw
     - touched windows judged
     - result
     - markers of the stock rules
   * - default (rel12g)
     - 14
     - pass
     - 49,857
   * - seed 34
     - 21
     - pass
     - 51,080
   * - seed 18
     - 21
     - pass
     - 49,153
   * - seed 1
     - 17
     - pass
     - 53,950
   * - seed 13
     - 22
     - pass
     - 45,203
   * - seed 28
     - 16
     - pass
     - 51,599 (15 rules)
   * - seed 17
     - 21
     - pass
     - 54,585
   * - seed 4
     - 20
     - pass
     - 52,074
   * - seed 11
     - 13
     - pass
     - 52,511
   * - seed 23
     - 13
     - pass
     - 50,559

Together the ten draws judged all 67 touched windows and 184 of the 228
windows (81% of the die). The other 44 windows, none of which the patch
touched, were not checked on this release.

rel12h (b1d7ba5): the clean build of release 1.2
------------------------------------------------

``make signoff`` in a clean clone of b1d7ba5 whose ``build/`` started empty
(8 threads a stage, the frozen sign-off on 4 cores beside the stages, the ECO
sign-off on 10), 00:10 to 01:56 UTC, 1 hour 46 minutes. All 18 steps passed:
``base-gds``, ``check-base``, ``check-release11``, ``gds``, ``test-base``,
``test-release11``, ``views``, the ECO sign-off, the frozen sign-off,
``check-targets``, ``check-layers``, ``scan-flush``, ``reset-xcheck``,
``vt-mix``, ``check-abstract``, ``test-abstract``, ``ir-report`` and
``pictures``; ``bench-misses`` showed the listed misses failing as listed
(D8 on the 1.2 copy). The two verdicts::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

As in rel12g, the first attempt of stage ``5_patch12`` stopped at DRT-1231 on
``u_result_bus/out_data[38]`` and the second routed with 0 violations.

Against rel12g (sha256; SPEF without its ``*DATE`` line): ``6_final.def``,
the final netlist, the SPEF of the three corners, the LEF, the three Liberty
views and both SDC files are byte for byte equal, and the six views equal the
committed ones (``rebuilt`` 6 of 6). The 98 figures of ``report.json`` are
equal but for ``rtl_simulation_s`` (a run time). The GDS differs only in its
time stamps (``7d0447ec...``). The default DRC draw judged the same 46
windows, 14 of them touched by the patch, as rel12g's; 49,857 markers in the
stock rules, pass. Own checks: drop VDD 1.80% and VSS 1.87%, M6 and M7 strap
share 23.6% and 21.6%, SLVT 13.4% of 51,364 cells, 32 chains (longest 259)
flushed, no unknown control output after reset, abstract check 874 arcs a
corner at 0.00 ps, longest scan-port net 49.0 um.

rel12hr: ``signoff run signoff/altona_dsr_eco.toml --release`` on the build
of rel12h (own ``--out``, 8 cores) ended::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

rel12hrec, ``--record`` on the same build (own ``--out``, 6 cores, beside
rel12hr), ended ``SIGNOFF PASS altona_dsr: 30 passed; not applicable:
antenna, levels, faults, record`` and wrote ``runs/signoff.csv`` again with
the same content.

CI (``.ci/run`` in a clean clone of 39412a9 with an empty HOME and a PATH of
the system's folders only, whose ``python3`` is the distribution's and takes
pytest from its packages): 11 passed, 0 failed, 9 minutes 47 seconds.

rel12i (600f3db): the 1.2 copy's bench with three more boundary cases
----------------------------------------------------------------------

Commit 600f3db adds three cases to the runs ``blank``, ``hazards`` and
``settings`` of the 1.2 patch (record Mutants on the release 1.2 copy,
section Better tests for 3, 16 and 18); the RTL does not change. The
checkout of rel12h was moved to 600f3db: ``make eco-copies`` wrote the copy
again, and ``make gds views`` then rebuilt nothing (4 s), since no input of a
stage changed. ``signoff run signoff/altona_dsr_eco.toml`` on that build (own
``--out``, 14 cores) ended::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults

``bench`` 16 of 16, ``gatesim`` 24 of 24 (the new cases on the synthesis and
the final netlist), ``coverage`` and ``mutants`` (default draw) as in rel12h:
lines 99.38%, branches 97.80%, 28 of 30 and 17 of 20. Its 98 figures equal
rel12h's but for ``rtl_simulation_s``. The seed-1 draw on the same commit
(run mut12s1i) caught 29 of 30 and 18 of 20.

CI of a02cd74 (clean clone, empty HOME, the system PATH only): 11 passed,
0 failed, 13 minutes 14 seconds; the 1.2 copy's bench with the new cases
among them (``eco-function``).
