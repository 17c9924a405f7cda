# proof of hold exceptions inside scan_clk in shift mode: every register input that a path from one
# excepted group (registers or input ports) reaches in the other is either the D pin of a scan flop whose SE pin follows scan_en (held at 1
# in shift mode, so that D is not selected), or a pin of another register (a synchronizer stage, say) whose
# outputs reach, through further such registers, only those D pins, clock gates' enables (passed over while
# their test enable follows scan_en), pins of black boxes or ports other than scan_out.
# Bad inputs that were seen to fail: the routed netlist with one SE pin moved from scan_en to a tie-low cell
# (BAD_SE names the flop; a flop of the APB bridge, and on top run 20 u_axi_request.out_address[28], which
# the functional inputs reach).
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set failures 0

# a bad input: one scan flop's SE taken off scan_en
if {[info exists ::env(BAD_SE)]} {
  set inst [$block findInst $::env(BAD_SE)]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_se_tie]
  set net [odb::dbNet_create $block bad_se_net]
  [$tie findITerm L] connect $net
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $net
}

# pins that scan_en reaches through buffers, and the constants of shift mode
set enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -trace_arcs all] {
  dict set enable_pins [get_full_name $pin] 1
}
sta::find_logic_constants

# cells whose inputs end a path: registers, clock gates and black boxes
set boxes {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      dict set boxes [$master getName] 1
    }
  }
}
set registers {}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ ICG*" *]] {
  dict set registers [get_full_name $cell] $cell
}

# SE on scan_en and at 1 in shift mode
proc enabled {cell} {
  upvar #0 enable_pins enable_pins
  set pin [get_pins -of_objects $cell -filter "name == SE"]
  expr {[llength $pin] && [dict exists $enable_pins [get_full_name $pin]]
        && [sta::pin_sim_logic_value $pin] eq "1"}
}

# what an input reached by a path means for shifting: ignored, selected, a black box, or a register
# other than a scan flop whose outputs must be followed
proc verdict {pin cell} {
  upvar #0 boxes boxes
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[dict exists $boxes $master]} {
    return box
  }
  if {[string match SDF* $master]} {
    return [expr {$name eq "D" && [enabled $cell] ? "ignored" : "selected"}]
  }
  if {[string match ICG* $master]} {
    return [expr {$name eq "ENA" && [enabled $cell] ? "ignored" : "selected"}]
  }
  return follow
}

# the full fanout, so that a latch's D is seen even where the search passes through it; a group of
# input ports starts at the ports themselves
proc reached {objects} {
  set ports {}
  set cells {}
  foreach object $objects {
    if {[sta::object_type $object] eq "Port"} {
      lappend ports $object
    } else {
      lappend cells $object
    }
  }
  set outputs $ports
  if {[llength $cells]} {
    set outputs [concat $outputs [get_pins -of_objects $cells -filter "direction == output"]]
  }
  if {![llength $outputs]} {
    return {}
  }
  get_fanout -from $outputs -trace_arcs timing
}

proc group {name} {
  if {![info exists ::$name] || ![llength [set ::$name]]} {
    puts "shift_exceptions: FAIL the constraints hold no group $name"
    exit 1
  }
  set ::$name
}

# The groups are the constraints' own variables, named in pairs by EXCEPTIONS (the registers a path starts
# from, then the registers or pins it ends at), so that the proof covers exactly what the exceptions cover.
if {![info exists ::env(EXCEPTIONS)] || [llength $::env(EXCEPTIONS)] % 2 || ![llength $::env(EXCEPTIONS)]} {
  puts "shift_exceptions: FAIL EXCEPTIONS must name the groups in pairs"
  exit 1
}
set checked 0
set box_pins 0
set outside {}

# inputs that an exception covers and a path from its start group reaches
foreach {from_name to_name} $::env(EXCEPTIONS) {
  set from [group $from_name]
  set to [group $to_name]
  set ends {}
  foreach object $to {
    if {[sta::object_type $object] eq "Pin"} {
      dict set ends [get_full_name $object] 1
    } else {
      foreach pin [get_pins -of_objects $object -filter "direction == input"] {
        dict set ends [get_full_name $pin] 1
      }
    }
  }
  set count 0
  foreach pin [reached $from] {
    set pin_name [get_full_name $pin]
    if {![dict exists $ends $pin_name]} {
      continue
    }
    incr count
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    switch [verdict $pin $cell] {
      selected {
        puts "shift_exceptions: FAIL $pin_name takes data from $from_name and is selected in shift mode"
        incr failures
      }
      follow {
        dict set outside $cell_name $cell
      }
      box {
        incr box_pins
      }
    }
  }
  puts "shift_exceptions: $count inputs of $to_name reached from $from_name"
  if {!$count} {
    puts "shift_exceptions: FAIL no path from $from_name to $to_name was found"
    incr failures
  }
  incr checked $count
}

# the other registers that those paths reach: what they feed, through each other, must not reach the chains
set pending [dict keys $outside]
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [reached [dict get $outside $name]] {
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] ne "input"} {
      if {[string first / $pin_name] < 0 && [string match scan_out* $pin_name]} {
        puts "shift_exceptions: FAIL $name, reached across the groups, reaches $pin_name"
        incr failures
      }
      continue
    }
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $cell_name]} {
      continue
    }
    set cell [dict get $registers $cell_name]
    switch [verdict $pin $cell] {
      selected {
        puts "shift_exceptions: FAIL $name, reached across the groups, feeds $pin_name, which is selected in shift mode"
        incr failures
      }
      follow {
        if {![dict exists $outside $cell_name]} {
          dict set outside $cell_name $cell
          lappend pending $cell_name
        }
      }
      box {
        incr box_pins
      }
    }
  }
}

puts "shift_exceptions: $checked register inputs reached across the groups, [dict size $outside] other registers\
  followed, $box_pins pins of black boxes not followed"
if {$failures} {
  puts "shift_exceptions: $failures failed"
  exit 1
}
puts "shift_exceptions: the hold exceptions of shift mode cover no input that shifting selects"
