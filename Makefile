SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(shell nproc)
LEVELS := l1d_bank careen_l1d

include tools/tools.mk
include mk/checks.mk
include tools/checks.mk
include mk/pictures.mk

.PHONY: all lock bench mutants coverage early check-floorplan model signoff release handoff ci clean

all: synth-bank synth-top

# FUNCTION
lock:
	$(SIGNOFF) lock

bench: lock
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/careen_l1d.bench
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/l1d_bank.bench

mutants:
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/careen_l1d.mutants
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/l1d_bank.mutants

coverage:
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/careen_l1d.coverage
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/l1d_bank.coverage

# LAYOUT CHECKS
check-floorplan: place-bank place-top
	CHECK_LEVEL=bank openroad -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=top openroad -exit scripts/check_floorplan.tcl

early: place-bank place-top
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS) --early build/pnr/bank/7_detail_place.def --out build/signoff/l1d_bank.early
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS) --early build/pnr/top/7_detail_place.def --out build/signoff/careen_l1d.early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := lock bench coverage mutants synth-bank synth-top equiv-bank equiv-top place-bank place-top equiv-placed-bank \
  check-floorplan early check-faults xcheck cell-mix-synth cell-mix-floorplan
CI_DIR := build/ci

# STEP ORDER
# A step waits for the steps that build its inputs, so that no file is built twice or by two steps at once.
ci_after_bench := lock
ci_after_synth-top := synth-bank
ci_after_equiv-bank := equiv-placed-bank
ci_after_equiv-top := synth-top
ci_after_place-bank := synth-bank
ci_after_place-top := synth-top place-bank
ci_after_equiv-placed-bank := place-bank
ci_after_check-floorplan := place-bank place-top
ci_after_early := place-bank place-top
ci_after_check-faults := place-top
ci_after_cell-mix-synth := synth-bank synth-top
ci_after_cell-mix-floorplan := place-bank
$(foreach step,$(CI_STEPS),$(eval $(CI_DIR)/$(step).status: $(ci_after_$(step):%=$(CI_DIR)/%.status)))

# TWO LANES
# The mutants step starts first and runs alone in one lane, while the other steps take turns in the
# second. Its proofs at the top hold about 30 GB for ten minutes, and the rest together take about
# seven, so a third lane would gain nothing and could run the machine out of memory. The mutants
# get nine cores, beside their two proofs and the four of the other lane.
CI_JOBS ?= 2
CI_FIRST := mutants
CI_SIGNOFF_JOBS ?= 4
ci_signoff_jobs_mutants := 9

$(CI_DIR)/%.status:
	@start=$$(date +%s); result=passed; \
	$(MAKE) --no-print-directory $* SIGNOFF_JOBS=$(or $(ci_signoff_jobs_$*),$(CI_SIGNOFF_JOBS)) > $(CI_DIR)/$*.log 2>&1 || result=FAILED; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$result $$seconds" > $@; \
	echo "=== $* $$result after $$seconds s"; \
	if [ $$result = FAILED ]; then tail -n 30 $(CI_DIR)/$*.log; echo "=== whole log in $(CI_DIR)/$*.log"; fi

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target \
	  $(addprefix $(CI_DIR)/,$(addsuffix .status,$(CI_FIRST) $(filter-out $(CI_FIRST),$(CI_STEPS)))) || true
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=FAILED; seconds=-; \
	  if [ -f $(CI_DIR)/$$step.status ]; then read -r result seconds < $(CI_DIR)/$$step.status; fi; \
	  printf '%-20s %-7s %6s s\n' $$step $$result $$seconds; \
	  if [ $$result = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from a clean build to GDS, the command at both levels, then the project's own checks.
# The top's run is held to two cores: its mutant proofs take about 15 GB each,
# and a whole run at two cores on route-11 peaked near 42 GB of a 47 GB machine.
SIGNOFF_JOBS_BANK ?= 4
SIGNOFF_JOBS_TOP ?= 2
signoff: route-bank route-top
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS_BANK) --record --out build/signoff/l1d_bank
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS_TOP) --record --out build/signoff/careen_l1d
	$(MAKE) --no-print-directory checks

# RELEASE
# The release bars, on the layouts that make signoff judged. The checks and
# the hand-off take these runs' netlists and parasitics with
# SIGNOFF_TOP_DIR=build/signoff/careen_l1d.release and
# SIGNOFF_BANK_DIR=build/signoff/l1d_bank.release.
release: route-bank route-top
	$(SIGNOFF) run signoff/l1d_bank.toml -j $(SIGNOFF_JOBS_BANK) --release --out build/signoff/l1d_bank.release
	$(SIGNOFF) run signoff/careen_l1d.toml -j $(SIGNOFF_JOBS_TOP) --release --out build/signoff/careen_l1d.release

# HAND-OFF VIEWS
include mk/handoff.mk

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf build/*
