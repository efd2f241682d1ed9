# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tools and their command lines
# ----------------------------------------------------------------------------

SYNTHESIS := gatesyn
LAYOUT    := laypnr

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology and cells as the flow platform of the kit has them, which
# sign-off reads too: its via rules differ from those of the kit's own LEF.
export TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LEF         := $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export SRAM_SLOW_LIB    := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export RC_TCL           := $(PLATFORM_DIR)/setRC.tcl
export THREADS

# synthesize TOP NETLIST LOG
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(3) 2>&1

# layout SCRIPT LOG
layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1
