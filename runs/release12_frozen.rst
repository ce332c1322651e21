Run rel12: frozen design and the failed 1.2 patch
==================================================

Run rel12 is ``make signoff`` in a clean clone of commit b0a3a0a with an empty
``build/``. Its first steps built the frozen design, release 1.0, from
``rtl/`` to GDS (``base-gds``, pass), compared the start of the ECO with
release 1.0's DEF and netlist sums (``check-base``, pass), rebuilt release
1.1's layout as stage ``5_patch11`` and compared its DEF and netlist with the
sums of b5c8869's patched database (``check-release11``, pass), and signed off
the frozen design with ``signoff/altona_dsr.toml`` beside the ECO stages.

The verdicts of that sign-off (``build/signoff/frozen.log`` of the run)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  parasitics   3 of 3 items passed, 297 s
   PASS  slack        36 of 36 items passed, 299 s
   PASS  corners      11 of 11 items passed, 299 s
   PASS  grid         7 of 7 items passed, 331 s
   PASS  crossings    2 of 2 items passed, 418 s
   PASS  exceptions   3 of 3 items passed, 588 s
   PASS  constrained  19 of 19 items passed, 588 s
   PASS  clocks       16 of 16 items passed, 589 s
   PASS  sdc          21 of 21 items passed, 589 s
   PASS  macros       7 of 7 items passed, 601 s
   PASS  power        4 of 4 items passed, 691 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  bench        16 of 16 items passed, 986 s
   PASS  routing      6 of 6 items passed, 1042 s
   PASS  coverage     3 of 3 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1780 s
   PASS  rtl          7 of 7 items passed, 1825 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the frozen design from its ``report.json``: setup slack func SS
+116.2 ps, hold func SS +27.1 ps, 51,113 placed cells, wire 283,514 um, router
and DRC violations 0, static drop 1.75%, power 121.0 mW (macros 102.3 mW),
coverage 99.10% of lines and 96.75% of branches, mutants 28 of 30 and 18 of
20. These are release 1.0's figures, rebuilt from main.

The stage ``5_patch12`` failed. The patch itself went in: 276 new cells
(260 gates, 16 flip-flops) placed by the legalizer with a largest move of 8.6
um and HPWL up by 0.3%. The detailed router then started with 1,587
violations (mostly M2 and M3 shorts and end-of-line keep-outs), came down to
285 after the first iteration, and stopped in the second with::

   [ERROR DRT-1231] Pin u_result_bus/out_data\[38\]$_DFF_P_/D does not have access point
   Error: patch.tcl, 509 DRT-1231

so the run's ``gds`` and ``views`` steps failed and the ECO configuration was
not signed off. The cause is not yet found: the pin belongs to a start cell
of the result bus, and the router computed pin access for 485 instance
patterns before it routed. The 1.1 patch (31 cells, 85 nets) routed cleanly
with the same procedure; the 1.2 patch touches about ten times as many cells,
and its first iteration's 1,587 violations suggest that the new cells sit too
densely beside the peak picker's registers. Run rel12 was stopped when the
session's time ran out, before its ECO sign-off step ended.
