# ============================================================================
# Makefile : synthesis, layout stages, models, tests and sign-off
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 4
LEVELS  := mau_partition croaker_mau

# LEVEL=mau_partition or LEVEL=croaker_mau selects one level; both otherwise.
ifdef LEVEL
SELECTED := $(LEVEL)
else
SELECTED := $(LEVELS)
endif

# The ASAP7 platform is read where the flow scripts are installed.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

STAGE    := flow/stage.sh
OPENROAD := openroad -exit -no_init -no_splash
SIGNOFF  := signoff run

# Stage scripts are named after the level's role.
role = $(if $(filter mau_partition,$1),partition,top)

# A stage script's inputs: itself, the platform and the flow scripts it sources.
sources = $1 $(sort $(filter-out $1,flow/platform.tcl $(wildcard $(shell grep -ho 'flow/[A-Za-z0-9_]*\.tcl' $1 2>/dev/null))))

RTL_COMMON    := $(sort $(wildcard rtl/common/*.v))
RTL_PARTITION := $(sort $(wildcard rtl/partition/*.v))
RTL_TOP       := $(sort $(wildcard rtl/top/*.v))

rtl_of = $(RTL_COMMON) $(RTL_PARTITION) $(if $(filter croaker_mau,$1),$(RTL_TOP))

.PHONY: all synth floorplan pdn place cts route eco vt finish views model test signoff clean-ci final-rtl synth-final final-links final-synth

all: place

# ============================================================================
# Flow stages
# ============================================================================

synth:     $(addprefix synth-,$(SELECTED))
floorplan: $(addprefix floorplan-,$(SELECTED))
pdn:       $(addprefix pdn-,$(SELECTED))
place:     $(addprefix place-,$(SELECTED))
cts:       $(addprefix cts-,$(SELECTED))
route:     $(addprefix route-,$(SELECTED))
eco:       $(addprefix eco-,$(SELECTED))
vt:        $(addprefix vt-,$(SELECTED))
finish:    $(addprefix finish-,$(SELECTED))

synth-%:
	@$(STAGE) build/$*/1_synth.v build/$*/logs/1_synth.log \
	  flow/synth.tcl $(call rtl_of,$*) -- \
	  env LEVEL=$* yosys -c flow/synth.tcl

# Every stage of the top from the floorplan on reads the partition's views
# (its abstract, timing models and insertion delays), so each lists them as
# inputs: a new model reruns the stage even where its database did not change.
PARTITION_VIEWS := build/mau_partition/views/mau_partition.lef
PARTITION_VIEW_FILES := $(PARTITION_VIEWS) \
  $(foreach corner,SS FF TT,build/mau_partition/views/mau_partition_$(corner).lib) \
  $(foreach corner,SS FF TT,build/mau_partition/views/mau_partition_$(corner).insertion)
floorplan-croaker_mau: views

# REVISION=final is set only by the final revision's own make (see "Final
# revision" below), which lays its netlist on the base's floorplan.
REVISION ?= base

ifeq ($(REVISION),final)
floorplan-%: synth-%
	@$(STAGE) build/$*/2_floorplan.odb build/$*/logs/2_floorplan.log \
	  build/$*/1_synth.v $(BASE_BUILD)/$*/floorplan.def \
	  $(call sources,flow/floorplan_frozen.tcl) flow/merge_def.py \
	  $(if $(filter croaker_mau,$*),$(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* BASE_FLOORPLAN=$(BASE_BUILD)/$*/floorplan.def THREADS=$(THREADS) $(OPENROAD) flow/floorplan_frozen.tcl

pdn-%: floorplan-%
	@$(STAGE) build/$*/3_pdn.odb build/$*/logs/3_pdn.log \
	  build/$*/2_floorplan.odb $(call sources,flow/pdn_frozen.tcl) -- \
	  env LEVEL=$* THREADS=$(THREADS) $(OPENROAD) flow/pdn_frozen.tcl
else
floorplan-%: synth-%
	@$(STAGE) build/$*/2_floorplan.odb build/$*/logs/2_floorplan.log \
	  build/$*/1_synth.v $(call sources,flow/floorplan_$(call role,$*).tcl) \
	  $(if $(filter croaker_mau,$*),$(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* THREADS=$(THREADS) $(OPENROAD) flow/floorplan_$(call role,$*).tcl

pdn-%: floorplan-%
	@$(STAGE) build/$*/3_pdn.odb build/$*/logs/3_pdn.log \
	  build/$*/2_floorplan.odb $(call sources,flow/pdn_$(call role,$*).tcl) -- \
	  env LEVEL=$* THREADS=$(THREADS) $(OPENROAD) flow/pdn_$(call role,$*).tcl
endif

# The base floorplan as a DEF (outline, rows, pins, macros, taps, grid): the
# start of the final revision's layout and of its [frozen] comparison.
frozen-start-%: pdn-%
	@$(STAGE) build/$*/floorplan.def build/$*/logs/floorplan_def.log \
	  build/$*/3_pdn.odb $(call sources,flow/export_floorplan.tcl) -- \
	  env LEVEL=$* $(OPENROAD) flow/export_floorplan.tcl

place-%: pdn-%
	@$(STAGE) build/$*/4_place.odb build/$*/logs/4_place.log \
	  build/$*/3_pdn.odb $(call sources,flow/place.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),$(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* THREADS=$(THREADS) $(OPENROAD) flow/place.tcl

cts-%: place-%
	@$(STAGE) build/$*/5_cts.odb build/$*/logs/5_cts.log \
	  build/$*/4_place.odb $(call sources,flow/cts.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),flow/cts_top.tcl $(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* THREADS=$(THREADS) $(OPENROAD) flow/cts.tcl

# Detailed routing takes 8 threads, every other stage THREADS.
route_threads = 8

route-%: cts-%
	@$(STAGE) build/$*/6_route.odb build/$*/logs/6_route.log \
	  build/$*/5_cts.odb $(call sources,flow/route.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),flow/route_top.tcl flow/port_registers.tcl $(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* THREADS=$(call route_threads,$*) $(OPENROAD) flow/route.tcl

# The routed layout's last timing and slew misses are repaired on extracted
# parasitics, and only the nets that changed are routed again.
eco-%: route-%
	@$(STAGE) build/$*/7_eco.odb build/$*/logs/7_eco.log \
	  build/$*/6_route.odb $(call sources,flow/eco.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),$(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* THREADS=$(call route_threads,$*) $(OPENROAD) flow/eco.tcl

# The levels in ECO_LEVELS take the post-route ECO, both by default; ECO=0
# takes none.
ECO ?= 1
ECO_LEVELS ?= $(if $(filter 0,$(ECO)),,mau_partition croaker_mau)

.SECONDEXPANSION:

# Stage targets name no file, and none is removed as intermediate.
.SECONDARY:

# The last setup and hold misses are repaired by exchanging cells for twins
# of another threshold flavour, which keeps every wire: after the ECO for
# the levels in ECO_LEVELS, after routing for the others.
vt_from = $(if $(filter $1,$(ECO_LEVELS)),7_eco,6_route)

vt-%: $$(if $$(filter $$*,$$(ECO_LEVELS)),eco-$$*,route-$$*)
	@$(STAGE) build/$*/7_vt.odb build/$*/logs/7_vt.log \
	  build/$*/$(call vt_from,$*).odb $(if $(filter $*,$(ECO_LEVELS)),build/$*/7_eco.spef) \
	  $(call sources,flow/vt_swap.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),$(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* VT_FROM=$(call vt_from,$*) THREADS=$(THREADS) $(OPENROAD) flow/vt_swap.tcl

# The top's GDS takes in the partition's.
PARTITION_GDS := build/mau_partition/views/mau_partition.gds

finish-%: vt-%
	@$(STAGE) build/$*/final.gds build/$*/logs/8_finish.log \
	  build/$*/7_vt.odb $(call sources,flow/finish.tcl) $(wildcard sdc/$*.sdc) \
	  $(if $(filter croaker_mau,$*),$(PARTITION_GDS) $(PARTITION_VIEW_FILES)) -- \
	  env LEVEL=$* FINISH_FROM=7_vt THREADS=$(THREADS) $(OPENROAD) flow/finish.tcl

# ============================================================================
# Partition views
# ============================================================================

# The top is built on the views of the partition's final layout: its
# abstract, one timing model per corner and its GDS.
VIEWS_DB ?= build/mau_partition/final.odb

views: finish-mau_partition
	@$(STAGE) $(PARTITION_VIEWS) build/mau_partition/logs/views.log \
	  $(VIEWS_DB) build/mau_partition/final.gds build/mau_partition/final.spef $(call sources,flow/views.tcl) $(wildcard sdc/mau_partition*.sdc) -- \
	  env LEVEL=mau_partition VIEWS_DB=$(VIEWS_DB) THREADS=$(THREADS) $(OPENROAD) flow/views.tcl

# ============================================================================
# Final revision
# ============================================================================

# The final revision's RTL is the base's with eco/selective_nack.patch
# applied, in a copy under FINAL_DIR. Its synthesis runs flow/synth.tcl from
# that folder, which reads rtl/ and writes build/LEVEL/ below it; the script
# is named by its absolute path because build/ may be a link.
FINAL_DIR ?= build/final

$(FINAL_DIR)/rtl.sha256: eco/apply.sh eco/selective_nack.patch eco/selective_nack_tb.patch \
  $(RTL_COMMON) $(RTL_PARTITION) $(RTL_TOP) $(wildcard tb/*.sv tb/*/*.v)
	rm -rf $(FINAL_DIR)/rtl $(FINAL_DIR)/tb
	eco/apply.sh $(FINAL_DIR)/rtl
	cat $(FINAL_DIR)/rtl/*/*.v | sha256sum > $@

final-rtl: $(FINAL_DIR)/rtl.sha256

# The final revision runs this Makefile in FINAL_DIR, where rtl/ is the
# patched copy and flow/ and sdc/ are links to the base's: the same stages,
# except that its floorplan and grid are read from the base's (frozen-start
# above). "make final-STAGE" runs STAGE for it, e.g. make final-finish.
FINAL_MAKE = $(MAKE) --no-print-directory -C $(FINAL_DIR) -f $(CURDIR)/Makefile \
  REVISION=final BASE_BUILD=$(CURDIR)/build FLOW_HOME=$(FLOW_HOME)

final-links: final-rtl
	@ln -sfn $(CURDIR)/flow $(FINAL_DIR)/flow
	@ln -sfn $(CURDIR)/sdc $(FINAL_DIR)/sdc

final-synth: final-links
	@$(FINAL_MAKE) synth

final-%: final-links $$(addprefix frozen-start-,$$(SELECTED))
	@$(FINAL_MAKE) $*

synth-final: final-synth

# ============================================================================
# Models
# ============================================================================

model:
	$(MAKE) -C model/murphi

# ============================================================================
# Tests
# ============================================================================

CI := build/ci

# The function checks of both levels and both revisions run side by side,
# because the mutants take minutes at each. Four runs of FUNCTION_CORES
# each fill the 15 cores of CI.
FUNCTION_CHECKS  := lock,design,bench,coverage,mutants
FUNCTION_CONFIGS := mau_partition croaker_mau mau_partition_final croaker_mau_final
FUNCTION_CORES   ?= 4

test-function: final-rtl
	@mkdir -p $(CI); \
	pids=(); \
	for config in $(FUNCTION_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml -j $(FUNCTION_CORES) --only $(FUNCTION_CHECKS) \
	    --out $(CI)/signoff_$${config}_bench > $(CI)/function_$$config.log 2>&1 & pids+=($$!); \
	done; \
	failed=""; \
	for config in $(FUNCTION_CONFIGS); do \
	  wait $${pids[0]} || failed="$$failed $$config"; \
	  pids=("$${pids[@]:1}"); \
	  cat $(CI)/function_$$config.log; \
	done; \
	if [ -n "$$failed" ]; then echo "function checks failed:$$failed"; exit 1; fi

# Every run log that the bench step of either revision leaves must agree with
# the model of that revision. Both sets are compared even when one fails.
BENCH_LOGS       := $(CI)/signoff_croaker_mau_bench/bench/run.*.log
FINAL_BENCH_LOGS := $(CI)/signoff_croaker_mau_final_bench/bench/run.*.log

test-model-compare:
	@logs=$$(ls $(BENCH_LOGS) 2>/dev/null); \
	final_logs=$$(ls $(FINAL_BENCH_LOGS) 2>/dev/null); \
	if [ -z "$$logs" ]; then echo "no bench log matches $(BENCH_LOGS)"; fi; \
	if [ -z "$$final_logs" ]; then echo "no bench log matches $(FINAL_BENCH_LOGS)"; fi; \
	if [ -z "$$logs" ] || [ -z "$$final_logs" ]; then exit 1; fi; \
	status=0; \
	PYTHONDONTWRITEBYTECODE=1 python3 model/check_log.py $$logs || status=1; \
	PYTHONDONTWRITEBYTECODE=1 python3 model/check_log.py --revision final $$final_logs || status=1; \
	exit $$status

test-pytest:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

test-flow-partition:
	$(MAKE) --no-print-directory place LEVEL=mau_partition

test-early-partition: test-flow-partition
	$(SIGNOFF) signoff/mau_partition.toml --early build/mau_partition/4_place.odb --out $(CI)/signoff_mau_partition_early

test-early-top:
	$(MAKE) --no-print-directory synth LEVEL=croaker_mau
	$(SIGNOFF) signoff/croaker_mau.toml --early build/croaker_mau/1_synth.v --out $(CI)/signoff_croaker_mau_early

test-floorplan-check: test-flow-partition
	python3 tests/check_floorplan.py
	python3 tests/cases/rotated_macro.py
	python3 tests/cases/slvt_heavy.py
	python3 tests/cases/raised_macro.py

# Four-state outputs after both resets, and its lost-reset case
check-x:
	python3 tests/x_after_reset.py
	python3 tests/cases/x_reset_removed.py

# Scan shift through every placed chain, and its skipped-flop case
check-scan:
	python3 tests/scan_shift.py
	python3 tests/cases/scan_chain_broken.py

test-x: check-x

# Top-level bench with every partition at 8 lanes, and its two fault cases
# (the hold tied off; review finding R2's hold of P0 to P4 alone), which run
# when the first fails too
check-lanes8:
	@status=0; \
	python3 tests/min_lanes8.py || status=1; \
	python3 tests/cases/hold_tied_off.py || status=1; \
	python3 tests/cases/hold_partial.py || status=1; \
	exit $$status

test-lanes8: check-lanes8

# The function checks and the bench logs' comparison run beside the other
# steps, which need one to four cores while the mutants run. In series the
# steps took 1,814 s in CI on fb66a46, and the function checks about 15 of
# those minutes in a local run on 00bbfb0.
TEST_FUNCTION_STEPS := function model-compare
TEST_OTHER_STEPS    := pytest x flow-partition early-partition early-top floorplan-check lanes8
TEST_STEPS          := $(TEST_FUNCTION_STEPS) $(TEST_OTHER_STEPS)

# Every step runs, a failed one too, and the count comes last. A step that
# hangs fails after STEP_SECONDS. Each step's output goes to its log in CI,
# printed in order once both lines of steps have ended; a step without a
# result line counts as failed.
STEP_SECONDS ?= 2400

test:
	@mkdir -p $(CI); rm -f $(CI)/step_*.log $(CI)/steps.txt; \
	run_steps() { \
	  for step in "$$@"; do \
	    started=$$SECONDS; \
	    if timeout $(STEP_SECONDS) $(MAKE) --no-print-directory test-$$step > $(CI)/step_$$step.log 2>&1; then \
	      result=passed; \
	    else \
	      result=failed; \
	    fi; \
	    echo "$$result $$step" >> $(CI)/steps.txt; \
	    echo "--- $$step $$result in $$((SECONDS - started)) s"; \
	  done; \
	}; \
	run_steps $(TEST_FUNCTION_STEPS) & function_line=$$!; \
	run_steps $(TEST_OTHER_STEPS) & other_line=$$!; \
	wait $$function_line; wait $$other_line; \
	passed=0; failed=0; missed=""; \
	for step in $(TEST_STEPS); do \
	  echo "=== $$step"; \
	  cat $(CI)/step_$$step.log 2>/dev/null; \
	  if grep -qx "passed $$step" $(CI)/steps.txt 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed" | tee $(CI)/summary.txt; \
	[ $$failed -eq 0 ]

# ============================================================================
# Hand-off views
# ============================================================================

# GDS, abstract LEF, netlist, timing models, SPEF and mode SDC of both levels
# and both revisions, with a manifest, each folder checked once written. The
# final revision's sessions run in FINAL_DIR, where the top reads that
# revision's partition views.
HANDOFF_DIR := build/handoff

.PHONY: handoff handoff-base handoff-final check-handoff

handoff: handoff-base handoff-final
handoff-base: $(addprefix handoff-base-,$(LEVELS))
handoff-final: $(addprefix handoff-final-,$(LEVELS))

# Inputs of level $2 laid out in folder $1 (empty for the base revision)
handoff_inputs = $(addprefix $1build/$2/,final.odb final.gds final.spef final.v) \
  $(call sources,flow/handoff.tcl) sdc/$2.sdc sdc/$2.func.sdc sdc/$2.shift.sdc /opt/signoff/sdc.tcl \
  $(if $(filter croaker_mau,$2),$(addprefix $1,$(PARTITION_VIEW_FILES)))

# make follows a copy of each manifest in the logs folder, which keeps the
# stage stamp out of the hand-off. A folder that was removed is built again.
handoff-base-%: finish-%
	@[ -f $(HANDOFF_DIR)/base/$*/MANIFEST.txt ] || rm -f $(HANDOFF_DIR)/logs/base_$*.manifest
	@$(STAGE) $(HANDOFF_DIR)/logs/base_$*.manifest $(HANDOFF_DIR)/logs/base_$*.log \
	  $(call handoff_inputs,,$*) -- \
	  env LEVEL=$* HANDOFF_DB=build/$*/final.odb HANDOFF_DIR=$(HANDOFF_DIR)/base/$* \
	  HANDOFF_REVISION=base HANDOFF_RECORD=$(HANDOFF_DIR)/logs/base_$*.manifest \
	  THREADS=$(THREADS) $(OPENROAD) flow/handoff.tcl
	@python3 tests/check_handoff.py $(HANDOFF_DIR)/base/$*

handoff-final-%: final-finish
	@[ -f $(HANDOFF_DIR)/final/$*/MANIFEST.txt ] || rm -f $(HANDOFF_DIR)/logs/final_$*.manifest
	@$(STAGE) $(HANDOFF_DIR)/logs/final_$*.manifest $(HANDOFF_DIR)/logs/final_$*.log \
	  $(call handoff_inputs,$(FINAL_DIR)/,$*) -- \
	  env -C $(FINAL_DIR) LEVEL=$* HANDOFF_DB=build/$*/final.odb HANDOFF_DIR=$(abspath $(HANDOFF_DIR))/final/$* \
	  HANDOFF_REVISION=final HANDOFF_RUN_DIR=$(FINAL_DIR) HANDOFF_RECORD=$(abspath $(HANDOFF_DIR))/logs/final_$*.manifest \
	  THREADS=$(THREADS) $(OPENROAD) flow/handoff.tcl
	@python3 tests/check_handoff.py $(HANDOFF_DIR)/final/$*

# Every folder built so far, and the check's broken-folder cases
check-handoff:
	python3 tests/check_handoff.py $(wildcard $(HANDOFF_DIR)/base/* $(HANDOFF_DIR)/final/*)
	python3 tests/cases/handoff_broken.py $(HANDOFF_DIR)/base/mau_partition

# ============================================================================
# Sign-off
# ============================================================================

# Every step runs, a failed one too, and the count of failed steps comes
# last. The partition goes first, since the top's levels check reads its run.
# Each whole run records its figures in runs/signoff.csv. The final
# revision's steps follow the base's, on its layouts in FINAL_DIR/build.
FINAL_BUILD := $(FINAL_DIR)/build
SIGNOFF_STEPS := "$(SIGNOFF) signoff/mau_partition.toml --record" \
                 "$(SIGNOFF) signoff/croaker_mau.toml --record" \
                 "$(MAKE) --no-print-directory check-x" \
                 "$(MAKE) --no-print-directory check-scan" \
                 "python3 tests/scan_false_path.py" \
                 "python3 tests/check_floorplan.py --level all" \
                 "python3 tests/check_floorplan.py --level all --final" \
                 "python3 tests/flat_timing.py" \
                 "python3 tests/cases/flat_timing_bad.py" \
                 "env LEVEL=croaker_mau $(OPENROAD) tests/cases/port_band_shifted.tcl" \
                 "$(SIGNOFF) signoff/mau_partition_final.toml --record" \
                 "$(SIGNOFF) signoff/croaker_mau_final.toml --record" \
                 "python3 tests/x_after_reset.py --rtl $(FINAL_DIR) --build build/x_after_reset_final" \
                 "python3 tests/scan_shift.py --layouts $(FINAL_BUILD) --build build/scan_shift_final" \
                 "python3 tests/scan_false_path.py --build $(FINAL_BUILD)" \
                 "python3 tests/check_floorplan.py --level mau_partition --db $(FINAL_BUILD)/mau_partition/final.odb --netlist $(FINAL_BUILD)/mau_partition/1_synth.v --final" \
                 "python3 tests/check_floorplan.py --level croaker_mau --db $(FINAL_BUILD)/croaker_mau/final.odb --netlist $(FINAL_BUILD)/croaker_mau/1_synth.v --final" \
                 "python3 tests/flat_timing.py --build $(FINAL_BUILD) --out build/check/flat_timing_final"

signoff: finish final-finish
	@failed=0; total=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  total=$$((total + 1)); \
	  $$step || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $$total sign-off steps failed"; \
	[ $$failed -eq 0 ]

clean-ci:
	rm -rf $(CI)
