# Release 2.2's metal-only change of release 2.1's routed top on its spares. These rules, the scripts and the
# settings beside them ran from flow/, scripts/ and signoff/ up to commit 0a4bc08, and are not part of the build. The
# AXI slave's reset mask changed release 2.1's cells, and the change's net names and taps hold for its former netlist
# alone, so release 2.2 is now a functional ECO on release 2.1's routed top (eco/status.mk).

# the patched top, synthesized as the grade's top is, for sign-off's equivalence of the changed netlist
build/hzf_top_1250_eco/1_synth.hash: flow-hash-always $(STATUS_RTL) $(FLOW_CONSTRAINTS) $(FLOW_GRADE_INPUTS_hzf_top_1250) \
    $(FLOW_BLOCK_LIBS_hzf_top_1250) tools/synth.tcl tools/tools.mk flow/platform.tcl
	$(call flow_hash,hzf_top $(FLOW_SYNTH_SDC_hzf_top_1250) $(FLOW_BLACKBOX_hzf_top_1250))

build/hzf_top_1250_eco/1_synth.v: build/hzf_top_1250_eco/1_synth.hash
	@mkdir -p build/hzf_top_1250_eco
	rm -rf build/hzf_top_1250_eco/1_synth_stages
	$(call flow_run,hzf_top_1250_eco,$(call run_synthesis,hzf_top_1250_eco,hzf_top,$(FLOW_SYNTH_SDC_hzf_top_1250),$(FLOW_BLACKBOX_hzf_top_1250),$(FLOW_BLOCK_LIBS_hzf_top_1250),$(STATUS_RTL)),1_synth)

# the metal-only change on release 2.1's routed top: every net of the change timed on the global route, then the
# change routed in a scratch session that holds every other net
METAL_INPUTS := build/hzf_top_1250/6_final.odb build/hzf_top_1250/6_final.def flow/eco_metal_change.tcl \
  flow/hzf_top_1250_eco.settings.tcl flow/hzf_top_1250_eco.route.tcl flow/hzf_top_1250.settings.tcl \
  flow/hzf_top_1250.route.tcl flow/hzf_top.settings.tcl flow/hzf_top.route.tcl flow/platform.tcl flow/rc.tcl \
  flow/rc_1250.tcl flow/route_session.tcl $(FLOW_CONSTRAINTS) $(ROUTE_BLOCK_LIBS_hzf_top_1250) \
  $(ROUTE_BLOCK_LEFS_hzf_top_1250) $(FLOW_HOOKS_hzf_top_1250)
FLOW_ENV_hzf_top_1250_eco = FLOW_LEVEL=hzf_top_1250_eco FLOW_SDC=$(FLOW_SDC_hzf_top_1250) \
  FLOW_HOOKS='$(FLOW_HOOKS_hzf_top_1250)' FLOW_BLOCK_LEFS='$(ROUTE_BLOCK_LEFS_hzf_top_1250)' \
  FLOW_BLOCK_LIBS='$(FLOW_BLOCK_LIBS_hzf_top_1250)'

build/hzf_top_1250_eco/6_metal_plan.hash: flow-hash-always $(METAL_INPUTS) flow/eco_metal_plan.tcl
	@mkdir -p build/hzf_top_1250_eco
	$(call flow_hash)

build/hzf_top_1250_eco/6_metal_plan.rpt: build/hzf_top_1250_eco/6_metal_plan.hash
	$(call flow_run,hzf_top_1250_eco,$(FLOW_ENV_hzf_top_1250_eco) $(call run_layout,flow/eco_metal_plan.tcl),6_metal_plan)

build/hzf_top_1250_eco/6_metal_route.hash: flow-hash-always $(METAL_INPUTS) flow/eco_metal_route.tcl
	@mkdir -p build/hzf_top_1250_eco
	$(call flow_hash)

build/hzf_top_1250_eco/6_metal_routed.def: build/hzf_top_1250_eco/6_metal_route.hash
	$(call flow_run,hzf_top_1250_eco,$(FLOW_ENV_hzf_top_1250_eco) $(call run_layout,flow/eco_metal_route.tcl),6_metal_route)

build/hzf_top_1250_eco/6_metal_nets.txt build/hzf_top_1250_eco/6_metal_cuts.txt: build/hzf_top_1250_eco/6_metal_routed.def ;

# the change's wiring spliced into release 2.1's DEF, then read back for the final views; no filler step and no
# placement
build/hzf_top_1250_eco/6_metal.def: build/hzf_top_1250_eco/6_metal_routed.def build/hzf_top_1250_eco/6_metal_nets.txt \
    build/hzf_top_1250_eco/6_metal_cuts.txt build/hzf_top_1250/6_final.def flow/eco_metal_splice.py
	python3 flow/eco_metal_splice.py --start build/hzf_top_1250/6_final.def --routed build/hzf_top_1250_eco/6_metal_routed.def \
	  --nets build/hzf_top_1250_eco/6_metal_nets.txt --cuts build/hzf_top_1250_eco/6_metal_cuts.txt --out $@

build/hzf_top_1250_eco/6_final.hash: flow-hash-always build/hzf_top_1250_eco/6_metal.def $(METAL_INPUTS) flow/eco_metal_finish.tcl
	$(call flow_hash)

build/hzf_top_1250_eco/6_final.odb: build/hzf_top_1250_eco/6_final.hash
	$(call flow_run,hzf_top_1250_eco,$(FLOW_ENV_hzf_top_1250_eco) $(call run_layout,flow/eco_metal_finish.tcl),6_final)

build/hzf_top_1250_eco/6_final.def build/hzf_top_1250_eco/6_final.v build/hzf_top_1250_eco/6_final.spef: \
    build/hzf_top_1250_eco/6_final.odb ;

build/hzf_top_1250_eco/6_final.gds: build/hzf_top_1250_eco/6_final.odb flow/gds.py $(ROUTE_BLOCK_LEFS_hzf_top_1250) \
    $(ROUTE_BLOCK_GDS_hzf_top_1250)
	$(call flow_run,hzf_top_1250_eco,$(ROUTE_PYTHON) flow/gds.py --tech $(ROUTE_PLATFORM)/KLayout/asap7.lyt \
	  --def build/hzf_top_1250_eco/6_final.def --top hzf_top --lef $(ROUTE_LEFS) $(ROUTE_BLOCK_LEFS_hzf_top_1250) \
	  --gds $(ROUTE_CELL_GDS) $(ROUTE_BLOCK_GDS_hzf_top_1250) --allow-empty '$(ROUTE_EMPTY_CELLS)' --out $@,6_final_gds)

# the change rewires no scan pin, so the chains are release 2.1's
build/hzf_top_1250_eco/scan_chains.txt: build/hzf_top_1250/scan_chains.txt
	@mkdir -p build/hzf_top_1250_eco
	cp $< $@

.PHONY: synth-hzf_top_1250_eco metal-plan metal-route layout-hzf_top_1250_eco
synth-hzf_top_1250_eco: build/hzf_top_1250_eco/1_synth.v
metal-plan: build/hzf_top_1250_eco/6_metal_plan.rpt
metal-route: build/hzf_top_1250_eco/6_metal_routed.def
layout-hzf_top_1250_eco: build/hzf_top_1250_eco/1_synth.v build/hzf_top_1250_eco/6_metal_plan.rpt \
  build/hzf_top_1250_eco/6_final.gds build/hzf_top_1250_eco/scan_chains.txt

# the change's own checks on its layout
.PHONY: own-metal-change-timing
own-metal-change-timing:
	eco/metal_change/metal_change_timing > build/own/metal_change_timing.txt || { cat build/own/metal_change_timing.txt; exit 1; }
	@cat build/own/metal_change_timing.txt

# the change's nets, shape by shape against release 2.1's DEF; a report beside sign-off's frozen check
.PHONY: metal-change-nets
metal-change-nets: build/hzf_top_1250_eco/6_final.odb
	scripts/metal_change_nets
