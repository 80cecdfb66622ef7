# ECO 2 bench faults: the patched lane and top benches pass on the patched
# RTL and fail on release 1.3's RTL and on a copy with EVENTS.moved's set and
# clear swapped

ECO2_BENCH_FAULTS := $(ECO2)/bench_faults
ECO2_BENCH_SRC ?= $(ECO2_SRC)
ECO2_BENCH_CPUS ?= 0-2
ECO2_BENCH_THREADS ?= 3
ECO2_BENCH_LIMIT_S ?= 120
ECO2_BENCH_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# runs that show the change, separated by commas
ECO2_LANE_FAULT_RUNS ?= +test=epoch +seed=5,+test=lock +seed=1
ECO2_TOP_FAULT_RUNS ?= +test=search +seed=11,+test=registers +seed=7

# RTL of each copy
ECO2_FAULT_COPIES := patched unpatched swapped

# The swapped copy sets EVENTS.moved on a write of 1 to bit 3 and clears it
# at the EPOCH step
ECO2_SWAP_SET := s/assign event_set = {epoch_step, /assign event_set = {write_events \& request_data[3], /
ECO2_SWAP_CLEAR := s/assign event_clear = write_events ? request_data\[3:0\] : 4.b0000;/assign event_clear = {epoch_step, write_events ? request_data[2:0] : 3'b000};/

.PHONY: eco2-bench-faults
eco2-bench-faults:
	@for dir in $(ECO1_SRC)/rtl $(ECO2_SRC)/rtl $(ECO2_BENCH_SRC)/tb; do \
	  test -d $$dir || { echo "eco2 bench faults: FAIL, cannot run: no $$dir"; exit 1; }; \
	done

	@# copy release 1.3's RTL, and the patched RTL with set and clear swapped
	rm -rf $(ECO2_BENCH_FAULTS)/unpatched/rtl $(ECO2_BENCH_FAULTS)/swapped/rtl
	mkdir -p $(ECO2_BENCH_FAULTS)/unpatched $(ECO2_BENCH_FAULTS)/swapped
	cp -r $(ECO1_SRC)/rtl $(ECO2_BENCH_FAULTS)/unpatched/rtl
	cp -r $(ECO2_SRC)/rtl $(ECO2_BENCH_FAULTS)/swapped/rtl
	sed -i -e "$(ECO2_SWAP_SET)" -e "$(ECO2_SWAP_CLEAR)" $(ECO2_BENCH_FAULTS)/swapped/rtl/lane_regs.sv
	@grep -q 'event_set = {write_events & request_data\[3\]' $(ECO2_BENCH_FAULTS)/swapped/rtl/lane_regs.sv \
	  && grep -q 'event_clear = {epoch_step, ' $(ECO2_BENCH_FAULTS)/swapped/rtl/lane_regs.sv \
	  || { echo "eco2 bench faults: FAIL, set and clear were not swapped in the copy"; exit 1; }

	@set -u; status=0; \
	for level in str_lane str_top; do \
	  runs="$(ECO2_LANE_FAULT_RUNS)"; \
	  [ $$level = str_top ] && runs="$(ECO2_TOP_FAULT_RUNS)"; \
	  macros="$(ECO2_BENCH_KIT)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(ECO2_BENCH_KIT)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(ECO2_BENCH_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	  [ $$level = str_top ] && macros="$$macros $(ECO2_BENCH_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(ECO2_BENCH_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; \
	  for copy in $(ECO2_FAULT_COPIES); do \
	    rtl=$(ECO2_BENCH_FAULTS)/$$copy/rtl; \
	    [ $$copy = patched ] && rtl=$(ECO2_SRC)/rtl; \
	    work=$(ECO2_BENCH_FAULTS)/$$copy/$$level; \
	    rm -rf $$work; mkdir -p $$work; \
	    files="tb/clock_watch/sg13g2_slgcp_1.sv $$macros"; \
	    for name in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/eco2/$$level.json); do \
	      files="$$files $$rtl/$$(basename $$name)"; \
	    done; \
	    files="$$files $(ECO2_BENCH_SRC)/model/str_model_pkg.sv $(ECO2_BENCH_SRC)/tb/$${level}_tb.sv"; \
	    echo "eco2 bench faults: building the $$level bench on the $$copy RTL"; \
	    if ! THREADS=$(ECO2_BENCH_THREADS) taskset -c $(ECO2_BENCH_CPUS) $(SIM_BENCH) $$work/obj $${level}_tb $$files > $$work/build.log 2>&1 \
	       || [ ! -x $$work/obj/bench ]; then \
	      echo "eco2 bench faults: FAIL, the $$level bench did not build on the $$copy RTL, see $$work/build.log"; status=1; continue; \
	    fi; \
	    failed=0; number=0; \
	    while IFS= read -r args; do \
	      number=$$((number + 1)); \
	      log=$$work/run$$number.log; \
	      timeout $(ECO2_BENCH_LIMIT_S) taskset -c $(ECO2_BENCH_CPUS) $$work/obj/bench $$args +period_ns=7.5 > $$log 2>&1; \
	      code=$$?; \
	      if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        echo "eco2 bench faults: $$copy $$level $$args: pass"; \
	      else \
	        failed=$$((failed + 1)); \
	        echo "eco2 bench faults: $$copy $$level $$args: fail, $$(grep -m 1 'MISS\|ERROR\|BENCH FAIL\|%Error' $$log)"; \
	      fi; \
	    done < <(echo "$$runs" | tr ',' '\n'); \
	    if [ $$copy = patched ] && [ $$failed -ne 0 ]; then \
	      echo "eco2 bench faults: FAIL, $$failed runs of the $$level bench fail on the patched RTL"; status=1; \
	    elif [ $$copy != patched ] && [ $$failed -eq 0 ]; then \
	      echo "eco2 bench faults: FAIL, the $$level bench passes on the $$copy RTL"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco2 bench faults: FAIL"; exit 1; fi; \
	echo "eco2 bench faults: PASS, both benches pass on the patched RTL and fail on the unpatched and swapped copies"
