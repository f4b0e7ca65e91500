# release 1.2, the die bypass, as an ECO on release 1.1's routed top

ECO_DIR := build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := eco/die_bypass.patch $(wildcard eco/bench.patch)
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(FLOW_RTL))

# patched copies of the released sources
$(ECO_DIR)/src.hash: flow-hash-always $(FLOW_RTL) $(sort $(wildcard tb/*.sv tb/cells/*.sv model/*.sv)) $(ECO_PATCHES)
	$(call flow_hash)

$(ECO_SOURCES)/patched: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model macros $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SOURCES)/patched ;

# the patched top, synthesized as release 1.1's top was, against the same partition view
build/hzf_top_eco/1_synth.hash: flow-hash-always $(ECO_RTL) $(FLOW_CONSTRAINTS) $(FLOW_BLOCK_LIBS_hzf_top) \
    tools/synth.tcl tools/tools.mk flow/platform.tcl
	$(call flow_hash,hzf_top $(FLOW_SDC_hzf_top) $(FLOW_BLACKBOX_hzf_top))

build/hzf_top_eco/1_synth.v: build/hzf_top_eco/1_synth.hash
	@mkdir -p build/hzf_top_eco
	rm -rf build/hzf_top_eco/1_synth_stages
	$(call flow_run,hzf_top_eco,$(call run_synthesis,hzf_top_eco,hzf_top,$(FLOW_SDC_hzf_top),$(FLOW_BLACKBOX_hzf_top),$(FLOW_BLOCK_LIBS_hzf_top),$(ECO_RTL)),1_synth)

# the project's own bench build of the patched sources, with its probes (outside CI, about ten minutes to build)
.PHONY: bench-eco
bench-eco: $(ECO_SOURCES)/patched
	$(MAKE) --no-print-directory -C $(ECO_SOURCES) -f tb/tb.mk bench BENCH_DIR=$(abspath $(ECO_DIR)/bench)

.PHONY: eco-sources synth-hzf_top_eco
eco-sources: $(ECO_SOURCES)/patched
synth-hzf_top_eco: build/hzf_top_eco/1_synth.v

# the patch: cones of the changed registers, from both synthesized netlists
ECO_LIBS := $(shell echo 'source flow/platform.tcl; puts [join [corner_libs SS]]' | tclsh)
ECO_LEFS := $(shell echo 'source flow/platform.tcl; puts $$macro_lef' | tclsh) build/hzf_part/6_final.lef

build/hzf_top_eco/eco_patch.tcl: build/hzf_top/1_synth.v build/hzf_top_eco/1_synth.v flow/eco_cones.py $(ECO_LEFS)
	$(call flow_run,hzf_top_eco,python3 flow/eco_cones.py --old build/hzf_top/1_synth.v --new build/hzf_top_eco/1_synth.v \
	  --lef $(ECO_LEFS) --lib $(ECO_LIBS) --out $@,eco_patch)

# the ECO on the released top's routed database, then fill and the final views as for every level
FLOW_ENV_hzf_top_eco = FLOW_LEVEL=hzf_top_eco FLOW_SDC=$(FLOW_SDC_hzf_top) FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_top)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top)'

build/hzf_top_eco/6_eco.hash: flow-hash-always build/hzf_top/6_final.odb build/hzf_top/scan_chains.txt \
    build/hzf_top_eco/eco_patch.tcl $(FLOW_CONSTRAINTS) $(ROUTE_BLOCK_LIBS_hzf_top) flow/eco_functional.tcl \
    flow/route_markers.tcl flow/route_session.tcl $(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/hzf_top.settings.tcl \
    flow/hzf_top.route.tcl flow/hzf_top_eco.settings.tcl flow/hzf_top_eco.route.tcl
	$(call flow_hash,$(FLOW_SDC_hzf_top))

build/hzf_top_eco/6_eco.odb: build/hzf_top_eco/6_eco.hash
	$(call flow_run,hzf_top_eco,$(FLOW_ENV_hzf_top_eco) $(call run_layout,flow/eco_functional.tcl),6_eco)

build/hzf_top_eco/scan_chains.txt: build/hzf_top_eco/6_eco.odb

build/hzf_top_eco/6_final.hash: flow-hash-always build/hzf_top_eco/6_eco.odb $(FLOW_CONSTRAINTS) $(ROUTE_BLOCK_LIBS_hzf_top) \
    flow/finish.tcl flow/route_session.tcl $(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/hzf_top_eco.settings.tcl \
    flow/hzf_top_eco.route.tcl
	$(call flow_hash,$(FLOW_SDC_hzf_top))

build/hzf_top_eco/6_final.odb: build/hzf_top_eco/6_final.hash
	$(call flow_run,hzf_top_eco,$(FLOW_ENV_hzf_top_eco) $(call run_layout,flow/finish.tcl),6_final)

build/hzf_top_eco/6_final.def build/hzf_top_eco/6_final.v build/hzf_top_eco/6_final.spef: build/hzf_top_eco/6_final.odb

build/hzf_top_eco/6_final.gds: build/hzf_top_eco/6_final.odb flow/gds.py $(ROUTE_BLOCK_LEFS_hzf_top) $(ROUTE_BLOCK_GDS_hzf_top)
	$(call flow_run,hzf_top_eco,$(ROUTE_PYTHON) flow/gds.py --tech $(ROUTE_PLATFORM)/KLayout/asap7.lyt \
	  --def build/hzf_top_eco/6_final.def --top hzf_top --lef $(ROUTE_LEFS) $(ROUTE_BLOCK_LEFS_hzf_top) \
	  --gds $(ROUTE_CELL_GDS) $(ROUTE_BLOCK_GDS_hzf_top) --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $@,6_final_gds)

.PHONY: eco-patch eco-hzf_top layout-hzf_top_eco
eco-patch: build/hzf_top_eco/eco_patch.tcl
eco-hzf_top: build/hzf_top_eco/6_eco.odb
layout-hzf_top_eco: build/hzf_top_eco/6_final.gds

# The frozen check's exceptions name the cells that an ECO removed, so they are generated from its record and
# committed. make signoff stops when the committed list differs from the one that the ECO's run gives.
# frozen_list: the ECO's level, the prefix of its make targets
define frozen_list
build/$(1)/frozen.toml: build/$(1)/6_eco.odb flow/eco_frozen.py
	python3 flow/eco_frozen.py build/$(1)/eco_cells.txt --renew $(2)-frozen-list --out $$@

.PHONY: $(2)-frozen-list $(2)-frozen-check
$(2)-frozen-list: build/$(1)/frozen.toml
	cp $$< signoff/$(1).frozen.toml

$(2)-frozen-check: build/$(1)/frozen.toml
	@cmp -s $$< signoff/$(1).frozen.toml || { diff $$< signoff/$(1).frozen.toml | head; \
	  echo "$(2): signoff/$(1).frozen.toml differs from the ECO's record; make $(2)-frozen-list renews it"; exit 1; }
	@echo "$(2): the frozen exceptions match the ECO's record"
endef

$(eval $(call frozen_list,hzf_top_eco,eco))
