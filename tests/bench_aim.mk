# Release 1.1's bench aims each register-port event at a window of 0.1 ns
# in clk_dac's phase. At a period that divides clk_cfg's 10 ns nearly
# evenly (12.005 cycles at 0.833 ns) an aimed event after a clk_dac reset
# can wait for hundreds of beats and outlast that bench's 400-beat tail. This
# runs release 1.1's bench and model (the tree with the function's patch
# alone) in underflow_edges at the build's period, where it may fail only
# so, and at two periods beside it, where it must pass, each from random
# register values as the random-start runs are. The grade's own bench is
# the one that its sign-off runs.
BENCH_AIM_DIR = $(BUILD)/verify/bench_aim
BENCH_AIM_NEIGHBOURS = 0.830 0.840
BENCH_AIM_PERIOD = $(shell python3 -c 'print($(CLK_DAC_PERIOD_PS) / 1000)')
BENCH_AIM_JSON = $(FUNCTION_SOURCE)/design.json
BENCH_AIM_CASES = $(FUNCTION_SOURCE)/tests/cases/

bench_aim_run = $(call simulate_random_start,$(BENCH_TOP),$(BENCH_AIM_DIR)/files.f,$(BENCH_AIM_DIR),$(2),$(SIM_LIMIT_S),\
  +test=underflow_edges +cases=$(BENCH_AIM_CASES) +period_ns=$(1),$(DESIGN_TOP),1)

.PHONY: check-bench-aim check-bench-aim-selftest bench-tail-selftest bench-sweep

# design and bench files of a design description, a line each
bench_file_list = python3 -c 'import json; design = json.load(open("$(1)")); print("\n".join(design["files"] + design["bench"]["files"]))'

check-bench-aim: $(BENCH_AIM_JSON)
	@$(check_simulator)
	rm -rf $(BENCH_AIM_DIR)
	mkdir -p $(BENCH_AIM_DIR)
	$(call bench_file_list,$(BENCH_AIM_JSON)) > $(BENCH_AIM_DIR)/files.f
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

# The grade's bench, from random register values as above, must pass
# underflow_edges at the grade's period, and must fail with one error, at that script and beat, once one bit of one tail beat
# is changed in a copy of the test cases: the last beat that it compares
# before the closing mute of the script that waits longest for it.
BENCH_TAIL_DIR = $(BUILD)/verify/bench_tail
BENCH_TAIL_CASES = $(dir $(DESIGN_JSON))tests/cases

bench_tail_run = $(call simulate_random_start,$(BENCH_TOP),$(BENCH_TAIL_DIR)/files.f,$(BENCH_TAIL_DIR),$(2),$(SIM_LIMIT_S),\
  +test=underflow_edges +cases=$(1)/ +period_ns=$(BENCH_AIM_PERIOD),$(DESIGN_TOP),1)

bench-tail-selftest: $(DESIGN_JSON)
	@$(check_simulator)
	rm -rf $(BENCH_TAIL_DIR)
	mkdir -p $(BENCH_TAIL_DIR)
	$(call bench_file_list,$(DESIGN_JSON)) > $(BENCH_TAIL_DIR)/files.f
	$(call bench_tail_run,$(BENCH_TAIL_CASES),$(BENCH_TAIL_DIR)/unchanged.log) || true
	python3 tests/bench_tail.py break --log $(BENCH_TAIL_DIR)/unchanged.log --cases $(BENCH_TAIL_CASES) \
	  --out $(BENCH_TAIL_DIR)/cases
	$(call bench_tail_run,$(BENCH_TAIL_DIR)/cases,$(BENCH_TAIL_DIR)/changed.log) || true
	python3 tests/bench_tail.py judge --log $(BENCH_TAIL_DIR)/changed.log --changed $(BENCH_TAIL_DIR)/cases/changed.txt

# underflow_edges of this build's bench (or of the tree whose design
# description BENCH_SWEEP_JSON names), from random register values, at every
# whole picosecond of clk_dac period from BENCH_SWEEP_FIRST to
# BENCH_SWEEP_LAST, with a table of the verdicts and the bands of periods
# that fail; a characterization for the run record, not a check
BENCH_SWEEP_JSON = $(DESIGN_JSON)
BENCH_SWEEP_DIR = $(BUILD)/verify/bench_sweep$(if $(filter-out $(DESIGN_JSON),$(BENCH_SWEEP_JSON)),_$(notdir $(patsubst %/,%,$(dir $(BENCH_SWEEP_JSON)))))
BENCH_SWEEP_FIRST = 700
BENCH_SWEEP_LAST = 1100
BENCH_SWEEP_JOBS = $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))

bench-sweep: $(BENCH_SWEEP_JSON)
	@$(check_simulator)
	rm -rf $(BENCH_SWEEP_DIR)
	mkdir -p $(BENCH_SWEEP_DIR)
	$(call bench_file_list,$(BENCH_SWEEP_JSON)) > $(BENCH_SWEEP_DIR)/files.f
	seq $(BENCH_SWEEP_FIRST) $(BENCH_SWEEP_LAST) | awk '{ printf "%.3f\n", $$1 / 1000 }' | \
	  xargs -P $(BENCH_SWEEP_JOBS) -I PERIOD sh -c 'timeout $(SIM_LIMIT_S) $(SIM_EXE) sim -f $(BENCH_SWEEP_DIR)/files.f +incdir+$(BENCH_SWEEP_DIR) \
	    --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
	    --two-state=random:1 --two-state-module $(DESIGN_TOP) \
	    +test=underflow_edges +cases=$(dir $(BENCH_SWEEP_JSON))tests/cases/ +period_ns=PERIOD > $(BENCH_SWEEP_DIR)/ue_PERIOD.log 2>&1; true'
	python3 tests/bench_sweep.py $(BENCH_SWEEP_DIR)/ue_*.log > $(BENCH_SWEEP_DIR)/sweep.tsv
	grep '^#' $(BENCH_SWEEP_DIR)/sweep.tsv
