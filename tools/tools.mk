# Tool commands

# Synthesis
SYNTH_VERSION_CMD = gatesyn --version
SYNTH = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) "

# Layout, with OpenROAD's commands
ROUTER_VERSION_CMD = laypnr -version
ROUTER = laypnr -exit

# Simulation
SIM_VERSION_CMD = poppy --version
SIM = poppy sim

# Equivalence
EQUIV_VERSION_CMD = eqcheck --version
EQUIV = tools/eqcheck.sh

# Print the versions in use
tool-versions:
	@$(SYNTH_VERSION_CMD) | head -1
	@$(ROUTER_VERSION_CMD) | head -1
	@$(SIM_VERSION_CMD) | head -1
	@$(EQUIV_VERSION_CMD) | head -1

.PHONY: tool-versions
