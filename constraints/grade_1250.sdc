# the 1.25 GHz grade's clock periods and budgets, read ahead of the mode files
set core_period 800
set axi_period 1600

# register slave at 50% of its period, scan ports in func mode at 40% of the core period
set axi_budget 800
set scan_func_budget 320

# partition interface, from and to the top's registers
set part_request_budget 450
set part_config_budget 270
set part_reset_budget 360
set part_verdict_budget 495
set part_scan_func_budget 504
