include = "signoff/brx_common.toml"
name = "brx-eco2"
design = "build/eco2/design.json"

# The patched copy's netlist from synthesis, and the 1.3 routed database
# after the metal-only ECO
[files]
synth = "build/eco2/synth/brx.v"
def = "build/flow/results/sky130hd/brx/eco2/6_final.def"
gds = "build/flow/results/sky130hd/brx/eco2/6_final.gds"

# UNIT BENCH
# The wrap of NO_ACK, and the two collisions at one pclk edge that the
# top-level bench cannot time: a write to NO_ACK with a result of ACK = 0,
# and a write of 1 to IRQ_STATUS bit 1 with a new NO_ACK result

[[extra_bench]]
top = "brx_apb_tb"
files = ["build/eco2/src/tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+wrap"]

[[extra_bench]]
top = "brx_apb_tb"
files = ["build/eco2/src/tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+clear_edge"]

[[extra_bench]]
top = "brx_apb_tb"
files = ["build/eco2/src/tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+w1c_edge"]

# FROZEN LAYOUT
# A metal-only change: every cell and fill cell of release 1.3 keeps its
# master and place, the spare cells take the patch, and via3, met4, via4 and
# met5 keep their shapes

[frozen]
start = "build/flow/results/sky130hd/brx/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["via3", "met4", "via4", "met5"]
reason = "Release 1.4 is a metal-only ECO on the taped-out release 1.3 layout"

# RELEASE 1.4 TARGETS

[limits]
clock_slew_ps = 140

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
figure = "setup_slack_func_ss_100C_1v60_ns"
min = 0.30

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min = 0.30

[[goal]]
figure = "hold_slack_func_ff_n40C_1v95_ns"
min = 0.10

[[goal]]
figure = "hold_slack_shift_ff_n40C_1v95_ns"
min = 0.10

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 64.0
