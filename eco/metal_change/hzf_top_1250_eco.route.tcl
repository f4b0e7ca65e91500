source flow/hzf_top_1250.route.tcl

# the metal-only change routes on the layers below the held ones
set metal_change_layers M2-M4
