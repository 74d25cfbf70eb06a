rtl/brx_pkg.sv
rtl/brx_cordic.sv
rtl/brx_freq.sv
rtl/brx_phase.sv
rtl/brx_header.sv
rtl/brx_process.sv
tests/unit/process/process_tb.sv
