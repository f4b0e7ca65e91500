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
	cp -r rtl tb model $(ECO_SOURCES)/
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

.PHONY: eco-sources synth-hzf_top_eco
eco-sources: $(ECO_SOURCES)/patched
synth-hzf_top_eco: build/hzf_top_eco/1_synth.v
