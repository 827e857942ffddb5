include = "signoff/hac_top.limits.toml"
design = "designs/hac_top_a1.json"
patience = 3

# Revision A1: the metal-only change of the target-still-flushing flag, made
# by flow/hac_top/eco.tcl on A0's routed top with the slices' A1 views
[files]
synth = "build/a1/hac_top/synth/synth.v"
def = "build/hac_top_a1/final.def"
gds = "build/hac_top_a1/final.gds"

[frozen]
start = "build/hac_top/final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
# The kit's layers through M1 that a DEF holds. The layers below V0 (wells,
# implants, fins, gate, active) have no shapes in a DEF, and stand frozen
# with the cells under base_layers
layers = ["V0", "M1"]

# A metal-only change adds, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The slices come as their own A1 run's layout and views. The typical view is made by
# the A1 flow from the slice's A1 database.
[[macro]]
name = "hac_slice"
lef = "build/hac_slice_a1/views/hac_slice.lef"
gds = "build/hac_slice_a1/final.gds"
lib = { slow = "build/hac_slice_a1/views/hac_slice_slow.lib", typical = "build/hac_top_a1/slice_typical/views/hac_slice_typical.lib", fast = "build/hac_slice_a1/views/hac_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hac_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hac_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets that the top's floorplan document derives
[[timing.port]]
name = ["flush_ready", "cfg_clk_en"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["res*_ready", "rast_ready"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.150]

# The chains shift at half the 10 ns period each way
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_pct = [0, 50]

# The specification's budgets hold in the shift mode too
[[timing.port]]
name = ["res*_valid", "res*_data"]
modes = ["shift"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = ["rast_valid", "rast_data"]
modes = ["shift"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = ["tex_in_valid", "tex_in_data"]
modes = ["shift"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["tex_out_valid", "tex_out_data"]
modes = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["flush_valid", "flush_data", "flush_addr", "flush_last"]
modes = ["shift"]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every input is driven by a BUFx4 and every output drives 4 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the top's flops for scan flops and threads them into the eight chains between each slice's scan output and its port"

# Each reset pin feeds only the first flop of its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "the resets are asynchronous pins, synchronized to their own clocks on assertion and on release"

# The configuration block decodes address bits 11:2, and no register has a
# writable bit above bit 6 or in byte lanes 1 to 3
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
  "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
  "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the interface ignores the two low address bits, and in A1 the registers hold no writable bit in data bits 31:7 or byte lanes 1 to 3"
