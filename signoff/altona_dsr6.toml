include = ["signoff/altona_dsr.limits.toml", "signoff/altona_dsr.power.toml", "signoff/altona_dsr.block.toml"]
name = "altona_dsr"
design = "build/dsr6/copy/design.json"

# a flat block of about 52,000 cells: every tool gets three times its default time
patience = 3

# -D flow=FOLDER judges a copy of the results, so that a new flow run cannot change them under it
[vars]
flow = "build/dsr6/flow"

# Release 1.3: release 1.2's copy with the 1.3 patch, which make writes under build/dsr6/copy,
# its own synthesis and its own layout in release 1.0's outline.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# hand-off views, committed in views/ and written by make dsr6-views
[[rebuilt]]
built = "build/dsr6/views/altona_dsr.lef"
committed = "views/altona_dsr.lef"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_ss.lib"
committed = "views/altona_dsr_ss.lib"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_tt.lib"
committed = "views/altona_dsr_tt.lib"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_ff.lib"
committed = "views/altona_dsr_ff.lib"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_func.sdc"
committed = "views/altona_dsr_func.sdc"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_shift.sdc"
committed = "views/altona_dsr_shift.sdc"

[[rebuilt]]
built = "build/dsr6/views/altona_dsr_scan_chains.txt"
committed = "views/altona_dsr_scan_chains.txt"
