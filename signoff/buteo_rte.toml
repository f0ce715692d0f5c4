include = ["signoff/buteo_rte.limits.toml", "signoff/buteo_rte.common.toml"]
design = "design.json"

[files]
synth = "build/synth/buteo_rte.v"
def = "build/flow/results/asap7/buteo_rte/base/6_final.def"
gds = "build/flow/results/asap7/buteo_rte/base/6_final.gds"
