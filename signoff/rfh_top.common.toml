# checks of the top that the frozen top and its ECOs share: modes, ports, macros, listed netlist items,
# crossings and the supply sources
[vars]
views = "build/rfh_port/views"
typical = "build/rfh_top/port_views/rfh_port_typical.lib"

[[mode]]
name = "func"
sdc = ["constraints/rfh_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfh_top.shift.sdc"]

# scan outputs in functional mode, against the clock of their chain's last flop
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# stand-ins of scan_clk at the clk_decK ports, where the partitions' views time their core side in shift mode
[[timing.clock]]
name = "scan_clk_dec*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# kit SRAMs; the tag bank's kit view ships no model
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# the hardened partition, placed eight times
[[macro]]
name = "rfh_port"
lef = "$views/rfh_port.lef"
gds = "build/rfh_port/final/rfh_port.gds"
lib = { slow = "$views/rfh_port_slow.lib", typical = "$typical", fast = "$views/rfh_port_fast.lib" }
report = "build/signoff/rfh_port/report.json"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_arsize[0]",
         "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is an INCR burst of 32-byte beats at a 32-byte-aligned address (Interface, section AXI4 read manager)"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a payload request has at most 15 beats and a header fill one, so no burst is longer than 16 beats (Interface, sections Frame layout in memory and AXI4 read manager)"

[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "the registers answer every address, unlisted ones with 0, so no transfer ends in an error (Interface, section Frame table and registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored (Interface, section Frame table and registers)"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts in its setup phase on apb_psel, and the bridge answers with apb_pready (Interface, section Frame table and registers)"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the hub counts the beats of each burst, which must return exactly arlen + 1 of them (Interface, section AXI4 read manager)"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 32, where it leaves the pclk tree for the clk_fab tree; transparent while pclk is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_bridge.request$*", "*u_apb_bridge.acknowledge$*", "*u_apb_bridge.u_apb_reset.stage2*", "*u_registers.irq_level$*"]
reason = "four-phase request and acknowledge of the APB bridge, the pclk side's reset level, which the fabric side waits for once after its own reset, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["*u_rst_fab_sync.stage2*"]
reason = "the top's synchronized fabric reset clears the APB bridge's pclk-side synchronizers at once and is released through the reset synchronizer u_apb_bridge.u_fabric_up_sync on pclk, so that no pclk edge sees an acknowledge, interrupt or apb_pready from before a fabric reset"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_bridge.held_write$*", "*u_apb_bridge.held_word*", "*u_apb_bridge.held_data*", "*u_apb_bridge.held_read_data*"]
reason = "held while the request is high and taken once the synchronized request rises; read data held while the acknowledge is high and taken once the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "other"
from = ["rst_fab_n", "rst_dec*_n"]
to = ["u_port*"]
modes = ["func"]
reason = "passed raw to the partitions, whose reset unit synchronizes each reset into both of its domains"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_fab_n", "presetn", "rst_dec*_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

# IR drop at the given SRAM powers, fed at the bump sites: 16 um pads on M9, 50 um apart for each rail,
# VSS 25 um east and north of VDD, each feeding the strap of its net at five points across the pad
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram7_64x28 = 1.0
# 50 VDD and 50 VSS bumps, written by flow/rfh_top/bumps.py from the placed grid
sources.VDD = [
  ["M9", 21.36, 11.56], ["M9", 21.36, 15.56], ["M9", 21.36, 19.56], ["M9", 21.36, 23.56], ["M9", 21.36, 27.56],
  ["M9", 21.36, 61.56], ["M9", 21.36, 65.56], ["M9", 21.36, 69.56], ["M9", 21.36, 73.56], ["M9", 21.36, 77.56],
  ["M9", 21.36, 111.56], ["M9", 21.36, 115.56], ["M9", 21.36, 119.56], ["M9", 21.36, 123.56], ["M9", 21.36, 127.56],
  ["M9", 21.36, 161.56], ["M9", 21.36, 165.56], ["M9", 21.36, 169.56], ["M9", 21.36, 173.56], ["M9", 21.36, 177.56],
  ["M9", 21.36, 211.56], ["M9", 21.36, 215.56], ["M9", 21.36, 219.56], ["M9", 21.36, 223.56], ["M9", 21.36, 227.56],
  ["M9", 71.36, 11.56], ["M9", 71.36, 15.56], ["M9", 71.36, 19.56], ["M9", 71.36, 23.56], ["M9", 71.36, 27.56],
  ["M9", 71.36, 61.56], ["M9", 71.36, 65.56], ["M9", 71.36, 69.56], ["M9", 71.36, 73.56], ["M9", 71.36, 77.56],
  ["M9", 71.36, 111.56], ["M9", 71.36, 115.56], ["M9", 71.36, 119.56], ["M9", 71.36, 123.56], ["M9", 71.36, 127.56],
  ["M9", 71.36, 161.56], ["M9", 71.36, 165.56], ["M9", 71.36, 169.56], ["M9", 71.36, 173.56], ["M9", 71.36, 177.56],
  ["M9", 71.36, 211.56], ["M9", 71.36, 215.56], ["M9", 71.36, 219.56], ["M9", 71.36, 223.56], ["M9", 71.36, 227.56],
  ["M9", 121.36, 11.56], ["M9", 121.36, 15.56], ["M9", 121.36, 19.56], ["M9", 121.36, 23.56], ["M9", 121.36, 27.56],
  ["M9", 121.36, 61.56], ["M9", 121.36, 65.56], ["M9", 121.36, 69.56], ["M9", 121.36, 73.56], ["M9", 121.36, 77.56],
  ["M9", 121.36, 111.56], ["M9", 121.36, 115.56], ["M9", 121.36, 119.56], ["M9", 121.36, 123.56], ["M9", 121.36, 127.56],
  ["M9", 121.36, 161.56], ["M9", 121.36, 165.56], ["M9", 121.36, 169.56], ["M9", 121.36, 173.56], ["M9", 121.36, 177.56],
  ["M9", 121.36, 211.56], ["M9", 121.36, 215.56], ["M9", 121.36, 219.56], ["M9", 121.36, 223.56], ["M9", 121.36, 227.56],
  ["M9", 171.36, 11.56], ["M9", 171.36, 15.56], ["M9", 171.36, 19.56], ["M9", 171.36, 23.56], ["M9", 171.36, 27.56],
  ["M9", 171.36, 61.56], ["M9", 171.36, 65.56], ["M9", 171.36, 69.56], ["M9", 171.36, 73.56], ["M9", 171.36, 77.56],
  ["M9", 171.36, 111.56], ["M9", 171.36, 115.56], ["M9", 171.36, 119.56], ["M9", 171.36, 123.56], ["M9", 171.36, 127.56],
  ["M9", 171.36, 161.56], ["M9", 171.36, 165.56], ["M9", 171.36, 169.56], ["M9", 171.36, 173.56], ["M9", 171.36, 177.56],
  ["M9", 171.36, 211.56], ["M9", 171.36, 215.56], ["M9", 171.36, 219.56], ["M9", 171.36, 223.56], ["M9", 171.36, 227.56],
  ["M9", 221.36, 11.56], ["M9", 221.36, 15.56], ["M9", 221.36, 19.56], ["M9", 221.36, 23.56], ["M9", 221.36, 27.56],
  ["M9", 221.36, 61.56], ["M9", 221.36, 65.56], ["M9", 221.36, 69.56], ["M9", 221.36, 73.56], ["M9", 221.36, 77.56],
  ["M9", 221.36, 111.56], ["M9", 221.36, 115.56], ["M9", 221.36, 119.56], ["M9", 221.36, 123.56], ["M9", 221.36, 127.56],
  ["M9", 221.36, 161.56], ["M9", 221.36, 165.56], ["M9", 221.36, 169.56], ["M9", 221.36, 173.56], ["M9", 221.36, 177.56],
  ["M9", 221.36, 211.56], ["M9", 221.36, 215.56], ["M9", 221.36, 219.56], ["M9", 221.36, 223.56], ["M9", 221.36, 227.56],
  ["M9", 271.36, 11.56], ["M9", 271.36, 15.56], ["M9", 271.36, 19.56], ["M9", 271.36, 23.56], ["M9", 271.36, 27.56],
  ["M9", 271.36, 61.56], ["M9", 271.36, 65.56], ["M9", 271.36, 69.56], ["M9", 271.36, 73.56], ["M9", 271.36, 77.56],
  ["M9", 271.36, 111.56], ["M9", 271.36, 115.56], ["M9", 271.36, 119.56], ["M9", 271.36, 123.56], ["M9", 271.36, 127.56],
  ["M9", 271.36, 161.56], ["M9", 271.36, 165.56], ["M9", 271.36, 169.56], ["M9", 271.36, 173.56], ["M9", 271.36, 177.56],
  ["M9", 271.36, 211.56], ["M9", 271.36, 215.56], ["M9", 271.36, 219.56], ["M9", 271.36, 223.56], ["M9", 271.36, 227.56],
  ["M9", 321.36, 11.56], ["M9", 321.36, 15.56], ["M9", 321.36, 19.56], ["M9", 321.36, 23.56], ["M9", 321.36, 27.56],
  ["M9", 321.36, 61.56], ["M9", 321.36, 65.56], ["M9", 321.36, 69.56], ["M9", 321.36, 73.56], ["M9", 321.36, 77.56],
  ["M9", 321.36, 111.56], ["M9", 321.36, 115.56], ["M9", 321.36, 119.56], ["M9", 321.36, 123.56], ["M9", 321.36, 127.56],
  ["M9", 321.36, 161.56], ["M9", 321.36, 165.56], ["M9", 321.36, 169.56], ["M9", 321.36, 173.56], ["M9", 321.36, 177.56],
  ["M9", 321.36, 211.56], ["M9", 321.36, 215.56], ["M9", 321.36, 219.56], ["M9", 321.36, 223.56], ["M9", 321.36, 227.56],
  ["M9", 371.36, 11.56], ["M9", 371.36, 15.56], ["M9", 371.36, 19.56], ["M9", 371.36, 23.56], ["M9", 371.36, 27.56],
  ["M9", 371.36, 61.56], ["M9", 371.36, 65.56], ["M9", 371.36, 69.56], ["M9", 371.36, 73.56], ["M9", 371.36, 77.56],
  ["M9", 371.36, 111.56], ["M9", 371.36, 115.56], ["M9", 371.36, 119.56], ["M9", 371.36, 123.56], ["M9", 371.36, 127.56],
  ["M9", 371.36, 161.56], ["M9", 371.36, 165.56], ["M9", 371.36, 169.56], ["M9", 371.36, 173.56], ["M9", 371.36, 177.56],
  ["M9", 371.36, 211.56], ["M9", 371.36, 215.56], ["M9", 371.36, 219.56], ["M9", 371.36, 223.56], ["M9", 371.36, 227.56],
  ["M9", 421.36, 11.56], ["M9", 421.36, 15.56], ["M9", 421.36, 19.56], ["M9", 421.36, 23.56], ["M9", 421.36, 27.56],
  ["M9", 421.36, 61.56], ["M9", 421.36, 65.56], ["M9", 421.36, 69.56], ["M9", 421.36, 73.56], ["M9", 421.36, 77.56],
  ["M9", 421.36, 111.56], ["M9", 421.36, 115.56], ["M9", 421.36, 119.56], ["M9", 421.36, 123.56], ["M9", 421.36, 127.56],
  ["M9", 421.36, 161.56], ["M9", 421.36, 165.56], ["M9", 421.36, 169.56], ["M9", 421.36, 173.56], ["M9", 421.36, 177.56],
  ["M9", 421.36, 211.56], ["M9", 421.36, 215.56], ["M9", 421.36, 219.56], ["M9", 421.36, 223.56], ["M9", 421.36, 227.56],
  ["M9", 471.36, 11.56], ["M9", 471.36, 15.56], ["M9", 471.36, 19.56], ["M9", 471.36, 23.56], ["M9", 471.36, 27.56],
  ["M9", 471.36, 61.56], ["M9", 471.36, 65.56], ["M9", 471.36, 69.56], ["M9", 471.36, 73.56], ["M9", 471.36, 77.56],
  ["M9", 471.36, 111.56], ["M9", 471.36, 115.56], ["M9", 471.36, 119.56], ["M9", 471.36, 123.56], ["M9", 471.36, 127.56],
  ["M9", 471.36, 161.56], ["M9", 471.36, 165.56], ["M9", 471.36, 169.56], ["M9", 471.36, 173.56], ["M9", 471.36, 177.56],
  ["M9", 471.36, 211.56], ["M9", 471.36, 215.56], ["M9", 471.36, 219.56], ["M9", 471.36, 223.56], ["M9", 471.36, 227.56],
]
sources.VSS = [
  ["M9", 46.36, 36.56], ["M9", 46.36, 40.56], ["M9", 46.36, 44.56], ["M9", 46.36, 48.56], ["M9", 46.36, 52.56],
  ["M9", 46.36, 86.56], ["M9", 46.36, 90.56], ["M9", 46.36, 94.56], ["M9", 46.36, 98.56], ["M9", 46.36, 102.56],
  ["M9", 46.36, 136.56], ["M9", 46.36, 140.56], ["M9", 46.36, 144.56], ["M9", 46.36, 148.56], ["M9", 46.36, 152.56],
  ["M9", 46.36, 186.56], ["M9", 46.36, 190.56], ["M9", 46.36, 194.56], ["M9", 46.36, 198.56], ["M9", 46.36, 202.56],
  ["M9", 46.36, 236.56], ["M9", 46.36, 240.56], ["M9", 46.36, 244.56], ["M9", 46.36, 248.56], ["M9", 46.36, 252.56],
  ["M9", 96.36, 36.56], ["M9", 96.36, 40.56], ["M9", 96.36, 44.56], ["M9", 96.36, 48.56], ["M9", 96.36, 52.56],
  ["M9", 96.36, 86.56], ["M9", 96.36, 90.56], ["M9", 96.36, 94.56], ["M9", 96.36, 98.56], ["M9", 96.36, 102.56],
  ["M9", 96.36, 136.56], ["M9", 96.36, 140.56], ["M9", 96.36, 144.56], ["M9", 96.36, 148.56], ["M9", 96.36, 152.56],
  ["M9", 96.36, 186.56], ["M9", 96.36, 190.56], ["M9", 96.36, 194.56], ["M9", 96.36, 198.56], ["M9", 96.36, 202.56],
  ["M9", 96.36, 236.56], ["M9", 96.36, 240.56], ["M9", 96.36, 244.56], ["M9", 96.36, 248.56], ["M9", 96.36, 252.56],
  ["M9", 146.36, 36.56], ["M9", 146.36, 40.56], ["M9", 146.36, 44.56], ["M9", 146.36, 48.56], ["M9", 146.36, 52.56],
  ["M9", 146.36, 86.56], ["M9", 146.36, 90.56], ["M9", 146.36, 94.56], ["M9", 146.36, 98.56], ["M9", 146.36, 102.56],
  ["M9", 146.36, 136.56], ["M9", 146.36, 140.56], ["M9", 146.36, 144.56], ["M9", 146.36, 148.56], ["M9", 146.36, 152.56],
  ["M9", 146.36, 186.56], ["M9", 146.36, 190.56], ["M9", 146.36, 194.56], ["M9", 146.36, 198.56], ["M9", 146.36, 202.56],
  ["M9", 146.36, 236.56], ["M9", 146.36, 240.56], ["M9", 146.36, 244.56], ["M9", 146.36, 248.56], ["M9", 146.36, 252.56],
  ["M9", 196.36, 36.56], ["M9", 196.36, 40.56], ["M9", 196.36, 44.56], ["M9", 196.36, 48.56], ["M9", 196.36, 52.56],
  ["M9", 196.36, 86.56], ["M9", 196.36, 90.56], ["M9", 196.36, 94.56], ["M9", 196.36, 98.56], ["M9", 196.36, 102.56],
  ["M9", 196.36, 136.56], ["M9", 196.36, 140.56], ["M9", 196.36, 144.56], ["M9", 196.36, 148.56], ["M9", 196.36, 152.56],
  ["M9", 196.36, 186.56], ["M9", 196.36, 190.56], ["M9", 196.36, 194.56], ["M9", 196.36, 198.56], ["M9", 196.36, 202.56],
  ["M9", 196.36, 236.56], ["M9", 196.36, 240.56], ["M9", 196.36, 244.56], ["M9", 196.36, 248.56], ["M9", 196.36, 252.56],
  ["M9", 246.36, 36.56], ["M9", 246.36, 40.56], ["M9", 246.36, 44.56], ["M9", 246.36, 48.56], ["M9", 246.36, 52.56],
  ["M9", 246.36, 86.56], ["M9", 246.36, 90.56], ["M9", 246.36, 94.56], ["M9", 246.36, 98.56], ["M9", 246.36, 102.56],
  ["M9", 246.36, 136.56], ["M9", 246.36, 140.56], ["M9", 246.36, 144.56], ["M9", 246.36, 148.56], ["M9", 246.36, 152.56],
  ["M9", 246.36, 186.56], ["M9", 246.36, 190.56], ["M9", 246.36, 194.56], ["M9", 246.36, 198.56], ["M9", 246.36, 202.56],
  ["M9", 246.36, 236.56], ["M9", 246.36, 240.56], ["M9", 246.36, 244.56], ["M9", 246.36, 248.56], ["M9", 246.36, 252.56],
  ["M9", 296.36, 36.56], ["M9", 296.36, 40.56], ["M9", 296.36, 44.56], ["M9", 296.36, 48.56], ["M9", 296.36, 52.56],
  ["M9", 296.36, 86.56], ["M9", 296.36, 90.56], ["M9", 296.36, 94.56], ["M9", 296.36, 98.56], ["M9", 296.36, 102.56],
  ["M9", 296.36, 136.56], ["M9", 296.36, 140.56], ["M9", 296.36, 144.56], ["M9", 296.36, 148.56], ["M9", 296.36, 152.56],
  ["M9", 296.36, 186.56], ["M9", 296.36, 190.56], ["M9", 296.36, 194.56], ["M9", 296.36, 198.56], ["M9", 296.36, 202.56],
  ["M9", 296.36, 236.56], ["M9", 296.36, 240.56], ["M9", 296.36, 244.56], ["M9", 296.36, 248.56], ["M9", 296.36, 252.56],
  ["M9", 346.36, 36.56], ["M9", 346.36, 40.56], ["M9", 346.36, 44.56], ["M9", 346.36, 48.56], ["M9", 346.36, 52.56],
  ["M9", 346.36, 86.56], ["M9", 346.36, 90.56], ["M9", 346.36, 94.56], ["M9", 346.36, 98.56], ["M9", 346.36, 102.56],
  ["M9", 346.36, 136.56], ["M9", 346.36, 140.56], ["M9", 346.36, 144.56], ["M9", 346.36, 148.56], ["M9", 346.36, 152.56],
  ["M9", 346.36, 186.56], ["M9", 346.36, 190.56], ["M9", 346.36, 194.56], ["M9", 346.36, 198.56], ["M9", 346.36, 202.56],
  ["M9", 346.36, 236.56], ["M9", 346.36, 240.56], ["M9", 346.36, 244.56], ["M9", 346.36, 248.56], ["M9", 346.36, 252.56],
  ["M9", 396.36, 36.56], ["M9", 396.36, 40.56], ["M9", 396.36, 44.56], ["M9", 396.36, 48.56], ["M9", 396.36, 52.56],
  ["M9", 396.36, 86.56], ["M9", 396.36, 90.56], ["M9", 396.36, 94.56], ["M9", 396.36, 98.56], ["M9", 396.36, 102.56],
  ["M9", 396.36, 136.56], ["M9", 396.36, 140.56], ["M9", 396.36, 144.56], ["M9", 396.36, 148.56], ["M9", 396.36, 152.56],
  ["M9", 396.36, 186.56], ["M9", 396.36, 190.56], ["M9", 396.36, 194.56], ["M9", 396.36, 198.56], ["M9", 396.36, 202.56],
  ["M9", 396.36, 236.56], ["M9", 396.36, 240.56], ["M9", 396.36, 244.56], ["M9", 396.36, 248.56], ["M9", 396.36, 252.56],
  ["M9", 446.36, 36.56], ["M9", 446.36, 40.56], ["M9", 446.36, 44.56], ["M9", 446.36, 48.56], ["M9", 446.36, 52.56],
  ["M9", 446.36, 86.56], ["M9", 446.36, 90.56], ["M9", 446.36, 94.56], ["M9", 446.36, 98.56], ["M9", 446.36, 102.56],
  ["M9", 446.36, 136.56], ["M9", 446.36, 140.56], ["M9", 446.36, 144.56], ["M9", 446.36, 148.56], ["M9", 446.36, 152.56],
  ["M9", 446.36, 186.56], ["M9", 446.36, 190.56], ["M9", 446.36, 194.56], ["M9", 446.36, 198.56], ["M9", 446.36, 202.56],
  ["M9", 446.36, 236.56], ["M9", 446.36, 240.56], ["M9", 446.36, 244.56], ["M9", 446.36, 248.56], ["M9", 446.36, 252.56],
  ["M9", 496.36, 36.56], ["M9", 496.36, 40.56], ["M9", 496.36, 44.56], ["M9", 496.36, 48.56], ["M9", 496.36, 52.56],
  ["M9", 496.36, 86.56], ["M9", 496.36, 90.56], ["M9", 496.36, 94.56], ["M9", 496.36, 98.56], ["M9", 496.36, 102.56],
  ["M9", 496.36, 136.56], ["M9", 496.36, 140.56], ["M9", 496.36, 144.56], ["M9", 496.36, 148.56], ["M9", 496.36, 152.56],
  ["M9", 496.36, 186.56], ["M9", 496.36, 190.56], ["M9", 496.36, 194.56], ["M9", 496.36, 198.56], ["M9", 496.36, 202.56],
  ["M9", 496.36, 236.56], ["M9", 496.36, 240.56], ["M9", 496.36, 244.56], ["M9", 496.36, 248.56], ["M9", 496.36, 252.56],
]
