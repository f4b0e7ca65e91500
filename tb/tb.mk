# testbench runs in Verilator, from the project's root

BENCH_DIR := build/bench
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_RTL := rtl/hzf_pkg.sv $(filter-out rtl/hzf_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.v
BENCH_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv model/hzf_model.sv tb/hzf_bench_pkg.sv tb/hzf_tb.sv tb/hzf_scan_enable_check.sv tb/hzf_macro_check.sv
BENCH_RUNS := workload registers footprints clears resets config link_errors credits counterexamples scan
BENCH_SEEDED := clears:2 footprints:4
BENCH_RANDOM := resets:3 resets:5
BENCH_BINARY := $(BENCH_DIR)/verilator/Vhzf_tb

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hzf_tb --x-initial unique --x-assign unique \
	  --build-jobs $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator -o Vhzf_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; false)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$* +seed=$(BENCH_SEED) > $(BENCH_DIR)/$*.log 2>&1; \
	  grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1 | grep -qx 'BENCH PASS' && echo "$*: pass" || (echo "$*: FAIL"; tail -5 $(BENCH_DIR)/$*.log; false)

bench: $(BENCH_BINARY)
	@status=0; for entry in $(BENCH_RUNS) $(BENCH_SEEDED); do \
	  run=$${entry%%:*}; seed=$${entry#*:}; [ "$$seed" = "$$entry" ] && seed=$(BENCH_SEED); \
	  log=$(BENCH_DIR)/$$run-$$seed.log; start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$$seed > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "test=$$run seed=$$seed: pass ($$seconds s)"; \
	  else echo "test=$$run seed=$$seed: FAIL ($$seconds s)"; status=1; fi; \
	done; \
	for entry in $(BENCH_RANDOM); do \
	  run=$${entry%%:*}; seed=$${entry#*:}; log=$(BENCH_DIR)/$$run-random-$$seed.log; start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$run +seed=$$seed > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then echo "test=$$run seed=$$seed random start: pass ($$seconds s)"; \
	  else echo "test=$$run seed=$$seed random start: FAIL ($$seconds s)"; status=1; fi; \
	done; exit $$status

# the bench under a wrapper that dumps the whole run, for the IR analysis
# Arrays are traced up to 128 entries so that the region store is in the dump (the simulator stops at 32 by default).
# The build is unoptimized: it takes a minute instead of five, and the workload still runs in seconds.
POWER_BENCH_DIR := $(BENCH_DIR)/power
POWER_BENCH_JOBS ?= 2
POWER_BENCH_BINARY := $(POWER_BENCH_DIR)/Vhzf_power_tb

.PHONY: bench-power-build
bench-power-build: $(POWER_BENCH_BINARY)

$(POWER_BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/hzf_power_tb.sv
	mkdir -p $(POWER_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module hzf_power_tb \
	  --trace-vcd --trace-max-array 128 --build-jobs $(POWER_BENCH_JOBS) \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0' --Mdir $(POWER_BENCH_DIR) -o Vhzf_power_tb \
	  $(BENCH_RTL) $(BENCH_FILES) tb/hzf_power_tb.sv > $(POWER_BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(POWER_BENCH_DIR)/build.log; false)
