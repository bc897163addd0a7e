# Scan shift and unknown-output checks in the four-state simulator (poppy)

CHECKS_SIM_THREADS := 4
CHECKS_SIM_SEED ?= 1

# Run file list $(1) with top $(2) and plusargs $(3)
checks_sim = poppy sim -f $(1) --top $(2) --seed $(CHECKS_SIM_SEED) --timescale 1ns/1ps \
	--threads $(CHECKS_SIM_THREADS) --build-threads $(CHECKS_SIM_THREADS) $(3)

# The kit's cell models run on a netlist without their specify blocks
CHECKS_SIM_NETLIST := -nospecify
