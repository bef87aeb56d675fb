# simulator
SIM_EXE ?= poppy
SIM_THREADS ?= 4

# A bench in four states, every register and memory starting at X: top,
# file list, include folder, log, time limit in seconds, plusargs. The
# netlist runs without the cell models' specify blocks, so with no delay.
simulate = timeout $(5) $(SIM_EXE) sim -f $(2) +incdir+$(3) --top $(1) --timescale 1ns/1ps --seed 1 \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(6) > $(4) 2>&1
simulate_rtl = $(call simulate,$(1),$(2),$(3),$(4),$(5),$(6))
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4),$(5),-nospecify $(6))

# The same with every register and memory of one module starting at a random
# value in two states instead of X: as simulate, then module and seed.
simulate_random_start = $(call simulate,$(1),$(2),$(3),$(4),$(5),--two-state=random:$(8) --two-state-module $(7) $(6))

check_simulator = command -v $(SIM_EXE) > /dev/null || { echo "not found: $(SIM_EXE)"; exit 1; }
