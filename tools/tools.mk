# Tool commands

# Synthesis
SYNTH_VERSION_CMD = gatesyn --version
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) "

# Layout, with OpenROAD's commands and the router's own options from its hook file
ROUTER_VERSION_CMD = laypnr -version
LAYOUT_HOOKS = tools/layout_hooks.tcl
ROUTER = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit

# Final extraction in the open OpenROAD, whose SPEF matches sign-off's
EXTRACTOR = openroad -exit

# Simulation
SIM_VERSION_CMD = poppy --version
SIM = poppy sim

# Equivalence
EQUIV_VERSION_CMD = eqcheck --version
EQUIV = tools/eqcheck.sh
EQUIV_NETLISTS = tools/eqcheck_netlists.sh

# Print the versions in use
tool-versions:
	@$(SYNTH_VERSION_CMD) | head -1
	@$(ROUTER_VERSION_CMD) | head -1
	@$(SIM_VERSION_CMD) | head -1
	@$(EQUIV_VERSION_CMD) | head -1

.PHONY: tool-versions

# Options of the simulator for the project's own checks
SIM_TOP = --top
SIM_GATES = -nospecify
SIM_THREADS = --threads $(THREADS)
