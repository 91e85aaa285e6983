# SETTINGS
SYNTH_VT ?= LVT RVT SLVT
SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# eqcheck refuses a path through a symbolic link, and build/ may be one.
BUILD_REAL = $(or $(realpath build),$(abspath build))
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
cell_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,INVBUF SIMPLE AO OA,$(firstword $(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
# Synthesis takes the clock gate as the library's cell, and simulation as its model in rtl/.
synth_files = $(patsubst rtl/l1d_clock_gate.sv,flow/synth/l1d_clock_gate.sv,$(call design_files,$(1)))

.PHONY: synth-bank synth-top equiv-bank equiv-top
synth-bank: build/synth/l1d_bank/l1d_bank.v
synth-top: build/synth/careen_l1d/careen_l1d.v
equiv-bank: build/eqcheck/l1d_bank/pass
equiv-top: build/eqcheck/careen_l1d/pass

# SYNTHESIS
# $(1) level, $(2) views of black boxes
define synth_rules
build/synth/$(1)/$(1).v: tools/synth.tcl designs/$(1).json $$(call synth_files,$(1)) $$(wildcard constraints/$(1).*.sdc) $(2)
	mkdir -p build/synth/$(1)
	SYNTH_VT="$$(SYNTH_VT)" SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_BOX_LIBS="$(2)" gatesyn tools/synth.tcl $(1) build/synth/$(1) $$(call synth_files,$(1)) > build/synth/$(1)/synth.log 2>&1 || { tail -n 30 build/synth/$(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-9]' build/synth/$(1)/synth.log >> build/synth/$(1)/summary.txt
	cat build/synth/$(1)/summary.txt
endef
$(eval $(call synth_rules,l1d_bank,))
$(eval $(call synth_rules,careen_l1d,build/synth/l1d_bank/l1d_bank_budget.lib))

build/synth/l1d_bank/l1d_bank_budget.lib: flow/synth/bank_budget_lib.tcl build/synth/l1d_bank/l1d_bank.v $(wildcard constraints/l1d_bank.*.sdc)
	tclsh flow/synth/bank_budget_lib.tcl build/synth/l1d_bank/l1d_bank.v constraints/l1d_bank.func.sdc $@

# EQUIVALENCE
# $(1) level, $(2) clocks, $(3) black boxes, $(4) further job lines
define eqcheck_rules
build/eqcheck/$(1)/pass: build/synth/$(1)/$(1).v
	rm -rf $$(BUILD_REAL)/eqcheck/$(1)
	mkdir -p $$(BUILD_REAL)/eqcheck/$(1)/in
	cp build/synth/$(1)/$(1).v $$(BUILD_REAL)/eqcheck/$(1)/in/netlist.v
	cp -r build/synth/$(1)/stages $$(BUILD_REAL)/eqcheck/$(1)/in/stages
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(cell_libs) $(SRAM_LIBS)) $(addprefix --blackbox ,$(3)) -o $$(BUILD_REAL)/eqcheck/$(1)/in/reference.v --findings $$(BUILD_REAL)/eqcheck/$(1)/in/findings.txt $$(call design_files,$(1)) > $$(BUILD_REAL)/eqcheck/$(1)/reference.log 2>&1 || { tail -n 30 $$(BUILD_REAL)/eqcheck/$(1)/reference.log; exit 1; }
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files:" $$(foreach lib,$$(cell_libs) $(SRAM_LIBS),"  - '$$(lib)'") \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock:" $(foreach clock,$(2),"  - '$(clock)'") \
	  "hints: ['in/stages']" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(4) > $$(BUILD_REAL)/eqcheck/$(1)/job.yaml
	cd $$(BUILD_REAL)/eqcheck/$(1) && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	tail -n 5 $$(BUILD_REAL)/eqcheck/$(1)/run.log
	touch $$@
endef
# The bank's synthesized netlist is proven against the RTL in two steps: against the placed netlist
# here, and the placed netlist against the RTL by equiv-placed-bank. Directly against the RTL,
# eqcheck 0.14 finds no relation between the registers since the INJECT handshake registers keep
# their state across rst_n (no answer within two minutes, with or without the synthesis hints or
# scan_en held, and none in 39 minutes with rst_n and inject_req named as the reset). As in the
# placed job, scan_en is held at 0 and scan_out is left out of both sides. The RTL models each clock
# gate as a latch and an AND, which eqcheck's control rule cannot pair with the library's gate cell,
# so the rule is off; glitches at the gates are left to the clock-gating check of timing.
build/eqcheck/l1d_bank/pass: build/synth/l1d_bank/l1d_bank.v build/eqcheck/l1d_bank_placed/pass scripts/drop_ports.py
	rm -rf $(BUILD_REAL)/eqcheck/l1d_bank
	mkdir -p $(BUILD_REAL)/eqcheck/l1d_bank/in
	python3 scripts/drop_ports.py build/synth/l1d_bank/l1d_bank.v $(BUILD_REAL)/eqcheck/l1d_bank/in/netlist.v scan_out
	cp $(BUILD_REAL)/eqcheck/l1d_bank_placed/in/netlist.v $(BUILD_REAL)/eqcheck/l1d_bank/in/placed.v
	cp $(BUILD_REAL)/eqcheck/l1d_bank_placed/in/reference.v.boxes $(BUILD_REAL)/eqcheck/l1d_bank/in/reference.v.boxes
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/placed.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'l1d_bank'" \
	  "verilog_design2_top: 'l1d_bank'" \
	  "liberty_files:" $(foreach lib,$(cell_libs) $(SRAM_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "clock:" "  - 'clk'" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(BUILD_REAL)/eqcheck/l1d_bank/job.yaml
	cd $(BUILD_REAL)/eqcheck/l1d_bank && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	tail -n 5 $(BUILD_REAL)/eqcheck/l1d_bank/run.log
	touch $@
# Two clocks need control_rule off, which leaves glitches and crossings to the timing and crossing checks.
$(eval $(call eqcheck_rules,careen_l1d,clk axi_clk,l1d_bank,"control_rule: off"))

# LAYOUT
PNR ?= laypnr
PNR_THREADS ?= 4
# The picture script draws from a finished stage and feeds none.
FLOW_COMMON := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))
BANK_STAGES := 1_floorplan 2_tapcell 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place 8_abstract \
  9_cts 10_global_route 11_detail_route 12_route_repair 13_fill 14_final 15_gds 16_lib_SS 16_lib_TT 16_lib_FF
TOP_STAGES := 1_floorplan 2_tapcell 3_pdn 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_clock_tree 9_repair 10_global_route 11_detail_route 12_eco 13_finish 14_gds 15_abstract 15_lib_SS 15_lib_TT 15_lib_FF

.PHONY: place-bank place-top route-bank route-top stage-always

# A stage reruns when the content of its inputs changes; the stamp holds their digest.
# $(1) level folder, $(2) stage, $(3) inputs of the first stage
define pnr_stage
build/pnr/$(1)/$(2).stamp: stage-always $(3)
	mkdir -p build/pnr/$(1)
	python3 scripts/run_stage.py $$@ flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(FLOW_COMMON) $$(stage_inputs_$(1)_$(2)) $(3) -- \
	  env PNR_CTS_ARGS="$$(PNR_CTS_ARGS_$(1))" $(PNR) -threads $(PNR_THREADS) -exit -log build/pnr/$(1)/$(2).log flow/$(1)/$(2).tcl
endef

# pairs of a stage and the one before it
chain = $(join $(addsuffix :,$(wordlist 1,$(words $(1)),x $(1))),$(1))
stage_pairs = $(wordlist 2,99,$(call chain,$(1)))

# The tree builder's skew bound is an option of its own, passed to the clock tree script.
PNR_CTS_ARGS_bank := -max_skew 30
stage_inputs_bank_15_gds := flow/common/gds_merge.py
stage_inputs_bank_16_lib_SS := flow/bank/views.tcl
stage_inputs_bank_16_lib_TT := flow/bank/views.tcl
stage_inputs_bank_16_lib_FF := flow/bank/views.tcl

bank_first_inputs := build/synth/l1d_bank/l1d_bank.v constraints/l1d_bank.func.sdc constraints/l1d_bank.ports.sdc
$(eval $(call pnr_stage,bank,1_floorplan,$(bank_first_inputs)))
$(foreach pair,$(call stage_pairs,$(BANK_STAGES)),$(eval $(call pnr_stage,bank,$(lastword $(subst :, ,$(pair))),build/pnr/bank/$(firstword $(subst :, ,$(pair))).stamp)))

top_clock_inputs := flow/top/clock_taps.tcl
stage_inputs_top_8_clock_tree := $(top_clock_inputs)
stage_inputs_top_9_repair := $(top_clock_inputs)
stage_inputs_top_10_global_route := $(top_clock_inputs)
stage_inputs_top_11_detail_route := $(top_clock_inputs)
stage_inputs_top_13_finish := $(top_clock_inputs)
stage_inputs_top_14_gds := flow/common/gds_merge.py
stage_inputs_top_15_lib_SS := flow/top/views.tcl build/pnr/bank/l1d_bank_SS.lib
stage_inputs_top_15_lib_TT := flow/top/views.tcl build/pnr/bank/l1d_bank_TT.lib
stage_inputs_top_15_lib_FF := flow/top/views.tcl build/pnr/bank/l1d_bank_FF.lib

top_first_inputs := build/synth/careen_l1d/careen_l1d.v constraints/careen_l1d.func.sdc constraints/careen_l1d.ports.sdc build/pnr/bank/16_lib_FF.stamp
$(eval $(call pnr_stage,top,1_floorplan,$(top_first_inputs)))
$(foreach pair,$(call stage_pairs,$(TOP_STAGES)),$(eval $(call pnr_stage,top,$(lastword $(subst :, ,$(pair))),build/pnr/top/$(firstword $(subst :, ,$(pair))).stamp)))

place-bank: build/pnr/bank/8_abstract.stamp
route-bank: build/pnr/bank/16_lib_FF.stamp
place-top: build/pnr/top/7_detail_place.stamp
route-top: build/pnr/top/14_gds.stamp

# EQUIVALENCE AFTER PLACEMENT
# The placed netlist has scan flops and a stitched chain, so scan_en is held at 0 and scan_out is left out of both sides.
.PHONY: equiv-placed-bank
equiv-placed-bank: build/eqcheck/l1d_bank_placed/pass

build/eqcheck/l1d_bank_placed/pass: build/pnr/bank/8_abstract.stamp
	rm -rf $(BUILD_REAL)/eqcheck/l1d_bank_placed
	mkdir -p $(BUILD_REAL)/eqcheck/l1d_bank_placed/in
	python3 scripts/drop_ports.py build/pnr/bank/l1d_bank_placed.v $(BUILD_REAL)/eqcheck/l1d_bank_placed/in/netlist.v scan_out
	gatesyn ref --top l1d_bank $(addprefix --lib ,$(cell_libs) $(SRAM_LIBS)) --remove-port scan_out -o $(BUILD_REAL)/eqcheck/l1d_bank_placed/in/reference.v --findings $(BUILD_REAL)/eqcheck/l1d_bank_placed/in/findings.txt $(call design_files,l1d_bank) > $(BUILD_REAL)/eqcheck/l1d_bank_placed/reference.log 2>&1 || { tail -n 30 $(BUILD_REAL)/eqcheck/l1d_bank_placed/reference.log; exit 1; }
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'l1d_bank'" \
	  "verilog_design2_top: 'l1d_bank'" \
	  "liberty_files:" $(foreach lib,$(cell_libs) $(SRAM_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock:" "  - 'clk'" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(BUILD_REAL)/eqcheck/l1d_bank_placed/job.yaml
	cd $(BUILD_REAL)/eqcheck/l1d_bank_placed && eqcheck --config job.yaml > run.log 2>&1 || { tail -n 30 run.log; exit 1; }
	tail -n 5 $(BUILD_REAL)/eqcheck/l1d_bank_placed/run.log
	touch $@

# EQUIVALENCE OF THE HAND-OFF NETLISTS
# The flat netlist against the hierarchical one it was written from. Both
# keep their scan ports and scan_en stays free, so the chains are compared too.
HANDOFF_EQUIV_HIER ?= build/netlist/careen_l1d.v
HANDOFF_EQUIV_FLAT ?= build/netlist/careen_l1d_flat.v
HANDOFF_EQUIV_NAME ?= handoff_flat
handoff_equiv_dir = $(BUILD_REAL)/eqcheck/$(HANDOFF_EQUIV_NAME)
# the proof's stamp, which the hand-off rules depend on
HANDOFF_EQUIV_PASS := build/eqcheck/$(HANDOFF_EQUIV_NAME)/pass

.PHONY: equiv-handoff
equiv-handoff: $(HANDOFF_EQUIV_PASS)

build/eqcheck/$(HANDOFF_EQUIV_NAME)/pass: $(HANDOFF_EQUIV_HIER) $(HANDOFF_EQUIV_FLAT)
	rm -rf $(handoff_equiv_dir)
	mkdir -p $(handoff_equiv_dir)/in
	cp $(HANDOFF_EQUIV_HIER) $(handoff_equiv_dir)/in/hierarchical.v
	cp $(HANDOFF_EQUIV_FLAT) $(handoff_equiv_dir)/in/flat.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - 'in/hierarchical.v'" \
	  "  - 'in/flat.v'" \
	  "verilog_design1_top: 'careen_l1d'" \
	  "verilog_design2_top: 'careen_l1d'" \
	  "liberty_files:" $(foreach lib,$(cell_libs) $(SRAM_LIBS),"  - '$(lib)'") \
	  "registers: paired" \
	  "clock:" "  - 'clk'" "  - 'axi_clk'" \
	  "control_rule: off" \
	  "threads: $(EQCHECK_THREADS)" \
	  "budget_wall_s: $(EQCHECK_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(handoff_equiv_dir)/job.yaml
	cd $(handoff_equiv_dir) && eqcheck --config job.yaml > run.log 2>&1 || \
	  { tail -n 30 run.log; echo "equiv-handoff: $(HANDOFF_EQUIV_FLAT) is not proven equal to $(HANDOFF_EQUIV_HIER)"; exit 1; }
	tail -n 2 $(handoff_equiv_dir)/run.log
	mkdir -p $(@D)
	touch $@
