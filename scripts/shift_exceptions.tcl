# proof of the hold exceptions between the two clock trees in shift mode, where both ends run on scan_clk:
# every register input that a path from the other tree reaches is either the D pin of a scan flop whose
# SE pin follows scan_en (held at 1 in shift mode, so that D is not selected), or a pin of a flop that is in
# no chain and whose output reaches, again, only such D pins, flops in no chain, clock gates' enables
# (passed over while their test enable follows scan_en) or ports other than scan_out.
# A bad input that was seen to fail: the routed netlist with one SE pin moved from scan_en to a tie-low
# cell (BAD_SE names the flop).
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

# pins that scan_en reaches through buffers
set enable_pins {}
foreach pin [get_fanout -from [get_ports scan_en] -trace_arcs all] {
  dict set enable_pins [get_full_name $pin] 1
}

proc is_scan {cell} {
  string match SDF* [get_property [get_lib_cells -of_objects $cell] name]
}
proc is_gate {cell} {
  string match ICG* [get_property [get_lib_cells -of_objects $cell] name]
}

# an input pin of a register or gate, reached from the other tree, that cannot upset the chains
proc harmless {pin} {
  upvar enable_pins enable_pins
  set cell [get_cells -of_objects $pin]
  set name [get_property $pin lib_pin_name]
  if {[is_scan $cell]} {
    return [expr {$name eq "D" && [dict exists $enable_pins [get_full_name $cell]/SE]}]
  }
  if {[is_gate $cell]} {
    return [expr {$name eq "ENA" && [dict exists $enable_pins [get_full_name $cell]/SE]}]
  }
  return 1
}

# the two register groups of the shift constraints
set fab [get_fanout -from [get_ports clk_fab] -trace_arcs all -endpoints_only -only_cells]
set dec [get_fanout -from [get_ports scan_clk] -trace_arcs all -endpoints_only -only_cells]
set checked 0
set outside {}
foreach {from to} [list $fab $dec $dec $fab] {
  set targets {}
  foreach cell $to {
    dict set targets [get_full_name $cell] 1
  }
  set outputs [get_pins -of_objects $from -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -trace_arcs timing -endpoints_only] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![dict exists $targets [get_full_name $cell]]} {
      continue
    }
    incr checked
    if {![harmless $pin]} {
      puts "shift_exceptions: FAIL [get_full_name $pin] takes data from the other tree and is selected in shift mode"
      incr failures
    } elseif {![is_scan $cell] && ![is_gate $cell]} {
      dict set outside [get_full_name $cell] $cell
    }
  }
}

# flops in no chain that the other tree reaches: what they feed must not reach the chains either
foreach {name cell} $outside {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -trace_arcs timing -endpoints_only] {
    if {[get_property $pin direction] eq "output"} {
      if {[string match scan_out* [get_full_name $pin]]} {
        puts "shift_exceptions: FAIL $name reaches [get_full_name $pin]"
        incr failures
      }
      continue
    }
    if {![harmless $pin]} {
      puts "shift_exceptions: FAIL $name, in no chain, feeds [get_full_name $pin], which is selected in shift mode"
      incr failures
    }
  }
}

puts "shift_exceptions: $checked register inputs reached from the other tree, [dict size $outside] of them on flops in no chain"
if {!$checked} {
  puts "shift_exceptions: FAIL no path between the trees was found"
  incr failures
}
if {$failures} {
  puts "shift_exceptions: $failures failed"
  exit 1
}
puts "shift_exceptions: the hold exceptions of shift mode cover no input that shifting selects"
