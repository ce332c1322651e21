# clock tree
export MACRO_CLOCK_PINS = rclk wclk
export CTS_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_AXI_TOLERANCE = 15
# macro clock taps, in tree buffers above the leaf level
export CTS_MACRO_LEVELS = 2
# layers on which the trunk nets keep double spacing
export CTS_TRUNK_LAYERS = M4 M5 M6 M7
export CTS_REPAIR_PASSES = 5

# repair margins in ps, SLVT share in percent of the logic cells
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
# electrical repair aims this many percent under the slew and capacitance limits, for the
# change from the placement and global-route estimates to extraction
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
export SLVT_LIMIT = 32

# routing; hold margins in ps on the global routes, the crossing margin on top of the SDC's
export ROUTE_HOLD_MARGIN = 12
export HOLD_CROSSING_MARGIN = 8
export HOLD_MACRO_MARGIN = 6
export ROUTE_HOLD_LIMIT = 8
export ROUTE_REPAIR_PASSES = 3
export ROUTE_SETUP_LIMIT = 0
export ROUTE_THREADS = 8
export ROUTE_END_ITERATION = 64
# a repair of the router's last violations (flow/route_repair.tcl): the nets of the cells
# within this many um of each are routed again
export ROUTE_REPAIR_WINDOW = 3

# ECO on the extracted routed block: hold margin in ps, more between the clocks, rounds
export ECO_HOLD_MARGIN = 4
export ECO_CROSSING_MARGIN = 2
export ECO_ROUNDS = 2
# attempts of a patch stage, each routing again the nets of the pins that the router found
# without an access point in the attempts before
PATCH_ATTEMPTS = 6

# fill
export FINAL_FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# the database that the views and the sign-off of the ECO configuration read
release_stage ?= 5_patch12

.PHONY: cts route eco patch final gds base-gds print-release-stage

cts: $(flow_dir)/4_cts.odb

route: $(flow_dir)/5_route.odb

eco: $(flow_dir)/5_eco.odb

patch: $(flow_dir)/$(release_stage).odb

final gds: $(flow_dir)/6_final.gds

base-gds: $(flow_dir)/6_base.gds

backend_stamp = $(stamp) $@ --scripts $(1) --files $(2) $(stamp_dir)/platform \
	--settings flow/backend.mk --text 'dont_use $(dont_use)'

$(stamp_dir)/cts: $(flow_dir)/3_place.odb $(stamp_dir)/platform always
	@$(call backend_stamp,flow/cts.tcl flow/corners.tcl flow/scan_reorder.tcl flow/hold_classes.tcl,constraints/func.sdc $<)

$(stamp_dir)/route: $(flow_dir)/4_cts.odb $(stamp_dir)/platform always
	@$(call backend_stamp,flow/route.tcl flow/corners.tcl flow/hold_classes.tcl $(route_repair),constraints/func.sdc $<)

$(stamp_dir)/eco: $(flow_dir)/5_route.odb $(stamp_dir)/platform always
	@$(call backend_stamp,flow/eco.tcl flow/corners.tcl flow/hold_classes.tcl scripts/patch_attempts.sh,constraints/func.sdc $< $(flow_dir)/5_route.spef)

# functional ECOs, each a gate-level patch that two syntheses give, applied to the routed
# and extracted block of the release before it
patch_1.1 = eco/fix_d3_d4.tcl
start_1.1 = 5_eco
chains_1.1 = $(flow_dir)/reports/scan_chains_cts.txt
synth_before_1.1 = $(flow_dir)/1_synth.v
instances_1.1 = u_grad=dsr_grad\$$altona_dsr.u_grad u_pass2=dsr_rs_col\$$altona_dsr.u_pass2

patch_1.2 = eco/fix_d5_d7.tcl
start_1.2 = 5_patch11
chains_1.2 = $(flow_dir)/reports/scan_chains_5_patch11.txt
synth_before_1.2 = $(flow_dir)/1_layout_1.1.v
stem_1.2 = eco12
# old nets are reused only where their cones have the new nets' structure (scripts/eco_patch.py)
reuse_1.2 = structure
instances_1.2 = u_peak=dsr_peak\$$altona_dsr.u_peak u_pass2=dsr_rs_col\$$altona_dsr.u_pass2

# Release 1.1's layout as a netlist with the layout's names: 1.0's synthesis with the 1.1 patch
# applied to the modules that the 1.2 patch edits, the other modules from 1.1's synthesis.
# It must have the function of 1.1's synthesis, or it is removed.
$(flow_dir)/1_layout_1.1.v: $(flow_dir)/1_synth.v $(patch_1.1) $(flow_dir)/1_synth_1.1.v scripts/patch_netlist.py \
  scripts/eco_patch.py | $(platform_dir)/config.mk
	$(PYTHON_EXE) scripts/patch_netlist.py $(flow_dir)/1_synth.v $(patch_1.1) $(flow_dir)/1_synth_1.1.v \
	  --liberty $(platform_dir)/lib/NLDM $(addprefix --instance ,$(instances_1.2)) -o $@
	$(PYTHON_EXE) scripts/eco_patch.py $@ $(flow_dir)/1_synth_1.1.v --liberty $(platform_dir)/lib/NLDM \
	  $(addprefix --instance ,$(instances_1.2)) -o $(flow_dir)/reports/layout_1.1_against_synth.tcl || { rm -f $@; exit 1; }
	! grep '^patch_' $(flow_dir)/reports/layout_1.1_against_synth.tcl || \
	  { echo "$@ differs in function from 1.1's synthesis"; rm -f $@; exit 1; }

print-release-stage:
	@echo $(release_stage)

define eco_stage
$$(flow_dir)/eco_patch_$(1).tcl: $$(synth_before_$(1)) $$(flow_dir)/1_synth_$(1).v scripts/eco_patch.py | $$(platform_dir)/config.mk
	$$(PYTHON_EXE) scripts/eco_patch.py $$(synth_before_$(1)) $$(flow_dir)/1_synth_$(1).v --liberty $$(platform_dir)/lib/NLDM \
	  $$(addprefix --instance ,$$(instances_$(1))) --stem $$(or $$(stem_$(1)),eco) $$(if $$(reuse_$(1)),--reuse $$(reuse_$(1))) -o $$@
	diff -u $$(patch_$(1)) $$@ || { echo "$$(patch_$(1)) is not the patch that the two syntheses give"; rm -f $$@; exit 1; }

$$(stamp_dir)/patch_$(1): $$(flow_dir)/$$(start_$(1)).odb $$(flow_dir)/eco_patch_$(1).tcl $$(stamp_dir)/platform always
	@$$(call backend_stamp,flow/patch.tcl flow/corners.tcl scripts/patch_attempts.sh,constraints/func.sdc $$< $$(flow_dir)/$$(start_$(1)).spef \
	  $$(chains_$(1)) $$(patch_$(1))) 'start $$(start_$(1))'

$$(flow_dir)/5_patch$(subst .,,$(1)).odb: $$(stamp_dir)/patch_$(1)
	scripts/patch_attempts.sh $$(flow_logs)/5_patch$(subst .,,$(1)).log $$(flow_dir)/5_patch$(subst .,,$(1))_access.txt \
	  $$(PATCH_ATTEMPTS) $$(MAKE) --no-print-directory patch-attempt-$(1)

.PHONY: patch-attempt-$(1)
patch-attempt-$(1):
	$$(call pnr_run,flow/patch.tcl,5_patch$(subst .,,$(1)), \
	  PATCH_FILE=$$(CURDIR)/$$(patch_$(1)) PATCH_START=$$(start_$(1)) PATCH_STAGE=5_patch$(subst .,,$(1)) \
	  PATCH_CHAINS=$$(CURDIR)/$$(chains_$(1)) PATCH_ACCESS_PINS=$$(CURDIR)/$$(flow_dir)/5_patch$(subst .,,$(1))_access.txt)
endef

$(foreach release,$(eco_releases),$(eval $(call eco_stage,$(release))))

$(stamp_dir)/final: $(flow_dir)/$(release_stage).odb $(stamp_dir)/platform always
	@$(call backend_stamp,flow/finish.tcl,$<) 'start $(release_stage)'

# release 1.0's own fill and stream, for the sign-off of the frozen design
$(stamp_dir)/final_base: $(flow_dir)/5_eco.odb $(stamp_dir)/platform always
	@$(call backend_stamp,flow/finish.tcl,$<) 'start 5_eco'

$(flow_dir)/4_cts.odb: $(stamp_dir)/cts
	$(call pnr_run,flow/cts.tcl,4_cts)

# With route_repair set, a routing stage that ends with violations is followed by a repair,
# in attempts as a patch stage is.
$(flow_dir)/5_route.odb: $(stamp_dir)/route
	$(if $(route_repair),rm -f $(flow_dir)/5_route_failed.odb $(flow_dir)/5_route_access.txt)
	$(call pnr_run,flow/route.tcl,5_route)$(if $(route_repair), || { test -f $(flow_dir)/5_route_failed.odb && \
	  scripts/patch_attempts.sh $(flow_logs)/5_route_repair.log $(flow_dir)/5_route_access.txt \
	  $(PATCH_ATTEMPTS) $(MAKE) --no-print-directory route-repair-attempt; })

.PHONY: route-repair-attempt
route-repair-attempt:
	$(call pnr_run,$(route_repair),5_route_repair,ROUTE_REPAIR_ACCESS_PINS=$(CURDIR)/$(flow_dir)/5_route_access.txt)

# in attempts, as a patch stage is, since the router can stop at a pin without an access point
$(flow_dir)/5_eco.odb: $(stamp_dir)/eco
	scripts/patch_attempts.sh $(flow_logs)/5_eco.log $(flow_dir)/5_eco_access.txt \
	  $(PATCH_ATTEMPTS) $(MAKE) --no-print-directory eco-attempt

.PHONY: eco-attempt
eco-attempt:
	$(call pnr_run,flow/eco.tcl,5_eco,ECO_ACCESS_PINS=$(CURDIR)/$(flow_dir)/5_eco_access.txt)

# The layer check runs on the stream, and a GDS that fails it is removed.
$(flow_dir)/6_final.gds: $(stamp_dir)/final
	$(call pnr_run,flow/finish.tcl,6_final,FINAL_START=$(release_stage) FINAL_STAGE=6_final)
	$(PYTHON_EXE) tech/check_layers.py $@ || { rm -f $@; exit 1; }

$(flow_dir)/6_base.gds: $(stamp_dir)/final_base
	$(call pnr_run,flow/finish.tcl,6_base,FINAL_START=5_eco FINAL_STAGE=6_base)
	$(PYTHON_EXE) tech/check_layers.py $@ || { rm -f $@; exit 1; }

$(flow_dir)/6_base.odb: $(flow_dir)/6_base.gds

$(flow_dir)/6_final.odb $(flow_dir)/6_final.v: $(flow_dir)/6_final.gds
