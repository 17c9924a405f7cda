# mean clk_dec arrival at the partition's registers at one corner, against the figure that the top's
# functional constraints give the core ports' virtual clocks
# A bad input that was seen to fail: the top's constraints with the SS figure 10 ps high (make check-core-latency-bad).
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(SPEF)
set layout [expr {[mean_clock_arrival clk_dec] * 1.0}]
puts [format "core_latency: %s partition clk_dec mean arrival %.1f ps" $::env(CORNER) $layout]

set corner $::env(CORNER)
set channel [open $::env(TOP_SDC)]
set text [read $channel]
close $channel
if {![regexp -line {^set (?:::)?partition_insertion \{([^\}]*)\}} $text -> table]} {
  puts "core_latency: FAIL $::env(TOP_SDC) sets no partition_insertion"
  exit 1
}
if {![dict exists $table $corner]} {
  puts "core_latency: FAIL $::env(TOP_SDC) has no figure for $corner"
  exit 1
}
set constrained [dict get $table $corner]
set difference [expr {abs($layout - $constrained)}]
set verdict [expr {$difference <= 5.0 ? "PASS" : "FAIL"}]
puts [format "core_latency: %s %s partition clk_dec mean arrival %.1f ps, %s %.1f ps, apart %.1f ps (at most 5)" \
  $verdict $corner $layout [file tail $::env(TOP_SDC)] $constrained $difference]
exit [expr {$verdict ne "PASS"}]
