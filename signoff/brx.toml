include = "signoff/brx_common.toml"
design = "design.json"

[files]
synth = "build/brx/synth/brx.v"
def = "build/flow/results/sky130hd/brx/base/6_final.def"
gds = "build/flow/results/sky130hd/brx/base/6_final.gds"

# UNIT BENCH
# The unit bench drives the result handshake of brx_apb through the 16-bit
# wrap of NO_ACK, which the top-level bench cannot reach

[[extra_bench]]
top = "brx_apb_tb"
files = ["tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+wrap"]
