# These read the routed database as it stands and never start the flow, so
# run make final first.
ARRIVAL_CORNERS = ss ff
ARRIVAL_ODB = $(RESULTS)/6_final.odb
ARRIVAL_TOLERANCE = 0.5
arrival_corner_ss = slow
arrival_corner_ff = fast

# reports folder, corner
arrival_table = $(1)/clock_arrivals_$(2).tsv
ARRIVAL_TABLES = $(foreach corner,$(ARRIVAL_CORNERS),$(call arrival_table,$(REPORT_OUT),$(corner)))
ARRIVAL_PAIRS = $(foreach corner,$(ARRIVAL_CORNERS),$(call arrival_table,$(BASE_BUILD)/reports,$(corner)) \
  $(call arrival_table,$(REPORT_OUT),$(corner)))
need_arrival_odb = test -s $(ARRIVAL_ODB) || { echo "no routed database at $(ARRIVAL_ODB), make final first"; exit 1; }

.PHONY: clock-arrivals check-eco-arrivals check-eco-arrivals-selftest

# both corners, even when the first fails
clock-arrivals:
	@$(need_arrival_odb)
	@failed=0; \
	for table in $(ARRIVAL_TABLES); do \
	  $(MAKE) --no-print-directory $$table || failed=1; \
	done; \
	exit $$failed

# The old table goes first, so that a failed session never leaves it standing.
$(ARRIVAL_TABLES): $(call arrival_table,$(REPORT_OUT),%): FORCE
	@$(need_arrival_odb)
	@mkdir -p $(REPORT_OUT)
	@rm -f $@
	$(call run_layout_script,flow/clock_arrivals.tcl,$(ARRIVAL_ODB),$@,REPORT_CORNER=$(arrival_corner_$*))
	@grep -h "^arrivals at" $@.log

# both layouts and both corners, even when one of them fails
check-eco-arrivals:
	@test -n "$(BASE_BUILD)" || { echo "check-eco-arrivals compares an ECO with the layout it was made on, give ECO=NAME"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory clock-arrivals || status=1; \
	$(MAKE) --no-print-directory $(BASE_ARGS) clock-arrivals || status=1; \
	python3 tests/compare_arrivals.py --tolerance $(ARRIVAL_TOLERANCE) $(ARRIVAL_PAIRS) || status=1; \
	exit $$status

# The comparison must fail on a copy of the SS table with the first
# register's arrival 0.6 ps later, and on one with that register left out,
# each for that register. The table against itself must pass.
ARRIVAL_SELFTEST_DIR = $(REPORT_OUT)/selftest/arrivals
ARRIVAL_SELFTEST_TABLE = $(call arrival_table,$(REPORT_OUT),ss)

check-eco-arrivals-selftest:
	@test -s $(ARRIVAL_SELFTEST_TABLE) || $(MAKE) --no-print-directory $(ARRIVAL_SELFTEST_TABLE)
	@rm -rf $(ARRIVAL_SELFTEST_DIR)
	@mkdir -p $(ARRIVAL_SELFTEST_DIR)
	@python3 tests/compare_arrivals.py --tolerance $(ARRIVAL_TOLERANCE) $(ARRIVAL_SELFTEST_TABLE) $(ARRIVAL_SELFTEST_TABLE) \
	  > $(ARRIVAL_SELFTEST_DIR)/same.txt || { cat $(ARRIVAL_SELFTEST_DIR)/same.txt; echo "FAIL selftest: the table fails against itself"; exit 1; }
	@awk -F '\t' -v OFS='\t' -v expected=$(ARRIVAL_SELFTEST_DIR)/moved_expected.txt \
	  'NR == 2 { printf "  %s on %s: %.2f against %.2f ps, 0.60 ps apart\n", $$1, $$2, $$3, $$3 + 0.6 > expected; \
	    $$3 = sprintf("%.2f", $$3 + 0.6) } { print }' $(ARRIVAL_SELFTEST_TABLE) > $(ARRIVAL_SELFTEST_DIR)/moved.tsv
	@awk -F '\t' -v expected=$(ARRIVAL_SELFTEST_DIR)/removed_expected.txt \
	  'NR == 2 { printf "  missing: %s on %s\n", $$1, $$2 > expected; next } { print }' \
	  $(ARRIVAL_SELFTEST_TABLE) > $(ARRIVAL_SELFTEST_DIR)/removed.tsv
	@status=0; \
	for copy in moved removed; do \
	  result=0; \
	  python3 tests/compare_arrivals.py --tolerance $(ARRIVAL_TOLERANCE) $(ARRIVAL_SELFTEST_TABLE) \
	    $(ARRIVAL_SELFTEST_DIR)/$$copy.tsv > $(ARRIVAL_SELFTEST_DIR)/$$copy.txt || result=$$?; \
	  cat $(ARRIVAL_SELFTEST_DIR)/$$copy.txt; \
	  if [ $$result -ne 1 ] || ! grep -q "^FAIL " $(ARRIVAL_SELFTEST_DIR)/$$copy.txt \
	    || ! grep -qxF -f $(ARRIVAL_SELFTEST_DIR)/$${copy}_expected.txt $(ARRIVAL_SELFTEST_DIR)/$$copy.txt; then \
	    echo "FAIL selftest: the comparison did not fail the $$copy register as expected:"; \
	    cat $(ARRIVAL_SELFTEST_DIR)/$${copy}_expected.txt; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS selftest: the comparison fails a register 0.6 ps late and a register left out"; fi; \
	exit $$status
