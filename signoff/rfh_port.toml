include = "signoff/rfh_port.limits.toml"
design = "$design"

[vars]
design = "designs/rfh_port.json"

[files]
synth = "build/rfh_port/synth/rfh_port.v"
def = "build/rfh_port/final/rfh_port.def"
gds = "build/rfh_port/final/rfh_port.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfh_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfh_port.shift.sdc"]

[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hub_*"
modes = ["func"]
input_ns = [0.0, 0.18]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
