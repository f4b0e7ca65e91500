include tools/tools.mk

FLOW_RTL := rtl/hzf_pkg.sv $(filter-out rtl/hzf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The top's view constraints are read only for its hand-off views, so they stay out of every layout stage's hash.
# A speed grade's or the compact derivative's own constraint files count only in its own levels' hashes.
FLOW_GRADE_CONSTRAINTS := $(wildcard constraints/*_1250*.sdc constraints/*_compact*.sdc)
FLOW_CONSTRAINTS := $(filter-out constraints/hzf_top_views_func.sdc $(FLOW_GRADE_CONSTRAINTS),$(sort $(wildcard constraints/*.sdc)))

FLOW_SDC_hzf_part ?= constraints/hzf_part_flow.sdc
FLOW_ABSTRACT_SDC_hzf_part ?= constraints/hzf_part_views_func.sdc
FLOW_BLACKBOX_hzf_part :=
FLOW_BLOCK_LEFS_hzf_part :=
FLOW_BLOCK_LIBS_hzf_part :=
FLOW_SCRIPTS_hzf_part := flow/part_macros.tcl flow/part_grid.tcl flow/part_channels.tcl

FLOW_SDC_hzf_top ?= constraints/hzf_top_flow.sdc
FLOW_BLACKBOX_hzf_top := hzf_part
FLOW_BLOCK_LEFS_hzf_top := build/hzf_part/5_abstract.lef
FLOW_BLOCK_LIBS_hzf_top := build/hzf_part/5_abstract_SS.lib
FLOW_SCRIPTS_hzf_top := flow/top_macros.tcl flow/top_grid.tcl flow/top_bumps.tcl

FLOW_ENV_hzf_part = FLOW_LEVEL=hzf_part FLOW_SDC=$(FLOW_SDC_hzf_part) FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_part)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_part)'
FLOW_ENV_hzf_top = FLOW_LEVEL=hzf_top FLOW_SDC=$(FLOW_SDC_hzf_top) FLOW_BLOCK_LEFS='$(FLOW_BLOCK_LEFS_hzf_top)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top)'

.PHONY: flow-hash-always

# A stage's hash file is rewritten only when the content of its inputs changes, so make redoes a stage
# on a real change and not on a new date.
define flow_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out flow-hash-always,$^) > $@.new || { rm -f $@.new; exit 1; }
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage runs with its log beside its database, and a failure shows the log's end
define flow_run
	@echo "$(2) -> build/$(1)/$(3).log"
	@$(2) > build/$(1)/$(3).log 2>&1 || { tail -30 build/$(1)/$(3).log; exit 1; }
endef

define flow_level

# a level builds the module of its own name from rtl/ unless it names another
FLOW_MODULE_$(1) ?= $(1)
FLOW_RTL_$(1) ?= $$(FLOW_RTL)
FLOW_SYNTH_SDC_$(1) ?= $$(FLOW_SDC_$(1))

build/$(1)/1_synth.hash: flow-hash-always $$(FLOW_RTL_$(1)) $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(FLOW_BLOCK_LIBS_$(1)) \
    tools/synth.tcl tools/tools.mk flow/platform.tcl
	$$(call flow_hash,$(1) $$(FLOW_SYNTH_SDC_$(1)) $$(FLOW_BLACKBOX_$(1)))

build/$(1)/1_synth.v: build/$(1)/1_synth.hash
	@mkdir -p build/$(1)
	rm -rf build/$(1)/1_synth_stages
	$$(call flow_run,$(1),$$(call run_synthesis,$(1),$$(FLOW_MODULE_$(1)),$$(FLOW_SYNTH_SDC_$(1)),$$(FLOW_BLACKBOX_$(1)),$$(FLOW_BLOCK_LIBS_$(1)),$$(FLOW_RTL_$(1))),1_synth)

build/$(1)/2_floorplan.hash: flow-hash-always build/$(1)/1_synth.v $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(FLOW_BLOCK_LEFS_$(1)) \
    $$(FLOW_BLOCK_LIBS_$(1)) flow/floorplan.tcl flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl $$(FLOW_SCRIPTS_$(1))
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/floorplan.tcl),2_floorplan)

build/$(1)/3_pdn.hash: flow-hash-always build/$(1)/2_floorplan.odb flow/pdn.tcl flow/platform.tcl \
    flow/$(1).settings.tcl $$(FLOW_SCRIPTS_$(1))
	$$(call flow_hash)

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/pdn.tcl),3_pdn)

# the power grid stage writes the top's bump feed points beside its database
build/$(1)/3_bump_sources.toml: build/$(1)/3_pdn.odb
	@test -f $$@ || { echo "$$@ was not written by the power grid stage"; exit 1; }

build/$(1)/4_place.hash: flow-hash-always build/$(1)/3_pdn.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) $$(FLOW_BLOCK_LIBS_$(1)) \
    flow/place.tcl flow/platform.tcl flow/rc.tcl flow/$(1).settings.tcl $$(FLOW_SCRIPTS_$(1)) flow/scan_swap.tcl flow/scan_stitch.tcl
	$$(call flow_hash,$$(FLOW_SDC_$(1)))

build/$(1)/4_place.odb: build/$(1)/4_place.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) $$(call run_layout,flow/place.tcl),4_place)

# placement writes the scan chain order beside its database
build/$(1)/scan_chains.txt: build/$(1)/4_place.odb
	@test -f $$@ || { echo "$$@ was not written by placement"; exit 1; }

build/$(1)/4_place.png: build/$(1)/4_place.odb flow/picture.tcl
	$$(call flow_run,$(1),QT_QPA_PLATFORM=offscreen $$(FLOW_ENV_$(1)) FLOW_PICTURE_DEF=build/$(1)/4_place.def \
	  FLOW_PICTURE=$$@ openroad -exit -no_init flow/picture.tcl,4_place_picture)

build/$(1)/5_abstract.hash: flow-hash-always build/$(1)/4_place.odb $$(FLOW_CONSTRAINTS) $$(FLOW_GRADE_INPUTS_$(1)) flow/abstract.tcl flow/rc.tcl \
    flow/platform.tcl
	$$(call flow_hash,$$(FLOW_ABSTRACT_SDC_$(1)))

build/$(1)/5_abstract_SS.lib: build/$(1)/5_abstract.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) FLOW_CORNER=SS FLOW_ABSTRACT_SDC=$$(FLOW_ABSTRACT_SDC_$(1)) \
	  $$(call run_layout,flow/abstract.tcl),5_abstract_SS)

build/$(1)/5_abstract_FF.lib: build/$(1)/5_abstract.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) FLOW_CORNER=FF FLOW_ABSTRACT_SDC=$$(FLOW_ABSTRACT_SDC_$(1)) \
	  $$(call run_layout,flow/abstract.tcl),5_abstract_FF)

build/$(1)/5_abstract_TT.lib: build/$(1)/5_abstract.hash
	$$(call flow_run,$(1),$$(FLOW_ENV_$(1)) FLOW_CORNER=TT FLOW_ABSTRACT_SDC=$$(FLOW_ABSTRACT_SDC_$(1)) \
	  $$(call run_layout,flow/abstract.tcl),5_abstract_TT)

build/$(1)/5_abstract.lef: build/$(1)/5_abstract_SS.lib

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) picture-$(1) abstract-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.odb
picture-$(1): build/$(1)/4_place.png
abstract-$(1): build/$(1)/5_abstract_SS.lib build/$(1)/5_abstract_TT.lib build/$(1)/5_abstract_FF.lib

endef

$(eval $(call flow_level,hzf_part))
$(eval $(call flow_level,hzf_top))

.PHONY: flow-hzf_part flow-hzf_top
flow-hzf_part: place-hzf_part picture-hzf_part abstract-hzf_part
flow-hzf_top: place-hzf_top picture-hzf_top
