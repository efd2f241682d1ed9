# ----------------------------------------------------------------------------
# handoff.mk : resolved hand-off constraints and their OpenSTA check
# ----------------------------------------------------------------------------

HANDOFF_SDC := $(BUILD)/handoff/sdc
SDC_RUNS    := $(BUILD)/handoff_sdc
SDC_LEVELS  := csu_part csu_top
SDC_MODES   := func shift
SDC_CORNERS := slow fast
SDC_FILES   := $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
                 $(HANDOFF_SDC)/$(level)_$(mode)_$(corner).sdc)))

sdc_libs_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
sdc_libs_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)

# sdc_inputs LEVEL CORNER
sdc_inputs = DESIGN=$(1) NETLIST=$(BUILD)/$(1)/final/$(1).v SPEF_FILE=$(BUILD)/$(1)/final/$(1)_$(2).spef \
  LIBERTY_FILES="$(sdc_libs_$(2)) $(if $(filter csu_top,$(1)),$(BUILD)/csu_part/views/csu_part_$(2).lib)"

# ----------------------------------------------------------------------------
# Resolved SDC and the final timing of the project SDC
# ----------------------------------------------------------------------------

# One file a corner, since the reference register of a budget is the one
# nearest the mean clock arrival at the corner loaded
# handoff_sdc LEVEL MODE CORNER
define handoff_sdc
$(HANDOFF_SDC)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final/$(1).odb constraints/$(1).sdc flow/handoff_sdc.tcl \
                                   $(if $(filter csu_top,$(1)),$(BUILD)/csu_part/views/csu_part.lef)
	@mkdir -p $(HANDOFF_SDC) $(SDC_RUNS)
	$$(call sdc_inputs,$(1),$(3)) MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1).sdc \
	  OUT_SDC=$$@.partial FIGURES=$(SDC_RUNS)/$(1)_$(2)_$(3).slack \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(SDC_RUNS)/$(1)_$(2)_$(3).log 2>&1
	mv $$@.partial $$@
endef

$(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

.PHONY: handoff-sdc
handoff-sdc: $(SDC_FILES)
	@grep -h "^Hand-off SDC" $(SDC_RUNS)/*.log

# ----------------------------------------------------------------------------
# Check in OpenSTA
# ----------------------------------------------------------------------------

# sdc_check LEVEL MODE CORNER SDC
sdc_check = $(call sdc_inputs,$(1),$(3)) SDC_FILE=$(4) FIGURES=$(SDC_RUNS)/$(1)_$(2)_$(3).slack \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc: $(SDC_FILES)
	@status=0; $(foreach level,$(SDC_LEVELS),$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	  $(call sdc_check,$(level),$(mode),$(corner),$(HANDOFF_SDC)/$(level)_$(mode)_$(corner).sdc) || status=1;))) \
	exit $$status

# Copies of the partition's func SDC with a pin that does not exist, with
# the output delays of one port taken out, and with a false path from an
# input to an output that no path joins must each fail for its own reason
check-handoff-sdc-bad: $(HANDOFF_SDC)/csu_part_func_slow.sdc
	@mkdir -p $(SDC_RUNS)/bad
	@sed '0,/\/CLK}\]/s//\/CLK_missing}]/' $< > $(SDC_RUNS)/bad/missing_pin.sdc
	@grep -v '^set_output_delay .*\[get_ports {str_valid}\]$$' $< > $(SDC_RUNS)/bad/no_output_delay.sdc
	@{ cat $<; echo 'set_false_path -from [get_ports {cfg_idle_cycles[0]}] -to [get_ports {str_valid}]'; } \
	  > $(SDC_RUNS)/bad/unmatched_exception.sdc
	@status=0; for case in missing_pin:"not found" no_output_delay:"unconstrained endpoint" \
	    unmatched_exception:"exception that matches no path"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if cmp -s $< $(SDC_RUNS)/bad/$$name.sdc; then echo "bad copy $$name.sdc equals the hand-off SDC"; exit 1; fi; \
	  if output=$$($(call sdc_check,csu_part,func,slow,$(SDC_RUNS)/bad/$$name.sdc) 2>&1); then \
	    echo "$$output"; echo "hand-off SDC check passed the bad copy $$name.sdc"; status=1; \
	  elif echo "$$output" | grep -q "$$reason"; then \
	    echo "$$output"; echo "hand-off SDC check caught the bad copy $$name.sdc"; \
	  else echo "$$output"; echo "hand-off SDC check failed on $$name.sdc, but not for '$$reason'"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Figures of the integration notes
# ----------------------------------------------------------------------------

# Insertion delays at each corner, one corner a session, and the outline,
# pins and supplies, all from the final layouts
FIGURES := $(BUILD)/handoff/figures

# level_figures LEVEL VIEWS
define level_figures
$(FIGURES)/$(1).txt: $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/views/$(1).lef constraints/$(1).sdc \
                     flow/integration_figures.tcl $(LIBRARY_TCL)
	@mkdir -p $(FIGURES)
	$$(foreach corner,slow typ fast,$(2) CORNER=$$(corner) DESIGN=$(1) IN_DB=$(BUILD)/$(1)/final/$(1).odb \
	  SDC_FILE=constraints/$(1).sdc SPEF_FILE=$(BUILD)/$(1)/views/$(1)_$$(corner).spef \
	  OUT_FILE=$(FIGURES)/$(1)_$$(corner).part \
	  $$(call layout,flow/integration_figures.tcl,$(FIGURES)/$(1)_$$(corner).log) &&) true
	cat $(FIGURES)/$(1)_slow.part $(FIGURES)/$(1)_typ.part $(FIGURES)/$(1)_fast.part > $$@
	rm $(FIGURES)/$(1)_slow.part $(FIGURES)/$(1)_typ.part $(FIGURES)/$(1)_fast.part
endef

$(eval $(call level_figures,csu_part,))
$(eval $(call level_figures,csu_top,$(PART_VIEWS)))

.PHONY: integration-figures
integration-figures: $(FIGURES)/csu_part.txt $(FIGURES)/csu_top.txt
	@cat $^
