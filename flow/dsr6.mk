# Release 1.3 (level altona_dsr, six bins): release 1.2's copy with the 1.3 patch, synthesized
# and laid out from scratch in build/dsr6 by the same stages as release 1.0.
flow_dir = build/dsr6/flow
flow_config = flow/config6.mk
flow_settings = flow/config.mk flow/config6.mk
synth_json = build/dsr6/copy/design.json
eco_releases =
release_stage = 5_eco
checks_dir = build/dsr6/ownchecks
power_toml = signoff/altona_dsr.power.toml
IR_FINAL_DB = build/dsr6/flow/6_final.odb
IR_FINAL_SPEF = build/signoff/altona_dsr6/parasitics/TT.spef
route_repair = flow/route_repair.tcl
# views: the chains are those that the clock tree stage reordered, which no later stage changes
VIEWS_DIR = build/dsr6/views
release_chains = $(flow_dir)/reports/scan_chains_cts.txt
