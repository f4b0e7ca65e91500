MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# the verifier's seen-state set uses 16-byte compare-and-swap
MODEL_CFLAGS := -O2 -mcx16

# $(1) model, $(2) source, $(3) threads
define model_build
	rumur --threads $(3) --output $(MODEL_DIR)/$(1).c $(2)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# $(1) model, $(2) source
define model_pass
	$(call model_build,$(1),$(2),$(MODEL_THREADS))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q "No error found" $(MODEL_DIR)/$(1).log
	@echo "model $(1): pass, $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -1 | sed 's/^\s*//')"
endef

# $(1) model, $(2) constant, $(3) expected message; the variant flips one
# constant from true to false and must fail with that message. one thread
# keeps the search breadth-first, so the trace is a shortest one.
define model_fail
	sed 's/^  $(2) : true;/  $(2) : false;/' $(MODEL_SOURCE_$(1)) > $(MODEL_DIR)/$(1).m
	! cmp -s $(MODEL_SOURCE_$(1)) $(MODEL_DIR)/$(1).m
	$(call model_build,$(1),$(MODEL_DIR)/$(1).m,1)
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q "Assertion failed: .*$(3)" $(MODEL_DIR)/$(1).log
	@echo "model $(1): fails as expected, $(3)"
endef

MODEL_SOURCE_messages_owner := formal/tile_messages.m
MODEL_SOURCE_messages_old_sweep := formal/tile_messages.m
MODEL_SOURCE_messages_number := formal/tile_messages.m
MODEL_SOURCE_messages_number_early := formal/tile_messages.m
MODEL_SOURCE_messages_wrap := formal/tile_messages.m
MODEL_SOURCE_pipeline_valid := formal/tile_pipeline.m
MODEL_SOURCE_pipeline_frame := formal/tile_pipeline.m

.PHONY: model
model:
	mkdir -p $(MODEL_DIR)
	$(call model_pass,tile_messages,formal/tile_messages.m)
	$(call model_pass,tile_pipeline,formal/tile_pipeline.m)
	$(call model_fail,messages_owner,CHECK_OWNER,hides a visible chunk)
	$(call model_fail,messages_old_sweep,DISCARD_OLD_SWEEP,hides a visible chunk)
	$(call model_fail,messages_number,CHECK_CLEAR_NUMBER,hides a chunk of another frame)
	$(call model_fail,messages_number_early,APPLY_NUMBER_WITH_EPOCH,hides a chunk of another frame)
	$(call model_fail,messages_wrap,FRAMES_WITHIN_WRAP,hides a chunk of another frame)
	$(call model_fail,pipeline_valid,SAMPLE_VALID_AT_READ,hides a chunk that the true depth leaves visible)
	$(call model_fail,pipeline_frame,FRAME_CHECK,hides a chunk that the true depth leaves visible)

# the 1.25 GHz grade's top against release 1.2's patched top, and the invariants of the grade's own registers
FORMAL_DIR := build/formal
FORMAL_TIMEOUT := 600

# basecase and induction side by side, one solver thread each
FORMAL_JOBS := 2

# $(1) proof, $(2) sby file, $(3) the proof's name in messages if not $(1). Anything but sby's PASS (a failure, an
# unknown, an error or a time-out) stops make.
define formal_prove
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); timeout $(FORMAL_TIMEOUT) sby -f -j $(FORMAL_JOBS) -d $(FORMAL_DIR)/$(1) $(2) \
	  > $(FORMAL_DIR)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(FORMAL_DIR)/$(1).log; then \
	    echo "formal $(or $(3),$(1)): PASS, $$(grep -o 'successful proof by [a-z-]*' $(FORMAL_DIR)/$(1).log) in $$seconds s"; \
	  else \
	    grep -E "failed assertion|DONE|ERROR" $(FORMAL_DIR)/$(1).log | tail -6; \
	    echo "formal $(or $(3),$(1)): FAIL (exit $$status after $$seconds s), see $(FORMAL_DIR)/$(1).log"; exit 1; \
	  fi
endef

# one proof at a time, so that make -j keeps to FORMAL_JOBS solvers
.PHONY: formal-grade formal-credit formal-counters formal-equiv
formal-grade: eco-sources grade-sources
	@$(MAKE) --no-print-directory formal-credit
	@$(MAKE) --no-print-directory formal-counters
	@$(MAKE) --no-print-directory formal-equiv

formal-credit: grade-sources
	$(call formal_prove,credit,formal/grade_credit.sby)

# The flag registers come with a later version of the grade's patch. Without them there is nothing to prove.
formal-counters: grade-sources
	@if grep -q low_full $(GRADE_SOURCES)/rtl/hzf_top_counters.sv; then \
	  $(MAKE) --no-print-directory formal-counters-flags; \
	else \
	  echo "formal counters: not run, the grade's counters have no flag registers"; \
	fi

.PHONY: formal-counters-flags
formal-counters-flags:
	$(call formal_prove,counters,formal/grade_counters.sby)

FORMAL_EQUIV := $(FORMAL_DIR)/top

formal-equiv: eco-sources grade-sources
	@mkdir -p $(FORMAL_EQUIV)
	FORMAL_SOURCES=$(ECO_SOURCES) FORMAL_SIDE=gold FORMAL_OUT=$(FORMAL_EQUIV)/hzf_top_gold \
	  yosys -q -l $(FORMAL_EQUIV)/gold.log -c formal/top_side.tcl > /dev/null
	FORMAL_SOURCES=$(GRADE_SOURCES) FORMAL_SIDE=gate FORMAL_OUT=$(FORMAL_EQUIV)/hzf_top_gate \
	  yosys -q -l $(FORMAL_EQUIV)/gate.log -c formal/top_side.tcl > /dev/null
	python3 formal/equiv_miter.py --gold $(FORMAL_EQUIV)/hzf_top_gold.json --gate $(FORMAL_EQUIV)/hzf_top_gate.json \
	  --out $(FORMAL_EQUIV)/hzf_top_equiv.v --list $(FORMAL_EQUIV)/claims.txt
	$(call formal_prove,equiv,formal/grade_equiv.sby)

# release 2.2: the patched top against release 2.1's grade top, and STATUS idle on the patched top alone
FORMAL_STATUS := $(FORMAL_DIR)/status

.PHONY: formal-status formal-status-equiv formal-status-idle
formal-status: grade-sources status-sources
	@$(MAKE) --no-print-directory formal-status-equiv
	@$(MAKE) --no-print-directory formal-status-idle

# the miter's STATUS flag runs on the AXI slave's clock net, which both sides expose
formal-status-equiv: grade-sources status-sources
	@mkdir -p $(FORMAL_STATUS) && rm -f $(FORMAL_STATUS)/miter.log
	@{ FORMAL_NETS=axi_clk_a FORMAL_SOURCES=$(GRADE_SOURCES) FORMAL_SIDE=gold FORMAL_OUT=$(FORMAL_STATUS)/hzf_top_gold \
	    yosys -q -l $(FORMAL_STATUS)/gold.log -c formal/top_side.tcl > /dev/null && \
	  FORMAL_NETS=axi_clk_a FORMAL_SOURCES=$(STATUS_SOURCES) FORMAL_SIDE=gate FORMAL_OUT=$(FORMAL_STATUS)/hzf_top_gate \
	    yosys -q -l $(FORMAL_STATUS)/gate.log -c formal/top_side.tcl > /dev/null && \
	  python3 formal/status_miter.py --gold $(FORMAL_STATUS)/hzf_top_gold.json --gate $(FORMAL_STATUS)/hzf_top_gate.json \
	    --package $(GRADE_SOURCES)/rtl/hzf_pkg.sv --out $(FORMAL_STATUS)/hzf_top_status_equiv.v \
	    --list $(FORMAL_STATUS)/claims.txt > $(FORMAL_STATUS)/miter.log 2>&1; } || \
	  { cat $(FORMAL_STATUS)/miter.log 2>/dev/null; echo "formal status equiv: FAIL, no miter, see $(FORMAL_STATUS)"; exit 1; }
	$(call formal_prove,status_equiv,formal/status_equiv.sby,status equiv)

formal-status-idle: status-sources
	@mkdir -p $(FORMAL_STATUS)
	@FORMAL_SOURCES=$(STATUS_SOURCES) FORMAL_OUT=$(FORMAL_STATUS)/hzf_top_status_idle \
	  yosys -q -l $(FORMAL_STATUS)/idle.log -c formal/status_idle.tcl > /dev/null || \
	  { echo "formal status idle: FAIL, no design, see $(FORMAL_STATUS)/idle.log"; exit 1; }
	$(call formal_prove,status_idle,formal/status_idle.sby,status idle)
