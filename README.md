# Altona-DSR

Altona-DSR is the scan-angle deskew and die-grid registrar of a wafer-inspection
image processor, one instance per 1,024-pixel tap group of the TDI sensor line.
It measures the skew of the die grid in every frame with a banked Hough vote over
a set of angle bins, reports the angle and the street-edge offsets, and deskews
the 4 Gpixel/s stream with a three-pass shear. It is implemented on ASAP7 with M8
and M9 removed (seven metals) at 1.0 GHz. Two products are built from one source:

- release 2.0, the eight-bin derivative (level `altona_dsr8`): eight angle
  bins at 0.030 degree steps, fourteen 128x64 register-file macros and the fix
  of design review D8, on a layout of its own, and
- release 1.2 (level `altona_dsr`): six angle bins and twelve macros, a
  functional ECO on release 1.0's layout, which stays available beside it.

![routed layout of release 2.0](runs/dsr8_small.png)

Layout of release 2.0: line buffers on the west edge, eight vote banks in two
rows of four (VB0 to VB3 north, VB4 to VB7 south) as two facing pairs a row,
the clock pins in the gap between the pairs of the south row, and the line
stores on the east edge.

## Release 2.0: targets and results

Run rel20 is `make signoff` in a clean clone of the release commit a96c557
with an empty `build/`. It built both products, the derivative first: its
copy, synthesis, layout, views, sign-off and own checks, then release 1.2's
base, patch stages, views, both sign-offs and own checks. All 31 steps
passed in 2 hours 52 minutes (11:41 to 14:33 UTC); the listed bench miss of
the 1.2 copy (D8) failed as listed.

The derivative's DEF, netlist, parasitics and views are byte for byte those
of run d8c, whose routing stage had been taken from a scratch run of the
route repair, and of run rel20a (`make dsr8-gds` in a clean clone of
4aa9877); `runs/release20.rst` gives the sums.

| target | limit | result | commit, run |
|---|---|---|---|
| sign-off (`signoff run signoff/altona_dsr8.toml`) | SIGNOFF PASS | SIGNOFF PASS, 30 passed (`rebuilt` 7 of 7, `record` 17 of 17 against d8c's row) | a96c557, rel20 |
| release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 passed | a96c557, rel20r |
| hand-off views equal to those just built (`rebuilt`) | all | 7 of 7 (LEF, Liberty at SS, TT, FF, SDC per mode, scan chains in `views/altona_dsr8/`) | a96c557, rel20 |
| throughput, latency, frame-gap update | at least 4000, at most 800, at most 256 | 4000, 560, 197 | a96c557, rel20 |
| angle error, clean edge, 8 bins | one bin step (1966 units) | 1147 units (0.0175 degree) | 79a048e, model test_angle_sweep |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items, 24 of 24 gate-level items (synthesis and final netlist) | a96c557, rel20 |
| listed bench misses | none | none | a96c557, rel20 |
| coverage | at least 90% | lines 99.38%, branches 97.83% | a96c557, rel20 |
| mutants caught | 26 of 30, 14 of 20; release 1.2's 28 of 30, 17 of 20 | 28 of 30, 16 of 20 (survivors argued in `runs/mutants5.rst`); seed-1 draw, no bar, 30 of 30 and 17 of 20 (survivors argued in `runs/mutants6.rst`) | a96c557, rel20; bca2314, d8_mut23_s1 |
| setup slack | at least 0 | +140.3 ps func SS, +4,453 ps shift SS | a96c557, rel20 |
| hold slack | at least 0 | +1.7 ps at FF, +16.6 ps at SS | a96c557, rel20 |
| final netlist against synthesis (`equiv`) | proved | 8,911 of 8,911 registers, 157 of 157 outputs, 2,044 macro inputs | a96c557, rel20 |
| routing, DRC, LVS | no new class | pass; router violations 0 after the scripted repair of one; DRC on 219 of 260 windows (84.2%) by the default draw and eight `--seed` draws on rel20's GDS, all passing | a96c557, rel20 and its draws |
| die area (goal of the specification's limits) | at most 23,149 um2 | 191.376 x 120.960 um | a96c557, rel20 |
| placed cells | about 57,000 planned, at most 100,000 | 56,970; 52,663 synthesized | a96c557, rel20 |
| static drop, sign-off (`ir`) | 3% | VDD 1.43%, VSS 1.57% | a96c557, rel20 |
| static drop per rail at TT (`make dsr8-ir-report`) | block share 2.0% | VDD 1.78%, VSS 1.66% | a96c557, rel20 |
| M6 and M7 strap track share | at most 25% each | 23.1%, 21.8% | a96c557, rel20 |
| SLVT share of cells | at most 32% | 13.2% of 56,970 | a96c557, rel20 |
| scan chains | at most 400 flip-flops each | 32 chains, longest 281, each flushed | a96c557, rel20 |
| longest scan-port net | at most 60 um | 47.4 um | a96c557, rel20 |
| no shape above M7 in the GDS | none | pass | a96c557, rel20 |
| reset X-check | no unknown control output | none | a96c557, rel20 |
| abstract against flat timing (`make dsr8-check-abstract`) | within 1 ps | 874 arcs a corner, 0.00 ps; misses on a wrong corner and a moved pin | a96c557, rel20 |
| floorplan and scan targets, and their failing inputs | pass, and miss on each bad input | pass; each miss seen | a96c557, rel20 |
| power, workload at TT | none set | 139.3 mW (release 1.2: 121.0 mW) | a96c557, rel20 |
| CI (`.ci/run`, clean clone) | near 20 min | 14 of 14 steps, 9 min 50 s (derivative synthesis and placement, function checks of all three configurations) | a96c557, ci23b |

Open for release 2.0:

- The control draw of mutants catches 16 of 20, one below release 1.2's 17,
  which the derivative was to match. The four survivors (90, 97, 101, 103)
  change no output that the specification defines, as `runs/mutants5.rst`
  argues from the RTL and from logs of every run, so no test was added. The
  seed-1 draw's survivors 98, 100 and 104 are argued in `runs/mutants6.rst`,
  from the RTL and the logs, not proved.
- Mutant 99 is caught on the reading that a bad frame's output markers are
  defined (Altona-DSR interface, section Pixel output). Release 1.2's copy has the same
  expression, and its record argues it as changing only a bad frame's output;
  its bench was not changed.
- No run can give votes to frames that join a waiting sequence, since such a
  frame is shorter than the 512 beats before the first vote (design review,
  V4). The bench judges the score and end-bin flag of shared results instead.
- DRC did not judge 41 of the die's 260 windows (listed in
  `runs/release20.rst`), most of them at the line-buffer and line-store
  macros.
- Hold slack at FF is +1.7 ps. The block's views hold it, but a chip level
  that times the block flat must expect a few picoseconds less.

The integration notes (`doc/integration.rst`) give the derivative's outline,
pins, feed points, views and what differs at the ports from release 1.2, and
the release notes (`doc/release.rst`) its build, figures and checksums.

## Release 1.2

Release 1.2 is a functional ECO on release 1.0's layout that corrects design
review D5, D6 and D7 (D3 and D4 came with 1.1). Its figures come from run
rel12h (`make signoff` in a clean clone of b1d7ba5, 18 steps in 1 hour 46
minutes); run rel20 rebuilt it from a96c557 with the same DEF and netlist sums
(`check-base`, `check-release11`) and both of its sign-offs passed again.
Its final DEF, netlist, parasitics and views in rel20 are byte for byte
rel12h's, and its own checks passed with rel12h's figures.

| target | limit | result | commit, run |
|---|---|---|---|
| sign-off of the ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 31 passed (and `--release`) | b1d7ba5, rel12h and rel12hr; a96c557, rel20 |
| sign-off of the frozen design, release 1.0 | SIGNOFF PASS | SIGNOFF PASS, 29 passed | b1d7ba5, rel12h; a96c557, rel20 |
| throughput, latency, frame-gap update | at least 4000, at most 800, at most 256 | 4000, 560, 195 | b1d7ba5, rel12h |
| angle error, clean edge, 6 bins | one bin step (2752 units) | 1474 units (0.0225 degree) | 1190372, model test_angle_sweep |
| bench runs on RTL and final netlist | all pass | 16 of 16, 24 of 24 gate-level items | b1d7ba5, rel12h |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; seed-1 draw 29 of 30, 18 of 20 | b1d7ba5, rel12h; 600f3db, mut12s1i |
| setup slack, sign-off | at least 0 | +116.2 ps func SS, +4529 ps shift SS | b1d7ba5, rel12h |
| hold slack, sign-off | at least 0 | +4.4 ps at FF, +27.0 ps at SS | b1d7ba5, rel12h |
| ECO against release 1.1 (`[frozen]`) | pins, outline, tree, placement kept | all kept; 368 cells added, 134 removed, 806 nets rerouted; goals 9 of 9 | b1d7ba5, rel12h |
| routing, DRC, LVS | no new class | pass; DRC on 184 of 228 windows with nine seed draws | b1d7ba5, rel12h; 72482b0, rel12g's draws |
| die area (goal) | at most 20,623 um2 | 180.144 x 114.480 um | b1d7ba5, rel12h |
| static drop per rail at TT | block share 2.0% | VDD 1.80%, VSS 1.87% | b1d7ba5, rel12h |
| M6 and M7 strap track share, SLVT share | at most 25% each, at most 32% | 23.6%, 21.6%; 13.4% of 51,364 | b1d7ba5, rel12h |
| abstract against flat timing | within 1 ps | 874 arcs a corner, 0.00 ps | b1d7ba5, rel12h |
| scan chains, reset X-check, layers | 400 a chain, no unknown, nothing above M7 | 32 chains, longest 259, flushed; none; pass | b1d7ba5, rel12h |

The ECO has the form that the requirements set: `rtl/` holds release 1.0's
RTL (the lock passes), the fixes are patches in `eco/` that make applies to
copies under `build/eco/`, and no netlist is committed.
`signoff/altona_dsr.toml` signs off the frozen design (release 1.0),
`signoff/altona_dsr_eco.toml` the current ECO (the 1.2 copy, its synthesis,
its `[frozen]` table with start `5_patch11`, and its goals). The gate-level
patches `eco/fix_d3_d4.tcl` and `eco/fix_d5_d7.tcl` are generated by
`scripts/eco_patch.py`, and make regenerates them and stops if they differ.

Open for release 1.2: D8 (a beat with both `pi_sof` and `pi_eof`) is open in
the design review and a listed miss of the 1.2 copy (`make bench-misses`);
44 of its 228 windows were not judged by DRC; its seed-1 mutant 99 is argued
as changing only a bad frame's output, which the reading of the interface
used for release 2.0 does not support.

## The derivative's source and build

The derivative's source is release 1.2's copy with one patch of its own,
`dsr8/altona_dsr8.patch` (the top's `N_BINS` default of 8, the D8 fix in the
input unit and the peak picker, and the bench, model and case generator at
eight bins). `make dsr8-copy` applies release 1.1's, 1.2's and the
derivative's patches to a copy of `rtl/`, `tb/` and `model/` in
`build/dsr8/copy` and writes its cases there, where the source can be read
whole. `make dsr8-gds` synthesizes and lays it out in `build/dsr8/flow` with
release 1.0's stages (`flow/config8.mk` names the copy and the build folder,
and sets `PDN_M5_CLEAR_HALOS`), with a scripted repair of the router's last
violations (`flow/route_repair.tcl`). `make dsr8-views` writes its views into
`build/dsr8/views`, `signoff/altona_dsr8.toml` signs it off, and `make
signoff-dsr8` runs all of these and the own checks. The RTL froze at commit
79a048e, after the first full pass (run d8a), and the outline of
191.376 x 120.960 um (23,149 um2) is a goal of the specification's limits.

## Releases and how they are rebuilt

| release | from main | from its commit |
|---|---|---|
| 1.0 | `make base-gds` builds 1.0's layout (`build/flow/6_base.gds`, database `5_eco.odb`); `make check-base` compares its DEF and netlist with 1.0's sums (`eco/base.sha256`); `signoff run signoff/altona_dsr.toml` signs it off | clone a5a840d, `make signoff` |
| 1.1 | `make check-release11` builds stage `5_patch11` from 1.0's database, the 1.1 copy and `eco/fix_d3_d4.tcl`, and compares its DEF and netlist with the sums of b5c8869's patched database (`eco/release_1.1.sha256`) | clone b5c8869, `make signoff` |
| 1.2 | `make signoff-1.x` (or `make signoff`) builds the base, `5_patch11`, `5_patch12`, fill, GDS and views, signs off the ECO configuration and runs the own checks | clone b1d7ba5, `make signoff` (run rel12h, empty `build/`) |
| 2.0 (eight-bin derivative) | `make signoff-dsr8` (or `make signoff`) builds its copy, synthesis, layout and views in `build/dsr8`, signs off `signoff/altona_dsr8.toml` and runs the own checks on it | clone a96c557, `make signoff` (run rel20, empty `build/`) |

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
| `views/` | hand-off views (LEF, Liberty per corner, SDC per mode, scan chains) of release 1.2, generated by `make views`, and of release 2.0 in `views/altona_dsr8/`, generated by `make dsr8-views` |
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
    make signoff     # both products, release 2.0 first: flow to GDS, views, signoff run and own checks (hours)
    make check-targets scan-flush reset-xcheck vt-mix
    make bench       # signoff run --only lock,design,bench
    make signoff-1.x signoff-dsr8   # make signoff for one product alone

    make dsr8-copy   # the derivative's source, whole, in build/dsr8/copy
    make dsr8-TARGET # TARGET of the derivative in build/dsr8: dsr8-synth, dsr8-place,
                     # dsr8-check-targets, dsr8-gds, dsr8-views, dsr8-check-abstract,
                     # dsr8-scan-flush, dsr8-ir-report, ...

Stages rebuild when the content of their inputs changes (stamps under
`build/flow/stamps` and `build/dsr8/flow/stamps`), so `build/` can be kept
across checkouts.
