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

# outline fixed at the derivative's RTL freeze: the 1.6:1 die that 50% starting utilization
# gave (191.376 x 120.960 um, run d8a)
[[goal]]
figure = "die_area_um2"
max = 23149
