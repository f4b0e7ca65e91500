# clock tree, routing, final layout and GDS of both levels, after flow/flow.mk
ROUTE_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROUTE_PLATFORM := $(FLOW_HOME)/platforms/asap7
ROUTE_LEFS := $(shell echo 'source flow/platform.tcl; puts [join [concat [list $$tech_lef] $$cell_lefs [list $$macro_lef]]]' | tclsh)
ROUTE_CELL_GDS := $(foreach vt,R L SL,$(ROUTE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# tool options that every stage sourcing flow/route_session.tcl reads
ROUTE_HOOKS := tools/hold_repair.tcl
# the register file has no layout of its own
ROUTE_EMPTY_CELLS := fakeregfile_.*

ROUTE_BLOCK_LIBS_hzf_part :=
ROUTE_BLOCK_LATENCY_hzf_part :=
ROUTE_BLOCK_LEFS_hzf_part :=
ROUTE_BLOCK_GDS_hzf_part :=
ROUTE_BLOCK_LIBS_hzf_top := build/hzf_part/6_final_SS.lib build/hzf_part/6_final_FF.lib
ROUTE_BLOCK_LATENCY_hzf_top := build/hzf_part/6_final_SS.latency
ROUTE_BLOCK_LEFS_hzf_top := build/hzf_part/6_final.lef
ROUTE_BLOCK_GDS_hzf_top := build/hzf_part/6_final.gds

# the partition's views for the top, from the routed layout, each corner in a session of its own
ROUTE_VIEW_SDC_hzf_part := constraints/hzf_part_views_func.sdc

define route_level

build/$(1)/5_cts.hash: flow-hash-always build/$(1)/4_place.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(ROUTE_BLOCK_LIBS_$(1)) \
    $$(ROUTE_BLOCK_LATENCY_$(1)) \
    flow/cts.tcl flow/clock_nets.tcl flow/route_session.tcl $$(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl flow/$(1).route.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/5_cts.odb: build/$(1)/5_cts.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/cts.tcl),5_cts)

build/$(1)/6_route.hash: flow-hash-always build/$(1)/5_cts.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(ROUTE_BLOCK_LIBS_$(1)) \
    flow/route.tcl flow/route_markers.tcl flow/route_session.tcl $$(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl \
    flow/$(1).route.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/6_route.odb: build/$(1)/6_route.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/route.tcl),6_route)

build/$(1)/6_eco.hash: flow-hash-always build/$(1)/6_route.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(ROUTE_BLOCK_LIBS_$(1)) \
    flow/eco.tcl flow/clock_nets.tcl flow/route_markers.tcl flow/route_session.tcl $$(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl \
    flow/$(1).route.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/6_eco.odb: build/$(1)/6_eco.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/eco.tcl),6_eco)

build/$(1)/6_final.hash: flow-hash-always build/$(1)/6_eco.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(ROUTE_BLOCK_LIBS_$(1)) \
    flow/finish.tcl flow/route_session.tcl $$(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl flow/$(1).route.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/6_final.odb: build/$(1)/6_final.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/finish.tcl),6_final)

build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb flow/gds.py $$(ROUTE_BLOCK_LEFS_$(1)) $$(ROUTE_BLOCK_GDS_$(1))
	$$(call flow_run,$(1),$$(ROUTE_PYTHON) flow/gds.py --tech $$(ROUTE_PLATFORM)/KLayout/asap7.lyt \
	  --def build/$(1)/6_final.def --top $$(FLOW_MODULE_$(1)) --lef $$(ROUTE_LEFS) $$(ROUTE_BLOCK_LEFS_$(1)) \
	  --gds $$(ROUTE_CELL_GDS) $$(ROUTE_BLOCK_GDS_$(1)) --allow-empty '$$(ROUTE_EMPTY_CELLS)' --out $$@,6_final_gds)

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
cts-$(1): build/$(1)/5_cts.odb
route-$(1): build/$(1)/6_route.odb
eco-$(1): build/$(1)/6_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds

endef

$(eval $(call route_level,hzf_part))
$(eval $(call route_level,hzf_top))

# a partition's views for the top, from its routed layout, each corner in a session of its own
define route_views
build/$(1)/6_final_views.hash: flow-hash-always build/$(1)/6_final.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) \
    flow/views.tcl flow/platform.tcl flow/$(1).settings.tcl flow/$(1).route.tcl
	$$(call flow_hash,$$(ROUTE_VIEW_SDC_$(1)))

$$(foreach corner,SS TT FF,build/$(1)/6_final_$$(corner).lib): build/$(1)/6_final_%.lib: build/$(1)/6_final_views.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) FLOW_CORNER=$$* FLOW_VIEW_SDC=$$(ROUTE_VIEW_SDC_$(1)) \
	  $$(call run_layout,flow/views.tcl),6_final_$$*)

build/$(1)/6_final_SS.latency build/$(1)/6_final_FF.latency: build/$(1)/6_final_%.latency: build/$(1)/6_final_%.lib

build/$(1)/6_final.lef: build/$(1)/6_final_SS.lib

.PHONY: views-$(1) layout-$(1)
views-$(1): build/$(1)/6_final_SS.lib build/$(1)/6_final_TT.lib build/$(1)/6_final_FF.lib
layout-$(1): gds-$(1) views-$(1)
endef

$(eval $(call route_views,hzf_part))

.PHONY: layout-hzf_top
layout-hzf_top: gds-hzf_top
