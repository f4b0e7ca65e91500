SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include flow/route.mk
include scripts/own.mk
include tb/tb.mk
include formal/formal.mk
include tools/sim.mk
include flow/handoff.mk
include eco/eco.mk
include flow/grade_1250.mk
include eco/status.mk
include flow/compact.mk
include tests/tests.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
LEVELS := hzf_part hzf_top

.PHONY: all check check-reset check-function check-formal check-flow check-equiv check-early check-floorplan signoff pictures

# every result from committed files, through placement at both levels
all: place-hzf_part abstract-hzf_part place-hzf_top picture-hzf_part picture-hzf_top

# the test command of the README and of CI
check: check-function check-reset check-formal check-flow check-equiv check-early check-floorplan

check-function: eco-sources grade-sources status-sources
	$(SIGNOFF) run signoff/hzf_part.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/check-hzf_part
	$(SIGNOFF) run signoff/hzf_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/check-hzf_top
	$(SIGNOFF) run signoff/hzf_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/check-hzf_top_eco
	$(SIGNOFF) run signoff/hzf_part_1250.toml -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/check-hzf_part_1250
	$(SIGNOFF) run signoff/hzf_top_1250.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/check-hzf_top_1250
	$(SIGNOFF) run signoff/hzf_top_1250_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/check-hzf_top_1250_eco
	$(SIGNOFF) run signoff/hzf_part_compact.toml -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/check-hzf_part_compact
	$(SIGNOFF) run signoff/hzf_top_compact.toml -j $(SIGNOFF_CORES) --only lock,design --out build/signoff/check-hzf_top_compact
	$(MAKE) --no-print-directory counter-wrap
	$(MAKE) --no-print-directory grade-lockstep
	$(MAKE) --no-print-directory axi-reset
	$(MAKE) --no-print-directory axi-reset-fault

check-reset:
	$(MAKE) --no-print-directory own-reset_check OWN_RTL=rtl
	$(MAKE) --no-print-directory own-reset_check

check-formal: formal-grade formal-status

check-flow: place-hzf_part abstract-hzf_part place-hzf_top place-hzf_part_1250 abstract-hzf_part_1250 place-hzf_top_1250 \
  place-hzf_part_compact abstract-hzf_part_compact place-hzf_top_compact

check-equiv: equiv-place-hzf_part

check-early: check-flow
	$(SIGNOFF) run signoff/hzf_part.toml -j $(SIGNOFF_CORES) --early build/hzf_part/4_place.def
	$(SIGNOFF) run signoff/hzf_top.toml -j $(SIGNOFF_CORES) --early build/hzf_top/4_place.def \
	  -D part_view=build/hzf_part/5_abstract -D part_view_slow=build/hzf_part/5_abstract_SS.lib \
	  -D part_view_typical=build/hzf_part/5_abstract_TT.lib -D part_view_fast=build/hzf_part/5_abstract_FF.lib
	$(SIGNOFF) run signoff/hzf_part_1250.toml -j $(SIGNOFF_CORES) --early build/hzf_part_1250/4_place.def
	$(SIGNOFF) run signoff/hzf_top_1250.toml -j $(SIGNOFF_CORES) --early build/hzf_top_1250/4_place.def \
	  -D part_view=build/hzf_part_1250/5_abstract -D part_view_slow=build/hzf_part_1250/5_abstract_SS.lib \
	  -D part_view_typical=build/hzf_part_1250/5_abstract_TT.lib -D part_view_fast=build/hzf_part_1250/5_abstract_FF.lib
	$(SIGNOFF) run signoff/hzf_part_compact.toml -j $(SIGNOFF_CORES) --early build/hzf_part_compact/4_place.def
	$(SIGNOFF) run signoff/hzf_top_compact.toml -j $(SIGNOFF_CORES) --early build/hzf_top_compact/4_place.def \
	  -D part_view=build/hzf_part_compact/5_abstract -D part_view_slow=build/hzf_part_compact/5_abstract_SS.lib \
	  -D part_view_typical=build/hzf_part_compact/5_abstract_TT.lib -D part_view_fast=build/hzf_part_compact/5_abstract_FF.lib

check-floorplan: check-flow
	scripts/check_floorplan hzf_part
	scripts/check_scan hzf_part
	scripts/scan_shift_sim hzf_part
	scripts/cell_mix build/hzf_part/4_place.v
	scripts/check_floorplan hzf_top
	scripts/check_scan hzf_top
	scripts/scan_shift_sim hzf_top
	scripts/check_floorplan hzf_part_1250
	scripts/check_scan hzf_part_1250
	scripts/scan_shift_sim hzf_part_1250
	scripts/cell_mix build/hzf_part_1250/4_place.v
	scripts/check_floorplan hzf_top_1250
	scripts/check_scan hzf_top_1250
	scripts/scan_shift_sim hzf_top_1250
	scripts/check_floorplan hzf_part_compact
	scripts/check_scan hzf_part_compact
	scripts/scan_shift_sim hzf_part_compact
	scripts/cell_mix build/hzf_part_compact/4_place.v
	scripts/check_floorplan hzf_top_compact
	scripts/check_scan hzf_top_compact
	scripts/scan_shift_sim hzf_top_compact

pictures: picture-hzf_part picture-hzf_top

# the routed layouts' pictures in doc/images, generated here and committed with these rules
# doc_picture: level, the partition LEF it holds (or nothing), routed DEF, picture, width in pixels
define doc_picture
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_BLOCK_LEFS=$(2) FLOW_PICTURE_DEF=$(3) FLOW_PICTURE=doc/images/$(4) \
	  FLOW_PICTURE_WIDTH=$(5) openroad -exit -no_init flow/picture.tcl > build/$(1)/6_final_picture.log 2>&1
endef

.PHONY: doc-pictures doc-pictures-1250
doc-pictures: build/hzf_part/6_final.def build/hzf_top_eco/6_final.def
	$(call doc_picture,hzf_part,,build/hzf_part/6_final.def,hzf_part_routed.png,480)
	$(call doc_picture,hzf_top,build/hzf_part/6_final.lef,build/hzf_top_eco/6_final.def,hzf_top_routed.png,900)

# the 1.25 GHz grade's routed layouts
doc-pictures-1250: build/hzf_part_1250/6_final.def build/hzf_top_1250/6_final.def
	$(call doc_picture,hzf_part_1250,,build/hzf_part_1250/6_final.def,hzf_part_1250_routed.png,480)
	$(call doc_picture,hzf_top_1250,build/hzf_part_1250/6_final.lef,build/hzf_top_1250/6_final.def,hzf_top_1250_routed.png,900)
	$(call doc_picture,hzf_top_1250_eco,build/hzf_part_1250/6_final.lef,build/hzf_top_1250_eco/6_final.def,hzf_top_1250_eco_routed.png,900)

# the compact derivative's routed layouts, and its partition's congestion at the global route and hold cells
.PHONY: doc-pictures-compact
doc-pictures-compact: build/hzf_part_compact/6_final.def build/hzf_top_compact/6_final.def
	$(call doc_picture,hzf_part_compact,,build/hzf_part_compact/6_final.def,hzf_part_compact_routed.png,480)
	$(call doc_picture,hzf_top_compact,build/hzf_part_compact/6_final.lef,build/hzf_top_compact/6_final.def,hzf_top_compact_routed.png,900)
	scripts/congestion_map --def build/hzf_part_compact/4_place.def --report build/hzf_part_compact/6_route_congestion.rpt \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --out doc/images/hzf_part_compact_congestion.png
	scripts/hold_cell_map --def build/hzf_part_compact/6_final.def --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	  --out doc/images/hzf_part_compact_hold_cells.png

# every level from a clean checkout to GDS: release 1.1's top and its ECO into release 1.2's, the 1.25 GHz grade's
# partition and top, release 2.2's metal-only change of the grade's top and release 3.0's compact partition and top,
# with the grade's bench and release 2.2's at both core periods; then the proofs and tests, the hand-off views, the
# whole sign-off of the seven levels, and the project's own scripts on the same routed layouts. The views come first, so that their manifest names a
# clean tree while SIGNOFF_RECORD=--record renews runs/signoff.csv. SIGNOFF_RECORD=--release judges every level at
# the release bars instead, against the figures already recorded.
SIGNOFF_RECORD ?=
signoff: layout-hzf_part layout-hzf_top layout-hzf_top_eco layout-hzf_part_1250 layout-hzf_top_1250 \
    layout-hzf_top_1250_eco layout-hzf_part_compact layout-hzf_top_compact bench-grade signoff-bench-status
	$(MAKE) --no-print-directory eco-frozen-check
	$(MAKE) --no-print-directory status-frozen-check
	$(MAKE) --no-print-directory grade-pins-check
	scripts/abstract_pins --lef build/hzf_part_compact/6_final.lef --macro hzf_part \
	  --reference signoff/hzf_part_compact.abstract.txt
	$(MAKE) --no-print-directory formal-grade
	$(MAKE) --no-print-directory formal-status
	$(MAKE) --no-print-directory counter-wrap
	$(MAKE) --no-print-directory counter-wrap-faults
	$(MAKE) --no-print-directory grade-lockstep
	$(MAKE) --no-print-directory axi-reset
	$(MAKE) --no-print-directory axi-reset-fault
	$(MAKE) --no-print-directory handoff
	$(SIGNOFF) run signoff/hzf_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_part_1250.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_top_1250.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_top_1250_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_part_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(SIGNOFF) run signoff/hzf_top_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(MAKE) --no-print-directory own-layouts SIGNOFF_PART=hzf_part SIGNOFF_TOP=hzf_top SIGNOFF_TOP_BUILD=build/hzf_top_eco
	$(MAKE) --no-print-directory own-layouts SIGNOFF_PART=hzf_part_1250 SIGNOFF_TOP=hzf_top_1250 \
	  SIGNOFF_TOP_BUILD=build/hzf_top_1250
	$(MAKE) --no-print-directory own-layouts SIGNOFF_PART=hzf_part_1250 SIGNOFF_TOP=hzf_top_1250_eco \
	  SIGNOFF_TOP_BUILD=build/hzf_top_1250_eco
	$(MAKE) --no-print-directory own-layouts SIGNOFF_PART=hzf_part_compact SIGNOFF_TOP=hzf_top_compact \
	  SIGNOFF_TOP_BUILD=build/hzf_top_compact
	scripts/vt_recovery hzf_part_1250 hzf_top_1250
	scripts/vt_recovery hzf_part_compact
	# the compact top's hold trim follows its recovery and changes delay cells by design, so the recovery's swaps are
	# read on the recovery stage's own netlist; cell_mix above gives the final netlist's flavours
	scripts/vt_recovery hzf_top_compact --after 6_recover.v
	$(MAKE) --no-print-directory own
	$(MAKE) --no-print-directory own-1250
	$(MAKE) --no-print-directory own-1250-eco
	$(MAKE) --no-print-directory own-1250-counter_clear_fault
	$(MAKE) --no-print-directory own-compact
	$(MAKE) --no-print-directory own-compact-part_setup_correlation

# The change's bench runs after the grade's, so that their recursive makes never renew the shared sources' hashes at
# once.
.PHONY: signoff-bench-status
signoff-bench-status: | bench-grade
	$(MAKE) --no-print-directory bench-status

# the floorplan, scan, cell and hold-cell scripts on one grade's routed partition and top
.PHONY: own-layouts
own-layouts:
	scripts/check_floorplan $(SIGNOFF_PART) --def build/$(SIGNOFF_PART)/6_final.def
	scripts/check_floorplan $(SIGNOFF_TOP) --def $(SIGNOFF_TOP_BUILD)/6_final.def
	scripts/check_scan $(SIGNOFF_PART) --netlist build/$(SIGNOFF_PART)/6_final.v
	scripts/check_scan $(SIGNOFF_TOP) --netlist $(SIGNOFF_TOP_BUILD)/6_final.v --chains $(SIGNOFF_TOP_BUILD)/scan_chains.txt
	scripts/scan_shift_sim $(SIGNOFF_TOP) --netlist $(SIGNOFF_TOP_BUILD)/6_final.v --chains $(SIGNOFF_TOP_BUILD)/scan_chains.txt \
	  --part-netlist build/$(SIGNOFF_PART)/6_final.v
	scripts/cell_mix build/$(SIGNOFF_PART)/6_final.v $(SIGNOFF_TOP_BUILD)/6_final.v
	scripts/cell_classes $(SIGNOFF_PART)=build/$(SIGNOFF_PART)/6_final.def $(SIGNOFF_TOP)=$(SIGNOFF_TOP_BUILD)/6_final.def \
	  --lef build/$(SIGNOFF_PART)/6_final.lef
	scripts/hold_buffers $(SIGNOFF_PART)=build/$(SIGNOFF_PART)/6_final.def $(SIGNOFF_TOP)=$(SIGNOFF_TOP_BUILD)/6_final.def \
	  --lef build/$(SIGNOFF_PART)/6_final.lef
