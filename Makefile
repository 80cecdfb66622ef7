# Kampot-STR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

THREADS ?= 4

# Installed kit and flow platforms
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# Sources of each level, as its design description lists them
LANE_DESIGN := designs/str_lane.json
TOP_DESIGN := designs/str_top.json
design_files = $(shell test -f $(1) && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL = $(call design_files,$(LANE_DESIGN))
TOP_RTL = $(call design_files,$(TOP_DESIGN))

LANE_SDC := constraints/str_lane.func.sdc constraints/str_lane.shift.sdc constraints/str_lane.sdc
TOP_SDC := constraints/str_top.func.sdc constraints/str_top.shift.sdc constraints/str_top.sdc

# Hand-off files between synthesis, the layout flow and sign-off
LANE_NETLIST := build/synth/str_lane/str_lane.v
LANE_STAGES := build/synth/str_lane/stages
TOP_NETLIST := build/synth/str_top/str_top.v
TOP_STAGES := build/synth/str_top/stages
LANE_PLACED_DEF := build/pnr/str_lane/placed.def
LANE_PLACED_NETLIST := build/pnr/str_lane/placed.v
LANE_FINAL_DEF := build/pnr/str_lane/final.def
LANE_GDS := build/pnr/str_lane/final.gds
LANE_LEF := build/pnr/str_lane/str_lane.lef
LANE_LIBS := build/pnr/str_lane/str_lane_slow.lib build/pnr/str_lane/str_lane_typ.lib build/pnr/str_lane/str_lane_fast.lib
TOP_FINAL_DEF := build/pnr/str_top/final.def
TOP_GDS := build/pnr/str_top/final.gds

# Write a stamp that changes only when the content of its inputs changes, so
# that a stage is rebuilt for new content and never for a new date
# $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; echo '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# Layout flow: placement, clock tree, routing and views of each level
-include flow/flow.mk

# Spare cells on the routed layouts of both levels, and the project's checks
# of the final layouts
include eco/spares.mk
include eco/checks.mk

# Unit benches
include tb/unit.mk

# Equivalence proofs of mutants that no port shows
include tests/proofs.mk


# The layout of each level starts from its synthesized netlist. The lane's
# outline also counts the top's cells, so the top is synthesized first.
build/pnr/str_lane/floorplan.key: $(LANE_NETLIST) $(TOP_NETLIST)
build/pnr/str_top/floorplan.key: $(TOP_NETLIST)

# Synthesis
.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

build/synth/str_lane/inputs.sha256: FORCE
	$(call content_stamp,$(LANE_DESIGN) $(LANE_RTL) $(LANE_SDC) tools/synth.tcl,str_lane)

$(LANE_NETLIST): build/synth/str_lane/inputs.sha256
	@echo "synth: str_lane"
	$(call synthesize,str_lane,$(@D),constraints/str_lane.func.sdc,$(LANE_RTL))

build/synth/str_top/inputs.sha256: FORCE
	$(call content_stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl,str_top)

$(TOP_NETLIST): build/synth/str_top/inputs.sha256
	@echo "synth: str_top"
	$(call synthesize,str_top,$(@D),constraints/str_top.func.sdc,$(TOP_RTL))

# Equivalence with the RTL
.PHONY: equiv-lane equiv-lane-synth equiv-top
equiv-lane: build/equiv/str_lane.pass
equiv-lane-synth: build/equiv/str_lane_synth.pass
equiv-top: build/equiv/str_top.pass

build/equiv/str_lane.sha256: FORCE
	$(call content_stamp,$(LANE_PLACED_NETLIST) $(LANE_NETLIST) $(LANE_RTL) tools/equiv.tcl,str_lane placed)

build/equiv/str_lane.pass: build/equiv/str_lane.sha256
	$(call prove_equal,str_lane,$(LANE_PLACED_NETLIST),$(LANE_STAGES),build/equiv/str_lane,$(LANE_RTL))
	touch $@

build/equiv/str_lane_synth.sha256: FORCE
	$(call content_stamp,$(LANE_NETLIST) $(LANE_RTL) tools/equiv.tcl,str_lane synth)

build/equiv/str_lane_synth.pass: build/equiv/str_lane_synth.sha256
	$(call prove_equal,str_lane,$(LANE_NETLIST),$(LANE_STAGES),build/equiv/str_lane_synth,$(LANE_RTL))
	touch $@

build/equiv/str_top.sha256: FORCE
	$(call content_stamp,$(TOP_NETLIST) $(TOP_RTL) tools/equiv.tcl,str_top synth)

build/equiv/str_top.pass: build/equiv/str_top.sha256
	$(call prove_equal,str_top,$(TOP_NETLIST),$(TOP_STAGES),build/equiv/str_top,$(TOP_RTL))
	touch $@

# Sign-off checks that CI runs at every landing
.PHONY: check-lane check-top early-lane early-top
check-lane:
	signoff run signoff/str_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-str_lane

check-top:
	signoff run signoff/str_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci-str_top

early-lane: $(LANE_PLACED_DEF)
	signoff run signoff/str_lane.toml --early $(LANE_PLACED_DEF) -j $(THREADS) --out build/signoff/early-str_lane

early-top: $(TOP_NETLIST)
	signoff run signoff/str_top.toml --early $(TOP_NETLIST) -j $(THREADS) --out build/signoff/early-str_top

# Gated clocks: both benches with the clock watches bound into the gate cells
# and SRAM macros, which the sign-off bench may not reach, and the same check
# on copies of the RTL with a clock gate's enable forced high
.PHONY: clock-watch clock-watch-faults
clock-watch:
	@status=0; for level in str_lane str_top; do \
	  SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) bash scripts/clock_watch.sh $$level || status=1; \
	done; exit $$status

clock-watch-faults:
	SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) bash scripts/clock_watch_faults.sh

# Planted faults that each level's bench must catch, each in the run that
# tests the broken case
.PHONY: bench-faults bench-faults-lane bench-faults-top
bench-faults:
	@status=0; $(MAKE) --no-print-directory bench-faults-lane || status=1; \
	$(MAKE) --no-print-directory bench-faults-top || status=1; exit $$status

bench-faults-lane:
	SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) bash scripts/bench_faults.sh str_lane tests/cases/bench_faults_str_lane.txt

bench-faults-top:
	SIM_BENCH="$(SIM_BENCH)" THREADS=$(THREADS) bash scripts/bench_faults.sh str_top tests/cases/bench_faults_str_top.txt

# Every CI step runs, and the run fails if any step failed. The steps run in
# three groups side by side on 15 cores. The lane's checks get the most,
# because its bench, with the stop and restart sweeps, takes longest.
CI_GROUP_lane := check-lane unit unit-faults bench-faults-lane
CI_GROUP_top := check-top bench-faults-top
CI_GROUP_layout := synth-lane synth-top $(LANE_PLACED_DEF) equiv-lane early-lane early-top check-floorplan clock-watch clock-watch-faults
CI_GROUPS := lane top layout
CI_THREADS_lane ?= 6
CI_THREADS_top ?= 5
CI_THREADS_layout ?= 4

.PHONY: ci $(addprefix ci-,$(CI_GROUPS))
$(addprefix ci-,$(CI_GROUPS)): ci-%:
	@mkdir -p build/ci; failed=""; \
	for step in $(CI_GROUP_$*); do \
	  echo "ci: $$step"; \
	  if ! $(MAKE) --no-print-directory -j1 $$step THREADS=$(CI_THREADS_$*); then failed="$$failed $$step"; echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$failed" > build/ci/$*.result

ci:
	@rm -rf build/ci
	@$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) --output-sync=target $(addprefix ci-,$(CI_GROUPS)); \
	failed=""; \
	for group in $(CI_GROUPS); do \
	  if [ -f build/ci/$$group.result ]; then failed="$$failed $$(cat build/ci/$$group.result)"; else failed="$$failed ci-$$group"; fi; \
	done; \
	if [ -n "$$(echo $$failed)" ]; then echo "CI FAIL: $$failed"; exit 1; fi; \
	echo "CI PASS: sign-off checks, lane placement, equivalence and early constraints of both levels"

# Full sign-off from a clean build: both levels to GDS with their hand-off
# views (the top's hold ECO included), the spare cells on both routed levels,
# each level's whole sign-off on the final layouts, then the project's own
# checks of those layouts, the equivalence of the netlists with spares and
# the trunk and floorplan reviews. The top's run follows the lane's, because
# its LVS takes the lane's inside as clean only from a finished lane run in
# which DRC and LVS passed on the same GDS. Layout stages pin their own
# threads; sign-off and the checks take SIGNOFF_JOBS and THREADS, fixed here
# so that the run repeats. Under the release bars each level's figures must
# lie within 2% of runs/signoff.csv, so a new layout is first signed off by
# make signoff-record, whose runs write that file, and the file committed.
# Sign-off's lock check compares the project with the locked copies beside
# the checkout. Earlier releases are signed off by make signoff in a
# checkout of their own commits.
SIGNOFF_JOBS ?= 14
SIGNOFF_FLAGS ?= --release
SIGNOFF_CHECKS ?= final-signoff-scripts spares-equiv reviews unit unit-faults bench-faults clock-watch-faults
.PHONY: signoff signoff-record signoff-lane signoff-top signoff-scripts
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

signoff:
	@mkdir -p build/signoff-run; start=$$(date +%s); \
	layouts=FAIL; lane=FAIL; top=FAIL; checks=FAIL; \
	if $(MAKE) --no-print-directory views THREADS=4 && $(MAKE) --no-print-directory spares-views THREADS=4; then layouts=PASS; fi; \
	if [ $$layouts = PASS ]; then \
	  signoff run signoff/str_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff-run/str_lane.log; \
	  lane=$$(grep -o '^SIGNOFF [A-Z]*' build/signoff-run/str_lane.log | tail -1 | cut -d' ' -f2); \
	  signoff run signoff/str_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff-run/str_top.log; \
	  top=$$(grep -o '^SIGNOFF [A-Z]*' build/signoff-run/str_top.log | tail -1 | cut -d' ' -f2); \
	  checks=PASS; for step in $(SIGNOFF_CHECKS); do \
	    echo "signoff checks: $$step"; \
	    $(MAKE) --no-print-directory $$step THREADS=4 || { checks=FAIL; echo "signoff checks: $$step FAILED"; }; \
	  done; \
	fi; \
	echo "SIGNOFF RUN: layouts $$layouts, str_lane $${lane:-FAIL}, str_top $${top:-FAIL}, project checks $$checks, $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$layouts = PASS && test "$$lane" = PASS && test "$$top" = PASS && test $$checks = PASS

signoff-lane: $(LANE_NETLIST) $(LANE_FINAL_DEF) $(LANE_GDS)
	signoff run signoff/str_lane.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_NETLIST) $(TOP_FINAL_DEF) $(TOP_GDS) $(LANE_LEF) $(LANE_LIBS)
	signoff run signoff/str_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The project's own sign-off scripts; flow/flow.mk adds the clock report
SIGNOFF_SCRIPTS += scan-shift flat-timing views-vs-flat utilization reset-xcheck clock-watch reviews
signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff scripts: FAIL:$$failed"; exit 1; fi; \
	echo "signoff scripts: PASS: $(SIGNOFF_SCRIPTS)"

# Scan shift through every chain of the stitched netlists. The lane alone is
# shifted with cfg_lane_en at 1, because its core reset takes that input in.
LANE_FINAL_NETLIST := build/pnr/str_lane/final.v
TOP_FINAL_NETLIST := build/pnr/str_top/final.v
SCAN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SHIFT_OUT ?= build/scan_shift
.PHONY: scan-shift flat-timing utilization
scan-shift: $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)
	@status=0; \
	SCAN_SIMULATOR="$(SIM_NETLIST)" SCAN_LIBERTY=$(SCAN_LIBERTY) tclsh scripts/scan_shift.tcl -hold cfg_lane_en=1 \
	  $(SCAN_SHIFT_OUT)/str_lane str_lane $(LANE_FINAL_NETLIST) || status=1; \
	SCAN_SIMULATOR="$(SIM_NETLIST)" SCAN_LIBERTY=$(SCAN_LIBERTY) tclsh scripts/scan_shift.tcl \
	  $(SCAN_SHIFT_OUT)/str_top str_top $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) || status=1; \
	exit $$status

# Flat timing of the top with every lane, on the netlists and parasitics of
# both levels' sign-off runs
SIGNOFF_OUT := build/signoff
SIGNOFF_TOP_RUN ?= $(SIGNOFF_OUT)/str_top
SIGNOFF_LANE_RUN ?= $(SIGNOFF_OUT)/str_lane
FLAT_INPUTS = FLAT_TOOL="$(PNR_TOOL) -exit" FLAT_THREADS=$(THREADS) \
	FLAT_TOP_NETLIST=$(SIGNOFF_TOP_RUN)/layout/final.v \
	FLAT_TOP_SPEF_SLOW=$(SIGNOFF_TOP_RUN)/parasitics/slow_1p08V_125C.spef \
	FLAT_TOP_SPEF_FAST=$(SIGNOFF_TOP_RUN)/parasitics/fast_1p32V_m40C.spef \
	FLAT_BLOCK_NETLIST=$(SIGNOFF_LANE_RUN)/layout/final.v \
	FLAT_BLOCK_SPEF_SLOW=$(SIGNOFF_LANE_RUN)/parasitics/slow_1p08V_125C.spef \
	FLAT_BLOCK_SPEF_FAST=$(SIGNOFF_LANE_RUN)/parasitics/fast_1p32V_m40C.spef
FLAT_TIMING_OUT ?= build/flat_timing
flat-timing:
	$(FLAT_INPUTS) FLAT_OUT=$(FLAT_TIMING_OUT) bash scripts/flat_timing.sh

# The top timed with the lanes' Liberty views beside flat timing, on the same
# sign-off extraction
.PHONY: views-vs-flat
VIEWS_VS_FLAT_OUT ?= build/views_vs_flat
VIEWS_LANE ?= build/pnr/str_lane
views-vs-flat:
	$(FLAT_INPUTS) FLAT_OUT=$(VIEWS_VS_FLAT_OUT) FLAT_BLOCK_LEF=$(VIEWS_LANE)/str_lane.lef \
	FLAT_BLOCK_LIBERTY_SLOW=$(VIEWS_LANE)/str_lane_slow.lib FLAT_BLOCK_LIBERTY_FAST=$(VIEWS_LANE)/str_lane_fast.lib \
	  bash scripts/views_vs_flat.sh

# Utilization of the lane's core and the top's region at each stage
utilization: $(LANE_FINAL_DEF) $(TOP_FINAL_DEF)
	UTIL_TOOL="$(PNR_TOOL) -exit" bash scripts/utilization.sh

.PHONY: clean
clean:
	rm -rf build/synth build/equiv build/signoff

# Four-state reset check of the top's control outputs
.PHONY: reset-xcheck
reset-xcheck:
	SIM_FOUR_STATE="$(SIM_FOUR_STATE)" bash scripts/reset_xcheck.sh
