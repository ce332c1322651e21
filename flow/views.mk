# Hand-off views, written from VIEWS_DB into VIEWS_DIR. A copy of an earlier database can
# stand in while the final one is built, for example
#   make views VIEWS_DB=build/copies/5_route.odb VIEWS_DIR=build/views_route
# Each stage is one openroad session of VIEWS_THREADS threads, and make -j runs several.
# VIEWS_PARASITICS = placement estimates the wires of a database that is not routed yet. It
# serves only to try the scripts, and no view that is handed off may come from it.
VIEWS_DB ?= $(flow_dir)/6_final.odb
VIEWS_DIR ?= build/views
VIEWS_PARASITICS ?= extraction
VIEWS_THREADS ?= 4
# the chains as the layout's last stage traced them
release_chains ?= $(flow_dir)/reports/scan_chains_$(release_stage).txt

views_corners = ss tt ff
views_modes = func shift
views_work = $(abspath $(VIEWS_DIR))/work
views_logs = $(views_work)/logs/asap7/altona_dsr/base
views_stamps = $(VIEWS_DIR)/stamps
views_reports = $(VIEWS_DIR)/reports
views_checks = $(VIEWS_DIR)/checks

# The stages run as the others do, with their ORFS work folder, logs included, moved under
# VIEWS_DIR so that nothing is written into the flow's own folder.
views_run = mkdir -p $(views_reports) && /usr/bin/time -f '$(2) %e s' -o $(views_reports)/time_$(2).txt \
	$(orfs) run WORK_HOME=$(views_work) NUM_CORES=$(VIEWS_THREADS) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
	VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) $(3) \
	&& ! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(views_logs)/$(2).log

views_stamp = $(stamp) $@ --scripts $(1) flow/views_common.tcl --files $(VIEWS_DB) tech/make_platform.py $(2) \
	--settings $(flow_settings) --names ASAP7_USE_VT ADDITIONAL_* --text '$(FLOW_HOME)' '$(PDK_ROOT)' $(3)

views_libs = $(foreach corner,$(views_corners),$(VIEWS_DIR)/altona_dsr_$(corner).lib)
views_spefs = $(foreach corner,$(views_corners),$(VIEWS_DIR)/altona_dsr_$(corner).spef)
views_sdcs = $(foreach mode,$(views_modes),$(VIEWS_DIR)/altona_dsr_$(mode).sdc)
views_timing = $(foreach mode,$(views_modes),$(foreach corner,$(views_corners),$(views_reports)/timing_$(mode)_$(corner).txt))

.PHONY: views $(addprefix views-,$(views_corners)) check-abstract test-abstract

views: $(VIEWS_DIR)/altona_dsr.lef $(VIEWS_DIR)/altona_dsr.v $(views_libs) $(views_spefs) $(views_sdcs) \
	$(views_timing) $(views_reports)/power_func_tt.txt $(VIEWS_DIR)/altona_dsr_scan_chains.txt

# scan chains as the last stage that traced them left them
$(VIEWS_DIR)/altona_dsr_scan_chains.txt: $(VIEWS_DB)
	mkdir -p $(VIEWS_DIR)
	cp $(release_chains) $@

# one corner alone: its Liberty, parasitics and timing reports
$(foreach corner,$(views_corners),$(eval views-$(corner): $(VIEWS_DIR)/altona_dsr_$(corner).lib \
	$(VIEWS_DIR)/altona_dsr_$(corner).spef $(foreach mode,$(views_modes),$(views_reports)/timing_$(mode)_$(corner).txt)))

# abstract
$(views_stamps)/lef: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_lef.tcl)

$(VIEWS_DIR)/altona_dsr.lef: $(views_stamps)/lef
	$(call views_run,flow/views_lef.tcl,views_lef)

# netlist
$(views_stamps)/netlist: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_netlist.tcl)

$(VIEWS_DIR)/altona_dsr.v: $(views_stamps)/netlist
	$(call views_run,flow/views_netlist.tcl,views_netlist)

# parasitics
# The kit has one set of RC rules, so the three corners read one extraction.
$(views_stamps)/extract: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_extract.tcl,,'parasitics $(VIEWS_PARASITICS)')

$(VIEWS_DIR)/altona_dsr.spef: $(views_stamps)/extract
	$(call views_run,flow/views_extract.tcl,views_extract,VIEWS_PARASITICS=$(VIEWS_PARASITICS))

$(views_spefs): $(VIEWS_DIR)/altona_dsr_%.spef: $(VIEWS_DIR)/altona_dsr.spef
	cp $< $@

# Liberty
# write_timing_model counts an input's driving cell into each of its arcs. It means to leave
# the outside load out of the output arcs, but a load that the session has timed once stays
# until the parasitics are read again, so the SDC's 10 fF came into every clock-to-output
# delay and the top's own load was then added to it. The model is written from a copy of the
# functional constraints without either, and without the case analysis on scan_en, so that
# the model also carries the arcs of scan_en and the scan ports.
model_sdc_left_out = ^(set_driving_cell|set_load|set_case_analysis)[[:space:]]

$(views_stamps)/model_sdc: always
	@$(stamp) $@ --files constraints/func.sdc --text 'left out $(model_sdc_left_out)'

$(VIEWS_DIR)/func_model.sdc: $(views_stamps)/model_sdc
	grep -c -E '$(model_sdc_left_out)' constraints/func.sdc | grep -qx 3
	grep -v -E '$(model_sdc_left_out)' constraints/func.sdc > $@

$(views_stamps)/liberty_%: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_liberty.tcl)

$(views_libs): $(VIEWS_DIR)/altona_dsr_%.lib: $(views_stamps)/liberty_% $(VIEWS_DIR)/func_model.sdc \
	$(VIEWS_DIR)/altona_dsr_%.spef
	$(call views_run,flow/views_liberty.tcl,views_liberty_$*,VIEWS_CORNER=$* \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR))/func_model.sdc)

# constraints as the top level reads them
$(views_stamps)/sdc_%: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_sdc.tcl,constraints/$*.sdc)

$(views_sdcs): $(VIEWS_DIR)/altona_dsr_%.sdc: $(views_stamps)/sdc_% $(views_spefs)
	$(call views_run,flow/views_sdc.tcl,views_sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$(CURDIR)/constraints/$*.sdc)

# timing in each mode and corner, power in the functional mode at TT
define views_timing_rule
$(views_stamps)/timing_$(1)_$(2): $(VIEWS_DB) always
	@$$(call views_stamp,flow/views_timing.tcl,constraints/$(1).sdc)

$(views_reports)/timing_$(1)_$(2).txt: $(views_stamps)/timing_$(1)_$(2) $(VIEWS_DIR)/altona_dsr_$(2).spef
	$$(call views_run,flow/views_timing.tcl,views_timing_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
	  VIEWS_SDC=$(CURDIR)/constraints/$(1).sdc)
endef
$(foreach mode,$(views_modes),$(foreach corner,$(views_corners),$(eval $(call views_timing_rule,$(mode),$(corner)))))

$(views_stamps)/power: $(VIEWS_DB) always
	@$(call views_stamp,flow/views_power.tcl,constraints/func.sdc)

$(views_reports)/power_func_tt.txt: $(views_stamps)/power $(VIEWS_DIR)/altona_dsr_tt.spef
	$(call views_run,flow/views_power.tcl,views_power,VIEWS_SDC=$(CURDIR)/constraints/func.sdc)

# own check of the abstract
# The flat timing is taken from the hand-off netlist and parasitics, with the constraints
# that the model was written from.
check_abstract = $(PYTHON_EXE) scripts/check_abstract.py
views_flat = $(foreach corner,$(views_corners),$(views_checks)/flat_$(corner).txt)

$(views_stamps)/layout: $(VIEWS_DB) always
	@$(call views_stamp,scripts/abstract_ports.tcl)

$(views_checks)/layout.txt: $(views_stamps)/layout
	mkdir -p $(views_checks)
	$(call views_run,scripts/abstract_ports.tcl,abstract_layout,CHECK_PART=layout CHECK_OUT=$(abspath $@))

$(views_stamps)/flat: always
	@$(stamp) $@ --scripts scripts/abstract_ports.tcl flow/views_common.tcl

$(views_flat): $(views_checks)/flat_%.txt: $(views_stamps)/flat $(VIEWS_DIR)/altona_dsr.v \
	$(VIEWS_DIR)/altona_dsr_%.spef $(VIEWS_DIR)/func_model.sdc
	mkdir -p $(views_checks)
	$(call views_run,scripts/abstract_ports.tcl,abstract_timing_$*,CHECK_PART=timing CHECK_CORNER=$* \
	  CHECK_NETLIST=$(abspath $(VIEWS_DIR))/altona_dsr.v CHECK_SPEF=$(abspath $(VIEWS_DIR))/altona_dsr_$*.spef \
	  CHECK_SDC=$(abspath $(VIEWS_DIR))/func_model.sdc CHECK_OUT=$(abspath $@))

check-abstract: $(VIEWS_DIR)/altona_dsr.lef $(views_checks)/layout.txt $(views_libs) $(views_flat)
	$(check_abstract) --lef $(VIEWS_DIR)/altona_dsr.lef $(views_checks)/layout.txt \
	  $(foreach corner,$(views_corners),--timing $(VIEWS_DIR)/altona_dsr_$(corner).lib $(views_checks)/flat_$(corner).txt)

# The check must miss on the FF model compared with flat timing at SS, and on an abstract
# with the pin pi_data[0] moved 1 um north.
test-abstract: $(VIEWS_DIR)/altona_dsr.lef $(views_checks)/layout.txt $(VIEWS_DIR)/altona_dsr_ff.lib $(views_checks)/flat_ss.txt
	$(call expect_miss,$(check_abstract) --timing $(VIEWS_DIR)/altona_dsr_ff.lib $(views_checks)/flat_ss.txt)
	awk '/^  PIN pi_data\[0\]$$/ { found = 1 } found && $$1 == "RECT" { $$3 += 1; $$5 += 1; found = 0 } { print }' \
	  $(VIEWS_DIR)/altona_dsr.lef > $(views_checks)/pin_moved.lef
	! cmp -s $(VIEWS_DIR)/altona_dsr.lef $(views_checks)/pin_moved.lef
	$(call expect_miss,$(check_abstract) --lef $(views_checks)/pin_moved.lef $(views_checks)/layout.txt)
