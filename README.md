# Altona-DSR

Altona-DSR is the scan-angle deskew and die-grid registrar of a wafer-inspection
image processor, one instance per 1,024-pixel tap group of the TDI sensor line.
It measures the skew of the die grid in every frame with a banked Hough vote over
a set of angle bins, reports the angle and the street-edge offsets, and deskews
the 4 Gpixel/s stream with a three-pass shear. It is implemented on ASAP7 with M8
and M9 removed (seven metals) at 1.0 GHz. Two products are built from one source,
each on a layout of its own:

- release 2.2, the eight-bin derivative (level `altona_dsr8`): eight angle
  bins at 0.030 degree steps and fourteen 128x64 register-file macros, on the
  outline of its RTL freeze, and
- release 1.4 (level `altona_dsr`): six angle bins and twelve macros, in
  release 1.0's outline.

Both run each gap sequence on the settings copy of the last frame end that it
serves, bind a reseed to the first frame end after it, count both frame ends
of a beat with `pi_sof` and `pi_eof` inside a frame, and time `scan_en` in the
`shift` mode (design review D11, D9, D8 and D10).

![routed layout of release 2.2](runs/release22_small.png)

Layout of release 2.2: line buffers on the west edge, eight vote banks in two
rows of four (VB0 to VB3 north, VB4 to VB7 south) as two facing pairs a row,
the clock pins in the gap between the pairs of the south row, and the line
stores on the east edge.

## Release 2.2: targets and results

Run r22c is `make dsr8-gds`, `make dsr8-views`, `signoff run
signoff/altona_dsr8.toml --record` and the own checks on commit 0b6fdac. Its
stages up to routing are those of run r22b (commit bf4c131, whose inputs to
them are the same), and its ECO stage repaired the hold of the input ports.
Run r22r is `signoff run signoff/altona_dsr8.toml --release` on the same
build. Two runs before it failed: r22a (commit 6d2db29) derived the core from
the synthesized area, 1.296 um wider than the frozen outline, and was stopped,
and r22b signed off with one hold miss of -1.9 ps at FF on `pi_eol`, which the
ECO stage had timed against a port reference 12.5 ps late (run record
`runs/release14_22.rst`).

| target | limit | result | commit, run |
|---|---|---|---|
| sign-off (`signoff run signoff/altona_dsr8.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed (`record` not applicable: the run recorded its figures) | 0b6fdac, r22c |
| release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 passed (`record` 17 of 17 against the row of r22c) | 0b6fdac, r22r |
| hand-off views equal to those just built (`rebuilt`) | all | 7 of 7 (LEF, Liberty at SS, TT, FF, SDC per mode, scan chains in `views/altona_dsr8/`) | 0b6fdac, r22c |
| throughput, latency, frame-gap update | at least 4000, at most 800, at most 256 | 4000, 560, 197 | 0b6fdac, r22c |
| angle error, clean edge, 8 bins | one bin step (1966 units) | 1147 units (0.0175 degree) | 79a048e, model test_angle_sweep |
| bench runs on RTL and netlists | all pass | 16 of 16 bench items, 24 of 24 gate-level items (synthesis and final netlist) | 0b6fdac, r22c |
| the binding's cases on the peak picker of release 2.1 | fail | `settings`, `double_cut` and `double_end` fail (11 frames) | 6d2db29, oldpick8 |
| listed bench misses | none | none | 0b6fdac |
| coverage | at least 90% | lines 99.39%, branches 97.88% | 0b6fdac, r22c |
| mutants caught | 26 of 30, 14 of 20; release 1.4's 28 of 30, 17 of 20 | 28 of 30, 16 of 20 (the survivors of releases 2.0 and 2.1, argued in `runs/mutants5.rst`) | 0b6fdac, r22c |
| setup slack | at least 0 | +69.5 ps func SS, +3,380.4 ps shift SS (`scan_en` with its 5 ns budget) | 0b6fdac, r22c |
| hold slack | at least 0 | +6.7 ps at FF, +26.8 ps at SS, in both modes | 0b6fdac, r22c |
| final netlist against synthesis (`equiv`) | proved | 9,247 of 9,247 registers, 157 of 157 outputs, 2,044 macro inputs | 0b6fdac, r22c |
| routing, DRC, LVS | no new class | pass; router violations 0 with no repair; DRC by the default draw and `--seed` 37, 31, 3 and 9, 52 of 260 windows each, all passing (about 170 windows in all) | 0b6fdac, r22c and its draws |
| die area (goal of the specification's limits) | at most 23,149 um2 | 191.376 x 120.960 um | 0b6fdac, r22c |
| placed cells | about 57,000 planned, at most 100,000 | 57,762; 53,391 synthesized | 0b6fdac, r22c |
| static drop, sign-off (`ir`, workload's power) | 3% | VDD 1.43%, VSS 1.59% | 0b6fdac, r22c |
| static drop per rail at TT (`make dsr8-ir-report`, uniform activity 0.1) | block share 2.0% | VDD 1.71%, VSS 1.74% | 0b6fdac, r22c |
| M6 and M7 strap track share | at most 25% each | 23.1%, 21.8% | 0b6fdac, r22c |
| SLVT share of cells | at most 32% | 12.6% of 57,762 | 0b6fdac, r22c |
| scan chains | at most 400 flip-flops each | 32 chains, longest 292, each flushed | 0b6fdac, r22c |
| longest scan-port net | at most 60 um | 54.7 um | 0b6fdac, r22c |
| no shape above M7 in the GDS | none | pass | 0b6fdac, r22c |
| reset X-check | no unknown control output | none | 0b6fdac, r22c |
| abstract against flat timing (`make dsr8-check-abstract`) | within 1 ps | 882 arcs a corner, 0.00 ps; misses on a wrong corner and a moved pin | 0b6fdac, r22c |
| floorplan and scan targets, and their failing inputs | pass, and miss on each bad input | pass; each miss seen | 0b6fdac, r22c; 280b398, ci33b (failing inputs) |
| power, workload at TT | none set | 139.3 mW (release 1.4: 121.2 mW) | 0b6fdac, r22c |
| CI (`.ci/run`, clean clone) | near 20 min | 14 of 14 steps, 15 min 36 s (derivative synthesis and placement, function checks with mutants and coverage of 1.4 and 2.2, bench of 1.0) | 280b398, ci33b |

## Release 1.4: targets and results

Run r14a is the same sequence for release 1.4 (`make dsr6-gds`, `make
dsr6-views`, `signoff run signoff/altona_dsr6.toml --record`, own checks) on
commit 6d2db29, and run r14r is its `--release` run. Run r14b, `make dsr6-gds`
on commit 0b6fdac, ran the changed ECO stage again: it found the port reference
0.2 ps from the mean, mended nothing and wrote the same database, so no later
stage ran again.

| target | limit | result | commit, run |
|---|---|---|---|
| sign-off (`signoff run signoff/altona_dsr6.toml`) | SIGNOFF PASS | SIGNOFF PASS, 29 passed (`record` not applicable: the run recorded its figures) | 6d2db29, r14a |
| release bars (`--release`) | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 passed (`record` 17 of 17 against the row of r14a) | 6d2db29, r14r |
| hand-off views equal to those just built (`rebuilt`) | all | 7 of 7 (in `views/`) | 6d2db29, r14a |
| throughput, latency, frame-gap update | at least 4000, at most 800, at most 256 | 4000, 560, 195 | 6d2db29, r14a |
| angle error, clean edge, 6 bins | one bin step (2752 units) | 1474 units (0.0225 degree) | 1190372, model test_angle_sweep |
| bench runs on RTL and final netlist | all pass | 16 of 16, 24 of 24 gate-level items | 6d2db29, r14a |
| the binding's cases on the peak picker of release 1.3 | fail | `settings`, `double_cut` and `double_end` fail (11 frames) | 6d2db29, oldpick6 |
| listed bench misses | none | none | 6d2db29 |
| coverage | at least 90% | lines 99.39%, branches 97.88% | 6d2db29, r14a |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (the survivors of releases 1.2 and 1.3) | 6d2db29, r14a |
| setup slack | at least 0 | +106.6 ps func SS, +3,584.2 ps shift SS | 6d2db29, r14a |
| hold slack | at least 0 | +6.5 ps at FF, +25.6 ps at SS, in both modes | 6d2db29, r14a |
| final netlist against synthesis (`equiv`) | proved | 8,317 of 8,317 registers, 157 of 157 outputs, 1,752 macro inputs | 6d2db29, r14a |
| routing, DRC, LVS | no new class | pass; router violations 0; DRC by the default draw and `--seed` 37, 31, 3 and 9, 46 of 228 windows each, all passing (about 143 windows in all) | 6d2db29, r14a and its draws |
| die area (goal) | at most 20,623 um2 | 180.144 x 114.480 um | 6d2db29, r14a |
| placed cells | at most 100,000 | 52,726; 48,091 synthesized | 6d2db29, r14a |
| static drop, sign-off (`ir`, workload's power) | 3% | VDD 1.19%, VSS 1.36% | 6d2db29, r14a |
| static drop per rail at TT (`make dsr6-ir-report`, uniform activity 0.1) | block share 2.0% | VDD 1.51%, VSS 1.64% | 6d2db29, r14a |
| M6 and M7 strap track share, SLVT share | at most 25% each, at most 32% | 23.6%, 21.6%; 13.2% of 52,726 | 6d2db29, r14a |
| abstract against flat timing | within 1 ps | 882 arcs a corner, 0.00 ps | 6d2db29, r14a |
| scan chains, scan-port net, reset X-check, layers | 400 a chain, 60 um, no unknown, nothing above M7 | 32 chains, longest 262, flushed; 49.4 um; none; pass | 6d2db29, r14a |
| power, workload at TT | none set | 121.2 mW | 6d2db29, r14a |

Open for both releases:

- DRC judged five draws of windows on release 2.2 (about 170 of 260 windows)
  and five on release 1.4 (about 143 of 228); the other windows were not
  checked. The window counts come from the positions of the clips, which the
  sign-off reports only by number.
- Hold slack at FF is +6.7 ps (2.2) and +6.5 ps (1.4). The views hold it,
  but a chip level that times the block flat must expect a few picoseconds
  less.
- The control draw of mutants catches 16 of 20 on release 2.2, one below
  release 1.4's 17. Its survivors are release 2.0's and keep the arguments of
  `runs/mutants5.rst` (the logs of every output equal, or differing only in a
  bad frame's pixels), which are not proofs. The seed-1 draw was not repeated
  on these releases.
- No run can give votes to frames that join a waiting sequence, since such a
  frame is shorter than the 512 beats before the first vote (design review,
  V4). The bench judges the score and end-bin flag of shared results instead.
- The model refuses a copy that changes `THRESH`, `CTRL.vote_en` or
  `MAX_LINES` while a gap sequence runs, so no bench case holds one.
- No clean build of releases 2.2 and 1.4 (`make signoff-dsr8` and `make
  signoff-dsr6` in a clean clone with an empty `build/`) has been run. Runs
  r22c and r14a reused stages whose inputs had not changed.

The integration notes (`doc/integration.rst`) give what changed at the ports
and in the views since releases 2.1 and 1.3, the outlines, pins, feed points
and views of both releases, and the release notes (`doc/release.rst`) their
build, figures and checksums.

## The products' source and build

`rtl/` holds release 1.0's RTL, and each product's source is a copy with
patches applied in order: release 1.1's and 1.2's (`eco/release_1.1.patch`,
`eco/release_1.2.patch`), release 1.3's (`eco/release_1.3.patch`: the D8 fix,
the reseed bound to its frame end, and the bench that tests them), release
1.4's (`eco/release_1.4.patch`: each gap sequence on the settings copy of its
last frame end, with its model and bench cases), and for the derivative
`dsr8/altona_dsr8.patch` (the bin count of 8 in the RTL, bench and model). `make dsr6-copy` and `make dsr8-copy` write the copies with their
cases to `build/dsr6/copy` and `build/dsr8/copy`, where the source can be read
whole. `make dsr6-gds` and `make dsr8-gds` synthesize and lay them out in
`build/dsr6/flow` and `build/dsr8/flow` with release 1.0's stages
(`flow/config6.mk` holds release 1.0's outline and `flow/config8.mk` the
derivative's, each with `FLOOR_CORE_SIZE`, and both set `PDN_M5_CLEAR_HALOS`),
with a scripted repair of the router's last violations
(`flow/route_repair.tcl`), which neither run r14a nor run r22b needed. `make dsr6-views` and `make dsr8-views` write the views,
`signoff/altona_dsr6.toml` and `signoff/altona_dsr8.toml` sign them off, and
`make signoff-dsr6` and `make signoff-dsr8` run all of these and the own checks.
The outlines, 180.144 x 114.480 um and 191.376 x 120.960 um, are goals of the
specification's limits.

## Releases and how they are rebuilt

| release | how it is rebuilt |
|---|---|
| 2.2 (eight-bin derivative, `altona_dsr8`) | `make signoff-dsr8` (or `make signoff`) on main: its copy, synthesis, layout and views in `build/dsr8`, `signoff/altona_dsr8.toml` and the own checks |
| 1.4 (`altona_dsr`) | `make signoff-dsr6` (or `make signoff`) on main: the same in `build/dsr6`, with `signoff/altona_dsr6.toml` |
| 2.1 and 1.3 | clone e580c05, `make signoff-dsr8` and `make signoff-dsr6` (runs rel29a and rel29b on 6cedea5, which differs only in documents) |
| 2.0 | clone a96c557, `make signoff` (run rel20) |
| 1.2 | clone b1d7ba5, `make signoff` (run rel12h); the ECO stages and both of its sign-offs also run at 0104697 |
| 1.1 | clone b5c8869, `make signoff` |
| 1.0 | clone a5a840d, `make signoff` |

Release 1.0's RTL stays in `rtl/`, where `make bench` and CI test it. Its layout
and the patch stages of 1.1 and 1.2 (`flow/patch.tcl`, `eco/fix_*.tcl`,
`signoff/altona_dsr_eco.toml`) are left out of `make signoff` and CI, and run at
commit 0104697 and the commits above: the stages before them now repair the
hold of `scan_en`, so `make base-gds` on main no longer gives release 1.0's
database.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `altona_dsr` |
| `tb/` | top-level testbench and the memory macro model (release 1.0's; the products' benches are in their patches) |
| `model/` | bit-exact Python model, frame generator, vector generator and the model's tests |
| `tests/cases/` | bench vectors written by `model/gen_cases.py` |
| `tests/` | benches and tests of the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `tech/` | seven-metal platform script and layer check |
| `flow/` | synthesis settings, the Tcl stages from floorplan to GDS, the own checks, and each product's settings (`config6.mk`, `config8.mk`) |
| `scripts/` | the project's own target checks, stage stamps and the CI steps |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and run records |
| `views/` | hand-off views (LEF, Liberty per corner, SDC per mode, scan chains) of release 1.4, generated by `make dsr6-views`, and of release 2.2 in `views/altona_dsr8/`, generated by `make dsr8-views` |
| `eco/` | the RTL patches of releases 1.1, 1.2, 1.3 and 1.4; the gate-level patches of 1.1 and 1.2 (generated) and the sums of release 1.0's and 1.1's patched databases, which the build no longer uses; the copies' runs that fail on the frozen RTL |
| `dsr8/` | the eight-bin derivative's patch on release 1.4's copy (the bin count in the RTL, bench and model) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, the ASAP7 kit (`$PDK_ROOT`), Python 3
with numpy, and pytest (installed by `.ci/run` when missing).

## Use

    make ci          # the test command: everything that CI runs
    make signoff     # both products, release 2.2 first: flow to GDS, views, signoff run and own checks (hours)
    make signoff-dsr6 signoff-dsr8   # make signoff for one product alone

    make dsr6-copy   # release 1.4's source, whole, in build/dsr6/copy (dsr8-copy: the derivative's)
    make dsr6-TARGET # TARGET of release 1.4 in build/dsr6, dsr8-TARGET of release 2.2 in build/dsr8:
                     # synth, place, check-targets, test-targets, gds, views, check-abstract,
                     # test-abstract, scan-flush, reset-xcheck, vt-mix, ir-report, pictures

    make bench       # signoff run --only lock,design,bench on release 1.0's RTL (rtl/)

Stages rebuild when the content of their inputs changes (stamps under
`build/dsr6/flow/stamps`, `build/dsr8/flow/stamps` and `build/flow/stamps`), so
`build/` can be kept across checkouts.
