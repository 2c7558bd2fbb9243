# SYNTHESIS
GATESYN ?= gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.2
export SYNTH_LEAK_PRICE
SYNTH_SCRIPT := tools/synth.tcl

# $(1) build folder
define run_synthesis
	$(GATESYN) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]|PROOF-001|^constraints:|^worst slack|^no path' $(1)/synth.log > $(1)/synth_notes.txt || true
	! grep -nE '^(Warning|Error).*SDC-00[0-9]' $(1)/synth.log || (echo "synthesis: a constraint line did not run"; exit 1)
endef

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR_OPTIONS = -exit -no_init -no_splash -threads $(THREADS)

# $(1) stage script, $(2) log file
define run_layout
	$(LAYPNR) $(PNR_OPTIONS) -log $(2) $(1) > $(2).out 2>&1 || (tail -30 $(2).out; exit 1)
endef

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
EQCHECK ?= eqcheck
SIM_SEED ?= 1

# $(1) file list, $(2) bench top
define run_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED)
endef

# $(1) job file
define run_equivalence
	$(EQCHECK) --config $(1)
endef

# Budget of one check in seconds
EQUIV_WALL_S ?= 1800
export EQUIV_WALL_S

# $(1) work folder; the design comes in EQUIV_* variables
define check_equivalence
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) bash tools/equivalence.sh $(1)
endef

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
export TOOL_HOOKS := tools/hooks
