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

# Further unit benches, each on the RTL of its units and the kit's models

UNIT_KIT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_SEEDS ?= 1 2 3
UNIT_LIMIT_S ?= 60

UNIT_TOP_timing := timing_units_tb
UNIT_TB_timing := tb/unit/timing_units_tb.sv
UNIT_MODELS_timing := $(UNIT_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(UNIT_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_RTL_timing := rtl/sync_bits.sv rtl/reset_sync.sv rtl/sram_1p_256x48.sv rtl/afe_capture.sv rtl/cdc_fifo.sv \
	rtl/lane_framer.sv rtl/delay_line.sv
UNIT_PASS_timing := ^timing units: PASS$$

UNIT_TOP_tone-side := tone_side_tb
UNIT_TB_tone-side := tb/unit/tone_side_tb.sv
UNIT_MODELS_tone-side := $(UNIT_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(UNIT_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_RTL_tone-side := rtl/sram_1p_256x64.sv rtl/twiddle_rom.sv rtl/tap_store.sv rtl/realign.sv rtl/lane_regs.sv \
	rtl/tone_equalizer.sv
UNIT_PASS_tone-side := ^tone_side_tb: [0-9]+ passed, 0 failed$$

# The clock gate cell is taken from the clock watch's functional model.
UNIT_TOP_top := top_units_tb
UNIT_TB_top := tb/unit/top_units_tb.sv
UNIT_MODELS_top := $(UNIT_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(UNIT_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	tb/clock_watch/sg13g2_slgcp_1.sv
UNIT_RTL_top := rtl/clock_gate.sv rtl/sram_2p_256x32.sv rtl/reset_sync.sv rtl/fft_arbiter.sv rtl/tone_reorder.sv \
	rtl/tone_merge.sv rtl/pkt_decoder.sv
UNIT_PASS_top := ^top_units_tb: PASS$$

UNIT_BENCHES := timing tone-side top
UNIT_FAIL_LINES := ERROR|FAIL|%Error|%Fatal|unexpected

.PHONY: $(addprefix unit-,$(UNIT_BENCHES)) $(addsuffix -faults,$(addprefix unit-,$(UNIT_BENCHES))) \
	$(addsuffix -reference,$(addprefix unit-,$(UNIT_BENCHES)))

# Build BENCH in DIR on RTL_FILES: $(call unit_build,BENCH,DIR,RTL_FILES)
unit_build = $(SIM_BENCH) $(2)/obj $(UNIT_TOP_$(1)) $(UNIT_MODELS_$(1)) $(3) $(UNIT_TB_$(1)) > $(2)/build.log 2>&1 \
	|| { tail -20 $(2)/build.log; echo "unit-$(1): FAIL, the bench did not build in $(2)"; exit 1; }

# Run the bench of DIR with a seed, random start state included, and keep the
# exit status and the kinds of failure lines: $(call unit_run,DIR,SEED,NAME)
unit_run = timeout $(UNIT_LIMIT_S) $(1)/obj/bench +verilator+seed+$(2) +verilator+rand+reset+2 > $(1)/$(3).log 2>&1; \
	echo $$? > $(1)/$(3).status; \
	grep -E '$(UNIT_FAIL_LINES)' $(1)/$(3).log | sed 's/[0-9][0-9]*/N/g' | sort -u > $(1)/$(3).kinds

# Each bench on rtl/, once a seed
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@work=$(UNIT_DIR)/$*; rm -rf $$work; mkdir -p $$work; \
	echo "unit-$*: building in $$work"; \
	$(call unit_build,$*,$$work,$(UNIT_RTL_$*)); \
	status=0; \
	for seed in $(UNIT_SEEDS); do \
	  $(call unit_run,$$work,$$seed,seed$$seed); \
	  if [ "$$(cat $$work/seed$$seed.status)" = 0 ] && grep -Eq '$(UNIT_PASS_$*)' $$work/seed$$seed.log; then \
	    echo "unit-$*: seed $$seed passed, log $$work/seed$$seed.log"; \
	  else \
	    status=1; echo "unit-$*: seed $$seed FAILED, log $$work/seed$$seed.log"; head -5 $$work/seed$$seed.kinds; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "unit-$*: PASS"; else echo "unit-$*: FAIL"; fi; \
	exit $$status

# Planted faults, each a sed edit of one unit's copy

UNIT_FAULTS_timing := capture-slot fifo-overflow-lost taken-any-done overrun-unflagged request-in-clear reads-ignore-buffer
UNIT_FAULT_FILE_capture-slot := afe_capture.sv
UNIT_FAULT_EDIT_capture-slot := s/2'd1: word_data\[23:12\] <= port_data;/2'd1: word_data[35:24] <= port_data;/
UNIT_FAULT_FILE_fifo-overflow-lost := cdc_fifo.sv
UNIT_FAULT_EDIT_fifo-overflow-lost := s/rd_overflow <= (overflow_toggle_at_rd ^ overflow_toggle_seen) & wr_alive_at_rd;/rd_overflow <= 1'b0;/
UNIT_FAULT_FILE_taken-any-done := lane_framer.sv
UNIT_FAULT_EDIT_taken-any-done := s/assign search_taken = result_used;/assign search_taken = search_done;/
UNIT_FAULT_FILE_overrun-unflagged := delay_line.sv
UNIT_FAULT_EDIT_overrun-unflagged := s/assign win_overrun = output_overrun\[0\];/assign win_overrun = 1'b0;/

UNIT_FAULT_FILE_request-in-clear := delay_line.sv
UNIT_FAULT_EDIT_request-in-clear := s/assign win_request = window_waiting & ~clear;/assign win_request = window_waiting;/
UNIT_FAULT_FILE_reads-ignore-buffer := delay_line.sv
UNIT_FAULT_EDIT_reads-ignore-buffer := s/assign sram_read = active & credit & ~buffer_high;/assign sram_read = active \& credit;/

# Sign-off's mutant 94 of release 1.3, a word dropped as lost to a full write
# buffer in the cycle of a clear, is no longer listed. Reads now wait while
# the buffer holds 36 words or more and a word comes at most once a cycle, so
# the buffer never fills and the mutant changes no port of the delay line.

UNIT_FAULTS_tone-side := peak-unknown peak-early moved-unset equalizer-rounding realign-unsigned status-held-while-pending \
	stop-keeps-unused start-keeps-kept
UNIT_FAULT_FILE_peak-unknown := lane_regs.sv
UNIT_FAULT_EDIT_peak-unknown := s/assign register_known = request_addr <= ADDR_PEAK;/assign register_known = request_addr <= ADDR_EPOCH;/
UNIT_FAULT_FILE_peak-early := lane_regs.sv
UNIT_FAULT_EDIT_peak-early := s/ADDR_PEAK: register_value = {14'd0, peak};/ADDR_PEAK: register_value = {14'd0, peak_load ? peak_value : peak};/
UNIT_FAULT_FILE_moved-unset := lane_regs.sv
UNIT_FAULT_EDIT_moved-unset := s/assign event_set = {epoch_step, weak_event/assign event_set = {1'b0, weak_event/
UNIT_FAULT_FILE_equalizer-rounding := tone_equalizer.sv
UNIT_FAULT_EDIT_equalizer-rounding := s/33'sd16384 : 33'sd131072;/33'sd16384 : 33'sd65536;/
UNIT_FAULT_FILE_realign-unsigned := realign.sv
UNIT_FAULT_EDIT_realign-unsigned := s/assign change_delta = {start_delta\[7\], start_delta};/assign change_delta = {1'b0, start_delta};/
UNIT_FAULT_FILE_status-held-while-pending := lane_regs.sv
UNIT_FAULT_EDIT_status-held-while-pending := s/    if (rotate_finish) begin/    if (1'b0) begin/
UNIT_FAULT_FILE_stop-keeps-unused := realign.sv
UNIT_FAULT_EDIT_stop-keeps-unused := s/assign unused_at_end = .*;/assign unused_at_end = 1'b0;/;s/assign drop = run_start | .*;/assign drop = run_start;/
UNIT_FAULT_FILE_start-keeps-kept := realign.sv
UNIT_FAULT_EDIT_start-keeps-kept := s/assign drop = run_start | (pending/assign drop = (pending/

UNIT_FAULTS_top := id-revision tie-reversed half-free-filling merge-first-flag
UNIT_FAULT_FILE_id-revision := pkt_decoder.sv
UNIT_FAULT_EDIT_id-revision := s/32'h5354_0102/32'h5354_0101/
UNIT_FAULT_FILE_tie-reversed := fft_arbiter.sv
UNIT_FAULT_EDIT_tie-reversed := s/older\[i\]\[j\] <= (i < j);/older[i][j] <= (i > j);/
UNIT_FAULT_FILE_half-free-filling := tone_reorder.sv
UNIT_FAULT_EDIT_half-free-filling := s/assign half_free = filling ? ~full\[~write_half\] : ~full\[write_half\];/assign half_free = ~full[write_half];/
UNIT_FAULT_FILE_merge-first-flag := tone_merge.sv
UNIT_FAULT_EDIT_merge-first-flag := s/pair_beat\[lane\]\[54\] <= port_index\[lane\]\[7:1\] == 7'd0;/pair_beat[lane][54] <= port_index[lane][7:1] == 7'd1;/

# As for the search, a fault counts as caught only by a kind of failure line
# that the run on rtl/ with the same seed does not show.
$(addsuffix -reference,$(addprefix unit-,$(UNIT_BENCHES))): unit-%-reference:
	@work=$(UNIT_DIR)/$*_faults/reference; rm -rf $$work; mkdir -p $$work; \
	echo "unit-$*-faults: reference run on $(UNIT_RTL_$*)"; \
	$(call unit_build,$*,$$work,$(UNIT_RTL_$*)); \
	$(call unit_run,$$work,1,run); \
	if [ "$$(cat $$work/run.status)" != 0 ]; then echo "unit-$*-faults: note, the reference run fails:"; head -5 $$work/run.kinds; fi

# Plant one fault of BENCH and run seed 1: $(call unit_fault,BENCH,FAULT)
unit_fault = work=$(UNIT_DIR)/$(1)_faults/$(2); rm -rf $$work; mkdir -p $$work/rtl; \
	cp $(UNIT_RTL_$(1)) $$work/rtl/; \
	sed -i -e "$(UNIT_FAULT_EDIT_$(2))" $$work/rtl/$(UNIT_FAULT_FILE_$(2)); \
	if cmp -s rtl/$(UNIT_FAULT_FILE_$(2)) $$work/rtl/$(UNIT_FAULT_FILE_$(2)); then \
	  echo "unit-$(1)-faults: $(2): FAIL, the edit changed nothing in $(UNIT_FAULT_FILE_$(2))"; exit 1; \
	fi; \
	echo "unit-$(1)-faults: $(2): $(UNIT_FAULT_FILE_$(2)) edited with $(UNIT_FAULT_EDIT_$(2))"; \
	$(call unit_build,$(1),$$work,$(addprefix $$work/rtl/,$(notdir $(UNIT_RTL_$(1))))); \
	$(call unit_run,$$work,1,run); \
	added=$$(comm -13 $(UNIT_DIR)/$(1)_faults/reference/run.kinds $$work/run.kinds); \
	if [ "$$(cat $$work/run.status)" = 0 ] || [ -z "$$added" ]; then \
	  tail -3 $$work/run.log; echo "unit-$(1)-faults: $(2): FAIL, the bench did not fail on the fault"; exit 1; \
	fi; \
	echo "$$added" | head -3; \
	echo "unit-$(1)-faults: $(2): PASS, the bench failed on it"

unit-timing-faults: $(addprefix unit-timing-fault-,$(UNIT_FAULTS_timing))
$(addprefix unit-timing-fault-,$(UNIT_FAULTS_timing)): unit-timing-fault-%: unit-timing-reference
	@$(call unit_fault,timing,$*)

unit-tone-side-faults: $(addprefix unit-tone-side-fault-,$(UNIT_FAULTS_tone-side))
$(addprefix unit-tone-side-fault-,$(UNIT_FAULTS_tone-side)): unit-tone-side-fault-%: unit-tone-side-reference
	@$(call unit_fault,tone-side,$*)

unit-top-faults: $(addprefix unit-top-fault-,$(UNIT_FAULTS_top))
$(addprefix unit-top-fault-,$(UNIT_FAULTS_top)): unit-top-fault-%: unit-top-reference
	@$(call unit_fault,top,$*)

# Every unit bench and every planted fault, each step timed. A failing step
# does not stop the others, and the target fails if any step failed.
UNIT_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) THREADS=$(THREADS)

.PHONY: unit unit-faults
unit unit-faults:
	@failed=""; \
	for step in $(if $(filter unit,$@),unit-search $(addprefix unit-,$(UNIT_BENCHES)),unit-search-faults $(addsuffix -faults,$(addprefix unit-,$(UNIT_BENCHES)))); do \
	  start=$$(date +%s%N); \
	  $(UNIT_MAKE) $$step || failed="$$failed $$step"; \
	  echo "$@: $$step took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL:$$failed"; exit 1; fi; \
	echo "$@: PASS"
