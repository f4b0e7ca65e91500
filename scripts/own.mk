# the project's own checks beside sign-off, included after tools/tools.mk
OWN_SESSION = SESSION_COMMAND='$(call run_layout,)'

# Release 1.2's top is the ECO'd one, from the patched RTL. OWN_GRADE=1250 runs the same checks on the 1.25 GHz
# grade's levels, whose top is laid out from the patched RTL directly, and OWN_GRADE=compact on the compact
# derivative's, whose top is laid out from release 2.2's status sources.
OWN_GRADE ?= 1125
OWN_SUFFIX = $(if $(filter-out 1125,$(OWN_GRADE)),_$(OWN_GRADE))
OWN_GRADE_OPTION = $(if $(OWN_SUFFIX), --grade $(OWN_GRADE))
OWN_TOP ?= $(if $(OWN_SUFFIX),build/hzf_top$(OWN_SUFFIX),build/hzf_top_eco)
OWN_RTL_1125 := build/eco/src/rtl
OWN_RTL_1250 := build/grade_1250/src/rtl
OWN_RTL_compact := build/status_idle/src/rtl
OWN_RTL ?= $(OWN_RTL_$(OWN_GRADE))
# the grade's checks of the flow's port reference and setup against sign-off, and of the counter clear as sign-off's
OWN_GRADE_CHECKS_1250 := own-port_reference own-setup_correlation own-scan_enable_tree own-counter_clear
OWN_GRADE_CHECKS_compact := own-port_reference own-setup_correlation own-scan_enable_tree

OWN_TOP_VIEWS = --top-netlist $(OWN_TOP)/6_final.v --top-spef $(OWN_TOP)/6_final.spef$(OWN_GRADE_OPTION)

.PHONY: own own-reset_check own-stagger own-flat_timing own-ir_peak own-ir_peak-shift own-clock_trees own-port_reference \
  own-setup_correlation own-scan_enable_tree own-counter_clear own-counter_clear_fault
own: own-reset_check own-stagger own-flat_timing own-ir_peak own-clock_trees $(OWN_GRADE_CHECKS_$(OWN_GRADE))

own-reset_check: $(if $(filter build/eco/%,$(OWN_RTL)),eco-sources) $(if $(filter build/grade_1250/%,$(OWN_RTL)),grade-sources) \
    $(if $(filter build/status_idle/%,$(OWN_RTL)),status-sources)
	RESET_CHECK_RTL=$(OWN_RTL) scripts/reset_check

own-stagger:
	$(OWN_SESSION) scripts/stagger $(OWN_TOP_VIEWS) --top-chains $(OWN_TOP)/scan_chains.txt

own-flat_timing:
	$(OWN_SESSION) FLAT_HOOKS='$(OWN_FLAT_HOOKS_$(OWN_GRADE))' FLAT_CROSSINGS='$(OWN_FLAT_CROSSINGS_$(OWN_GRADE))' \
	  scripts/flat_timing $(OWN_TOP_VIEWS)

# insertion and skew of the top's trees at both levels' registers, in func and shift; a report with no limit
own-clock_trees:
	$(OWN_SESSION) scripts/clock_trees $(OWN_TOP_VIEWS) --top-chains $(OWN_TOP)/scan_chains.txt

# every input port's hold at FF as the flow's session reads it, within 5 ps of sign-off's reports of the same layout
own-port_reference:
	$(OWN_SESSION) FLOW_HOOKS='$(FLOW_HOOKS_$(notdir $(OWN_TOP)))' scripts/port_reference --level $(notdir $(OWN_TOP)) --sdc $(or $(FLOW_SDC_$(notdir $(OWN_TOP))),$(FLOW_SDC_hzf_top)) \
	  --signoff build/signoff/$(notdir $(OWN_TOP)) --work build/own/port_reference$(OWN_SUFFIX) $(OWN_PORT_REFERENCE_$(OWN_GRADE))

# the flow's setup at func SS on sign-off's 20 worst endpoints of the same layout; a report against the aim of 10 ps
own-setup_correlation:
	$(OWN_SESSION) FLOW_HOOKS='$(FLOW_HOOKS_$(notdir $(OWN_TOP)))' scripts/setup_correlation --level $(notdir $(OWN_TOP)) \
	  --sdc $(or $(FLOW_SDC_$(notdir $(OWN_TOP))),$(FLOW_SDC_hzf_top)) --signoff build/signoff/$(notdir $(OWN_TOP)) \
	  --work build/own/setup_correlation$(OWN_SUFFIX)

# The counter clear at func SS, timed as sign-off times the grade's top on its own parasitics. The session runs in
# sign-off's timer, since the layout tool reads ends of sign-off's table up to 64.4 ps apart on the same inputs.
CLEAR_SESSION = SESSION_COMMAND='openroad -no_splash -no_init -exit'
CLEAR_THREADS := 4

own-counter_clear:
	$(CLEAR_SESSION) scripts/counter_clear --top $(OWN_TOP) --part build/hzf_part$(OWN_SUFFIX) \
	  --signoff build/signoff/$(notdir $(OWN_TOP)) --threads $(CLEAR_THREADS)

# the same session on sign-off's SPEF with its capacitance unit misread, which must fail
CLEAR_FAULT_DIR := build/own/counter_clear_fault

own-counter_clear_fault:
	rm -rf $(CLEAR_FAULT_DIR) && mkdir -p $(CLEAR_FAULT_DIR)
	cp build/signoff/$(notdir $(OWN_TOP))/parasitics/SS.spef $(CLEAR_FAULT_DIR)/SS.spef
	python3 tests/faults/spef_unit_scaled.py $(CLEAR_FAULT_DIR)/SS.spef
	@$(CLEAR_SESSION) scripts/counter_clear --top $(OWN_TOP) --part build/hzf_part$(OWN_SUFFIX) \
	  --signoff build/signoff/$(notdir $(OWN_TOP)) --threads $(CLEAR_THREADS) --spef $(CLEAR_FAULT_DIR)/SS.spef \
	  --work $(CLEAR_FAULT_DIR) > $(CLEAR_FAULT_DIR)/report.txt; code=$$?; cat $(CLEAR_FAULT_DIR)/report.txt; \
	  if [ $$code -ne 0 ] && grep -q '^FAIL counter clear: the session reads' $(CLEAR_FAULT_DIR)/report.txt; then \
	    echo "COUNTER CLEAR FAULT CAUGHT"; else echo "COUNTER CLEAR FAULT MISSED (exit $$code)"; exit 1; fi

# insertion and spread of each stagger group's scan-enable tree in capture, at SS and FF; a report with no limit
own-scan_enable_tree:
	@mkdir -p build/own
	FLOW_LEVEL=$(notdir $(OWN_TOP)) FLOW_HOOKS='$(FLOW_HOOKS_$(notdir $(OWN_TOP)))' TREE_ODB=$(OWN_TOP)/6_final.odb \
	  TREE_SPEF=$(OWN_TOP)/6_final.spef TREE_SDC=constraints/hzf_top_capture.sdc \
	  $(call run_layout,scripts/scan_enable_tree.tcl) > build/own/scan_enable_tree$(OWN_SUFFIX).log 2>&1 || \
	  { tail -5 build/own/scan_enable_tree$(OWN_SUFFIX).log; exit 1; }
	@grep -q '^scan enable tree done' build/own/scan_enable_tree$(OWN_SUFFIX).log || \
	  { echo "FAIL scan enable tree: the report did not finish"; exit 1; }
	@grep '^tree ' build/own/scan_enable_tree$(OWN_SUFFIX).log

own-ir_peak:
	$(MAKE) --no-print-directory bench-power-build
	$(OWN_SESSION) scripts/ir_peak --bench $(POWER_BENCH_BINARY) --top-def $(OWN_TOP)/6_final.def \
	  --top-spef $(OWN_TOP)/6_final.spef$(OWN_GRADE_OPTION)

# the shift mode alone sets its activity in the session, so it needs no workload bench
own-ir_peak-shift:
	$(OWN_SESSION) scripts/ir_peak --modes shift --top-def $(OWN_TOP)/6_final.def --top-spef $(OWN_TOP)/6_final.spef$(OWN_GRADE_OPTION)

# The IR maps in doc/images are generated by scripts/ir_map from the voltage files that own-ir_peak leaves in its
# work folder, so this runs after it. Each map is full red at its level's share of the limit.
IR_MAP_LIMIT_PCT_hzf_part := 0.6
IR_MAP_LIMIT_PCT_hzf_top := 2.4

.PHONY: ir-maps
ir-maps:
	@for level in hzf_part hzf_top; do for mode in func shift; do for net in VDD VSS; do \
	  scripts/ir_map build/own/ir_peak$(OWN_SUFFIX)/$${level}$(OWN_SUFFIX)_$${mode}_$$net.csv \
	    doc/images/ir_$${level}$(OWN_SUFFIX)_$${mode}_$$(echo $$net | tr A-Z a-z).png --factor 1.25 \
	    --limit-pct $$([ $$level = hzf_part ] && echo $(IR_MAP_LIMIT_PCT_hzf_part) || echo $(IR_MAP_LIMIT_PCT_hzf_top)) \
	    $$([ $$net = VSS ] && echo --ground) || exit 1; \
	done; done; done

# the 1.25 GHz grade's checks and maps, and each check alone (make own-1250-flat_timing)
.PHONY: own-1250 ir-maps-1250
own-1250 ir-maps-1250:
	$(MAKE) --no-print-directory $(@:%-1250=%) OWN_GRADE=1250

own-1250-%:
	$(MAKE) --no-print-directory own-$* OWN_GRADE=1250

# the compact derivative's checks and maps (make own-compact-flat_timing)
.PHONY: own-compact ir-maps-compact
own-compact ir-maps-compact:
	$(MAKE) --no-print-directory $(@:%-compact=%) OWN_GRADE=compact

own-compact-%:
	$(MAKE) --no-print-directory own-$* OWN_GRADE=compact
