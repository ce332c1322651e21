include = ["signoff/altona_dsr.limits.toml", "signoff/altona_dsr.power.toml", "signoff/altona_dsr.block.toml"]
design = "design.json"

# a flat block of 50,000 cells: every tool gets three times its default time
patience = 3

# -D flow=FOLDER judges a copy of the results, so that a new flow run cannot change them under it
[vars]
flow = "build/flow"

# Release 1.0 as frozen: the locked RTL, its synthesis and its routed block with fill. Later
# releases are ECOs on this layout, signed off by signoff/altona_dsr_eco.toml, which also
# compares the hand-off views.
[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_base.odb"
gds = "$flow/6_base.gds"
