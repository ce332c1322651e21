PYTHON_EXE ?= python3
flow_dir ?= build/flow
checks_dir ?= build/ownchecks

# the placed database by default; CHECK_DB=build/flow/6_final.odb for the final one
CHECK_DB ?= $(flow_dir)/3_place.odb
SCAN_REPORT ?= $(flow_dir)/reports/scan_chains.txt
SLVT_LIMIT ?= 32

scan_flush = $(PYTHON_EXE) scripts/scan_flush.py --netlist $(CHECK_DB) --chains $(SCAN_REPORT)
reset_xcheck = $(PYTHON_EXE) scripts/reset_xcheck.py --netlist $(CHECK_DB)
vt_mix = $(PYTHON_EXE) scripts/vt_mix.py

# A self-test passes only on exit status 1, a miss, since status 2 means that the check could not run.
expect_miss = $(1); status=$$?; test $$status -eq 1 || { echo "expected a miss, exit status $$status"; exit 1; }

.PHONY: scan-flush reset-xcheck vt-mix test-own-checks

scan-flush:
	$(scan_flush) --work $(checks_dir)/scan_flush

reset-xcheck:
	$(reset_xcheck) --work $(checks_dir)/reset_xcheck

vt-mix:
	$(vt_mix) $(CHECK_DB) --limit $(SLVT_LIMIT) --work $(checks_dir)/vt_mix

# Each check must miss on a scratch copy of its input: a chain cut in its middle, the scan
# inputs of two chains of one length swapped, s_axi_bvalid without its reset, and an SLVT
# share above the limit, once from a lowered limit and once from a master list in which
# every LVT cell is listed as SLVT.
test-own-checks:
	$(call expect_miss,$(scan_flush) --work $(checks_dir)/test_cut --break cut)
	$(call expect_miss,$(scan_flush) --work $(checks_dir)/test_swap --break swap)
	$(call expect_miss,$(reset_xcheck) --work $(checks_dir)/test_reset --break s_axi_bvalid)
	$(call expect_miss,$(vt_mix) $(CHECK_DB) --limit 1 --work $(checks_dir)/test_vt)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(checks_dir)/test_vt/$(basename $(notdir $(CHECK_DB)))_masters.txt \
	  > $(checks_dir)/test_vt/all_slvt.txt
	$(call expect_miss,$(vt_mix) $(checks_dir)/test_vt/all_slvt.txt --limit $(SLVT_LIMIT))

# ECO starts
# Each ECO starts from a database that make rebuilds: release 1.0's routed block from the
# locked RTL, and release 1.1's patched block from it. Each must give the DEF and netlist
# of the release that it stands for, and the comparison must miss on the stage after it.
db_views = mkdir -p $(checks_dir) && $(call pnr_run,scripts/base_views.tcl,base_views_$(1), \
	BASE_DB=$(CURDIR)/$(flow_dir)/$(1).odb BASE_OUT=$(CURDIR)/$(checks_dir)/$(1))
db_compare = sed 's/  $(2)\./  $(1)./' eco/$(2).sha256 > $(checks_dir)/$(1)_$(2).sha256 && \
	cd $(checks_dir) && sha256sum -c $(1)_$(2).sha256

.PHONY: check-base test-base check-release11 test-release11

check-base: $(flow_dir)/5_eco.odb
	$(call db_views,5_eco)
	$(call db_compare,5_eco,base)

test-base: $(flow_dir)/5_patch11.odb
	$(call db_views,5_patch11)
	! ( $(call db_compare,5_patch11,base) )

check-release11: $(flow_dir)/5_patch11.odb
	$(call db_views,5_patch11)
	$(call db_compare,5_patch11,release_1.1)

test-release11: $(flow_dir)/5_eco.odb
	$(call db_views,5_eco)
	! ( $(call db_compare,5_eco,release_1.1) )
