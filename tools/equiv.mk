# ----------------------------------------------------------------------------
# equiv.mk : eqcheck of both levels' netlists against the RTL
# ----------------------------------------------------------------------------

EQUIVALENCE  := eqcheck
EQUIV_WALL_S ?= 120
EQUIV_LIBS   := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)

PART_EQUIV  := $(PART)/equiv
TOP_EQUIV   := $(TOP)/equiv
PART_CLOCKS := core_clk link_clk
TOP_CLOCKS  := core_clk link_clk pclk

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# ----------------------------------------------------------------------------
# Job steps
# ----------------------------------------------------------------------------

# equiv_setup FOLDER TOP SOURCES REF_OPTIONS CLOCKS STAGES NETLIST_VARIABLES
# eqcheck refuses any path through a symbolic link and inputs in its own
# folder, so each job runs in a real folder with its inputs in in/.
define equiv_setup
	@if [ "$$(realpath -m $(1))" != "$$(realpath -ms $(1))" ]; then \
	  echo "$(1) lies behind a symbolic link: set BUILD to a real folder"; exit 1; fi
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(4) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	cp -r $(6) $(1)/in/stages
	$(7) OUT_NETLIST=$(1)/in/net.v $(call layout,tools/equiv_netlist.tcl,$(1)/netlist.log)
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|' \
	  -e 's|@CLOCKS@|$(call yaml_list,$(5))|' -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|' tools/equiv_job.yaml > $(1)/job.yaml
endef

# equiv_run FOLDER [EXIT]
# The job passes on the exit given, 0 by default. Exit 2 (no answer, also
# when the budget runs out) fails like a difference, as a real fault can end so.
define equiv_run
	@(cd $(1) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); status=$$?; \
	  sed -n 's/.*Verdict: /$(subst /,\/,$(1)): /p' $(1)/run.log; \
	  if [ $$status -ne $(or $(2),0) ]; then \
	    echo "$(1): exit $$status where $(or $(2),0) was due, see $(1)/run.log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

.PHONY: equiv equiv-part-synth equiv-part equiv-bad equiv-top-synth equiv-top
equiv: equiv-part-synth equiv-part equiv-bad equiv-top-synth equiv-top

# Each job takes every thread it is given, so they run one at a time
.NOTPARALLEL: equiv

equiv-part-synth: $(PART)/synth/csu_part.v
	$(call equiv_setup,$(PART_EQUIV)/synth,csu_part,$(PART_RTL),,$(PART_CLOCKS),$(PART)/synth/stages,DESIGN=csu_part NETLIST=$<)
	$(call equiv_run,$(PART_EQUIV)/synth)

# The placed database is the last netlist of the partition flow
equiv-part: $(PART)/place/csu_part.odb
	$(call equiv_setup,$(PART_EQUIV)/place,csu_part,$(PART_RTL),,$(PART_CLOCKS),$(PART)/synth/stages,IN_DB=$<)
	$(call equiv_run,$(PART_EQUIV)/place)

# The placed netlist with its first NAND2 turned into a NOR2 must fail
equiv-bad: $(PART)/place/csu_part.odb
	$(call equiv_setup,$(PART_EQUIV)/bad,csu_part,$(PART_RTL),,$(PART_CLOCKS),$(PART)/synth/stages,IN_DB=$<)
	mv $(PART_EQUIV)/bad/in/net.v $(PART_EQUIV)/bad/placed.v
	sed '0,/^\( *\)sg13g2_nand2_1 /s//\1sg13g2_nor2_1 /' $(PART_EQUIV)/bad/placed.v > $(PART_EQUIV)/bad/in/net.v
	@if cmp -s $(PART_EQUIV)/bad/placed.v $(PART_EQUIV)/bad/in/net.v; then \
	  echo "no gate was changed"; exit 1; fi
	@diff $(PART_EQUIV)/bad/placed.v $(PART_EQUIV)/bad/in/net.v || true
	$(call equiv_run,$(PART_EQUIV)/bad,1)
	@echo "equivalence check caught the changed gate"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The partition stays a box, which the top netlist holds once the
# partition views exist, so these come first.
equiv-top-synth: $(PART)/views/csu_part.lef $(TOP)/synth/csu_top.v
	$(call equiv_setup,$(TOP_EQUIV)/synth,csu_top,$(TOP_RTL),--blackbox csu_part,$(TOP_CLOCKS),$(TOP)/synth/stages,$(PART_VIEWS) DESIGN=csu_top NETLIST=$(TOP)/synth/csu_top.v)
	$(call equiv_run,$(TOP_EQUIV)/synth)

equiv-top: $(PART)/views/csu_part.lef $(TOP)/place/csu_top.odb
	$(call equiv_setup,$(TOP_EQUIV)/place,csu_top,$(TOP_RTL),--blackbox csu_part,$(TOP_CLOCKS),$(TOP)/synth/stages,IN_DB=$(TOP)/place/csu_top.odb)
	$(call equiv_run,$(TOP_EQUIV)/place)

# ----------------------------------------------------------------------------
# Mutants that survive the testbench
# ----------------------------------------------------------------------------

# Mutants of the sign-off mutation check that survive the testbench. Each
# job proves its mutated RTL against the RTL from reset, in the smallest
# unit that holds the reason. The numbers are those of the present draw.
# The patch goes onto a copy of rtl/ in the job folder, and synthesis of that
# copy gives the candidate. Not part of check.
MUTANT_EQUIV    := $(BUILD)/mutants
MUTANT_WALL_S   ?= 900
MUTANT_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
MUTANT_108      := tests/cases/mutant_part_108
MUTANT_4        := tests/cases/mutant_top_4
MUTANT_22       := tests/cases/mutant_top_22

WINDOW_PROMPT := -G DELAYED=0
RESOLVE_RTL   := rtl/csu_pkg.sv rtl/csu_clock_gate.sv rtl/csu_resolve.sv
GROUPS_RTL    := rtl/csu_pkg.sv rtl/csu_clock_gate.sv rtl/csu_delayed_groups.sv
PART_RESETS   := core_rst_n: 0$(comma) link_rst_n: 0
PART_HELD     := scan_en: 0$(comma) test_mode: 0

# mutant_setup FOLDER TOP SOURCES PARAMETERS PATCH CLOCKS RESETS CONTROL_RULE CONSTANTS [RACE]
# --keep-power-up keeps every register that no reset sets, so that each one
# finds its partner in the reference. Without it synthesis picks power-up
# values for some of them, and the coupled power-up of the claim can't pair
# them.
define mutant_setup
	@if [ "$$(realpath -m $(1))" != "$$(realpath -ms $(1))" ]; then \
	  echo "$(1) lies behind a symbolic link: set BUILD to a real folder"; exit 1; fi
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/mutant
	cp -r rtl $(1)/mutant/
	patch -p1 -s -F0 -N -d $(1)/mutant < $(5)
	$(SYNTHESIS) ref --top $(2) $(4) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	$(SYNTHESIS) --top $(2) $(4) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(foreach pattern,$(MUTANT_DONT_USE),--dont-use '$(pattern)') \
	  --same-polarity --registers keep --keep-macros --keep-power-up --provable \
	  --threads $(THREADS) --stages $(1)/in/stages -o $(1)/in/net.v \
	  $(addprefix $(1)/mutant/,$(3)) > $(1)/synth.log 2>&1
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBERTY@|$(call yaml_list,$(EQUIV_LIBS))|' \
	  -e 's|@CLOCKS@|$(call yaml_list,$(6))|' -e 's|@RESET@|$(7)|' \
	  -e 's|@CONTROL_RULE@|$(8)|' -e 's|@CONSTANTS@|$(9)|' -e 's|@RACE@|$(or $(10),free)|' \
	  -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(MUTANT_WALL_S)|' \
	  tools/equiv_mutant_job.yaml > $(1)/job.yaml
endef

.PHONY: equiv-mutants equiv-mutant-top-4 equiv-mutant-top-22 equiv-mutant-part-108 \
        equiv-mutants-bad
equiv-mutants: equiv-mutant-top-4 equiv-mutant-top-22 equiv-mutant-part-108 equiv-mutants-bad
.NOTPARALLEL: equiv-mutants

# The prompt resolver alone, with the parameters of u_prompt_resolve. Every
# input is free, the window's stage-1 outputs and scan_en among them. Its
# reset is the core reset synchronizer's output, so the job takes race hold,
# and control_rule off, which otherwise refuses the register that lost its
# clear. Under race free the check ends in a difference, through a release
# of the reset at a clock edge (tests/cases/mutant_top_4).
equiv-mutant-top-4:
	$(call mutant_setup,$(MUTANT_EQUIV)/top_4,csu_resolve,$(RESOLVE_RTL),$(WINDOW_PROMPT),$(MUTANT_4)/mutation.patch,clk,rst_n: 0,off,,hold)
	$(call equiv_run,$(MUTANT_EQUIV)/top_4)

# The delayed window's groups alone, every input free, hold and the
# configuration among them, with the resolver's reset settings. The check
# ends in a difference whose cause was not found (tests/cases/mutant_top_22),
# so the mutant stays a survivor.
equiv-mutant-top-22:
	$(call mutant_setup,$(MUTANT_EQUIV)/top_22,csu_delayed_groups,$(GROUPS_RTL),,$(MUTANT_22)/mutation.patch,clk,rst_n: 0,off,,hold)
	$(call equiv_run,$(MUTANT_EQUIV)/top_22)

# The whole partition, with both clocks and both resets free. Several
# clocks need control_rule off, as in the netlist jobs.
equiv-mutant-part-108:
	$(call mutant_setup,$(MUTANT_EQUIV)/part_108,csu_part,$(PART_RTL),,$(MUTANT_108)/mutation.patch,$(PART_CLOCKS),$(PART_RESETS),off,$(PART_HELD))
	$(call equiv_run,$(MUTANT_EQUIV)/part_108)

# The same jobs on mutants that do differ must end as not equivalent
equiv-mutants-bad:
	$(call mutant_setup,$(MUTANT_EQUIV)/part_108_bad,csu_part,$(PART_RTL),,$(MUTANT_108)/bad.patch,$(PART_CLOCKS),$(PART_RESETS),off,$(PART_HELD))
	$(call equiv_run,$(MUTANT_EQUIV)/part_108_bad,1)
	$(call mutant_setup,$(MUTANT_EQUIV)/top_4_bad,csu_resolve,$(RESOLVE_RTL),$(WINDOW_PROMPT),$(MUTANT_4)/bad.patch,clk,rst_n: 0,off,,hold)
	$(call equiv_run,$(MUTANT_EQUIV)/top_4_bad,1)
	$(call mutant_setup,$(MUTANT_EQUIV)/top_22_bad,csu_delayed_groups,$(GROUPS_RTL),,$(MUTANT_22)/bad.patch,clk,rst_n: 0,off,,hold)
	$(call equiv_run,$(MUTANT_EQUIV)/top_22_bad,1)
	@echo "equivalence check caught every bad mutant"
