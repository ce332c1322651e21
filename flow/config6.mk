include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the six-bin product's copy and build folder
export WORK_HOME = $(project)/build/dsr6/flow
export FLOW_DIR = $(project)/build/dsr6/flow
export VERILOG_FILES = $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/build/dsr6/copy/design.json))

# release 1.0's outline, 180.144 x 114.480 um with the pin margin
export FLOOR_CORE_SIZE = 175.824 110.160

# power grid: core M5 pairs clear of the macro halos and of the macro edges within 3 um, so
# that the channel beside each macro column has a pair next to it. Without it the macro
# clock buffers at the edges of VB3, VB4 and SS2 stood 7 um from the nearest strap in the
# macro rows, and the drop at TT reached 2.21% (run r13a).
export PDN_M5_CLEAR_HALOS = 1
export PDN_M5_EDGE_REACH = 3.0
