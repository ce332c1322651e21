include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the derivative's copy and build folder
export WORK_HOME = $(project)/build/dsr8/flow
export FLOW_DIR = $(project)/build/dsr8/flow
export VERILOG_FILES = $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/build/dsr8/copy/design.json))

# the outline of the derivative's RTL freeze (run d8a), 191.376 x 120.960 um with the pin margin
export FLOOR_CORE_SIZE = 187.056 116.640

# power grid: core M5 pairs clear of the macro halos, which this outline's lattice meets
export PDN_M5_CLEAR_HALOS = 1
