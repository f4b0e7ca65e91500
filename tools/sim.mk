# four-state runs of the testbench with Poppy, from the project's root

ifndef BENCH_RUNS
include tb/tb.mk
endif

SIM_DIR := build/bench/poppy
SIM_SEED ?= 1
SIM_PLUSARGS ?=

.PHONY: sim sim-random $(SIM_DIR)/files.f $(addprefix sim-,$(BENCH_RUNS))

$(SIM_DIR)/files.f:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $@

$(addprefix sim-,$(BENCH_RUNS)): sim-%: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top hzf_tb --seed $(SIM_SEED) +test=$* +seed=$(BENCH_SEED) $(SIM_PLUSARGS) \
	  > $(SIM_DIR)/$*.log 2>&1; \
	  grep -v '^- ' $(SIM_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' && echo "$*: pass" \
	  || (echo "$*: FAIL"; tail -5 $(SIM_DIR)/$*.log; false)

sim: $(SIM_DIR)/files.f
	@status=0; for entry in $(BENCH_RUNS) $(BENCH_SEEDED); do \
	  run=$${entry%%:*}; seed=$${entry#*:}; [ "$$seed" = "$$entry" ] && seed=$(BENCH_SEED); \
	  log=$(SIM_DIR)/$$run-$$seed.log; \
	  poppy sim -f $(SIM_DIR)/files.f --top hzf_tb --seed $(SIM_SEED) +test=$$run +seed=$$seed $(SIM_PLUSARGS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "test=$$run seed=$$seed: pass"; \
	  else echo "test=$$run seed=$$seed: FAIL"; status=1; fi; \
	done; exit $$status

# the same runs from a random start state of the design
sim-random: $(SIM_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$run-random.log; \
	  poppy sim -f $(SIM_DIR)/files.f --top hzf_tb --seed $(SIM_SEED) --two-state=random:$(SIM_SEED) \
	    --two-state-module hzf_top +test=$$run +seed=$(BENCH_SEED) $(SIM_PLUSARGS) > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "test=$$run random start: pass"; \
	  else echo "test=$$run random start: FAIL"; status=1; fi; \
	done; exit $$status

# a patched copy's bench at each of the grade's periods (tests/tests.mk), from reset and from a random start
# sim_periods: the copy's sources, the folder of its logs
define sim_periods
	@status=0; for period in $(GRADE_BENCH_PERIODS); do \
	  $(MAKE) -s --no-print-directory -k -C $(1) -f $(abspath tools/sim.mk) sim sim-random \
	    SIM_DIR=$(abspath $(2))/$$period SIM_PLUSARGS=+period_ns=$$period | sed "s/^/period $$period ns /"; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  for log in $(2)/$$period/*.log; do \
	    grep -q "core period $$(printf '%.4f' $$period) ns" $$log || { echo "$$log: not at $$period ns"; status=1; }; \
	  done; \
	  scripts/bench_figures $(2)/$$period/workload-$(BENCH_SEED).log $(GRADE_BENCH_FIGURES) || status=1; \
	done; exit $$status
endef

GRADE_SIM_DIR := build/grade_1250/sim
STATUS_SIM_DIR := build/status_idle/sim

.PHONY: sim-grade sim-status
sim-grade: grade-sources
	$(call sim_periods,$(GRADE_SOURCES),$(GRADE_SIM_DIR))

# release 2.2's bench on its own copy (eco/status.mk)
sim-status: status-sources
	$(call sim_periods,$(STATUS_SOURCES),$(STATUS_SIM_DIR))

# the counter wrap test on the sources that tests/tests.mk gathers
.PHONY: counter-wrap
counter-wrap: counter-wrap-sources
	@poppy sim -f $(COUNTER_WRAP_DIR)/files.f --top counter_wrap_tb --seed 1 > $(COUNTER_WRAP_DIR)/run.log 2>&1; code=$$?; \
	  grep -e '^cycle' -e '^FAIL' -e '^cycles' $(COUNTER_WRAP_DIR)/run.log | head -24; \
	  if [ $$code -eq 0 ] && tail -1 $(COUNTER_WRAP_DIR)/run.log | grep -qx 'COUNTER WRAP PASS'; then \
	    echo "COUNTER WRAP PASS"; else echo "COUNTER WRAP FAIL (exit $$code, $(COUNTER_WRAP_DIR)/run.log)"; exit 1; fi

# the grade's intake and output in lockstep with release 1.2's, on the sources that tests/tests.mk gathers
.PHONY: grade-lockstep
grade-lockstep: grade-lockstep-sources
	@poppy sim -f $(GRADE_LOCKSTEP_DIR)/files.f --top grade_lockstep_tb --seed 1 > $(GRADE_LOCKSTEP_DIR)/run.log 2>&1; \
	  code=$$?; grep -e '^cycle' -e '^FAIL' $(GRADE_LOCKSTEP_DIR)/run.log | head -24; \
	  if [ $$code -eq 0 ] && tail -1 $(GRADE_LOCKSTEP_DIR)/run.log | grep -qx 'GRADE LOCKSTEP PASS'; then \
	    echo "GRADE LOCKSTEP PASS"; else echo "GRADE LOCKSTEP FAIL (exit $$code, $(GRADE_LOCKSTEP_DIR)/run.log)"; exit 1; fi

# scan shift simulation of a level's netlist, from the list that scripts/scan_shift_sim writes
.PHONY: scan-shift-sim
scan-shift-sim:
	cd $(SCAN_SIM_DIR) && poppy sim -f $(SCAN_SIM_FILES) --top $(SCAN_SIM_TOP)
