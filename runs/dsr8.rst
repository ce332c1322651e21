Eight-bin derivative: first layouts
===================================

The derivative (level ``altona_dsr8``) is release 1.2's copy with the patch
``dsr8/altona_dsr8.patch`` (``N_BINS`` 8, the D8 fix, and the bench, model and
cases at eight bins), synthesized and laid out from scratch in ``build/dsr8``
by release 1.0's stages (``make dsr8-gds``, 8 threads). Both runs started from
an empty ``build/dsr8``.

Run d8a (first full pass)
-------------------------

``make dsr8-gds`` at commit fcea0ba (the RTL of 79a048e; 79a048e changes only
the bench), 54 min 30 s from synthesis to GDS, 17.4 GB at most, then
``signoff run signoff/altona_dsr8.toml -j 12`` at 79a048e::

   SIGNOFF FAIL altona_dsr8 (not signed off): 28 passed; failed: record;
   not applicable: frozen, antenna, rebuilt, levels, faults

The only failed check is ``record``: ``runs/signoff.csv`` has no row for the
new level yet. The floorplan stage derived the outline from the synthesized
area (6,993.4 um2 of cells and 3,932.5 um2 of macros at 50.1% of a 187.056 x
116.640 um core), and the banks took their planned places::

   macro VB0  VB\[0\].u_mem/u_macro   MY at 38.880 85.200
   macro VB1  VB\[1\].u_mem/u_macro   R0 at 70.848 85.200
   macro VB2  VB\[2\].u_mem/u_macro   MY at 96.768 85.200
   macro VB3  VB\[3\].u_mem/u_macro   R0 at 129.168 85.200
   strip0    38.880 to  79.488 um,  1523.3 um2 of cells, density 0.42
   gap1      79.488 to  96.768 um,   849.6 um2 of cells, density 0.42
   strip1    96.768 to 137.808 um,  1540.3 um2 of cells, density 0.42
   store channel 20.432 um, clock pins 79.488 to 96.768 um

The timing risks of the plan did not bind. At placement the worst path ran
from the peak picker's best score through its compare levels to
``best_edge_v`` (+162.9 ps at SS with ideal clocks, against +154.9 ps for
release 1.0), and after the ECO stage the worst setup path was the same
compare (``best_score[5]`` to ``below_score[8]``, +141.1 ps). Hold at the
fourteen macros took 561 of the 2,450 buffers of the repair after the tree
and 79 of the 823 on the global routes. Fast-corner hold ended at +3.3 ps on
``pi_valid``.

The project's own drop check on the final layout missed::

   drop VDD 19.50 mV 2.79 % lower layers 14.36 mV 2.05 %
   drop VSS 16.26 mV 2.32 % lower layers 12.43 mV 1.78 %

With every M7 node held ideal the VDD drop was still 2.05%, so the cause lay
below M7. The hot cells sat in the channel between VB0 and VB1 and west of
VB0, north and south. The core grid had lost its M5 straps there: pdngen drops
a strap of a pair that reaches into a macro's 1 um halo and keeps its partner,
and on this outline the lattice of 10.8 um put two pairs within 0.35 um of the
halos of VB0 and VB1. The VSS straps at 36.56 and 68.96 um stayed and the VDD
straps at 37.28 and 69.68 um went, which left the channel of 23.6 um fed from
the pair at 58.9 um alone (9 full-height VDD straps against 11 in release 1.0).
Release 1.0's lattice meets no halo.

The fix (commit 534e91e): with ``PDN_M5_CLEAR_HALOS`` set, which the
derivative's settings do, the power-grid stage places the M5 pairs one at a
time and moves a pair that a macro or its halo would cut in part clear of the
halo by 1.2 um, on the side of its centre. A pair wholly over a macro is left
to the macro grid as before. Release 1.0's stage runs the lattice command as it
did, and its ``2_pdn.odb`` was rebuilt byte for byte (sha256 79dc456c...).

Run d8b (grid fix, stopped in detailed routing)
-----------------------------------------------

``make dsr8-gds`` at commit 534e91e, from the power-grid stage on. The pairs
moved as planned::

   [INFO FLW-0009] M5 pair at 36.308 um moved to 35.456 um, clear of VB\[0\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 47.108 um moved to 49.440 um, clear of VB\[0\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 68.708 um moved to 67.424 um, clear of VB\[1\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 79.508 um moved to 81.408 um, clear of VB\[1\].u_mem/u_macro

which gave 13 full-height VDD straps. The drop estimate at placement fell from
1.87% to 1.43% on VDD (VSS 1.56% both times), and setup at placement was
+176.3 ps. Detailed routing then ended its 64 iterations with one violation
and the stage stopped (FLW-0031)::

   violation type: Metal Spacing
           srcs: net:net3220 net:VSS
           bbox = (35.7840, 109.6370) - (35.8020, 109.6510) on Layer M3

The VSS shape is the M3 landing of a via stack of the pair moved to 35.456 um.
The moves were of any length, so the moved pairs' vias stood at other places
on the M3 to M5 tracks than the lattice's, whose vias the router reaches
everywhere else. The fix (commit 77af4bd): a pair moves in whole steps of
0.144 um, the common pitch of the M3, M4 and M5 tracks. Release 1.0's
``2_pdn.odb`` was rebuilt again and is unchanged.

Run d8c (grid fix in track steps, route repair)
-----------------------------------------------

``make dsr8-gds`` at commit 77af4bd, from the power-grid stage on. The pairs
moved in whole steps of 0.144 um (to 35.444, 49.556, 67.412 and 81.524 um).
Global routing had no overflow (M2 37.7%, M3 40.3%) and +116.6 ps of setup at
SS. Detailed routing again ended with the one M3 spacing violation, at the same
place: the leaf clock net ``net3220`` passes the VSS via stack beside the flop
``u_vote_bus/out_data[19]`` at (35.26, 109.62), and the router could not move
either. The step change had not been the cause.

The fix is a repair of the router's last violations (``flow/route_repair.tcl``,
run by make for the derivative after a routing stage that left violations): on
the failed database the nets of the violation and of every cell within 3 um of
it lose their wires and are routed again, and a pin that has no access point in
the repair (DRT-1231, as met in the 1.2 patch stage) has its net routed again
in the next attempt, by the same attempt script as the patch stages. It took
three attempts (pins ``VB[7].u_lane/av_next[27]/SE`` and
``VB[7].u_lane/bank_waddr[2]/SE`` without access in the first two) and 15 min,
and routed 153 nets again with no violation::

   route repair: 1 violations, 153 nets routed again, router violations 0

The repair ran as a scratch run on a copy of d8c's failed database, with the
settings that make gives it, before the make rule was written (commit
692a8cd). Its database and parasitics were then taken as d8c's routing stage,
the stage stamp was brought to the new rule, and make went on with the ECO
and finishing stages. A clean build runs the same steps in one make.

The ECO stage had nothing to mend (setup +140.3 ps, hold +4.3 ps with
``scan_en`` free). ``signoff run signoff/altona_dsr8.toml --record -j 12`` on
the result (run d8c_record, commit 692a8cd) wrote the derivative's row of
``runs/signoff.csv``::

   SIGNOFF PASS altona_dsr8: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

and the normal run after it (d8c_signoff) compared the figures with that row::

   SIGNOFF PASS altona_dsr8: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - d8a
     - d8c
   * - setup, func SS (worst path)
     - +141.1 ps (peak picker compare)
     - +140.3 ps (lane 6 maxima)
   * - hold, func FF and SS
     - +3.3 ps, +17.0 ps
     - +1.7 ps, +16.6 ps
   * - setup, shift SS
     - +4,453 ps
     - +4,453 ps
   * - drop, sign-off (``ir``), VDD and VSS
     - 3.00%, 2.47%
     - 1.43%, 1.57%
   * - drop per rail at TT, own check (``make dsr8-ir-report``)
     - 2.79%, 2.32%
     - 1.78%, 1.66%
   * - same with M7 ideal
     - 2.05%, 1.78%
     - 1.27%, 1.12%
   * - full-height M5 VDD straps
     - 9
     - 13
   * - placed cells (taps and fill aside), SLVT share
     - 57,048, 13.1%
     - 56,970, 13.2%
   * - router violations
     - 0
     - 1, then 0 after the repair
   * - M6, M7 strap track share
     - 23.1%, 21.8%
     - 23.1%, 21.8%
   * - equivalence
     - 8,911 of 8,911 registers
     - 8,911 of 8,911 registers, 157 of 157 outputs, 2,044 macro inputs
   * - gate-level runs (synthesis and final netlist)
     - 24 of 24
     - 24 of 24

Own checks on d8c's final database: 32 chains, longest 281 flip-flops, each
flushed; 0 unknown control outputs after reset in the four-state run; no shape
above M7 in the GDS; the target check on its placement passed (longest
scan-port net 47.4 um, clock pins in the south gap 79.2 to 96.8 um), and each
own check missed on its bad input (``make dsr8-test-own-checks``,
``dsr8-test-targets``).

Not judged: DRC ran on 52 of the die's 260 windows (the default draw), and no
seed draw was run. The macro figures rest on the typical-only macro view and
are estimates.

CI
--

``.ci/run`` in a clean clone of 9fdc58a beside the lock, with an empty HOME and
the system PATH (run ci20c): 14 of 14 steps passed in 10 min 24 s. It runs the
function checks of release 1.0 (with coverage and mutants), of the 1.2 copy and
of the derivative (lock, design, bench, coverage, mutants) beside the
derivative's synthesis and placement, then the derivative's ``--early`` check,
target check and the target check's failing inputs.
