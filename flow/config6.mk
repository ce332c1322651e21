include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# release 1.3's copy and build folder
export WORK_HOME = $(project)/build/dsr6/flow
export FLOW_DIR = $(project)/build/dsr6/flow
export VERILOG_FILES = $(addprefix $(project)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(project)/build/dsr6/copy/design.json))

# release 1.0's outline, 180.144 x 114.480 um with the pin margin
export FLOOR_CORE_SIZE = 175.824 110.160
