# Altona-DSR

Altona-DSR is the scan-angle deskew and die-grid registrar of a wafer-inspection
image processor, one instance per 1,024-pixel tap group of the TDI sensor line.
It measures the skew of the die grid in every frame with a banked Hough vote over
six angle bins, reports the angle and the street-edge offsets, and deskews the
4 Gpixel/s stream with a three-pass shear. It is implemented on ASAP7 with M8 and
M9 removed (seven metals) at 1.0 GHz, with twelve 128x64 register-file macros.

![routed layout](runs/release11_small.png)

Layout of release 1.1 (run rel11): line buffers on the west edge, six vote
banks in two rows of three in the middle, the four line stores on the east
edge, the M6 and M7 straps over the macro rows, and the scan ports spread along
the south edge under their chains. Release 1.1 is release 1.0's layout with a
31-cell patch in the column pass. A larger picture of that floorplan is
`runs/closure4_layout.png` and the cell density `runs/closure4_density.png`.

## Targets and results

Run rel11 is `make signoff` from a clean clone of commit b5c8869 with an empty
`build/`, and rel11r is `signoff run --release` on that build. Run eco1 is the
stage-by-stage build of the same commit on which the extra DRC draws ran.

| target | limit | result | commit, run |
|---|---|---|---|
| throughput (`bench_px_per_kcycle`) | at least 4000 | 4000 | b5c8869, rel11 |
| latency (`bench_max_latency_cycles`) | at most 800 | 560 | b5c8869, rel11 |
| frame-gap update (`bench_max_update_cycles`) | at most 256 | 195 | b5c8869, rel11 |
| angle error, clean edge, 6 bins | one bin step (2752 units) | 1474 units (0.0225 degree) | 1190372, model test_angle_sweep |
| bench runs on RTL and final netlist | all pass | 12 of 12 runs on RTL, 24 of 24 gate-level items (synthesis and final netlist); coverage 99.1% of lines, 96.75% of branches | b5c8869, rel11 |
| listed bench misses (`make bench-misses`) | none | 3 fail: `first_line_cut`, `double_cut`, `tail_restart` (design review D6, D7, D5) | b5c8869, rel11 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (the other five argued equivalent in `runs/mutants2.rst` and `runs/mutants3.rst`) | b5c8869, rel11 |
| setup slack, sign-off | at least 0 | +116.2 ps func SS, +4532 ps shift SS | b5c8869, rel11 |
| hold slack, sign-off | at least 0 | +4.4 ps at FF, +26.9 ps at SS | b5c8869, rel11 |
| slew, capacitance, fanout | Liberty's limits | none over | b5c8869, rel11 |
| ECO against release 1.0 (`[frozen]`) | ports, pins, pin order, outline, tree, placement kept | all kept; 31 cells added, 14 replaced gates removed, 0 resized or moved, 85 nets rerouted | b5c8869, rel11 |
| final netlist against resynthesized RTL (`equiv`) | proved | proved, 7963 of 7963 registers, no undecided point | b5c8869, rel11 |
| ECO start against release 1.0 (`make check-base`) | same DEF and netlist | equal (sha256 of both) | b5c8869, rel11 |
| longest scan-port net | at most 60 um (own target) | 49.0 um | b5c8869, rel11 |
| router violations after detailed routing | none | 0 in the patch stage | b5c8869, rel11 |
| routing, DRC, LVS | no new class | pass; DRC on 46 of 228 windows a run, and six more draws judged all 37 windows that the patch touched (164 of the 228 windows with the default draw) | b5c8869, rel11 and eco1 |
| die area (goal) | at most 20,623 um2 | 180.144 x 114.480 um | b5c8869, rel11 |
| utilization at floorplan | 50% | 49.9% | b5c8869, rel11 |
| M6 and M7 strap track share | at most 25% each | 23.6%, 21.6% | b5c8869, rel11 |
| static drop per rail, final layout at TT | block share 2.0% | VDD 1.80%, VSS 1.87% (`signoff ir` passes) | b5c8869, rel11 |
| SLVT share of cells | at most 32% | 13.4% of 51,130 | b5c8869, rel11 |
| scan chains | at most 400 flip-flops each | 32 chains, longest 251, each flushed | b5c8869, rel11 |
| no shape above M7 in the GDS | none | pass | b5c8869, rel11 |
| hand-off views (`views/`) equal to those just built | all | 6 of 6 (`rebuilt`) | b5c8869, rel11 |
| abstract against flat timing (`make check-abstract`) | within 1 ps | 874 arcs a corner, 0.00 ps | b5c8869, rel11 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, in both runs | b5c8869, rel11 and rel11r |

The block is signed off and released as 1.1 (`doc/release.rst`, with the
checksums of the GDS, netlist and parasitics); the figures above are that
release's, from its commit b5c8869. Release 1.1 is a functional ECO on the
layout of release 1.0 that corrects design review D3 and D4. `signoff/pending`
is empty.

Since b5c8869 the ECO has the form that the requirements set: `rtl/` holds
release 1.0's RTL again (the lock passes), the fixes are patches in `eco/`
that make applies to copies under `build/eco/`, and no netlist is committed.

- `signoff/altona_dsr.toml` signs off the frozen design, release 1.0: its RTL,
  its bench and its layout (`build/flow/6_base.gds`).
- `eco/release_1.1.patch` (D3, D4) and `eco/release_1.2.patch` (D5, D6, D7)
  change the RTL, the bench and the case generator; `make eco-copies` applies
  them in order to `build/eco/1.1` and `build/eco/1.2`, whose generators write
  their cases, and each copy is synthesized as the base is.
- `eco/fix_d3_d4.tcl` and `eco/fix_d5_d7.tcl` are the gate-level patches that
  `scripts/eco_patch.py` derives from the syntheses before and after each RTL
  patch (generated files; make regenerates them and stops if they differ).
- `signoff/altona_dsr_eco.toml` signs off the current ECO: the 1.2 copy, its
  synthesis, its `[frozen]` table (start `5_patch11`) and its goals.

Release 1.2 (D5 to D7) is in progress: the 1.2 copy passes `lock`, `design`
and `bench` (commit b0a3a0a, CI run of that commit), and its mutant draws keep
1.1's catch rates (run mut12, `runs/mutants4.rst`). In run rel12 (`make signoff` in a
clean clone of b0a3a0a with an empty `build/`) the frozen design was rebuilt
and signed off (SIGNOFF PASS, 29 passed), `check-base` and `check-release11`
passed, and the 1.2 patch stage `5_patch12` failed in detailed routing
(DRT-1231, a start cell's pin without an access point after 276 new cells
went in; `runs/release12_frozen.rst`). Release 1.2 has no signed-off layout. D8, a beat with both `pi_sof` and `pi_eof`, is open in the design review
and a listed miss of the 1.2 copy. `make bench-misses` runs three lists: the
frozen RTL's own misses, the copy's runs on the frozen RTL (which fail there,
as they should) and the copy's own misses.

## Releases and how they are rebuilt

| release | from main | from its commit |
|---|---|---|
| 1.0 | `make base-gds` builds 1.0's layout (`build/flow/6_base.gds`, database `5_eco.odb`); `make check-base` compares its DEF and netlist with 1.0's sums (`eco/base.sha256`); `signoff run signoff/altona_dsr.toml` signs it off | clone a5a840d, `make signoff` |
| 1.1 | `make check-release11` builds stage `5_patch11` from 1.0's database, the 1.1 copy and `eco/fix_d3_d4.tcl`, and compares its DEF and netlist with the sums of b5c8869's patched database (`eco/release_1.1.sha256`) | clone b5c8869, `make signoff` |
| 1.2 | `make signoff` builds the base, `5_patch11`, `5_patch12`, fill, GDS and views, signs off the ECO configuration and runs the own checks | not yet released |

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
    make signoff     # the flow to GDS, signoff run and the own checks (hours)
    make check-targets scan-flush reset-xcheck vt-mix
    make bench       # signoff run --only lock,design,bench

Stages rebuild when the content of their inputs changes (stamps under
`build/flow/stamps`), so `build/` can be kept across checkouts.
