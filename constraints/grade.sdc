# Clock periods and the budgets that follow them. The 1.125 GHz values apply unless a grade's own file has set
# core_period first.
if {![info exists core_period]} {
    set core_period 888.8
    set axi_period 1777.6

    # register slave at 50% of its period, scan ports in func mode at 40% of the core period
    set axi_budget 888.8
    set scan_func_budget 355.5

    # partition interface, from and to the top's registers
    set part_request_budget 500
    set part_config_budget 300
    set part_reset_budget 400
    set part_verdict_budget 550
    set part_scan_func_budget 560
}

# crossings and raw resets are bounded to one core period
set crossing_bound $core_period
