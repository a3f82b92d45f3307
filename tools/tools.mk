# SYNTHESIS
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIS = gatesyn $(SYNTHESIS_SCRIPT)

# LAYOUT
ROUTER = laypnr -exit

# SIMULATION
SIMULATOR = poppy

# Two-state build of a bench, as the sign-off's activity run makes it
TWO_STATE_BUILD = $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique

# EQUIVALENCE
EQUIVALENCE = tools/eqcheck_job.sh

# LOG CHECK
LOG_CHECK = tools/log_check.sh

# TOOL VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
