PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = coho_acq
export DESIGN_NICKNAME = coho_acq
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/coho_acq.sdc

# macros
# All five take the PDK's views. The platform's copies of the 64-bit macros give A_DOUT a max_capacitance of
# 6.4e-14 pF, which stops repair_design (RSZ-0169). They are otherwise the same.
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
         RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
MACRO_LIBS_SLOW = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
MACRO_LIBS_FAST = $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS_SLOW)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_LIBS_FAST)

# synthesis
# Cells are mapped at the slow corner, where the core clock has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
# The speed grade (REVISION=125) maps at its own period.
export ABC_CLOCK_PERIOD_IN_PS = $(if $(filter 125,$(REVISION)),8000,8470)
export SYNTH_HIERARCHICAL = 0
