# Layout flow of both levels
#
# Each stage saves its database in $(FLOW_BUILD)/BLOCK. A stage reruns only
# when the content key of its inputs changes: the netlist, constraints,
# scripts and settings of that stage, and the key of the stage before it.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_ROOT    := $(abspath flow)
FLOW_BUILD   ?= build/pnr
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
TCLSH        ?= tclsh
OPENROAD     ?= openroad
export PDK_ROOT FLOW_HOME

# the router's executable, from the tool settings in tools/
PNR_RUN = $(or $(PNR_TOOL),$(error PNR_TOOL is not set: include tools/tools.mk))

STR_LANE_NETLIST ?= build/synth/str_lane/str_lane.v
STR_LANE_SDC     ?= constraints/str_lane.func.sdc
STR_TOP_NETLIST  ?= build/synth/str_top/str_top.v
STR_TOP_SDC      ?= constraints/str_top.func.sdc

FLOW_LIB := $(addprefix $(FLOW_ROOT)/lib/,platform.tcl common.tcl outline.tcl scan.tcl)
LANE_OUT := $(FLOW_BUILD)/str_lane
TOP_OUT  := $(FLOW_BUILD)/str_top

# settings that each stage reads
SETTINGS_floorplan := design floorplan pins clocks trunk
SETTINGS_pdn       := grid
SETTINGS_place     := place scan timing route
SETTINGS_clock     := clocks tree place timing route
SETTINGS_route     := route routing tree place timing
SETTINGS_views     := views timing
SETTINGS_eco       := eco route tree timing floorplan

.PHONY: FORCE

# content key of one stage: $(call stage_key,BLOCK,STAGE,FILES,PREVIOUS)
define stage_key
	@mkdir -p $(@D)/logs
	@{ echo '$(TOOL_VERSIONS)'; cat $(3) $(FLOW_LIB) $(FLOW_ROOT)/$(1)/$(2).tcl $(4); \
	   $(TCLSH) $(FLOW_ROOT)/lib/settings_key.tcl $(FLOW_ROOT)/$(1)/setup.tcl $(SETTINGS_$(2)); } \
	   | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(1) $(2) inputs changed"; fi
endef

# run one stage script: $(call run_stage,BLOCK,STAGE,NETLIST,SDC)
run_command = FLOW_ROOT=$(FLOW_ROOT) FLOW_RESULTS=$(abspath $(@D)) FLOW_NETLIST=$(abspath $(3)) \
	FLOW_SDC=$(abspath $(4)) FLOW_LANE=$(abspath $(LANE_OUT)) FLOW_TOP_NETLIST=$(abspath $(STR_TOP_NETLIST)) \
	FLOW_EXTRACTOR="$(EXTRACT_RUN)" $(PNR_RUN) -exit $(FLOW_ROOT)/$(1)/$(2).tcl 2>&1 | tee -a $(@D)/logs/$(2).log

define run_stage
	@echo "flow: $(1) $(2)"
	@rm -f $(@D)/logs/$(2).log
	$(call run_command,$(1),$(2),$(3),$(4))
endef

# Corner parasitics of a routed level's DEF, in the open OpenROAD as
# sign-off extracts them: $(call extract_corners,BLOCK,DEF,PREFIX)
EXTRACT_RUN = $(OPENROAD) -exit -no_init -threads 1
define extract_corners
	@echo "flow: $(1) corner parasitics"
	FLOW_ROOT=$(FLOW_ROOT) FLOW_LANE=$(abspath $(LANE_OUT)) EXTRACT_SETUP=$(FLOW_ROOT)/$(1)/setup.tcl \
	  EXTRACT_DEF=$(abspath $(2)) EXTRACT_PREFIX=$(abspath $(3)) $(EXTRACT_RUN) $(FLOW_ROOT)/lib/extraction.tcl \
	  > $(@D)/logs/extraction.log 2>&1 || { tail -5 $(@D)/logs/extraction.log; exit 1; }
	@test $$(grep -c '^extraction: ' $(@D)/logs/extraction.log) -eq 3 || { echo "flow: $(1) extraction wrote no three corners"; exit 1; }
endef

# lane partition
$(LANE_OUT)/floorplan.key: FORCE
	$(call stage_key,str_lane,floorplan,$(STR_LANE_NETLIST) $(STR_LANE_SDC) $(wildcard constraints/str_lane*.sdc) $(STR_TOP_NETLIST))
$(LANE_OUT)/pdn.key: $(LANE_OUT)/floorplan.key FORCE
	$(call stage_key,str_lane,pdn,,$<)
$(LANE_OUT)/place.key: $(LANE_OUT)/pdn.key FORCE
	$(call stage_key,str_lane,place,,$<)

$(LANE_OUT)/1_floorplan.odb: $(LANE_OUT)/floorplan.key
	$(call run_stage,str_lane,floorplan,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/2_pdn.odb: $(LANE_OUT)/pdn.key $(LANE_OUT)/1_floorplan.odb
	$(call run_stage,str_lane,pdn,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/3_place.odb: $(LANE_OUT)/place.key $(LANE_OUT)/2_pdn.odb
	$(call run_stage,str_lane,place,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/placed.def $(LANE_OUT)/placed.v: $(LANE_OUT)/3_place.odb ;

# clock tree, routing and the hand-off views, timed at the slow and fast corners
LANE_TIMING := $(FLOW_ROOT)/str_lane/timing.tcl
$(LANE_OUT)/clock.key: $(LANE_OUT)/place.key FORCE
	$(call stage_key,str_lane,clock,$(LANE_TIMING),$<)
$(LANE_OUT)/4_clock.odb: $(LANE_OUT)/clock.key $(LANE_OUT)/3_place.odb
	$(call run_stage,str_lane,clock,$(STR_LANE_NETLIST),$(STR_LANE_SDC))

# the router runs on eight cores of its own
LANE_ROUTE_CPUS ?= 3-10
$(LANE_OUT)/route.key: $(LANE_OUT)/clock.key FORCE
	$(call stage_key,str_lane,route,$(LANE_TIMING) tools/layout_hooks.tcl,$<)
$(LANE_OUT)/final.odb: PNR_RUN = taskset -c $(LANE_ROUTE_CPUS) $(PNR_TOOL)
$(LANE_OUT)/final.odb: $(LANE_OUT)/route.key $(LANE_OUT)/4_clock.odb
	$(call run_stage,str_lane,route,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/final.def $(LANE_OUT)/final.v $(LANE_OUT)/final.sdc $(LANE_OUT)/final.cells: $(LANE_OUT)/final.odb ;

# GDS of the routed lane with the kit's cell and SRAM layouts
KLAYOUT ?= klayout
$(LANE_OUT)/final.gds: $(LANE_OUT)/final.def $(LANE_OUT)/final.cells $(FLOW_ROOT)/str_lane/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(LANE_OUT)/final.def -rd cells=$(LANE_OUT)/final.cells -rd output=$@ \
	  -r $(FLOW_ROOT)/str_lane/gds.py 2>&1 | tee $(LANE_OUT)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

$(LANE_OUT)/reports/final.png: $(LANE_OUT)/final.def $(FLOW_ROOT)/lib/picture.tcl
	FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=str_lane FLOW_RESULTS=$(abspath $(LANE_OUT)) \
	  FLOW_LANE=$(abspath $(LANE_OUT)) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -gui $(FLOW_ROOT)/lib/picture.tcl 2>&1 | grep picture:

# abstract, timing models and parasitics for the top, one session a corner so
# that each view keeps its own delays
LANE_CORNERS := slow typ fast
$(LANE_OUT)/views.key: $(LANE_OUT)/route.key FORCE
	$(call stage_key,str_lane,views,$(LANE_TIMING) $(FLOW_ROOT)/lib/extraction.tcl,$<)
$(LANE_OUT)/str_lane.lef: $(LANE_OUT)/views.key $(LANE_OUT)/final.odb
	@rm -f $(@D)/logs/views.log
	$(call extract_corners,str_lane,$(LANE_OUT)/final.def,$(LANE_OUT)/str_lane)
	for corner in $(LANE_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,views,$(STR_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	done
$(foreach corner,$(LANE_CORNERS),$(LANE_OUT)/str_lane_$(corner).lib $(LANE_OUT)/str_lane_$(corner).spef): $(LANE_OUT)/str_lane.lef ;

# final constraints of each mode for chip integration: $(call final_sdc,BLOCK,MODE)
MODES := func shift
define final_sdc
	FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=$(1) FLOW_RESULTS=$(abspath $(@D)) FLOW_LANE=$(abspath $(LANE_OUT)) \
	  FLOW_SDC=$(abspath constraints/$(1).$(2).sdc) FLOW_FLAT_SDC=$(abspath $(wildcard constraints/$(1)_flat.sdc)) FINAL_SDC=$(abspath $@) \
	  $(PNR_TOOL) -exit $(FLOW_ROOT)/lib/final_sdc.tcl > $(@D)/logs/final_$(2).log 2>&1 || { tail -5 $(@D)/logs/final_$(2).log; exit 1; }
endef
$(LANE_OUT)/final_%.sdc: $(LANE_OUT)/final.odb constraints/str_lane.%.sdc constraints/str_lane.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_lane,$*)
$(TOP_OUT)/final_%.sdc: $(TOP_OUT)/final.odb $(LANE_OUT)/str_lane.lef constraints/str_top.%.sdc constraints/str_top.sdc constraints/str_top_flat.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_top,$*)

# every file that the lane hands to the top and to chip integration
LANE_HANDOFF := $(LANE_OUT)/final.gds $(LANE_OUT)/final.def $(LANE_OUT)/final.v $(foreach mode,$(MODES),$(LANE_OUT)/final_$(mode).sdc) \
	$(LANE_OUT)/str_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_OUT)/str_lane_$(corner).lib $(LANE_OUT)/str_lane_$(corner).spef) \
	$(LANE_OUT)/reports/final.png

# top level, on the lane's abstract
$(TOP_OUT)/floorplan.key: $(LANE_OUT)/str_lane.lef FORCE
	$(call stage_key,str_top,floorplan,$(FLOW_ROOT)/str_top/trunk.tcl $(STR_TOP_NETLIST) $(STR_TOP_SDC) $(wildcard constraints/str_top*.sdc) $(LANE_OUT)/str_lane.lef $(LANE_OUT)/str_lane_slow.lib $(LANE_OUT)/reports/clock_sites.rpt)
$(TOP_OUT)/pdn.key: $(TOP_OUT)/floorplan.key FORCE
	$(call stage_key,str_top,pdn,,$<)
$(TOP_OUT)/place.key: $(TOP_OUT)/pdn.key FORCE
	$(call stage_key,str_top,place,,$<)

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/floorplan.key
	$(call run_stage,str_top,floorplan,$(STR_TOP_NETLIST),$(STR_TOP_SDC))
$(TOP_OUT)/2_pdn.odb: $(TOP_OUT)/pdn.key $(TOP_OUT)/1_floorplan.odb
	$(call run_stage,str_top,pdn,$(STR_TOP_NETLIST),$(STR_TOP_SDC))
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/place.key $(TOP_OUT)/2_pdn.odb
	$(call run_stage,str_top,place,$(STR_TOP_NETLIST),$(STR_TOP_SDC))

.PHONY: lane-floorplan lane-pdn lane-place lane-clock lane-route lane-gds lane-abstract lane-views top-floorplan top-pdn top-place
lane-floorplan: $(LANE_OUT)/1_floorplan.odb
lane-pdn: $(LANE_OUT)/2_pdn.odb
lane-place: $(LANE_OUT)/3_place.odb
lane-clock: $(LANE_OUT)/4_clock.odb
lane-route: $(LANE_OUT)/final.odb
lane-gds: $(LANE_OUT)/final.gds
lane-abstract: $(LANE_OUT)/str_lane.lef
lane-views: $(LANE_HANDOFF)
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-pdn: $(TOP_OUT)/2_pdn.odb
top-place: $(TOP_OUT)/3_place.odb

# floorplan and scan targets of the placed levels; both levels are checked
# before the result is given
.PHONY: check-floorplan
check-floorplan: $(LANE_OUT)/3_place.odb $(TOP_OUT)/3_place.odb
	@status=0; for block in str_lane str_top; do \
	  FLOW_ROOT=$(FLOW_ROOT) FLOW_RESULTS=$(abspath $(FLOW_BUILD))/$$block FLOW_BLOCK=$$block \
	  FLOW_LANE=$(abspath $(LANE_OUT)) $(PNR_RUN) -exit scripts/check_floorplan.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/$$block/logs/check_floorplan.log | grep "^check" || status=1; \
	done; exit $$status

# pictures of each level's saved stages, and the trunk plan into the documents
.PHONY: pictures clock-plan
pictures: $(LANE_OUT)/3_place.odb $(TOP_OUT)/3_place.odb
	for block in str_lane str_top; do for stage in 1_floorplan 2_pdn 3_place; do \
	  FLOW_ROOT=$(FLOW_ROOT) FLOW_BLOCK=$$block FLOW_RESULTS=$(abspath $(FLOW_BUILD))/$$block \
	  FLOW_LANE=$(abspath $(LANE_OUT)) PICTURE_STAGE=$$stage QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -gui $(FLOW_ROOT)/lib/picture.tcl 2>&1 | grep picture: || exit 1; \
	done; done

# the copy points to the built arrivals after the plan's summary line
clock-plan: $(TOP_OUT)/1_floorplan.odb
	awk '{ print } /^Planned arrival at the twelve gates/ { \
	  print ""; \
	  print "The built arrival at each gate is shown beside this plan in \"Built clk_core trunk"; \
	  print "against its plan\", which ``make clock-report`` writes from the routed top."; \
	  found = 1 } END { if (!found) { print "clock-plan: no summary line in the plan" > "/dev/stderr"; exit 1 } }' \
	  $(TOP_OUT)/reports/clock_plan.rst > doc/clock_plan.rst.new
	mv doc/clock_plan.rst.new doc/clock_plan.rst

# top clock trees, routing and GDS, on four cores of their own
TOP_CPUS ?= 11-14
TOP_TREE := $(addprefix $(FLOW_ROOT)/str_top/,setup.tcl corners.tcl trunk.tcl tree.tcl) tools/layout_hooks.tcl

$(TOP_OUT)/clock.key: $(TOP_OUT)/place.key FORCE
	$(call stage_key,str_top,clock,$(TOP_TREE) $(LANE_OUT)/str_lane_fast.lib,$<)
$(TOP_OUT)/4_clock.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(TOP_OUT)/4_clock.odb: $(TOP_OUT)/clock.key $(TOP_OUT)/3_place.odb
	$(call run_stage,str_top,clock,$(STR_TOP_NETLIST),$(STR_TOP_SDC))
$(TOP_OUT)/4_clock.v $(TOP_OUT)/4_clock_slow.spef: $(TOP_OUT)/4_clock.odb ;

$(TOP_OUT)/route.key: $(TOP_OUT)/clock.key FORCE
	$(call stage_key,str_top,route,$(TOP_TREE),$<)
$(TOP_OUT)/5_route.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(TOP_OUT)/5_route.odb: $(TOP_OUT)/route.key $(TOP_OUT)/4_clock.odb
	$(call run_stage,str_top,route,$(STR_TOP_NETLIST),$(STR_TOP_SDC))

# the lane's netlist and fast parasitics as sign-off extracts them, which the
# top's hold ECO times flat
LANE_EXTRACTED := build/signoff/eco-str_lane
LANE_EXTRACTED_FILES := $(LANE_EXTRACTED)/layout/final.v $(LANE_EXTRACTED)/parasitics/fast_1p32V_m40C.spef
$(LANE_EXTRACTED_FILES) &: $(LANE_OUT)/final.def $(LANE_OUT)/final.gds
	signoff run signoff/str_lane.toml -D layout=$(LANE_OUT) --only parasitics -j 4 --out $(LANE_EXTRACTED)

# hold ECO on the routed top, timed flat with the lanes
$(TOP_OUT)/eco.key: $(TOP_OUT)/route.key $(LANE_EXTRACTED_FILES) FORCE
	$(call stage_key,str_top,eco,$(TOP_TREE) tools/eco_hooks.tcl $(FLOW_ROOT)/lib/extraction.tcl $(FLOW_ROOT)/str_top/eco_extract.tcl scripts/flat_timing.tcl constraints/str_top_flat.sdc $(LANE_EXTRACTED_FILES),$<)
$(TOP_OUT)/final.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(TOP_OUT)/final.odb: export ECO_LANE_NETLIST = $(abspath $(word 1,$(LANE_EXTRACTED_FILES)))
$(TOP_OUT)/final.odb: export ECO_LANE_SPEF = $(abspath $(word 2,$(LANE_EXTRACTED_FILES)))
$(TOP_OUT)/final.odb: $(TOP_OUT)/eco.key $(TOP_OUT)/5_route.odb
	$(call run_stage,str_top,eco,$(STR_TOP_NETLIST),$(STR_TOP_SDC))
$(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.spef $(TOP_OUT)/final.cells: $(TOP_OUT)/final.odb ;

# the top's layout with the four lanes' and the kit's cells and SRAMs
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(TOP_OUT)/final.cells $(LANE_OUT)/final.gds $(FLOW_ROOT)/str_top/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(TOP_OUT)/final.def -rd cells=$(TOP_OUT)/final.cells -rd output=$@ \
	  -rd lane_name=str_lane -rd lane_count=4 -r $(FLOW_ROOT)/str_top/gds.py 2>&1 | tee $(TOP_OUT)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

.PHONY: top-clock top-route top-eco top-gds
top-clock: $(TOP_OUT)/4_clock.odb
top-route: $(TOP_OUT)/5_route.odb
top-eco: $(TOP_OUT)/final.odb
top-gds: $(TOP_OUT)/final.gds

# clock report of both levels, flat: the routed top, and the routed lane's
# netlist and parasitics where they stand, else the lane's latest placed
# stage with wires estimated from the placement
REPORT_OUT ?= $(TOP_OUT)/clock_report
REPORT_LANE_DB := $(firstword $(wildcard $(LANE_OUT)/final.odb $(LANE_OUT)/4_clock.odb) $(LANE_OUT)/3_place.odb)
REPORT_TOP_VIEWS := $(TOP_OUT)/final.v $(TOP_OUT)/final.spef
ifneq ($(wildcard $(LANE_OUT)/str_lane_slow.spef),)
REPORT_LANE_VIEWS := $(LANE_OUT)/final.v $(LANE_OUT)/str_lane_slow.spef
else
REPORT_LANE_VIEWS := $(REPORT_OUT)/str_lane.v $(REPORT_OUT)/str_lane.spef
endif
REPORT_ESTIMATED := $(filter $(REPORT_OUT)/%,$(REPORT_LANE_VIEWS))

$(REPORT_OUT)/str_lane.v $(REPORT_OUT)/str_lane.spef &: $(REPORT_LANE_DB) scripts/estimate_parasitics.tcl
	@mkdir -p $(@D)
	FLOW_ROOT=$(FLOW_ROOT) ESTIMATE_BLOCK=str_lane ESTIMATE_DB=$(REPORT_LANE_DB) \
	  ESTIMATE_SPEF=$(REPORT_OUT)/str_lane.spef ESTIMATE_NETLIST=$(REPORT_OUT)/str_lane.v \
	  taskset -c $(TOP_CPUS) $(PNR_TOOL) -exit scripts/estimate_parasitics.tcl 2>&1 | grep "^estimate:"

# both modes run, and a miss in either fails the report; the func run also
# writes the built trunk beside the plan into doc/
REPORT_PLAN ?= $(TOP_OUT)/reports/clock_plan.rst
REPORT_COMPANION ?= doc/clock_plan_built.rst
REPORT_SDC_DIR ?= constraints
.PHONY: clock-report
clock-report: $(REPORT_TOP_VIEWS) $(REPORT_LANE_VIEWS) $(REPORT_PLAN) scripts/clock_report.tcl
	@mkdir -p $(REPORT_OUT)
	@status=0; for mode in func shift; do \
	  FLOW_ROOT=$(FLOW_ROOT) REPORT_MODE=$$mode REPORT_LANES="u_lane0 u_lane1 u_lane2 u_lane3" \
	    REPORT_TOP_NETLIST=$(word 1,$(REPORT_TOP_VIEWS)) REPORT_TOP_SPEF=$(word 2,$(REPORT_TOP_VIEWS)) \
	    REPORT_LANE_NETLIST=$(word 1,$(REPORT_LANE_VIEWS)) REPORT_LANE_SPEF=$(word 2,$(REPORT_LANE_VIEWS)) \
	    REPORT_ESTIMATE="$(if $(REPORT_ESTIMATED),placement estimates in $(notdir $(REPORT_ESTIMATED)))" \
	    REPORT_PLAN=$(REPORT_PLAN) REPORT_SDC_DIR=$(REPORT_SDC_DIR) \
	    REPORT_COMPANION=$(REPORT_COMPANION) REPORT_LAYOUT_KEY=$$(cat $(REPORT_TOP_VIEWS) $(REPORT_LANE_VIEWS) | sed '/^\*DATE /d' | sha256sum | head -c 12) \
	    REPORT_OUTPUT=$(REPORT_OUT)/$$mode.rpt \
	    taskset -c $(TOP_CPUS) $(PNR_TOOL) -exit scripts/clock_report.tcl > $(REPORT_OUT)/$$mode.log 2>&1 || status=1; \
	  grep "^clock report:" $(REPORT_OUT)/$$mode.log || { echo "clock report: $$mode mode did not run"; status=1; }; \
	done; exit $$status
SIGNOFF_SCRIPTS += clock-report

# top abstract, timing models and parasitics, one session
# a corner as for the lane, on cores that the routers leave free
TOP_CORNERS := slow typ fast
TOP_VIEWS_CPUS ?= 0-2
$(TOP_OUT)/views.key: $(TOP_OUT)/eco.key FORCE
	$(call stage_key,str_top,views,$(FLOW_ROOT)/lib/extraction.tcl $(LANE_OUT)/str_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_OUT)/str_lane_$(corner).lib),$<)
$(TOP_OUT)/str_top.lef: PNR_RUN = taskset -c $(TOP_VIEWS_CPUS) $(PNR_TOOL)
$(TOP_OUT)/str_top.lef: $(TOP_OUT)/views.key $(TOP_OUT)/final.odb
	@rm -f $(@D)/logs/views.log
	$(call extract_corners,str_top,$(TOP_OUT)/final.def,$(TOP_OUT)/str_top)
	for corner in $(TOP_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_top,views,$(STR_TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	done
$(foreach corner,$(TOP_CORNERS),$(TOP_OUT)/str_top_$(corner).lib $(TOP_OUT)/str_top_$(corner).spef): $(TOP_OUT)/str_top.lef ;

# every file that the top hands to chip integration
TOP_HANDOFF := $(TOP_OUT)/final.gds $(TOP_OUT)/final.def $(TOP_OUT)/final.v $(foreach mode,$(MODES),$(TOP_OUT)/final_$(mode).sdc) \
	$(TOP_OUT)/str_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_OUT)/str_top_$(corner).lib $(TOP_OUT)/str_top_$(corner).spef)

# hand-off views of both levels, from synthesis on
.PHONY: top-views views
top-views: $(TOP_HANDOFF)
views: $(LANE_HANDOFF) $(TOP_HANDOFF)

# review runs on the routed levels: timing from fft_smp_ready at both corners,
# the tap store's placement and outputs, and the top region's utilization
REVIEW_OUT := $(FLOW_BUILD)/reviews
review_command = FLOW_ROOT=$(FLOW_ROOT) FLOW_LANE=$(abspath $(LANE_OUT)) taskset -c $(TOP_VIEWS_CPUS) $(PNR_TOOL) -exit
.PHONY: reviews review-fft-ready review-tap-store review-top-region
review-fft-ready: $(TOP_OUT)/str_top.lef
	@mkdir -p $(REVIEW_OUT)
	@status=0; for corner in slow fast; do \
	  REVIEW_CORNER=$$corner REVIEW_RESULTS=$(abspath $(TOP_OUT)) REVIEW_SDC=$(abspath $(STR_TOP_SDC)) \
	    REVIEW_OUT=$(abspath $(REVIEW_OUT)) $(review_command) scripts/review_fft_ready.tcl \
	    > $(REVIEW_OUT)/fft_ready_$$corner.log 2>&1 || status=1; \
	  grep "^review" $(REVIEW_OUT)/fft_ready_$$corner.log || { echo "review fft_smp_ready: FAIL, $$corner did not run"; status=1; }; \
	done; exit $$status

review-tap-store: $(LANE_OUT)/str_lane.lef
	@mkdir -p $(REVIEW_OUT)
	@REVIEW_RESULTS=$(abspath $(LANE_OUT)) REVIEW_SDC=$(abspath $(STR_LANE_SDC)) $(review_command) \
	  scripts/review_tap_store.tcl > $(REVIEW_OUT)/tap_store.log 2>&1; status=$$?; \
	grep "^review" $(REVIEW_OUT)/tap_store.log || { echo "review tap store: FAIL, did not run"; status=1; }; exit $$status

review-top-region: $(TOP_OUT)/1_floorplan.odb $(TOP_OUT)/final.odb
	@mkdir -p $(REVIEW_OUT)
	@status=0; for stage in start:1_floorplan routed:final; do \
	  REVIEW_STAGE=$${stage%%:*} REVIEW_DATABASE=$(abspath $(TOP_OUT))/$${stage#*:}.odb $(review_command) \
	    scripts/review_top_region.tcl > $(REVIEW_OUT)/top_region_$${stage%%:*}.log 2>&1 || status=1; \
	  grep "^review" $(REVIEW_OUT)/top_region_$${stage%%:*}.log || { echo "review top region: FAIL, $${stage%%:*} did not run"; status=1; }; \
	done; exit $$status

reviews:
	@failed=""; \
	for step in review-fft-ready review-tap-store review-top-region; do \
	  if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "reviews: FAIL:$$failed"; exit 1; fi; \
	echo "reviews: PASS"

# the README's picture of the merged top GDS: partitions, macros and
# channels drawn over the cells
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
.PHONY: picture
picture: $(TOP_OUT)/final.gds scripts/layout_picture.py
	$(PYTHON_KLAYOUT) scripts/layout_picture.py $(TOP_OUT)/final.gds runs/str_top.png 800
