# Metal-only ECO 2 (release 1.4) on the routed databases of release 1.3:
# EVENTS.moved in each lane and the top's new ID, made from the spare cells

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_LANE_DESIGN := eco/eco2/str_lane.json
ECO2_TOP_DESIGN := eco/eco2/str_top.json

# Copies of ECO 1's patched RTL, model and benches with ECO 2's patches
$(ECO2_SRC)/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_PATCHES) $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv $(ECO1_SRC)/model/*.sv $(ECO1_SRC)/tb/*.sv)),eco2 sources)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  echo "eco2: applying $$patch"; \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied

# Synthesis of the patched RTL with release 1.1's settings and constraints.
# The layouts are not made from it: it is files.synth of the ECO 2
# configurations, and the netlist that equivalence compares with.
ECO2_LANE_NETLIST := $(ECO2)/synth/str_lane/str_lane.v
ECO2_TOP_NETLIST := $(ECO2)/synth/str_top/str_top.v
ECO2_LANE_RTL = $(call design_files,$(ECO2_LANE_DESIGN))
ECO2_TOP_RTL = $(call design_files,$(ECO2_TOP_DESIGN))

$(ECO2)/synth/str_lane/inputs.sha256: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_LANE_DESIGN) $(ECO2_LANE_RTL) $(LANE_SDC) tools/synth.tcl,eco2 str_lane)

$(ECO2_LANE_NETLIST): $(ECO2)/synth/str_lane/inputs.sha256
	@echo "synth: eco2 str_lane"
	$(call synthesize,str_lane,$(@D),constraints/str_lane.func.sdc,$(ECO2_LANE_RTL))

$(ECO2)/synth/str_top/inputs.sha256: $(ECO2_SRC)/applied FORCE
	$(call content_stamp,$(ECO2_TOP_DESIGN) $(ECO2_TOP_RTL) $(TOP_SDC) tools/synth.tcl,eco2 str_top)

$(ECO2_TOP_NETLIST): $(ECO2)/synth/str_top/inputs.sha256
	@echo "synth: eco2 str_top"
	$(call synthesize,str_top,$(@D),constraints/str_top.func.sdc,$(ECO2_TOP_RTL))

.PHONY: eco2-synth
eco2-synth: $(ECO2_LANE_NETLIST) $(ECO2_TOP_NETLIST)

# The change on release 1.3's routed lane, on eight cores of its own
ECO2_LANE := $(ECO2)/pnr/str_lane
ECO2_LIB := flow/lib/eco_spares.tcl flow/lib/eco_route.tcl $(FLOW_LIB)
$(ECO2_LANE)/eco2.key: $(SPARES_LANE)/final.odb $(SPARES_LANE)/final.cells FORCE
	$(call content_stamp,$(SPARES_LANE)/final.odb $(SPARES_LANE)/final.cells flow/str_lane/eco2.tcl \
	  flow/str_lane/setup.tcl flow/str_lane/timing.tcl $(ECO2_LIB),eco2 str_lane)
$(ECO2_LANE)/final.odb: PNR_RUN = taskset -c $(LANE_ROUTE_CPUS) $(PNR_TOOL)
$(ECO2_LANE)/final.odb: export ECO2_START = $(abspath $(SPARES_LANE)/final.odb)
$(ECO2_LANE)/final.odb: $(ECO2_LANE)/eco2.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_lane,eco2,$(ECO2_LANE_NETLIST),$(STR_LANE_SDC))
$(ECO2_LANE)/final.def $(ECO2_LANE)/final.v $(ECO2_LANE)/final.sdc $(ECO2_LANE)/final.cells: $(ECO2_LANE)/final.odb ;

.PHONY: eco2-lane
eco2-lane: $(ECO2_LANE)/final.odb

# GDS of the changed lane
$(ECO2_LANE)/final.gds: $(ECO2_LANE)/final.def $(ECO2_LANE)/final.cells $(FLOW_ROOT)/str_lane/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(ECO2_LANE)/final.def -rd cells=$(ECO2_LANE)/final.cells -rd output=$@ \
	  -r $(FLOW_ROOT)/str_lane/gds.py 2>&1 | tee $(ECO2_LANE)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# abstract, timing models with the reset arcs of both modes, and parasitics
# of the changed lane, one session a corner
$(ECO2_LANE)/str_lane.lef: $(ECO2_LANE)/final.odb $(LANE_TIMING) $(FLOW_ROOT)/str_lane/views.tcl \
	  $(FLOW_ROOT)/str_lane/reset_arcs.tcl $(FLOW_ROOT)/lib/reset_arcs.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log $(@D)/logs/reset_arcs.log
	$(call extract_corners,str_lane,$(ECO2_LANE)/final.def,$(ECO2_LANE)/str_lane)
	for corner in $(LANE_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,views,$(ECO2_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,reset_arcs,$(ECO2_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	done
$(foreach corner,$(LANE_CORNERS),$(ECO2_LANE)/str_lane_$(corner).lib $(ECO2_LANE)/str_lane_$(corner).spef): $(ECO2_LANE)/str_lane.lef ;

$(ECO2_LANE)/final_%.sdc: $(ECO2_LANE)/final.odb constraints/str_lane.%.sdc constraints/str_lane.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_lane,$*)

ECO2_LANE_HANDOFF := $(ECO2_LANE)/final.gds $(ECO2_LANE)/final.def $(ECO2_LANE)/final.v \
	$(foreach mode,$(MODES),$(ECO2_LANE)/final_$(mode).sdc) $(ECO2_LANE)/str_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(ECO2_LANE)/str_lane_$(corner).lib $(ECO2_LANE)/str_lane_$(corner).spef)

.PHONY: eco2-lane-views
eco2-lane-views: $(ECO2_LANE_HANDOFF)

# The change on release 1.3's routed top, which then takes the lane views
# of release 1.4
ECO2_TOP := $(ECO2)/pnr/str_top
$(ECO2_TOP)/eco2.key: $(ECO2_LANE)/str_lane.lef $(SPARES_TOP)/final.odb $(SPARES_TOP)/final.cells FORCE
	$(call content_stamp,$(SPARES_TOP)/final.odb $(SPARES_TOP)/final.cells flow/str_top/eco2.tcl \
	  flow/str_top/setup.tcl flow/str_top/corners.tcl $(ECO2_LIB) $(ECO2_LANE)/str_lane.lef \
	  $(foreach corner,$(LANE_CORNERS),$(ECO2_LANE)/str_lane_$(corner).lib),eco2 str_top)
$(ECO2_TOP)/final.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(ECO2_TOP)/final.odb: private LANE_OUT = $(ECO2_LANE)
$(ECO2_TOP)/final.odb: export ECO2_START = $(abspath $(SPARES_TOP)/final.odb)
$(ECO2_TOP)/final.odb: export ECO2_RELEASE_LANE = $(abspath $(SPARES_LANE))
$(ECO2_TOP)/final.odb: $(ECO2_TOP)/eco2.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_top,eco2,$(ECO2_TOP_NETLIST),$(STR_TOP_SDC))
$(ECO2_TOP)/final.def $(ECO2_TOP)/final.v $(ECO2_TOP)/final.spef $(ECO2_TOP)/final.cells: $(ECO2_TOP)/final.odb ;

# the top's layout with the four lanes of release 1.4
$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.cells $(ECO2_LANE)/final.gds $(FLOW_ROOT)/str_top/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(ECO2_TOP)/final.def -rd cells=$(ECO2_TOP)/final.cells -rd output=$@ \
	  -rd lane_name=str_lane -rd lane_count=4 -r $(FLOW_ROOT)/str_top/gds.py 2>&1 | tee $(ECO2_TOP)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

# the top's views and final constraints, on the lane views of release 1.4,
# with the reset arcs of both modes written from the top's own bound
$(ECO2_TOP)/str_top.lef: PNR_RUN = taskset -c $(TOP_VIEWS_CPUS) $(PNR_TOOL)
$(ECO2_TOP)/str_top.lef: private LANE_OUT = $(ECO2_LANE)
$(ECO2_TOP)/str_top.lef: $(ECO2_TOP)/final.odb $(FLOW_ROOT)/str_top/views.tcl $(FLOW_ROOT)/str_top/reset_arcs.tcl \
	  $(FLOW_ROOT)/lib/reset_arcs.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log $(@D)/logs/reset_arcs.log
	$(call extract_corners,str_top,$(ECO2_TOP)/final.def,$(ECO2_TOP)/str_top)
	for corner in $(TOP_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_top,views,$(ECO2_TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	  FLOW_CORNER=$$corner $(call run_command,str_top,reset_arcs,$(ECO2_TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	done
$(foreach corner,$(TOP_CORNERS),$(ECO2_TOP)/str_top_$(corner).lib $(ECO2_TOP)/str_top_$(corner).spef): $(ECO2_TOP)/str_top.lef ;

$(ECO2_TOP)/final_%.sdc: private LANE_OUT = $(ECO2_LANE)
$(ECO2_TOP)/final_%.sdc: $(ECO2_TOP)/final.odb constraints/str_top.%.sdc constraints/str_top.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_top,$*)

ECO2_TOP_HANDOFF := $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.def $(ECO2_TOP)/final.v \
	$(foreach mode,$(MODES),$(ECO2_TOP)/final_$(mode).sdc) $(ECO2_TOP)/str_top.lef \
	$(foreach corner,$(TOP_CORNERS),$(ECO2_TOP)/str_top_$(corner).lib $(ECO2_TOP)/str_top_$(corner).spef)

.PHONY: eco2-top eco2-views
eco2-top: $(ECO2_TOP)/final.odb
# the synthesized netlists of the patched RTL are the sign-off's files.synth
eco2-views: $(ECO2_LANE_HANDOFF) $(ECO2_TOP_HANDOFF) $(ECO2_LANE_NETLIST) $(ECO2_TOP_NETLIST)

# Equivalence of each changed netlist with the patched RTL, guided by the
# stages of its synthesis. The lane's spare flop takes the name of the RTL
# register that it holds in the checked copy: without it the search found no
# relation between the registers within its budget.
.PHONY: eco2-equiv eco2-equiv-lane eco2-equiv-top
eco2-equiv: eco2-equiv-lane eco2-equiv-top
eco2-equiv-lane: $(ECO2)/equiv/str_lane.pass
eco2-equiv-top: $(ECO2)/equiv/str_top.pass

$(ECO2)/equiv/str_lane.sha256: FORCE
	$(call content_stamp,$(ECO2_LANE)/final.v $(ECO2_LANE)/reports/eco2_registers.txt $(ECO2_LANE_NETLIST) $(ECO2_LANE_RTL) tools/equiv.tcl,eco2 str_lane routed)
$(ECO2)/equiv/str_lane.pass: $(ECO2)/equiv/str_lane.sha256
	EQUIV_REGISTERS=$(abspath $(ECO2_LANE)/reports/eco2_registers.txt) \
	  $(call prove_equal,str_lane,$(ECO2_LANE)/final.v,$(ECO2)/synth/str_lane/stages,$(ECO2)/equiv/str_lane,$(ECO2_LANE_RTL))
	touch $@

$(ECO2)/equiv/str_top.sha256: FORCE
	$(call content_stamp,$(ECO2_TOP)/final.v $(ECO2_TOP_NETLIST) $(ECO2_TOP_RTL) tools/equiv.tcl,eco2 str_top routed)
$(ECO2)/equiv/str_top.pass: $(ECO2)/equiv/str_top.sha256
	$(call prove_equal,str_top,$(ECO2_TOP)/final.v,$(ECO2)/synth/str_top/stages,$(ECO2)/equiv/str_top,$(ECO2_TOP_RTL))
	touch $@
