# These read the final DEF as it stands and never start the flow, so run
# make final first.
REPORT_OUT = $(BUILD)/reports
REPORT_THREADS ?= 4
REPORT_TIMEOUT ?= 1800
REPORT_DEF ?= $(FINAL_DIR)/$(DESIGN_TOP).def
REPORT_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)
REPORT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
REPORT_LIBS_ss = $(SLOW_LIBS) $(MACRO_LIBS)
REPORT_LIBS_ff = $(FAST_LIBS) $(MACRO_LIBS)
SLVT_LIMIT ?= 32

report_session = timeout $(REPORT_TIMEOUT) openroad -no_init -no_splash -threads $(REPORT_THREADS) -exit

# A report passes only when the session ends well and its last line is a
# PASS, so a crash or a cut-off report fails too. The old report goes first,
# so that a failed run never leaves it standing: script, report, settings.
define run_report
{ status=0; rm -f $(2); \
  $(3) REPORT_FILE=$(2) $(report_session) $(1) > $(2).log 2>&1 || status=$$?; \
  grep -h '^\(PASS\|FAIL\) ' $(2) 2> /dev/null || true; \
  if [ $$status -ne 0 ] && ! tail -n 1 $(2) 2> /dev/null | grep -q '^FAIL '; then tail -n 20 $(2).log; fi; \
  [ $$status -eq 0 ] && tail -n 1 $(2) | grep -q '^PASS '; }
endef

# corner, DEF, report
lane_skew = $(call run_report,flow/lane_skew_report.tcl,$(3),REPORT_CORNER=$(1) REPORT_DEF=$(2) \
  REPORT_SPEF="$(REPORT_SPEF)" REPORT_LEFS="$(REPORT_LEFS)" REPORT_LIBS="$(REPORT_LIBS_$(1))")

# DEF, report, SLVT limit in percent
cell_report = $(call run_report,flow/cell_report.tcl,$(2),REPORT_DEF=$(1) REPORT_LEFS="$(REPORT_LEFS)" SLVT_LIMIT=$(3))

.PHONY: lane-skew-report lane-skew-selftest cell-report cell-report-selftest

# both corners, even when the first fails
lane-skew-report:
	@test -s $(REPORT_DEF) || { echo "no final DEF at $(REPORT_DEF)"; exit 1; }
	@mkdir -p $(REPORT_OUT)
	@failed=0; \
	$(call lane_skew,ss,$(REPORT_DEF),$(REPORT_OUT)/lane_skew_ss.txt) || failed=1; \
	$(call lane_skew,ff,$(REPORT_DEF),$(REPORT_OUT)/lane_skew_ff.txt) || failed=1; \
	exit $$failed

cell-report:
	@mkdir -p $(REPORT_OUT)
	@$(call cell_report,$(REPORT_DEF),$(REPORT_OUT)/cells.txt,$(SLVT_LIMIT))

# The first buffer of one lane's clock chain is swapped for a delay cell in a
# copy of the DEF, and the report must fail that lane's window.
SELFTEST_OUT = $(REPORT_OUT)/selftest
SHIFTED_LANE = qe
SHIFTED_CELL = HB4xp67_ASAP7_75t_SL

lane-skew-selftest:
	@test -s $(REPORT_DEF) || { echo "no final DEF at $(REPORT_DEF)"; exit 1; }
	@mkdir -p $(SELFTEST_OUT)
	@sed -E 's/^( *- lane_$(SHIFTED_LANE)_forward_0 )[A-Za-z0-9]+_ASAP7_75t_SL /\1$(SHIFTED_CELL) /' \
	  $(REPORT_DEF) > $(SELFTEST_OUT)/shifted.def
	@grep -q '^ *- lane_$(SHIFTED_LANE)_forward_0 $(SHIFTED_CELL) ' $(SELFTEST_OUT)/shifted.def \
	  || { echo "lane_$(SHIFTED_LANE)_forward_0 not found in $(REPORT_DEF)"; exit 1; }
	@echo "lane_$(SHIFTED_LANE)_forward_0 swapped for $(SHIFTED_CELL)"
	@if $(call lane_skew,ss,$(SELFTEST_OUT)/shifted.def,$(SELFTEST_OUT)/lane_skew_shifted.txt); then \
	  echo "FAIL selftest: the report passed a shifted lane"; exit 1; fi
	@rm -f $(SELFTEST_OUT)/shifted.def
	@grep -q '^FAIL lane $(SHIFTED_LANE) derated window' $(SELFTEST_OUT)/lane_skew_shifted.txt \
	  || { echo "FAIL selftest: the report failed, but not on the window of lane $(SHIFTED_LANE)"; exit 1; }
	@echo "PASS selftest: the report fails the window of lane $(SHIFTED_LANE)"

# A limit below the measured share, a DEF that holds no design and a missing
# DEF must each fail.
cell-report-selftest:
	@test -s $(REPORT_DEF) || { echo "no final DEF at $(REPORT_DEF)"; exit 1; }
	@mkdir -p $(SELFTEST_OUT)
	@$(call cell_report,$(REPORT_DEF),$(SELFTEST_OUT)/cells.txt,$(SLVT_LIMIT))
	@share=$$(sed -n 's/^PASS SLVT share of logic cells: \([0-9.]*\)%.*/\1/p' $(SELFTEST_OUT)/cells.txt); \
	test -n "$$share" || { echo "FAIL selftest: no SLVT share in $(SELFTEST_OUT)/cells.txt"; exit 1; }; \
	limit=$$(awk -v share=$$share 'BEGIN { printf "%.1f", share / 2 }'); \
	echo "limit $$limit% against a measured share of $$share%"; \
	if $(call cell_report,$(REPORT_DEF),$(SELFTEST_OUT)/cells_low_limit.txt,$$limit); then \
	  echo "FAIL selftest: the report passed a limit below the share"; exit 1; fi; \
	grep -q '^FAIL SLVT share of logic cells' $(SELFTEST_OUT)/cells_low_limit.txt \
	  || { echo "FAIL selftest: the low limit failed on something else"; exit 1; }
	@printf 'VERSION 5.8 ;\nDESIGN $(DESIGN_TOP) ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\nEND DESIGN\n' \
	  > $(SELFTEST_OUT)/empty.def
	@if $(call cell_report,$(SELFTEST_OUT)/empty.def,$(SELFTEST_OUT)/cells_empty.txt,$(SLVT_LIMIT)); then \
	  echo "FAIL selftest: the report passed an empty design"; exit 1; fi
	@grep -q 'holds no instances' $(SELFTEST_OUT)/cells_empty.txt.log \
	  || { echo "FAIL selftest: the empty design failed on something else"; exit 1; }
	@if $(call cell_report,$(SELFTEST_OUT)/missing.def,$(SELFTEST_OUT)/cells_missing.txt,$(SLVT_LIMIT)); then \
	  echo "FAIL selftest: the report passed a missing DEF"; exit 1; fi
	@grep -q 'cannot read $(SELFTEST_OUT)/missing.def' $(SELFTEST_OUT)/cells_missing.txt.log \
	  || { echo "FAIL selftest: the missing DEF failed on something else"; exit 1; }
	@echo "PASS selftest: the cell report fails a low limit, an empty design and a missing DEF"
