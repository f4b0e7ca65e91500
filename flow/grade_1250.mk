# the 1.25 GHz speed grade: both levels laid out anew from release 1.2's sources, in the released die and pins

GRADE_INPUTS_1250 := constraints/grade_1250.sdc flow/rc_1250.tcl

# the grade's sources: release 1.2's patched sources with the grade's restructure of the top's critical cones
GRADE_SOURCES := build/grade_1250/src
GRADE_PATCH := eco/grade_1250.patch
GRADE_RTL := $(addprefix $(GRADE_SOURCES)/,$(FLOW_RTL))

build/grade_1250/src.hash: flow-hash-always $(ECO_DIR)/src.hash $(GRADE_PATCH)
	$(call flow_hash)

$(GRADE_SOURCES)/patched: build/grade_1250/src.hash $(ECO_SOURCES)/patched
	rm -rf $(GRADE_SOURCES) && mkdir -p $(GRADE_SOURCES)
	cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(ECO_SOURCES)/macros $(GRADE_SOURCES)/
	patch -s -p1 -d $(GRADE_SOURCES) < $(GRADE_PATCH)
	touch $@

$(GRADE_RTL): $(GRADE_SOURCES)/patched ;

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)/patched

FLOW_MODULE_hzf_part_1250 := hzf_part
FLOW_SDC_hzf_part_1250 := constraints/hzf_part_1250_flow.sdc
FLOW_ABSTRACT_SDC_hzf_part_1250 := constraints/hzf_part_1250_views_func.sdc
FLOW_BLACKBOX_hzf_part_1250 :=
FLOW_BLOCK_LEFS_hzf_part_1250 :=
FLOW_BLOCK_LIBS_hzf_part_1250 :=
FLOW_SCRIPTS_hzf_part_1250 := $(FLOW_SCRIPTS_hzf_part) flow/hzf_part_1250.pins.tcl
FLOW_GRADE_INPUTS_hzf_part_1250 := $(GRADE_INPUTS_1250) $(wildcard constraints/hzf_part_1250_*.sdc) \
  flow/hzf_part.settings.tcl flow/hzf_part.route.tcl
FLOW_ENV_hzf_part_1250 = FLOW_LEVEL=hzf_part_1250 FLOW_SDC=$(FLOW_SDC_hzf_part_1250) FLOW_BLOCK_LEFS= FLOW_BLOCK_LIBS=
ROUTE_VIEW_SDC_hzf_part_1250 := constraints/hzf_part_1250_views_func.sdc

FLOW_MODULE_hzf_top_1250 := hzf_top
FLOW_RTL_hzf_top_1250 := $(GRADE_RTL)
FLOW_SDC_hzf_top_1250 := constraints/hzf_top_1250_flow.sdc
FLOW_SYNTH_SDC_hzf_top_1250 := constraints/hzf_top_1250_synth.sdc
FLOW_BLACKBOX_hzf_top_1250 := hzf_part
FLOW_BLOCK_LEFS_hzf_top_1250 := build/hzf_part_1250/5_abstract.lef
FLOW_BLOCK_LIBS_hzf_top_1250 := build/hzf_part_1250/5_abstract_SS.lib
FLOW_SCRIPTS_hzf_top_1250 := $(FLOW_SCRIPTS_hzf_top) flow/hzf_top_1250.pins.tcl flow/top_port_registers.tcl \
  flow/spare_cells.tcl flow/scan_enable_tree.tcl
FLOW_HOOKS_hzf_top_1250 := tools/single_input_arcs.tcl
FLOW_GRADE_INPUTS_hzf_top_1250 := $(GRADE_INPUTS_1250) $(wildcard constraints/hzf_top_1250_*.sdc) $(FLOW_HOOKS_hzf_top_1250) \
  flow/hzf_top.settings.tcl flow/hzf_top.route.tcl
FLOW_ENV_hzf_top_1250 = FLOW_LEVEL=hzf_top_1250 FLOW_SDC=$(FLOW_SDC_hzf_top_1250) FLOW_HOOKS='$(FLOW_HOOKS_hzf_top_1250)' \
  FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_top_1250)' FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top_1250)'
ROUTE_BLOCK_LIBS_hzf_top_1250 := build/hzf_part_1250/6_final_SS.lib build/hzf_part_1250/6_final_FF.lib
ROUTE_BLOCK_LATENCY_hzf_top_1250 := build/hzf_part_1250/6_final_SS.latency
ROUTE_BLOCK_LEFS_hzf_top_1250 := build/hzf_part_1250/6_final.lef
ROUTE_BLOCK_GDS_hzf_top_1250 := build/hzf_part_1250/6_final.gds

# flat timing of the register slave's crossings, both ways
OWN_FLAT_CROSSINGS_1250 := axi_clk core_clk core_clk axi_clk

# the grade's stages read their constraints once the wires are known, and so does the port reference check
OWN_PORT_REFERENCE_1250 := --wires-first

# flat timing takes each input of a gate on its own, as sign-off's timer does
OWN_FLAT_HOOKS_1250 := tools/single_input_arcs.tcl

$(eval $(call flow_level,hzf_part_1250))
$(eval $(call flow_level,hzf_top_1250))
$(eval $(call route_level,hzf_part_1250))
$(eval $(call route_level,hzf_top_1250))
$(eval $(call route_views,hzf_part_1250))

.PHONY: layout-hzf_top_1250 grade-1250
layout-hzf_top_1250: gds-hzf_top_1250
grade-1250: layout-hzf_part_1250 layout-hzf_top_1250

# The pin scripts hold the released layouts' die and pins, generated from them and committed, so that the grade
# builds without the released layouts. make signoff stops when they differ.
build/grade_1250/hzf_part_1250.pins.tcl: build/hzf_part/6_final.def flow/released_pins.py
	@mkdir -p $(dir $@)
	python3 flow/released_pins.py $< --out $@
build/grade_1250/hzf_top_1250.pins.tcl: build/hzf_top_eco/6_final.def flow/released_pins.py
	@mkdir -p $(dir $@)
	python3 flow/released_pins.py $< --out $@

.PHONY: grade-pins-list grade-pins-check
grade-pins-list: build/grade_1250/hzf_part_1250.pins.tcl build/grade_1250/hzf_top_1250.pins.tcl
	cp $^ flow/

grade-pins-check: build/grade_1250/hzf_part_1250.pins.tcl build/grade_1250/hzf_top_1250.pins.tcl
	@for file in $(notdir $^); do cmp -s build/grade_1250/$$file flow/$$file || { diff build/grade_1250/$$file flow/$$file | head; \
	  echo "grade: flow/$$file differs from the released layout; make grade-pins-list renews it"; exit 1; }; done
	@echo "grade: the pin scripts match the released layouts"

# leakage recovery after closure, between the routed repair and the finish stage
define grade_recover
build/$(1)/6_recover.hash: flow-hash-always build/$(1)/6_eco.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) \
    $$(ROUTE_BLOCK_LIBS_$(1)) flow/recover.tcl flow/route_session.tcl $$(ROUTE_HOOKS) flow/platform.tcl flow/$(1).settings.tcl \
    flow/$(1).route.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/6_recover.odb: build/$(1)/6_recover.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/recover.tcl),6_recover)

build/$(1)/6_final.hash: build/$(1)/6_recover.odb

.PHONY: recover-$(1)
recover-$(1): build/$(1)/6_recover.odb
endef

$(eval $(call grade_recover,hzf_part_1250))
$(eval $(call grade_recover,hzf_top_1250))
