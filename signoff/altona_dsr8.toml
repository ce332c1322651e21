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

