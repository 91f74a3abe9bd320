export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# design
export DESIGN_NAME = aisrx
export DESIGN_NICKNAME = aisrx
export PLATFORM = ihp-sg13g2
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# macros and corners
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

include $(PROJECT_DIR)/flow/synth.mk
include $(PROJECT_DIR)/flow/floorplan.mk
include $(PROJECT_DIR)/flow/place.mk
include $(PROJECT_DIR)/flow/cts.mk
include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/final.mk

# a constraint that matches nothing stops the flow
export PLATFORM_TCL = $(PROJECT_DIR)/flow/strict_sdc.tcl
