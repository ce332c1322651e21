# The eight-bin derivative (level altona_dsr8): release 1.3's copy with its own patch,
# synthesized and laid out from scratch in build/dsr8 by the same stages as release 1.0.
flow_dir = build/dsr8/flow
flow_config = flow/config8.mk
flow_settings = flow/config.mk flow/config8.mk
synth_json = build/dsr8/copy/design.json
eco_releases =
release_stage = 5_eco
checks_dir = build/dsr8/ownchecks
power_toml = signoff/altona_dsr8.power.toml
IR_FINAL_DB = build/dsr8/flow/6_final.odb
IR_FINAL_SPEF = build/signoff/altona_dsr8/parasitics/TT.spef
route_repair = flow/route_repair.tcl
# views: the derivative's cell keeps the top module's name, altona_dsr; its chains are those
# that the clock tree stage reordered, which no later stage changes
VIEWS_DIR = build/dsr8/views
release_chains = $(flow_dir)/reports/scan_chains_cts.txt
