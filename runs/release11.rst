Release 1.1: the D3 and D4 patch
================================

Run eco1 built the patch stage step by step on a copy of the release 1.0 build,
and run rel11 is ``make signoff`` on a fresh clone of commit b5c8869 with an
empty ``build/``. rel11 rebuilt release 1.0's layout from its synthesis
netlist, applied the patch, wrote the views, ran the sign-off and the project's
own checks, and ended with::

   SIGNOFF PASS altona_dsr: 31 passed; not applicable: antenna, levels, faults
   signoff: 14 passed, 0 failed

``signoff run signoff/altona_dsr.toml --release`` on the same build (run
rel11r) gave the same verdict. ``signoff run --record`` on it (run rel11rec,
SIGNOFF PASS with ``record`` not applicable, since it writes the figures)
renewed ``runs/signoff.csv``: cell area 7,504.59 um2, setup +0.116242 ns, hold
+0.004387 ns, power 121.004 mW, 47,270 synthesized cells and 283,770 um of
wire.

The base
--------

``1_synth.odb`` made from ``eco/altona_dsr_1.0_synth.v.gz`` is byte for byte
release 1.0's, and the stages after it repeat release1: ``make check-base``
found the DEF and netlist of ``5_eco.odb`` equal to those of release 1.0::

      === base
   5_eco.def: OK
   5_eco.v: OK
   === base: pass
   === base-check-fails
   5_patch.def: FAILED
   5_patch.v: FAILED
   === base-check-fails: pass

The patch
---------

``scripts/eco_patch.py`` compares the netlist of the fixed RTL with 1.0's on
random vectors, module by module. Only the gradient unit and the column pass
changed function. The row pass ``u_pass3`` came out of the second synthesis in
another shape with the same function, which the generator reports and the
equivalence check later proves. Five register inputs changed:

* ``u_grad/u_cg_even/u_icg`` pin ENA moves onto ``lb0_ren``, the net of
  ``u_grad/_15107_``, which already has the enable's new function. The old
  enable gate ``u_grad/_15131_`` is read by nothing after that.
* ``pending_centre[0:1]`` and ``write_store[0:1]`` of ``u_pass2`` take 31 new
  cells, which reuse every old net of the same function. 13 old gates are left
  unread.

The stage read 1.0's extraction, applied the patch, removed the 14 unread gates
(none of them added by the flow after synthesis), placed each new cell at the
centre of the cells that it connects to and legalized it with every other cell
locked. It then destroyed the wires of the 64 nets whose pins changed and routed
them again. Detailed routing started from 178 violations after its first pass
and ended with none after three more (about 12 minutes at 8 threads). The
extracted timing of the whole block is 1.0's to the tenth of a picosecond::

   release 1.0, extracted
     slow  setup WNS    116.2 ps  TNS        0.0 ps  hold WNS     29.4 ps  TNS        0.0 ps
     fast  setup WNS    339.2 ps  TNS        0.0 ps  hold WNS      4.4 ps  TNS        0.0 ps
   patch, extracted
     slow  setup WNS    116.2 ps  TNS        0.0 ps  hold WNS     29.4 ps  TNS        0.0 ps
     fast  setup WNS    339.2 ps  TNS        0.0 ps  hold WNS      4.4 ps  TNS        0.0 ps
   repair: 0 cells added or resized

The worst setup path through the new cells runs from
``u_pass1/pad_marker[1]`` to ``u_pass2/pending_centre[0]`` with +316.1 ps at
SS, and the worst hold path from ``u_pass2/tail_left[0]`` to the same register
with +58.3 ps at FF. The repair round, with every untouched cell and net held,
found nothing to change, so there was no second route.

The patch stage was run three times in eco1, with the same patch: once
without the repair round, once with it, and once after the legalization was
made a procedure. The second and third wrote a ``5_patch.odb`` byte for byte
the first's, so the fill and GDS stage was not run again.

Sign-off of the ECO
-------------------

``[frozen]`` compares the final layout with ``5_eco.odb``::

      PASS  frozen       7 of 7 items passed, 302 s
         note: placement: frozen.except allows 14 changes
   cells_added 31, cells_removed 14, cells_resized 0, cells_moved 0, nets_rerouted 85

Equivalence with the resynthesized RTL proved 157 of 157 outputs, 7,963 of
7,963 registers and 1,752 of 1,752 macro inputs, with no undecided point.

DRC
---

DRC judges 46 of the die's 228 windows in a run. ``scripts/patch_windows.py``
takes the windows that the patch touched from the start and final DEF of the
``frozen`` check: those of the 31 new cells and of every wire of the 85 nets
whose routing changed, 37 windows in all (11 of them along LB0, from the
rerouted ``lb0_ren``). The draw of a seed is the same on every build of this
die, so the windows of seeds 5 to 40 were read from the clips of runs stopped
after cutting them, and the smallest set found that covers the 37 windows was
run in full on the GDS of eco1, which holds the same DEF as rel11's:

.. list-table::
   :header-rows: 1

   * - draw
     - touched windows judged
     - result
     - markers of the stock rules
   * - default (rel11)
     - 11
     - pass
     - 49,462
   * - seed 34
     - 12
     - pass
     - 51,112
   * - seed 25
     - 12
     - pass
     - 46,970
   * - seed 2
     - 9
     - pass
     - 50,294
   * - seed 12
     - 10
     - pass
     - 46,138
   * - seed 10
     - 5
     - pass
     - 52,719
   * - seed 5
     - 8
     - pass
     - 56,734

The six seeds alone judged 36 of the 37 windows and 161 of the 228, all but
window (14, 8). With the default draw of rel11 all 37 were judged, and 164 of the 228 windows in all (72% of the die). The other 64 windows, none of which the patch touched, were not checked on this release.

Stage times
-----------

Stage times in rel11, 8 threads (s), beside release1. The DRC draws, a CI run
and eco1 ran beside rel11 and took up to seven cores, so its placement and
routing took longer than release1's on the same inputs:

.. list-table::
   :header-rows: 1

   * - stage
     - release1
     - rel11
   * - synthesis (1.0's netlist into the database)
     - 194
     - 24
   * - floorplan, scan, power grid
     - 117
     - 147
   * - placement
     - 472
     - 801
   * - clock tree
     - 278
     - 467
   * - routing
     - 3,136
     - 4,086
   * - ECO of 1.0
     - 1,028
     - 1,166
   * - synthesis of the fixed RTL
     - none
     - 247
   * - patch
     - none
     - 1,172
   * - fill and GDS
     - 176
     - 158

Own checks
----------

The own checks of rel11 gave the figures of release1 again, except the cell
count:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - targets
     - utilization 49.9%, 320 pins on their edges, longest scan-port net 49.0 um,
       32 chains of at most 251 flip-flops, M6 and M7 straps 23.6% and 21.6% of
       the tracks
   * - layers
     - no shape above M7
   * - scan flush
     - 32 chains pass, 1,196 shifts at 100 MHz on the final netlist
   * - reset
     - no control output unknown after reset
   * - Vt mix
     - SLVT 13.4% of 51,130 cells
   * - abstract
     - 874 arcs a corner within 0.00 ps, the earliest clock to output up to
       14.2 ps before the latest at FF, LEF pins and layers equal
   * - abstract on bad inputs
     - misses on the FF view at SS and on a moved pin, as it must
   * - IR drop at TT
     - VDD 12.60 mV (1.80%), VSS 13.07 mV (1.87%)
   * - listed bench misses
     - ``first_line_cut``, ``double_cut`` and ``tail_restart`` still fail

The sign-off figures against release1: setup +116.242 ps (was +116.247) at SS
and +336.5 ps (was +335.2) at FF, hold +4.387 ps (was +4.386) at FF and
+26.9 ps (was +27.1) at SS, power 121.004 mW (was 121.005), 51,130 placed
cells (was 51,113), wire length 283,770 um (was 283,514).

Not checked
-----------

The figures on paths through the register-file macro rest on its typical-only
view and are estimates. The RTL comparison leaves three compare points of the
column counter of the row pass to random cycles, as in 1.0. The gate-level simulation ran the 12 bench runs on the resynthesized and the final netlist, and none of the listed misses. CI on a clean clone of b5c8869 (8 steps, 23.1 minutes, beside rel11) passed.
