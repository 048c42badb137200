export DESIGN_NAME = wpf_top
export DESIGN_NICKNAME = wpf_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# SOURCES
# The slice is synthesized on its own and stays a black box here. Its RTL is
# still parsed, and the parser wants its memory macros to be known cells.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(TOP_ROOT)/rtl/slice/*.sv))
export SYNTH_BLACKBOXES = wpf_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_CANONICALIZE_TCL = $(TOP_ROOT)/flow/top/synth_blackbox.tcl
export SDC_FILE = $(TOP_ROOT)/constraints/wpf_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# SYNTHESIS
# Module names stay in the cell names, so the floorplan can fence the band,
# spine and north-band logic by instance name.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
