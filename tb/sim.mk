include flow/block.mk
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

BENCH_DIR := $(BUILD)/bench
CASES := workload stream projection matcher backpressure config errors reset_mid reset_random rate profile_contention
XCHECK_CASE ?= reset_mid
PERIOD_NS := 1.0172

# COWBELL_U64 points the bench at the 64-user cell and its cases
BENCH_DEFINES := $(if $(filter cowbell_sch_u64%,$(BLOCK)),COWBELL_U64)

SOURCES := tb/cowbell_sch_tb.sv $(wildcard rtl/*.sv) $(BLOCK_RTL) $(wildcard models/*.v)
BENCH := $(BENCH_DIR)/obj/Vcowbell_sch_tb
XCHECK := $(BENCH_DIR)/xcheck.vvp

# verilator ends every run with its own lines starting with "- ", so those are skipped
LAST_LINE = grep -v '^- ' $(1) | tail -n 1

.PHONY: bench xcheck

$(BENCH): $(SOURCES)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 2 --top-module cowbell_sch_tb $(addprefix +define+,$(BENCH_DEFINES)) \
	  -Mdir $(BENCH_DIR)/obj $(SOURCES)

bench: $(BENCH)
	@passed=0; failed=0; \
	for name in $(CASES); do \
	  log=$(BENCH_DIR)/$$name.log; \
	  $(BENCH) +test=$$name +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$($(call LAST_LINE,$$log))" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass $$name"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$($(call LAST_LINE,$$log))"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

$(XCHECK): $(SOURCES)
	mkdir -p $(BENCH_DIR)
	$(IVERILOG) -g2012 -s cowbell_sch_tb $(addprefix -D,$(BENCH_DEFINES)) -o $@ $(SOURCES)

# the bench fails on X or Z at grant_valid, east_valid or scan_out once the reset has acted
xcheck: $(XCHECK)
	@log=$(BENCH_DIR)/xcheck.log; \
	$(VVP) -n $(XCHECK) +test=$(XCHECK_CASE) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$($(call LAST_LINE,$$log))" = "BENCH PASS" ]; then \
	  echo "pass xcheck $(XCHECK_CASE)"; \
	else \
	  echo "FAIL xcheck $(XCHECK_CASE): $$($(call LAST_LINE,$$log))"; exit 1; \
	fi
