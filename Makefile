SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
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
	$(SIGNOFF) run signoff/careen_l1d.toml --only lock,design,bench --out build/signoff/careen_l1d.bench
	$(SIGNOFF) run signoff/l1d_bank.toml --only lock,design,bench --out build/signoff/l1d_bank.bench

mutants:
	$(SIGNOFF) run signoff/careen_l1d.toml --only mutants --out build/signoff/careen_l1d.mutants
	$(SIGNOFF) run signoff/l1d_bank.toml --only mutants --out build/signoff/l1d_bank.mutants

coverage:
	$(SIGNOFF) run signoff/careen_l1d.toml --only coverage --out build/signoff/careen_l1d.coverage
	$(SIGNOFF) run signoff/l1d_bank.toml --only coverage --out build/signoff/l1d_bank.coverage

# LAYOUT CHECKS
check-floorplan: place-bank place-top
	CHECK_LEVEL=bank openroad -exit scripts/check_floorplan.tcl
	CHECK_LEVEL=top openroad -exit scripts/check_floorplan.tcl

early: place-bank place-top
	$(SIGNOFF) run signoff/l1d_bank.toml --early build/pnr/bank/7_detail_place.def --out build/signoff/l1d_bank.early
	$(SIGNOFF) run signoff/careen_l1d.toml --early build/pnr/top/7_detail_place.def --out build/signoff/careen_l1d.early

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS := lock bench coverage mutants synth-bank synth-top equiv-bank equiv-top place-bank place-top equiv-placed-bank \
  check-floorplan early check-faults xcheck cell-mix-synth cell-mix-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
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
# The release bars, on the layouts that make signoff judged.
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
