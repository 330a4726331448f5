# ORFS synthesis settings for pxt_slice

export DESIGN_NAME = pxt_slice
export DESIGN_NICKNAME = pxt_slice
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pxt_slice.json"))["files"]))')
export SDC_FILE = constraints/pxt_slice/func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Map at the slow corner. LVT comes first because it gives the flops and
# clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stock adder map and ABC inside synth gave slow logic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
