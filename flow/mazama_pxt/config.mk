# ORFS synthesis settings for mazama_pxt

export DESIGN_NAME = mazama_pxt
export DESIGN_NICKNAME = mazama_pxt
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(filter-out rtl/pxt_slice.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mazama_pxt.json"))["files"]))'))
export SDC_FILE = constraints/mazama_pxt/func.sdc

# The slice is a hardened block, read by its abstract and its timing
# models, so pxt_slice.sv stays out. Left in as a black box, its RTL gives
# the instance the module's parameters, which the Liberty cell lacks.
SLICE_VIEWS ?= build/pxt_slice/views
export SYNTH_BLACKBOXES = pxt_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/pxt_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(SLICE_VIEWS)/pxt_slice_slow.lib

# Map at the slow corner, with LVT first for the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(SLICE_VIEWS)/pxt_slice_fast.lib

# as for the slice: no stock adder map, no ABC inside synth
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
