include = ["signoff/rsu.limits.toml", "signoff/rsu_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/rsu/1_synth.v"
def = "build/flow/rsu/final.def"
gds = "build/flow/rsu/final.gds"
