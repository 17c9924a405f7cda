# mean clock arrivals at the partition's registers at one corner, against the figures that the top's
# constraints give the virtual clocks of the partition's ports: TABLES names each figure table of the top's
# constraints with the partition's clock that it stands for (partition_insertion for clk_dec)
# Bad inputs that were seen to fail: the top's functional constraints with the SS figure of clk_dec 10 ps
# high (make check-core-latency-bad), and on top run 20 its shift constraints with a clk_fab figure 10 ps high.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(SPEF)

set corner $::env(CORNER)
set channel [open $::env(TOP_SDC)]
set text [read $channel]
close $channel
set failed 0
if {[llength $::env(TABLES)] == 0} {
  puts "core_latency: FAIL no figure table named"
  exit 1
}
foreach entry $::env(TABLES) {
  lassign [split $entry :] name clock
  set layout [expr {[mean_clock_arrival $clock] * 1.0}]
  puts [format "core_latency: %s partition %s mean arrival %.1f ps" $corner $clock $layout]
  set pattern [string cat {^set (?:::)?} $name { \{([^\}]*)\}}]
  if {![regexp -line $pattern $text -> table]} {
    puts "core_latency: FAIL [file tail $::env(TOP_SDC)] sets no $name"
    set failed 1
    continue
  }
  if {![dict exists $table $corner]} {
    puts "core_latency: FAIL [file tail $::env(TOP_SDC)] $name has no figure for $corner"
    set failed 1
    continue
  }
  set constrained [dict get $table $corner]
  set difference [expr {abs($layout - $constrained)}]
  set verdict [expr {$difference <= 5.0 ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} {
    set failed 1
  }
  puts [format "core_latency: %s %s partition %s mean arrival %.1f ps, %s %s %.1f ps, apart %.1f ps (at most 5)" \
    $verdict $corner $clock $layout [file tail $::env(TOP_SDC)] $name $constrained $difference]
}
if {$failed} {
  puts "core_latency: FAIL $corner [file tail $::env(TOP_SDC)]"
  exit 1
}
puts "core_latency: PASS $corner [file tail $::env(TOP_SDC)]"
