# ----------------------------------------------------------------------------
# tools.mk : synthesis and layout tools and their command lines
# ----------------------------------------------------------------------------

SYNTHESIS := gatesyn
LAYOUT    := laypnr

# Install locations of the PDK and of the OpenROAD flow platforms
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Technology and cells as the flow platform of the kit has them, which
# sign-off reads too: its via rules differ from those of the kit's own LEF.
export TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_TYP_LIB  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export SRAM_LEF         := $(KIT_DIR)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export SRAM_SLOW_LIB    := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export SRAM_TYP_LIB     := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export SRAM_FAST_LIB    := $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export SRAM_GDS         := $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
export RC_TCL           := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export LAYOUT_TECH      := $(PLATFORM_DIR)/sg13g2.lyt
export LAYOUT_MAP       := $(PLATFORM_DIR)/sg13g2.map
export THREADS

# Commands of the router's own, which the flow calls where this file is set
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# synthesize TOP NETLIST LOG
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(3) 2>&1

# layout SCRIPT LOG
layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Four-state runs from X. Gate-level runs take the kit's cell models
# without their specify blocks. The scripts fill in the file list and top.
SIMULATOR    := poppy
simulate_rtl  = $(SIMULATOR) sim --threads $(THREADS) --seed 1 -f {files} --top {top}
simulate_gate = $(SIMULATOR) sim -nospecify --threads $(THREADS) --seed 1 -f {files} --top {top}
