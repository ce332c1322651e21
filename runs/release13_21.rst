Releases 2.1 and 1.3
====================

One change to both products: a reseed bound to its frame end (design review
D9), the derivative's D8 fix in the six-bin product, and ``scan_en`` timed in
the ``shift`` mode (D10). Release 1.3 is a new layout in release 1.0's outline
rather than a third gate-level ECO, because the D8 fix adds a port (``fr_double``)
between the input unit and the peak picker. Release 2.1 is a new layout of the
derivative on its own outline.

Reseed binding
--------------

The peak picker loaded ``reseed_now`` from ``reseed_request | cmd_reseed``
when the next gap sequence started. A frame that ends with the sequencer free
starts its sequence in the cycle in which its end reaches the picker, so the
``cmd_reseed`` of a handshake one edge after the last beat came with it; a
frame end that waited took every reseed of its wait. The picker now binds
pending reseeds when a frame end arrives (a command of the same cycle goes to
the next end), keeps a flag with the waiting end, and loads ``reseed_now``
from that flag or from the pending request when the sequence starts. A
reseed accepted at edge ``h`` reaches the picker at ``h + 2`` and a frame end
whose last beat is taken at edge ``k`` at ``k + 3``, so the boundary falls at
the settings copy's.

The model binds a timing-1 reseed by the same rule, and the bench holds three
new cases, checked on both bin counts against the new picker and the old one
(the old ``dsr_peak.sv`` put into the copy by hand, then restored)::

   settings, reseed at k + 1, old picker:
   MISMATCH cycle 201520: result of FRAME 39 expected score 1529, got 0; flags 0000, got 0011;
   double_end, POS write and reseed during a wait, old picker:
   MISMATCH cycle 42915: result of FRAME 19 expected angle 1849 off_h 33 off_v 0, got 0 0 0; score 1529, got 0; flags 0000, got 0011;

The reseed at edge ``k`` passes on both pickers, since the old one also took a
reseed that reached it before the frame's end; it guards the boundary against
a change that moves it the other way. On the new picker all 12 runs pass at six
and eight bins, and the model's tests (45) pass.

D8 in release 1.3
-----------------

The 1.3 patch carries the derivative's input unit and peak picker changes and
its bench, with ``N_BINS`` kept at 6. The 1.2 copy's listed miss ``double_end``
still fails on the 1.2 copy's RTL (``scripts/bench_misses.py`` on
``build/eco/1.2``)::

   MISS        double_end: 15 mismatches, first cycle 6375: result of FRAMES 3 to 4 expected frame 4, got 3;

and is now a bench run of release 1.3, which passes on its RTL and final
netlist.

scan_en
-------

``constraints/shift.sdc`` no longer holds ``scan_en`` at 1, and the timing
views are written from the functional constraints without the case analysis.
Before laying the products out again, the ``shift`` constraints were read on
the clock tree databases of the first attempt (placement parasitics), whose
flow still cut the hold paths of ``scan_en``::

   VB[4].u_lane/read_word[29]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  318.20  270.92  -47.28 (VIOLATED)
   VB[4].u_lane/wq_word[30]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  316.17  270.25  -45.92 (VIOLATED)

``scan_en`` switches at the mean clock arrival (input delay 0 from it), and
the lane flip-flops next to the south bank row get their clock up to about 50
ps later, while the ``scan_en`` tree reaches them early. The stages of the
tree, the routing and the ECO now leave ``scan_en``'s hold paths in and cut
its setup paths at the functional period instead (the ``shift`` mode times
them), and the runs were restarted from the clock tree stage.

.. list-table::
   :header-rows: 1

   * - hold of ``scan_en`` paths
     - 2.1, SS
     - 2.1, FF
     - 1.3, SS
     - 1.3, FF
   * - before: clock tree database, hold paths cut in the flow
     - -47.3 ps
     - -39.4 ps
     - -13.9 ps
     - -12.5 ps
   * - after: sign-off, ``shift`` mode, worst path from ``scan_en``
     - +41.2 ps
     - +16.1 ps
     - +42.7 ps (r13b)
     - +18.3 ps (r13b)

The clock tree stage put 292 (2.1) and 350 (1.3) hold buffers on inputs,
``scan_en`` among them, out of 2,384 and 2,305. In sign-off the ``shift``
mode's worst setup path now starts at ``scan_en``: +3,479.6 ps (2.1) and
+3,725.9 ps (1.3) at SS against +4,453 and +4,529 ps before, with the 5 ns
budget. Each Liberty view now holds 882 arcs in place of 874: the setup and
hold of ``scan_en`` to ``clk``, rise and fall, at both edges.

Runs r21a and r13a
------------------

Both ran side by side at 8 threads from commit 330908e. Stage times (s):

.. list-table::
   :header-rows: 1

   * - run
     - synthesis
     - placement
     - clock tree
     - routing
     - ECO
     - fill, GDS
   * - r21a
     - 129
     - 336
     - 233
     - 1,805
     - 75
     - 74
   * - r13a
     - 120
     - 286
     - 205
     - 1,782
     - 553
     - 68

Detailed routing ended with no violation in both, so the route repair did not
run. The ECO stage of r13a found two shift endpoints under its 4 ps margin,
the worst at -3.1 ps at FF, and mended them with two buffers; r21a's had
nothing to mend::

   r13a: round 1: setup 136.1 ps, hold -3.1 ps, 0 electrical misses
   r13a: after 1 rounds: setup 136.1 ps, hold 5.6 ps (scan_en free), 0 electrical misses
   r21a: after 0 rounds: setup 99.5 ps, hold 4.3 ps (scan_en free), 0 electrical misses

Sign-off with ``--record`` renewed both rows of ``runs/signoff.csv``::

   SIGNOFF PASS altona_dsr8: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, levels, faults, record

On the same builds, ``signoff run --release`` (runs r21r and r13r, the latter on
r13b's build below) passed with ``record`` 17 of 17 against the new rows::

   SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks passed on both: floorplan and scan targets, layers, scan
flush of 32 chains, reset X-check, Vt mix (12.8% and 13.1% SLVT), the
abstract (882 arcs a corner within 0.00 ps; misses on the FF view against SS
timing and on a moved pin) and the pictures. The drop report of r21a read
VDD 1.69% and VSS 1.66%; that of r13a missed the block's share (next section).

Pins against the releases before: release 2.1 keeps every pin of 2.0 but 39
scan ports; release 1.3 keeps every pin of 1.2 but the 99 ``s_axi_*`` pins,
0.384 um further east (the region widths follow the new units' areas), and
37 scan ports; r13b's pins are r13a's.

The function checks with mutants, run on the copies before the layouts
(``--only coverage,mutants``), drew the survivors of releases 1.2 and 2.0:
1.3 keeps 11 and 29 of all and 90, 102 and 104 of control (1.2's 90, 101 and
103 under new numbers), 2.1 keeps 10, 27, 90, 97, 101 and 103. The sign-off
runs drew the same.

Release 1.3's drop: runs r13a and r13b
---------------------------------------

Run r13a (commit 330908e) signed off, but the project's own drop report at TT
(``make dsr6-ir-report``, uniform activity 0.1, 3 mW a macro) read::

   drop VDD 15.50 mV 2.21 % lower layers 11.90 mV 1.70 %
   drop VSS 14.19 mV 2.03 % lower layers 10.03 mV 1.43 %

over the block's 2.0% share (release 1.2 on release 1.0's layout: 1.80% and
1.87%). The sign-off's own drop check, at the workload's power, read 1.78% and
1.88%. The drop map showed single hot cells at the edges of the macro columns
in the macro rows, and the worst were macro clock buffers::

   macro_clock_buffer_4,VDD,M1,148.7160,34.2900,0.684502
   macro_clock_buffer_9,VDD,M1,51.5160,33.2100,0.684951

Each stands at the clock pin of a macro (SS2, VB3) in its channel, 7 um from
the nearest core M5 strap: the core pair over the macro column's edge
(144.308 and 47.108 um) lies over the macro and is cut in the macro rows, and
the next one is a pitch away. The derivative does not show it, because its
``PDN_M5_CLEAR_HALOS`` moved the pairs that reach into a halo next to the
macro edges. ``flow/pdn.tcl`` now also moves a pair that lies over a macro
within ``PDN_M5_EDGE_REACH`` (3 um for release 1.3) of its edge, and release
1.3 sets both (commit a62856e). Run r13b repeated release 1.3 from the power
grid stage::

   [INFO FLW-0009] M5 pair at 47.108 um moved to 51.284 um, clear of VB\[0\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 79.508 um moved to 85.412 um, clear of VB\[1\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 101.108 um moved to 97.652 um, clear of VB\[2\].u_mem/u_macro
   [INFO FLW-0009] M5 pair at 144.308 um moved to 148.484 um, clear of SS\[0\].u_mem/u_macro

Placement and the clock tree came out as in r13a (2,305 hold buffers at the
tree, 350 of them on inputs); routing and its repair differ around the moved
straps. The ECO stage found two shift endpoints at -3.8 ps and mended them with
two buffers. The drop report and the sign-off::

   drop VDD 10.89 mV 1.56 % lower layers 7.76 mV 1.11 %
   drop VSS 12.54 mV 1.79 % lower layers 8.84 mV 1.26 %
   SIGNOFF PASS altona_dsr: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13a (330908e)
     - r13b (a62856e)
   * - drop at TT, own report, VDD and VSS
     - 2.21%, 2.03%
     - 1.56%, 1.79%
   * - drop, sign-off, VDD and VSS
     - 1.78%, 1.88%
     - 1.15%, 1.30%
   * - setup, ``func`` SS
     - +136.1 ps
     - +140.3 ps
   * - hold, FF and SS
     - +5.6 ps, +29.1 ps
     - +6.7 ps, +27.4 ps
   * - placed cells
     - 51,202
     - 51,769
   * - SLVT share
     - 13.1%
     - 12.9%

All own checks passed on r13b as on r13a; its views replace r13a's.

Clean builds
------------

Runs rel29a and rel29b ran ``make signoff-dsr8`` and ``make signoff-dsr6`` in
two clean clones of 6cedea5 with an empty ``build/``, side by side::

   rel29a: signoff: 13 passed, 0 failed   (79 min 35 s)
   rel29a: SIGNOFF PASS altona_dsr8: 30 passed; not applicable: frozen, antenna, levels, faults
   rel29b: signoff: 13 passed, 0 failed   (90 min 1 s)
   rel29b: SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults

Their DEF files (9c02d626... and 4615321b...), netlists and views are byte for
byte those of r21a and r13b, so ``rebuilt`` passed 7 of 7 and ``record`` 17 of
17 against the recorded rows, and the own drop reports read the same.

Not run
-------

- DRC on every window: five draws on each GDS (default and seeds 37, 31, 3,
  9) judged about 170 of 2.1's 260 windows and about 145 of 1.3's 228, by the
  positions of their clips.
- The 1.1 and 1.2 patch stages and release 1.0's layout, which main no longer
  builds (their stages now repair the hold of ``scan_en``, so main's
  ``make base-gds`` would not give 1.0's database).
