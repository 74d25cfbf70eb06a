include = "signoff/brx_common.toml"
design = "design.json"

[files]
synth = "build/brx/synth/brx.v"
def = "build/flow/results/sky130hd/brx/base/6_final.def"
gds = "build/flow/results/sky130hd/brx/base/6_final.gds"
