# stage fragments: synthesis in flow/synth.mk, floorplan to placement in
# flow/pnr.mk, clock tree to GDS in flow/backend.mk, own checks in flow/checks.mk
ifeq ($(PRODUCT),dsr8)
include flow/dsr8.mk
endif
-include flow/synth.mk
-include flow/pnr.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/views.mk
include tests/misses.mk

.PHONY: ci signoff signoff-1.x signoff-dsr8 bench model-test dsr8-copy

# the eight-bin derivative: dsr8-TARGET makes TARGET in build/dsr8 (make dsr8-place)
dsr8-copy: build/dsr8/copy/design.json

dsr8-%: dsr8-copy
	$(MAKE) --no-print-directory PRODUCT=dsr8 $*

ci:
	scripts/ci.sh

# hours: the full flow to GDS, the sign-off command and the project's own checks, for
# both products or for one of them
signoff:
	scripts/signoff_all.sh all

signoff-1.x:
	scripts/signoff_all.sh 1.x

signoff-dsr8:
	scripts/signoff_all.sh dsr8

bench:
	signoff run signoff/altona_dsr.toml --only lock,design,bench

model-test:
	python3 -m pytest -q model
