# The locked testbench aims each register-port event at a window of 0.1 ns
# in clk_dac's phase. At a period that divides clk_cfg's 10 ns nearly
# evenly (12.005 cycles at 0.833 ns) an aimed event after a clk_dac reset
# can wait for hundreds of beats and outlast the bench's 400-beat tail. This
# runs underflow_edges at the build's period, where it may fail only so, and
# at two periods beside it, where it must pass, each from random register
# values as the random-start runs are.
BENCH_AIM_DIR = $(BUILD)/verify/bench_aim
BENCH_AIM_NEIGHBOURS = 0.830 0.840
BENCH_AIM_PERIOD = $(shell python3 -c 'print($(CLK_DAC_PERIOD_PS) / 1000)')
BENCH_AIM_CASES = $(dir $(DESIGN_JSON))tests/cases/

bench_aim_run = $(call simulate_random_start,$(BENCH_TOP),$(BENCH_AIM_DIR)/files.f,$(BENCH_AIM_DIR),$(2),$(SIM_LIMIT_S),\
  +test=underflow_edges +cases=$(BENCH_AIM_CASES) +period_ns=$(1),$(DESIGN_TOP),1)

.PHONY: check-bench-aim check-bench-aim-selftest

check-bench-aim: $(if $(ECO)$(VARIANT),$(ECO_SOURCE)/design.json)
	@$(check_simulator)
	rm -rf $(BENCH_AIM_DIR)
	mkdir -p $(BENCH_AIM_DIR)
	python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  > $(BENCH_AIM_DIR)/files.f
	for period in $(BENCH_AIM_PERIOD) $(BENCH_AIM_NEIGHBOURS); do \
	  $(call bench_aim_run,$$period,$(BENCH_AIM_DIR)/underflow_edges_$$period.log) || true; \
	done
	python3 tests/bench_aim.py --grade $(BENCH_AIM_DIR)/underflow_edges_$(BENCH_AIM_PERIOD).log \
	  --neighbour $(foreach period,$(BENCH_AIM_NEIGHBOURS),$(BENCH_AIM_DIR)/underflow_edges_$(period).log)

# must fail once the grade's run shows a lane mismatch and once a neighbour's run did not pass
check-bench-aim-selftest: check-bench-aim
	mkdir -p $(BENCH_AIM_DIR)/selftest
	awk '{ print } /^section calibration/ { print "ERROR at 100.000 ns: lane ie code 0000 against 0001 at beat 7" }' \
	  $(BENCH_AIM_DIR)/underflow_edges_$(BENCH_AIM_PERIOD).log > $(BENCH_AIM_DIR)/selftest/mismatch.log
	sed 's/^BENCH PASS/BENCH FAIL (1 errors in underflow_edges)/' \
	  $(BENCH_AIM_DIR)/underflow_edges_$(firstword $(BENCH_AIM_NEIGHBOURS)).log > $(BENCH_AIM_DIR)/selftest/neighbour.log
	if python3 tests/bench_aim.py --grade $(BENCH_AIM_DIR)/selftest/mismatch.log \
	  --neighbour $(BENCH_AIM_DIR)/underflow_edges_$(lastword $(BENCH_AIM_NEIGHBOURS)).log; then \
	  echo "FAIL selftest: a lane mismatch passed"; exit 1; fi
	if python3 tests/bench_aim.py --grade $(BENCH_AIM_DIR)/underflow_edges_$(BENCH_AIM_PERIOD).log \
	  --neighbour $(BENCH_AIM_DIR)/selftest/neighbour.log; then \
	  echo "FAIL selftest: a neighbour that did not pass was taken"; exit 1; fi
	@echo "PASS selftest: the bench aim check fails a lane mismatch and a neighbour that did not pass"
