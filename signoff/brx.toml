include = "signoff/brx_common.toml"
design = "design.json"

[files]
synth = "build/brx/synth/brx.v"
def = "build/flow/results/sky130hd/brx/base/6_final.def"
gds = "build/flow/results/sky130hd/brx/base/6_final.gds"

# UNIT BENCH
# The unit bench drives the result handshake of brx_apb through the 16-bit
# wrap of NO_ACK, and through the two meetings at one pclk edge that the
# top-level bench cannot time: a write to NO_ACK with a result of ACK = 0,
# and a write of 1 to IRQ_STATUS bit 1 with a new NO_ACK result

[[extra_bench]]
top = "brx_apb_tb"
files = ["tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+wrap"]

[[extra_bench]]
top = "brx_apb_tb"
files = ["tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+clear_edge"]

[[extra_bench]]
top = "brx_apb_tb"
files = ["tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+w1c_edge"]

# READS BENCH
# Core-backed reads back to back, each setup phase in the pclk cycle after the
# previous pready, so that a request can reach the core while the previous
# reply's handshake is still returning to idle. pclk runs at 7.011 and 15 ns
# and at the rated 20 ns, where the documented wait states are held. Registers
# and buffer words are read with nothing held, then with a burst held under
# the lock and the counters set.

[[extra_bench]]
top = "brx_reads_tb"
files = ["tests/reads/brx_reads_tb.sv"]
plusargs = ["+pclk_ns=7.011", "+pclk_ns=15", "+pclk_ns=20"]

# FOOTPRINT
# The SoC takes releases 1.3 and 1.5 as it took 1.2. The start is the 1.2 footprint:
# die, rows, pins and the six SRAMs, which stand in it because the check
# takes no start without cells. Placement therefore compares the SRAMs'
# places and orientations. Supply pins and reserved tracks are compared by
# make check-footprint.

[frozen]
start = "signoff/brx_1_2_footprint.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Releases 1.3 and 1.5 keep the footprint of release 1.2, so that the SoC takes them without change"

# RELEASE 1.5 TARGETS
# Tighter than the specification's limits, for margin at integration

[limits]
clock_slew_ps = 140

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
