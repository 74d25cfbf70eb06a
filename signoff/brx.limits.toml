kind = "block"
kit = "sky130hd"
cells = 78000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[timing]
max_delay_ns = 12.5

# FUNCTIONAL CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# SCAN SHIFT CLOCKS

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# FRONT END, WEST

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# LINK CONTROLLER AND DATA DEMODULATOR, EAST

[[timing.port]]
name = "lc_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "dm_*"
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# APB, SOUTH

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# THROUGHPUT AND TURNAROUND

[[goal]]
figure = "bench_symbols_per_cycle"
min = 0.5

[[goal]]
figure = "bench_max_ack_cycles"
max = 440

# OUTLINE
# The die at 46% utilization of the frozen RTL's cells, outside the SRAMs

[[goal]]
figure = "die_area_um2"
max = 2902000
