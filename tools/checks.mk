# SIMULATOR
SIM_SEED ?= 1

# FOUR-STATE CHECK
XCHECK_NAME ?= xcheck
XCHECK_ROOT ?= .
XCHECK_DIR = build/checks/$(XCHECK_NAME)

.PHONY: xcheck scan-shift scan-shift-bank scan-shift-top flat-timing flat-timing-func flat-timing-shift

xcheck:
	rm -rf $(XCHECK_DIR)
	python3 scripts/sram_sim_models.py $(XCHECK_DIR)/sram $(CHECKS_SRAM_MODELS)
	python3 scripts/file_list.py designs/careen_l1d.json $(XCHECK_DIR)/files.f --root $(XCHECK_ROOT) \
	  $(XCHECK_DIR)/sram/fakeram_256x64.v $(XCHECK_DIR)/sram/fakeram7_256x32.v tb/xcheck/careen_l1d_xcheck_tb.sv
	status=0; \
	poppy sim --threads 1 --build-threads 2 -f $(XCHECK_DIR)/files.f --top careen_l1d_xcheck_tb --seed $(SIM_SEED) > $(XCHECK_DIR)/sim.log 2>&1 || status=1; \
	python3 scripts/figures.py $(XCHECK_DIR)/sim.log build/checks/$(XCHECK_NAME).txt \
	  --min xcheck_cycles=200 --max xcheck_unknown_bits=0 --require xcheck_unknown_cycles || status=1; \
	if [ $$status -ne 0 ]; then \
	  grep -A1 '^ERROR' $(XCHECK_DIR)/sim.log | head -40; \
	  echo "xcheck: failed, see $(XCHECK_DIR)/sim.log"; \
	  exit 1; \
	fi

# ONE BENCH RUN
# One run of a bench on the RTL under BENCH_ROOT, as the bench fault cases
# need. It passes with exit 0, a BENCH PASS line and no BENCH FAIL line.
BENCH_NAME ?= bench_run
BENCH_ROOT ?= .
BENCH_LEVEL ?= careen_l1d
BENCH_TOP ?= careen_l1d_gating_tb
BENCH_FILES ?= tb/l1d_model_pkg.sv tb/careen_l1d_gating_tb.sv
BENCH_RUN ?= +test=reset_clk +seed=1
BENCH_PERIOD_NS ?= 1.25
BENCH_DIR = build/checks/$(BENCH_NAME)

.PHONY: bench-run

bench-run:
	rm -rf $(BENCH_DIR)
	python3 scripts/sram_sim_models.py $(BENCH_DIR)/sram $(CHECKS_SRAM_MODELS)
	python3 scripts/file_list.py designs/$(BENCH_LEVEL).json $(BENCH_DIR)/files.f --root $(BENCH_ROOT) \
	  $(BENCH_DIR)/sram/fakeram_256x64.v $(BENCH_DIR)/sram/fakeram7_256x32.v $(BENCH_FILES)
	status=0; \
	poppy sim --threads 1 --build-threads 2 -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $(SIM_SEED) \
	  $(BENCH_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/sim.log 2>&1 || status=1; \
	grep -qx 'BENCH PASS' $(BENCH_DIR)/sim.log || status=1; \
	! grep -q 'BENCH FAIL' $(BENCH_DIR)/sim.log || status=1; \
	if [ $$status -ne 0 ]; then \
	  grep 'MISMATCH' $(BENCH_DIR)/sim.log | head -20; \
	  echo "bench_run: $(BENCH_TOP) $(BENCH_RUN) failed, see $(BENCH_DIR)/sim.log"; \
	  exit 1; \
	fi
	@echo "bench_run: $(BENCH_TOP) $(BENCH_RUN) passed"

# GATE SIMULATION OF THE TOP
# Every run of the top's bench on a netlist of the top, with zero-delay cell
# models and the banks as RTL, in the simulator. It stands in for the sign-off
# command's own gate simulation of the top, whose simulator does not pass
# input changes to the registers behind the register file's clock gates.
GATESIM_NAME ?= gatesim_top
GATESIM_NETLISTS ?= build/synth/careen_l1d/careen_l1d.v $(SIGNOFF_TOP_DIR)/layout/final.v
gatesim_dir = build/checks/$(GATESIM_NAME)
GATESIM_RUNS ?= $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("designs/careen_l1d.json"))["bench"]["plusargs"]))')
gatesim_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/careen_l1d.json"))["bench"]["files"]))')
gatesim_bank_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/l1d_bank.json"))["files"]))')

.PHONY: gatesim-top

gatesim-top:
	rm -rf $(gatesim_dir)
	python3 scripts/cell_models.py $(CHECKS_CELL_MODELS) $(gatesim_dir)/cells
	python3 scripts/sram_sim_models.py $(gatesim_dir)/sram $(CHECKS_SRAM_MODELS)
	status=0; index=0; \
	for netlist in $(GATESIM_NETLISTS); do \
	  index=$$((index + 1)); \
	  test -s $$netlist || { echo "gatesim_top: missing netlist $$netlist"; status=1; continue; }; \
	  cat $(gatesim_dir)/cells/cells.f > $(gatesim_dir)/files$$index.f; \
	  printf '%s\n' $(gatesim_dir)/sram/*.v $$netlist $(gatesim_bank_rtl) $(filter-out rtl/%,$(gatesim_bench)) >> $(gatesim_dir)/files$$index.f; \
	  for run in $(GATESIM_RUNS); do \
	    log=$(gatesim_dir)/netlist$$index.$$run.log; \
	    poppy sim --threads 1 --build-threads 2 -f $(gatesim_dir)/files$$index.f -nospecify --top careen_l1d_tb \
	      --seed $(SIM_SEED) $$(echo $$run | tr , ' ') +period_ns=1.25 > $$log 2>&1 || { echo "gatesim_top: $$netlist $$run exits with an error"; status=1; }; \
	    grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { grep -m 3 MISMATCH $$log; echo "gatesim_top: $$netlist $$run failed, see $$log"; status=1; }; \
	  done; \
	done; \
	test $$status -eq 0
	@echo "gatesim_top: every run passed on $(GATESIM_NETLISTS)"

# SCAN SHIFT
# The netlists are simulated from X with zero-delay cell models.
SCAN_NAME ?= scan_shift
scan_dir = build/checks/$(SCAN_NAME)_$(1)

# $(1) level, $(2) chains, $(3) netlists, $(4) chain reports, $(5) defines
define scan_rules
scan-shift-$(1):
	rm -rf $$(call scan_dir,$(1))
	python3 scripts/scan_shift.py $$(addprefix --netlist ,$(3)) $(4) --count $(2) $$(call scan_dir,$(1))/chains.f
	python3 scripts/cell_models.py $$(CHECKS_CELL_MODELS) $$(call scan_dir,$(1))/cells
	python3 scripts/sram_sim_models.py $$(call scan_dir,$(1))/sram $$(CHECKS_SRAM_MODELS)
	cat $$(call scan_dir,$(1))/cells/cells.f > $$(call scan_dir,$(1))/files.f
	printf '%s\n' $$(call scan_dir,$(1))/sram/*.v $(3) tb/scan/scan_shift_tb.sv >> $$(call scan_dir,$(1))/files.f
	status=0; \
	poppy sim --threads 1 --build-threads 2 -f $$(call scan_dir,$(1))/files.f -f $$(call scan_dir,$(1))/chains.f $(5) -nospecify \
	  --top scan_shift_tb --seed $$(SIM_SEED) > $$(call scan_dir,$(1))/sim.log 2>&1 || status=1; \
	python3 scripts/figures.py $$(call scan_dir,$(1))/sim.log build/checks/$$(SCAN_NAME)_$(1).txt \
	  --min scan_chains=$(2) --max scan_mismatches=0 --require scan_shift_cycles || status=1; \
	if [ $$$$status -ne 0 ]; then \
	  grep -A1 '^ERROR' $$(call scan_dir,$(1))/sim.log | head -40; \
	  echo "scan_shift: failed, see $$(call scan_dir,$(1))/sim.log"; \
	  exit 1; \
	fi
endef
$(eval $(call scan_rules,bank,1,$$(SCAN_BANK_NETLIST),--chains $$(SCAN_BANK_REPORT) l1d_bank,))
$(eval $(call scan_rules,top,10,$$(SCAN_TOP_NETLIST) $$(SCAN_BANK_NETLIST),--chains $$(SCAN_TOP_REPORT) careen_l1d --chains $$(SCAN_BANK_REPORT) l1d_bank 0-7,+define+SCAN_TOP))

scan-shift: scan-shift-bank scan-shift-top

# FLAT TIMING
# laypnr runs the script as sta would, and times the flat design of both
# levels several times faster.
FLAT_NAME ?= flat_timing

define flat_rules
flat-timing-$(1):
	rm -rf build/checks/$$(FLAT_NAME)/$(1) build/checks/$$(FLAT_NAME)_$(1).txt
	mkdir -p build/checks/$$(FLAT_NAME)
	@echo "flat_timing: mode $(1), corners $$(FLAT_CORNERS), log in build/checks/$$(FLAT_NAME)/$(1).log"
	@FLAT_TOP_DIR=$$(SIGNOFF_TOP_DIR) FLAT_BANK_DIR=$$(SIGNOFF_BANK_DIR) FLAT_MODE=$(1) \
	  FLAT_CORNERS="$$(FLAT_CORNERS)" FLAT_OUT=build/checks/$$(FLAT_NAME)/$(1) FLAT_FIGURES=build/checks/$$(FLAT_NAME)_$(1).txt \
	  FLAT_MAX_INSERTION_PS=$$(INSERTION_MAX_PS) FLAT_MAX_SKEW_PS=$$(SKEW_MAX_PS) \
	  $$(foreach corner,$$(FLAT_CORNERS),FLAT_LIBS_$$(corner)="$$(call corner_libs,$$(corner))") \
	  laypnr -no_init -threads 2 -exit scripts/flat_timing.tcl > build/checks/$$(FLAT_NAME)/$(1).log 2>&1 \
	  || { grep -i '^flat_timing\|error\|^  ' build/checks/$$(FLAT_NAME)/$(1).log | head -30; exit 1; }
	cat build/checks/$$(FLAT_NAME)_$(1).txt
endef
$(eval $(call flat_rules,func))
$(eval $(call flat_rules,shift))

flat-timing: flat-timing-func flat-timing-shift
