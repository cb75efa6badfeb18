SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# synthesis of one level, settings in the environment of the command (see synth.tcl)
SYNTH = $(SYNTH_EXE) tools/synth.tcl

# OpenROAD-flow-scripts runs every layout step in the router
# Options of the router's own that the layout settings use, with values from each level's config.mk:
# the clock tree's slew aim at the registers and its skew bound (CTS_MAX_SLEW, CTS_MAX_SKEW), and
# hold repair in the top's ECO stage that pads only the ends under the margin.
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) 'CTS_TOOL_ARGS=-max_slew $$(CTS_MAX_SLEW) -max_skew $$(CTS_MAX_SKEW)' \
    'ECO_HOLD_TOOL_ARGS=-hold_missed_only'

# a plain OpenROAD script in the router: $(call pnr_script,SCRIPT)
pnr_script = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $(1)

# one run of a testbench: $(call simulate,TOP,FILE_LIST,TEST,SEED)
simulate = $(SIM_EXE) sim -f $(2) --top $(1) --seed $(4) --threads $(NUM_CORES) +test=$(3) +seed=$(4)

# elaboration alone: $(call elaborate,TOP,FILE_LIST)
elaborate = $(SIM_EXE) elab -f $(2) --top $(1)

# an equivalence job: $(call prove,JOB)
prove = $(EQUIV_EXE) --config $(1)

# a final netlist against the RTL, in FOLDER (see equiv.sh):
# $(call equivalence,FOLDER,TOP,NETLIST,LIBERTY,STAGES,CLOCKS,CONSTANTS,REMOVED_PORTS,RTL)
equivalence = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) tools/equiv.sh $(1) $(2) $(3) $(4) $(5) "$(6)" "$(7)" "$(8)" $(9)

tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.PHONY: tool-versions

# the project's own simulation checks (checks/sim.mk)
# one run of TOP from FILE_LIST in four states: $(call check_simulate,TOP,FILE_LIST,SEED,MORE)
check_simulate = $(SIM_EXE) sim -f $(2) --top $(1) --seed $(3) --threads 4 $(4)
# netlists run on the kit's cell models with their specify blocks off
SIM_NETLIST = -nospecify
# activity of the instance SCOPE (dots between levels) as SAIF from FROM_PS on: $(call sim_activity,FILE,SCOPE,FROM_PS)
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
# a second top module elaborated beside the bench: $(call sim_also_top,MODULE)
sim_also_top = --top $(1)
