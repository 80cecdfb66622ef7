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
SETTINGS_abstract  := timing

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
	$(PNR_RUN) -exit $(FLOW_ROOT)/$(1)/$(2).tcl 2>&1 | tee -a $(@D)/logs/$(2).log

define run_stage
	@echo "flow: $(1) $(2)"
	@rm -f $(@D)/logs/$(2).log
	$(call run_command,$(1),$(2),$(3),$(4))
endef

# lane partition
$(LANE_OUT)/floorplan.key: FORCE
	$(call stage_key,str_lane,floorplan,$(STR_LANE_NETLIST) $(STR_LANE_SDC) $(wildcard constraints/str_lane*.sdc) $(wildcard $(STR_TOP_NETLIST)))
$(LANE_OUT)/pdn.key: $(LANE_OUT)/floorplan.key FORCE
	$(call stage_key,str_lane,pdn,,$<)
$(LANE_OUT)/place.key: $(LANE_OUT)/pdn.key FORCE
	$(call stage_key,str_lane,place,,$<)
$(LANE_OUT)/abstract.key: $(LANE_OUT)/place.key FORCE
	$(call stage_key,str_lane,abstract,,$<)

$(LANE_OUT)/1_floorplan.odb: $(LANE_OUT)/floorplan.key
	$(call run_stage,str_lane,floorplan,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/2_pdn.odb: $(LANE_OUT)/pdn.key $(LANE_OUT)/1_floorplan.odb
	$(call run_stage,str_lane,pdn,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/3_place.odb: $(LANE_OUT)/place.key $(LANE_OUT)/2_pdn.odb
	$(call run_stage,str_lane,place,$(STR_LANE_NETLIST),$(STR_LANE_SDC))
$(LANE_OUT)/placed.def $(LANE_OUT)/placed.v: $(LANE_OUT)/3_place.odb ;
# one session a corner, so that each view keeps its own delays
$(LANE_OUT)/str_lane.lef: $(LANE_OUT)/abstract.key $(LANE_OUT)/3_place.odb
	for corner in slow typ fast; do \
	  FLOW_CORNER=$$corner $(call run_command,str_lane,abstract,$(STR_LANE_NETLIST),$(STR_LANE_SDC)) || exit 1; \
	done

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

.PHONY: lane-floorplan lane-pdn lane-place lane-abstract top-floorplan top-pdn top-place
lane-floorplan: $(LANE_OUT)/1_floorplan.odb
lane-pdn: $(LANE_OUT)/2_pdn.odb
lane-place: $(LANE_OUT)/3_place.odb
lane-abstract: $(LANE_OUT)/str_lane.lef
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

clock-plan: $(TOP_OUT)/1_floorplan.odb
	cp $(TOP_OUT)/reports/clock_plan.rst doc/clock_plan.rst
