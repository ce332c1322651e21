# stage fragments: synthesis in flow/synth.mk, floorplan to placement in
# flow/pnr.mk, clock tree to GDS in flow/backend.mk, own checks in flow/checks.mk
ifeq ($(PRODUCT),dsr6)
include flow/dsr6.mk
endif
ifeq ($(PRODUCT),dsr8)
include flow/dsr8.mk
endif
-include flow/synth.mk
-include flow/pnr.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/views.mk
include tests/misses.mk

.PHONY: ci signoff signoff-dsr6 signoff-dsr8 bench model-test dsr6-copy dsr8-copy

# release 1.3 and the eight-bin derivative: dsr6-TARGET and dsr8-TARGET make TARGET in
# build/dsr6 and build/dsr8 (make dsr8-place)
dsr6-copy: build/dsr6/copy/design.json

dsr8-copy: build/dsr8/copy/design.json

dsr6-%: dsr6-copy
	$(MAKE) --no-print-directory PRODUCT=dsr6 $*

dsr8-%: dsr8-copy
	$(MAKE) --no-print-directory PRODUCT=dsr8 $*

ci:
	scripts/ci.sh

# hours: the full flow to GDS, the sign-off command and the project's own checks, for
# both products or for one of them
signoff:
	scripts/signoff_all.sh all

signoff-dsr6:
	scripts/signoff_all.sh dsr6

signoff-dsr8:
	scripts/signoff_all.sh dsr8

bench:
	signoff run signoff/altona_dsr.toml --only lock,design,bench

model-test:
	python3 -m pytest -q model
