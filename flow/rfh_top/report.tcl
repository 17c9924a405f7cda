# placed top: slow-corner timing by clock group, worst paths, and the distance of each stub register to its pin
set out $::env(OUT)
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_worst.txt
report_checks -path_delay max -format end -group_path_count 500 > $out/setup_ends.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_worst.txt
report_checks -path_delay max -format end -group_path_count 1 > $out/setup_groups.txt

# by capture clock: the core ports' paths run through the partition's abstract alone
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  puts [format "report: %-9s setup wns %8.1f ps, tns %10.1f ps, %d failing endpoints" $clock $worst $total [llength $paths]]
}
puts [format "report: setup wns %.1f ps, tns %.1f ps, failing endpoints %d" \
  [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [sta::endpoint_violation_count max]]
report_tns
report_wns

# stub registers: the registers on each hub_ net, and their distance to the partition pin
source [file join [file dirname [info script]] stubs.tcl]

# each register goes with the pin that reaches it by wire alone, else through one gate
set owner [dict create]
set pins_without {}
foreach gates_allowed {0 1} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rfh_port"} continue
    foreach iterm [$inst getITerms] {
      if {![string match hub_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set registers [stub_registers_of $iterm $gates_allowed]
      if {$gates_allowed && ![llength $registers]} {
        lappend pins_without "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      foreach register $registers {
        if {![dict exists $owner [$register getName]]} {
          dict set owner [$register getName] [list $register $iterm]
        }
      }
    }
  }
}

set stream [open $out/stub_distance.txt w]
set worst [dict create]
set count [dict create]
dict for {name entry} $owner {
  lassign $entry register iterm
  set port [[$iterm getInst] getName]
  set pin [$iterm getBBox]
  set box [$register getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 / $dbu) \
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0 / $dbu)}]
  puts $stream [format "%s/%s %s %.2f" $port [[$iterm getMTerm] getName] $name $distance]
  dict incr count $port
  if {![dict exists $worst $port] || $distance > [dict get $worst $port]} {
    dict set worst $port $distance
  }
}
foreach pin $pins_without {
  puts $stream "$pin no register"
}
close $stream
foreach port [lsort [dict keys $count]] {
  puts [format "report: %s %d stub registers, farthest %.1f um from its pin (Manhattan)" $port [dict get $count $port] [dict get $worst $port]]
}
puts [format "report: stub registers at most %.1f um from their pins; %d hub_ pins reach no register: %s" \
  [tcl::mathfunc::max {*}[dict values $worst]] [llength $pins_without] [lsort -unique [lmap pin $pins_without { regsub {^u_port\d+/} $pin {} }]]]

write_def $out/rfh_top.def
