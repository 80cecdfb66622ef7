# Spare cells on the routed databases of both levels

SPARES := build/spares
SPARES_LIB := flow/lib/spares.tcl flow/lib/eco_edit.tcl flow/lib/eco_route.tcl $(FLOW_LIB)

# Spares on the routed lane, on cores of its own
SPARES_LANE := $(SPARES)/pnr/str_lane
$(SPARES_LANE)/spares.key: $(LANE_OUT)/final.odb $(LANE_OUT)/final.cells FORCE
	$(call content_stamp,$(LANE_OUT)/final.odb $(LANE_OUT)/final.cells flow/str_lane/spares.tcl \
	  flow/str_lane/setup.tcl flow/str_lane/timing.tcl $(SPARES_LIB),spares str_lane)
$(SPARES_LANE)/final.odb: PNR_RUN = taskset -c $(LANE_ROUTE_CPUS) $(PNR_TOOL)
$(SPARES_LANE)/final.odb: export SPARES_START = $(abspath $(LANE_OUT)/final.odb)
$(SPARES_LANE)/final.odb: $(SPARES_LANE)/spares.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_lane,spares,$(LANE_NETLIST),$(STR_LANE_SDC))
$(SPARES_LANE)/final.def $(SPARES_LANE)/final.v $(SPARES_LANE)/final.sdc $(SPARES_LANE)/final.cells: $(SPARES_LANE)/final.odb ;

.PHONY: spares-lane
spares-lane: $(SPARES_LANE)/final.odb

# GDS of the lane with spares
$(SPARES_LANE)/final.gds: $(SPARES_LANE)/final.def $(SPARES_LANE)/final.cells $(FLOW_ROOT)/str_lane/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(SPARES_LANE)/final.def -rd cells=$(SPARES_LANE)/final.cells -rd output=$@ \
	  -r $(FLOW_ROOT)/str_lane/gds.py 2>&1 | tee $(SPARES_LANE)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# abstract, timing models with the reset arcs of both modes, and parasitics
# of the lane with spares, one session a corner; the reset step also writes a
# view of each mode under views/, which the top's reset step reads
$(SPARES_LANE)/str_lane.lef: $(SPARES_LANE)/final.odb $(LANE_TIMING) $(FLOW_ROOT)/str_lane/views.tcl \
	  $(FLOW_ROOT)/str_lane/reset_arcs.tcl $(FLOW_ROOT)/lib/reset_arcs.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log $(@D)/logs/reset_arcs.log
	$(call extract_corners,str_lane,$(SPARES_LANE)/final.def,$(SPARES_LANE)/str_lane)
	for corner in $(LANE_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,views,$(LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,reset_arcs,$(LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	done
$(foreach corner,$(LANE_CORNERS),$(SPARES_LANE)/str_lane_$(corner).lib $(SPARES_LANE)/str_lane_$(corner).spef): $(SPARES_LANE)/str_lane.lef ;

$(SPARES_LANE)/final_%.sdc: $(SPARES_LANE)/final.odb constraints/str_lane.%.sdc constraints/str_lane.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_lane,$*)

SPARES_LANE_HANDOFF := $(SPARES_LANE)/final.gds $(SPARES_LANE)/final.def $(SPARES_LANE)/final.v \
	$(foreach mode,$(MODES),$(SPARES_LANE)/final_$(mode).sdc) $(SPARES_LANE)/str_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(SPARES_LANE)/str_lane_$(corner).lib $(SPARES_LANE)/str_lane_$(corner).spef)

.PHONY: spares-lane-views
spares-lane-views: $(SPARES_LANE_HANDOFF)

# Spares on the routed top, which then takes the views of the lane with
# spares
SPARES_TOP := $(SPARES)/pnr/str_top
$(SPARES_TOP)/spares.key: $(SPARES_LANE)/str_lane.lef $(TOP_OUT)/final.odb $(TOP_OUT)/final.cells FORCE
	$(call content_stamp,$(TOP_OUT)/final.odb $(TOP_OUT)/final.cells flow/str_top/spares.tcl \
	  flow/str_top/setup.tcl flow/str_top/corners.tcl $(SPARES_LIB) $(SPARES_LANE)/str_lane.lef \
	  $(foreach corner,$(LANE_CORNERS),$(SPARES_LANE)/str_lane_$(corner).lib),spares str_top)
$(SPARES_TOP)/final.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(SPARES_TOP)/final.odb: private LANE_OUT = $(SPARES_LANE)
$(SPARES_TOP)/final.odb: export SPARES_START = $(abspath $(TOP_OUT)/final.odb)
$(SPARES_TOP)/final.odb: export SPARES_RELEASE_LANE = $(abspath $(FLOW_BUILD)/str_lane)
$(SPARES_TOP)/final.odb: $(SPARES_TOP)/spares.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_top,spares,$(TOP_NETLIST),$(STR_TOP_SDC))
$(SPARES_TOP)/final.def $(SPARES_TOP)/final.v $(SPARES_TOP)/final.spef $(SPARES_TOP)/final.cells: $(SPARES_TOP)/final.odb ;

# the top's layout with the four lanes with spares
$(SPARES_TOP)/final.gds: $(SPARES_TOP)/final.def $(SPARES_TOP)/final.cells $(SPARES_LANE)/final.gds $(FLOW_ROOT)/str_top/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(SPARES_TOP)/final.def -rd cells=$(SPARES_TOP)/final.cells -rd output=$@ \
	  -rd lane_name=str_lane -rd lane_count=4 -r $(FLOW_ROOT)/str_top/gds.py 2>&1 | tee $(SPARES_TOP)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

# the top's views and final constraints, on the views of the lane with spares,
# with the reset arcs of both modes written from the top's own bound: each
# mode timed on the lane's view of that mode, then the worst of the modes
$(SPARES_TOP)/str_top.lef: PNR_RUN = taskset -c $(TOP_VIEWS_CPUS) $(PNR_TOOL)
$(SPARES_TOP)/str_top.lef: private LANE_OUT = $(SPARES_LANE)
$(SPARES_TOP)/str_top.lef: $(SPARES_TOP)/final.odb $(SPARES_LANE)/str_lane.lef $(FLOW_ROOT)/str_top/views.tcl \
	  $(FLOW_ROOT)/str_top/reset_arcs.tcl $(FLOW_ROOT)/lib/reset_arcs.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log $(@D)/logs/reset_arcs.log
	$(call extract_corners,str_top,$(SPARES_TOP)/final.def,$(SPARES_TOP)/str_top)
	for corner in $(TOP_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_top,views,$(TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	  for mode in $(MODES); do \
	    FLOW_CORNER=$$corner FLOW_RESET_MODE=$$mode $(call run_command,str_top,reset_arcs,$(TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	  done; \
	  FLOW_CORNER=$$corner FLOW_RESET_MERGE=1 $(call run_command,str_top,reset_arcs,$(TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	done
$(foreach corner,$(TOP_CORNERS),$(SPARES_TOP)/str_top_$(corner).lib $(SPARES_TOP)/str_top_$(corner).spef): $(SPARES_TOP)/str_top.lef ;

$(SPARES_TOP)/final_%.sdc: private LANE_OUT = $(SPARES_LANE)
$(SPARES_TOP)/final_%.sdc: $(SPARES_TOP)/final.odb constraints/str_top.%.sdc constraints/str_top.sdc constraints/str_top_flat.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_top,$*)

SPARES_TOP_HANDOFF := $(SPARES_TOP)/final.gds $(SPARES_TOP)/final.def $(SPARES_TOP)/final.v \
	$(foreach mode,$(MODES),$(SPARES_TOP)/final_$(mode).sdc) $(SPARES_TOP)/str_top.lef \
	$(foreach corner,$(TOP_CORNERS),$(SPARES_TOP)/str_top_$(corner).lib $(SPARES_TOP)/str_top_$(corner).spef)

.PHONY: spares-top spares-views
spares-top: $(SPARES_TOP)/final.odb
spares-views: $(SPARES_LANE_HANDOFF) $(SPARES_TOP_HANDOFF)

# Equivalence of each netlist with spares with the RTL
.PHONY: spares-equiv
spares-equiv: $(SPARES)/equiv/str_lane.pass $(SPARES)/equiv/str_top.pass

$(SPARES)/equiv/str_lane.sha256: FORCE
	$(call content_stamp,$(SPARES_LANE)/final.v $(LANE_NETLIST) $(LANE_RTL) tools/equiv.tcl,spares str_lane routed)
$(SPARES)/equiv/str_lane.pass: $(SPARES)/equiv/str_lane.sha256
	$(call prove_equal,str_lane,$(SPARES_LANE)/final.v,$(LANE_STAGES),$(SPARES)/equiv/str_lane,$(LANE_RTL))
	touch $@

$(SPARES)/equiv/str_top.sha256: FORCE
	$(call content_stamp,$(SPARES_TOP)/final.v $(TOP_NETLIST) $(TOP_RTL) tools/equiv.tcl,spares str_top routed)
$(SPARES)/equiv/str_top.pass: $(SPARES)/equiv/str_top.sha256
	$(call prove_equal,str_top,$(SPARES_TOP)/final.v,$(TOP_STAGES),$(SPARES)/equiv/str_top,$(TOP_RTL))
	touch $@

# Spare report of each level and the top views at the reset pins, which
# the final checks run
SPARES_CHECKS := $(SPARES)/checks
SPARES_CHECK_CPUS ?= 0-3

.PHONY: spares-reset-pins spare-report spare-report-lane spare-report-top
spares-reset-pins:
	@echo "spares reset pins: views of $(SPARES_TOP) against flat"
	@mkdir -p $(SPARES_CHECKS)/reset_pins
	FLAT_TOOL="taskset -c $(SPARES_CHECK_CPUS) $(PNR_TOOL) -exit" FLAT_THREADS=$(THREADS) FLAT_SECTIONS=reset-pins \
	FLAT_OUT=$(SPARES_CHECKS)/reset_pins FLAT_TOP_VIEWS=$(SPARES_TOP) FLAT_RESET_CORNERS="$(TOP_CORNERS)" \
	FLAT_TOP_NETLIST=$(SPARES_TOP)/final.v FLAT_BLOCK_NETLIST=$(SPARES_LANE)/final.v \
	FLAT_TOP_SPEF_SLOW=$(SPARES_TOP)/str_top_slow.spef FLAT_TOP_SPEF_TYP=$(SPARES_TOP)/str_top_typ.spef \
	FLAT_TOP_SPEF_FAST=$(SPARES_TOP)/str_top_fast.spef FLAT_BLOCK_SPEF_SLOW=$(SPARES_LANE)/str_lane_slow.spef \
	FLAT_BLOCK_SPEF_TYP=$(SPARES_LANE)/str_lane_typ.spef FLAT_BLOCK_SPEF_FAST=$(SPARES_LANE)/str_lane_fast.spef \
	  bash scripts/views_vs_flat.sh 2>&1 | tee $(SPARES_CHECKS)/reset_pins/check.log; test $${PIPESTATUS[0]} -eq 0

# Spare report of each level, on its final database, the slow parasitics
# and the final functional constraints
SPARE_REPORT_OUT ?= $(SPARES_CHECKS)/spare_report
SPARE_REPORT_LANE_VIEW ?= $(SPARES_LANE)/str_lane_slow.lib

# $(call spare_report,LEVEL,FOLDER,SPEF)
spare_report = mkdir -p $(SPARE_REPORT_OUT); \
	FLOW_ROOT=$(FLOW_ROOT) SPARE_LEVEL=$(1) SPARE_DB=$(2)/final.odb SPARE_SPEF=$(3) \
	  SPARE_SDC=$(2)/final_func.sdc SPARE_LANE_LIBERTY=$(SPARE_REPORT_LANE_VIEW) SPARE_THREADS=$(THREADS) \
	  SPARE_OUTPUT=$(SPARE_REPORT_OUT)/$(1).rpt taskset -c $(SPARES_CHECK_CPUS) $(PNR_TOOL) -exit scripts/spare_report.tcl \
	  > $(SPARE_REPORT_OUT)/$(1).log 2>&1; \
	status=$$?; grep "^spare report:" $(SPARE_REPORT_OUT)/$(1).log || { echo "spare report: $(1) did not run"; status=1; }; \
	exit $$status

spare-report-lane:
	@$(call spare_report,str_lane,$(SPARES_LANE),$(SPARES_LANE)/str_lane_slow.spef)

spare-report-top:
	@$(call spare_report,str_top,$(SPARES_TOP),$(SPARES_TOP)/str_top_slow.spef)

spare-report:
	@status=0; \
	($(call spare_report,str_lane,$(SPARES_LANE),$(SPARES_LANE)/str_lane_slow.spef)) || status=1; \
	($(call spare_report,str_top,$(SPARES_TOP),$(SPARES_TOP)/str_top_slow.spef)) || status=1; \
	exit $$status

# The report on faults planted in copies of the lane's database
.PHONY: spare-report-faults
spare-report-faults:
	@SPARE_TOOL="taskset -c $(SPARES_CHECK_CPUS) $(PNR_TOOL) -exit" FLOW_ROOT=$(FLOW_ROOT) \
	  SPARE_LANE_LIBERTY=$(SPARE_REPORT_LANE_VIEW) SPARE_FAULTS_OUT=$(SPARES_CHECKS)/spare_report_faults \
	  bash scripts/spare_report_faults.sh str_lane $(SPARES_LANE)
