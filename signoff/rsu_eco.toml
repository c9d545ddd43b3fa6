include = ["signoff/rsu.limits.toml", "signoff/rsu_common.toml"]
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/flow/rsu_eco/1_synth.v"
def = "build/flow/rsu_eco/final.def"
gds = "build/flow/rsu_eco/final.gds"

# a metal-only change on the base's final layout
[frozen]
start = "build/flow/rsu/final.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_a2_dff0"]
reason = "the spare flip-flop that holds cfg_stale is the one new clock sink, on a spine leaf of clk"

# the ECO's own targets: no net beyond the 20 that it connects is routed again
[[goal]]
figure = "nets_rerouted"
max = 20

# and its workload power not above the base's (182.77 mW in the base's top sign-off at commit 85a9748)
[[goal]]
figure = "power_mw"
max = 182.77
