# the project's own checks beside sign-off, included after tools/tools.mk
OWN_SESSION = SESSION_COMMAND='$(call run_layout,)'

.PHONY: own own-reset_check own-stagger own-flat_timing own-ir_peak
own: own-reset_check own-stagger own-flat_timing own-ir_peak

own-reset_check:
	scripts/reset_check

own-stagger:
	$(OWN_SESSION) scripts/stagger

own-flat_timing:
	$(OWN_SESSION) scripts/flat_timing

own-ir_peak:
	$(MAKE) --no-print-directory bench-power-build
	$(OWN_SESSION) scripts/ir_peak --bench $(POWER_BENCH_BINARY)
