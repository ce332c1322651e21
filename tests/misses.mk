PYTHON_EXE ?= python3
MISSES_DIR ?= build/bench_misses

bench_misses = $(PYTHON_EXE) scripts/bench_misses.py

expect_status = $(2); status=$$?; test $$status -eq $(1) || { echo "expected exit status $(1), got $$status"; exit 1; }

.PHONY: bench-misses print-latest-copy test-bench-misses

# exits 1 while the listed misses still fail; scripts/bench_misses.sh tells the cases apart
latest_copy = build/eco/$(lastword $(eco_releases))

bench-misses: $(latest_copy)/design.json
	scripts/bench_misses.sh $(latest_copy) $(MISSES_DIR)

print-latest-copy:
	@echo $(latest_copy)

# The judge must report restart, which passes on the RTL, as one that now
# passes, a run that prints BENCH FAIL before BENCH PASS as a miss, a list
# entry without case files or a build without the kit's models as not run,
# and an empty list as nothing to judge.
test-bench-misses:
	mkdir -p $(MISSES_DIR)/test
	printf 'restart  passes on the RTL, listed to see it reported\n' > $(MISSES_DIR)/test/passing.txt
	printf 'no_such_case  has no case files\n' > $(MISSES_DIR)/test/no_case.txt
	printf '' > $(MISSES_DIR)/test/empty.txt
	printf '#!/bin/sh\necho BENCH FAIL\necho BENCH PASS\n' > $(MISSES_DIR)/test/fail_then_pass.sh
	chmod +x $(MISSES_DIR)/test/fail_then_pass.sh
	$(call expect_status,3,$(bench_misses) --work $(MISSES_DIR)/test --list $(MISSES_DIR)/test/passing.txt)
	$(call expect_status,1,$(bench_misses) --work $(MISSES_DIR)/test --list $(MISSES_DIR)/test/passing.txt \
	  --program $(MISSES_DIR)/test/fail_then_pass.sh)
	$(call expect_status,2,$(bench_misses) --work $(MISSES_DIR)/test --list $(MISSES_DIR)/test/no_case.txt)
	$(call expect_status,0,$(bench_misses) --work $(MISSES_DIR)/test --list $(MISSES_DIR)/test/empty.txt)
	$(call expect_status,2,FLOW_HOME= $(bench_misses) --work $(MISSES_DIR)/test_no_kit --list $(MISSES_DIR)/test/passing.txt)
