# hand-off views of both levels from their signed-off layouts, after flow/route.mk and scripts/own.mk
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture
HANDOFF_VIEW_SDC_hzf_top := constraints/hzf_top_views_func.sdc
HANDOFF_SESSION_ENV = HANDOFF_THREADS=$(HANDOFF_THREADS)

# IR maps show full red at each level's share of the drop limit, at 1.25 times peak power
HANDOFF_IR_LIMIT_hzf_part := 0.6
HANDOFF_IR_LIMIT_hzf_top := 2.4
HANDOFF_IR_FILES := $(foreach level,hzf_part hzf_top,$(foreach mode,func shift,$(foreach net,VDD VSS,\
  build/own/ir_peak/$(level)_$(mode)_$(net).csv)))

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

# release 1.2 hands off the ECO'd top, built in its own folder and level, under the design's name
HANDOFF_BUILD_hzf_part := build/hzf_part
HANDOFF_BUILD_hzf_top := build/hzf_top_eco
HANDOFF_LEVEL_hzf_part := hzf_part
HANDOFF_LEVEL_hzf_top := hzf_top_eco

define handoff_level

HANDOFF_VIEWS_$(1) := $$(addprefix build/handoff/$(1)/$(1),.gds .def .lef $$(HANDOFF_CORNERS:%=_%.lib) .v _pg.v .spef \
  $$(HANDOFF_MODES:%=_%.sdc) _scan_chains.csv \
  $$(foreach mode,func shift,$$(foreach net,VDD VSS,_ir_$$(mode)_$$(net).png)))

# layout and netlist as signed off
build/handoff/$(1)/$(1).gds: $$(HANDOFF_BUILD_$(1))/6_final.gds
	$$(handoff_copy)

build/handoff/$(1)/$(1).def: $$(HANDOFF_BUILD_$(1))/6_final.def
	$$(handoff_copy)

build/handoff/$(1)/$(1).v: $$(HANDOFF_BUILD_$(1))/6_final.v
	$$(handoff_copy)

# netlist with supply pins
build/handoff/work/$(1)/netlist.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.odb flow/handoff_netlist.tcl
	$$(call flow_hash)

build/handoff/$(1)/$(1)_pg.v: build/handoff/work/$(1)/netlist.hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(1) HANDOFF_DIR=build/handoff/$(1) \
	  $$(call run_layout,flow/handoff_netlist.tcl),netlist,$$@)
	@scripts/handoff_manifest stamp $$@

# The layout tool's own extraction gave the partition 9% more wire capacitance than sign-off's, so the hand-off's
# wires are extracted by OpenROAD from the routed DEF with the rules and via resistances that sign-off takes.
build/handoff/work/$(1)/spef.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.def $$(ROUTE_BLOCK_LEFS_$(1)) \
    flow/handoff_spef.tcl flow/platform.tcl flow/rc.tcl
	$$(call flow_hash)

build/handoff/$(1)/$(1).spef: build/handoff/work/$(1)/spef.hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(1) FLOW_BLOCK_LEFS='$$(ROUTE_BLOCK_LEFS_$(1))' \
	  HANDOFF_DIR=build/handoff/$(1) openroad -exit -no_init flow/handoff_spef.tcl,spef,$$@)
	@scripts/handoff_manifest stamp $$@

# scan chains for the tester, traced in the routed netlists
build/handoff/work/$(1)/scan.hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.v $$(HANDOFF_BUILD_$(1))/scan_chains.txt \
    build/hzf_part/6_final.v build/hzf_part/scan_chains.txt scripts/scan_chains
	$$(call flow_hash)

build/handoff/$(1)/$(1)_scan_chains.csv: build/handoff/work/$(1)/scan.hash
	@mkdir -p $$(dir $$@)
	scripts/scan_chains $(1) --netlist $$(HANDOFF_BUILD_$(1))/6_final.v \
	  --chains $$(HANDOFF_BUILD_$(1))/scan_chains.txt --out $$@ || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

# static IR maps of both rails in both modes
build/handoff/$(1)/$(1)_ir_%_VDD.png: build/own/ir_peak/$(1)_%_VDD.csv scripts/ir_map
	@mkdir -p $$(dir $$@)
	scripts/ir_map $$< $$@ --limit-pct $$(HANDOFF_IR_LIMIT_$(1)) --factor 1.25 || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

build/handoff/$(1)/$(1)_ir_%_VSS.png: build/own/ir_peak/$(1)_%_VSS.csv scripts/ir_map
	@mkdir -p $$(dir $$@)
	scripts/ir_map $$< $$@ --ground --limit-pct $$(HANDOFF_IR_LIMIT_$(1)) --factor 1.25 || { rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@

# the manifest is written afresh on every run, and fails on a missing or empty view
build/handoff/$(1)/manifest.txt: flow-hash-always $$(HANDOFF_VIEWS_$(1))
	scripts/handoff_manifest write --out $$@ $$(HANDOFF_VIEWS_$(1))

.PHONY: handoff-$(1)
handoff-$(1): build/handoff/$(1)/manifest.txt

endef

$(eval $(call handoff_level,hzf_part))
$(eval $(call handoff_level,hzf_top))

# The layout tool writes each mode back as it resolved it on the layout, and the folded file must read back to exactly
# the same constraints.
define handoff_mode
build/handoff/work/$(1)/sdc_$(2).hash: flow-hash-always $$(HANDOFF_BUILD_$(1))/6_final.odb $$(HANDOFF_BUILD_$(1))/6_final.spef \
    $$(FLOW_CONSTRAINTS) $$(ROUTE_BLOCK_LIBS_$(1)) flow/handoff_sdc.tcl scripts/fold_sdc flow/platform.tcl \
    flow/$$(HANDOFF_LEVEL_$(1)).settings.tcl flow/$$(HANDOFF_LEVEL_$(1)).route.tcl
	$$(call flow_hash,constraints/$(1)_$(2).sdc)

build/handoff/$(1)/$(1)_$(2).sdc: HANDOFF_AS_READ := build/handoff/work/$(1)/$(2)_as_read.sdc
build/handoff/$(1)/$(1)_$(2).sdc: HANDOFF_FOLDED_AS_READ := build/handoff/work/$(1)/$(2)_folded_as_read.sdc
build/handoff/$(1)/$(1)_$(2).sdc: build/handoff/work/$(1)/sdc_$(2).hash
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(1) HANDOFF_SDC=constraints/$(1)_$(2).sdc \
	  HANDOFF_WRITTEN_SDC=$$(HANDOFF_AS_READ) $$(call run_layout,flow/handoff_sdc.tcl),sdc_$(2),$$(HANDOFF_AS_READ))
	scripts/fold_sdc constraints/$(1)_$(2).sdc --resolved $$(HANDOFF_AS_READ) \
	  --title "$(1) $(2) mode: constraints/$(1)_$(2).sdc with every file it sources" --out $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_session,$(1),$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$$(HANDOFF_LEVEL_$(1)) HANDOFF_NAME=$(1) HANDOFF_SDC=$$@ \
	  HANDOFF_WRITTEN_SDC=$$(HANDOFF_FOLDED_AS_READ) $$(call run_layout,flow/handoff_sdc.tcl),sdc_$(2)_folded,\
	  $$(HANDOFF_FOLDED_AS_READ))
	@cmp -s $$(HANDOFF_AS_READ) $$(HANDOFF_FOLDED_AS_READ) || { \
	  echo "handoff: $$@ reads back other than constraints/$(1)_$(2).sdc"; \
	  diff $$(HANDOFF_AS_READ) $$(HANDOFF_FOLDED_AS_READ) | head -20; rm -f $$@; exit 1; }
	@scripts/handoff_manifest stamp $$@
endef

$(foreach level,hzf_part hzf_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

# the partition's timing views and abstract are those of its views stage
define handoff_part_view
build/handoff/hzf_part/hzf_part_$(1).lib: build/hzf_part/6_final_$(1).lib
	$$(handoff_copy)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_part_view,$(corner))))

build/handoff/hzf_part/hzf_part.lef: build/hzf_part/6_final.lef
	$(handoff_copy)

# the top's timing views, each corner in a session of its own, from constraints without driving cells
build/handoff/work/hzf_top/views.hash: flow-hash-always $(HANDOFF_BUILD_hzf_top)/6_final.odb $(HANDOFF_BUILD_hzf_top)/6_final.spef \
    $(HANDOFF_CORNERS:%=build/hzf_part/6_final_%.lib) $(FLOW_CONSTRAINTS) $(HANDOFF_VIEW_SDC_hzf_top) \
    flow/views.tcl flow/platform.tcl flow/hzf_top.settings.tcl flow/hzf_top.route.tcl
	$(call flow_hash,$(HANDOFF_VIEW_SDC_hzf_top))

define handoff_top_view
HANDOFF_TOP_VIEWS_$(1) := build/handoff/hzf_top/hzf_top_$(1).lib \
  $(if $(filter SS,$(1)),build/handoff/hzf_top/hzf_top.lef)
$$(HANDOFF_TOP_VIEWS_$(1)) &: build/handoff/work/hzf_top/views.hash
	$$(call handoff_session,hzf_top,$$(HANDOFF_SESSION_ENV) FLOW_LEVEL=$(HANDOFF_LEVEL_hzf_top) FLOW_CORNER=$(1) \
	  FLOW_VIEW_SDC=$$(HANDOFF_VIEW_SDC_hzf_top) HANDOFF_DIR=build/handoff/hzf_top \
	  $$(call run_layout,flow/views.tcl),views_$(1),$$(HANDOFF_TOP_VIEWS_$(1)))
	@scripts/handoff_manifest stamp $$(HANDOFF_TOP_VIEWS_$(1))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

# The voltage files come from the project's IR script, which is run again whenever its inputs change. Its run fails
# on a rail over its limit, and then no map is drawn.
build/handoff/work/ir.hash: flow-hash-always build/hzf_part/6_final.def build/hzf_part/6_final.spef \
    build/hzf_part/6_final.lef build/hzf_part/6_final_TT.lib $(HANDOFF_BUILD_hzf_top)/6_final.def $(HANDOFF_BUILD_hzf_top)/6_final.spef \
    build/hzf_top/3_bump_sources.toml $(FLOW_CONSTRAINTS) scripts/ir_peak scripts/ir_peak.tcl flow/platform.tcl \
    flow/rc.tcl
	$(call flow_hash)

$(HANDOFF_IR_FILES) &: build/handoff/work/ir.hash
	$(MAKE) --no-print-directory own-ir_peak
	@for file in $(HANDOFF_IR_FILES); do test -s $$file || { echo "handoff: the IR script wrote no $$file"; exit 1; }; \
	  done
	@touch $(HANDOFF_IR_FILES)

.PHONY: handoff
handoff: layout-hzf_part layout-hzf_top_eco handoff-hzf_part handoff-hzf_top
