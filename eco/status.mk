# release 2.2: STATUS idle and idle_present on the grade's top, an ECO on release 2.1's routed top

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

# the patched top, synthesized as the grade's top is, for the ECO's cones and sign-off's equivalence
build/hzf_top_1250_eco/1_synth.hash: flow-hash-always $(STATUS_RTL) $(FLOW_CONSTRAINTS) $(FLOW_GRADE_INPUTS_hzf_top_1250) \
    $(FLOW_BLOCK_LIBS_hzf_top_1250) tools/synth.tcl tools/tools.mk flow/platform.tcl
	$(call flow_hash,hzf_top $(FLOW_SYNTH_SDC_hzf_top_1250) $(FLOW_BLACKBOX_hzf_top_1250))

build/hzf_top_1250_eco/1_synth.v: build/hzf_top_1250_eco/1_synth.hash
	@mkdir -p build/hzf_top_1250_eco
	rm -rf build/hzf_top_1250_eco/1_synth_stages
	$(call flow_run,hzf_top_1250_eco,$(call run_synthesis,hzf_top_1250_eco,hzf_top,$(FLOW_SYNTH_SDC_hzf_top_1250),$(FLOW_BLACKBOX_hzf_top_1250),$(FLOW_BLOCK_LIBS_hzf_top_1250),$(STATUS_RTL)),1_synth)

# The patch: cones of the changed and new registers, from both synthesized netlists. Bit 11 of s_axi_rdata becomes
# a constant 1 on the STATUS decode, which shows at one read address in 4096, so the random patterns that compare
# the cones can miss it; it is named as changed.
STATUS_ECO_LEFS := $(shell echo 'source flow/platform.tcl; puts $$macro_lef' | tclsh) build/hzf_part_1250/6_final.lef
STATUS_ECO_CHANGED := 'u_axi.s_axi_rdata[11]$$_DFFE_PP_/D'

build/hzf_top_1250_eco/eco_patch.tcl: build/hzf_top_1250/1_synth.v build/hzf_top_1250_eco/1_synth.v flow/eco_cones.py eco/status.mk \
    $(STATUS_ECO_LEFS)
	$(call flow_run,hzf_top_1250_eco,python3 flow/eco_cones.py --old build/hzf_top_1250/1_synth.v \
	  --new build/hzf_top_1250_eco/1_synth.v --lef $(STATUS_ECO_LEFS) --lib $(ECO_LIBS) --changed $(STATUS_ECO_CHANGED) \
	  --out $@,eco_patch)

# the ECO on release 2.1's routed database, then fill and the final views as for every level
FLOW_SDC_hzf_top_1250_eco := $(FLOW_SDC_hzf_top_1250)
FLOW_HOOKS_hzf_top_1250_eco := $(FLOW_HOOKS_hzf_top_1250)
FLOW_ENV_hzf_top_1250_eco = FLOW_LEVEL=hzf_top_1250_eco FLOW_SDC=$(FLOW_SDC_hzf_top_1250) \
  FLOW_HOOKS='$(FLOW_HOOKS_hzf_top_1250)' FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_top_1250)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top_1250)'
STATUS_ECO_INPUTS := $(FLOW_CONSTRAINTS) $(FLOW_GRADE_INPUTS_hzf_top_1250) $(ROUTE_BLOCK_LIBS_hzf_top_1250) \
  flow/route_markers.tcl flow/route_session.tcl $(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/hzf_top_1250.settings.tcl \
  flow/hzf_top_1250.route.tcl flow/hzf_top_1250_eco.settings.tcl flow/hzf_top_1250_eco.route.tcl

build/hzf_top_1250_eco/6_eco.hash: flow-hash-always build/hzf_top_1250/6_final.odb build/hzf_top_1250/scan_chains.txt \
    build/hzf_top_1250_eco/eco_patch.tcl flow/eco_functional.tcl $(STATUS_ECO_INPUTS)
	$(call flow_hash,$(FLOW_SDC_hzf_top_1250))

build/hzf_top_1250_eco/6_eco.odb: build/hzf_top_1250_eco/6_eco.hash
	$(call flow_run,hzf_top_1250_eco,$(FLOW_ENV_hzf_top_1250_eco) $(call run_layout,flow/eco_functional.tcl),6_eco)

build/hzf_top_1250_eco/scan_chains.txt: build/hzf_top_1250_eco/6_eco.odb

build/hzf_top_1250_eco/6_final.hash: flow-hash-always build/hzf_top_1250_eco/6_eco.odb flow/finish.tcl $(STATUS_ECO_INPUTS)
	$(call flow_hash,$(FLOW_SDC_hzf_top_1250))

build/hzf_top_1250_eco/6_final.odb: build/hzf_top_1250_eco/6_final.hash
	$(call flow_run,hzf_top_1250_eco,$(FLOW_ENV_hzf_top_1250_eco) $(call run_layout,flow/finish.tcl),6_final)

build/hzf_top_1250_eco/6_final.def build/hzf_top_1250_eco/6_final.v build/hzf_top_1250_eco/6_final.spef: \
    build/hzf_top_1250_eco/6_final.odb

build/hzf_top_1250_eco/6_final.gds: build/hzf_top_1250_eco/6_final.odb flow/gds.py $(ROUTE_BLOCK_LEFS_hzf_top_1250) \
    $(ROUTE_BLOCK_GDS_hzf_top_1250)
	$(call flow_run,hzf_top_1250_eco,$(ROUTE_PYTHON) flow/gds.py --tech $(ROUTE_PLATFORM)/KLayout/asap7.lyt \
	  --def build/hzf_top_1250_eco/6_final.def --top hzf_top --lef $(ROUTE_LEFS) $(ROUTE_BLOCK_LEFS_hzf_top_1250) \
	  --gds $(ROUTE_CELL_GDS) $(ROUTE_BLOCK_GDS_hzf_top_1250) --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $@,6_final_gds)

.PHONY: synth-hzf_top_1250_eco eco-hzf_top_1250_eco layout-hzf_top_1250_eco
synth-hzf_top_1250_eco: build/hzf_top_1250_eco/1_synth.v
eco-hzf_top_1250_eco: build/hzf_top_1250_eco/6_eco.odb
layout-hzf_top_1250_eco: build/hzf_top_1250_eco/6_final.gds build/hzf_top_1250_eco/scan_chains.txt

$(eval $(call frozen_list,hzf_top_1250_eco,status))

# the changed top's IR maps: the project's IR script on its layout, named for its hand-off slot
STATUS_IR_DIR := build/own/ir_peak_1250_eco
STATUS_IR_FILES := $(foreach mode,func shift,$(foreach net,VDD VSS,$(STATUS_IR_DIR)/hzf_top_1250_eco_$(mode)_$(net).csv))

$(STATUS_IR_DIR)/ir.hash: flow-hash-always build/hzf_top_1250_eco/6_final.def build/hzf_top_1250_eco/6_final.spef \
    build/hzf_part_1250/6_final.def build/hzf_part_1250/6_final.spef build/hzf_part_1250/6_final.lef \
    build/hzf_part_1250/6_final_TT.lib build/hzf_top_1250/3_bump_sources.toml $(FLOW_CONSTRAINTS) \
    $(HANDOFF_CONSTRAINTS_1250) scripts/ir_peak scripts/ir_peak.tcl scripts/levels.py flow/platform.tcl flow/rc.tcl
	$(call flow_hash)

$(STATUS_IR_FILES) &: $(STATUS_IR_DIR)/ir.hash | $(POWER_BENCH_BINARY)
	@mkdir -p $(STATUS_IR_DIR)
	$(OWN_SESSION) scripts/ir_peak --bench $(POWER_BENCH_BINARY) --grade 1250 --top-def build/hzf_top_1250_eco/6_final.def \
	  --top-spef build/hzf_top_1250_eco/6_final.spef --work $(STATUS_IR_DIR) > $(STATUS_IR_DIR)/ir_peak.out 2>&1; \
	  status=$$?; cat $(STATUS_IR_DIR)/ir_peak.out; exit $$status
	for mode in func shift; do for net in VDD VSS; do \
	  cp $(STATUS_IR_DIR)/hzf_top_1250_$${mode}_$$net.csv $(STATUS_IR_DIR)/hzf_top_1250_eco_$${mode}_$$net.csv || exit 1; \
	done; done

# the project's own checks on the changed top, as on the grade's
# the changed top's IR is the hand-off's run above, in a folder of its own, so the grade's IR files stay as they are
STATUS_OWN_CHECKS := own-reset_check own-stagger own-flat_timing own-clock_trees $(OWN_GRADE_CHECKS_1250)

.PHONY: own-1250-eco
own-1250-eco: status-sources $(STATUS_IR_FILES)
	$(MAKE) --no-print-directory $(STATUS_OWN_CHECKS) OWN_GRADE=1250 OWN_TOP=build/hzf_top_1250_eco \
	  OWN_RTL=build/status_idle/src/rtl
	@grep '^PASS ir hzf_top_1250 ' $(STATUS_IR_DIR)/ir_peak.out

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
