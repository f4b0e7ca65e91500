# Release 3.0, the compact derivative at 1.125 GHz: both levels laid out anew from synthesis in a smaller outline,
# the partition from rtl/ and the top from release 2.2's status sources, with the 1.25 GHz grade's flow improvements

COMPACT_INPUTS := flow/rc_1250.tcl flow/mapped_pins.tcl

FLOW_MODULE_hzf_part_compact := hzf_part
FLOW_SDC_hzf_part_compact := constraints/hzf_part_compact_flow.sdc
FLOW_SYNTH_SDC_hzf_part_compact := constraints/hzf_part_flow.sdc
FLOW_ABSTRACT_SDC_hzf_part_compact := constraints/hzf_part_views_func.sdc
FLOW_BLACKBOX_hzf_part_compact :=
FLOW_BLOCK_LEFS_hzf_part_compact :=
FLOW_BLOCK_LIBS_hzf_part_compact :=
FLOW_SCRIPTS_hzf_part_compact := flow/part_macros_compact.tcl flow/part_grid.tcl flow/part_channels.tcl \
  flow/hzf_part_1250.pins.tcl
FLOW_GRADE_INPUTS_hzf_part_compact := $(COMPACT_INPUTS) constraints/hzf_top_1250_port_reference.sdc \
  $(wildcard constraints/hzf_part_compact_*.sdc) flow/hzf_part.settings.tcl flow/hzf_part.route.tcl \
  flow/hzf_part_1250.route.tcl
FLOW_ENV_hzf_part_compact = FLOW_LEVEL=hzf_part_compact FLOW_SDC=$(FLOW_SDC_hzf_part_compact) FLOW_BLOCK_LEFS= \
  FLOW_BLOCK_LIBS=
ROUTE_VIEW_SDC_hzf_part_compact := constraints/hzf_part_views_func.sdc

FLOW_MODULE_hzf_top_compact := hzf_top
FLOW_RTL_hzf_top_compact := $(STATUS_RTL)
FLOW_SDC_hzf_top_compact := constraints/hzf_top_compact_flow.sdc
FLOW_SYNTH_SDC_hzf_top_compact := constraints/hzf_top_compact_synth.sdc
FLOW_BLACKBOX_hzf_top_compact := hzf_part
FLOW_BLOCK_LEFS_hzf_top_compact := build/hzf_part_compact/5_abstract.lef
FLOW_BLOCK_LIBS_hzf_top_compact := build/hzf_part_compact/5_abstract_SS.lib
FLOW_SCRIPTS_hzf_top_compact := $(FLOW_SCRIPTS_hzf_top) flow/top_macros_compact.tcl flow/top_bump_plan.tcl flow/hzf_top_1250.pins.tcl \
  flow/top_port_registers.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl
FLOW_HOOKS_hzf_top_compact := tools/single_input_arcs.tcl
FLOW_GRADE_INPUTS_hzf_top_compact := $(COMPACT_INPUTS) constraints/hzf_top_1250_port_reference.sdc \
  $(wildcard constraints/hzf_top_compact_*.sdc) $(FLOW_HOOKS_hzf_top_compact) flow/hzf_top.settings.tcl \
  flow/hzf_top.route.tcl flow/hzf_top_1250.settings.tcl flow/hzf_top_1250.route.tcl
FLOW_ENV_hzf_top_compact = FLOW_LEVEL=hzf_top_compact FLOW_SDC=$(FLOW_SDC_hzf_top_compact) \
  FLOW_HOOKS='$(FLOW_HOOKS_hzf_top_compact)' FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_top_compact)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top_compact)'
ROUTE_BLOCK_LIBS_hzf_top_compact := build/hzf_part_compact/6_final_SS.lib build/hzf_part_compact/6_final_FF.lib
ROUTE_BLOCK_LATENCY_hzf_top_compact := build/hzf_part_compact/6_final_SS.latency
ROUTE_BLOCK_LEFS_hzf_top_compact := build/hzf_part_compact/6_final.lef
ROUTE_BLOCK_GDS_hzf_top_compact := build/hzf_part_compact/6_final.gds

# the grade's flat timing of the register slave's crossings, port reference and single input arcs
OWN_FLAT_CROSSINGS_compact := $(OWN_FLAT_CROSSINGS_1250)
OWN_PORT_REFERENCE_compact := $(OWN_PORT_REFERENCE_1250)
OWN_FLAT_HOOKS_compact := $(OWN_FLAT_HOOKS_1250)

$(eval $(call flow_level,hzf_part_compact))
$(eval $(call flow_level,hzf_top_compact))
$(eval $(call route_level,hzf_part_compact))
$(eval $(call route_level,hzf_top_compact))
$(eval $(call route_views,hzf_part_compact))
$(eval $(call grade_recover,hzf_part_compact))
$(eval $(call grade_recover,hzf_top_compact))

.PHONY: layout-hzf_top_compact compact
layout-hzf_top_compact: gds-hzf_top_compact
compact: layout-hzf_part_compact layout-hzf_top_compact

# the compact top's hold trim of the inputs, between the leakage recovery and the finish stage
build/hzf_top_compact/6_trim.hash: flow-hash-always build/hzf_top_compact/6_recover.odb $(FLOW_CONSTRAINTS) \
    $(FLOW_GRADE_INPUTS_hzf_top_compact) $(ROUTE_BLOCK_LIBS_hzf_top_compact) flow/hold_trim.tcl flow/route_markers.tcl \
    flow/route_session.tcl $(ROUTE_HOOKS) flow/platform.tcl flow/rc.tcl flow/hzf_top_compact.settings.tcl \
    flow/hzf_top_compact.route.tcl
	$(call flow_hash,$(FLOW_SDC_hzf_top_compact))

build/hzf_top_compact/6_trim.odb: build/hzf_top_compact/6_trim.hash
	$(call flow_run,hzf_top_compact,$(FLOW_ENV_hzf_top_compact) $(call run_layout,flow/hold_trim.tcl),6_trim)

build/hzf_top_compact/6_final.hash: build/hzf_top_compact/6_trim.odb

.PHONY: trim-hzf_top_compact
trim-hzf_top_compact: build/hzf_top_compact/6_trim.odb

# the flow's setup at func SS on sign-off's 20 worst endpoints of the compact partition, on its own sign-off run; a
# report against the aim of 10 ps
.PHONY: own-compact-part_setup_correlation
own-compact-part_setup_correlation:
	$(OWN_SESSION) scripts/setup_correlation --level hzf_part_compact --sdc $(FLOW_SDC_hzf_part_compact) \
	  --signoff build/signoff/hzf_part_compact --work build/own/setup_correlation_part_compact
