# Synthesis settings for ORFS

export DESIGN_NAME = $(or $(IFD_DESIGN),ifd)
export PLATFORM = asap7

IFD_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources
export RTL_DIR ?= $(IFD_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/ifd_pkg.sv \
                       $(filter-out %/ifd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

# The two-lane derivative adds its wrapper, which synth_keep.tcl dissolves
ifeq ($(DESIGN_NAME),ifd2)
export VERILOG_FILES += $(RTL_DIR)/ifd2/ifd2.sv
endif
export SYNTH_HDL_FRONTEND = slang
export LANES ?= 2
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE = $(IFD_ROOT)/constraints/ifd_func.sdc

# Hierarchy
# Units are kept by synth_keep.tcl. The keep size is set out of reach so that
# every helper (adders, multipliers, wrappers) is flattened into its unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(IFD_ROOT)/flow/scripts/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# Corner and flavours
# LVT comes first, so flops, ties and taps are LVT. Synthesis maps logic in
# LVT alone (DONT_USE_CELLS in the Makefile), and later repair may swap in
# RVT or SLVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# Adders and multipliers are left to ABC's delay mapping. The stock
# full-adder map and Yosys's generic ABC pass gave slower multipliers on ASAP7.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# SRAM macros
FAKERAMS = fakeram_256x128 fakeram7_256x256 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(FAKERAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
