# release 2.2: STATUS idle and idle_present on the grade's top, a metal-only change of its routed top on its spares

# the change's sources: the grade's sources with the change's RTL patch and, where present, its bench patch
STATUS_SOURCES := build/status_idle/src
STATUS_PATCHES := eco/status_idle.patch $(wildcard eco/bench_status.patch)
STATUS_RTL := $(addprefix $(STATUS_SOURCES)/,$(FLOW_RTL))

build/status_idle/src.hash: flow-hash-always build/grade_1250/src.hash $(STATUS_PATCHES)
	$(call flow_hash)

$(STATUS_SOURCES)/patched: build/status_idle/src.hash $(GRADE_SOURCES)/patched
	rm -rf $(STATUS_SOURCES) && mkdir -p $(STATUS_SOURCES)
	cp -r $(GRADE_SOURCES)/rtl $(GRADE_SOURCES)/tb $(GRADE_SOURCES)/model $(GRADE_SOURCES)/macros $(STATUS_SOURCES)/
	for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SOURCES) < $$patch || exit 1; done
	touch $@

$(STATUS_RTL): $(STATUS_SOURCES)/patched ;

.PHONY: status-sources
status-sources: $(STATUS_SOURCES)/patched

# the change's bench at the grade's core periods, held to the grade's figures (tests/tests.mk), in Verilator and then
# in the four-state simulator, as make bench-grade runs the grade's
STATUS_BENCH_DIR := build/status_idle/bench

.PHONY: bench-status bench-status-runs
bench-status: $(STATUS_SOURCES)/patched
	@status=0; $(MAKE) --no-print-directory bench-status-runs || status=1; \
	$(MAKE) --no-print-directory sim-status || status=1; exit $$status

# a failing run's first BENCH FAIL line is printed after the list
bench-status-runs: $(STATUS_SOURCES)/patched
	@$(MAKE) --no-print-directory -C $(STATUS_SOURCES) -f tb/tb.mk -f $(abspath tests/bench_periods.mk) bench-periods \
	  BENCH_DIR=$(abspath $(STATUS_BENCH_DIR)) BENCH_PERIODS='$(GRADE_BENCH_PERIODS)' BENCH_THREADS=$(BENCH_THREADS) \
	  BENCH_FIGURES='$(GRADE_BENCH_FIGURES)' BENCH_FIGURE_SCRIPT=$(abspath scripts/bench_figures) \
	  || { for log in $(STATUS_BENCH_DIR)/*/*.log; do grep -m1 -H '^BENCH FAIL:' $$log; done; exit 1; }
