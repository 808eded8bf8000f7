# cowbell_sch: model, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

include flow/block.mk

.PHONY: all model cases signoff-function signoff-function-u64 signoff-early signoff-early-synth ci signoff release handoff clean

all: ci

include flow/flow.mk
include flow/flat.mk
include tb/sim.mk
include scripts/scan.mk
include scripts/dropin.mk

# reference model
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py --check

# sign-off groups run in CI
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# the early check of the named level, on its placed database, or with
# EARLY_STAGE=1_synth.v on its synthesized netlist
EARLY_STAGE ?= 4_place.odb
signoff-early: $(FLOW_DIR)/$(EARLY_STAGE)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(EARLY_STAGE)

# CI places the named level only, so every other level is checked on its
# synthesized netlist. each level's verdict is printed; any failure fails.
LEVELS := cowbell_sch cowbell_sch_u64 cowbell_sch_u64_f1229
signoff-early-synth:
	@status=0; \
	for level in $(filter-out $(BLOCK),$(LEVELS)); do \
		$(MAKE) --no-print-directory signoff-early BLOCK=$$level EARLY_STAGE=1_synth.v || status=1; \
	done; \
	exit $$status

# the derivative's function checks, from the same sources. the speed grade
# has the derivative's RTL and bench, so its limits and design are checked.
signoff-function-u64:
	signoff run signoff/cowbell_sch_u64.toml --only lock,design,bench -j 8
	signoff run signoff/cowbell_sch_u64_f1229.toml --only lock,design --out build/signoff/f1229_function

ci: model cases bench xcheck signoff-function signoff-function-u64 place check_register_names check_floorplan \
	scan-shift signoff-early signoff-early-synth

# whole sign-off from a clean build. every check runs before the result
# counts, the command's own first.
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) path_classes || status=1; \
	$(MAKE) check_liberty || status=1; \
	$(MAKE) check_abutment || status=1; \
	$(MAKE) flat_array || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check_register_names || status=1; \
	$(MAKE) check_floorplan || status=1; \
	$(if $(filter cowbell_sch_u64%,$(BLOCK)),$(MAKE) check_dropin || status=1;) \
	exit $$status

# release bars on the block that make signoff built; nothing may be open
release:
	@test -f $(FLOW_DIR)/6_final.odb || { echo "release: FAIL, no $(FLOW_DIR)/6_final.odb"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --release -j 8

# the hand-off views that are committed, copied from the views just built;
# sign-off's rebuilt check compares them with every later build
HANDOFF_FILES := $(BLOCK).lef $(BLOCK)_pins.csv \
	$(foreach corner,ss tt ff,$(foreach model,early late shift_early shift_late,$(BLOCK)_$(corner)_$(model).lib))

handoff:
	@mkdir -p handoff
	@for file in $(HANDOFF_FILES); do \
		test -f $(VIEWS_DIR)/$$file || { echo "handoff: FAIL, no $(VIEWS_DIR)/$$file"; exit 1; }; \
		cp $(VIEWS_DIR)/$$file handoff/$$file; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files copied from $(VIEWS_DIR)"

clean:
	rm -rf $(BUILD)/flow $(BUILD)/bench $(BUILD)/views $(BUILD)/scan build/signoff/$(BLOCK)
