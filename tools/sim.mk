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

# The same with every register and memory starting at 0, as the sign-off
# runs of the testbench start: as simulate.
simulate_zero_start = $(call simulate,$(1),$(2),$(3),$(4),$(5),--x-initial 0 $(6))

check_simulator = command -v $(SIM_EXE) > /dev/null || { echo "not found: $(SIM_EXE)"; exit 1; }

# power activity
# The bench in two states with a C++ harness that dumps SAIF: top, file
# list, harness, build folder, log. Most nets of the netlist are named with
# a leading underscore, and the dump leaves those out unless told.
build_activity_bench = timeout 600 $(SIM_EXE) verilate --cc --exe --build --timing --trace-saif --trace-underscore \
  --timescale 1ns/1ps --prefix Vbench --top-module $(1) -f $(2) $(abspath $(3)) --Mdir $(4) -j $(SIM_THREADS) > $(5) 2>&1

# a run of that build: build folder, log, time limit in seconds, plusargs
run_activity_bench = timeout $(3) $(1)/Vbench $(4) > $(2) 2>&1
