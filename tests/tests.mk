# the grade's bench at both core periods, and the tests of the modules that the grade restructures

# The grade's bench runs at the grade's period and at release 1.2's. The bench is the grade's patched copy of the
# locked one, built by its own make file. Each workload run must give these figures.
GRADE_BENCH_DIR := build/grade_1250/bench
GRADE_BENCH_PERIODS := 0.8 0.8888
GRADE_BENCH_FIGURES := latency_cycles=9 chunk_rate_pct=100 update_rate_pct=100

.PHONY: bench-grade bench-grade-runs
# The sources are made here, ahead of the recursive runs, so that a parallel make never makes them twice and
# removes a copy that a run is reading.
bench-grade: $(GRADE_SOURCES)/patched
	@status=0; $(MAKE) --no-print-directory bench-grade-runs || status=1; \
	$(MAKE) --no-print-directory sim-grade || status=1; exit $$status

bench-grade-runs: $(GRADE_SOURCES)/patched
	$(MAKE) --no-print-directory -C $(GRADE_SOURCES) -f tb/tb.mk -f $(abspath tests/bench_periods.mk) bench-periods \
	  BENCH_DIR=$(abspath $(GRADE_BENCH_DIR)) BENCH_PERIODS='$(GRADE_BENCH_PERIODS)' \
	  BENCH_FIGURES='$(GRADE_BENCH_FIGURES)' BENCH_FIGURE_SCRIPT=$(abspath scripts/bench_figures)

# the counters under test, renamed so that they elaborate side by side
COUNTER_WRAP_DIR := build/counter_wrap
COUNTER_LOOKAHEAD_PATCH ?= tests/cases/counter_wrap/counters_lookahead.patch
COUNTER_WRAP_GRADE_SOURCES ?= $(GRADE_SOURCES)

.PHONY: counter-wrap-sources
counter-wrap-sources: $(ECO_SOURCES)/patched $(GRADE_SOURCES)/patched
	rm -rf $(COUNTER_WRAP_DIR) && mkdir -p $(COUNTER_WRAP_DIR)/lookahead
	sed 's/^module hzf_top_counters\b/module counters_release/' $(ECO_SOURCES)/rtl/hzf_top_counters.sv \
	  > $(COUNTER_WRAP_DIR)/counters_release.sv
	sed 's/^module hzf_top_counters\b/module counters_grade/' $(COUNTER_WRAP_GRADE_SOURCES)/rtl/hzf_top_counters.sv \
	  > $(COUNTER_WRAP_DIR)/counters_grade.sv
	cp -r $(ECO_SOURCES)/rtl $(COUNTER_WRAP_DIR)/lookahead/
	patch -s -p1 -d $(COUNTER_WRAP_DIR)/lookahead < $(COUNTER_LOOKAHEAD_PATCH)
	sed 's/^module hzf_top_counters\b/module counters_lookahead/' $(COUNTER_WRAP_DIR)/lookahead/rtl/hzf_top_counters.sv \
	  > $(COUNTER_WRAP_DIR)/counters_lookahead.sv
	for version in release grade lookahead; do \
	  grep -q "^module counters_$$version\b" $(COUNTER_WRAP_DIR)/counters_$$version.sv \
	    || { echo "counter wrap: no module counters_$$version"; exit 1; }; \
	done
	printf '%s\n' $(ECO_SOURCES)/rtl/hzf_pkg.sv $(COUNTER_WRAP_DIR)/counters_release.sv \
	  $(COUNTER_WRAP_DIR)/counters_grade.sv $(COUNTER_WRAP_DIR)/counters_lookahead.sv tests/counter_wrap_tb.sv \
	  > $(COUNTER_WRAP_DIR)/files.f

# Faults of the grade's counters that the counter wrap test must catch. Each is applied to a copy of the grade's
# sources, so that the sources that the other tests read are never patched in place. A catch needs a wrong count of
# the grade's counters, because a test that cannot run also ends with COUNTER WRAP FAIL.
COUNTER_WRAP_FAULTS := counters_late_carry counter_die3_carry_stuck
COUNTER_WRAP_FAULT_DIR := build/counter_wrap_faults

.PHONY: counter-wrap-faults
counter-wrap-faults: $(GRADE_SOURCES)/patched
	@status=0; for fault in $(COUNTER_WRAP_FAULTS); do \
	  work=$(COUNTER_WRAP_FAULT_DIR)/$$fault; rm -rf $$work && mkdir -p $$work && cp -r $(GRADE_SOURCES)/rtl $$work/ || exit 1; \
	  if ! patch -s -p1 -d $$work < tests/faults/$$fault.patch; then \
	    echo "FAIL counter wrap fault $$fault: the patch does not apply to $(GRADE_SOURCES)"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory counter-wrap COUNTER_WRAP_GRADE_SOURCES=$$work COUNTER_WRAP_DIR=$$work/wrap \
	    > $$work/report.txt 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q '^COUNTER WRAP FAIL' $$work/report.txt && grep -q '^cycle [0-9]*: grade ' $$work/report.txt; then \
	    echo "counter wrap fault $$fault caught: $$(grep -m1 '^cycle [0-9]*: grade ' $$work/report.txt)"; \
	    grep -m1 '^COUNTER WRAP FAIL' $$work/report.txt; \
	  else echo "FAIL counter wrap fault $$fault: no wrong count of the grade's counters, $$work/report.txt"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "COUNTER WRAP FAULTS PASS"; else echo "COUNTER WRAP FAULTS FAIL"; fi; exit $$status

# release 1.2's intake and output modules and the grade's, renamed so that they elaborate side by side
GRADE_LOCKSTEP_DIR := build/grade_lockstep
GRADE_LOCKSTEP_SOURCES ?= $(GRADE_SOURCES)

.PHONY: grade-lockstep-sources
grade-lockstep-sources: $(ECO_SOURCES)/patched $(GRADE_SOURCES)/patched
	rm -rf $(GRADE_LOCKSTEP_DIR) && mkdir -p $(GRADE_LOCKSTEP_DIR)
	for module in intake output; do \
	  sed "s/^module hzf_top_$$module\b/module $${module}_release/" $(ECO_SOURCES)/rtl/hzf_top_$$module.sv \
	    > $(GRADE_LOCKSTEP_DIR)/$${module}_release.sv; \
	  sed "s/^module hzf_top_$$module\b/module $${module}_grade/" $(GRADE_LOCKSTEP_SOURCES)/rtl/hzf_top_$$module.sv \
	    > $(GRADE_LOCKSTEP_DIR)/$${module}_grade.sv; \
	  for version in release grade; do grep -q "^module $${module}_$$version\b" $(GRADE_LOCKSTEP_DIR)/$${module}_$$version.sv \
	    || { echo "grade lockstep: no module $${module}_$$version"; exit 1; }; done; \
	done
	printf '%s\n' $(addprefix $(ECO_SOURCES)/,rtl/hzf_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv macros/fakeregfile_128x64.v \
	  rtl/hzf_clock_gate.sv rtl/hzf_sram_128x64.sv) \
	  $(addprefix $(GRADE_LOCKSTEP_DIR)/,intake_release.sv intake_grade.sv output_release.sv output_grade.sv) \
	  tests/grade_lockstep_tb.sv > $(GRADE_LOCKSTEP_DIR)/files.f

# the register slave's valids through an AXI reset, in both modes, on rtl/ and on the sources of every released top
AXI_RESET_TREES := rtl $(ECO_SOURCES)/rtl $(GRADE_SOURCES)/rtl $(STATUS_SOURCES)/rtl

.PHONY: axi-reset axi-reset-fault
axi-reset: $(ECO_SOURCES)/patched $(GRADE_SOURCES)/patched $(STATUS_SOURCES)/patched
	@status=0; for tree in $(AXI_RESET_TREES); do \
	  name=$$(echo $$tree | tr / _); \
	  scripts/axi_reset --rtl $$tree --work build/axi_reset/$$name || status=1; \
	  scripts/axi_reset --rtl $$tree --work build/axi_reset/$$name-test --test-mode || status=1; \
	done; exit $$status

# The slave with its valids straight from their registers, as before the mask, on a copy of rtl/. A catch needs a
# valid seen high in the reset, because a test that cannot run also ends with AXI RESET FAIL.
AXI_RESET_FAULT_DIR := build/axi_reset_fault

axi-reset-fault:
	@rm -rf $(AXI_RESET_FAULT_DIR) && mkdir -p $(AXI_RESET_FAULT_DIR) && cp -r rtl $(AXI_RESET_FAULT_DIR)/
	@patch -s -p1 -d $(AXI_RESET_FAULT_DIR) < tests/faults/axi_valid_register_only.patch \
	  || { echo "FAIL axi reset fault: the patch does not apply to rtl/"; exit 1; }
	@scripts/axi_reset --rtl $(AXI_RESET_FAULT_DIR)/rtl --work $(AXI_RESET_FAULT_DIR)/run > $(AXI_RESET_FAULT_DIR)/report.txt 2>&1; \
	  code=$$?; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL at [0-9]* ps: .*s_axi_bvalid 1' $(AXI_RESET_FAULT_DIR)/report.txt \
	    && grep -q '^FAIL at [0-9]* ps: .*s_axi_rvalid 1' $(AXI_RESET_FAULT_DIR)/report.txt; then \
	    echo "axi reset fault caught: $$(grep -m1 '^FAIL at' $(AXI_RESET_FAULT_DIR)/report.txt)"; \
	    grep '^case' $(AXI_RESET_FAULT_DIR)/report.txt; echo "AXI RESET FAULT PASS"; \
	  else echo "FAIL axi reset fault: no valid seen high in the reset, $(AXI_RESET_FAULT_DIR)/report.txt"; exit 1; fi
