# HAND-OFF TIMING VIEWS
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/timing
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_TOLERANCE_PS := 1.0
# The name of the layout run in runs/index.rst, written into every view.
LAYOUT_RUN ?= route-18

# The sessions run in the layout tool's timer, which joins the two levels'
# SPEF across each bank's edge. Plain OpenSTA keeps one parasitic network a
# driver, so those nets keep only the file read last, and on route-12 the
# clock reached the registers 45 to 150 ps early.
HANDOFF_TIMER ?= $(PNR) -no_init -threads 2

# INPUTS
# Made by make route-bank (its rule is in mk/handoff.mk), make signoff and
# make flat-timing, never here.
HANDOFF_LAYOUT_INPUTS := $(LAYOUT_BANK_DIR)/l1d_bank.lef
HANDOFF_SIGNOFF_INPUTS := $(foreach dir,$(SIGNOFF_TOP_DIR) $(SIGNOFF_BANK_DIR),$(dir)/report.json $(dir)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(dir)/parasitics/$(corner).spef))
HANDOFF_FLAT_INPUTS := $(foreach mode,$(HANDOFF_MODES),build/checks/flat_timing_$(mode).txt)

$(HANDOFF_SIGNOFF_INPUTS):
	@echo "handoff-timing: $@ is missing, run make signoff first"; exit 1
$(HANDOFF_FLAT_INPUTS):
	@echo "handoff-timing: $@ is missing, run make flat-timing first"; exit 1

HANDOFF_TOP_INPUTS := $(SIGNOFF_TOP_DIR)/layout/final.v $(SIGNOFF_BANK_DIR)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_TOP_DIR)/parasitics/$(corner).spef $(SIGNOFF_BANK_DIR)/parasitics/$(corner).spef)
HANDOFF_BANK_INPUTS := $(SIGNOFF_BANK_DIR)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_BANK_DIR)/parasitics/$(corner).spef)
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)="$(call corner_libs,$(corner))")

# CLOCK REFERENCES
# The mean arrival of each clock at the registers of the built tree, and the
# register nearest it, with the level's own constraints, in one session for
# each corner, as sign-off times them. With both corners loaded the SDC
# helper chose one register for both, and the hand-off missed flat timing's
# FF setup slack by 2.3 ps on route-18. $(1) level, $(2) mode, $(3) netlists
# and parasitics
define handoff_reference_rules
$(HANDOFF_WORK)/reference_$(1)_$(2).txt: scripts/clock_reference.tcl constraints/$(1).$(2).sdc constraints/$(1).ports.sdc $(3)
	mkdir -p $(HANDOFF_WORK)
	rm -f $$@
	for corner in $(HANDOFF_CORNERS); do \
	  REFERENCE_LEVEL=$(1) REFERENCE_MODE=$(2) REFERENCE_CORNERS=$$$$corner REFERENCE_SDC=constraints/$(1).$(2).sdc \
	    REFERENCE_TOP_DIR=$(SIGNOFF_TOP_DIR) REFERENCE_BANK_DIR=$(SIGNOFF_BANK_DIR) REFERENCE_OUT=$$@.$$$$corner \
	    $$(call handoff_libs,REFERENCE_LIBS) \
	    $(HANDOFF_TIMER) -exit scripts/clock_reference.tcl > $(HANDOFF_WORK)/reference_$(1)_$(2)_$$$$corner.log 2>&1 \
	    || { grep '^clock_reference\|rror' $(HANDOFF_WORK)/reference_$(1)_$(2)_$$$$corner.log | head -20; rm -f $$@.*; exit 1; }; \
	  if [ -f $$@ ]; then grep -v '^#' $$@.$$$$corner >> $$@; else cat $$@.$$$$corner > $$@; fi; \
	  rm -f $$@.$$$$corner; \
	done
	cat $$@
endef

# CONSTRAINTS BY MODE AND CORNER
# $(1) level, $(2) mode, $(3) sign-off folders
define handoff_sdc_rules
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1).$(2).$(corner).sdc) &: scripts/handoff_sdc.py $(HANDOFF_WORK)/reference_$(1)_$(2).txt \
  constraints/$(1).$(2).sdc constraints/$(1).ports.sdc $(addsuffix /report.json,$(3))
	python3 scripts/handoff_sdc.py constraints/$(1).$(2).sdc --level $(1) --mode $(2) --corners $(HANDOFF_CORNERS) \
	  --references $(HANDOFF_WORK)/reference_$(1)_$(2).txt --layout $(3) --run $(LAYOUT_RUN) --out-dir $(HANDOFF_DIR)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_reference_rules,careen_l1d,$(mode),$(HANDOFF_TOP_INPUTS))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_reference_rules,l1d_bank,$(mode),$(HANDOFF_BANK_INPUTS))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,careen_l1d,$(mode),$(SIGNOFF_TOP_DIR) $(SIGNOFF_BANK_DIR))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,l1d_bank,$(mode),$(SIGNOFF_BANK_DIR))))

# SLACK ON THE HAND-OFF CONSTRAINTS
# A fresh session a corner, without the sign-off helper, must give the worst
# setup and hold slack of flat timing. $(1) mode, $(2) corner
define handoff_slack_rules
$(HANDOFF_WORK)/slack_$(1)_$(2).txt: scripts/handoff_slack.tcl $(HANDOFF_DIR)/careen_l1d.$(1).$(2).sdc $(HANDOFF_TOP_INPUTS)
	mkdir -p $(HANDOFF_WORK)
	CHECK_TOP_DIR=$(SIGNOFF_TOP_DIR) CHECK_BANK_DIR=$(SIGNOFF_BANK_DIR) CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  CHECK_SDC=$(HANDOFF_DIR)/careen_l1d.$(1).$(2).sdc CHECK_LIBS="$$(call corner_libs,$(2))" CHECK_OUT=$$@ \
	  $(HANDOFF_TIMER) -exit scripts/handoff_slack.tcl > $(HANDOFF_WORK)/slack_$(1)_$(2).log 2>&1 \
	  || { grep '^handoff_slack\|rror' $(HANDOFF_WORK)/slack_$(1)_$(2).log | head -20; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slack_rules,$(mode),$(corner)))))

HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/slack_$(mode)_$(corner).txt))
$(HANDOFF_WORK)/slack_check.txt: scripts/handoff_slack_compare.py $(HANDOFF_SLACKS) $(HANDOFF_FLAT_INPUTS)
	python3 scripts/handoff_slack_compare.py $(HANDOFF_SLACKS) --signed $(HANDOFF_FLAT_INPUTS) \
	  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out $@ || { rm -f $@; exit 1; }

# PARTITION BUDGETS
$(HANDOFF_DIR)/l1d_bank_budgets.csv: scripts/bank_budgets.tcl constraints/l1d_bank.func.sdc constraints/l1d_bank.ports.sdc \
  $(SIGNOFF_BANK_DIR)/layout/final.v $(LAYOUT_BANK_DIR)/l1d_bank.lef
	mkdir -p $(HANDOFF_DIR)
	tclsh scripts/bank_budgets.tcl $(SIGNOFF_BANK_DIR)/layout/final.v $(LAYOUT_BANK_DIR)/l1d_bank.lef constraints/l1d_bank.func.sdc $@

# CLOCK REPORT
$(HANDOFF_DIR)/clock_report.txt: scripts/clock_report.tcl constraints/careen_l1d.func.sdc constraints/careen_l1d.ports.sdc $(HANDOFF_TOP_INPUTS)
	mkdir -p $(HANDOFF_WORK)
	CLOCK_TOP_DIR=$(SIGNOFF_TOP_DIR) CLOCK_BANK_DIR=$(SIGNOFF_BANK_DIR) CLOCK_CORNERS="$(HANDOFF_CORNERS)" \
	  CLOCK_SDC=constraints/careen_l1d.func.sdc CLOCK_RUN=$(LAYOUT_RUN) CLOCK_OUT=$@ $(call handoff_libs,CLOCK_LIBS) \
	  $(HANDOFF_TIMER) -exit scripts/clock_report.tcl > $(HANDOFF_WORK)/clock_report.log 2>&1 \
	  || { grep '^clock_report\|rror' $(HANDOFF_WORK)/clock_report.log | head -20; rm -f $@; exit 1; }

# H-TREE SCRIPT
# A copy for reading. It runs only from the repository, next to flow/top/settings.tcl.
HANDOFF_TREE_SCRIPTS := $(HANDOFF_DIR)/clock_tree/8_clock_tree.tcl $(HANDOFF_DIR)/clock_tree/clock_taps.tcl
$(HANDOFF_DIR)/clock_tree/%.tcl: flow/top/%.tcl
	mkdir -p $(dir $@)
	cp $< $@

HANDOFF_TIMING_VIEWS := \
  $(foreach level,careen_l1d l1d_bank,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level).$(mode).$(corner).sdc))) \
  $(HANDOFF_WORK)/slack_check.txt $(HANDOFF_DIR)/l1d_bank_budgets.csv $(HANDOFF_DIR)/clock_report.txt $(HANDOFF_TREE_SCRIPTS)

.PHONY: handoff-timing
handoff-timing: $(HANDOFF_TIMING_VIEWS)
	cat $(HANDOFF_WORK)/slack_check.txt
