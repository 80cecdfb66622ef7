# Project checks of ECO 2 on the layouts of release 1.4

ECO2_CHECKS := $(ECO2)/checks
ECO2_CHECK_CPUS ?= 0-3

# Scan chains of release 1.3 against release 1.4, which must be the same
.PHONY: eco2-scan-order
eco2-scan-order:
	@mkdir -p $(ECO2_CHECKS)/scan_order
	@status=0; \
	python3 scripts/scan_order.py $(SPARES_LANE)/final.v $(ECO2_LANE)/final.v --top str_lane \
	  --output $(ECO2_CHECKS)/scan_order/str_lane.rpt || status=1; \
	python3 scripts/scan_order.py $(SPARES_TOP)/final.v $(ECO2_TOP)/final.v --top str_top --macro str_lane \
	  --output $(ECO2_CHECKS)/scan_order/str_top.rpt || status=1; \
	exit $$status

# The top views at the reset pins against flat timing, at every corner
.PHONY: eco2-reset-pins
eco2-reset-pins:
	@echo "eco2 reset pins: views of $(ECO2_TOP) against flat"
	@mkdir -p $(ECO2_CHECKS)/reset_pins
	FLAT_TOOL="taskset -c $(ECO2_CHECK_CPUS) $(PNR_TOOL) -exit" FLAT_THREADS=$(THREADS) FLAT_SECTIONS=reset-pins \
	FLAT_OUT=$(ECO2_CHECKS)/reset_pins FLAT_TOP_VIEWS=$(ECO2_TOP) FLAT_RESET_CORNERS="$(TOP_CORNERS)" \
	FLAT_TOP_NETLIST=$(ECO2_TOP)/final.v FLAT_BLOCK_NETLIST=$(ECO2_LANE)/final.v \
	FLAT_TOP_SPEF_SLOW=$(ECO2_TOP)/str_top_slow.spef FLAT_TOP_SPEF_TYP=$(ECO2_TOP)/str_top_typ.spef \
	FLAT_TOP_SPEF_FAST=$(ECO2_TOP)/str_top_fast.spef FLAT_BLOCK_SPEF_SLOW=$(ECO2_LANE)/str_lane_slow.spef \
	FLAT_BLOCK_SPEF_TYP=$(ECO2_LANE)/str_lane_typ.spef FLAT_BLOCK_SPEF_FAST=$(ECO2_LANE)/str_lane_fast.spef \
	  bash scripts/views_vs_flat.sh 2>&1 | tee $(ECO2_CHECKS)/reset_pins/check.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.3's checks on the new layouts and the patched RTL, then the
# chain order, the reset pins and the change's own figures
.PHONY: eco2-signoff-scripts
eco2-signoff-scripts:
	@mkdir -p $(ECO2_CHECKS)
	@failed=""; \
	if ! $(MAKE) --no-print-directory -f Makefile eco1-signoff-scripts CHECK_LANE=$(ECO2_LANE) CHECK_TOP=$(ECO2_TOP) \
	  CHECK_RESULTS=$(ECO2)/pnr CHECK_LABEL=eco2 ECO1_CHECKS=$(ECO2_CHECKS) ECO1_CHECK_CPUS=$(ECO2_CHECK_CPUS) \
	  CHECK_SRC=$(ECO2_SRC) CHECK_LANE_DESIGN=$(ECO2_LANE_DESIGN) CHECK_TOP_DESIGN=$(ECO2_TOP_DESIGN) \
	  ECO1_SIGNOFF_LANE_RUN=build/signoff/str_lane_eco2 ECO1_SIGNOFF_TOP_RUN=build/signoff/str_top_eco2; then \
	  failed="$$failed release-1.3-checks"; fi; \
	for step in eco2-scan-order eco2-reset-pins eco2-figures; do \
	  echo "eco2 signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; echo "eco2 signoff: $$step FAILED"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2 signoff scripts: FAIL:$$failed" | tee $(ECO2_CHECKS)/result.all; exit 1; fi; \
	echo "eco2 signoff scripts: PASS: release 1.3's checks, eco2-scan-order, eco2-reset-pins, eco2-figures" | tee $(ECO2_CHECKS)/result.all

# Sign-off checks of the ECO 2 configurations that CI runs at every landing
.PHONY: check-eco2-lane check-eco2-top
check-eco2-lane: $(ECO2_SRC)/applied
	signoff run signoff/str_lane_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-str_lane_eco2

check-eco2-top: $(ECO2_SRC)/applied
	signoff run signoff/str_top_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-str_top_eco2

# Picture of the lane's used register cluster and the change's new wires
.PHONY: eco2-picture
eco2-picture: $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.def scripts/eco_picture.py
	$(PYTHON_KLAYOUT) scripts/eco_picture.py $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.def \
	  $(ECO2_LANE)/reports/eco2_rewire.rpt runs/eco2_lane.png 640
