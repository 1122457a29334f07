# Release 1.3's metal-only ECO, which runs from commit 31a5f91. The build no
# longer uses it, because the RTL holds its change.
include = ["signoff/bluebottle_pucch.limits.toml", "signoff/bluebottle_pucch_common.toml"]
name = "bluebottle_pucch_eco"
design = "build/eco/design.json"

[vars]
flow = "build/flow"

# The patched RTL, synthesized again, is the reference for equivalence, and
# the layout is the base's routed database with the spares rewired.
[files]
synth = "$flow/eco_synth/bluebottle_pucch.v"
def = "$flow/metal_eco/bluebottle_pucch.def"
gds = "$flow/metal_eco/bluebottle_pucch.gds"

[frozen]
start = "$flow/final/bluebottle_pucch.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change on the spare cells of the routed base"

# The staging run of the patched bench
[[extra_bench]]
top = "bluebottle_pucch_tb"
files = ["build/eco/tb/bluebottle_pucch_tb.sv"]
plusargs = ["+test=staging"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]                           # the patch's own nets, the nets it joins and the spare group's tie net
figure = "nets_rerouted"
max = 16
