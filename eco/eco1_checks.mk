# Project checks of ECO 1

ifndef ECO1_CHECKS_MK
ECO1_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

# Each check writes below build/eco1/checks and reads the ECO'd layouts where
# they stand: a check never rebuilds a layout, and fails if an input is missing.
ECO1_CHECKS ?= $(ECO1)/checks

# the layouts that the checks read; a later release on these databases
# runs the same checks on its own
CHECK_LANE ?= $(ECO1_LANE)
CHECK_TOP ?= $(ECO1_TOP)
CHECK_RESULTS ?= $(ECO1)/pnr
CHECK_LABEL ?= eco1

# the patched RTL and benches that the reset check and the clock watch read
CHECK_SRC ?= $(ECO1_SRC)
CHECK_LANE_DESIGN ?= $(ECO1_LANE_DESIGN)
CHECK_TOP_DESIGN ?= $(ECO1_TOP_DESIGN)

# the ECO's own sign-off runs, whose netlists and parasitics flat timing reads
ECO1_SIGNOFF_LANE_RUN ?= build/signoff/str_lane_eco1
ECO1_SIGNOFF_TOP_RUN ?= build/signoff/str_top_eco1

# cores of the checks
ECO1_CHECK_CPUS ?= 0-3

# release 1.1's trunk plan, which the ECO left as it was
ECO1_REPORT_PLAN ?= build/pnr/str_top/reports/clock_plan.rst

# release recipes, run on the ECO's files; -o keeps make from remaking those
ECO1_RELEASE_MAKE = taskset -c $(ECO1_CHECK_CPUS) $(MAKE) --no-print-directory -f Makefile \
	$(addprefix -o ,$(ECO1_LAYOUT_FILES) $(ECO1_REPORT_PLAN)) THREADS=$(THREADS)
ECO1_LAYOUT_FILES = $(addprefix $(CHECK_LANE)/,final.v final.def str_lane_slow.spef str_lane.lef str_lane_slow.lib str_lane_fast.lib) \
	$(addprefix $(CHECK_TOP)/,final.v final.def final.spef)

# $(call eco1_require,CHECK,FILES)
eco1_require = for file in $(2); do \
	  test -f $$file || { echo "$(1): FAIL, cannot run: no $$file"; exit 1; }; \
	done

# $(call eco1_log,CHECK_DIR), the output of a recipe kept in its folder
eco1_log = 2>&1 | tee $(1)/check.log

# Scan shift
.PHONY: eco1-scan-shift
eco1-scan-shift:
	@echo "$(CHECK_LABEL) scan shift: $(CHECK_LANE)/final.v and $(CHECK_TOP)/final.v"
	@$(call eco1_require,$(CHECK_LABEL) scan shift,$(CHECK_LANE)/final.v $(CHECK_TOP)/final.v)
	@mkdir -p $(ECO1_CHECKS)/scan_shift
	@$(ECO1_RELEASE_MAKE) scan-shift SCAN_SHIFT_OUT=$(ECO1_CHECKS)/scan_shift \
	  LANE_FINAL_NETLIST=$(CHECK_LANE)/final.v TOP_FINAL_NETLIST=$(CHECK_TOP)/final.v $(call eco1_log,$(ECO1_CHECKS)/scan_shift)

# Flat timing and views against flat
ECO1_FLAT_INPUTS = $(addprefix $(ECO1_SIGNOFF_TOP_RUN)/,layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef) \
	$(addprefix $(ECO1_SIGNOFF_LANE_RUN)/,layout/final.v parasitics/slow_1p08V_125C.spef parasitics/fast_1p32V_m40C.spef)
ECO1_FLAT_RUNS = SIGNOFF_TOP_RUN=$(ECO1_SIGNOFF_TOP_RUN) SIGNOFF_LANE_RUN=$(ECO1_SIGNOFF_LANE_RUN)

.PHONY: eco1-flat-timing eco1-views-vs-flat
eco1-flat-timing:
	@echo "$(CHECK_LABEL) flat timing: sign-off runs $(ECO1_SIGNOFF_TOP_RUN) and $(ECO1_SIGNOFF_LANE_RUN)"
	@$(call eco1_require,$(CHECK_LABEL) flat timing,$(ECO1_FLAT_INPUTS))
	@mkdir -p $(ECO1_CHECKS)/flat_timing
	@$(ECO1_RELEASE_MAKE) flat-timing $(ECO1_FLAT_RUNS) FLAT_TIMING_OUT=$(ECO1_CHECKS)/flat_timing \
	  $(call eco1_log,$(ECO1_CHECKS)/flat_timing)

eco1-views-vs-flat:
	@echo "$(CHECK_LABEL) views against flat: views of $(CHECK_LANE), sign-off runs $(ECO1_SIGNOFF_TOP_RUN) and $(ECO1_SIGNOFF_LANE_RUN)"
	@$(call eco1_require,$(CHECK_LABEL) views against flat,$(ECO1_FLAT_INPUTS) $(addprefix $(CHECK_LANE)/,str_lane.lef str_lane_slow.lib str_lane_fast.lib))
	@mkdir -p $(ECO1_CHECKS)/views_vs_flat
	@$(ECO1_RELEASE_MAKE) views-vs-flat $(ECO1_FLAT_RUNS) VIEWS_VS_FLAT_OUT=$(ECO1_CHECKS)/views_vs_flat \
	  VIEWS_LANE=$(CHECK_LANE) $(call eco1_log,$(ECO1_CHECKS)/views_vs_flat)

# Utilization, the start and placement being release 1.1's
.PHONY: eco1-utilization
eco1-utilization:
	@echo "$(CHECK_LABEL) utilization: final stages from $(CHECK_RESULTS), start and placement from build/pnr"
	@$(call eco1_require,$(CHECK_LABEL) utilization,$(CHECK_LANE)/final.odb $(CHECK_TOP)/final.odb)
	@mkdir -p $(ECO1_CHECKS)/utilization
	@UTIL_FINAL_RESULTS=$(CHECK_RESULTS) $(ECO1_RELEASE_MAKE) utilization \
	  LANE_FINAL_DEF=$(CHECK_LANE)/final.def TOP_FINAL_DEF=$(CHECK_TOP)/final.def $(call eco1_log,$(ECO1_CHECKS)/utilization)

# Reset check and gated clocks on the patched RTL and benches
.PHONY: eco1-reset-xcheck eco1-clock-watch
eco1-reset-xcheck:
	@$(call eco1_require,$(CHECK_LABEL) reset check,$(CHECK_SRC)/applied $(CHECK_TOP_DESIGN) $(CHECK_SRC)/tb/reset_xcheck_tb.sv)
	@mkdir -p $(ECO1_CHECKS)/reset_xcheck
	@RESET_XCHECK_DESIGN=$(CHECK_TOP_DESIGN) RESET_XCHECK_BENCH=$(CHECK_SRC)/tb/reset_xcheck_tb.sv \
	  RESET_XCHECK_OUT=$(ECO1_CHECKS)/reset_xcheck SIM_FOUR_STATE="$(SIM_FOUR_STATE)" \
	  taskset -c $(ECO1_CHECK_CPUS) bash scripts/reset_xcheck.sh $(CHECK_SRC)/rtl $(call eco1_log,$(ECO1_CHECKS)/reset_xcheck)

eco1-clock-watch:
	@$(call eco1_require,$(CHECK_LABEL) clock watch,$(CHECK_SRC)/applied $(CHECK_LANE_DESIGN) $(CHECK_TOP_DESIGN))
	@mkdir -p $(ECO1_CHECKS)/clock_watch
	@(status=0; for level in str_lane str_top; do \
	  CLOCK_WATCH_DESIGNS=$(patsubst %/,%,$(dir $(CHECK_LANE_DESIGN))) CLOCK_WATCH_TB=$(CHECK_SRC)/tb/clock_watch \
	  CLOCK_WATCH_DIR=$(ECO1_CHECKS)/clock_watch SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) \
	    taskset -c $(ECO1_CHECK_CPUS) bash scripts/clock_watch.sh $$level $(CHECK_SRC)/rtl || status=1; \
	done; exit $$status) $(call eco1_log,$(ECO1_CHECKS)/clock_watch)

# Clock report of the ECO'd top with the ECO'd lanes
.PHONY: eco1-clock-report
eco1-clock-report:
	@echo "$(CHECK_LABEL) clock report: $(CHECK_TOP) with $(CHECK_LANE), plan $(ECO1_REPORT_PLAN)"
	@$(call eco1_require,$(CHECK_LABEL) clock report,$(addprefix $(CHECK_TOP)/,final.v final.spef) \
	  $(addprefix $(CHECK_LANE)/,final.v str_lane_slow.spef) $(ECO1_REPORT_PLAN))
	@mkdir -p $(ECO1_CHECKS)/clock_report
	@$(ECO1_RELEASE_MAKE) clock-report TOP_CPUS=$(ECO1_CHECK_CPUS) REPORT_OUT=$(ECO1_CHECKS)/clock_report \
	  REPORT_TOP_VIEWS="$(CHECK_TOP)/final.v $(CHECK_TOP)/final.spef" \
	  REPORT_LANE_VIEWS="$(CHECK_LANE)/final.v $(CHECK_LANE)/str_lane_slow.spef" \
	  REPORT_PLAN=$(ECO1_REPORT_PLAN) REPORT_COMPANION=$(ECO1_CHECKS)/clock_report/clock_plan_built.rst \
	  $(call eco1_log,$(ECO1_CHECKS)/clock_report)

# All of them; every check runs, and the run fails if any failed
ECO1_SIGNOFF_SCRIPTS := eco1-scan-shift eco1-flat-timing eco1-views-vs-flat eco1-utilization \
	eco1-reset-xcheck eco1-clock-watch eco1-clock-report
.PHONY: eco1-signoff-scripts
eco1-signoff-scripts:
	@mkdir -p $(ECO1_CHECKS)
	@failed=""; \
	for step in $(ECO1_SIGNOFF_SCRIPTS); do \
	  echo "$(CHECK_LABEL) signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory -f Makefile -f $(ECO1_CHECKS_MK) $$step; then failed="$$failed $$step"; echo "$(CHECK_LABEL) signoff: $$step FAILED"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(CHECK_LABEL) signoff scripts: FAIL:$$failed" | tee $(ECO1_CHECKS)/result; exit 1; fi; \
	echo "$(CHECK_LABEL) signoff scripts: PASS: $(ECO1_SIGNOFF_SCRIPTS)" | tee $(ECO1_CHECKS)/result

endif
