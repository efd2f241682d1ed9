# ----------------------------------------------------------------------------
# Makefile : synthesis, floorplan and placement of both levels
# ----------------------------------------------------------------------------

BUILD   ?= build
THREADS := 4

include tools/tools.mk

export SIGNOFF_MODE ?= func

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

PART_RTL := rtl/csu_pkg.sv rtl/csu_sync.sv rtl/csu_reset_sync.sv rtl/csu_clock_gate.sv \
            rtl/csu_sram_2p.sv rtl/csu_link_rx.sv rtl/csu_fifo_write.sv rtl/csu_fifo_read.sv \
            rtl/csu_head.sv rtl/csu_merge_node.sv rtl/csu_part.sv
TOP_RTL  := rtl/csu_pkg.sv $(filter-out rtl/csu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

LIBRARY_TCL := flow/libraries.tcl
KIT_FILES   := $(TECH_LEF) $(STDCELL_LEF) $(STDCELL_SLOW_LIB) $(SRAM_LEF) $(SRAM_SLOW_LIB) \
               $(RC_TCL) tools/tools.mk

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, never for a new date
# alone. The hash file is only replaced when its content differs.
define inputs_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PART := $(BUILD)/csu_part

PART_SYNTH_INPUTS := $(PART_RTL) constraints/csu_part.sdc tools/synth.tcl $(KIT_FILES)
PART_FLOOR_INPUTS := $(PART)/synth/csu_part.v constraints/csu_part.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                     flow/settings_part.tcl flow/floorplan_procs.tcl flow/floorplan_part.tcl flow/scan_swap.tcl \
                     flow/pdn_part.tcl flow/stage_checks.tcl
PART_PLACE_INPUTS := $(PART)/floorplan/csu_part.odb constraints/csu_part.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                     flow/place.tcl flow/floorplan_procs.tcl flow/stage_checks.tcl

$(PART)/synth/inputs.sha: FORCE
	$(call inputs_hash,$(PART_SYNTH_INPUTS))

$(PART)/floorplan/inputs.sha: $(PART)/synth/csu_part.v FORCE
	$(call inputs_hash,$(PART_FLOOR_INPUTS))

$(PART)/place/inputs.sha: $(PART)/floorplan/csu_part.odb FORCE
	$(call inputs_hash,$(PART_PLACE_INPUTS))

$(PART)/synth/csu_part.v: $(PART)/synth/inputs.sha
	RTL_FILES="$(PART_RTL)" SDC_FILE=constraints/csu_part.sdc \
	  $(call synthesize,csu_part,$@.partial,$(PART)/synth/synth.log)
	mv $@.partial $@

$(PART)/floorplan/csu_part.odb: $(PART)/floorplan/inputs.sha
	DESIGN=csu_part NETLIST=$(PART)/synth/csu_part.v SDC_FILE=constraints/csu_part.sdc \
	  STAGE_DIR=$(PART)/floorplan $(call layout,flow/floorplan_part.tcl,$(PART)/floorplan/floorplan.log)
	python3 scripts/check_stage.py --settings flow/settings_part.tcl $(PART)/floorplan

$(PART)/place/csu_part.odb: $(PART)/place/inputs.sha
	DESIGN=csu_part IN_DB=$(PART)/floorplan/csu_part.odb SDC_FILE=constraints/csu_part.sdc \
	  STAGE_DIR=$(PART)/place $(call layout,flow/place.tcl,$(PART)/place/place.log)
	python3 scripts/check_stage.py --settings flow/settings_part.tcl --placed $(PART)/place

# Views from the placed partition, until routed ones replace them
PART_VIEW_INPUTS := $(PART)/place/csu_part.odb constraints/csu_part.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                    flow/views_part.tcl

$(PART)/views/inputs.sha: $(PART)/place/csu_part.odb FORCE
	$(call inputs_hash,$(PART_VIEW_INPUTS))

$(PART)/views/csu_part.lef: $(PART)/views/inputs.sha
	DESIGN=csu_part IN_DB=$(PART)/place/csu_part.odb SDC_FILE=constraints/csu_part.sdc \
	  STAGE_DIR=$(PART)/views $(call layout,flow/views_part.tcl,$(PART)/views/views.log)

.PHONY: synth-part floorplan-part place-part views-part check-part
synth-part: $(PART)/synth/csu_part.v
floorplan-part: $(PART)/floorplan/csu_part.odb
place-part: $(PART)/place/csu_part.odb
views-part: $(PART)/views/csu_part.lef

check-part: place-part
	python3 scripts/check_floorplan.py --settings flow/settings_part.tcl --padding $(PART)/place/padding.rpt \
	  $(PART)/place/csu_part.def

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top takes the partition as a black box once views-part has written
# its views, and else synthesizes it from the RTL; its floorplan needs them.
TOP := $(BUILD)/csu_top
PART_VIEWS := PART_SLOW_LIB=$(PART)/views/csu_part_slow.lib PART_LEF=$(PART)/views/csu_part.lef

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/csu_top.sdc tools/synth.tcl $(KIT_FILES) $(wildcard $(PART)/views/csu_part_slow.lib)
TOP_FLOOR_INPUTS := $(TOP)/synth/csu_top.v constraints/csu_top.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                    flow/settings_top.tcl flow/floorplan_procs.tcl flow/floorplan_top.tcl flow/scan_swap.tcl \
                    flow/pdn_top.tcl flow/stage_checks.tcl $(wildcard $(PART)/views/csu_part.lef)
TOP_PLACE_INPUTS := $(TOP)/floorplan/csu_top.odb constraints/csu_top.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                    flow/place.tcl flow/floorplan_procs.tcl flow/stage_checks.tcl $(wildcard $(PART)/views/csu_part.*)

$(TOP)/synth/inputs.sha: FORCE
	$(call inputs_hash,$(TOP_SYNTH_INPUTS))

$(TOP)/floorplan/inputs.sha: $(TOP)/synth/csu_top.v FORCE
	$(call inputs_hash,$(TOP_FLOOR_INPUTS))

$(TOP)/place/inputs.sha: $(TOP)/floorplan/csu_top.odb FORCE
	$(call inputs_hash,$(TOP_PLACE_INPUTS))

$(TOP)/synth/csu_top.v: $(TOP)/synth/inputs.sha
	RTL_FILES="$(TOP_RTL)" SDC_FILE=constraints/csu_top.sdc $(PART_VIEWS) \
	  $(call synthesize,csu_top,$@.partial,$(TOP)/synth/synth.log)
	mv $@.partial $@

$(TOP)/floorplan/csu_top.odb: $(TOP)/floorplan/inputs.sha
	$(PART_VIEWS) DESIGN=csu_top NETLIST=$(TOP)/synth/csu_top.v SDC_FILE=constraints/csu_top.sdc \
	  STAGE_DIR=$(TOP)/floorplan $(call layout,flow/floorplan_top.tcl,$(TOP)/floorplan/floorplan.log)
	python3 scripts/check_stage.py --settings flow/settings_top.tcl $(TOP)/floorplan

$(TOP)/place/csu_top.odb: $(TOP)/place/inputs.sha
	$(PART_VIEWS) DESIGN=csu_top IN_DB=$(TOP)/floorplan/csu_top.odb SDC_FILE=constraints/csu_top.sdc \
	  STAGE_DIR=$(TOP)/place $(call layout,flow/place.tcl,$(TOP)/place/place.log)
	python3 scripts/check_stage.py --settings flow/settings_top.tcl --placed $(TOP)/place

.PHONY: synth-top floorplan-top place-top check-top
synth-top: $(TOP)/synth/csu_top.v
floorplan-top: $(TOP)/floorplan/csu_top.odb
place-top: $(TOP)/place/csu_top.odb

check-top: place-top
	$(PART_VIEWS) python3 scripts/check_floorplan.py --settings flow/settings_top.tcl --padding $(TOP)/place/padding.rpt \
	  $(TOP)/place/csu_top.def

# ----------------------------------------------------------------------------
# Layout checks on known bad cases
# ----------------------------------------------------------------------------

# Both checks must reject the small bad cases kept in tests/cases
.PHONY: check-bad-cases
check-bad-cases:
	@if python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.tcl \
	    --padding tests/cases/bad_floorplan/padding.rpt \
	    tests/cases/bad_floorplan/bad.def; then \
	  echo "floorplan check passed a bad layout"; exit 1; \
	else echo "floorplan check caught the bad layout"; fi
	@if python3 scripts/check_stage.py --placed tests/cases/bad_stage; then \
	  echo "stage check passed bad reports"; exit 1; \
	else echo "stage check caught the bad reports"; fi
