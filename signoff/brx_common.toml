include = "signoff/brx.limits.toml"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/brx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

# PORTS BEYOND THE SPECIFICATION'S BUDGETS
# Scan data, and in shift every data port, takes a fifth of its clock's period.

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 20]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 20]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# SRAM

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# The project's model fails a run on a word read and written at one edge, and
# on a bank selected while the testbench declares the receiver idle.
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell of the kit can drive. The SDC holds them to 0.75 ns."

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Port resets, asserted asynchronously and released through brx_reset_sync in each domain and in the link reset chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config.request", "u_apb.u_request.request", "u_apb.u_reply.request", "u_apb.u_result.request"]
stages = 3
reason = "Handshake request lines, each taken by a three-stage brx_sync in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config.acknowledge", "u_apb.u_request.acknowledge", "u_apb.u_reply.acknowledge", "u_apb.u_result.acknowledge"]
stages = 3
reason = "Handshake acknowledge lines, each taken by a three-stage brx_sync in the sending domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config.hold", "u_apb.u_request.hold", "u_apb.u_reply.hold", "u_apb.u_result.hold"]
reason = "Handshake words, loaded before the request rises and read only on the synchronized request"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no writable register is wider than 16 bits"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops become scan flops after the floorplan and the chains are stitched after the first placement"

# POWER

[power]
# Written by scripts/power_sources.py from the feed points that the power grid
# finds at both ends of every met5 strap, where the SoC feeds the block at its
# west and east edges (make power-sources)
sources.VDD = [
  ["met5", 1.00, 1384.48], ["met5", 2048.76, 1384.48],
  ["met5", 1.00, 1357.28], ["met5", 2048.76, 1357.28],
  ["met5", 1.00, 1330.08], ["met5", 2048.76, 1330.08],
  ["met5", 1.00, 1302.88], ["met5", 2048.76, 1302.88],
  ["met5", 1.00, 1275.68], ["met5", 2048.76, 1275.68],
  ["met5", 1.00, 1248.48], ["met5", 2048.76, 1248.48],
  ["met5", 1.00, 1221.28], ["met5", 2048.76, 1221.28],
  ["met5", 1.00, 1194.08], ["met5", 2048.76, 1194.08],
  ["met5", 1.00, 1166.88], ["met5", 2048.76, 1166.88],
  ["met5", 1.00, 1139.68], ["met5", 2048.76, 1139.68],
  ["met5", 1.00, 1112.48], ["met5", 2048.76, 1112.48],
  ["met5", 1.00, 1085.28], ["met5", 2048.76, 1085.28],
  ["met5", 1.00, 1058.08], ["met5", 2048.76, 1058.08],
  ["met5", 1.00, 1030.88], ["met5", 2048.76, 1030.88],
  ["met5", 1.00, 1003.68], ["met5", 2048.76, 1003.68],
  ["met5", 1.00, 976.48], ["met5", 2048.76, 976.48],
  ["met5", 1.00, 949.28], ["met5", 2048.76, 949.28],
  ["met5", 1.00, 922.08], ["met5", 2048.76, 922.08],
  ["met5", 1.00, 894.88], ["met5", 2048.76, 894.88],
  ["met5", 1.00, 867.68], ["met5", 2048.76, 867.68],
  ["met5", 1.00, 840.48], ["met5", 2048.76, 840.48],
  ["met5", 1.00, 813.28], ["met5", 2048.76, 813.28],
  ["met5", 1.00, 786.08], ["met5", 2048.76, 786.08],
  ["met5", 1.00, 758.88], ["met5", 2048.76, 758.88],
  ["met5", 1.00, 731.68], ["met5", 2048.76, 731.68],
  ["met5", 1.00, 704.48], ["met5", 2048.76, 704.48],
  ["met5", 1.00, 677.28], ["met5", 2048.76, 677.28],
  ["met5", 1.00, 650.08], ["met5", 2048.76, 650.08],
  ["met5", 1.00, 622.88], ["met5", 2048.76, 622.88],
  ["met5", 1.00, 595.68], ["met5", 2048.76, 595.68],
  ["met5", 1.00, 568.48], ["met5", 2048.76, 568.48],
  ["met5", 1.00, 541.28], ["met5", 2048.76, 541.28],
  ["met5", 1.00, 514.08], ["met5", 2048.76, 514.08],
  ["met5", 1.00, 486.88], ["met5", 2048.76, 486.88],
  ["met5", 1.00, 459.68], ["met5", 2048.76, 459.68],
  ["met5", 1.00, 432.48], ["met5", 2048.76, 432.48],
  ["met5", 1.00, 405.28], ["met5", 2048.76, 405.28],
  ["met5", 1.00, 378.08], ["met5", 2048.76, 378.08],
  ["met5", 1.00, 350.88], ["met5", 2048.76, 350.88],
  ["met5", 1.00, 323.68], ["met5", 2048.76, 323.68],
  ["met5", 1.00, 296.48], ["met5", 2048.76, 296.48],
  ["met5", 1.00, 269.28], ["met5", 2048.76, 269.28],
  ["met5", 1.00, 242.08], ["met5", 2048.76, 242.08],
  ["met5", 1.00, 214.88], ["met5", 2048.76, 214.88],
  ["met5", 1.00, 187.68], ["met5", 2048.76, 187.68],
  ["met5", 1.00, 160.48], ["met5", 2048.76, 160.48],
  ["met5", 1.00, 133.28], ["met5", 2048.76, 133.28],
  ["met5", 1.00, 106.08], ["met5", 2048.76, 106.08],
  ["met5", 1.00, 78.88], ["met5", 2048.76, 78.88],
  ["met5", 1.00, 51.68], ["met5", 2048.76, 51.68],
  ["met5", 1.00, 24.48], ["met5", 2048.76, 24.48]
]
sources.VSS = [
  ["met5", 1.00, 1398.08], ["met5", 2048.76, 1398.08],
  ["met5", 1.00, 1370.88], ["met5", 2048.76, 1370.88],
  ["met5", 1.00, 1343.68], ["met5", 2048.76, 1343.68],
  ["met5", 1.00, 1316.48], ["met5", 2048.76, 1316.48],
  ["met5", 1.00, 1289.28], ["met5", 2048.76, 1289.28],
  ["met5", 1.00, 1262.08], ["met5", 2048.76, 1262.08],
  ["met5", 1.00, 1234.88], ["met5", 2048.76, 1234.88],
  ["met5", 1.00, 1207.68], ["met5", 2048.76, 1207.68],
  ["met5", 1.00, 1180.48], ["met5", 2048.76, 1180.48],
  ["met5", 1.00, 1153.28], ["met5", 2048.76, 1153.28],
  ["met5", 1.00, 1126.08], ["met5", 2048.76, 1126.08],
  ["met5", 1.00, 1098.88], ["met5", 2048.76, 1098.88],
  ["met5", 1.00, 1071.68], ["met5", 2048.76, 1071.68],
  ["met5", 1.00, 1044.48], ["met5", 2048.76, 1044.48],
  ["met5", 1.00, 1017.28], ["met5", 2048.76, 1017.28],
  ["met5", 1.00, 990.08], ["met5", 2048.76, 990.08],
  ["met5", 1.00, 962.88], ["met5", 2048.76, 962.88],
  ["met5", 1.00, 935.68], ["met5", 2048.76, 935.68],
  ["met5", 1.00, 908.48], ["met5", 2048.76, 908.48],
  ["met5", 1.00, 881.28], ["met5", 2048.76, 881.28],
  ["met5", 1.00, 854.08], ["met5", 2048.76, 854.08],
  ["met5", 1.00, 826.88], ["met5", 2048.76, 826.88],
  ["met5", 1.00, 799.68], ["met5", 2048.76, 799.68],
  ["met5", 1.00, 772.48], ["met5", 2048.76, 772.48],
  ["met5", 1.00, 745.28], ["met5", 2048.76, 745.28],
  ["met5", 1.00, 718.08], ["met5", 2048.76, 718.08],
  ["met5", 1.00, 690.88], ["met5", 2048.76, 690.88],
  ["met5", 1.00, 663.68], ["met5", 2048.76, 663.68],
  ["met5", 1.00, 636.48], ["met5", 2048.76, 636.48],
  ["met5", 1.00, 609.28], ["met5", 2048.76, 609.28],
  ["met5", 1.00, 582.08], ["met5", 2048.76, 582.08],
  ["met5", 1.00, 554.88], ["met5", 2048.76, 554.88],
  ["met5", 1.00, 527.68], ["met5", 2048.76, 527.68],
  ["met5", 1.00, 500.48], ["met5", 2048.76, 500.48],
  ["met5", 1.00, 473.28], ["met5", 2048.76, 473.28],
  ["met5", 1.00, 446.08], ["met5", 2048.76, 446.08],
  ["met5", 1.00, 418.88], ["met5", 2048.76, 418.88],
  ["met5", 1.00, 391.68], ["met5", 2048.76, 391.68],
  ["met5", 1.00, 364.48], ["met5", 2048.76, 364.48],
  ["met5", 1.00, 337.28], ["met5", 2048.76, 337.28],
  ["met5", 1.00, 310.08], ["met5", 2048.76, 310.08],
  ["met5", 1.00, 282.88], ["met5", 2048.76, 282.88],
  ["met5", 1.00, 255.68], ["met5", 2048.76, 255.68],
  ["met5", 1.00, 228.48], ["met5", 2048.76, 228.48],
  ["met5", 1.00, 201.28], ["met5", 2048.76, 201.28],
  ["met5", 1.00, 174.08], ["met5", 2048.76, 174.08],
  ["met5", 1.00, 146.88], ["met5", 2048.76, 146.88],
  ["met5", 1.00, 119.68], ["met5", 2048.76, 119.68],
  ["met5", 1.00, 92.48], ["met5", 2048.76, 92.48],
  ["met5", 1.00, 65.28], ["met5", 2048.76, 65.28],
  ["met5", 1.00, 38.08], ["met5", 2048.76, 38.08]
]
