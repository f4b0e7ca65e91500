# hand-off views of both speed grades from their signed-off layouts, after flow/route.mk and scripts/own.mk
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_SESSION_ENV = HANDOFF_THREADS=$(HANDOFF_THREADS)

# IR maps show full red at each module's share of the drop limit, at 1.25 times peak power
HANDOFF_IR_LIMIT_hzf_part := 0.6
HANDOFF_IR_LIMIT_hzf_top := 2.4

# A session writes its views straight into the hand-off folder. On a failure, or when one of them is missing or
# empty, all of them are removed, so that a part of a view is never taken for the whole.
define handoff_session
	@mkdir -p build/handoff/work/$(1) build/handoff/$(1)
	@echo "$(2) -> build/handoff/work/$(1)/$(3).log"
	@$(2) > build/handoff/work/$(1)/$(3).log 2>&1 || { tail -30 build/handoff/work/$(1)/$(3).log; rm -f $(4); exit 1; }
	@for view in $(4); do test -s $$view || { echo "handoff: $$view was not written, see its log"; rm -f $(4); exit 1; }; \
	  done
endef

define handoff_copy
	@mkdir -p $(dir $@)
	@test -s $< || { echo "handoff: $< is missing or empty, so $@ can't be made"; exit 1; }
	cp $< $@.tmp && mv $@.tmp $@
	@scripts/handoff_manifest stamp $@
endef

# A slot is a folder under build/handoff whose files take the name of the module. Its layout is that of a level,
# in build/LEVEL, and a top's slot also names the routed partition of its own grade. Release 1.2 hands off the ECO'd
# top. flow/grade_1250.mk is read after this file, so the grade's inputs are named here and not taken from it.
HANDOFF_SLOTS := hzf_part hzf_top hzf_part_1250 hzf_top_1250 hzf_top_1250_eco hzf_part_compact hzf_top_compact

HANDOFF_MODULE_hzf_part := hzf_part
HANDOFF_LEVEL_hzf_part := hzf_part
HANDOFF_IR_hzf_part := build/own/ir_peak

HANDOFF_MODULE_hzf_top := hzf_top
HANDOFF_LEVEL_hzf_top := hzf_top_eco
HANDOFF_PART_hzf_top := build/hzf_part
HANDOFF_IR_hzf_top := build/own/ir_peak

HANDOFF_MODULE_hzf_part_1250 := hzf_part
HANDOFF_LEVEL_hzf_part_1250 := hzf_part_1250
HANDOFF_IR_hzf_part_1250 := build/own/ir_peak_1250

HANDOFF_MODULE_hzf_top_1250 := hzf_top
HANDOFF_LEVEL_hzf_top_1250 := hzf_top_1250
HANDOFF_PART_hzf_top_1250 := build/hzf_part_1250
HANDOFF_IR_hzf_top_1250 := build/own/ir_peak_1250

# release 2.2 of the grade: the top changed in metal, timed with the grade's constraints
HANDOFF_MODULE_hzf_top_1250_eco := hzf_top
HANDOFF_LEVEL_hzf_top_1250_eco := hzf_top_1250_eco
HANDOFF_SDC_LEVEL_hzf_top_1250_eco := hzf_top_1250
HANDOFF_PART_hzf_top_1250_eco := build/hzf_part_1250
HANDOFF_IR_hzf_top_1250_eco := build/own/ir_peak_1250_eco

# release 3.0, the compact derivative
HANDOFF_MODULE_hzf_part_compact := hzf_part
HANDOFF_LEVEL_hzf_part_compact := hzf_part_compact
HANDOFF_IR_hzf_part_compact := build/own/ir_peak_compact

HANDOFF_MODULE_hzf_top_compact := hzf_top
HANDOFF_LEVEL_hzf_top_compact := hzf_top_compact
HANDOFF_PART_hzf_top_compact := build/hzf_part_compact
HANDOFF_IR_hzf_top_compact := build/own/ir_peak_compact

# the grade's constraint files, and the released levels' settings that the grade's settings source
HANDOFF_CONSTRAINTS_1250 := $(wildcard constraints/*_1250*.sdc)
HANDOFF_INPUTS_hzf_part_1250 := $(HANDOFF_CONSTRAINTS_1250) flow/hzf_part.settings.tcl flow/hzf_part.route.tcl
HANDOFF_INPUTS_hzf_top_1250 := $(HANDOFF_CONSTRAINTS_1250) constraints/hzf_top_views_func.sdc \
  flow/hzf_top_1250.settings.tcl flow/hzf_top_1250.route.tcl flow/hzf_top.settings.tcl flow/hzf_top.route.tcl
HANDOFF_INPUTS_hzf_top_1250_eco := $(HANDOFF_INPUTS_hzf_top_1250)

# the compact derivative's constraint files, and the settings that its settings source
HANDOFF_CONSTRAINTS_compact := $(wildcard constraints/*_compact*.sdc) constraints/hzf_top_1250_port_reference.sdc
HANDOFF_INPUTS_hzf_part_compact := $(HANDOFF_CONSTRAINTS_compact) flow/hzf_part.settings.tcl flow/hzf_part.route.tcl \
  flow/hzf_part_1250.route.tcl flow/rc_1250.tcl
HANDOFF_INPUTS_hzf_top_compact := $(HANDOFF_CONSTRAINTS_compact) constraints/hzf_top_views_func.sdc \
  flow/hzf_top_1250.settings.tcl flow/hzf_top_1250.route.tcl flow/hzf_top.settings.tcl flow/hzf_top.route.tcl flow/rc_1250.tcl

handoff_slots_of = $(foreach slot,$(HANDOFF_SLOTS),$(if $(filter $(1),$(HANDOFF_MODULE_$(slot))),$(slot)))

# a slot's constraints for a mode are its level's own file where there is one, else the module's
handoff_sdc = $(firstword $(wildcard constraints/$(or $(HANDOFF_SDC_LEVEL_$(1)),$(HANDOFF_LEVEL_$(1)))_$(2).sdc) \
  constraints/$(HANDOFF_MODULE_$(1))_$(2).sdc)

define handoff_level

HANDOFF_BUILD_$(1) := build/$$(HANDOFF_LEVEL_$(1))
HANDOFF_BLOCK_LEFS_$(1) := $$(HANDOFF_PART_$(1):%=%/6_final.lef)
HANDOFF_BLOCK_LIBS_$(1) := $$(foreach corner,SS FF,$$(HANDOFF_PART_$(1):%=%/6_final_$$(corner).lib))

HANDOFF_VIEWS_$(1) := $$(addprefix build/handoff/$(1)/$(2),.gds .def .lef $$(HANDOFF_CORNERS:%=_%.lib) .v _pg.v .spef \
  $$(HANDOFF_MODES:%=_%.sdc) _scan_chains.csv \
  $$(foreach mode,func shift,$$(foreach net,VDD VSS,_ir_$$(mode)_$$(net).png)))

# layout and netlist as signed off
build/handoff/$(1)/$(2).gds: $$(HANDOFF_BUILD_$(1))/6_final.gds
	$$(handoff_copy)

build/handoff/$(1)/$(2).def: $$(HANDOFF_BUILD_$(1))/6_final.def
	$$(handoff_copy)

build/handoff/$(1)/$(2).v: $$(HANDOFF_BUILD_$(1))/6_final.v
	$$(handoff_copy)

# netlist with supply pins
build/handoff/work/$(1)/netlist.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.odb flow/handoff_netlist.tcl
	$$(call flow_hash)

build/handoff/$(1)/$(2)_pg.v: build/handoff/work/$(1)/netlist.hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(2) HANDOFF_DIR=build/handoff/$(1) \
	  $$(call run_layout,flow/handoff_netlist.tcl),netlist,$$@)
	@scripts/handoff_manifest stamp $$@

# The layout tool's own extraction gave the partition 9% more wire capacitance than sign-off's, so the hand-off's
# wires are extracted by OpenROAD from the routed DEF with the rules and via resistances that sign-off takes.
build/handoff/work/$(1)/spef.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.def $$(HANDOFF_BLOCK_LEFS_$(1)) \
    flow/handoff_spef.tcl flow/platform.tcl flow/rc.tcl
	$$(call flow_hash)

build/handoff/$(1)/$(2).spef: build/handoff/work/$(1)/spef.hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(2) FLOW_BLOCK_LEFS='$$(HANDOFF_BLOCK_LEFS_$(1))' \
	  HANDOFF_DIR=build/handoff/$(1) openroad -exit -no_init flow/handoff_spef.tcl,spef,$$@)
	@scripts/handoff_manifest stamp $$@

# scan chains for the tester, traced in the routed netlists
build/handoff/work/$(1)/scan.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.v $$(HANDOFF_BUILD_$(1))/scan_chains.txt \
    $$(HANDOFF_PART_$(1):%=%/6_final.v) $$(HANDOFF_PART_$(1):%=%/scan_chains.txt) scripts/scan_chains scripts/levels.py
	$$(call flow_hash)

build/handoff/$(1)/$(2)_scan_chains.csv: build/handoff/work/$(1)/scan.hash
	@mkdir -p $$(dir $$@)
	scripts/scan_chains $(1) --netlist $$(HANDOFF_BUILD_$(1))/6_final.v \
	  --chains $$(HANDOFF_BUILD_$(1))/scan_chains.txt --out $$@ || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

# static IR maps of both rails in both modes
build/handoff/$(1)/$(2)_ir_%_VDD.png: $$(HANDOFF_IR_$(1))/$(1)_%_VDD.csv scripts/ir_map
	@mkdir -p $$(dir $$@)
	scripts/ir_map $$< $$@ --limit-pct $$(HANDOFF_IR_LIMIT_$(2)) --factor 1.25 || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

build/handoff/$(1)/$(2)_ir_%_VSS.png: $$(HANDOFF_IR_$(1))/$(1)_%_VSS.csv scripts/ir_map
	@mkdir -p $$(dir $$@)
	scripts/ir_map $$< $$@ --ground --limit-pct $$(HANDOFF_IR_LIMIT_$(2)) --factor 1.25 || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

# the manifest is written afresh on every run, and fails on a missing or empty view
build/handoff/$(1)/manifest.txt: flow-hash-always $$(HANDOFF_VIEWS_$(1))
	scripts/handoff_manifest write --out $$@ $$(HANDOFF_VIEWS_$(1))

.PHONY: handoff-$(1)
handoff-$(1): build/handoff/$(1)/manifest.txt

endef

$(foreach slot,$(HANDOFF_SLOTS),$(eval $(call handoff_level,$(slot),$(HANDOFF_MODULE_$(slot)))))

# The layout tool writes each mode back as it resolved it on the layout, and the folded file must read back to exactly
# the same constraints.
define handoff_mode
build/handoff/work/$(1)/sdc_$(2).hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.odb $$(HANDOFF_BUILD_$(1))/6_final.spef \
    $$(FLOW_CONSTRAINTS) $$(HANDOFF_BLOCK_LIBS_$(1)) flow/handoff_sdc.tcl scripts/fold_sdc flow/platform.tcl \
    flow/$$(HANDOFF_LEVEL_$(1)).settings.tcl flow/$$(HANDOFF_LEVEL_$(1)).route.tcl $$(HANDOFF_INPUTS_$(1))
	$$(call flow_hash,$(3))

build/handoff/$(1)/$(4)_$(2).sdc: HANDOFF_AS_READ := build/handoff/work/$(1)/$(2)_as_read.sdc
build/handoff/$(1)/$(4)_$(2).sdc: HANDOFF_FOLDED_AS_READ := build/handoff/work/$(1)/$(2)_folded_as_read.sdc
build/handoff/$(1)/$(4)_$(2).sdc: build/handoff/work/$(1)/sdc_$(2).hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(4) HANDOFF_SDC=$(3) \
	  HANDOFF_WRITTEN_SDC=$$(HANDOFF_AS_READ) $$(call run_layout,flow/handoff_sdc.tcl),sdc_$(2),$$(HANDOFF_AS_READ))
	scripts/fold_sdc $(3) --resolved $$(HANDOFF_AS_READ) \
	  --title "$(1) $(2) mode: $(3) with every file it sources" --out $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(4) HANDOFF_SDC=$$@ \
	  HANDOFF_WRITTEN_SDC=$$(HANDOFF_FOLDED_AS_READ) $$(call run_layout,flow/handoff_sdc.tcl),sdc_$(2)_folded,\
	  $$(HANDOFF_FOLDED_AS_READ))
	@cmp -s $$(HANDOFF_AS_READ) $$(HANDOFF_FOLDED_AS_READ) || { \
	  echo "handoff: $$@ reads back other than $(3)"; \
	  diff $$(HANDOFF_AS_READ) $$(HANDOFF_FOLDED_AS_READ) | head -20; rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@
endef

$(foreach slot,$(HANDOFF_SLOTS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_mode,$(slot),$(mode),$(call handoff_sdc,$(slot),$(mode)),$(HANDOFF_MODULE_$(slot))))))

# the partition's timing views and abstract are those of its views stage
define handoff_part_views
$$(HANDOFF_CORNERS:%=build/handoff/$(1)/hzf_part_%.lib): build/handoff/$(1)/hzf_part_%.lib: $$(HANDOFF_BUILD_$(1))/6_final_%.lib
	$$(handoff_copy)

build/handoff/$(1)/hzf_part.lef: $$(HANDOFF_BUILD_$(1))/6_final.lef
	$$(handoff_copy)
endef

$(foreach slot,$(call handoff_slots_of,hzf_part),$(eval $(call handoff_part_views,$(slot))))

# the top's timing views, each corner in a session of its own, from constraints without driving cells
define handoff_top_views
HANDOFF_VIEW_SDC_$(1) := $(call handoff_sdc,$(1),views_func)

build/handoff/work/$(1)/views.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.odb $$(HANDOFF_BUILD_$(1))/6_final.spef \
    $$(HANDOFF_CORNERS:%=$$(HANDOFF_PART_$(1))/6_final_%.lib) $$(FLOW_CONSTRAINTS) $$(HANDOFF_VIEW_SDC_$(1)) \
    flow/views.tcl flow/platform.tcl flow/hzf_top.settings.tcl flow/hzf_top.route.tcl $$(HANDOFF_INPUTS_$(1))
	$$(call flow_hash,$$(HANDOFF_VIEW_SDC_$(1)))
endef

define handoff_top_view
HANDOFF_TOP_VIEWS_$(1)_$(2) := build/handoff/$(1)/hzf_top_$(2).lib $(if $(filter SS,$(2)),build/handoff/$(1)/hzf_top.lef)
$$(HANDOFF_TOP_VIEWS_$(1)_$(2)) &: build/handoff/work/$(1)/views.hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) FLOW_CORNER=$(2) \
	  FLOW_VIEW_SDC=$$(HANDOFF_VIEW_SDC_$(1)) HANDOFF_DIR=build/handoff/$(1) \
	  $$(call run_layout,flow/views.tcl),views_$(2),$$(HANDOFF_TOP_VIEWS_$(1)_$(2)))
	@scripts/handoff_manifest stamp $$(HANDOFF_TOP_VIEWS_$(1)_$(2))
endef

$(foreach slot,$(call handoff_slots_of,hzf_top),$(eval $(call handoff_top_views,$(slot))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(slot),$(corner)))))

# The voltage files come from the project's IR script, which is run again whenever its inputs change. Its run fails
# on a rail over its limit, and then no map is drawn. One run covers a grade's partition and top, whose levels carry
# the grade's suffix. The ECO'd top keeps the bumps of the released top. The workload bench is built ahead of the
# runs, so that under make -j the two grades' runs never build it at once in the same folder.
define handoff_ir
HANDOFF_IR_FILES$(1) := $$(foreach slot,hzf_part$(1) hzf_top$(1),$$(foreach mode,func shift,$$(foreach net,VDD VSS,\
  $$(HANDOFF_IR_$$(slot))/$$(slot)_$$(mode)_$$(net).csv)))

build/handoff/work/ir$(1).hash: flow-hash-always $$(HANDOFF_BUILD_hzf_part$(1))/6_final.def $$(HANDOFF_BUILD_hzf_part$(1))/6_final.spef \
    $$(HANDOFF_BUILD_hzf_part$(1))/6_final.lef $$(HANDOFF_BUILD_hzf_part$(1))/6_final_TT.lib $$(HANDOFF_BUILD_hzf_top$(1))/6_final.def \
    $$(HANDOFF_BUILD_hzf_top$(1))/6_final.spef build/hzf_top$(1)/3_bump_sources.toml $$(FLOW_CONSTRAINTS) $(2) \
    scripts/ir_peak scripts/ir_peak.tcl scripts/levels.py flow/platform.tcl flow/rc.tcl
	$$(call flow_hash)

$$(HANDOFF_IR_FILES$(1)) &: build/handoff/work/ir$(1).hash | $$(POWER_BENCH_BINARY)
	$$(MAKE) --no-print-directory own$(1:_%=-%)-ir_peak
	@for file in $$(HANDOFF_IR_FILES$(1)); do test -s $$$$file || { echo "handoff: the IR script wrote no $$$$file"; exit 1; }; \
	  done
	@touch $$(HANDOFF_IR_FILES$(1))
endef

$(eval $(call handoff_ir,))
$(eval $(call handoff_ir,_1250,$(HANDOFF_CONSTRAINTS_1250)))
$(eval $(call handoff_ir,_compact,$(HANDOFF_CONSTRAINTS_compact)))

.PHONY: handoff handoff-1250 handoff-compact
handoff: layout-hzf_part layout-hzf_top_eco handoff-hzf_part handoff-hzf_top handoff-1250 handoff-compact
handoff-1250: layout-hzf_part_1250 layout-hzf_top_1250 layout-hzf_top_1250_eco handoff-hzf_part_1250 handoff-hzf_top_1250 \
  handoff-hzf_top_1250_eco
handoff-compact: layout-hzf_part_compact layout-hzf_top_compact handoff-hzf_part_compact handoff-hzf_top_compact
