# Project checks of the final layouts

ifndef FINAL_CHECKS_MK
FINAL_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# Each check writes below build/checks and reads the final layouts, with the
# spare cells, where they stand: a check never rebuilds a layout, and fails
# if an input is missing.
FINAL_CHECKS ?= build/checks

# the layouts that the checks read
CHECK_LANE ?= $(SPARES_LANE)
CHECK_TOP ?= $(SPARES_TOP)
CHECK_RESULTS ?= $(SPARES)/pnr
CHECK_LABEL ?= final

# the RTL and benches that the reset check and the clock watch read
CHECK_SRC ?= .
CHECK_LANE_DESIGN ?= $(LANE_DESIGN)
CHECK_TOP_DESIGN ?= $(TOP_DESIGN)

# the sign-off runs, whose netlists and parasitics flat timing reads
CHECK_SIGNOFF_LANE_RUN ?= build/signoff/str_lane
CHECK_SIGNOFF_TOP_RUN ?= build/signoff/str_top

# cores of the checks
CHECK_CPUS ?= 0-3

# the trunk plan written at floorplan
CHECK_REPORT_PLAN ?= build/pnr/str_top/reports/clock_plan.rst

# the checks' recipes, run on the final files; -o keeps make from remaking those
CHECK_RELEASE_MAKE = taskset -c $(CHECK_CPUS) $(MAKE) --no-print-directory -f Makefile \
	$(addprefix -o ,$(CHECK_LAYOUT_FILES) $(CHECK_REPORT_PLAN)) THREADS=$(THREADS)
CHECK_LAYOUT_FILES = $(addprefix $(CHECK_LANE)/,final.v final.def str_lane_slow.spef str_lane.lef str_lane_slow.lib str_lane_fast.lib) \
	$(addprefix $(CHECK_TOP)/,final.v final.def final.spef)

# $(call check_require,CHECK,FILES)
check_require = for file in $(2); do \
	  test -f $$file || { echo "$(1): FAIL, cannot run: no $$file"; exit 1; }; \
	done

# $(call check_log,CHECK_DIR), the output of a recipe kept in its folder
check_log = 2>&1 | tee $(1)/check.log

# Scan shift
.PHONY: final-scan-shift
final-scan-shift:
	@echo "$(CHECK_LABEL) scan shift: $(CHECK_LANE)/final.v and $(CHECK_TOP)/final.v"
	@$(call check_require,$(CHECK_LABEL) scan shift,$(CHECK_LANE)/final.v $(CHECK_TOP)/final.v)
	@mkdir -p $(FINAL_CHECKS)/scan_shift
	@$(CHECK_RELEASE_MAKE) scan-shift SCAN_SHIFT_OUT=$(FINAL_CHECKS)/scan_shift \
	  LANE_FINAL_NETLIST=$(CHECK_LANE)/final.v TOP_FINAL_NETLIST=$(CHECK_TOP)/final.v $(call check_log,$(FINAL_CHECKS)/scan_shift)

# Flat timing and views against flat
CHECK_FLAT_INPUTS = $(addprefix $(CHECK_SIGNOFF_TOP_RUN)/,layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef) \
	$(addprefix $(CHECK_SIGNOFF_LANE_RUN)/,layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef)
CHECK_FLAT_RUNS = SIGNOFF_TOP_RUN=$(CHECK_SIGNOFF_TOP_RUN) SIGNOFF_LANE_RUN=$(CHECK_SIGNOFF_LANE_RUN)

.PHONY: final-flat-timing final-views-vs-flat
final-flat-timing:
	@echo "$(CHECK_LABEL) flat timing: sign-off runs $(CHECK_SIGNOFF_TOP_RUN) and $(CHECK_SIGNOFF_LANE_RUN)"
	@$(call check_require,$(CHECK_LABEL) flat timing,$(CHECK_FLAT_INPUTS))
	@mkdir -p $(FINAL_CHECKS)/flat_timing
	@$(CHECK_RELEASE_MAKE) flat-timing $(CHECK_FLAT_RUNS) FLAT_TIMING_OUT=$(FINAL_CHECKS)/flat_timing \
	  $(call check_log,$(FINAL_CHECKS)/flat_timing)

final-views-vs-flat:
	@echo "$(CHECK_LABEL) views against flat: views of $(CHECK_LANE), sign-off runs $(CHECK_SIGNOFF_TOP_RUN) and $(CHECK_SIGNOFF_LANE_RUN)"
	@$(call check_require,$(CHECK_LABEL) views against flat,$(CHECK_FLAT_INPUTS) $(addprefix $(CHECK_LANE)/,str_lane.lef str_lane_slow.lib str_lane_fast.lib))
	@mkdir -p $(FINAL_CHECKS)/views_vs_flat
	@$(CHECK_RELEASE_MAKE) views-vs-flat $(CHECK_FLAT_RUNS) VIEWS_VS_FLAT_OUT=$(FINAL_CHECKS)/views_vs_flat \
	  VIEWS_LANE=$(CHECK_LANE) $(call check_log,$(FINAL_CHECKS)/views_vs_flat)

# Utilization, the start and placement from build/pnr
.PHONY: final-utilization
final-utilization:
	@echo "$(CHECK_LABEL) utilization: final stages from $(CHECK_RESULTS), start and placement from build/pnr"
	@$(call check_require,$(CHECK_LABEL) utilization,$(CHECK_LANE)/final.odb $(CHECK_TOP)/final.odb)
	@mkdir -p $(FINAL_CHECKS)/utilization
	@UTIL_FINAL_RESULTS=$(CHECK_RESULTS) $(CHECK_RELEASE_MAKE) utilization \
	  LANE_FINAL_DEF=$(CHECK_LANE)/final.def TOP_FINAL_DEF=$(CHECK_TOP)/final.def $(call check_log,$(FINAL_CHECKS)/utilization)

# Reset check and gated clocks on the RTL and benches
.PHONY: final-reset-xcheck final-clock-watch
final-reset-xcheck:
	@$(call check_require,$(CHECK_LABEL) reset check,$(CHECK_TOP_DESIGN) $(CHECK_SRC)/tb/reset_xcheck_tb.sv)
	@mkdir -p $(FINAL_CHECKS)/reset_xcheck
	@RESET_XCHECK_DESIGN=$(CHECK_TOP_DESIGN) RESET_XCHECK_BENCH=$(CHECK_SRC)/tb/reset_xcheck_tb.sv \
	  RESET_XCHECK_OUT=$(FINAL_CHECKS)/reset_xcheck SIM_FOUR_STATE="$(SIM_FOUR_STATE)" \
	  taskset -c $(CHECK_CPUS) bash scripts/reset_xcheck.sh $(CHECK_SRC)/rtl $(call check_log,$(FINAL_CHECKS)/reset_xcheck)

final-clock-watch:
	@$(call check_require,$(CHECK_LABEL) clock watch,$(CHECK_LANE_DESIGN) $(CHECK_TOP_DESIGN))
	@mkdir -p $(FINAL_CHECKS)/clock_watch
	@(status=0; for level in str_lane str_top; do \
	  CLOCK_WATCH_DESIGNS=$(patsubst %/,%,$(dir $(CHECK_LANE_DESIGN))) CLOCK_WATCH_TB=$(CHECK_SRC)/tb/clock_watch \
	  CLOCK_WATCH_DIR=$(FINAL_CHECKS)/clock_watch SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) \
	    taskset -c $(CHECK_CPUS) bash scripts/clock_watch.sh $$level $(CHECK_SRC)/rtl || status=1; \
	done; exit $$status) $(call check_log,$(FINAL_CHECKS)/clock_watch)

# Clock report of the final top with the final lanes
.PHONY: final-clock-report
final-clock-report:
	@echo "$(CHECK_LABEL) clock report: $(CHECK_TOP) with $(CHECK_LANE), plan $(CHECK_REPORT_PLAN)"
	@$(call check_require,$(CHECK_LABEL) clock report,$(addprefix $(CHECK_TOP)/,final.v final.spef) \
	  $(addprefix $(CHECK_LANE)/,final.v str_lane_slow.spef) $(CHECK_REPORT_PLAN))
	@mkdir -p $(FINAL_CHECKS)/clock_report
	@$(CHECK_RELEASE_MAKE) clock-report TOP_CPUS=$(CHECK_CPUS) REPORT_OUT=$(FINAL_CHECKS)/clock_report \
	  REPORT_TOP_VIEWS="$(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef" \
	  REPORT_LANE_VIEWS="$(CHECK_LANE)/final.v $(CHECK_LANE)/str_lane_slow.spef" \
	  REPORT_PLAN=$(CHECK_REPORT_PLAN) REPORT_COMPANION=$(FINAL_CHECKS)/clock_report/clock_plan_built.rst \
	  $(call check_log,$(FINAL_CHECKS)/clock_report)

# All of them; every check runs, and the run fails if any failed
CHECK_SIGNOFF_SCRIPTS := final-scan-shift final-flat-timing final-views-vs-flat final-utilization \
	final-reset-xcheck final-clock-watch final-clock-report spare-report spares-reset-pins
.PHONY: final-signoff-scripts
final-signoff-scripts:
	@mkdir -p $(FINAL_CHECKS)
	@failed=""; \
	for step in $(CHECK_SIGNOFF_SCRIPTS); do \
	  echo "$(CHECK_LABEL) signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory -f Makefile -f $(FINAL_CHECKS_MK) $$step; then failed="$$failed $$step"; echo "$(CHECK_LABEL) signoff: $$step FAILED"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(CHECK_LABEL) signoff scripts: FAIL:$$failed" | tee $(FINAL_CHECKS)/result; exit 1; fi; \
	echo "$(CHECK_LABEL) signoff scripts: PASS: $(CHECK_SIGNOFF_SCRIPTS)" | tee $(FINAL_CHECKS)/result

endif
