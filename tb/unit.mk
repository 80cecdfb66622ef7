# Unit benches

# Standalone use: make -f tb/unit.mk unit-search
ifndef SIM_BENCH
SHELL := /bin/bash
THREADS ?= 4
include tools/tools.mk
endif

UNIT_DIR := build/unit
UNIT_SEARCH_RTL := rtl/lag_correlator.sv rtl/window_search.sv
UNIT_SEARCH_SEEDS ?= 1 2 3

.PHONY: unit-search unit-search-faults

# Correlator and search bench on rtl/, once a seed
unit-search:
	@work=$(UNIT_DIR)/corr_search; rm -rf $$work; mkdir -p $$work; \
	echo "unit-search: building in $$work"; \
	$(SIM_BENCH) $$work/obj corr_search_tb model/str_model_pkg.sv $(UNIT_SEARCH_RTL) tb/corr_search_tb.sv > $$work/build.log 2>&1 \
	  || { tail -20 $$work/build.log; echo "unit-search: FAIL, the bench did not build"; exit 1; }; \
	status=0; \
	for seed in $(UNIT_SEARCH_SEEDS); do \
	  echo "unit-search: seed $$seed, log $$work/seed$$seed.log"; \
	  $$work/obj/bench +seed=$$seed > $$work/seed$$seed.log 2>&1 || status=1; \
	  grep -E '^(FAIL|search_done came|corr_search:)' $$work/seed$$seed.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "unit-search: PASS"; else echo "unit-search: FAIL"; fi; \
	exit $$status

# Planted faults, each a sed edit of one unit's copy under build/
UNIT_SEARCH_FAULTS := no-run-clear
UNIT_FAULT_FILE_no-run-clear := window_search.sv
UNIT_FAULT_EDIT_no-run-clear := s/if (run_start) begin count/if (1'b0) begin count/

unit-search-faults: $(addprefix unit-search-fault-,$(UNIT_SEARCH_FAULTS))

# A fault passes only if the bench builds with it, runs and reports failed checks
unit-search-fault-%:
	@work=$(UNIT_DIR)/faults/$*; rm -rf $$work; mkdir -p $$work/rtl; \
	cp $(UNIT_SEARCH_RTL) $$work/rtl/; \
	sed -i -e "$(UNIT_FAULT_EDIT_$*)" $$work/rtl/$(UNIT_FAULT_FILE_$*); \
	if cmp -s $(filter %/$(UNIT_FAULT_FILE_$*),$(UNIT_SEARCH_RTL)) $$work/rtl/$(UNIT_FAULT_FILE_$*); then \
	  echo "unit-search-faults: $*: FAIL, the edit changed nothing in $(UNIT_FAULT_FILE_$*)"; exit 1; \
	fi; \
	echo "unit-search-faults: $*: $(UNIT_FAULT_FILE_$*) edited with $(UNIT_FAULT_EDIT_$*)"; \
	$(SIM_BENCH) $$work/obj corr_search_tb model/str_model_pkg.sv $(addprefix $(UNIT_DIR)/faults/$*/rtl/,$(notdir $(UNIT_SEARCH_RTL))) tb/corr_search_tb.sv > $$work/build.log 2>&1 \
	  || { tail -20 $$work/build.log; echo "unit-search-faults: $*: FAIL, the faulty copy did not build"; exit 1; }; \
	if $$work/obj/bench +seed=1 > $$work/run.log 2>&1; then \
	  echo "unit-search-faults: $*: FAIL, the bench passed on the fault"; exit 1; \
	fi; \
	if ! grep -Eq '^corr_search: [0-9]+ passed, [1-9][0-9]* failed' $$work/run.log; then \
	  tail -5 $$work/run.log; echo "unit-search-faults: $*: FAIL, the bench stopped without its summary"; exit 1; \
	fi; \
	grep -m 3 '^FAIL' $$work/run.log; grep '^corr_search:' $$work/run.log; \
	echo "unit-search-faults: $*: PASS, the bench failed on it"
