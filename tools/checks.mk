# Simulator and router commands of the project's own checks. The scripts
# fill in {files}, {top} and {script}.

CHECK_THREADS := 2
CHECK_SIMULATE := $(SIM_TOOL) sim --threads $(CHECK_THREADS) -f {files} --top {top}
CHECK_SIMULATE_DUMP := $(CHECK_SIMULATE) +vcd_arrays
CHECK_SIMULATE_GATES := $(SIM_TOOL) sim --threads $(CHECK_THREADS) -nospecify -f {files} --top {top}
CHECK_ROUTER := $(ROUTER_TOOL) -exit -no_init -no_splash -threads $(CHECK_THREADS) {script}

include tools/flat_timing.mk
