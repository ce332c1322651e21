PYTHON_EXE ?= python3
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

platform_dir = build/platform/asap7_7m
flow_dir = build/flow
flow_results = $(flow_dir)/results/asap7/altona_dsr/base
flow_reports = $(flow_dir)/reports/asap7/altona_dsr/base
flow_logs = $(flow_dir)/logs/asap7/altona_dsr/base
stamp_dir = $(flow_dir)/stamps

# The platform sets its own list, which only make's command line overrides.
# DFFHQx4 has no scan twin.
dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk DONT_USE_CELLS='$(dont_use)'

# Stages hang on stamps of their inputs' content, not on the inputs' dates, since a fresh
# checkout dates every file anew while build/ is kept. The stamp rules always run and
# rewrite a stamp only when its hash changes.
stamp = $(PYTHON_EXE) scripts/stamp.py
rtl_files := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
synth_settings = DESIGN_NAME PLATFORM PLATFORM_DIR VERILOG_FILES SDC_FILE ADDITIONAL_* GDS_ALLOW_EMPTY \
  CORNER ASAP7_USE_VT ABC_* ADDER_MAP_FILE SYNTH_*

# A stage must fail on an SDC line that matches nothing, which OpenSTA reports only as a warning.
check_log = ! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(flow_logs)/$(1).log

.PHONY: platform synth check-layers test-layers always

always:

$(stamp_dir)/platform: always
	@$(stamp) $@ --files tech/make_platform.py --text '$(FLOW_HOME)' '$(PDK_ROOT)'

$(platform_dir)/config.mk: $(stamp_dir)/platform
	$(PYTHON_EXE) tech/make_platform.py

platform: $(platform_dir)/config.mk

# The layout is release 1.0's, and the RTL has changed since by an ECO, so the base
# stages start from 1.0's synthesis netlist, kept in eco/. The current RTL is synthesized
# too, as the reference of the ECO and of the equivalence check.
base_netlist = eco/altona_dsr_1.0_synth.v.gz
fix_results = $(flow_dir)/results/asap7/altona_dsr/fix
fix_reports = $(flow_dir)/reports/asap7/altona_dsr/fix

$(stamp_dir)/synth: $(stamp_dir)/platform always
	@$(stamp) $@ --files $(base_netlist) constraints/func.sdc $(stamp_dir)/platform \
	  --settings flow/config.mk --names $(synth_settings) --text 'dont_use $(dont_use)'

$(flow_dir)/1_synth.odb: $(stamp_dir)/synth | $(platform_dir)/config.mk
	$(orfs) clean_synth
	mkdir -p $(flow_dir)/reports $(flow_results)
	gunzip -c $(base_netlist) > $(flow_results)/1_2_yosys.v
	cp constraints/func.sdc $(flow_results)/1_2_yosys.sdc
	/usr/bin/time -f 'synth %e s' -o $(flow_dir)/reports/time_synth.txt $(orfs) do-1_synth
	$(call check_log,1_synth)
	cp $(flow_results)/1_2_yosys.v $(flow_dir)/1_synth.v
	cp $(flow_results)/1_synth.sdc $(flow_dir)/1_synth.sdc
	cp $(flow_results)/1_synth.odb $@

$(stamp_dir)/synth_fix: $(stamp_dir)/platform always
	@$(stamp) $@ --files $(rtl_files) constraints/func.sdc $(stamp_dir)/platform \
	  --settings flow/config.mk --names $(synth_settings) --text 'dont_use $(dont_use)'

$(flow_dir)/1_synth_fix.v: $(stamp_dir)/synth_fix | $(platform_dir)/config.mk
	$(orfs) FLOW_VARIANT=fix clean_synth
	mkdir -p $(flow_dir)/reports
	/usr/bin/time -f 'synth_fix %e s' -o $(flow_dir)/reports/time_synth_fix.txt $(orfs) FLOW_VARIANT=fix synth
	! grep -H -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(flow_dir)/logs/asap7/altona_dsr/fix/1_synth.log
	cp $(fix_reports)/synth_stat.txt $(flow_dir)/synth_stat.txt
	cp $(fix_results)/1_2_yosys.v $@

synth: $(flow_dir)/1_synth.odb $(flow_dir)/1_synth_fix.v

check-layers: platform
	$(PYTHON_EXE) tech/check_layers.py $(GDS)

test-layers: platform
	$(PYTHON_EXE) tests/test_check_layers.py
