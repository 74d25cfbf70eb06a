# Timing-driven placement prices power too, and the price of the registers'
# clock pins draws each register to the other sinks of its clock
set_opt_config -area_per_power 1
