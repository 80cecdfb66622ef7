# ECO 2 figures of each level against release 1.3

ECO2 ?= build/eco2
ECO2_CHECK_CPUS ?= 0-3
ECO2_FIGURES_OUT ?= $(ECO2)/checks/figures
ECO2_FIGURES_START ?= $(SPARES)/pnr
ECO2_FIGURES_FINAL ?= $(ECO2)/pnr
ECO2_FIGURES_LANE_VIEW ?= $(ECO2_FIGURES_FINAL)/str_lane/str_lane_slow.lib
ECO2_FIGURES_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Spares that the change used, as names or patterns. Left empty, the spare
# report takes the list that the figures found, so a spare that the change
# touched by mistake passes there and shows only in the figures. Give the
# change's own list to have the spare report judge it.
ECO2_LANE_SPARES ?=
ECO2_TOP_SPARES ?=

# The spare report of spares.mk, on the final layouts
eco2-figures-lane eco2-figures-top eco2-figures: SPARE_REPORT_OUT = $(ECO2_FIGURES_OUT)/spare_report
eco2-figures-lane eco2-figures-top eco2-figures: SPARE_REPORT_LANE_VIEW = $(ECO2_FIGURES_LANE_VIEW)
eco2-figures-lane eco2-figures-top eco2-figures: SPARES_CHECK_CPUS = $(ECO2_CHECK_CPUS)

# $(call eco2_figures,LEVEL,SPARES): figures, routing by layer and spare
# report of one level, with one result line
eco2_figures = out=$(ECO2_FIGURES_OUT); start=$(ECO2_FIGURES_START)/$(1); final=$(ECO2_FIGURES_FINAL)/$(1); \
	mkdir -p $$out; rm -f $$out/$(1).rpt $$out/$(1).used $$out/$(1).layers.rpt; failed=""; \
	FLOW_ROOT=$(FLOW_ROOT) FIGURES_LEVEL=$(1) FIGURES_START=$$start/final.odb FIGURES_FINAL=$$final/final.odb \
	  FIGURES_SDC=$$final/final_func.sdc FIGURES_SPEF_SLOW=$$final/$(1)_slow.spef FIGURES_SPEF_FAST=$$final/$(1)_fast.spef \
	  FIGURES_LANE_LIBERTY=$(ECO2_FIGURES_LANE_VIEW) FIGURES_THREADS=$(THREADS) FIGURES_OUTPUT=$$out/$(1).rpt \
	  taskset -c $(ECO2_CHECK_CPUS) $(PNR_TOOL) -exit scripts/eco_figures.tcl > $$out/$(1).log 2>&1 || failed="$$failed figures"; \
	taskset -c $(ECO2_CHECK_CPUS) python3 scripts/eco_layers.py $$start/final.def $$final/final.def \
	  --lef $(ECO2_FIGURES_TECH_LEF) --output $$out/$(1).layers.rpt > $$out/$(1).layers.log 2>&1 || failed="$$failed layers"; \
	used="$(2)"; \
	if [ -z "$$used" ] && [ -f $$out/$(1).used ]; then used=$$(cat $$out/$(1).used); fi; \
	export SPARE_USED="$$used"; \
	($(call spare_report,$(1),$$final,$$final/$(1)_slow.spef)) > $$out/$(1).spare_report.log 2>&1 || failed="$$failed spare-report"; \
	if [ -n "$$failed" ]; then \
	  echo "eco2 figures $(1): FAIL:$$failed, see $$out/$(1).log, $(1).layers.log and $(1).spare_report.log" | tee $$out/$(1).result; \
	  exit 1; \
	fi; \
	summary=$$(sed -n 's/^total: //p' $$out/$(1).rpt); \
	echo "eco2 figures $(1): PASS, $$summary, report $$out/$(1).rpt" | tee $$out/$(1).result

.PHONY: eco2-figures eco2-figures-lane eco2-figures-top
eco2-figures-lane:
	@$(call eco2_figures,str_lane,$(ECO2_LANE_SPARES))

eco2-figures-top:
	@$(call eco2_figures,str_top,$(ECO2_TOP_SPARES))

eco2-figures:
	@failed=""; \
	($(call eco2_figures,str_lane,$(ECO2_LANE_SPARES))) > /dev/null || failed="$$failed str_lane"; \
	($(call eco2_figures,str_top,$(ECO2_TOP_SPARES))) > /dev/null || failed="$$failed str_top"; \
	if [ -n "$$failed" ]; then \
	  echo "eco2 figures: FAIL:$$failed, see $(ECO2_FIGURES_OUT)/*.result"; exit 1; \
	fi; \
	echo "eco2 figures: PASS, str_lane and str_top, see $(ECO2_FIGURES_OUT)/*.result"
