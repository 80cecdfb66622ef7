# Tool commands

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Versions, which every content stamp of a stage takes in
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) --version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# Synthesize one level: $(call synthesize,LEVEL,OUT_DIR,SDC,RTL_FILES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) 2>&1 | tee $(2)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Prove a netlist equal to the RTL: $(call prove_equal,LEVEL,NETLIST,STAGES,WORK_DIR,RTL_FILES)
prove_equal = tclsh tools/equiv.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) 2>&1 | tee $(4).log; test $${PIPESTATUS[0]} -eq 0

# Simulate a gate netlist in four states with timing checks off: $(SIM_NETLIST) FILE_LIST TOP
SIM_NETLIST = env SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(THREADS) tools/sim_netlist.sh

# Four-state RTL simulation for the reset check: $(SIM_FOUR_STATE) -f FILE_LIST --top TOP
SIM_FOUR_STATE ?= $(SIM_TOOL) sim

# Build a testbench as sign-off's bench check does: $(SIM_BENCH) OBJ_DIR TOP FILES
SIM_BENCH = env SIM_TOOL=$(SIM_TOOL) SIM_THREADS=$(THREADS) tools/sim_bench.sh

# Registers whose next state differs between two synthesized netlists, with
# the inputs that show each: $(call eco_points,LEVEL,OLD,NEW,WORK_DIR,RTL_FILES)
eco_points = mkdir -p $(4) && tclsh tools/eco_points.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(4).log 2>&1 \
	|| { tail -5 $(4).log; exit 1; }; tail -1 $(4).log

# Prove a mutated unit equal to the unit as written, at its ports from reset:
# $(MUTANT_EQUIV) UNIT WORK_DIR THREADS BUDGET_S PARAMETERS MUTANT_RTL_DIR RTL_FILES
# Exit 0 proved, 1 not equivalent, 2 undecided.
MUTANT_EQUIV = tclsh tools/mutant_equiv.tcl
