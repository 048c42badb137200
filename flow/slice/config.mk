# DESIGN
SLICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = wpf_slice
export DESIGN_NICKNAME = wpf_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard $(SLICE_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(SLICE_ROOT)/constraints/wpf_slice_func.sdc

# MACROS
# The macros stay black boxes in synthesis. Their simulation model under
# rtl/models is not read.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# LIBRARIES
# The first flavour gives the flops and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Flat, because ABC optimizes each kept module alone. Kept apart, the port
# queues gave their head requests a redundant dependence on their grants, and
# the crossbar closed 89 false combinational loops through them. Flat also
# lets the inverter behind each DFFHQN flop merge into the logic it drives.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833

# RUN
export NUM_CORES = 8
