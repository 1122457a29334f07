include = ["signoff/bluebottle_pucch.limits.toml", "signoff/bluebottle_pucch_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bluebottle_pucch.v"
def = "$flow/final/bluebottle_pucch.def"
gds = "$flow/final/bluebottle_pucch.gds"

# The project's own bench: the descriptor staging rule, and a core reset
# swept over an APB access
[[extra_bench]]
top = "access_reset_tb"
files = ["tests/bench/access_reset_tb.sv"]
plusargs = ["+test=staging", "+test=core_reset"]
