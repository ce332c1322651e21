include = ["signoff/altona_dsr8.limits.toml", "signoff/altona_dsr8.power.toml", "signoff/altona_dsr.block.toml"]
design = "build/dsr8/copy/design.json"

# a flat block of about 57,000 cells: every tool gets three times its default time
patience = 3

# -D flow=FOLDER judges a copy of the results, so that a new flow run cannot change them under it
[vars]
flow = "build/dsr8/flow"

# The eight-bin derivative: release 1.2's copy with the derivative's patch, which make writes
# under build/dsr8/copy, its own synthesis and its own layout.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"


# hand-off views, committed in views/altona_dsr8 and written by make dsr8-views
[[rebuilt]]
built = "build/dsr8/views/altona_dsr.lef"
committed = "views/altona_dsr8/altona_dsr.lef"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_ss.lib"
committed = "views/altona_dsr8/altona_dsr_ss.lib"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_tt.lib"
committed = "views/altona_dsr8/altona_dsr_tt.lib"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_ff.lib"
committed = "views/altona_dsr8/altona_dsr_ff.lib"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_func.sdc"
committed = "views/altona_dsr8/altona_dsr_func.sdc"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_shift.sdc"
committed = "views/altona_dsr8/altona_dsr_shift.sdc"

[[rebuilt]]
built = "build/dsr8/views/altona_dsr_scan_chains.txt"
committed = "views/altona_dsr8/altona_dsr_scan_chains.txt"
