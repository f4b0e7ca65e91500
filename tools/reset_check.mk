# four-state run of the reset check's testbench, from the list that scripts/reset_check writes
RESET_CHECK_DIR ?= build/own/reset_check
RESET_CHECK_ARGS ?=

.PHONY: reset-check-sim
reset-check-sim:
	poppy sim -f $(RESET_CHECK_DIR)/files.f --top reset_check_tb --seed 1 $(RESET_CHECK_ARGS)

# four-state run of the AXI reset test, from the list that scripts/axi_reset writes
AXI_RESET_DIR ?= build/axi_reset/rtl
AXI_RESET_ARGS ?=

.PHONY: axi-reset-sim
axi-reset-sim:
	poppy sim -f $(AXI_RESET_DIR)/files.f --top axi_reset_tb --seed 1 $(AXI_RESET_ARGS)
