pnr_run = mkdir -p $(flow_dir)/reports && /usr/bin/time -f '$(2) %e s' -o $(flow_dir)/reports/time_$(2).txt \
	$(orfs) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) && $(call check_log,$(2))
target_report = $(call pnr_run,scripts/target_report.tcl,targets_$(1), \
	TARGET_DB=$(CURDIR)/$(flow_dir)/$(1).odb TARGET_REPORT=$(CURDIR)/$(flow_dir)/reports/targets_$(1).txt)

# stage stamp: the stage's scripts, the settings they read, the constraints and the database before it
stage_stamp = $(stamp) $@ --scripts $(1) flow/common.tcl --files constraints/func.sdc $(2) $(stamp_dir)/platform \
	--settings $(flow_settings) --names $(3) --text 'dont_use $(dont_use)'

.PHONY: floorplan place check-targets test-targets

floorplan: $(flow_dir)/2_pdn.odb

place: $(flow_dir)/3_place.odb

$(stamp_dir)/floorplan: $(flow_dir)/1_synth.odb always
	@$(call stage_stamp,flow/floorplan.tcl,$<,FLOOR_*)

$(stamp_dir)/scan: $(flow_dir)/2_floorplan.odb always
	@$(call stage_stamp,flow/scan_replace.tcl,$<)

$(stamp_dir)/pdn: $(flow_dir)/2_scan.odb always
	@$(call stage_stamp,flow/pdn.tcl,$<,PDN_*)

$(stamp_dir)/place: $(flow_dir)/2_pdn.odb always
	@$(call stage_stamp,flow/place.tcl flow/scan_stitch.tcl,$<,PLACE_* SCAN_*)

$(flow_dir)/2_floorplan.odb: $(stamp_dir)/floorplan
	$(call pnr_run,flow/floorplan.tcl,2_floorplan)

$(flow_dir)/2_scan.odb: $(stamp_dir)/scan
	$(call pnr_run,flow/scan_replace.tcl,2_scan)

$(flow_dir)/2_pdn.odb: $(stamp_dir)/pdn
	$(call pnr_run,flow/pdn.tcl,2_pdn)

$(flow_dir)/3_place.odb: $(stamp_dir)/place
	$(call pnr_run,flow/place.tcl,3_place)

check-targets: $(flow_dir)/3_place.odb
	$(call target_report,2_floorplan)
	$(call target_report,3_place)
	$(call pnr_run,scripts/ir_drop.tcl,ir)
	$(PYTHON_EXE) scripts/check_targets.py --settings $(flow_settings) $(platform_dir)/config.mk \
	  --floorplan $(flow_dir)/reports/targets_2_floorplan.txt --place $(flow_dir)/reports/targets_3_place.txt \
	  --ir $(flow_dir)/reports/ir_drop.txt

# The check must fail on a top layer above M7, on a chain of 401 flops, on a scan port 150 um
# from its chain, on a bank whose pins
# face away from its channel and on a clock pin outside the south-row gap.
test-targets:
	mkdir -p $(flow_dir)/checks
	sed 's/^export PDN_M7_PITCH.*/&\nexport MAX_ROUTING_LAYER = M8/' flow/config.mk > $(flow_dir)/checks/m8.mk
	! $(PYTHON_EXE) scripts/check_targets.py --settings $(flow_dir)/checks/m8.mk
	sed 's/^chain 0 [0-9]* /chain 0 401 /' $(flow_dir)/reports/targets_3_place.txt > $(flow_dir)/checks/chain401.txt
	! $(PYTHON_EXE) scripts/check_targets.py --place $(flow_dir)/checks/chain401.txt
	sed '0,/^scan_port_net /s/^scan_port_net \([^ ]*\) .*/scan_port_net \1 150.0/' $(flow_dir)/reports/targets_3_place.txt > $(flow_dir)/checks/scan_port_far.txt
	! $(PYTHON_EXE) scripts/check_targets.py --place $(flow_dir)/checks/scan_port_far.txt
	sed 's/^\(macro VB1 .*\) west$$/\1 east/' $(flow_dir)/reports/targets_2_floorplan.txt > $(flow_dir)/checks/bank_away.txt
	! $(PYTHON_EXE) scripts/check_targets.py --floorplan $(flow_dir)/checks/bank_away.txt
	sed 's/^pin clk south [0-9.]* /pin clk south 3.000 /' $(flow_dir)/reports/targets_2_floorplan.txt > $(flow_dir)/checks/clock_pin.txt
	! $(PYTHON_EXE) scripts/check_targets.py --floorplan $(flow_dir)/checks/clock_pin.txt

# sign-off feed points, from the lattice that the drop estimate of check-targets used
power_toml ?= signoff/altona_dsr.power.toml
.PHONY: power-sources
power-sources:
	$(PYTHON_EXE) scripts/power_sources.py $(flow_dir)/reports/power_sources.txt $(power_toml)

# pictures for the run records: the layout and the cell density of a database
PICTURE_DB ?= $(flow_dir)/6_final.odb
picture_dir = $(flow_dir)/pictures
.PHONY: pictures
pictures:
	mkdir -p $(picture_dir)
	PICTURE_DB=$(PICTURE_DB) PICTURE_WIDTH=1000 PICTURE_FILE=$(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/pictures.tcl
	PICTURE_DB=$(PICTURE_DB) DENSITY_BIN=2.0 DENSITY_FILE=$(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_density.txt \
	  openroad -no_init -exit scripts/density_map.tcl
	$(PYTHON_EXE) scripts/density_png.py --scale 10 $(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_density.txt \
	  $(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_density.png
	$(PYTHON_EXE) scripts/shrink_png.py $(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_layout.png \
	  $(picture_dir)/$(basename $(notdir $(PICTURE_DB)))_small.png --step 2

# static drop of the final block for each rail, with a drop map, at the typical corner
IR_FINAL_DB ?= $(flow_dir)/6_final.odb
IR_FINAL_SPEF ?= build/views/altona_dsr.spef
die_size = $(shell awk '$$1 == "die" { print "--width", $$4 - $$2, "--height", $$5 - $$3 }' $(flow_dir)/reports/targets_2_floorplan.txt)
ir_dir = $(flow_dir)/ir_final
.PHONY: ir-report
ir-report:
	mkdir -p $(ir_dir)
	$(call pnr_run,scripts/ir_drop.tcl,ir_final,IR_DB=$(CURDIR)/$(IR_FINAL_DB) IR_SPEF=$(CURDIR)/$(IR_FINAL_SPEF) IR_OUT=$(CURDIR)/$(ir_dir))
	for rail in VDD VSS; do \
	  $(PYTHON_EXE) scripts/drop_png.py $(ir_dir)/ir/$${rail}_fed.csv $(ir_dir)/$${rail}_drop.png \
	    --rail $$([ $$rail = VDD ] && echo 0.70 || echo 0.0) --limit 0.014 $(die_size) --scale 4 || exit 1; \
	done
