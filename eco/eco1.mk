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
