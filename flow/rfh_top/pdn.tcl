# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and spine: rails and M5 straps as in the partitions. M6 straps at 10.8 um, half the
# partitions' density, because M6 is the spine's only horizontal layer over the SRAMs and every bus along
# the spine needs its tracks. This offset keeps the pair out of the gap under the SRAM band.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Mesh over the whole die. M7 crosses the partitions' M6 pins and the spine's M6 straps. M9 lies under the
# bumps: at a 10 um pair pitch with VSS 5 um beside VDD, a bump grid of 50 um for each rail with VSS 25 um
# beside VDD puts every bump over a strap of its own net. The tag column draws 46 mA on each rail between
# the bump rows, so M7 and M8 carry a strap of each net every 5.4 and 5 um, and M9 is at its widest.
# At this M7 offset no M6 strap ends just inside an M7 strap. Most other offsets leave V6 arrays of one
# cut column there, 31 to 92 nm wide, at the ends of the straps in the channels and beside the SRAMs.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 4.212
# The bump rows start 9 um above the lowest end of the M9 straps, which the lowest M8 strap of each net
# sets. This offset keeps VDD's at 10.56 um, so that the bumps stay on the sites of the sign-off configuration.
add_pdn_stripe -grid top -layer M8 -width 1.44 -spacing 1.06 -pitch 5.0 -offset 6.62
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 14.2

# Via arrays at the cut pitches that the spacing rules of V6 and V8 need.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are their supply pins, joined from the mesh's M7
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rfh_port -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Data and payload SRAMs: their M4 pins take M5 straps at twice the density of the spine's, for the banks'
# current. M6 keeps the spine's pitch: over the SRAM columns it is the only horizontal layer for the buses
# that cross them, and at 2.7 and 5.4 um global routing overflowed there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# Tag banks: 4 mW each on 88 um². With M5 at 2.7 um and one M6 pair at the south edge, the path from a
# bank's M4 rails to M7 took 16 mV in run 14. M5 at 0.9 um and a second M6 pair 3.24 um above the first
# shorten it. At the stack pitch of 10.8 um the column keeps two pairs to an M6 pitch.
define_pdn_grid -name tag -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {0 0 0 0}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_stripe -grid tag -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 0.513
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
add_pdn_connect -grid tag -layers {M6 M7} -cut_pitch 0.078
