export DESIGN_NAME = ppm_channel
export PLATFORM    = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_VIEWS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# SOURCES
PPM_RTL_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(PROJECT_ROOT)/designs/ppm_channel_133fix.json)
PPM_SYNTH_SDC ?= $(PROJECT_ROOT)/constraints/ppm_channel_133fix_func.sdc
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PPM_RTL_FILES))
export SDC_FILE      = $(PPM_SYNTH_SDC)

# SRAM VIEWS
# The platform folder lacks both SRAMs, so every view comes from the kit.
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)

# SYNTHESIS
# Mapping at the slow corner, where setup is signed off. The area script maps
# for delay here and met timing where the speed script did not.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export SYNTH_HIERARCHICAL   = 0
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export NUM_CORES            = 4
