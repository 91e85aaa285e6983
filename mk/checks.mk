# TARGETS
# The requirements' targets that sign-off does not measure.
SLVT_MAX_PCT := 32
HOLD_AREA_MAX_PCT := 10
BANK_UTILIZATION_PCT := 53
BANK_UTILIZATION_TOLERANCE_PCT := 1
INSERTION_MAX_PS := 595
SKEW_MAX_PS := 100

# KIT
CHECKS_KIT_DIR = $(FLOW_HOME)/platforms/asap7
CHECKS_LIB_DIR = $(CHECKS_KIT_DIR)/lib/NLDM
CHECKS_LEFS = $(CHECKS_KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECKS_KIT_DIR)/lef/fakeram_256x64.lef $(CHECKS_KIT_DIR)/lef/fakeram7_256x32.lef
CHECKS_SRAM_MODELS = $(CHECKS_KIT_DIR)/verilog/fakeram_256x64.v $(CHECKS_KIT_DIR)/verilog/fakeram7_256x32.v
CHECKS_CELL_MODELS = $(CHECKS_KIT_DIR)/verilog/stdcell

# Standard cells first, because the first Liberty read sets the units.
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))) \
  $(firstword $(sort $(wildcard $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)))) \
  $(CHECKS_LIB_DIR)/fakeram_256x64.lib $(CHECKS_LIB_DIR)/fakeram7_256x32.lib

# INPUTS
# Sign-off leaves each level's final netlist and parasitics in its own folder.
SIGNOFF_TOP_DIR ?= build/signoff/careen_l1d
SIGNOFF_BANK_DIR ?= build/signoff/l1d_bank
LAYOUT_BANK_DIR ?= build/pnr/bank
LAYOUT_TOP_DIR ?= build/pnr/top
FLOORPLAN_BANK_DEF ?= $(LAYOUT_BANK_DIR)/1_floorplan.def
LAYOUT_BANK_DEF ?= $(LAYOUT_BANK_DIR)/final.def
LAYOUT_TOP_DEF ?= $(LAYOUT_TOP_DIR)/final.def
SCAN_BANK_NETLIST ?= $(SIGNOFF_BANK_DIR)/layout/final.v
SCAN_TOP_NETLIST ?= $(SIGNOFF_TOP_DIR)/layout/final.v
SCAN_BANK_REPORT ?= $(LAYOUT_BANK_DIR)/scan_chains.txt
SCAN_TOP_REPORT ?= $(LAYOUT_TOP_DIR)/scan_chains.txt
FLAT_CORNERS ?= SS FF

.PHONY: checks gds-outline clock-tables cell-mix cell-mix-synth cell-mix-floorplan cell-mix-layout strip-cuts check-faults bench-faults

checks: xcheck cell-mix scan-shift flat-timing gatesim-top gds-outline

# CELL MIX
cell_mix = python3 scripts/cell_mix.py $(addprefix --lef ,$(CHECKS_LEFS)) --out build/checks

cell-mix: cell-mix-synth cell-mix-floorplan cell-mix-layout

cell-mix-synth:
	$(cell_mix) build/synth/l1d_bank/l1d_bank.v --name cell_mix_synth_bank
	$(cell_mix) build/synth/careen_l1d/careen_l1d.v --name cell_mix_synth_top --block l1d_bank
	$(cell_mix) build/synth/careen_l1d/careen_l1d.v --name cell_mix_synth_flat \
	  --partition l1d_bank=build/synth/l1d_bank/l1d_bank.v \
	  --max-slvt-pct $(SLVT_MAX_PCT) --max-hold-area-pct $(HOLD_AREA_MAX_PCT)

cell-mix-floorplan:
	$(cell_mix) $(FLOORPLAN_BANK_DEF) --name cell_mix_floorplan_bank \
	  --utilization-pct $(BANK_UTILIZATION_PCT) --utilization-tolerance-pct $(BANK_UTILIZATION_TOLERANCE_PCT)

cell-mix-layout:
	$(cell_mix) $(LAYOUT_BANK_DEF) --name cell_mix_layout_bank
	$(cell_mix) $(LAYOUT_TOP_DEF) --name cell_mix_layout_flat --partition l1d_bank=$(LAYOUT_BANK_DEF) \
	  --max-slvt-pct $(SLVT_MAX_PCT) --max-hold-area-pct $(HOLD_AREA_MAX_PCT)

# GDS OUTLINE
# Every shape of each level's GDS, down to the cells' own layers, lies inside
# its die.
gds-outline: build/checks/gds_outline_bank.txt build/checks/gds_outline_top.txt

build/checks/gds_outline_bank.txt: scripts/check_gds_outline.py $(LAYOUT_BANK_DIR)/final.gds $(LAYOUT_BANK_DEF)
	mkdir -p build/checks
	python3 scripts/check_gds_outline.py --gds $(LAYOUT_BANK_DIR)/final.gds --def $(LAYOUT_BANK_DEF) --top l1d_bank --out $@

build/checks/gds_outline_top.txt: scripts/check_gds_outline.py $(LAYOUT_TOP_DIR)/final.gds $(LAYOUT_TOP_DEF)
	mkdir -p build/checks
	python3 scripts/check_gds_outline.py --gds $(LAYOUT_TOP_DIR)/final.gds --def $(LAYOUT_TOP_DEF) --top careen_l1d --out $@

# CLOCK TABLES
# The arrival tables of the clock tree note, from the clock report of the
# hand-off. The report is no prerequisite, because HANDOFF_DIR is set in
# mk/handoff_timing.mk after this file is read.
CLOCK_REPORT = $(HANDOFF_DIR)/clock_report.txt

clock-tables:
	@test -f "$(CLOCK_REPORT)" || { echo "clock-tables: $(CLOCK_REPORT) is missing, run make handoff-timing first"; exit 1; }
	python3 scripts/clock_tables.py $(CLOCK_REPORT) --out doc/clock_tables.rst

# NORTH STRIP CUTS
# Nets across vertical cuts of the top's north strip, by their source, from
# the top's global route.
strip-cuts: build/pnr/top/10_global_route.stamp
	openroad -exit scripts/strip_cuts.tcl
	cat build/checks/strip_cuts.txt

# FAULTS
# Every check runs once on a bad input from tests/cases and must fail with
# the message given.
expect_failure = python3 scripts/expect_failure.py

# The strip cut case reads the bank's routed abstract.
check-faults: build/pnr/bank/14_final.stamp build/synth/careen_l1d/careen_l1d.v bench-faults
	rm -rf build/checks/faults
	python3 scripts/tie_gate_enable.py build/synth/careen_l1d/careen_l1d.v build/checks/faults/gatesim/careen_l1d.v \
	  '\u_config.u_way_disable_gate.u_cell '
	$(expect_failure) "gatesim_top: build/checks/faults/gatesim/careen_l1d.v +test=way_disable,+seed=6 failed" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory gatesim-top GATESIM_NAME=faults/gatesim_run \
	  GATESIM_NETLISTS=build/checks/faults/gatesim/careen_l1d.v GATESIM_RUNS=+test=way_disable,+seed=6
	mkdir -p build/checks/faults/xcheck
	cp -r rtl build/checks/faults/xcheck/rtl
	patch -s -p1 -d build/checks/faults/xcheck < tests/cases/xcheck_unreset_evict_stage.patch
	$(expect_failure) "evict_data_valid is x" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck XCHECK_NAME=faults/xcheck_run XCHECK_ROOT=build/checks/faults/xcheck
	$(expect_failure) "unparsed figure line" -- \
	  python3 scripts/figures.py tests/cases/figures_unparsed.log build/checks/faults/figures.txt
	$(expect_failure) "a fail call is not a statement of its own at line 12" -- \
	  python3 scripts/check_counts.py instrument tests/cases/check_counts_assert_else.sv build/checks/faults/check_counts.sv \
	  --top assert_else_tb
	$(expect_failure) "unparsed count line" -- \
	  python3 scripts/check_counts.py read tests/cases/check_counts_cut_short.log
	$(expect_failure) "0 OR-writes" -- \
	  python3 scripts/sram_sim_models.py build/checks/faults/sram tests/cases/sram_sim_models_masked.v
	$(expect_failure) "SLVT share 50.00% above 32%" -- \
	  $(cell_mix) tests/cases/cell_mix_slvt_heavy.def --name faults/cell_mix_slvt --max-slvt-pct $(SLVT_MAX_PCT)
	$(expect_failure) "no ROW statements" -- \
	  $(cell_mix) tests/cases/cell_mix_no_rows.def --name faults/cell_mix_rows --utilization-pct $(BANK_UTILIZATION_PCT)
	$(expect_failure) "length 4 but 3 flops listed" -- \
	  python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_skipped_flop.v \
	  --chains tests/cases/scan_shift_short_report.txt l1d_bank --count 1 build/checks/faults/chains.f
	$(expect_failure) "scan: chain 0 bit" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift-bank SCAN_NAME=faults/scan_shift_skipped \
	  SCAN_BANK_NETLIST=tests/cases/scan_shift_skipped_flop.v SCAN_BANK_REPORT=tests/cases/scan_shift_skipped_flop.txt
	$(expect_failure) "holds no careen_l1d" -- \
	  env STRIP_DEF=tests/cases/cell_mix_no_rows.def STRIP_OUT=build/checks/faults/strip_cuts.txt openroad -exit scripts/strip_cuts.tcl
	$(expect_failure) "flat_timing: missing inputs" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing-func FLAT_NAME=faults/flat_timing \
	  SIGNOFF_TOP_DIR=tests/cases/flat_timing_unrouted SIGNOFF_BANK_DIR=tests/cases/flat_timing_unrouted
	$(expect_failure) "does not touch the die edge" -- \
	  python3 scripts/check_abstract.py --lef tests/cases/abstract_inner_pin.lef --def tests/cases/abstract_inner_pin.def \
	  --netlist tests/cases/abstract_inner_pin.v --top careen_l1d --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --supply-layer M9 \
	  --out build/checks/faults/abstract.txt
	$(expect_failure) "reaches past the die outline" -- \
	  python3 scripts/check_abstract.py --lef tests/cases/abstract_outside_outline.lef --def tests/cases/abstract_outside_outline.def \
	  --netlist tests/cases/abstract_outside_outline.v --top careen_l1d --obstruction-layers M1 M2 M3 M4 M5 M6 M7 --supply-layer M9 \
	  --out build/checks/faults/abstract_outline.txt
	python3 tests/cases/gds_outside_outline.py build/checks/faults/gds_outside_outline.gds careen_l1d south
	$(expect_failure) "1 shapes past the outline, up to 9 nm past the south edge" -- \
	  python3 scripts/check_gds_outline.py --gds build/checks/faults/gds_outside_outline.gds \
	  --def tests/cases/gds_outside_outline.def --top careen_l1d --out build/checks/faults/gds_outline.txt
	python3 tests/cases/gds_outside_outline.py build/checks/faults/bank_gds_outside_outline.gds l1d_bank north
	$(expect_failure) "1 shapes past the outline, up to 9 nm past the north edge" -- \
	  python3 scripts/check_gds_outline.py --gds build/checks/faults/bank_gds_outside_outline.gds \
	  --def tests/cases/bank_gds_outside_outline.def --top l1d_bank --out build/checks/faults/bank_gds_outline.txt
	$(expect_failure) "is not proven equal" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-handoff HANDOFF_EQUIV_NAME=faults_handoff_flat \
	  HANDOFF_EQUIV_HIER=tests/cases/handoff_flat_hier.v HANDOFF_EQUIV_FLAT=tests/cases/handoff_flat_swapped_scan.v
	$(expect_failure) "unresolved line" -- \
	  python3 scripts/handoff_sdc.py tests/cases/handoff_sdc_add_delay.sdc --level careen_l1d --mode func --corners SS \
	  --references tests/cases/handoff_sdc_references.txt --layout tests/cases --run faults --out-dir build/checks/faults/handoff_sdc
	$(expect_failure) "beyond 1 ps" -- \
	  python3 scripts/handoff_slack_compare.py tests/cases/handoff_slack_mean_reference.txt \
	  --signed tests/cases/handoff_slack_signed.txt --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out build/checks/faults/handoff_slack.txt
	$(expect_failure) "clock_tables_cut_short.txt:20: unparsed TAPS line" -- \
	  python3 scripts/clock_tables.py tests/cases/clock_tables_cut_short.txt --out build/checks/faults/clock_tables.rst

# CHECK COUNTS
# The main bench's transaction counts are held against sign-off's bench runs of
# the same two trees, in $(CHECK_COUNTS_SIGNOFF)/LEVEL.bench_before and .bench_after.
# Verilator builds the copies, as in sign-off, because the project's simulator runs
# the main bench to other transaction counts (6,861 workload loads against 6,870).
CHECK_COUNTS_BEFORE ?= 7213a64
CHECK_COUNTS_AFTER ?= HEAD
CHECK_COUNTS_SIGNOFF ?= build/signoff
CHECK_COUNTS_TABLE ?= runs/reports/bench_port_copies_counts.rst
check_counts_dir = build/checks/check_counts
check_counts_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --top-module {top} --Mdir {folder}/obj -o {binary}

.PHONY: check-counts

check-counts:
	rm -rf $(check_counts_dir)
	python3 scripts/sram_sim_models.py $(check_counts_dir)/sram $(CHECKS_SRAM_MODELS)
	set -e; for pair in before=$(CHECK_COUNTS_BEFORE) after=$(CHECK_COUNTS_AFTER); do \
	  version=$${pair%%=*}; commit=$$(git rev-parse --short $${pair#*=}); \
	  mkdir -p $(check_counts_dir)/$$version/tree; \
	  git archive $$commit rtl tb designs signoff | tar -x -C $(check_counts_dir)/$$version/tree; \
	  echo $$commit > $(check_counts_dir)/$$version/commit; \
	  python3 scripts/check_counts.py run --root $(check_counts_dir)/$$version/tree --out $(check_counts_dir)/$$version/runs \
	    --build '$(check_counts_build)' --run-args +verilator+seed+1 \
	    --model $(check_counts_dir)/sram/fakeram_256x64.v --model $(check_counts_dir)/sram/fakeram7_256x32.v; \
	done
	before=$$(cat $(check_counts_dir)/before/commit); after=$$(cat $(check_counts_dir)/after/commit); \
	python3 scripts/check_counts.py table --root . \
	  --version $$before=$(check_counts_dir)/before/runs --version $$after=$(check_counts_dir)/after/runs \
	  $(foreach level,careen_l1d l1d_bank,--signoff $$before=$(level)=$(CHECK_COUNTS_SIGNOFF)/$(level).bench_before \
	    --signoff $$after=$(level)=$(CHECK_COUNTS_SIGNOFF)/$(level).bench_after) \
	  $(CHECK_COUNTS_TABLE)

# BENCH FAULTS
# A run of an extra bench fails on a copy of the RTL with a deliberate bug
# from tests/cases. $(1) case, $(2) message, $(3) bench, $(4) run
gating_bench = BENCH_LEVEL=careen_l1d BENCH_TOP=careen_l1d_gating_tb BENCH_FILES="tb/l1d_model_pkg.sv tb/careen_l1d_gating_tb.sv"
evict_bench = BENCH_LEVEL=l1d_bank BENCH_TOP=l1d_bank_evict_tb BENCH_FILES="tb/l1d_model_pkg.sv tb/l1d_bank_evict_tb.sv"

define bench_fault
	rm -rf build/checks/bench_faults/$(1)
	mkdir -p build/checks/bench_faults/$(1)
	cp -r rtl build/checks/bench_faults/$(1)/rtl
	patch -s -p1 -d build/checks/bench_faults/$(1) < tests/cases/$(1).patch
	$(expect_failure) "$(2)" -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory bench-run BENCH_NAME=bench_faults/$(1)_run \
	  BENCH_ROOT=build/checks/bench_faults/$(1) $($(3)) BENCH_RUN="$(4)"
endef

bench-faults:
	$(call bench_fault,top_valid_gate_without_reset,refill after rst_n: set 5,gating_bench,+test=valid_reset +seed=3)
	$(call bench_fault,top_valid_kept_by_later_reset,from the first cycle after rst_n: accepted,gating_bench,+test=reset_clk +seed=1)
	$(call bench_fault,top_way_disable_kept_by_later_reset,a control output is unknown after reset,gating_bench,+test=reset_axi +seed=2)
	$(call bench_fault,top_injection_kept_by_later_reset,after axi_rst_n: register 014 reads 0000014c,gating_bench,+test=reset_axi +seed=2)
	$(call bench_fault,top_log_kept_by_later_reset,after rst_n: register 00c reads 00000002,gating_bench,+test=reset_clk +seed=1)
	$(call bench_fault,top_fill_ready_first_reset_cycle,fill_ready 1,gating_bench,+test=valid_reset +seed=3)
	$(call bench_fault,bank_stores_kept_by_later_reset,before rst_n reached the array,gating_bench,+test=reset_clk +seed=1)
	$(call bench_fault,bank_hit_held_in_idle,a control output is unknown after reset,gating_bench,+test=idle_error +seed=4)
	$(call bench_fault,bank_hit_held_in_idle,no load three cycles ago,evict_bench,+test=idle_error +seed=3)
	$(call bench_fault,bank_evict_clear_any_way,no store of that line came since,evict_bench,+test=evict_clear +seed=1)
