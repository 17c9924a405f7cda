include = "signoff/rfh_port.limits.toml"
design = "$design"

[vars]
design = "designs/rfh_port.json"
final = "build/rfh_port/final"

[files]
synth = "$final/rfh_port.synth.v"
def = "$final/rfh_port.def"
gds = "$final/rfh_port.gds"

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
name = "core_*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hub_*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]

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

[[allow]]
what = "unread_input"
names = ["core_req_data[55]", "core_req_data[56]", "core_req_data[57]", "core_req_data[58]", "core_req_data[59]",
         "core_req_data[60]", "core_req_data[61]", "core_req_data[62]", "core_req_data[63]"]
reason = "request bits 63 to 55 are reserved and ignored (Interface, section Block request)"

[[allow]]
what = "unread_input"
names = ["hub_hdr_rsp_header[26]", "hub_hdr_rsp_header[27]", "hub_hdr_rsp_header[28]", "hub_hdr_rsp_header[29]",
         "hub_hdr_rsp_header[30]", "hub_hdr_rsp_header[31]"]
reason = "tile header bits 31 to 26 are reserved and ignored (Interface, table Tile header)"

# asynchronous crossings of the partition (Specification, "Clocks and modes" and "Resets")
[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_dec_n"]
reason = "raw resets from the top, asserted asynchronously and released through rfh_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_dec_in_dec.stage2", "u_reset.u_fab_in_dec.stage2", "u_reset.u_fab_in_fab.stage2", "u_reset.u_dec_own_in_fab.stage2"]
reason = "each side's reset, asserted at once, released into the other domain through rfh_reset_sync: the fabric side leaves reset after the core side's own release has crossed, and the core side after the fabric side's release (Specification, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray*"]
reason = "request FIFO write pointer, Gray coded, into clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.read_gray*"]
reason = "request FIFO read pointer, Gray coded, into clk_dec"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.entries*"]
reason = "request FIFO entries, written on clk_dec and loaded on clk_fab only into the tracker's entry and lookup registers, with a request taken after the write pointer has passed the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.u_write_pointer.code*"]
reason = "pixel FIFO write pointer, in a code that changes one bit a step, into clk_dec"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.u_read_pointer.code*"]
reason = "pixel FIFO read pointer, in a code that changes one bit a step, into clk_fab"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.entries*"]
reason = "pixel FIFO entries, written on clk_fab and read on clk_dec only after the write pointer has passed the synchroniser"

# Feed points as the top feeds the partition: where its M7 straps cross the partition's M6 straps,
# which are the supply pins. Written by scripts/power_sources.tcl from the routed database.
[power]
sources.VDD = [
  ["M6", 2.972, 1.977], ["M6", 2.972, 7.377], ["M6", 2.972, 12.777], ["M6", 2.972, 18.177], ["M6", 2.972, 23.577], ["M6", 2.972, 28.977], ["M6", 2.972, 34.377], ["M6", 2.972, 39.777], ["M6", 2.972, 45.177], ["M6", 2.972, 50.577], ["M6", 2.972, 55.977],
  ["M6", 13.772, 1.977], ["M6", 13.772, 7.377], ["M6", 13.772, 12.777], ["M6", 13.772, 18.177], ["M6", 13.772, 23.577], ["M6", 13.772, 28.977], ["M6", 13.772, 34.377], ["M6", 13.772, 39.777], ["M6", 13.772, 45.177], ["M6", 13.772, 50.577], ["M6", 13.772, 55.977],
  ["M6", 24.572, 1.977], ["M6", 24.572, 7.377], ["M6", 24.572, 12.777], ["M6", 24.572, 18.177], ["M6", 24.572, 23.577], ["M6", 24.572, 28.977], ["M6", 24.572, 34.377], ["M6", 24.572, 39.777], ["M6", 24.572, 45.177], ["M6", 24.572, 50.577], ["M6", 24.572, 55.977],
  ["M6", 35.372, 1.977], ["M6", 35.372, 7.377], ["M6", 35.372, 12.777], ["M6", 35.372, 18.177], ["M6", 35.372, 23.577], ["M6", 35.372, 28.977], ["M6", 35.372, 34.377], ["M6", 35.372, 39.777], ["M6", 35.372, 45.177], ["M6", 35.372, 50.577], ["M6", 35.372, 55.977],
  ["M6", 46.172, 1.977], ["M6", 46.172, 7.377], ["M6", 46.172, 12.777], ["M6", 46.172, 18.177], ["M6", 46.172, 23.577], ["M6", 46.172, 28.977], ["M6", 46.172, 34.377], ["M6", 46.172, 39.777], ["M6", 46.172, 45.177], ["M6", 46.172, 50.577], ["M6", 46.172, 55.977],
  ["M6", 56.972, 1.977], ["M6", 56.972, 7.377], ["M6", 56.972, 12.777], ["M6", 56.972, 18.177], ["M6", 56.972, 23.577], ["M6", 56.972, 28.977], ["M6", 56.972, 34.377], ["M6", 56.972, 39.777], ["M6", 56.972, 45.177], ["M6", 56.972, 50.577], ["M6", 56.972, 55.977],
  ["M6", 67.772, 1.977], ["M6", 67.772, 7.377], ["M6", 67.772, 12.777], ["M6", 67.772, 18.177], ["M6", 67.772, 23.577], ["M6", 67.772, 28.977], ["M6", 67.772, 34.377], ["M6", 67.772, 39.777], ["M6", 67.772, 45.177], ["M6", 67.772, 50.577], ["M6", 67.772, 55.977],
  ["M6", 78.572, 1.977], ["M6", 78.572, 7.377], ["M6", 78.572, 12.777], ["M6", 78.572, 18.177], ["M6", 78.572, 23.577], ["M6", 78.572, 28.977], ["M6", 78.572, 34.377], ["M6", 78.572, 39.777], ["M6", 78.572, 45.177], ["M6", 78.572, 50.577], ["M6", 78.572, 55.977],
  ["M6", 89.372, 1.977], ["M6", 89.372, 7.377], ["M6", 89.372, 12.777], ["M6", 89.372, 18.177], ["M6", 89.372, 23.577], ["M6", 89.372, 28.977], ["M6", 89.372, 34.377], ["M6", 89.372, 39.777], ["M6", 89.372, 45.177], ["M6", 89.372, 50.577], ["M6", 89.372, 55.977],
  ["M6", 100.172, 1.977], ["M6", 100.172, 7.377], ["M6", 100.172, 12.777], ["M6", 100.172, 18.177], ["M6", 100.172, 23.577], ["M6", 100.172, 28.977], ["M6", 100.172, 34.377], ["M6", 100.172, 39.777], ["M6", 100.172, 45.177], ["M6", 100.172, 50.577], ["M6", 100.172, 55.977],
  ["M6", 110.972, 1.977], ["M6", 110.972, 7.377], ["M6", 110.972, 12.777], ["M6", 110.972, 18.177], ["M6", 110.972, 23.577], ["M6", 110.972, 28.977], ["M6", 110.972, 34.377], ["M6", 110.972, 39.777], ["M6", 110.972, 45.177], ["M6", 110.972, 50.577], ["M6", 110.972, 55.977],
]
sources.VSS = [
  ["M6", 8.372, 1.593], ["M6", 8.372, 6.993], ["M6", 8.372, 12.393], ["M6", 8.372, 17.793], ["M6", 8.372, 23.193], ["M6", 8.372, 28.593], ["M6", 8.372, 33.993], ["M6", 8.372, 39.393], ["M6", 8.372, 44.793], ["M6", 8.372, 50.193], ["M6", 8.372, 55.593],
  ["M6", 19.172, 1.593], ["M6", 19.172, 6.993], ["M6", 19.172, 12.393], ["M6", 19.172, 17.793], ["M6", 19.172, 23.193], ["M6", 19.172, 28.593], ["M6", 19.172, 33.993], ["M6", 19.172, 39.393], ["M6", 19.172, 44.793], ["M6", 19.172, 50.193], ["M6", 19.172, 55.593],
  ["M6", 29.972, 1.593], ["M6", 29.972, 6.993], ["M6", 29.972, 12.393], ["M6", 29.972, 17.793], ["M6", 29.972, 23.193], ["M6", 29.972, 28.593], ["M6", 29.972, 33.993], ["M6", 29.972, 39.393], ["M6", 29.972, 44.793], ["M6", 29.972, 50.193], ["M6", 29.972, 55.593],
  ["M6", 40.772, 1.593], ["M6", 40.772, 6.993], ["M6", 40.772, 12.393], ["M6", 40.772, 17.793], ["M6", 40.772, 23.193], ["M6", 40.772, 28.593], ["M6", 40.772, 33.993], ["M6", 40.772, 39.393], ["M6", 40.772, 44.793], ["M6", 40.772, 50.193], ["M6", 40.772, 55.593],
  ["M6", 51.572, 1.593], ["M6", 51.572, 6.993], ["M6", 51.572, 12.393], ["M6", 51.572, 17.793], ["M6", 51.572, 23.193], ["M6", 51.572, 28.593], ["M6", 51.572, 33.993], ["M6", 51.572, 39.393], ["M6", 51.572, 44.793], ["M6", 51.572, 50.193], ["M6", 51.572, 55.593],
  ["M6", 62.372, 1.593], ["M6", 62.372, 6.993], ["M6", 62.372, 12.393], ["M6", 62.372, 17.793], ["M6", 62.372, 23.193], ["M6", 62.372, 28.593], ["M6", 62.372, 33.993], ["M6", 62.372, 39.393], ["M6", 62.372, 44.793], ["M6", 62.372, 50.193], ["M6", 62.372, 55.593],
  ["M6", 73.172, 1.593], ["M6", 73.172, 6.993], ["M6", 73.172, 12.393], ["M6", 73.172, 17.793], ["M6", 73.172, 23.193], ["M6", 73.172, 28.593], ["M6", 73.172, 33.993], ["M6", 73.172, 39.393], ["M6", 73.172, 44.793], ["M6", 73.172, 50.193], ["M6", 73.172, 55.593],
  ["M6", 83.972, 1.593], ["M6", 83.972, 6.993], ["M6", 83.972, 12.393], ["M6", 83.972, 17.793], ["M6", 83.972, 23.193], ["M6", 83.972, 28.593], ["M6", 83.972, 33.993], ["M6", 83.972, 39.393], ["M6", 83.972, 44.793], ["M6", 83.972, 50.193], ["M6", 83.972, 55.593],
  ["M6", 94.772, 1.593], ["M6", 94.772, 6.993], ["M6", 94.772, 12.393], ["M6", 94.772, 17.793], ["M6", 94.772, 23.193], ["M6", 94.772, 28.593], ["M6", 94.772, 33.993], ["M6", 94.772, 39.393], ["M6", 94.772, 44.793], ["M6", 94.772, 50.193], ["M6", 94.772, 55.593],
  ["M6", 105.572, 1.593], ["M6", 105.572, 6.993], ["M6", 105.572, 12.393], ["M6", 105.572, 17.793], ["M6", 105.572, 23.193], ["M6", 105.572, 28.593], ["M6", 105.572, 33.993], ["M6", 105.572, 39.393], ["M6", 105.572, 44.793], ["M6", 105.572, 50.193], ["M6", 105.572, 55.593],
  ["M6", 116.372, 1.593], ["M6", 116.372, 6.993], ["M6", 116.372, 12.393], ["M6", 116.372, 17.793], ["M6", 116.372, 23.193], ["M6", 116.372, 28.593], ["M6", 116.372, 33.993], ["M6", 116.372, 39.393], ["M6", 116.372, 44.793], ["M6", 116.372, 50.193], ["M6", 116.372, 55.593],
]
