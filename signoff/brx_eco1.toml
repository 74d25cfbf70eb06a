include = "signoff/brx_common.toml"
name = "brx-eco1"
design = "build/eco1/design.json"

# The patched copy's netlist from synthesis, and the 1.1 routed database
# after the ECO
[files]
synth = "build/eco1/synth/brx.v"
def = "build/flow/results/sky130hd/brx/eco1/6_final.def"
gds = "build/flow/results/sky130hd/brx/eco1/6_final.gds"

# FROZEN LAYOUT
[frozen]
start = "build/flow/results/sky130hd/brx/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The two new leaf buffers and their 16 sinks, the NO_ACK count
  "clkbuf_eco1_pclk_*", "u_apb.no_ack_count*",
  # Removed start cells: the gates and buffers that fed only the old read-data
  # cones of apb_prdata[15:0], which the new cones replace (flow/eco1.tcl
  # lists them in eco1_removed.txt, and make eco fails where the two differ)
  "load_slew24313", "load_slew24314", "load_slew24315", "load_slew24316", "load_slew25605", "load_slew24260",
  "load_slew24261", "load_slew24262", "load_slew24263", "load_slew25198", "load_slew25551", "_33685_",
  "_33692_", "_33694_", "_33695_", "_33696_", "_33698_", "_33699_", "_33700_", "_33701_", "_33711_",
  "_33712_", "_33713_", "_33714_", "_33719_", "_33720_", "_33721_", "_33722_", "_33723_", "_33725_",
  "_33726_", "_33727_", "_33728_", "_33729_", "_33734_", "_33742_", "_33743_", "_33745_", "_33746_",
  "_33757_", "_33758_", "_33759_", "_33763_", "_33764_", "_33765_", "_33766_", "_33768_", "_33769_",
  "_33770_", "_33771_", "_33772_", "_33773_", "_33774_", "_33775_", "_33776_", "_33777_", "_33778_",
  "_33779_", "_33783_", "_33784_", "_33785_", "_33786_", "_33787_", "_33788_", "_33789_", "_33790_",
  "_33791_", "_33792_", "_33793_", "_33794_", "_33795_", "_33796_", "_33797_", "_33798_", "_33799_",
  "_33800_", "_33801_", "_33802_", "_33803_", "_33804_", "_33805_", "_33806_", "_33807_", "_33808_",
  "_33810_", "_33811_", "_33812_", "_33814_", "_33815_", "_33816_", "_33818_", "_33819_", "_33820_",
  "_33822_", "_33823_", "_33824_", "_33826_", "_33827_", "_33828_", "_33829_"
]
reason = "ECO 1 adds the NO_ACK count to the signed-off 1.1 database"

# ECO GOALS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 250

# The unit bench drives the result handshake of brx_apb through the 16-bit
# wrap, which the top-level bench cannot reach
[[extra_bench]]
top = "brx_apb_tb"
files = ["build/eco1/src/tests/unit/apb/brx_apb_tb.sv"]
plusargs = ["+wrap"]
