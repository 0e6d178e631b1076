DESIGN := ostrich_rwe
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 2

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := final

# SOURCES
BASE_RTL_FILES := rtl/rwe_pkg.sv $(filter-out rtl/rwe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(BASE_RTL_FILES)
MODEL_FILES := $(sort $(wildcard models/*.v))
SDC_FILE := constraints/$(DESIGN).sdc
# The grade's own flow files are no input of releases 1.0 to 1.2.
GRADE_FLOW_FILES := flow/grade.mk flow/gate_clones.tcl
FLOW_FILES := $(filter-out $(GRADE_FLOW_FILES),$(sort $(shell find flow -type f ! -name '*.pyc')))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# LIBRARIES
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
slow_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
	OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib, \
	$(LIB_DIR)/asap7sc7p5t_$(group))
SLOW_LIBS := $(call slow_libs,LVT) $(MACRO_LIB)
EQUIVALENCE_LIBS := $(call slow_libs,LVT) $(call slow_libs,SLVT) $(MACRO_LIB)

CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(BUILD)/sim/cells_lvt.v $(BUILD)/sim/cells_slvt.v

# RESULTS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
BASE_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/base

# LAYOUT VARIANT
# The views, the own checks and the picture take release 1.0's layout
# (VARIANT=base), the release 1.1 ECO's (VARIANT=eco), the release 1.2
# metal-only ECO's (VARIANT=metal) or the release 2.0 speed grade's
# (VARIANT=grade). The grade is a layout of its own: with VARIANT=grade the
# synthesis and flow stages (synth to final), equivalence, early, the
# floorplan and route checks build and read the grade's, from its patched
# copy of the sources, at its period.
VARIANT ?= base
# clk_core's functional period in ps, which every target that reads the
# constraints is handed (the synthesis, the flow, the views and the own
# checks' timer sessions); 714 for releases 1.0 to 1.2.
GRADE_PERIOD_PS := 666
ifeq ($(VARIANT),grade)
export CORE_PERIOD_PS := $(GRADE_PERIOD_PS)
else
export CORE_PERIOD_PS := 714
endif
ifeq ($(VARIANT),base)
VARIANT_FINAL := final
VIEWS_DIR := $(BUILD)/views
CHECKS_DIR := $(BUILD)/checks
FAULTS_DIR ?= $(BUILD)/check_faults
CHECK_SOURCES :=
else ifeq ($(VARIANT),eco)
VARIANT_FINAL := eco-final
VIEWS_DIR := $(BUILD)/eco/views
CHECKS_DIR := $(BUILD)/eco/checks
FAULTS_DIR ?= $(BUILD)/eco/check_faults
CHECK_SOURCES := eco-synth
SPARE_LIST ?= $(BUILD)/flow/results/asap7/$(DESIGN)/eco/spares.tsv
CHECK_ID ?= 0x52574502
else ifeq ($(VARIANT),metal)
VARIANT_FINAL := metal-final
VIEWS_DIR := $(BUILD)/metal/views
CHECKS_DIR := $(BUILD)/metal/checks
FAULTS_DIR ?= $(BUILD)/metal/check_faults
CHECK_SOURCES := metal-synth
SPARE_LIST ?= $(BUILD)/flow/results/asap7/$(DESIGN)/metal/spares.tsv
CHECK_ID ?= 0x52574503
CHAIN_ORDER ?= $(BUILD)/flow/results/asap7/$(DESIGN)/metal/scan_chains.tsv
else ifeq ($(VARIANT),grade)
VARIANT_FINAL := final
VIEWS_DIR := $(BUILD)/grade/views
CHECKS_DIR := $(BUILD)/grade/checks
FAULTS_DIR ?= $(BUILD)/grade/check_faults
CHECK_SOURCES := grade-sources
CHECK_ID ?= 0x52574504
RTL_FILES := $(addprefix $(BUILD)/grade/src/,$(BASE_RTL_FILES))
SYNTH_DIR := $(BUILD)/grade/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
else
$(error VARIANT is base, eco, metal or grade, not $(VARIANT))
endif
LAYOUT_VARIANT := $(if $(filter grade,$(VARIANT)),grade,base)
FLOW_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/$(LAYOUT_VARIANT)
CHAIN_ORDER ?= $(FLOW_RESULTS)/scan_chains.tsv
VARIANT_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/$(VARIANT)
VARIANT_REPORTS := $(BUILD)/flow/reports/asap7/$(DESIGN)/$(VARIANT)
VARIANT_LOGS := $(BUILD)/flow/logs/asap7/$(DESIGN)/$(VARIANT)

include tools/tools.mk

.PHONY: synth floorplan place cts route final image views bench bench-run unit model equivalence floorplan-check early ci checks signoff clean

# STAGES
# A stage runs again only when the sha256 of its input files and settings
# differs from the one kept beside its result.
# $(1) hash file, $(2) input files, $(3) settings, $(4) result, $(5) command
define run_stage
	@mkdir -p $(dir $(1))
	@hash=$$( { sha256sum $(2); printf '%s\n' '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -e $(4) ] && [ "$$hash" = "$$(cat $(1) 2>/dev/null)" ]; then \
	  echo "$(basename $(notdir $(1))): inputs unchanged"; \
	else \
	  echo "$(basename $(notdir $(1))): running"; \
	  rm -f $(1); \
	  ( $(5) ) || { echo "$(basename $(notdir $(1))): failed"; exit 1; }; \
	  echo "$$hash" > $(1); \
	fi
endef

# SYNTHESIS
synth: $(if $(filter grade,$(VARIANT)),grade-sources)
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,$(SYNTH_DIR)/synth.sha256,$(RTL_FILES) $(SDC_FILE) $(SLOW_LIBS) tools/synth.tcl tools/tools.mk,\
	$(SYNTHESIS_VERSION) $(if $(filter grade,$(VARIANT)),CORE_PERIOD_PS=$(CORE_PERIOD_PS)),$(SYNTH_NETLIST),rm -rf $(SYNTH_DIR)/stages && $(SYNTHESIZE))

# LAYOUT
# The flow runs each stage unconditionally, and the hashes above decide which
# stages it is asked for. scan_en is left free in repair mode.
FLOW_CONFIG := flow/$(if $(filter grade,$(VARIANT)),grade,config).mk
ifeq ($(VARIANT),grade)
FLOW_FILES := $(sort $(FLOW_FILES) $(GRADE_FLOW_FILES))
endif
FLOW = $(MAKE) --no-print-directory -C $(BUILD)/flow -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)/flow) FLOW_VARIANT=$(LAYOUT_VARIANT) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) NUM_CORES=$(NUM_CORES) \
	TIMING_MODE=repair $(FLOW_TOOLS)
FLOW_SETTINGS = $(LAYOUT_VERSION) $(FLOW_HOME) TIMING_MODE=repair $(if $(filter grade,$(VARIANT)),CORE_PERIOD_PS=$(CORE_PERIOD_PS))
FLOW_INPUTS = $(SDC_FILE) $(FLOW_FILES)

floorplan: synth
	@mkdir -p $(BUILD)/flow
	$(call run_stage,$(FLOW_RESULTS)/2_floorplan.sha256,$(SYNTH_NETLIST) $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW) do-yosys do-1_synth do-floorplan)

place: floorplan
	$(call run_stage,$(FLOW_RESULTS)/3_place.sha256,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(FLOW_RESULTS)/3_place.def,\
	$(FLOW) do-place && $(call WRITE_DEF,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/3_place.def))

cts: place
	$(call run_stage,$(FLOW_RESULTS)/4_cts.sha256,$(FLOW_RESULTS)/3_place.odb $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(FLOW_RESULTS)/4_cts.odb,$(FLOW) do-cts)

# The ECO stage repairs the routed database in place and writes it back as
# 5_route.odb. The flow's script runner pipes its log, so the stage is judged
# by the ECO's last report line.
ECO_LOG := $(BUILD)/flow/logs/asap7/$(DESIGN)/$(LAYOUT_VARIANT)/5_4_eco.log

route: cts
	$(call run_stage,$(FLOW_RESULTS)/5_route.sha256,$(FLOW_RESULTS)/4_cts.odb $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(FLOW_RESULTS)/5_route.def,\
	$(FLOW) do-route && $(FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	&& grep -q '^ECO: after repair' $(ECO_LOG) \
	&& $(call WRITE_DEF,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_route.def))

final: route
	$(call run_stage,$(FLOW_RESULTS)/6_final.sha256,$(FLOW_RESULTS)/5_route.odb $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(FLOW_RESULTS)/6_final.gds,$(FLOW) do-finish do-gds)

# LAYOUT PICTURE
# Drawn by the viewer offscreen from the newest DEF of the results folder.
# The README shows a copy 600 pixels wide (doc/layout.png), and a copy 1200
# pixels wide is kept for detail (doc/layout_large.png).
FLOW_REPORTS := $(BUILD)/flow/reports/asap7/$(DESIGN)/$(LAYOUT_VARIANT)

image:
	QT_QPA_PLATFORM=offscreen $(VARIANT_FLOW) run RUN_SCRIPT=$(abspath flow/image.tcl) \
	  RUN_LOG_NAME_STEM=image OPENROAD_EXE=$(shell command -v openroad)
	newest=$$(ls -t $(VARIANT_REPORTS)/*.png | head -n 1); \
	convert "$$newest" -resize 600x -strip PNG8:doc/layout.png; \
	convert "$$newest" -resize 1200x -strip PNG8:doc/layout_large.png; \
	echo "doc/layout.png and doc/layout_large.png from $$newest"

# HAND-OFF VIEWS
# Every view goes into one folder named after the block. Each corner's timing
# model is written in a session of its own, because with several corners
# loaded the fast view takes the slow clock-to-output. The models are written
# from a copy of the final constraints without the port drivers, which name
# the slow library and would enter every arc.
# The flow defines the slow and fast corners; the typical one is named here,
# for the views only, from the kit's TT libraries and the SRAM's one view.
VIEW_FOLDER := $(VIEWS_DIR)/$(DESIGN)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_TYPICAL := TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB)'
VIEW_STEM := $(VARIANT_RESULTS)/6_views

flow_value = $(shell $(FLOW) print-$(1) | sed -n 's/^$(1): //p')
VIEW_SLOW_LIBS = $(call flow_value,SLOW_LIB_FILES)
VIEW_TYPICAL_LIBS = $(call flow_value,TC_NLDM_LIB_FILES) $(call flow_value,SRAM_LIB)
VIEW_FAST_LIBS = $(call flow_value,FAST_LIB_FILES)
VIEW_TECH_LEF = $(call flow_value,TECH_LEF)
VIEW_CELL_LEFS = $(shell $(FLOW) print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')
VIEW_THREADS = $(shell expr \( $(NUM_CORES) + 1 \) / 2)

# Each mode's constraints are read on the routed netlist at all three corners
# and written out again by the timer, so that the mode switch, the reference
# pins of the port budgets and every number are resolved and the file reads
# without the project. The two modes run side by side.
VIEW_SDC_COMMAND = printf '%s\n' $(VIEW_MODES) | xargs -P 2 -I @mode@ env DESIGN=$(DESIGN) \
	VIEW_NETLIST=$(abspath $(VIEW_FOLDER)/$(DESIGN).v) VIEW_SPEF=$(abspath $(VIEW_FOLDER)/$(DESIGN).spef) \
	SLOW_LIBS='$(VIEW_SLOW_LIBS)' TYPICAL_LIBS='$(VIEW_TYPICAL_LIBS)' FAST_LIBS='$(VIEW_FAST_LIBS)' \
	SDC_FILE=$(abspath $(SDC_FILE)) TIMING_MODE=@mode@ VIEW_SDC=$(abspath $(VIEW_FOLDER))/$(DESIGN)_@mode@.sdc \
	sh -c 'sta -no_splash -exit -threads $(VIEW_THREADS) scripts/views_sdc.tcl > $(VIEWS_DIR)/sdc_@mode@.log 2>&1'

VIEW_COMMAND = rm -rf $(VIEW_FOLDER) && mkdir -p $(VIEW_FOLDER) && \
	cp $(VARIANT_RESULTS)/6_final.odb $(VIEW_STEM).odb && \
	cp $(VARIANT_RESULTS)/6_final.spef $(VIEW_STEM).spef && \
	grep -v '^set_driving_cell' $(VARIANT_RESULTS)/6_final.sdc > $(VIEW_STEM).sdc && \
	$(foreach corner,$(VIEW_CORNERS),$(VARIANT_FLOW) do-generate_abstract ABSTRACT_SOURCE=6_views CORNERS=$(corner) \
	$(VIEW_TYPICAL) && cp $(VARIANT_RESULTS)/$(DESIGN)_$(corner).lib $(VIEW_FOLDER)/ && \
	cp $(VARIANT_LOGS)/generate_abstract.log $(VIEWS_DIR)/abstract_$(corner).log && ) \
	$(ABSTRACT_COMMAND) \
	$(foreach view,gds v spef,&& cp $(VARIANT_RESULTS)/6_final.$(view) $(VIEW_FOLDER)/$(DESIGN).$(view)) \
	$(if $(SPARE_LIST),&& cp $(SPARE_LIST) $(VIEW_FOLDER)/$(DESIGN)_spares.tsv) && \
	cp $(CHAIN_ORDER) $(VIEW_FOLDER)/$(DESIGN)_scan_chains.tsv && \
	$(VIEW_SDC_COMMAND)

# The flow's abstract obstructs every layer over the whole outline, the supply
# pins included. It is rewritten with the M9 obstruction cut around the supply
# straps and with the signal pins' partial metal areas from the routed DEF.
ABSTRACT_COMMAND = python3 scripts/abstract_lef.py --lef $(VARIANT_RESULTS)/$(DESIGN).lef \
	--def $(VARIANT_RESULTS)/6_final.def --tech-lef $(VIEW_TECH_LEF) --cell-lefs $(VIEW_CELL_LEFS) \
	--design $(DESIGN) --out $(VIEW_FOLDER)/$(DESIGN).lef > $(VIEWS_DIR)/abstract_lef.log 2>&1

VIEW_SCRIPTS := scripts/views_sdc.tcl scripts/views_design.tcl scripts/abstract_lef.py scripts/check_abstract.py \
	scripts/check_floorplan.py

views: $(VARIANT_FINAL)
	$(call run_stage,$(VIEWS_DIR)/views.sha256,$(addprefix $(VARIANT_RESULTS)/6_final.,odb def gds v sdc spef) $(SPARE_LIST) $(CHAIN_ORDER) $(FLOW_INPUTS) $(VIEW_SCRIPTS) Makefile,\
	$(FLOW_SETTINGS) $(VIEW_CORNERS) $(VIEW_MODES),$(VIEW_FOLDER)/$(DESIGN)_shift.sdc,$(VIEW_COMMAND))
	@$(MAKE) --no-print-directory views-check VARIANT=$(VARIANT)

# VIEWS READ-BACK
# The views are read as an integrator reads them: each mode's constraints with
# the netlist and parasitics in a fresh session of the open timer, and the
# abstract with each timing model in a host netlist. readback.txt in the
# views folder summarizes what was read, with which warnings. Each mode's
# constraints must give clk_core the variant's period, and the grade's
# abstract must also match release 1.2's layout, whose footprint it keeps.
VIEW_HOST := tests/cases/views/$(DESIGN)_host.v

.PHONY: views-check
views-check:
	@echo "views-check: reading back $(VIEW_FOLDER)"
	@python3 scripts/views_readback.py --design $(DESIGN) --views $(VIEW_FOLDER) --logs $(VIEWS_DIR) \
	  --work $(VIEWS_DIR)/readback --layout $(VARIANT_RESULTS)/6_final.def --model-sdc $(VIEW_STEM).sdc \
	  --host $(VIEW_HOST) --host-top $(DESIGN)_host --tech-lef $(VIEW_TECH_LEF) --cell-lefs $(VIEW_CELL_LEFS) \
	  --slow-libs $(VIEW_SLOW_LIBS) --typical-libs $(VIEW_TYPICAL_LIBS) --fast-libs $(VIEW_FAST_LIBS) \
	  --timer 'sta -no_splash -exit' --layout-timer 'openroad -no_splash -exit' --threads $(NUM_CORES) \
	  --period func:clk_core=$(CORE_PERIOD_PS) --period shift:clk_core=10000 \
	  $(if $(filter grade,$(VARIANT)),--footprint $(METAL_RESULTS)/6_final.def)

# SIMULATION
# Cell models renamed from RVT to the flavours in use
$(BUILD)/sim/cells_lvt.v: $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v) $(CELL_DIR)/empty.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

$(BUILD)/sim/cells_slvt.v: $(wildcard $(CELL_DIR)/asap7sc7p5t_*.v) $(CELL_DIR)/empty.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $^ > $@

# Unit benches count time in picoseconds.
unit: TIMESCALE := 1ps/1ps
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))

unit: $(CELL_MODELS)
	@mkdir -p $(BUILD)/unit
	@passed=0; failed=0; \
	for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  if $(call SIMULATE,$(RTL_FILES) $(MODEL_FILES) $$bench,$$top,1,,$(BUILD)/unit/$$top.log); then \
	    passed=$$((passed + 1)); echo "PASS $$top"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top (see $(BUILD)/unit/$$top.log)"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The bench's files and runs come from design.json, as sign-off reads them.
# Each run gets the period that sign-off appends to its plusargs.
design_query = python3 -c 'import json; design = json.load(open("design.json")); print($(1))'
BENCH_FILES = $(shell $(call design_query," ".join(design["files"] + design["bench"]["files"])))
BENCH_TOP = $(shell $(call design_query,design["bench"]["top"]))
BENCH_PERIOD = $(shell $(call design_query,design["clocks"][0]["period_ns"]))

bench: TIMESCALE = $(shell $(call design_query,design["bench"]["timescale"]))

bench: $(CELL_MODELS)
	@mkdir -p $(BUILD)/bench
	@passed=0; failed=0; run=0; \
	while IFS= read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(BUILD)/bench/run$$run.log; \
	  if $(call SIMULATE,$(BENCH_FILES),$(BENCH_TOP),$$run,$$plusargs +period_ns=$(BENCH_PERIOD),$$log) \
	     && tail -n 1 $$log | grep -q 'BENCH PASS'; then \
	    passed=$$((passed + 1)); echo "PASS $$plusargs"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$plusargs (see $$log)"; \
	  fi; \
	done < <($(call design_query,"\n".join(design["bench"]["plusargs"]))); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# One bench run with plusargs of its own, judged by whoever reads its log.
BENCH_RUN_PLUSARGS ?= +test=workload
BENCH_RUN_SEED ?= 1
BENCH_RUN_LOG ?= $(BUILD)/bench/run.log

bench-run: TIMESCALE = $(shell $(call design_query,design["bench"]["timescale"]))

bench-run: $(CELL_MODELS)
	@mkdir -p $(dir $(BENCH_RUN_LOG))
	@$(call SIMULATE,$(BENCH_FILES),$(BENCH_TOP),$(BENCH_RUN_SEED),$(BENCH_RUN_PLUSARGS) +period_ns=$(BENCH_PERIOD),$(BENCH_RUN_LOG))

model:
	python3 -m pytest -q tests/model
	CHECK_SIMULATOR="$(CHECK_SIMULATOR)" CHECK_TIMER="$(CHECK_TIMER)" python3 -m pytest -q tests/checks

# EQUIVALENCE
# The netlist is written from the database of the last stage that CI runs, so
# it always matches the RTL of the checkout.
CI_STAGE ?= route
STAGE_DATABASE := $(FLOW_RESULTS)/$(word 2,$(subst :, ,$(filter $(CI_STAGE):%,\
	floorplan:2_floorplan place:3_place cts:4_cts route:5_route final:6_final))).odb

EQUIVALENCE_DIR := $(BUILD)/$(if $(filter grade,$(VARIANT)),grade/)equivalence
# The grade's clock tree copies the binding clock gate (flow/grade.mk), and
# the copies have no partner in the RTL. scripts/gate_copies.py proves from
# the netlist's structure that each copy takes the gate's clock, enable and
# test enable, and merges them back into the gate in a copy of the netlist,
# which is then compared with the RTL. The gates are those that the grade's
# flow settings copy (GATE_COPIES in flow/grade.mk, instance=count).
GRADE_COPIED_GATES := $(foreach entry,$(shell sed -n 's/^export GATE_COPIES = //p' flow/grade.mk),\
	$(firstword $(subst =, ,$(entry))))

equivalence: $(CI_STAGE)
	@mkdir -p $(EQUIVALENCE_DIR)
	$(call WRITE_NETLIST,$(STAGE_DATABASE),$(EQUIVALENCE_DIR)/$(DESIGN).v)
ifeq ($(VARIANT),grade)
	python3 scripts/gate_copies.py --netlist $(EQUIVALENCE_DIR)/$(DESIGN).v \
	  --out $(EQUIVALENCE_DIR)/$(DESIGN)_merged.v $(addprefix --gate ,$(GRADE_COPIED_GATES))
	$(call CHECK_EQUIVALENCE,$(EQUIVALENCE_DIR)/$(DESIGN)_merged.v,$(EQUIVALENCE_DIR)/run)
else
	$(call CHECK_EQUIVALENCE,$(EQUIVALENCE_DIR)/$(DESIGN).v,$(EQUIVALENCE_DIR)/run)
endif

# MUTANT PROOFS
# Survivors of the sign-off mutant check that change no output, each proved
# at the smallest module that bounds its change. Every proof has a control
# patch that changes an output and must be rejected.
include tools/mutants.mk

MUTANTS := tests/cases/mutants
MUTANT_DIR := $(BUILD)/mutants
MUTANT_PROOF := python3 scripts/mutant_proof.py --jobs $(NUM_CORES)
BOOTH_SUM_PROOF := python3 scripts/booth_sum_proof.py --jobs $(NUM_CORES)
WALKER_FILES := rtl/rwe_pkg.sv rtl/coordinate_walker.sv
SOLVER_FILES := rtl/rwe_pkg.sv rtl/clock_gate.sv rtl/landmark_solver.sv
LANE_FILES := rtl/rwe_pkg.sv rtl/clock_gate.sv rtl/gather_lane.sv

.PHONY: mutant-proofs

mutant-proofs:
	$(call PROVE_MUTANT,$(MUTANTS)/6.patch,coordinate_walker,$(MUTANT_DIR)/6,equivalent,$(WALKER_FILES))
	$(call PROVE_MUTANT,$(MUTANTS)/6-control.patch,coordinate_walker,$(MUTANT_DIR)/6-control,different,$(WALKER_FILES))
	$(call PROVE_MUTANT,$(MUTANTS)/109.patch,coordinate_walker,$(MUTANT_DIR)/109,equivalent,$(WALKER_FILES))
	$(call PROVE_MUTANT,$(MUTANTS)/109-control.patch,coordinate_walker,$(MUTANT_DIR)/109-control,different,$(WALKER_FILES))
	$(MUTANT_PROOF) --harness $(MUTANTS)/walker_roi_load.sv --top walker_roi_load \
	  --folder $(MUTANT_DIR)/23 $(WALKER_FILES)
	$(MUTANT_PROOF) --harness $(MUTANTS)/walker_roi_load.sv --top walker_roi_load \
	  --folder $(MUTANT_DIR)/23-control --patch-original $(MUTANTS)/23-control.patch --expect fail $(WALKER_FILES)
	$(MUTANT_PROOF) --harness $(MUTANTS)/solver_accumulator.sv --top solver_accumulator \
	  --folder $(MUTANT_DIR)/108 $(SOLVER_FILES)
	$(MUTANT_PROOF) --harness $(MUTANTS)/solver_accumulator.sv --top solver_accumulator \
	  --folder $(MUTANT_DIR)/108-control --patch-original $(MUTANTS)/108-control.patch --expect fail $(SOLVER_FILES)
	$(MUTANT_PROOF) --harness $(MUTANTS)/lane_queue_miter.sv --top lane_queue_miter --parts 16 \
	  --folder $(MUTANT_DIR)/106 --mutant $(MUTANTS)/106.patch --module gather_lane $(LANE_FILES) rtl/output_queue.sv
	$(MUTANT_PROOF) --harness $(MUTANTS)/lane_queue_miter.sv --top lane_queue_miter --parts 16 \
	  --folder $(MUTANT_DIR)/106-control --mutant $(MUTANTS)/106-control.patch --module gather_lane --expect fail \
	  $(LANE_FILES) rtl/output_queue.sv
	$(BOOTH_SUM_PROOF) --folder $(MUTANT_DIR)/3 --mutant $(MUTANTS)/3.patch $(LANE_FILES)
	$(BOOTH_SUM_PROOF) --folder $(MUTANT_DIR)/3-control --mutant $(MUTANTS)/3-control.patch --timeout 300 --expect fail \
	  $(LANE_FILES)

# FLOORPLAN CHECK
# The grade's flow settings change no floorplan setting of flow/config.mk.
FLOORPLAN_CHECK_INPUTS = --config flow/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
	--placed $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/scan_chains.tsv
ROUTED_DEF := $(if $(filter route final,$(CI_STAGE)),$(FLOW_RESULTS)/5_route.def)

floorplan-check: $(CI_STAGE)
	python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_INPUTS) $(if $(ROUTED_DEF),--routed $(ROUTED_DEF))

# ROUTE CHECK
# The LEF files are the ones that the platform and flow/config.mk give the flow.
FLOW_LEFS = $(shell $(FLOW) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*: //p')
ROUTE_CHECK_INPUTS = --def $(FLOW_RESULTS)/5_route.def --lef $(FLOW_LEFS) \
	--route-drc $(FLOW_REPORTS)/5_route_drc.rpt --eco-drc $(FLOW_REPORTS)/5_4_eco_drc.rpt \
	--eco-log $(ECO_LOG) --pending signoff/pending

.PHONY: route-check
route-check: $(if $(filter eco metal,$(VARIANT)),$(VARIANT)-final,$(CI_STAGE))
	@$(if $(ROUTED_DEF)$(filter eco metal,$(VARIANT)),,echo "route-check: CI_STAGE=$(CI_STAGE) ends before routing"; exit 1)
	python3 scripts/check_route.py $(CHECK_ROUTE_INPUTS)

# SIGN-OFF
PLACED_DEF := $(FLOW_RESULTS)/3_place.def

early: place
	signoff run $(VARIANT_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early$(if $(filter grade,$(VARIANT)),-grade)

# CI runs every part, so that one failure does not hide the others, and fails
# at the end if any failed. The checks of the last stage are left out when the
# flow does not reach it, rather than running the failing stage again. After
# the inputs that both share (the patched copies of the sources and the cell
# models), the layout parts and the simulation parts run side by side in two
# lanes, each line marked with its lane; neither lane builds what the other
# reads. The layout lane runs the release 2.0 grade's flow and its checks,
# then release 1.0's survivor proofs. The layouts of releases 1.0, 1.1 and
# 1.2, with their equivalence and route checks, are built and checked in make
# signoff. Sign-off's coverage runs for every release, its mutants for the
# grade only; those of releases 1.0 to 1.2 run in make signoff. Each part
# prints its time. A lane that ends without its count of failed parts counts
# as failed.
CI_DIR := $(BUILD)/ci

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); \
	part() { local name="$$1" start=$$(date +%s); shift; \
	  if "$$@"; then echo "ci: $$name passed in $$(( $$(date +%s) - start )) s"; \
	  else echo "ci: $$name failed after $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); return 1; fi; }; \
	run_part() { part "$$*" $(MAKE) --no-print-directory "$$@"; }; \
	failed=0; shared=1; grade=1; \
	run_part eco-sources || shared=0; \
	run_part metal-sources || shared=0; \
	run_part grade-sources || grade=0; \
	part "cell models" $(MAKE) --no-print-directory $(CELL_MODELS) || true; \
	layout_lane() { failed=0; \
	  if [ $$grade -eq 1 ]; then \
	    run_part early VARIANT=grade || true; \
	    if run_part $(CI_STAGE) VARIANT=grade; then \
	      run_part equivalence VARIANT=grade || true; \
	      run_part floorplan-check VARIANT=grade || true; \
	      run_part route-check VARIANT=grade || true; \
	    else \
	      echo "ci: the grade's equivalence, floorplan-check and route-check not run"; failed=$$((failed + 3)); \
	    fi; \
	  else \
	    echo "ci: the grade's layout parts not run"; failed=$$((failed + 5)); \
	  fi; \
	  run_part mutant-proofs || true; \
	  echo $$failed > $(CI_DIR)/layout.failed; }; \
	simulation_lane() { failed=0; \
	  if [ $$grade -eq 1 ]; then \
	    part "the grade's sign-off lock, design, bench, coverage and mutants" signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci-grade \
	      || true; \
	    run_part grade-model || true; \
	    run_part grade-unit || true; \
	  else \
	    echo "ci: the grade's sources' checks not run"; failed=$$((failed + 3)); \
	  fi; \
	  part "sign-off's lock, design, bench and coverage" signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/ci \
	    || true; \
	  run_part model || true; \
	  run_part unit || true; \
	  if [ $$shared -eq 1 ]; then \
	    part "the ECO sign-off's lock, design, bench and coverage" signoff run $(ECO_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/ci-eco \
	      || true; \
	    run_part eco-model || true; \
	    run_part eco-unit || true; \
	    run_part busy-checks || true; \
	    run_part busy-mutants || true; \
	    run_part eco-mutant-proofs || true; \
	    part "release 1.2's sign-off lock, design, bench and coverage" signoff run $(METAL_CONFIG) --only lock,design,bench,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/ci-metal \
	      || true; \
	    run_part metal-model || true; \
	    run_part metal-unit || true; \
	    run_part idle-checks || true; \
	    run_part idle-mutants || true; \
	  else \
	    echo "ci: the release 1.1 and 1.2 sources' checks not run"; failed=$$((failed + 11)); \
	  fi; \
	  echo $$failed > $(CI_DIR)/simulation.failed; }; \
	(layout_lane) 2>&1 | sed -u 's/^/layout: /' & \
	(simulation_lane) 2>&1 | sed -u 's/^/simulation: /' & \
	wait; \
	for lane in layout simulation; do \
	  if [ -s $(CI_DIR)/$$lane.failed ]; then failed=$$((failed + $$(cat $(CI_DIR)/$$lane.failed))); \
	  else echo "ci: the $$lane lane ended without its count"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$failed parts failed"; \
	[ $$failed -eq 0 ]

# The ECO's fill: sign-off's frozen check leaves fill out, so this own check
# compares the ECO'd layout with its start: the fill that the ECO kept where it
# stood, no start cell with a new master, the fill taken out exactly the fill
# that the ECO lists, each taken fill cell under an added cell, and new fill
# only in the space that taken fill left. Start cells other than fill moved or
# removed are sign-off's frozen placement check.
ECO_FILL_INPUTS = --start $(BASE_RESULTS)/6_final.def --lef $(FLOW_LEFS) --displaced $(ECO_REPORTS)/6_eco_displaced.txt

# Own checks of the targets that sign-off does not measure, on the final layout
FINAL_NETLIST := $(VARIANT_RESULTS)/6_final.v
CHECK_LAYOUT := LAYOUT=$(abspath $(VARIANT_RESULTS)/6_final.def) SPEF=$(abspath $(VARIANT_RESULTS)/6_final.spef)
CHECK_MODELS := $(CELL_MODELS) $(MODEL_FILES)

# A layout with spare cells gives their list in SPARE_LIST, and the checks
# that look at every flop leave out exactly the instances it names. CHECK_ID
# is the value that the layout's ID register reads.
SPARE_LIST ?=
CHECK_ID ?= 0x52574501
CHECK_SPARES = SPARES=$(if $(SPARE_LIST),$(abspath $(SPARE_LIST)))
SHIFT_SPARES = $(if $(SPARE_LIST),--spares $(SPARE_LIST))

checks: $(VARIANT_FINAL) $(CHECK_SOURCES) $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	run_check() { echo "+ $$*"; "$$@" || failed=$$((failed + 1)); }; \
	run_check env $(CHECK_LAYOUT) $(CHECK_SPARES) CSV=$(abspath $(CHECKS_DIR)/clock_tree.csv) $(CHECK_TIMER) \
	  scripts/clock_tree.tcl; \
	run_check env $(CHECK_LAYOUT) $(CHECK_SPARES) $(CHECK_TIMER) scripts/scan_timing.tcl; \
	run_check env $(CHECK_LAYOUT) $(CHECK_SPARES) $(CHECK_TIMER) scripts/scan_enable.tcl; \
	run_check python3 scripts/scan_shift.py $(FINAL_NETLIST) --order $(CHAIN_ORDER) $(SHIFT_SPARES) \
	  --models $(CHECK_MODELS) --work $(CHECKS_DIR)/scan_shift --simulator "$(CHECK_SIMULATOR)"; \
	run_check python3 scripts/reset_xcheck.py --rtl $(CHECK_RTL_FILES) --netlist $(CHECK_SYNTH_NETLIST) \
	  --netlist $(FINAL_NETLIST) --models $(CHECK_MODELS) --work $(CHECKS_DIR)/reset_xcheck --simulator "$(CHECK_SIMULATOR)" \
	  --expected-id $(CHECK_ID); \
	run_check python3 scripts/vt_share.py $(FINAL_NETLIST); \
	run_check python3 scripts/check_floorplan.py $(FLOORPLAN_CHECK_INPUTS) --routed $(CHECK_ROUTED_DEF); \
	run_check python3 scripts/check_route.py $(CHECK_ROUTE_INPUTS); \
	$(if $(SPARE_LIST),run_check python3 scripts/spare_field.py distance --def $(VARIANT_RESULTS)/6_final.def \
	  --lef $(FLOW_LEFS) --spares $(SPARE_LIST) --max-um $(SPARE_DISTANCE_UM);) \
	$(if $(filter eco,$(VARIANT)),run_check python3 scripts/eco_fill.py $(ECO_FILL_INPUTS) \
	  --def $(ECO_RESULTS)/6_final.def;) \
	echo "checks: $$failed failed"; \
	[ $$failed -eq 0 ]

# CHECK FAULTS
# Each timing check runs on a copy of the final layout in which one pin of the
# first flop of a chain is taken off its net: the clock pin in chain 0
# (clk_core) for the clock tree and in chain 8 (clk_cfg) for the shift paths,
# and the scan enable pin in chain 0 for the scan_en tree. The scan shift
# check runs on a copy of the final netlist in which the first flop of chain 0
# is taken out of its chain, its scan input tied low and the next flop's scan
# input moved to its source, so that the chain still shifts. A check passes
# here only when it fails and names that pin or flop. The spare list, if any,
# is given to every run.

# For the ECO'd layout, the fill check runs on a copy of its DEF from which
# one start fill cell that the ECO kept is taken out, and must name it.
ECO_FILL_FAULT = layout=$(FAULTS_DIR)/fill.def; log=$(FAULTS_DIR)/fill.log; \
	if ! cell=$$(python3 tests/checks/remove_fill.py $(ECO_RESULTS)/6_final.def $$layout); then \
	  failed=$$((failed + 1)); \
	elif python3 scripts/eco_fill.py $(ECO_FILL_INPUTS) --def $$layout > $$log 2>&1; then \
	  echo "FAIL fill passed without $$cell (see $$log)"; failed=$$((failed + 1)); \
	elif grep "^FAIL" $$log | grep -F "$$cell" > /dev/null; then \
	  echo "PASS fill failed on $$cell"; grep "^FAIL" $$log; \
	else \
	  echo "FAIL fill failed without naming $$cell (see $$log)"; failed=$$((failed + 1)); \
	fi;

.PHONY: check-faults
check-faults: $(VARIANT_FINAL) $(CELL_MODELS)
	@mkdir -p $(FAULTS_DIR)
	@failed=0; \
	expect_failure() { \
	  flop=$$(awk -F'\t' -v chain=$$2 '$$1 == chain && $$2 == 0 {print $$3}' $(CHAIN_ORDER)); \
	  layout=$(abspath $(FAULTS_DIR))/$$1.def; log=$(FAULTS_DIR)/$$1.log; \
	  if ! python3 tests/checks/disconnect_pin.py $(VARIANT_RESULTS)/6_final.def $$layout "$$flop" $$3; then \
	    failed=$$((failed + 1)); \
	  elif env LAYOUT=$$layout SPEF=$(abspath $(VARIANT_RESULTS)/6_final.spef) $(CHECK_SPARES) \
	      CSV=$(abspath $(FAULTS_DIR))/$$1.csv $(CHECK_TIMER) scripts/$$1.tcl > $$log 2>&1; then \
	    echo "FAIL $$1 passed without $$flop/$$3 (see $$log)"; failed=$$((failed + 1)); \
	  elif grep "FAIL:" $$log | grep -F "$$flop/$$3" > /dev/null; then \
	    echo "PASS $$1 failed on $$flop/$$3"; grep "FAIL:" $$log; \
	  else \
	    echo "FAIL $$1 failed without naming $$flop/$$3 (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	}; \
	expect_failure clock_tree 0 CLK; \
	expect_failure scan_timing 8 CLK; \
	expect_failure scan_enable 0 SE; \
	flop=$$(awk -F'\t' '$$1 == 0 && $$2 == 0 {print $$3}' $(CHAIN_ORDER)); \
	netlist=$(FAULTS_DIR)/scan_shift.v; log=$(FAULTS_DIR)/scan_shift.log; \
	if ! python3 tests/checks/bypass_flop.py $(FINAL_NETLIST) $$netlist "$$flop"; then \
	  failed=$$((failed + 1)); \
	elif python3 scripts/scan_shift.py $$netlist --order $(CHAIN_ORDER) $(SHIFT_SPARES) \
	    --models $(CHECK_MODELS) --work $(FAULTS_DIR)/scan_shift --simulator "$(CHECK_SIMULATOR)" > $$log 2>&1; then \
	  echo "FAIL scan_shift passed with $$flop off its chain (see $$log)"; failed=$$((failed + 1)); \
	elif grep "FAIL:" $$log | grep -F "$$flop" > /dev/null; then \
	  echo "PASS scan_shift failed on $$flop"; grep "FAIL:" $$log; \
	else \
	  echo "FAIL scan_shift failed without naming $$flop (see $$log)"; failed=$$((failed + 1)); \
	fi; \
	$(if $(filter eco,$(VARIANT)),$(ECO_FILL_FAULT)) \
	echo "check-faults: $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off runs every check on each rebuilt layout, the release 2.0 grade's,
# release 1.0's, the release 1.1 ECO's and the release 1.2 ECO's, then the own
# checks and their fault runs on it, and the parts of each release that CI
# leaves to it, and fails if any fails. Release 1.2's layout is built first,
# since the grade's frozen footprint and abstract read-back compare with it.
# SIGNOFF_FLAGS passes --record or --release on.
SIGNOFF_FLAGS ?=
SIGNOFF_EXTRAS_grade := equivalence grade-figures grade-idle-mutants
SIGNOFF_EXTRAS_base := equivalence
SIGNOFF_EXTRAS_eco := eco-equivalence
SIGNOFF_EXTRAS_metal := metal-equivalence metal-figures idle-checks idle-mutants
VARIANT_CONFIG = $(if $(filter eco,$(VARIANT)),$(ECO_CONFIG),$(if $(filter metal,$(VARIANT)),$(METAL_CONFIG),$(if $(filter grade,$(VARIANT)),$(GRADE_CONFIG),$(SIGNOFF_CONFIG))))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory metal-final || status=1; \
	for variant in grade base eco metal; do \
	  $(MAKE) --no-print-directory signoff-layout VARIANT=$$variant || status=1; \
	done; \
	exit $$status

.PHONY: signoff-layout
signoff-layout: $(VARIANT_FINAL) $(CHECK_SOURCES) views
	@status=0; \
	signoff run $(VARIANT_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks VARIANT=$(VARIANT) || status=1; \
	$(MAKE) --no-print-directory check-faults VARIANT=$(VARIANT) || status=1; \
	$(foreach target,$(SIGNOFF_EXTRAS_$(VARIANT)),$(MAKE) --no-print-directory $(target) VARIANT=$(VARIANT) || status=1;) \
	exit $$status

# RELEASE 1.1 ECO
# Release 1.0's sources, scripts and layout stay as they are, and make keeps
# rebuilding them. The ECO's RTL, model and testbench changes are one patch,
# applied to a copy of the sources, and its layout change is a script that
# starts from release 1.0's final database and writes a flow variant of its
# own. The copy's design.json names the copied files from the project root,
# as sign-off reads it.
ECO_PATCH := eco/release-1.1.patch
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_COPIED := rtl tb model models tests design.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(BASE_RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/eco
ECO_REPORTS := $(BUILD)/flow/reports/asap7/$(DESIGN)/eco
ECO_LOGS := $(BUILD)/flow/logs/asap7/$(DESIGN)/eco
ECO_SCRIPTS := $(sort $(wildcard eco/*.tcl)) eco/change.tsv
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
SPARE_VIEW := eco/$(DESIGN)_spares.tsv

DESIGN_COMMAND = python3 -c 'import json, sys; \
	design = json.load(open("$(1)/design.json")); \
	design["files"] = ["$(1)/" + name for name in design["files"]]; \
	design["bench"]["files"] = ["$(1)/" + name for name in design["bench"]["files"]]; \
	design["model"] = "$(1)/" + design["model"]; \
	json.dump(design, open("$(2)", "w"), indent=2)'
ECO_DESIGN_COMMAND = $(call DESIGN_COMMAND,$(ECO_SOURCES),$(ECO_DESIGN))

.PHONY: eco-sources eco-synth eco-final eco-unit eco-model busy-checks busy-mutants eco-equivalence eco-mutant-proofs

eco-sources:
	$(call run_stage,$(ECO_DIR)/sources.sha256,$(ECO_PATCH) $(sort $(shell find $(ECO_COPIED) -type f ! -name '*.pyc')),,\
	$(ECO_DESIGN),rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES) && cp -r $(ECO_COPIED) $(ECO_SOURCES)/ \
	&& find $(ECO_SOURCES) -name __pycache__ -prune -exec rm -rf {} + \
	&& patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH) && $(ECO_DESIGN_COMMAND))

# The ECO targets set the sources and synthesis folder for their own recipes
# only: 'private' keeps a target's variables from its prerequisites, so that
# release 1.0's synthesis and layout, which eco-final and eco-equivalence
# need, are never rebuilt from the patched copy.
eco-synth: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-synth: private SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
eco-synth: private RTL_FILES := $(ECO_RTL_FILES)

eco-synth: eco-sources
	$(call run_stage,$(ECO_SYNTH_DIR)/synth.sha256,$(ECO_RTL_FILES) $(SDC_FILE) $(SLOW_LIBS) tools/synth.tcl tools/tools.mk,\
	$(SYNTHESIS_VERSION),$(ECO_SYNTH_NETLIST),rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR) && $(SYNTHESIZE))

# The copy's unit benches and model tests, and the release 1.1 bench's BUSY
# and ID checks run on release 1.0's RTL, where each must fail on its own.
eco-unit: private UNIT_BENCHES = $(sort $(wildcard $(ECO_SOURCES)/tests/unit/*_tb.sv))
eco-unit: private RTL_FILES := $(ECO_RTL_FILES)
eco-unit: private MODEL_FILES := $(addprefix $(ECO_SOURCES)/,$(MODEL_FILES))
eco-unit: private TIMESCALE := 1ps/1ps

eco-unit: eco-sources $(CELL_MODELS)
	@$(MAKE) --no-print-directory unit UNIT_BENCHES="$(UNIT_BENCHES)" RTL_FILES="$(RTL_FILES)" \
	  MODEL_FILES="$(MODEL_FILES)" BUILD=$(BUILD)

eco-model: eco-sources
	python3 -m pytest -q -p no:cacheprovider $(ECO_SOURCES)/tests/model

busy-checks: eco-sources $(CELL_MODELS)
	python3 scripts/busy_checks.py --rtl design.json --bench $(ECO_DESIGN) --out $(ECO_DIR)/busy-checks

# Each register of BUSY dropped in turn from a copy of the patched RTL, and
# BUSY held at 1: busy_tb must catch every one, and the bench every one but
# the listed terms that hold work alone too briefly for a register read. The
# same at two lanes, where the copy's package sets LANES to 2 and the output
# head's term has two parts; its unmutated copy must pass every run there too.
busy-mutants: eco-sources $(CELL_MODELS)
	python3 scripts/busy_mutants.py --sources $(ECO_SOURCES) --out $(ECO_DIR)/busy-mutants
	python3 scripts/busy_mutants.py --sources $(ECO_SOURCES) --lanes 2 --out $(ECO_DIR)/busy-mutants-2

# The ECO's final netlist against the patched RTL, with the synthesis of the
# patched copy as the reference.
eco-equivalence: private SYNTH_DIR := $(ECO_SYNTH_DIR)
eco-equivalence: private RTL_FILES := $(ECO_RTL_FILES)

eco-equivalence: eco-final eco-synth
	@mkdir -p $(ECO_DIR)/equivalence
	$(call WRITE_NETLIST,$(ECO_RESULTS)/6_final.odb,$(ECO_DIR)/equivalence/$(DESIGN).v)
	$(call CHECK_EQUIVALENCE,$(ECO_DIR)/equivalence/$(DESIGN).v,$(ECO_DIR)/equivalence/run)

# The survivor proofs again, on the patched copy, whose walker, solver and
# output queue gained an output. The copy borrows the project's scripts.
eco-mutant-proofs: eco-sources
	ln -sfn $(abspath scripts) $(ECO_SOURCES)/scripts
	ln -sfn $(abspath tools) $(ECO_SOURCES)/tools
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f $(abspath Makefile) mutant-proofs \
	  BUILD=$(realpath $(ECO_DIR))/proofs NUM_CORES=$(NUM_CORES)

# The ECO reads the start database and constraints under names of its own in
# the variant's results folder, and the finishing steps then take its filled
# database as the stock flow's last stage.
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco ECO_DIR=$(abspath eco) ECO_CHANGE_TABLE=$(abspath eco/change.tsv)

ECO_COMMAND = rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) && \
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb && \
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc && \
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath eco/release_1_1.tcl) RUN_LOG_NAME_STEM=6_eco && \
	grep -q '^ECO: after repair' $(ECO_LOGS)/6_eco.log && \
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc && \
	$(ECO_FLOW) do-6_report do-gds && \
	python3 scripts/spare_field.py list --def $(ECO_RESULTS)/6_final.def --lef $(FLOW_LEFS) --out $(ECO_RESULTS)/spares.tsv

eco-final: final
	$(call run_stage,$(ECO_RESULTS)/6_final.sha256,$(addprefix $(BASE_RESULTS)/6_final.,odb sdc) $(ECO_SCRIPTS) scripts/spare_field.py scripts/check_floorplan.py $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(ECO_RESULTS)/6_final.gds,$(ECO_COMMAND))

# RELEASE 1.2 ECO
# A metal-only change on release 1.1's layout. Its patch applies after release
# 1.1's to a copy of the sources, and its change table wires spares of release
# 1.1's field. The stage writes the chain order with the new flop stitched in,
# and the list of the spares still free.
METAL_PATCH := eco/release-1.2.patch
METAL_DIR := $(BUILD)/metal
METAL_SOURCES := $(METAL_DIR)/src
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_RTL_FILES := $(addprefix $(METAL_SOURCES)/,$(BASE_RTL_FILES))
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN).v
METAL_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/metal
METAL_REPORTS := $(BUILD)/flow/reports/asap7/$(DESIGN)/metal
METAL_LOGS := $(BUILD)/flow/logs/asap7/$(DESIGN)/metal
METAL_TABLE := eco/release-1.2/change.tsv
METAL_SCRIPTS := eco/release-1.2/release_1_2.tcl $(METAL_TABLE) scripts/spare_free.py scripts/chain_order.py \
	scripts/spare_field.py scripts/spare_list.py scripts/check_floorplan.py
METAL_CONFIG := signoff/$(DESIGN)_metal.toml

.PHONY: metal-sources metal-synth metal-final metal-unit metal-model metal-equivalence idle-checks idle-mutants

metal-sources:
	$(call run_stage,$(METAL_DIR)/sources.sha256,$(ECO_PATCH) $(METAL_PATCH) $(sort $(shell find $(ECO_COPIED) -type f ! -name '*.pyc')),,\
	$(METAL_DESIGN),rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES) && cp -r $(ECO_COPIED) $(METAL_SOURCES)/ \
	&& find $(METAL_SOURCES) -name __pycache__ -prune -exec rm -rf {} + \
	&& patch -p1 -s -d $(METAL_SOURCES) < $(ECO_PATCH) && patch -p1 -s -d $(METAL_SOURCES) < $(METAL_PATCH) \
	&& $(call DESIGN_COMMAND,$(METAL_SOURCES),$(METAL_DESIGN)))

metal-synth: private SYNTH_DIR := $(METAL_SYNTH_DIR)
metal-synth: private SYNTH_NETLIST := $(METAL_SYNTH_NETLIST)
metal-synth: private RTL_FILES := $(METAL_RTL_FILES)

metal-synth: metal-sources
	$(call run_stage,$(METAL_SYNTH_DIR)/synth.sha256,$(METAL_RTL_FILES) $(SDC_FILE) $(SLOW_LIBS) tools/synth.tcl tools/tools.mk,\
	$(SYNTHESIS_VERSION),$(METAL_SYNTH_NETLIST),rm -rf $(METAL_SYNTH_DIR) && mkdir -p $(METAL_SYNTH_DIR) && $(SYNTHESIZE))

metal-unit: private UNIT_BENCHES = $(sort $(wildcard $(METAL_SOURCES)/tests/unit/*_tb.sv))
metal-unit: private RTL_FILES := $(METAL_RTL_FILES)
metal-unit: private MODEL_FILES := $(addprefix $(METAL_SOURCES)/,$(MODEL_FILES))
metal-unit: private TIMESCALE := 1ps/1ps

metal-unit: metal-sources $(CELL_MODELS)
	@$(MAKE) --no-print-directory unit UNIT_BENCHES="$(UNIT_BENCHES)" RTL_FILES="$(RTL_FILES)" \
	  MODEL_FILES="$(MODEL_FILES)" BUILD=$(BUILD)

metal-model: metal-sources
	python3 -m pytest -q -p no:cacheprovider $(METAL_SOURCES)/tests/model

# The release 1.2 bench's IDLE checks on release 1.1's RTL, where each must
# fail on its own, and on release 1.2's, where each must pass.
idle-checks: eco-sources metal-sources $(CELL_MODELS)
	python3 scripts/idle_checks.py --old $(ECO_DESIGN) --new $(METAL_DESIGN) --out $(METAL_DIR)/idle-checks

# Each line of the IDLE logic that release 1.2 adds to the register unit,
# changed in turn in a copy of the patched RTL: irq_tb must catch every one,
# and the bench's runs with IDLE checks every one but the listed changes
# that leave irq wrong only while a write settles.
idle-mutants: metal-sources $(CELL_MODELS)
	python3 scripts/idle_mutants.py --sources $(METAL_SOURCES) --build $(BUILD) --jobs $(NUM_CORES) \
	  --out $(METAL_DIR)/idle-mutants

metal-equivalence: private SYNTH_DIR := $(METAL_SYNTH_DIR)
metal-equivalence: private RTL_FILES := $(METAL_RTL_FILES)

# The spare flop that holds IRQ_ENABLE bit 4 keeps its spare name in the
# layout. The check takes it under the patched RTL's register name, because
# it pairs no register by behaviour alone there.
METAL_REGISTER_NAMES := 'spare_10_08_sdff=u_config.irq_enable[4]$$_DFF_P_'

metal-equivalence: metal-final metal-synth
	@mkdir -p $(METAL_DIR)/equivalence
	$(call WRITE_NETLIST,$(METAL_RESULTS)/6_final.odb,$(METAL_DIR)/equivalence/$(DESIGN).v)
	$(call CHECK_EQUIVALENCE,$(METAL_DIR)/equivalence/$(DESIGN).v,$(METAL_DIR)/equivalence/run,\
	  $(addprefix --rename ,$(METAL_REGISTER_NAMES)))

# The stage starts from release 1.1's final database, and the finishing steps
# take its routed database as the stock flow's last stage, as for release 1.1.
METAL_FLOW = $(FLOW) FLOW_VARIANT=metal ECO_CHANGE_TABLE=$(abspath $(METAL_TABLE))

METAL_COMMAND = rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS) && mkdir -p $(METAL_RESULTS) && \
	cp $(ECO_RESULTS)/6_final.odb $(METAL_RESULTS)/6_eco_start.odb && \
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_eco_start.sdc && \
	$(METAL_FLOW) run RUN_SCRIPT=$(abspath eco/release-1.2/release_1_2.tcl) RUN_LOG_NAME_STEM=6_eco && \
	grep -q '^ECO: after the change' $(METAL_LOGS)/6_eco.log && \
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc && \
	cp $(ECO_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc && \
	$(METAL_FLOW) do-6_report do-gds && \
	python3 scripts/spare_free.py --def $(METAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) --out $(METAL_RESULTS)/spares.tsv && \
	python3 scripts/chain_order.py --order $(BASE_RESULTS)/scan_chains.tsv --changes $(METAL_TABLE) \
	  --out $(METAL_RESULTS)/scan_chains.tsv

metal-final: eco-final
	$(call run_stage,$(METAL_RESULTS)/6_final.sha256,$(addprefix $(ECO_RESULTS)/6_final.,odb sdc) $(BASE_RESULTS)/scan_chains.tsv $(METAL_SCRIPTS) $(FLOW_INPUTS),\
	$(FLOW_SETTINGS),$(METAL_RESULTS)/6_final.gds,$(METAL_COMMAND))

# The figures that release 1.2's run record gives: the layers whose masks
# change between release 1.1's and 1.2's final DEF, each spare used with its
# place and reach, the new paths' slack from the ECO's reports, the rerouted
# clock leaf (the one that clocks irq and the enable bits) at each corner
# before and after, and the worst paths into and out of the new logic and the
# leaf's cells in both modes at SS and FF, before and after. Before the change
# the new flop is an unclocked spare, so those rows may read none.
METAL_FIGURES := $(METAL_DIR)/figures
METAL_LEAF := clknet_leaf_78_clk_core
LEAF_REPORT = env LAYOUT=$(abspath $(1)/6_final.def) SPEF=$(abspath $(1)/6_final.spef) LEAF=$(METAL_LEAF) \
	CORNERS="SS TT FF" $(CHECK_TIMER) scripts/clock_leaf.tcl > $(2)
PATH_REPORT = env LAYOUT=$(abspath $(1)/6_final.def) SPEF=$(abspath $(1)/6_final.spef) \
	PATHS=$(abspath eco/release-1.2/paths.txt) TIMING_MODE=$(2) $(CHECK_TIMER) scripts/path_slack.tcl > $(3)

.PHONY: metal-figures
metal-figures: metal-final
	@rm -rf $(METAL_FIGURES) && mkdir -p $(METAL_FIGURES)
	python3 scripts/layers_touched.py --before $(ECO_RESULTS)/6_final.def --after $(METAL_RESULTS)/6_final.def \
	  --tech-lef $(VIEW_TECH_LEF) | tee $(METAL_FIGURES)/layers_touched.txt
	python3 scripts/spare_use.py --def $(METAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) --table $(METAL_TABLE) \
	  | tee $(METAL_FIGURES)/spares_used.txt
	$(call LEAF_REPORT,$(ECO_RESULTS),$(METAL_FIGURES)/leaf_before.csv)
	$(call LEAF_REPORT,$(METAL_RESULTS),$(METAL_FIGURES)/leaf_after.csv)
	@for file in leaf_before leaf_after; do echo "$$file"; grep -v '^ *$$' $(METAL_FIGURES)/$$file.csv | tail -4; done
	$(foreach mode,func shift,$(call PATH_REPORT,$(ECO_RESULTS),$(mode),$(METAL_FIGURES)/paths_before_$(mode).tsv);)
	$(foreach mode,func shift,$(call PATH_REPORT,$(METAL_RESULTS),$(mode),$(METAL_FIGURES)/paths_after_$(mode).tsv);)
	@tail -n 1 $(METAL_FIGURES)/paths_after_func.tsv $(METAL_FIGURES)/paths_after_shift.tsv
	@for report in $(sort $(wildcard $(METAL_REPORTS)/6_eco_path_*.rpt)); do \
	  awk -v name=$$(basename $$report .rpt) '/^Startpoint:/ {start = $$2} \
	    /^Path Group:/ {sub(/^Path Group: /, ""); group = $$0} \
	    /slack \((MET|VIOLATED)\)/ {print name "\t" group "\t" start "\t" $$1; found = 1} \
	    END {exit !found}' $$report || { echo "metal-figures: no slack in $$report"; exit 1; }; \
	done | tee $(METAL_FIGURES)/new_paths.txt

# What the views and own checks read for each variant. The ECO keeps release
# 1.0's scan chains. Every logic cell must lie within SPARE_DISTANCE_UM of a
# spare of each type (specification, ECO readiness).
SPARE_DISTANCE_UM := 36

ifeq ($(VARIANT),metal)
VARIANT_FLOW = $(METAL_FLOW)
CHECK_RTL_FILES = $(METAL_RTL_FILES)
CHECK_SYNTH_NETLIST = $(METAL_SYNTH_NETLIST)
CHECK_ROUTED_DEF = $(METAL_RESULTS)/6_final.def
CHECK_ROUTE_INPUTS = --def $(METAL_RESULTS)/6_final.def --lef $(FLOW_LEFS) \
	--route-drc $(METAL_REPORTS)/6_eco_drc.rpt --eco-drc $(METAL_REPORTS)/6_eco_drc.rpt \
	--eco-log $(METAL_LOGS)/6_eco.log --eco-stage 'after the change' --pending signoff/pending
else ifeq ($(VARIANT),eco)
VARIANT_FLOW = $(ECO_FLOW)
CHECK_RTL_FILES = $(ECO_RTL_FILES)
CHECK_SYNTH_NETLIST = $(ECO_SYNTH_NETLIST)
CHECK_ROUTED_DEF = $(ECO_RESULTS)/6_final.def
CHECK_ROUTE_INPUTS = --def $(ECO_RESULTS)/6_final.def --lef $(FLOW_LEFS) \
	--route-drc $(ECO_REPORTS)/6_eco_drc.rpt --eco-drc $(ECO_REPORTS)/6_eco_drc.rpt \
	--eco-log $(ECO_LOGS)/6_eco.log --pending signoff/pending
else
VARIANT_FLOW = $(FLOW)
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_SYNTH_NETLIST = $(SYNTH_NETLIST)
CHECK_ROUTED_DEF = $(BASE_RESULTS)/5_route.def
CHECK_ROUTE_INPUTS = $(ROUTE_CHECK_INPUTS)
endif

clean:
	rm -rf $(BUILD)/*

# RELEASE 2.0 SPEED GRADE
# Release 1.2's function laid out anew at 666 ps on release 1.2's footprint
# (specification, section Release 2.0). Its patch applies after release 1.1's
# and 1.2's to a copy of the sources and sets the ID. The copy's design.json
# is release 1.2's with clk_core's period and target at the grade's period,
# and with the grade's ID given to each bench run that reads the ID; the
# locked bench is unchanged. The grade's stages are the flow's own targets
# with VARIANT=grade (make final VARIANT=grade).
GRADE_PATCH := eco/release-2.0.patch
GRADE_DIR := $(BUILD)/grade
GRADE_SOURCES := $(GRADE_DIR)/src
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_CONFIG := signoff/$(DESIGN)_grade.toml
GRADE_ID := 52574504
# The bench tests whose runs read the ID register. Every one of the twelve
# runs reads it: run without the plusarg on the grade's RTL, each failed on
# the ID (release 1.2's 52574503 expected), and with it each passed.
GRADE_ID_TESTS := all

.PHONY: grade-sources grade-unit grade-model

grade-sources:
	$(call run_stage,$(GRADE_DIR)/sources.sha256,$(ECO_PATCH) $(METAL_PATCH) $(GRADE_PATCH) scripts/grade_design.py \
	$(sort $(shell find $(ECO_COPIED) -type f ! -name '*.pyc')),$(GRADE_PERIOD_PS) $(GRADE_ID) $(GRADE_ID_TESTS),\
	$(GRADE_DESIGN),rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES) && cp -r $(ECO_COPIED) $(GRADE_SOURCES)/ \
	&& find $(GRADE_SOURCES) -name __pycache__ -prune -exec rm -rf {} + \
	&& patch -p1 -s -d $(GRADE_SOURCES) < $(ECO_PATCH) && patch -p1 -s -d $(GRADE_SOURCES) < $(METAL_PATCH) \
	&& patch -p1 -s -d $(GRADE_SOURCES) < $(GRADE_PATCH) \
	&& $(call DESIGN_COMMAND,$(GRADE_SOURCES),$(GRADE_DESIGN)) \
	&& python3 scripts/grade_design.py --design $(GRADE_DESIGN) --period-ps $(GRADE_PERIOD_PS) --id $(GRADE_ID) \
	  --id-tests $(GRADE_ID_TESTS))

# The grade's first timing record: release 1.2's routed layout timed with the
# grade's constraints in both modes at SS and FF, every endpoint under
# GRADE_SLACK_MAX ps put into a class of eco/release-2.0/timing_classes.txt,
# with the worst path of each class in full (specification, section Release
# 2.0). make grade-timing does the same on the grade's own layout.
GRADE_TIMING := $(GRADE_DIR)/timing
GRADE_CLASSES := eco/release-2.0/timing_classes.txt
GRADE_SLACK_MAX := 100
CLASS_TIMING = rm -rf $(2) && mkdir -p $(2) && \
	printf '%s\n' func shift | xargs -P 2 -I @mode@ sh -c 'env CORE_PERIOD_PS=$(GRADE_PERIOD_PS) TIMING_MODE=@mode@ \
	  LAYOUT=$(abspath $(1)/6_final.def) SPEF=$(abspath $(1)/6_final.spef) SLACK_MAX=$(GRADE_SLACK_MAX) \
	  CLASSES=$(abspath $(GRADE_CLASSES)) REPORTS=$(abspath $(2))/paths CORNERS="SS FF" \
	  $(CHECK_TIMER) scripts/failing_endpoints.tcl > $(2)/@mode@.tsv 2>&1' && \
	python3 scripts/endpoint_classes.py $(2)/func.tsv $(2)/shift.tsv | tee $(2)/classes.tsv

.PHONY: grade-baseline grade-timing
grade-baseline: metal-final
	$(call CLASS_TIMING,$(METAL_RESULTS),$(GRADE_TIMING)/release-1.2)

grade-timing:
	@$(MAKE) --no-print-directory final VARIANT=grade
	$(call CLASS_TIMING,$(GRADE_RESULTS),$(GRADE_TIMING)/grade)

# The copy's unit benches (with irq_tb) and model tests, and the IDLE mutants
# on the grade's sources, whose bench misses give the figures of the listed
# miss that the grade inherits from release 1.2.
.PHONY: grade-idle-mutants grade-figures

grade-unit: private UNIT_BENCHES = $(sort $(wildcard $(GRADE_SOURCES)/tests/unit/*_tb.sv))
grade-unit: private RTL_FILES := $(addprefix $(GRADE_SOURCES)/,$(BASE_RTL_FILES))
grade-unit: private MODEL_FILES := $(addprefix $(GRADE_SOURCES)/,$(MODEL_FILES))
grade-unit: private TIMESCALE := 1ps/1ps

grade-unit: grade-sources $(CELL_MODELS)
	@$(MAKE) --no-print-directory unit UNIT_BENCHES="$(UNIT_BENCHES)" RTL_FILES="$(RTL_FILES)" \
	  MODEL_FILES="$(MODEL_FILES)" BUILD=$(BUILD)

grade-model: grade-sources
	python3 -m pytest -q -p no:cacheprovider $(GRADE_SOURCES)/tests/model

grade-idle-mutants: grade-sources $(CELL_MODELS)
	python3 scripts/idle_mutants.py --sources $(GRADE_SOURCES) --id $(GRADE_ID) --build $(BUILD) --jobs $(NUM_CORES) \
	  --out $(GRADE_DIR)/idle-mutants

# The grade's figures beside its sign-off: the clock arrival at every copy of
# the binding gate and at the lanes' gated groups (B1 and B2) at each corner,
# and the worst paths into the gate copies and from B1 to B2, in both modes at
# SS and FF.
GRADE_FIGURES := $(GRADE_DIR)/figures
GRADE_PATHS := eco/release-2.0/paths.txt
GRADE_RESULTS := $(BUILD)/flow/results/asap7/$(DESIGN)/grade

grade-figures:
	@rm -rf $(GRADE_FIGURES) && mkdir -p $(GRADE_FIGURES)
	env CORE_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT=$(abspath $(GRADE_RESULTS)/6_final.def) \
	  SPEF=$(abspath $(GRADE_RESULTS)/6_final.spef) CORNERS="SS TT FF" $(CHECK_TIMER) scripts/gated_groups.tcl \
	  | tee $(GRADE_FIGURES)/gated_groups.tsv
	$(foreach mode,func shift,env CORE_PERIOD_PS=$(GRADE_PERIOD_PS) LAYOUT=$(abspath $(GRADE_RESULTS)/6_final.def) \
	  SPEF=$(abspath $(GRADE_RESULTS)/6_final.spef) PATHS=$(abspath $(GRADE_PATHS)) TIMING_MODE=$(mode) \
	  $(CHECK_TIMER) scripts/path_slack.tcl > $(GRADE_FIGURES)/paths_$(mode).tsv;)
	@tail -n 1 $(GRADE_FIGURES)/paths_func.tsv $(GRADE_FIGURES)/paths_shift.tsv
