# cowbell_sch: model, bench, flow and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cowbell_sch.toml
export TMPDIR := /tmp

.PHONY: all model cases signoff-function signoff-early ci signoff clean

all: ci

include flow/flow.mk
include tb/sim.mk
include scripts/scan.mk

# reference model
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py --check

# sign-off groups run in CI
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early build/flow/4_place.odb

ci: model cases bench xcheck signoff-function place check_register_names check_floorplan scan-shift signoff-early

# whole sign-off from a clean build. every check runs before the result
# counts, the command's own first.
signoff: final views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 || status=1; \
	$(MAKE) clock_report || status=1; \
	$(MAKE) path_classes || status=1; \
	$(MAKE) check_liberty || status=1; \
	$(MAKE) check_abutment || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/6_final.v || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check_register_names || status=1; \
	$(MAKE) check_floorplan || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/bench build/signoff build/views build/scan
