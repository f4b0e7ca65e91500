# every run of a copy's bench at each core period in BENCH_PERIODS, read after that copy's tb/tb.mk

BENCH_PERIODS ?= 0.8
BENCH_FIGURES ?=
BENCH_FIGURE_SCRIPT ?= scripts/bench_figures

# A run passes when the binary exits 0, the log states the period asked for, and the last line is BENCH PASS with no
# BENCH FAIL before it. The workload's figures are then held to BENCH_FIGURES.
.PHONY: bench-periods
bench-periods: $(BENCH_BINARY)
	@status=0; for period in $(BENCH_PERIODS); do \
	  mkdir -p $(BENCH_DIR)/$$period; \
	  for entry in $(BENCH_RUNS) $(BENCH_SEEDED) $(addprefix random:,$(BENCH_RANDOM)); do \
	    start=; label=; name=$$entry; \
	    case $$entry in random:*) name=$${entry#random:}; start=1; label=" random start";; esac; \
	    run=$${name%%:*}; seed=$${name#*:}; [ "$$seed" = "$$name" ] && seed=$(BENCH_SEED); \
	    log=$(BENCH_DIR)/$$period/$$run-$${start:+random-}$$seed.log; \
	    options="+test=$$run +seed=$$seed +period_ns=$$period"; \
	    [ -n "$$start" ] && options="+verilator+rand+reset+2 +verilator+seed+$$seed $$options"; \
	    begin=$$(date +%s.%N); \
	    $(BENCH_BINARY) $$options > $$log 2>&1; code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    if [ $$code -eq 0 ] && grep -q "core period $$(printf '%.4f' $$period) ns" $$log && ! grep -q 'BENCH FAIL' $$log \
	        && grep -v '^- ' $$log | tail -1 | grep -qx 'BENCH PASS'; then \
	      echo "period $$period ns test=$$run seed=$$seed$$label: pass ($$seconds s)"; \
	    else \
	      echo "period $$period ns test=$$run seed=$$seed$$label: FAIL (exit $$code, $$seconds s)"; status=1; \
	    fi; \
	  done; \
	  if [ -n "$(BENCH_FIGURES)" ]; then \
	    $(BENCH_FIGURE_SCRIPT) $(BENCH_DIR)/$$period/workload-$(BENCH_SEED).log $(BENCH_FIGURES) || status=1; \
	  fi; \
	done; exit $$status
