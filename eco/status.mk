# release 2.2: STATUS idle and idle_present on the grade's top, a metal-only change of its routed top on its spares

# the change's sources: the grade's sources with the change's RTL patch and, where present, its bench patch
STATUS_SOURCES := build/status_idle/src
STATUS_PATCHES := eco/status_idle.patch $(wildcard eco/bench_status.patch)
STATUS_RTL := $(addprefix $(STATUS_SOURCES)/,$(FLOW_RTL))

build/status_idle/src.hash: flow-hash-always build/grade_1250/src.hash $(STATUS_PATCHES)
	$(call flow_hash)

$(STATUS_SOURCES)/patched: build/status_idle/src.hash $(GRADE_SOURCES)/patched
	rm -rf $(STATUS_SOURCES) && mkdir -p $(STATUS_SOURCES)
	cp -r $(GRADE_SOURCES)/rtl $(GRADE_SOURCES)/tb $(GRADE_SOURCES)/model $(GRADE_SOURCES)/macros $(STATUS_SOURCES)/
	for patch in $(STATUS_PATCHES); do patch -s -p1 -d $(STATUS_SOURCES) < $$patch || exit 1; done
	touch $@

$(STATUS_RTL): $(STATUS_SOURCES)/patched ;

.PHONY: status-sources
status-sources: $(STATUS_SOURCES)/patched
