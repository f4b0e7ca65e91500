# The change is made in metal on release 2.1's routed and filled top, read from its DEF: the same cells in the same
# places, fill included, with only Metal1 to Metal4 and V1 to V3 changed.
[frozen]
start = "build/hzf_top_1250/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 2.2 changes release 2.1's die in metal alone, on its spare cells, so that the base masks and the upper metal masks are reused; the change routes on Metal2 to Metal4 and holds every other net's wiring"

# The change's own bounds, set from the change list before the layout run. It moves 53 pins of spare and read-mux
# gates: 34 nets are new or gain a pin and 12 lose one (the spares' ties and the read mux's CHECKER inputs), so at
# most 46 nets are routed again. No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46
