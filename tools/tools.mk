# SYNTHESIS
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTHESIS_SCRIPT)

# LAYOUT
ROUTER = laypnr -exit

# SIMULATION
SIMULATOR = poppy

# EQUIVALENCE
EQUIVALENCE = tools/eqcheck_job.sh

# LOG CHECK
LOG_CHECK = tools/log_check.sh

# TOOL VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
