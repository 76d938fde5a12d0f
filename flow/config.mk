# Synthesis settings of dce for the flow scripts of OpenROAD-flow-scripts

DCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = dce
export DESIGN_NICKNAME = dce
export PLATFORM = asap7

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(DCE_ROOT)/rtl/dce_pkg.sv \
  $(filter-out $(DCE_ROOT)/rtl/dce_pkg.sv,$(sort $(wildcard $(DCE_ROOT)/rtl/*.sv)))
export SDC_FILE = $(DCE_ROOT)/constraints/dce_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
DCE_MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(DCE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DCE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# mapping
# The slow corner sets the mapping, and the first Vt named gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
# Units above 1,000 gate equivalents keep their hierarchy, so that synthesis does not merge equal
# registers of different units and the flow can find a unit's cells by name (spare cells, reports).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# Yosys would map every flop to DFFHQx4, which has no scan twin, and the platform's config.mk
# assigns DONT_USE_CELLS after this file. flow.mk therefore passes this list on make's command line.
# SLVT is kept out of synthesis so that only timing repair, which sees placement, spends the
# leakage budget (at most 25% of cells).
export DCE_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

export NUM_CORES = 8
