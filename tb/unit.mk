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

.PHONY: unit-search unit-search-faults unit-search-reference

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

# Planted faults, each a sed edit of one unit's copy
UNIT_SEARCH_FAULTS := no-run-clear tie-latest late-done run-start-stream window-sum-bit
UNIT_FAULT_FILE_no-run-clear := window_search.sv
UNIT_FAULT_EDIT_no-run-clear := s/^      if (run_start) begin$$/      if (1'b0) begin/
UNIT_FAULT_FILE_tie-latest := window_search.sv
UNIT_FAULT_EDIT_tie-latest := s/assign greater = window_sum > best;/assign greater = window_sum >= best;/
UNIT_FAULT_FILE_late-done := window_search.sv
UNIT_FAULT_EDIT_late-done := s/localparam int DONE_DELAY = LAGS + 10;/localparam int DONE_DELAY = LAGS + 40;/

# sign-off's lane mutant 105 of release 2.0, which the lane bench misses
UNIT_FAULT_FILE_run-start-stream := window_search.sv
UNIT_FAULT_EDIT_run-start-stream := /if (run_start) begin/{n;s/phase <= IDLE;/phase <= STREAM;/}

# sign-off's top mutant 0 of release 2.0, bit 0 of the second comparator's
# full-window sum stuck at 1, which the top bench misses
UNIT_FAULT_FILE_window-sum-bit := window_search.sv
UNIT_FAULT_EDIT_window-sum-bit := s/window_sum <= window_sum + SUM_BITS'(energy_in) - SUM_BITS'(leaving);/window_sum <= ((window_sum + SUM_BITS'(energy_in)) | SUM_BITS'(j == 1)) - SUM_BITS'(leaving);/

UNIT_FAULT_DIR := $(UNIT_DIR)/search_faults

# Build the bench in DIR on RTL_FILES and run seed 1: $(call unit_search_once,DIR,RTL_FILES)
unit_search_once = $(SIM_BENCH) $(1)/obj corr_search_tb model/str_model_pkg.sv $(2) tb/corr_search_tb.sv > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; echo "unit-search-faults: FAIL, the bench did not build in $(1)"; exit 1; }; \
	$(1)/obj/bench +seed=1 > $(1)/run.log 2>&1; echo $$? > $(1)/status; \
	grep '^FAIL' $(1)/run.log | sed 's/[0-9][0-9]*/N/g' | sort -u > $(1)/kinds

unit-search-faults: $(addprefix unit-search-fault-,$(UNIT_SEARCH_FAULTS))

# A fault counts as caught only by a kind of failure that the unfaulted RTL
# does not show too, so that a failure of rtl/ itself cannot stand in for it.
unit-search-reference:
	@work=$(UNIT_FAULT_DIR)/reference; rm -rf $$work; mkdir -p $$work; \
	echo "unit-search-faults: reference run on $(UNIT_SEARCH_RTL)"; \
	$(call unit_search_once,$$work,$(UNIT_SEARCH_RTL)); \
	grep '^corr_search:' $$work/run.log || { echo "unit-search-faults: FAIL, the reference run stopped without its summary"; exit 1; }

unit-search-fault-%: unit-search-reference
	@work=$(UNIT_FAULT_DIR)/$*; rm -rf $$work; mkdir -p $$work/rtl; \
	cp $(UNIT_SEARCH_RTL) $$work/rtl/; \
	sed -i -e "$(UNIT_FAULT_EDIT_$*)" $$work/rtl/$(UNIT_FAULT_FILE_$*); \
	if cmp -s $(filter %/$(UNIT_FAULT_FILE_$*),$(UNIT_SEARCH_RTL)) $$work/rtl/$(UNIT_FAULT_FILE_$*); then \
	  echo "unit-search-faults: $*: FAIL, the edit changed nothing in $(UNIT_FAULT_FILE_$*)"; exit 1; \
	fi; \
	echo "unit-search-faults: $*: $(UNIT_FAULT_FILE_$*) edited with $(UNIT_FAULT_EDIT_$*)"; \
	$(call unit_search_once,$$work,$(addprefix $(UNIT_FAULT_DIR)/$*/rtl/,$(notdir $(UNIT_SEARCH_RTL)))); \
	if ! grep -Eq '^corr_search: [0-9]+ passed, [0-9]+ failed' $$work/run.log; then \
	  tail -5 $$work/run.log; echo "unit-search-faults: $*: FAIL, the bench stopped without its summary"; exit 1; \
	fi; \
	grep '^corr_search:' $$work/run.log; \
	added=$$(comm -13 $(UNIT_FAULT_DIR)/reference/kinds $$work/kinds); \
	if [ "$$(cat $$work/status)" = 0 ] || [ -z "$$added" ]; then \
	  echo "unit-search-faults: $*: FAIL, the bench did not fail on the fault"; exit 1; \
	fi; \
	echo "$$added" | head -3; \
	echo "unit-search-faults: $*: PASS, the bench failed on it"
