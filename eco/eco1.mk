# Functional ECO 1 (release 1.2) on the routed databases of release 1.1

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_LANE_DESIGN := eco/eco1/str_lane.json
ECO1_TOP_DESIGN := eco/eco1/str_top.json

# Patched copies of the RTL, model and benches
$(ECO1_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$(ECO1_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)),eco1 sources)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# Synthesis of the patched RTL with release 1.1's settings and constraints
ECO1_LANE_NETLIST := $(ECO1)/synth/str_lane/str_lane.v
ECO1_TOP_NETLIST := $(ECO1)/synth/str_top/str_top.v
ECO1_LANE_RTL = $(call design_files,$(ECO1_LANE_DESIGN))
ECO1_TOP_RTL = $(call design_files,$(ECO1_TOP_DESIGN))

$(ECO1)/synth/str_lane/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO1_LANE_DESIGN) $(ECO1_LANE_RTL) $(LANE_SDC) tools/synth.tcl,eco1 str_lane)

$(ECO1_LANE_NETLIST): $(ECO1)/synth/str_lane/inputs.sha256
	@echo "synth: eco1 str_lane"
	$(call synthesize,str_lane,$(@D),constraints/str_lane.func.sdc,$(ECO1_LANE_RTL))

$(ECO1)/synth/str_top/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call content_stamp,$(ECO1_TOP_DESIGN) $(ECO1_TOP_RTL) $(TOP_SDC) tools/synth.tcl,eco1 str_top)

$(ECO1_TOP_NETLIST): $(ECO1)/synth/str_top/inputs.sha256
	@echo "synth: eco1 str_top"
	$(call synthesize,str_top,$(@D),constraints/str_top.func.sdc,$(ECO1_TOP_RTL))

.PHONY: eco1-synth
eco1-synth: $(ECO1_LANE_NETLIST) $(ECO1_TOP_NETLIST)

# Cones of the changed and new registers, copied into the routed lane
ECO1_LANE := $(ECO1)/pnr/str_lane
ECO1_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO1_EDIT_LIB := flow/lib/eco_edit.tcl flow/lib/eco_route.tcl $(FLOW_LIB)

# $(call eco1_edits,LEVEL,OLD_NETLIST,NEW_NETLIST,LAYOUT_NETLIST,RTL_FILES)
define eco1_edits
	$(call eco_points,$(1),$(2),$(3),$(ECO1)/points/$(1),$(5))
	python3 flow/lib/eco_cones.py --old $(2) --new $(3) --layout $(4) --liberty $(ECO1_LIBERTY) \
	  --points $(ECO1)/points/$(1)/points.json --edits $(@D)/edits.tcl --report $(@D)/cones.rpt
endef

$(ECO1_LANE)/edits.key: $(LANE_NETLIST) $(ECO1_LANE_NETLIST) $(LANE_OUT)/final.v FORCE
	$(call content_stamp,$(LANE_NETLIST) $(ECO1_LANE_NETLIST) $(LANE_OUT)/final.v flow/lib/eco_cones.py tools/eco_points.tcl,eco1 str_lane cones)
$(ECO1_LANE)/edits.tcl: $(ECO1_LANE)/edits.key
	$(call eco1_edits,str_lane,$(LANE_NETLIST),$(ECO1_LANE_NETLIST),$(LANE_OUT)/final.v,$(LANE_RTL))

# the ECO stage on release 1.1's routed lane, on eight cores of its own
$(ECO1_LANE)/eco.key: $(ECO1_LANE)/edits.tcl $(LANE_OUT)/final.odb $(LANE_OUT)/final.cells FORCE
	$(call content_stamp,$(LANE_OUT)/final.odb $(LANE_OUT)/final.cells $(ECO1_LANE)/edits.tcl flow/str_lane/eco1.tcl \
	  flow/str_lane/setup.tcl flow/str_lane/timing.tcl $(ECO1_EDIT_LIB),eco1 str_lane)
$(ECO1_LANE)/final.odb: PNR_RUN = taskset -c $(LANE_ROUTE_CPUS) $(PNR_TOOL)
$(ECO1_LANE)/final.odb: export ECO_START = $(abspath $(LANE_OUT)/final.odb)
$(ECO1_LANE)/final.odb: export ECO_EDITS = $(abspath $(ECO1_LANE)/edits.tcl)
$(ECO1_LANE)/final.odb: $(ECO1_LANE)/eco.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_lane,eco1,$(ECO1_LANE_NETLIST),$(STR_LANE_SDC))
$(ECO1_LANE)/final.def $(ECO1_LANE)/final.v $(ECO1_LANE)/final.sdc $(ECO1_LANE)/final.cells: $(ECO1_LANE)/final.odb ;

.PHONY: eco1-lane
eco1-lane: $(ECO1_LANE)/final.odb

# GDS of the ECO'd lane
$(ECO1_LANE)/final.gds: $(ECO1_LANE)/final.def $(ECO1_LANE)/final.cells $(FLOW_ROOT)/str_lane/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(ECO1_LANE)/final.def -rd cells=$(ECO1_LANE)/final.cells -rd output=$@ \
	  -r $(FLOW_ROOT)/str_lane/gds.py 2>&1 | tee $(ECO1_LANE)/logs/gds.log; test $${PIPESTATUS[0]} -eq 0 && test -s $@

# abstract, timing models and parasitics of the ECO'd lane, one session a
# corner as for release 1.1, with the reset pins' arcs written again from
# the lane's own reset bounds in both modes
$(ECO1_LANE)/str_lane.lef: $(ECO1_LANE)/final.odb $(LANE_TIMING) $(FLOW_ROOT)/str_lane/views.tcl \
	  $(FLOW_ROOT)/str_lane/reset_arcs.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log $(@D)/logs/reset_arcs.log
	$(call extract_corners,str_lane,$(ECO1_LANE)/final.def,$(ECO1_LANE)/str_lane)
	for corner in $(LANE_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,views,$(ECO1_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,reset_arcs,$(ECO1_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	done
$(foreach corner,$(LANE_CORNERS),$(ECO1_LANE)/str_lane_$(corner).lib $(ECO1_LANE)/str_lane_$(corner).spef): $(ECO1_LANE)/str_lane.lef ;

$(ECO1_LANE)/final_%.sdc: $(ECO1_LANE)/final.odb constraints/str_lane.%.sdc constraints/str_lane.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_lane,$*)

ECO1_LANE_HANDOFF := $(ECO1_LANE)/final.gds $(ECO1_LANE)/final.def $(ECO1_LANE)/final.v \
	$(foreach mode,$(MODES),$(ECO1_LANE)/final_$(mode).sdc) $(ECO1_LANE)/str_lane.lef \
	$(foreach corner,$(LANE_CORNERS),$(ECO1_LANE)/str_lane_$(corner).lib $(ECO1_LANE)/str_lane_$(corner).spef)

.PHONY: eco1-lane-views
eco1-lane-views: $(ECO1_LANE_HANDOFF)

# Cone of the changed ID bit, copied into the routed top after its hold ECO,
# which then takes the ECO'd lane's views
ECO1_TOP := $(ECO1)/pnr/str_top
$(ECO1_TOP)/edits.key: $(TOP_NETLIST) $(ECO1_TOP_NETLIST) $(TOP_OUT)/final.v FORCE
	$(call content_stamp,$(TOP_NETLIST) $(ECO1_TOP_NETLIST) $(TOP_OUT)/final.v flow/lib/eco_cones.py tools/eco_points.tcl,eco1 str_top cones)
$(ECO1_TOP)/edits.tcl: $(ECO1_TOP)/edits.key
	$(call eco1_edits,str_top,$(TOP_NETLIST),$(ECO1_TOP_NETLIST),$(TOP_OUT)/final.v,$(TOP_RTL))

$(ECO1_TOP)/eco.key: $(ECO1_TOP)/edits.tcl $(ECO1_LANE)/str_lane.lef $(TOP_OUT)/final.odb $(TOP_OUT)/final.cells FORCE
	$(call content_stamp,$(TOP_OUT)/final.odb $(TOP_OUT)/final.cells $(ECO1_TOP)/edits.tcl flow/str_top/eco1.tcl \
	  flow/str_top/setup.tcl flow/str_top/corners.tcl $(ECO1_EDIT_LIB) $(ECO1_LANE)/str_lane.lef \
	  $(foreach corner,$(LANE_CORNERS),$(ECO1_LANE)/str_lane_$(corner).lib),eco1 str_top)
$(ECO1_TOP)/final.odb: PNR_RUN = taskset -c $(TOP_CPUS) $(PNR_TOOL)
$(ECO1_TOP)/final.odb: private LANE_OUT = $(ECO1_LANE)
$(ECO1_TOP)/final.odb: export ECO_START = $(abspath $(TOP_OUT)/final.odb)
$(ECO1_TOP)/final.odb: export ECO_EDITS = $(abspath $(ECO1_TOP)/edits.tcl)
$(ECO1_TOP)/final.odb: export ECO_RELEASE_LANE = $(abspath build/pnr/str_lane)
$(ECO1_TOP)/final.odb: $(ECO1_TOP)/eco.key
	@mkdir -p $(@D)/logs
	$(call run_stage,str_top,eco1,$(ECO1_TOP_NETLIST),$(STR_TOP_SDC))
$(ECO1_TOP)/final.def $(ECO1_TOP)/final.v $(ECO1_TOP)/final.spef $(ECO1_TOP)/final.cells: $(ECO1_TOP)/final.odb ;

# the top's layout with the four ECO'd lanes
$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_TOP)/final.cells $(ECO1_LANE)/final.gds $(FLOW_ROOT)/str_top/gds.py
	$(KLAYOUT) -zz -rd routed_def=$(ECO1_TOP)/final.def -rd cells=$(ECO1_TOP)/final.cells -rd output=$@ \
	  -rd lane_name=str_lane -rd lane_count=4 -r $(FLOW_ROOT)/str_top/gds.py 2>&1 | tee $(ECO1_TOP)/logs/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0 && test -s $@

# the top's views and final constraints, on the ECO'd lane's views
$(ECO1_TOP)/str_top.lef: PNR_RUN = taskset -c $(TOP_VIEWS_CPUS) $(PNR_TOOL)
$(ECO1_TOP)/str_top.lef: private LANE_OUT = $(ECO1_LANE)
$(ECO1_TOP)/str_top.lef: $(ECO1_TOP)/final.odb $(FLOW_ROOT)/str_top/views.tcl $(FLOW_ROOT)/lib/extraction.tcl
	@rm -f $(@D)/logs/views.log
	$(call extract_corners,str_top,$(ECO1_TOP)/final.def,$(ECO1_TOP)/str_top)
	for corner in $(TOP_CORNERS); do \
	  FLOW_CORNER=$$corner $(call run_command,str_top,views,$(ECO1_TOP_NETLIST),$(STR_TOP_SDC)) || exit 1; \
	done
$(foreach corner,$(TOP_CORNERS),$(ECO1_TOP)/str_top_$(corner).lib $(ECO1_TOP)/str_top_$(corner).spef): $(ECO1_TOP)/str_top.lef ;

$(ECO1_TOP)/final_%.sdc: private LANE_OUT = $(ECO1_LANE)
$(ECO1_TOP)/final_%.sdc: $(ECO1_TOP)/final.odb constraints/str_top.%.sdc constraints/str_top.sdc $(FLOW_ROOT)/lib/final_sdc.tcl
	$(call final_sdc,str_top,$*)

ECO1_TOP_HANDOFF := $(ECO1_TOP)/final.gds $(ECO1_TOP)/final.def $(ECO1_TOP)/final.v \
	$(foreach mode,$(MODES),$(ECO1_TOP)/final_$(mode).sdc) $(ECO1_TOP)/str_top.lef \
	$(foreach corner,$(TOP_CORNERS),$(ECO1_TOP)/str_top_$(corner).lib $(ECO1_TOP)/str_top_$(corner).spef)

.PHONY: eco1-top eco1-views
eco1-top: $(ECO1_TOP)/final.odb
eco1-views: $(ECO1_LANE_HANDOFF) $(ECO1_TOP_HANDOFF)

# Equivalence of each ECO'd netlist with the patched RTL
.PHONY: eco1-equiv eco1-equiv-lane eco1-equiv-top
eco1-equiv: eco1-equiv-lane eco1-equiv-top
eco1-equiv-lane: $(ECO1)/equiv/str_lane.pass
eco1-equiv-top: $(ECO1)/equiv/str_top.pass

$(ECO1)/equiv/str_lane.sha256: FORCE
	$(call content_stamp,$(ECO1_LANE)/final.v $(ECO1_LANE_NETLIST) $(ECO1_LANE_RTL) tools/equiv.tcl,eco1 str_lane routed)
$(ECO1)/equiv/str_lane.pass: $(ECO1)/equiv/str_lane.sha256
	$(call prove_equal,str_lane,$(ECO1_LANE)/final.v,$(ECO1)/synth/str_lane/stages,$(ECO1)/equiv/str_lane,$(ECO1_LANE_RTL))
	touch $@

$(ECO1)/equiv/str_top.sha256: FORCE
	$(call content_stamp,$(ECO1_TOP)/final.v $(ECO1_TOP_NETLIST) $(ECO1_TOP_RTL) tools/equiv.tcl,eco1 str_top routed)
$(ECO1)/equiv/str_top.pass: $(ECO1)/equiv/str_top.sha256
	$(call prove_equal,str_top,$(ECO1_TOP)/final.v,$(ECO1)/synth/str_top/stages,$(ECO1)/equiv/str_top,$(ECO1_TOP_RTL))
	touch $@

# Sign-off checks of the ECO configurations that CI runs at every landing
.PHONY: check-eco1-lane check-eco1-top
check-eco1-lane: $(ECO1_SRC)/applied
	signoff run signoff/str_lane_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-str_lane_eco1

check-eco1-top: $(ECO1_SRC)/applied
	signoff run signoff/str_top_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci-str_top_eco1
