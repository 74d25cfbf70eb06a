rtl/brx_pkg.sv
rtl/brx_uwd_coeff_pkg.sv
rtl/brx_uwd_segment.sv
rtl/brx_uwd_bin.sv
rtl/brx_uwd_energy.sv
rtl/brx_uwd.sv
tests/unit/uwd/uwd_tb.sv
