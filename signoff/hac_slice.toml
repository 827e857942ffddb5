include = "signoff/hac_slice.limits.toml"
design = "designs/hac_slice.json"

[files]
synth = "build/hac_slice/synth/synth.v"
def = "build/hac_slice/final.def"
gds = "build/hac_slice/final.gds"

# The register file has no layout, so it stands in the GDS as an empty cell
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hac_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hac_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port budgets from the spine. The top ties slice_id beside the pins, so it
# gets a short wire's budget, and its entry comes before the general one.
[[timing.port]]
name = "slice_id*"
input_ns = [0.0, 0.05]

[[timing.port]]
name = "*"
input_ns = [0.04, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into one chain by the layout flow, after synthesis"

# Each 40-bit result carries the distance's sign bit (bit 32) and a reserved
# bit (bit 39), which the interface says the slice ignores
[[allow]]
what = "unread_input"
names = ["result_data[32]", "result_data[39]", "result_data[72]", "result_data[79]",
  "result_data[112]", "result_data[119]", "result_data[152]", "result_data[159]"]
reason = "the distance's sign bit and the reserved bit of each result are ignored by the interface's definition"
