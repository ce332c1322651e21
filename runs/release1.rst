Release build from a clean checkout
===================================

Run release1 is ``make signoff`` on a fresh clone of commit a5a840d, with an
empty ``build/``. It built the design from the RTL to GDS, wrote the hand-off
views, ran the sign-off and the project's own checks, and ended with every step
passed::

   SIGNOFF PASS altona_dsr: 30 passed; not applicable: frozen, antenna, levels, faults
   signoff: 12 passed, 0 failed

``signoff run signoff/altona_dsr.toml --release`` on the same build (run
release1r, 14 jobs, its own output folder) then gave the verdict recorded in the
release notes.

The flow repeats run full6 exactly. The DEF and the netlist are byte for byte
those that the stage-by-stage build of closure5 made, the router took the same
number of violations in every pass, and the committed views are byte for byte
the rebuilt ones. Only the GDS differs, in the time stamps of its structures.

Stage times, 8 threads (s):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - 194
   * - floorplan, scan, power grid
     - 117
   * - placement
     - 472
   * - clock tree
     - 278
   * - routing
     - 3,136
   * - ECO
     - 1,028
   * - fill and GDS
     - 176

With the views at three sessions side by side, the sign-off at 10 jobs and the
own checks, the whole run took 2 hours 8 minutes.

The ECO round found one shift endpoint under its 4 ps margin at FF (+1.9 ps),
added two buffers and routed four nets again with no router violation::

   ECO round 1, extracted
     slow  setup WNS    116.2 ps  TNS        0.0 ps  hold WNS     29.4 ps  TNS        0.0 ps

Sign-off figures: setup +116.2 ps (func, SS), hold +4.4 ps (FF), 34,246 timed
endpoints, power 121.0 mW. The own checks gave:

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
     - no control output unknown in 1,000 cycles after reset
   * - Vt mix
     - SLVT 13.4% of 51,113 cells
   * - abstract
     - 874 arcs a corner within 0.00 ps, the earliest clock to output up to
       14.2 ps before the latest at FF, LEF pins and layers equal
   * - abstract on bad inputs
     - misses on the FF view at SS and on a moved pin, as it must
   * - IR drop at TT
     - VDD 12.60 mV (1.80%), VSS 13.07 mV (1.87%)
   * - listed bench misses
     - ``early_eof`` and ``early_tail`` still fail

DRC judges 46 of the die's 228 windows in a run. Four more draws on the release
build (``signoff run --only drc --seed N`` for N of 1 to 4, about 5.5 minutes
each at 14 jobs) passed too, with 49,965 to 52,901 markers in the rules that
stock blocks break. Counted by the position of each window's M2 shapes, the
five draws covered at least 121 of the 228 windows, and the rest of the die was
not checked. The RTL-to-netlist comparison left three compare points of the
row-shift column counter to 20,000 random cycles. Figures on paths through the
register-file macro rest on its typical-only view and are estimates.
