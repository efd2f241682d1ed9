# ----------------------------------------------------------------------------
# Makefile : synthesis and layout of both levels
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
CORNER_KIT  := $(KIT_FILES) $(STDCELL_TYP_LIB) $(STDCELL_FAST_LIB) $(SRAM_TYP_LIB) $(SRAM_FAST_LIB) $(RCX_RULES)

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
                     flow/place.tcl flow/scan_stitch.tcl flow/floorplan_procs.tcl flow/stage_checks.tcl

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

.PHONY: synth-part floorplan-part place-part check-part
synth-part: $(PART)/synth/csu_part.v
floorplan-part: $(PART)/floorplan/csu_part.odb
place-part: $(PART)/place/csu_part.odb

check-part: place-part
	python3 scripts/check_floorplan.py --settings flow/settings_part.tcl --padding $(PART)/place/padding.rpt \
	  $(PART)/place/csu_part.def

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top takes the partition as a black box by its views
TOP := $(BUILD)/csu_top
# Continuous integration places the top on the committed views of the
# released partition, which sign-off holds equal to their rebuild
TOP_PART_VIEWS ?= $(PART)/views
PART_VIEWS := PART_SLOW_LIB=$(TOP_PART_VIEWS)/csu_part_slow.lib PART_TYP_LIB=$(TOP_PART_VIEWS)/csu_part_typ.lib \
              PART_FAST_LIB=$(TOP_PART_VIEWS)/csu_part_fast.lib PART_LEF=$(TOP_PART_VIEWS)/csu_part.lef

# The top's stages repair at high effort, the frozen partition's at the
# router's default
TOP_EFFORT := high

TOP_SYNTH_INPUTS := $(TOP_RTL) constraints/csu_top.sdc tools/synth.tcl $(KIT_FILES) $(TOP_PART_VIEWS)/csu_part_slow.lib
TOP_FLOOR_INPUTS := $(TOP)/synth/csu_top.v constraints/csu_top.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                    flow/settings_top.tcl flow/floorplan_procs.tcl flow/floorplan_top.tcl flow/scan_swap.tcl \
                    flow/pdn_top.tcl flow/stage_checks.tcl flow/strip_plan.tcl $(TOP_PART_VIEWS)/csu_part.lef
TOP_PLACE_INPUTS := $(TOP)/floorplan/csu_top.odb constraints/csu_top.sdc $(LIBRARY_TCL) $(KIT_FILES) \
                    flow/place.tcl flow/scan_stitch.tcl flow/floorplan_procs.tcl flow/stage_checks.tcl \
                    flow/settings_top.tcl $(TOP_PART_VIEWS)/csu_part.lef $(TOP_PART_VIEWS)/csu_part_slow.lib \
                    $(PART)/place/scan_chains.rpt

$(TOP)/synth/inputs.sha: $(TOP_PART_VIEWS)/csu_part.lef FORCE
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
	$(PART_VIEWS) PART_SCAN_CHAINS=$(PART)/place/scan_chains.rpt SETTINGS_TCL=flow/settings_top.tcl LAYOUT_EFFORT=$(TOP_EFFORT) \
	  DESIGN=csu_top IN_DB=$(TOP)/floorplan/csu_top.odb SDC_FILE=constraints/csu_top.sdc \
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
# Scan shift and reset runs
# ----------------------------------------------------------------------------

SIM := $(BUILD)/sim

.PHONY: scan-sim-part scan-sim-top scan-sim-bad bench-taps bench-taps-bad xcheck xcheck-bad

# A random pattern through every chain of the final netlists, after the ECO
# stage, so that a chain broken by a hold or repair buffer fails. The
# chains are those stitched at placement.
scan-sim-part: $(PART)/final/csu_part.v
	python3 scripts/scan_shift_sim.py --module csu_part --netlist $(PART)/final/csu_part.v \
	  --chains $(PART)/place/scan_chains.rpt --out $(SIM)/scan_part --simulate '$(simulate_gate)'

scan-sim-top: $(TOP)/final/csu_top.v $(PART)/final/csu_part.v
	python3 scripts/scan_shift_sim.py --module csu_top --netlist $(TOP)/final/csu_top.v \
	  --part-netlist $(PART)/final/csu_part.v --chains $(TOP)/place/scan_chains.rpt \
	  --out $(SIM)/scan_top --simulate '$(simulate_gate)'

# Partition chain 1 with one link cut must fail, and no other chain
scan-sim-bad: $(PART)/final/csu_part.v
	python3 scripts/scan_shift_sim.py --module csu_part --netlist $(PART)/final/csu_part.v \
	  --chains $(PART)/place/scan_chains.rpt --out $(SIM)/scan_bad --cut 1 --simulate '$(simulate_gate)'

# Bench checks that tap registers inside the RTL, and the reset on the
# configuration's transfer register that they must catch
bench-taps:
	python3 scripts/bench_taps.py --out $(SIM)/taps --simulate '$(simulate_rtl)'

bench-taps-bad:
	python3 scripts/bench_taps.py --bad --out $(SIM)/taps_bad --simulate '$(simulate_rtl)'

# Control outputs known after reset, and caught without one reset
xcheck:
	python3 scripts/reset_xcheck.py --out $(SIM)/xcheck --simulate '$(simulate_rtl)'

xcheck-bad:
	python3 scripts/reset_xcheck.py --bad --out $(SIM)/xcheck_bad --simulate '$(simulate_rtl)'

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and final layout of a level
# ----------------------------------------------------------------------------

# Repair runs at the slow and the fast corner together. Final timing and
# the partition's views load one corner a session.
REPAIR_CORNERS := slow fast
TIMING_CORNERS := slow fast
PYTHON         ?= python3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
PICTURES       := $(BUILD)/pictures

BACKEND_TCL := $(LIBRARY_TCL) flow/floorplan_procs.tcl flow/layout_procs.tcl flow/stage_checks.tcl $(LAYOUT_HOOKS)

# backend LEVEL DIR SETTINGS VIEWS VIEW_FILES GDS_EXTRA TWO_ECO_ROUNDS
#
# With the last argument set, the ECO stage runs twice, the second time on
# the layout that the first rerouted. Its repair reads the routed wires, but
# the nets it changes are routed anew afterwards and move their delays: on
# the top of release 2.0 one round ended at -0.41 ns and a second at -0.11
# ns, and a third gained nothing (run record R19).
define backend
$(2)/cts/inputs.sha: $(2)/place/$(1).odb FORCE
	$$(call inputs_hash,$(2)/place/$(1).odb constraints/$(1).sdc $(BACKEND_TCL) $(CORNER_KIT) flow/cts.tcl $(5))

$(2)/cts/$(1).odb: $(2)/cts/inputs.sha
	$(4) CORNERS="$(REPAIR_CORNERS)" DESIGN=$(1) IN_DB=$(2)/place/$(1).odb SDC_FILE=constraints/$(1).sdc \
	  STAGE_DIR=$(2)/cts $$(call layout,flow/cts.tcl,$(2)/cts/cts.log)
	$(PYTHON) scripts/check_stage.py --settings $(3) --placed $(2)/cts

$(2)/route/inputs.sha: $(2)/cts/$(1).odb FORCE
	$$(call inputs_hash,$(2)/cts/$(1).odb constraints/$(1).sdc $(BACKEND_TCL) $(CORNER_KIT) flow/route.tcl $(5))

$(2)/route/$(1).odb: $(2)/route/inputs.sha
	$(4) CORNERS="$(REPAIR_CORNERS)" DESIGN=$(1) IN_DB=$(2)/cts/$(1).odb SDC_FILE=constraints/$(1).sdc \
	  STAGE_DIR=$(2)/route $$(call layout,flow/route.tcl,$(2)/route/route.log)
	$(PYTHON) scripts/check_stage.py --settings $(3) --placed $(2)/route

$(2)/eco/inputs.sha: $(2)/route/$(1).odb FORCE
	$$(call inputs_hash,$(2)/route/$(1).odb constraints/$(1).sdc $(BACKEND_TCL) $(CORNER_KIT) flow/eco.tcl flow/parasitics.tcl flow/clock_align.tcl $(5))

$(2)/eco/$(1).odb: $(2)/eco/inputs.sha
	if [ -n "$(7)" ]; then mkdir -p $(2)/eco/round1 && \
	  $(4) CORNERS="$(REPAIR_CORNERS)" DESIGN=$(1) IN_DB=$(2)/route/$(1).odb SDC_FILE=constraints/$(1).sdc \
	  STAGE_DIR=$(2)/eco/round1 $$(call layout,flow/eco.tcl,$(2)/eco/round1/eco.log); fi
	$(4) CORNERS="$(REPAIR_CORNERS)" DESIGN=$(1) IN_DB=$(if $(7),$(2)/eco/round1/$(1).odb,$(2)/route/$(1).odb) \
	  SDC_FILE=constraints/$(1).sdc STAGE_DIR=$(2)/eco $$(call layout,flow/eco.tcl,$(2)/eco/eco.log)
	$(PYTHON) scripts/check_stage.py --settings $(3) --placed $(2)/eco

$(2)/final/inputs.sha: $(2)/eco/$(1).odb FORCE
	$$(call inputs_hash,$(2)/eco/$(1).odb constraints/$(1).sdc $(BACKEND_TCL) $(CORNER_KIT) \
	  flow/finish.tcl flow/final_timing.tcl flow/parasitics.tcl scripts/stream_gds.py $(STDCELL_GDS) $(SRAM_GDS) $(6) $(5))

$(2)/final/$(1).odb: $(2)/final/inputs.sha
	$(4) CORNER=slow DESIGN=$(1) IN_DB=$(2)/eco/$(1).odb SDC_FILE=constraints/$(1).sdc \
	  STAGE_DIR=$(2)/final $$(call layout,flow/finish.tcl,$(2)/final/finish.log)
	$$(foreach corner,$(TIMING_CORNERS),$(4) CORNER=$$(corner) DESIGN=$(1) IN_DB=$(2)/final/$(1).odb \
	  SDC_FILE=constraints/$(1).sdc STAGE_DIR=$(2)/final \
	  $$(call layout,flow/final_timing.tcl,$(2)/final/timing_$$(corner).log) &&) true

$(2)/final/$(1).def $(2)/final/$(1).v: $(2)/final/$(1).odb
	@test -f $$@

$(2)/final/$(1).gds: $(2)/final/$(1).odb
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(2)/final/$(1).def --top $(1) \
	  --tech $(LAYOUT_TECH) --map $(LAYOUT_MAP) \
	  --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF) $(addprefix --lef ,$(filter %.lef,$(6))) \
	  --gds $(STDCELL_GDS) --gds $(SRAM_GDS) $(addprefix --gds ,$(filter %.gds,$(6))) \
	  $$@.partial > $(2)/final/stream.log 2>&1
	mv $$@.partial $$@

$(PICTURES)/$(1).png: $(2)/final/$(1).gds
	@mkdir -p $(PICTURES)
	$(4) QT_QPA_PLATFORM=offscreen DEF_FILE=$(2)/final/$(1).def IMAGE_FILE=$$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(2)/final/picture.log 2>&1
endef

$(eval $(call backend,csu_part,$(PART),flow/settings_part.tcl,,,))
PART_VIEW_FILES := $(addprefix $(PART)/views/,csu_part.lef csu_part_slow.lib csu_part_typ.lib csu_part_fast.lib)

# The top's clock tree is balanced on estimates corrected to sign-off's
# extraction, and its ECO stage reads the top's settings. The partition,
# frozen since release 1.0, keeps the platform's estimates and the stage's
# own margins.
TOP_BACKEND := $(PART_VIEWS) ESTIMATES_TCL=flow/estimates.tcl SETTINGS_TCL=flow/settings_top.tcl LAYOUT_EFFORT=$(TOP_EFFORT)
$(eval $(call backend,csu_top,$(TOP),flow/settings_top.tcl,$(TOP_BACKEND),$(PART_VIEW_FILES) flow/estimates.tcl flow/settings_top.tcl,$(PART)/views/csu_part.lef $(PART)/final/csu_part.gds,two))
$(TOP)/cts/inputs.sha: $(PART)/views/csu_part.lef
$(TOP)/final/inputs.sha: $(PART)/final/csu_part.gds

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# One session a corner: with several loaded, every view would take the
# slow corner's clock-to-output
# Continuous integration stops at placement, so there the views come from
# the placed partition (PART_VIEW_STAGE=place).
PART_VIEW_STAGE ?= final
PART_VIEW_DB    := $(PART)/$(PART_VIEW_STAGE)/csu_part.odb

$(PART)/views/inputs.sha: $(PART_VIEW_DB) FORCE
	$(call inputs_hash,$(PART_VIEW_DB) constraints/csu_part.sdc $(LIBRARY_TCL) $(CORNER_KIT) flow/views.tcl flow/parasitics.tcl $(LAYOUT_HOOKS))

$(PART)/views/csu_part.lef: $(PART)/views/inputs.sha
	$(foreach corner,slow typ fast,CORNER=$(corner) DESIGN=csu_part IN_DB=$(PART_VIEW_DB) \
	  $(if $(filter place,$(PART_VIEW_STAGE)),VIEW_ESTIMATES=1) \
	  SDC_FILE=constraints/csu_part.sdc STAGE_DIR=$(PART)/views \
	  $(if $(filter slow,$(corner)),ABSTRACT_FILE=$@.partial) \
	  $(call layout,flow/views.tcl,$(PART)/views/views_$(corner).log) &&) true
	mv $@.partial $@

# The top's own views for the chip, from its routed layout
$(TOP)/views/inputs.sha: $(TOP)/final/csu_top.odb FORCE
	$(call inputs_hash,$(TOP)/final/csu_top.odb constraints/csu_top.sdc $(LIBRARY_TCL) $(CORNER_KIT) \
	  $(PART_VIEW_FILES) flow/views.tcl flow/parasitics.tcl $(LAYOUT_HOOKS))

$(TOP)/views/csu_top.lef: $(TOP)/views/inputs.sha
	$(foreach corner,slow typ fast,$(PART_VIEWS) CORNER=$(corner) DESIGN=csu_top IN_DB=$(TOP)/final/csu_top.odb \
	  SDC_FILE=constraints/csu_top.sdc STAGE_DIR=$(TOP)/views \
	  $(if $(filter slow,$(corner)),ABSTRACT_FILE=$@.partial) \
	  $(call layout,flow/views.tcl,$(TOP)/views/views_$(corner).log) &&) true
	mv $@.partial $@

.PHONY: cts-part route-part eco-part final-part views-part cts-top route-top eco-top final-top views-top layout
cts-part:   $(PART)/cts/csu_part.odb
route-part: $(PART)/route/csu_part.odb
eco-part:   $(PART)/eco/csu_part.odb
final-part: $(PART)/final/csu_part.gds $(PICTURES)/csu_part.png
views-part: $(PART)/views/csu_part.lef
cts-top:    $(TOP)/cts/csu_top.odb
route-top:  $(TOP)/route/csu_top.odb
eco-top:    $(TOP)/eco/csu_top.odb
final-top:  $(TOP)/final/csu_top.gds $(PICTURES)/csu_top.png
views-top:  $(TOP)/views/csu_top.lef
layout: final-part views-part final-top views-top

# ----------------------------------------------------------------------------
# Layout checks on known bad cases
# ----------------------------------------------------------------------------

# Both checks must reject the small bad cases kept in tests/cases
.PHONY: check-bad-cases
check-bad-cases:
	@mkdir -p $(CI)
	@if python3 scripts/check_floorplan.py --settings tests/cases/bad_floorplan/settings.tcl \
	    --padding tests/cases/bad_floorplan/padding.rpt \
	    tests/cases/bad_floorplan/bad.def > $(CI)/bad_floorplan.txt; then \
	  echo "floorplan check passed a bad layout"; exit 1; \
	elif ! grep -q "supply wires on Metal5 outside the macros" $(CI)/bad_floorplan.txt; then \
	  cat $(CI)/bad_floorplan.txt; echo "floorplan check missed the Metal5 strap of the core grid"; exit 1; \
	else echo "floorplan check caught the bad layout, the core grid's Metal5 strap among its faults"; fi
	@if python3 scripts/check_stage.py --placed tests/cases/bad_stage; then \
	  echo "stage check passed bad reports"; exit 1; \
	else echo "stage check caught the bad reports"; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

SIGNOFF := signoff run
CI      := $(BUILD)/ci

.PHONY: check check-function check-layout check-early
check: check-function check-layout check-early check-bad-cases rules-bad reserved-view-bad measure-floorplan-bad \
       measure-strip measure-strip-bad model-tests statistics-short statistics-bad bench-taps bench-taps-bad

# Sources, testbench and its runs
check-function:
	$(SIGNOFF) signoff/csu_part.toml --only lock,design --out $(CI)/function_part -j $(THREADS)
	$(SIGNOFF) signoff/csu_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function_top -j $(THREADS)

# Partition through placement, held to its floorplan
check-layout: check-part equiv-part

# Constraints of both levels on their placed layouts
check-early:
	$(MAKE) PART_VIEW_STAGE=place place-part views-part
	$(MAKE) TOP_PART_VIEWS=views check-top
	$(SIGNOFF) signoff/csu_part.toml -D build=$(BUILD) --early $(PART)/place/csu_part.def --out $(CI)/early_part -j $(THREADS)
	$(SIGNOFF) signoff/csu_top.toml -D build=$(BUILD) --early $(TOP)/place/csu_top.def --out $(CI)/early_top -j $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv.mk

# ----------------------------------------------------------------------------
# Own layout checks
# ----------------------------------------------------------------------------

include scripts/layout_checks.mk
include scripts/handoff.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# Hand-off views and whole sign-off
# ----------------------------------------------------------------------------

HANDOFF := $(BUILD)/handoff

# Views that the chip team loads, as committed under views/. The router's
# header line of each LEF and Liberty file gives way to one that names the
# script and target that make it.
VIEW_HEADER := Generated from the final layout by flow/views.tcl (make handoff); do not edit
stamp_view   = sed -e '1s@^\(\# \|/\* \)generated-by: .*@\1$(VIEW_HEADER)$(if $(filter %.lib,$(2)), */)@' $(1) > $(2) \
               && ! grep -q -m1 'generated-by' $(2)

.PHONY: handoff handoff-views handoff-manifest
handoff: layout
	$(MAKE) reserved-views handoff-sdc rules-part rules-top integration-figures
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc rules)
	cp $(PART)/final/csu_part.gds $(TOP)/final/csu_top.gds $(HANDOFF)/gds/
	$(call stamp_view,$(PART)/views/csu_part.lef,$(HANDOFF)/lef/csu_part.lef)
	$(call stamp_view,$(TOP)/views/csu_top.lef,$(HANDOFF)/lef/csu_top.lef)
	$(foreach level,$(PART)/views/csu_part $(TOP)/views/csu_top,$(foreach corner,slow typ fast,\
	  $(call stamp_view,$(level)_$(corner).lib,$(HANDOFF)/lib/$(notdir $(level))_$(corner).lib) &&)) true
	cp $(PART)/final/csu_part.v $(TOP)/final/csu_top.v $(HANDOFF)/netlist/
	cp $(PART)/final/csu_part_slow.spef $(PART)/final/csu_part_fast.spef \
	   $(TOP)/final/csu_top_slow.spef $(TOP)/final/csu_top_fast.spef $(HANDOFF)/spef/
	cp $(RULES)/csu_part.rpt $(RULES)/csu_top.rpt $(HANDOFF)/rules/
	$(MAKE) handoff-manifest

# Size and SHA-256 of every handed-off file
HANDOFF_FILES := $(addprefix gds/,csu_part.gds csu_top.gds) \
                 $(addprefix lef/,csu_part.lef csu_top.lef csu_part_reserved.lef csu_top_reserved.lef) \
                 $(foreach level,csu_part csu_top,$(foreach corner,slow typ fast,lib/$(level)_$(corner).lib)) \
                 $(addprefix netlist/,csu_part.v csu_top.v) \
                 $(foreach level,csu_part csu_top,$(foreach corner,slow fast,spef/$(level)_$(corner).spef)) \
                 $(foreach level,csu_part csu_top,$(foreach mode,func shift,$(foreach corner,slow fast,\
                   sdc/$(level)_$(mode)_$(corner).sdc))) \
                 $(addprefix rules/,csu_part.rpt csu_top.rpt) \
                 $(addprefix figures/,csu_part.txt csu_top.txt)

handoff-manifest:
	cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -f $$file || { echo "handoff: $$file is missing" >&2; exit 1; }; \
	  printf '%-36s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > manifest.txt
	@wc -l < $(HANDOFF)/manifest.txt | xargs printf 'handoff: %s files in the manifest\n'

# Every level from a clean build to GDS, then the whole sign-off of each
# level, one at a time, and the project's own scripts
SIGNOFF_THREADS ?= 8

.PHONY: signoff release own-checks
signoff: handoff
	$(SIGNOFF) signoff/csu_part.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --record
	$(SIGNOFF) signoff/csu_top.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --record
	$(MAKE) own-checks release-pictures

# The release starts from an empty build folder and applies the release
# bars, under which an open item fails. It compares its figures with
# runs/signoff.csv, which only a run of its own (make signoff) may write.
release:
	@if [ -n "$$(ls -A $(BUILD)/ 2>/dev/null)" ]; then echo "release: $(BUILD) is not empty"; exit 1; fi
	$(MAKE) handoff
	$(SIGNOFF) signoff/csu_part.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --release
	$(SIGNOFF) signoff/csu_top.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --release
	$(MAKE) own-checks release-pictures

own-checks:
	$(MAKE) scan-sim-part scan-sim-top scan-sim-bad xcheck rules-part rules-top measure-floorplan flat-timing check-handoff-sdc check-handoff-sdc-bad measure-floorplan-bad \
	  measure-strip measure-strip-bad statistics statistics-bad

# Small pictures for the documents, made from the final layouts
.PHONY: doc-pictures
doc-pictures: final-part final-top
	$(foreach level,csu_part csu_top,$(PART_VIEWS) QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=480 \
	  DEF_FILE=$(BUILD)/$(level)/final/$(level).def IMAGE_FILE=doc/pictures/$(level).png \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$(level)/final/doc_picture.log 2>&1 &&) true

# Unit pictures of the top's strip and of the partition's bands
.PHONY: release-pictures
release-pictures: $(PICTURES)/csu_top_strip.png $(PICTURES)/csu_part_bands.png

$(PICTURES)/csu_top_strip.png: $(TOP)/final/csu_top.def $(PART)/views/csu_part.lef flow/picture_units.tcl
	@mkdir -p $(PICTURES)
	$(PART_VIEWS) QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -gui -exit -no_splash flow/picture_units.tcl > $(TOP)/final/picture_units.log 2>&1

$(PICTURES)/csu_part_bands.png: $(PART)/final/csu_part.def flow/picture_units.tcl flow/settings_part.tcl
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -gui -exit -no_splash flow/picture_units.tcl > $(PART)/final/picture_units.log 2>&1
