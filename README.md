# Altona-DSR

Altona-DSR is the scan-angle deskew and die-grid registrar of a wafer-inspection
image processor, one instance per 1,024-pixel tap group of the TDI sensor line.
It measures the skew of the die grid in every frame with a banked Hough vote over
a set of angle bins, reports the angle and the street-edge offsets, and deskews
the 4 Gpixel/s stream with a three-pass shear. It is implemented on ASAP7 with M8
and M9 removed (seven metals) at 1.0 GHz. Two products are built from one source:

- release 1.2 (level `altona_dsr`), six angle bins and twelve 128x64
  register-file macros, signed off, and
- the eight-bin derivative (level `altona_dsr8`), eight angle bins at 0.030
  degree steps, fourteen macros and the fix of design review D8, a new layout
  of its own (section Eight-bin derivative).

![routed layout](runs/release12_small.png)

Layout of release 1.2 (run rel12g; rel12h drew the same layout): line buffers on the west edge, six vote
banks in two rows of three in the middle, the four line stores on the east
edge, the M6 and M7 straps over the macro rows, and the scan ports spread along
the south edge under their chains. Release 1.2 is release 1.0's layout with
the 31-cell patch of 1.1 in the column pass and the 368-cell patch of 1.2 in
the peak picker and the column pass. A larger picture of that floorplan is
`runs/closure4_layout.png` and the cell density `runs/closure4_density.png`.

## Release 1.2: targets and results

Run rel12h is `make signoff` in a clean clone of commit b1d7ba5 with an empty
`build/`: it built the base, the 1.1 and 1.2 stages, the views, both sign-offs
and the own checks, and passed all 18 steps in 1 hour 46 minutes. Its DEF,
netlist, parasitics and views are byte for byte those of run rel12g (`make
signoff` at 72482b0 on a build folder used before), and its sign-off figures
are the same but for run times; the commits between them change only
documents and run records. Figures of the
mutants and coverage are those of the 1.2 copy's RTL, which the ECO
configuration judges.

| target | limit | result | commit, run |
|---|---|---|---|
| throughput (`bench_px_per_kcycle`) | at least 4000 | 4000 | b1d7ba5, rel12h |
| latency (`bench_max_latency_cycles`) | at most 800 | 560 | b1d7ba5, rel12h |
| frame-gap update (`bench_max_update_cycles`) | at most 256 | 195 | b1d7ba5, rel12h |
| angle error, clean edge, 6 bins | one bin step (2752 units) | 1474 units (0.0225 degree) | 1190372, model test_angle_sweep |
| bench runs on RTL and final netlist | all pass | 16 of 16 bench items on the 1.2 copy's RTL, 24 of 24 gate-level items (synthesis and final netlist), with `tail_restart`, `first_line_cut` and `double_cut`; coverage 99.38% of lines, 97.80% of branches; the same with the three boundary cases that 600f3db adds to the copy's bench | b1d7ba5, rel12h; 600f3db, rel12i |
| listed bench misses (`make bench-misses`) | none | D8 (a beat with both `pi_sof` and `pi_eof`) on the 1.2 copy; the copy's D5 to D7 runs fail on the frozen RTL, as listed | b1d7ba5, rel12h |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (survivors argued in `runs/mutants2.rst` to `runs/mutants4.rst`); the seed-1 draw, no bar, 29 of 30 and 18 of 20 after better tests for 3, 16 and 18 | b1d7ba5, rel12h; 600f3db, rel12i and mut12s1i |
| setup slack, sign-off | at least 0 | +116.2 ps func SS, +4529 ps shift SS | b1d7ba5, rel12h |
| hold slack, sign-off | at least 0 | +4.4 ps at FF, +27.0 ps at SS | b1d7ba5, rel12h |
| slew, capacitance, fanout | Liberty's limits | none over | b1d7ba5, rel12h |
| ECO against release 1.1 (`[frozen]`) | ports, pins, pin order, outline, tree, placement kept | all kept; 368 cells added (16 of them flip-flops, named in `except`), 134 replaced gates removed, 0 resized or moved, 806 nets rerouted; goals 9 of 9 | b1d7ba5, rel12h |
| final netlist against the 1.2 synthesis (`equiv`) | proved | proved, 7979 of 7979 registers, no undecided point | b1d7ba5, rel12h |
| ECO start against release 1.0 and 1.1 (`check-base`, `check-release11`) | same DEF and netlist | equal (sha256 of both), and each miss on its wrong input | b1d7ba5, rel12h |
| router violations after detailed routing | none | 0 in the patch stage (second attempt; the first stopped at DRT-1231) | b1d7ba5, rel12h |
| routing, DRC, LVS | no new class | pass; DRC on 46 of 228 windows a run (rel12h's default draw judged the same 14 touched windows as rel12g's), and nine `--seed` draws on rel12g's GDS, whose layout is rel12h's, judged the other 53 that the patch touched (184 of the 228 with the default draw) | b1d7ba5, rel12h; 72482b0, rel12g's draws |
| die area (goal) | at most 20,623 um2 | 180.144 x 114.480 um | b1d7ba5, rel12h |
| static drop, final layout at TT (`signoff ir`) | block share 2.0% | 1.75% | b1d7ba5, rel12h |
| M6 and M7 strap track share | at most 25% each | 23.6%, 21.6% | b1d7ba5, rel12h |
| static drop per rail at TT (`make ir-report`) | block share 2.0% | VDD 1.80%, VSS 1.87% | b1d7ba5, rel12h |
| SLVT share of cells | at most 32% | 13.4% of 51,364 | b1d7ba5, rel12h |
| longest scan-port net | at most 60 um (own target) | 49.0 um | b1d7ba5, rel12h |
| no shape above M7 in the GDS | none | pass | b1d7ba5, rel12h |
| abstract against flat timing (`make check-abstract`) | within 1 ps | 874 arcs a corner, 0.00 ps | b1d7ba5, rel12h |
| reset X-check (four-state run of the final netlist) | no unknown control output | none | b1d7ba5, rel12h |
| scan chains | at most 400 flip-flops each | 32 chains, longest 259, each flushed | b1d7ba5, rel12h |
| hand-off views (`views/`) equal to those just built | all | 6 of 6 (`rebuilt`) | b1d7ba5, rel12h |
| sign-off of the ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, in both runs | b1d7ba5, rel12h and rel12hr (`--release`) |

After the derivative's changes to the shared make fragments and the power-grid
stage, `make signoff-1.x` at commit 534e91e on the build of rel12h (run s1x)
passed all 18 steps without rebuilding a stage: `check-base` and
`check-release11` equal, the ECO configuration SIGNOFF PASS (31 passed), the
frozen design SIGNOFF PASS (29 passed). Release 1.0's power-grid stage,
rebuilt after each later change of that stage's script, gave its database byte
for byte (the derivative's grid rule is switched on by its settings alone).

Release 1.2 is a functional ECO on the layout of release 1.1 that corrects
design review D5, D6 and D7 (`doc/release.rst`, with the checksums of the GDS,
netlist and parasitics). Release 1.1 (commit b5c8869) corrected D3 and D4 on
release 1.0's layout. `signoff/pending` is empty.

The ECO has the form that the requirements set: `rtl/` holds release 1.0's
RTL (the lock passes), the fixes are patches in `eco/` that make applies to
copies under `build/eco/`, and no netlist is committed.

- `signoff/altona_dsr.toml` signs off the frozen design, release 1.0: its RTL,
  its bench and its layout (`build/flow/6_base.gds`); in rel12h it ended
  SIGNOFF PASS.
- `eco/release_1.1.patch` (D3, D4) and `eco/release_1.2.patch` (D5, D6, D7)
  change the RTL, the bench and the case generator; `make eco-copies` applies
  them in order to `build/eco/1.1` and `build/eco/1.2`, whose generators write
  their cases, and each copy is synthesized as the base is.
- `eco/fix_d3_d4.tcl` and `eco/fix_d5_d7.tcl` are the gate-level patches that
  `scripts/eco_patch.py` derives (generated files; make regenerates them and
  stops if they differ): the 1.1 patch from 1.0's and 1.1's syntheses, the 1.2
  patch from the netlist of 1.1's layout (`scripts/patch_netlist.py`, checked
  against 1.1's synthesis) and 1.2's synthesis, reusing an old net only where
  its cone has the new net's structure.
- `signoff/altona_dsr_eco.toml` signs off the current ECO: the 1.2 copy, its
  synthesis, its `[frozen]` table (start `5_patch11`) and its goals.

D8, a beat with both `pi_sof` and `pi_eof`, is open in the design review and
a listed miss of the 1.2 copy. `make bench-misses` runs three lists: the
frozen RTL's own misses, the copy's runs on the frozen RTL (which fail there,
as they should) and the copy's own misses.

## Eight-bin derivative (altona_dsr8)

The derivative has release 1.2's function with eight angle bins (a step of
1,966 units, 0.030 degree), fourteen macros and the fix of design review D8:
a beat with both `pi_sof` and `pi_eof` inside a frame ends two frames, and the
peak picker and `FRAMES` count both. It is a new tape-out of the same block,
with the same ports, clocks, modes and constraints, and its own synthesis,
floorplan, layout and sign-off. It is not released: its views and release
notes are not made.

Its source is release 1.2's copy with one patch of its own,
`dsr8/altona_dsr8.patch` (the top's `N_BINS` default of 8, the D8 fix in the
input unit and the peak picker, and the bench, model and case generator at
eight bins). `make dsr8-copy` applies release 1.1's, 1.2's and the
derivative's patches to a copy of `rtl/`, `tb/` and `model/` in
`build/dsr8/copy` and writes its cases there, where the source can be read
whole. `make dsr8-gds` synthesizes and lays it out in `build/dsr8/flow` with
release 1.0's stages (`flow/config8.mk` names the copy and the build folder,
and sets `PDN_M5_CLEAR_HALOS`), `signoff/altona_dsr8.toml` signs it off, and
`make signoff-dsr8` runs both and the own checks. The RTL froze at commit
79a048e, after the first full pass (run d8a), and the outline of
191.376 x 120.960 um (23,149 um2) is a goal of the specification's limits.

![routed layout of the derivative](runs/dsr8_small.png)

Layout of the derivative (run d8c): line buffers on the west edge, eight vote
banks in two rows of four (VB0 to VB3 north, VB4 to VB7 south) as two facing
pairs a row, the clock pins in the gap between the pairs of the south row, and
the line stores on the east edge.

Run d8c is `make dsr8-gds` at commit 77af4bd with the route repair of
692a8cd (`runs/dsr8.rst`), signed off at 692a8cd by `signoff run
signoff/altona_dsr8.toml --record` (run d8c_record), which wrote the
derivative's row of `runs/signoff.csv`; the run after it on the same build
(run d8c_signoff) compared its figures with that row and passed.

| target | limit | result | commit, run |
|---|---|---|---|
| sign-off (`signoff run signoff/altona_dsr8.toml`) | SIGNOFF PASS | SIGNOFF PASS, 28 passed (record written); then SIGNOFF PASS, 29 passed, record within 2% | 692a8cd, d8c_record and d8c_signoff |
| throughput, latency, frame-gap update | at least 4000, at most 800, at most 256 | 4000, 560, 197 | 692a8cd, d8c_record |
| angle error, clean edge, 8 bins | one bin step (1966 units) | 1147 units (0.0175 degree) | 79a048e, model test_angle_sweep |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items, 24 of 24 gate-level items (synthesis and final netlist), `double_end` among them (D8 inside a frame, after a gap, while a sequence runs and while one waits) | 692a8cd, d8c_record |
| listed bench misses | none | none | 692a8cd, `make signoff-dsr8` step |
| coverage | at least 90% | lines 99.38%, branches 97.83% | 79a048e, d8_function; 692a8cd, d8c_record |
| mutants caught | 26 of 30, 14 of 20; release 1.2's 28 of 30, 17 of 20 | 28 of 30, 16 of 20 (one below release 1.2's control draw, see below) | 79a048e, d8_function; 692a8cd, d8c_record |
| setup slack | at least 0 | +140.3 ps func SS, +4,453 ps shift SS | 692a8cd, d8c_record |
| hold slack | at least 0 | +1.7 ps at FF, +16.6 ps at SS | 692a8cd, d8c_record |
| final netlist against synthesis (`equiv`) | proved | 8,911 of 8,911 registers, 157 of 157 outputs, 2,044 macro inputs | 692a8cd, d8c_record |
| routing, DRC, LVS | no new class | pass; router violations 0 after the repair of one; DRC on 52 of 260 windows | 692a8cd, d8c and d8c_record |
| die area (goal, fixed at the RTL freeze) | at most 23,149 um2 | 191.376 x 120.960 um | 79a048e, d8a; 692a8cd, d8c_record |
| placed cells | about 57,000 planned, at most 100,000 | 56,970 (57,048 in d8a); 52,663 synthesized | 692a8cd, d8c |
| static drop, sign-off (`ir`) | 3% | VDD 1.43%, VSS 1.57% | 692a8cd, d8c_record |
| static drop per rail at TT (`make dsr8-ir-report`) | block share 2.0% | VDD 1.78%, VSS 1.66% | 692a8cd, d8c |
| M6 and M7 strap track share | at most 25% each | 23.1%, 21.8% | 692a8cd, d8c |
| SLVT share of cells | at most 32% | 13.2% of 56,970 | 692a8cd, d8c |
| scan chains | at most 400 flip-flops each | 32 chains, longest 281, each flushed | 692a8cd, d8c |
| longest scan-port net | at most 60 um | 47.4 um | 692a8cd, d8c |
| no shape above M7 in the GDS | none | pass | 692a8cd, d8c |
| reset X-check | no unknown control output | none | 692a8cd, d8c |
| floorplan and scan targets, and their failing inputs | pass, and miss on each bad input | pass; each miss seen | 692a8cd, d8c |
| CI (`.ci/run`, clean clone) | near 20 min | 14 of 14 steps, 10 min 24 s (derivative synthesis and placement, function checks of all three configurations) | 9fdc58a, ci20c |

Open for the derivative:

- The control draw of mutants catches 16 of 20, one below release 1.2's 17,
  which the derivative was to match. The four survivors (90, 97, 101, 103)
  change no output that the specification defines, as `runs/mutants5.rst`
  argues from the RTL and from logs of every run; no test was added. A seed-1
  draw (no bar) caught 30 of 30 and 16 of 20; its control survivors 98, 99,
  100 and 104 are listed without an argument.
- No run can give votes to frames that join a waiting sequence, since such a
  frame is shorter than the 512 beats before the first vote (design review,
  V4). The bench judges the score and end-bin flag of shared results of cut
  frames with pixel content instead.
- DRC judged 52 of the die's 260 windows in the default draw; no seed draws
  were run.
- No clean-clone `make signoff-dsr8` has been run. Run d8c's routing stage
  was taken from a scratch run of the route repair, made with the settings
  that make gives it before the rule was committed (`runs/dsr8.rst`).
- The views, integration notes and release notes of the derivative (release
  2.0) are not made.

## Releases and how they are rebuilt

| release | from main | from its commit |
|---|---|---|
| 1.0 | `make base-gds` builds 1.0's layout (`build/flow/6_base.gds`, database `5_eco.odb`); `make check-base` compares its DEF and netlist with 1.0's sums (`eco/base.sha256`); `signoff run signoff/altona_dsr.toml` signs it off | clone a5a840d, `make signoff` |
| 1.1 | `make check-release11` builds stage `5_patch11` from 1.0's database, the 1.1 copy and `eco/fix_d3_d4.tcl`, and compares its DEF and netlist with the sums of b5c8869's patched database (`eco/release_1.1.sha256`) | clone b5c8869, `make signoff` |
| 1.2 | `make signoff-1.x` (or `make signoff`) builds the base, `5_patch11`, `5_patch12`, fill, GDS and views, signs off the ECO configuration and runs the own checks | clone b1d7ba5, `make signoff` (run rel12h, empty `build/`) |
| eight-bin derivative (not released) | `make signoff-dsr8` (or `make signoff`) builds its copy, synthesis and layout in `build/dsr8`, signs off `signoff/altona_dsr8.toml` and runs the own checks on it | not yet released |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `altona_dsr` |
| `tb/` | top-level testbench and the memory macro model |
| `model/` | bit-exact Python model, frame generator, vector generator and the model's tests |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/` | benches and tests of the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `tech/` | seven-metal platform script and layer check |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS, and the own checks |
| `scripts/` | the project's own target checks, stage stamps and the CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `views/` | hand-off views (LEF, Liberty per corner, SDC per mode, scan chains), generated by `make views` |
| `eco/` | the RTL patches of releases 1.1 and 1.2, their gate-level patches (generated), the sums of release 1.0's and 1.1's patched databases, and the copies' runs that fail on the frozen RTL |
| `dsr8/` | the eight-bin derivative's patch on release 1.2's copy (RTL, bench, model and cases generator) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, the ASAP7 kit (`$PDK_ROOT`), Python 3
with numpy, and pytest (installed by `.ci/run` when missing).

## Use

    make ci          # the test command: everything that CI runs
    make synth       # synthesis of rtl/ (release 1.0) into the database
    make eco-copies  # the release patches applied to copies under build/eco
    make place       # floorplan, scan, power grid and placement
    make base-gds    # clock trees, routing, fill and GDS of the frozen design (release 1.0)
    make gds         # the same to 5_eco, then the 1.1 and 1.2 patch stages, fill and GDS
    make views       # hand-off views into build/views (then check-abstract, test-abstract)
    make ir-report pictures   # drop per rail with maps, layout and density pictures
    make bench-misses         # the listed bench misses, which fail on the current RTL
    make check-base  # the ECO's start against release 1.0's DEF and netlist
    make check-release11      # stage 5_patch11 against release 1.1's DEF and netlist
    make signoff     # both products: flow to GDS, signoff run and own checks (hours)
    make check-targets scan-flush reset-xcheck vt-mix
    make bench       # signoff run --only lock,design,bench
    make signoff-1.x signoff-dsr8   # make signoff for one product alone

    make dsr8-copy   # the derivative's source, whole, in build/dsr8/copy
    make dsr8-TARGET # TARGET of the derivative in build/dsr8: dsr8-synth, dsr8-place,
                     # dsr8-check-targets, dsr8-gds, dsr8-scan-flush, dsr8-ir-report, ...

Stages rebuild when the content of their inputs changes (stamps under
`build/flow/stamps` and `build/dsr8/flow/stamps`), so `build/` can be kept
across checkouts.
