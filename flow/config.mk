export DESIGN_NAME = mca
export DESIGN_NICKNAME = mca
export PLATFORM = ihp-sg13g2

# The SDC finds its parts through MCA_ROOT.
export MCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# SOURCES
export VERILOG_FILES ?= $(addprefix $(MCA_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MCA_ROOT)/design.json"))["files"]))'))
export SDC_FILE ?= $(MCA_ROOT)/constraints/mca_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)

# SYNTHESIS
# The area script maps for delay on this kit, and met the clock where the
# default script did not. ABC buffers are removed at the floorplan.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096
