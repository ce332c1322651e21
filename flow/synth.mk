PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

platform_dir = build/platform/asap7_7m

# the product: release 1.0 by default, release 1.3 with PRODUCT=dsr6 (flow/dsr6.mk), the
# derivative with PRODUCT=dsr8 (flow/dsr8.mk)
flow_dir ?= build/flow
flow_config ?= flow/config.mk
flow_settings ?= flow/config.mk
synth_json ?= design.json
eco_releases ?= 1.1 1.2
flow_results = $(flow_dir)/results/asap7/altona_dsr/base
flow_reports = $(flow_dir)/reports/asap7/altona_dsr/base
flow_logs = $(flow_dir)/logs/asap7/altona_dsr/base
stamp_dir = $(flow_dir)/stamps

# The platform sets its own list, which only make's command line overrides.
# DFFHQx4 has no scan twin.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(flow_config) DONT_USE_CELLS='$(dont_use)'

# Stages hang on stamps of their inputs' content, not on the inputs' dates, since a fresh
# checkout dates every file anew while build/ is kept. The stamp rules always run and
# rewrite a stamp only when its hash changes.
stamp = $(PYTHON_EXE) scripts/stamp.py
json_files = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_files := $(call json_files,design.json)
synth_files = $(call json_files,$(synth_json))
synth_settings = DESIGN_NAME PLATFORM PLATFORM_DIR VERILOG_FILES SDC_FILE ADDITIONAL_* GDS_ALLOW_EMPTY \
  CORNER ASAP7_USE_VT ABC_* ADDER_MAP_FILE SYNTH_*

# A stage must fail on an SDC line that matches nothing, which OpenSTA reports only as a warning.
check_log = ! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(flow_logs)/$(1).log

.PHONY: platform synth eco-copies check-layers test-layers always

always:

$(stamp_dir)/platform: always
	@$(stamp) $@ --files tech/make_platform.py --text '$(FLOW_HOME)' '$(PDK_ROOT)'

$(platform_dir)/config.mk: $(stamp_dir)/platform
	$(PYTHON_EXE) tech/make_platform.py

platform: $(platform_dir)/config.mk

$(stamp_dir)/synth: $(stamp_dir)/platform $(filter-out design.json,$(synth_json)) always
	@$(stamp) $@ --files $(synth_files) constraints/func.sdc $(stamp_dir)/platform \
	  --settings $(flow_settings) --names $(synth_settings) --text 'dont_use $(dont_use)'

$(flow_dir)/1_synth.odb: $(stamp_dir)/synth | $(platform_dir)/config.mk
	$(orfs) clean_synth
	mkdir -p $(flow_dir)/reports
	/usr/bin/time -f 'synth %e s' -o $(flow_dir)/reports/time_synth.txt $(orfs) synth
	$(call check_log,1_synth)
	cp $(flow_results)/1_2_yosys.v $(flow_dir)/1_synth.v
	cp $(flow_results)/1_synth.sdc $(flow_dir)/1_synth.sdc
	cp $(flow_reports)/synth_stat.txt $(flow_dir)/synth_stat.txt
	cp $(flow_results)/1_synth.odb $@

# ECO releases: the RTL, bench and model with the release patches applied in order, in
# build/eco/RELEASE, and that copy's RTL synthesized as the base is, in its own variant.
# The netlists are the references of the gate-level patches and of the equivalence check.
eco_dir = build/eco
patches_1.1 = eco/release_1.1.patch
patches_1.2 = $(patches_1.1) eco/release_1.2.patch
eco_sources = $(rtl_files) $(wildcard tb/*.sv model/*.py) tests/misses.txt design.json

define eco_release
$$(stamp_dir)/copy_$(1): always
	@$$(stamp) $$@ --files $$(eco_sources) scripts/eco_copy.py $$(patches_$(1))

$$(eco_dir)/$(1)/design.json: $$(stamp_dir)/copy_$(1)
	$$(PYTHON_EXE) scripts/eco_copy.py --out $$(eco_dir)/$(1) $$(patches_$(1))

$$(stamp_dir)/synth_$(1): $$(eco_dir)/$(1)/design.json always
	@$$(stamp) $$@ --files $$(addprefix $$(eco_dir)/$(1)/,$$(rtl_files)) constraints/func.sdc $$(stamp_dir)/platform \
	  --settings flow/config.mk --names $$(synth_settings) --text 'dont_use $$(dont_use)'

$$(flow_dir)/1_synth_$(1).v: $$(stamp_dir)/synth_$(1) | $$(platform_dir)/config.mk
	$$(orfs) FLOW_VARIANT=$(1) clean_synth
	mkdir -p $$(flow_dir)/reports
	/usr/bin/time -f 'synth_$(1) %e s' -o $$(flow_dir)/reports/time_synth_$(1).txt \
	  $$(orfs) FLOW_VARIANT=$(1) VERILOG_FILES='$$(addprefix $$(CURDIR)/$$(eco_dir)/$(1)/,$$(rtl_files))' synth
	! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $$(flow_dir)/logs/asap7/altona_dsr/$(1)/1_synth.log
	cp $$(flow_dir)/reports/asap7/altona_dsr/$(1)/synth_stat.txt $$(flow_dir)/synth_stat_$(1).txt
	cp $$(flow_dir)/results/asap7/altona_dsr/$(1)/1_2_yosys.v $$@
endef

$(foreach release,$(eco_releases),$(eval $(call eco_release,$(release))))

# Release 1.3 (six bins) and the eight-bin derivative are laid out from copies of their own:
# release 1.2's copy with the 1.3 patch, and that with the derivative's patch.
patches_dsr6 = $(patches_1.2) eco/release_1.3.patch eco/release_1.4.patch
patches_dsr8 = $(patches_dsr6) dsr8/altona_dsr8.patch

define product_copy
build/$(1)/copy.stamp: always
	@$$(stamp) $$@ --files $$(eco_sources) scripts/eco_copy.py $$(patches_$(1))

build/$(1)/copy/design.json: build/$(1)/copy.stamp
	$$(PYTHON_EXE) scripts/eco_copy.py --out build/$(1)/copy $$(patches_$(1))
endef

$(foreach product,dsr6 dsr8,$(eval $(call product_copy,$(product))))

eco-copies: $(foreach release,$(eco_releases),$(eco_dir)/$(release)/design.json)

synth: $(flow_dir)/1_synth.odb $(foreach release,$(eco_releases),$(flow_dir)/1_synth_$(release).v)

check-layers: platform
	$(PYTHON_EXE) tech/check_layers.py $(GDS)

test-layers: platform
	$(PYTHON_EXE) tests/test_check_layers.py
