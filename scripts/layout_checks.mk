# ----------------------------------------------------------------------------
# layout_checks.mk : rules report, reserved view, floorplan and flat timing
# ----------------------------------------------------------------------------

# The checks read the final layouts. LAYOUT_STAGE=place runs them on the
# placed layouts, with placement estimates for the parasitics.
LAYOUT_STAGE ?= final
PLACED_ONLY  := $(if $(filter place,$(LAYOUT_STAGE)),--placed)
RULES        := $(BUILD)/rules
FLAT         := $(BUILD)/flat
RULE_CASES   := tests/cases/rules_routed

# ----------------------------------------------------------------------------
# Manufacturability rules
# ----------------------------------------------------------------------------

.PHONY: rules-part rules-top rules-bad
rules-part: $(PART)/$(LAYOUT_STAGE)/csu_part.def
	@mkdir -p $(RULES)
	python3 scripts/rules_report.py --settings flow/settings_part.tcl --clock core_clk --clock link_clk \
	  $(PLACED_ONLY) $< > $(RULES)/csu_part.rpt; status=$$?; tail -4 $(RULES)/csu_part.rpt; exit $$status

rules-top: $(TOP)/$(LAYOUT_STAGE)/csu_top.def
	@mkdir -p $(RULES)
	$(PART_VIEWS) python3 scripts/rules_report.py --settings flow/settings_top.tcl \
	  --clock core_clk --clock link_clk --clock pclk \
	  $(PLACED_ONLY) $< > $(RULES)/csu_top.rpt; status=$$?; tail -4 $(RULES)/csu_top.rpt; exit $$status

# The clean case must pass, the bad case and a damaged copy must fail
rules-bad:
	@mkdir -p $(RULES)
	python3 scripts/rules_report.py --settings flow/settings_part.tcl --clock core_clk $(RULE_CASES)/good.def
	@if python3 scripts/rules_report.py --settings flow/settings_part.tcl --clock core_clk \
	    $(RULE_CASES)/bad.def; then echo "rules report passed a bad layout"; exit 1; \
	else echo "rules report caught the bad layout"; fi
	@sed 's/Via2_XY$$/Via2_QQ/' $(RULE_CASES)/good.def > $(RULES)/unparsed.def
	@if python3 scripts/rules_report.py --settings flow/settings_part.tcl --clock core_clk \
	    $(RULES)/unparsed.def; then echo "rules report passed a DEF it cannot read"; exit 1; \
	else echo "rules report failed on a DEF it cannot read"; fi

# ----------------------------------------------------------------------------
# Reserved-track views
# ----------------------------------------------------------------------------

RESERVED := $(BUILD)/handoff/lef

.PHONY: reserved-views reserved-view-bad
reserved-views: $(PART)/$(LAYOUT_STAGE)/csu_part.def $(TOP)/$(LAYOUT_STAGE)/csu_top.def
	python3 scripts/reserved_view.py --settings flow/settings_part.tcl \
	  --output $(RESERVED)/csu_part_reserved.lef $(PART)/$(LAYOUT_STAGE)/csu_part.def
	python3 scripts/reserved_view.py --settings flow/settings_top.tcl \
	  --output $(RESERVED)/csu_top_reserved.lef $(TOP)/$(LAYOUT_STAGE)/csu_top.def

reserved-view-bad:
	@if python3 scripts/reserved_view.py --settings flow/settings_part.tcl \
	    --output $(RULES)/bad_reserved.lef $(RULE_CASES)/bad.def; then \
	  echo "reserved view accepted a track off the grid"; exit 1; \
	else echo "reserved view caught the track off the grid"; fi

# ----------------------------------------------------------------------------
# Floorplan against the plan
# ----------------------------------------------------------------------------

.PHONY: measure-floorplan measure-floorplan-bad
measure-floorplan: $(PART)/floorplan/csu_part.def $(PART)/$(LAYOUT_STAGE)/csu_part.def $(TOP)/$(LAYOUT_STAGE)/csu_top.def
	python3 scripts/measure_floorplan.py --settings flow/settings_part.tcl \
	  --start $(PART)/floorplan/csu_part.def $(PART)/$(LAYOUT_STAGE)/csu_part.def
	$(PART_VIEWS) python3 scripts/measure_floorplan.py --settings flow/settings_top.tcl \
	  $(TOP)/$(LAYOUT_STAGE)/csu_top.def

# The 1.990:1 outline of the first full pass must fail on its ratio alone,
# and the same case on the 2:1 outline must pass
RATIO_CASE := tests/cases/bad_ratio

measure-floorplan-bad:
	@if python3 scripts/measure_floorplan.py --settings flow/settings_top.tcl \
	    --lef tests/cases/bad_measure/part.lef tests/cases/bad_measure/top.def; then \
	  echo "floorplan measure passed a bad floorplan"; exit 1; \
	else echo "floorplan measure caught the bad floorplan"; fi
	@mkdir -p $(RULES)
	@python3 scripts/measure_floorplan.py --settings flow/settings_top.tcl \
	  --lef $(RATIO_CASE)/part.lef $(RATIO_CASE)/top.def > $(RULES)/bad_ratio.txt; \
	if [ $$? -ne 1 ] || ! grep -q "^MISS csu_top: outline" $(RULES)/bad_ratio.txt \
	    || ! grep -q "^measure csu_top: 1 misses" $(RULES)/bad_ratio.txt; then \
	  cat $(RULES)/bad_ratio.txt; echo "floorplan measure did not catch the outline ratio alone"; exit 1; \
	else echo "floorplan measure caught the 1.990:1 outline"; fi
	@sed -e 's/2010960/2001120/g' -e 's/498960/483840/' $(RATIO_CASE)/top.def > $(RULES)/good_ratio.def
	@python3 scripts/measure_floorplan.py --settings flow/settings_top.tcl \
	  --lef $(RATIO_CASE)/part.lef $(RULES)/good_ratio.def > $(RULES)/good_ratio.txt \
	  || { cat $(RULES)/good_ratio.txt; echo "floorplan measure failed the 2:1 outline"; exit 1; }
	@echo "floorplan measure passed the same case on the 2:1 outline"

# ----------------------------------------------------------------------------
# Strip units on the placed top
# ----------------------------------------------------------------------------

# The placed top is read as it stands: a prerequisite on it would start a
# placement run whenever the settings are newer
STRIP_DEF      ?= $(TOP)/place/csu_top_global.def
STRIP_PLAN     ?= $(TOP)/floorplan/csu_top.def
STRIP_SETTINGS ?= flow/settings_top.tcl
STRIP_CASES    := $(RULES)/strip
STRIP_MISS     := ^MISS csu_top: (group|unit|stream|strip_|no (REGIONS|GROUPS))
measure_strip   = $(PART_VIEWS) python3 scripts/measure_floorplan.py --strip --settings $(2) --plan $(or $(3),$(STRIP_PLAN)) $(1)

# strip_case NAME DEF SETTINGS PATTERNS PLAN: must end with misses, one line for each pattern
strip_case = $(call measure_strip,$(2),$(3),$(5)) > $(STRIP_CASES)/$(1).txt; status=$$?; \
  grep "^MISS" $(STRIP_CASES)/$(1).txt | cut -c1-160; \
  if [ $$status -ne 1 ]; then echo "strip case $(1) ended with $$status, not 1"; exit 1; fi; \
  for pattern in $(4); do grep -Eq "^MISS csu_top: $$pattern" $(STRIP_CASES)/$(1).txt \
    || { echo "strip case $(1) gave no miss like '$$pattern'"; exit 1; }; done; \
  echo "strip measure caught case $(1)"

# Members of group $(1) moved by $(2) DEF units in x
strip_shift = awk -v group='$(1)' -v shift=$(2) ' \
  FNR == NR { \
    if (/^GROUPS/) groups = 1; else if (/^END GROUPS/) groups = 0; \
    else if (groups) { first = 1; if ($$1 == "-") { take = $$2 == group; first = 3 } \
      for (i = first; take && i <= NF; i++) if ($$i == "+") take = 0; else member[$$i] = 1 } \
    next } \
  /^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
  components && $$1 == "-" && ($$2 in member) { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += shift; break } } \
  { print }' $(STRIP_PLAN) $(STRIP_DEF)

# Boxes of region $(1) in the REGIONS section
strip_boxes = sed -n '/^REGIONS/,/^END REGIONS/s/^ *- $(1) \(.*\) ;$$/\1/p' $(STRIP_PLAN)

.PHONY: measure-strip measure-strip-bad
measure-strip:
	$(call measure_strip,$(STRIP_DEF),$(STRIP_SETTINGS))

# Cases made from the placed top, which is a layout and stays out of the
# repository: the unchanged DEF must meet the strip checks, and every
# damaged copy must miss them
measure-strip-bad:
	@mkdir -p $(STRIP_CASES)
	@$(call measure_strip,$(STRIP_DEF),$(STRIP_SETTINGS)) > $(STRIP_CASES)/unchanged.txt; \
	if [ $$? -gt 1 ]; then cat $(STRIP_CASES)/unchanged.txt; echo "strip measure cannot run on the placed top"; exit 1; \
	elif grep -Eq "$(STRIP_MISS)" $(STRIP_CASES)/unchanged.txt; then \
	  grep -E "$(STRIP_MISS)" $(STRIP_CASES)/unchanged.txt | cut -c1-160; \
	  echo "strip measure failed the unchanged placed top"; exit 1; \
	else echo "strip measure passed the unchanged placed top"; fi
	@merge_a=$$($(call strip_boxes,merge_a)); merge_b=$$($(call strip_boxes,merge_b)); \
	if [ -z "$$merge_a" ] || [ -z "$$merge_b" ]; then echo "no regions merge_a and merge_b to swap"; exit 1; fi; \
	sed -e "/^REGIONS/,/^END REGIONS/s/^\( *- merge_a \).* ;$$/\1$$merge_b ;/" \
	    -e "/^REGIONS/,/^END REGIONS/s/^\( *- merge_b \).* ;$$/\1$$merge_a ;/" \
	    $(STRIP_PLAN) > $(STRIP_CASES)/swapped.def
	@$(call strip_case,swapped,$(STRIP_DEF),$(STRIP_SETTINGS),\
	  "group merge_a: .* outside its region" "group merge_b: .* outside its region",$(STRIP_CASES)/swapped.def)
	@$(call strip_shift,merge_b,-2000000) > $(STRIP_CASES)/shifted.def
	@$(call strip_case,shifted,$(STRIP_CASES)/shifted.def,$(STRIP_SETTINGS),\
	  "unit merge_b at x .* not east of strip_1" "stream u_part2 to merge_b .* limit")
	@$(call strip_shift,record_out,-3000000) > $(STRIP_CASES)/ranks.def
	@$(call strip_case,ranks,$(STRIP_CASES)/ranks.def,$(STRIP_SETTINGS),\
	  "unit .* not east of" "stream prompt_resolve to record_out .* limit")
	@sed -e '/^REGIONS/,/^END REGIONS/d' -e '/^GROUPS/,/^END GROUPS/d' $(STRIP_PLAN) > $(STRIP_CASES)/no_regions.def
	@$(call strip_case,no_regions,$(STRIP_DEF),$(STRIP_SETTINGS),"no REGIONS section",$(STRIP_CASES)/no_regions.def)
	@sed 's/^\( *u_part0  *\)merge_a/\1merge_c/' $(STRIP_SETTINGS) > $(STRIP_CASES)/unknown_unit.tcl
	@$(call strip_case,unknown_unit,$(STRIP_DEF),$(STRIP_CASES)/unknown_unit.tcl,"strip_lengths row u_part0 to merge_c")
	@sed 's/^\( *u_part0  *merge_a  *\)[0-9.]*/\1far/' $(STRIP_SETTINGS) > $(STRIP_CASES)/unparsed.tcl
	@$(call measure_strip,$(STRIP_DEF),$(STRIP_CASES)/unparsed.tcl) > $(STRIP_CASES)/unparsed.txt; \
	if [ $$? -ne 2 ]; then cat $(STRIP_CASES)/unparsed.txt; echo "strip measure ran on settings it cannot read"; exit 1; \
	else cat $(STRIP_CASES)/unparsed.txt; echo "strip measure refused settings it cannot read"; fi

# ----------------------------------------------------------------------------
# Flat timing across the levels
# ----------------------------------------------------------------------------

FLAT_RUNS      := func_slow func_fast shift_slow shift_fast
flat_libs_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
flat_libs_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)

# flat_netlist LEVEL and flat_spef LEVEL CORNER
ifeq ($(LAYOUT_STAGE),place)
flat_netlist = $(FLAT)/estimates/$(1).v
flat_spef    = $(FLAT)/estimates/$(1).spef
else
flat_netlist = $(BUILD)/$(1)/final/$(1).v
flat_spef    = $(BUILD)/$(1)/final/$(1)_$(2).spef
endif

# Netlists and placement estimates of the placed levels
$(FLAT)/estimates/csu_part.v: $(PART)/place/csu_part.odb scripts/flat_estimates.tcl
	@mkdir -p $(dir $@)
	DESIGN=csu_part IN_DB=$< SDC_FILE=constraints/csu_part.sdc OUT_DIR=$(dir $@) \
	  $(call layout,scripts/flat_estimates.tcl,$(FLAT)/estimates/csu_part.log)

$(FLAT)/estimates/csu_top.v: $(TOP)/place/csu_top.odb scripts/flat_estimates.tcl
	@mkdir -p $(dir $@)
	$(PART_VIEWS) DESIGN=csu_top IN_DB=$< SDC_FILE=constraints/csu_top.sdc OUT_DIR=$(dir $@) \
	  $(call layout,scripts/flat_estimates.tcl,$(FLAT)/estimates/csu_top.log)

# flat_run NAME MODE CORNER PART_SPEF
flat_run = rm -f $(FLAT)/$(1).txt; \
  SIGNOFF_MODE=$(2) CORNER=$(3) SKEW_LIMIT=0.6 LIBERTY_FILES="$(flat_libs_$(3))" \
  PART_NETLIST=$(call flat_netlist,csu_part) TOP_NETLIST=$(call flat_netlist,csu_top) \
  PART_SPEF=$(4) TOP_SPEF=$(call flat_spef,csu_top,$(3)) \
  SDC_FILE=constraints/csu_top.sdc SUMMARY=$(FLAT)/$(1).txt \
  $(call layout,scripts/flat_timing.tcl,$(FLAT)/$(1).log) || status=1; \
  cat $(FLAT)/$(1).txt 2>/dev/null || echo "flat $(1): no result, see $(FLAT)/$(1).log";

.PHONY: flat-timing flat-timing-bad
flat-timing: $(call flat_netlist,csu_part) $(call flat_netlist,csu_top)
	@mkdir -p $(FLAT)
	@status=0; $(foreach run,$(FLAT_RUNS),$(call flat_run,$(run),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(call flat_spef,csu_part,$(word 2,$(subst _, ,$(run)))))) exit $$status

# The top's parasitics read in place of the partition's must fail
flat-timing-bad: $(call flat_netlist,csu_part) $(call flat_netlist,csu_top)
	@status=0; $(call flat_run,bad,func,slow,$(call flat_spef,csu_top,slow)) \
	if [ $$status = 0 ]; then echo "flat timing passed with the wrong parasitics"; exit 1; \
	else echo "flat timing caught the wrong parasitics"; fi
