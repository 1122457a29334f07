include = ["signoff/bluebottle_pucch.limits.toml", "signoff/bluebottle_pucch_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/bluebottle_pucch.v"
def = "$flow/final/bluebottle_pucch.def"
gds = "$flow/final/bluebottle_pucch.gds"
