# Scan chains ordered again after the tree, each chain keeping its flops, ports and lockup latch. The
# stitch after global placement follows location alone, so consecutive flops often hang on different
# gated branches, and in run 18 the hold repair after the tree ran out of buffers on some 5,000 such links.
# Here a chain prefers the next flop on the same leaf net of the tree, at a small cost in wire, so that
# fewer links cross from one branch to another. Grouping by leaf net alone, in run 18b, doubled the global
# router's overflow.
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the flop output, latch output or scan input that drives a net, back through buffers and inverters; a link
# that the repairs had inverted may change its polarity here, which the chains allow
proc chain_source {net} {
  global link_repeaters
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list inst $inst]
    }
    dict set link_repeaters [$inst getName] 1
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}

# previous element of every scan flop
set link_repeaters [dict create]
set previous [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  set source [chain_source [[$inst findITerm SI] getNet]]
  if {![llength $source]} {
    utl::error FLW 941 "scan flop [$inst getName] has no scan source"
  }
  dict set previous [$inst getName] $source
}

set window 64
set leaf_penalty [expr {15 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set lengths {}
set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
for {set port 32} {$port < 40} {incr port} {
  set out [$block findBTerm "scan_out\[$port\]"]

  # The pin that takes the chain's end: the port, or the input of the repeaters in front of it that serve
  # the port alone. A repeater that also drives logic stays on its flop, since the end of a chain may be a
  # functional output too (run 18e moved the APB bridge's fabric-up flag that way).
  set tail_net [$out getNet]
  set tail_pin [list bterm $out]
  while {1} {
    set driver [$tail_net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    if {[llength [$tail_net getITerms]] + [llength [$tail_net getBTerms]] != 2} {
      break
    }
    set tail_pin [list iterm [[$driver getInst] findITerm A]]
    set tail_net [[[$driver getInst] findITerm A] getNet]
  }
  set source [chain_source $tail_net]
  if {![llength $source] || [lindex $source 0] ne "inst"} {
    utl::error FLW 942 "scan_out\[$port\] is driven by no flop"
  }

  # the chain from its end back to a port or a latch
  set members {}
  set current [lindex $source 1]
  while {[string match SDF* [[$current getMaster] getName]]} {
    set members [linsert $members 0 $current]
    lassign [dict get $previous [$current getName]] kind item
    if {$kind eq "port"} {
      set head_net [$item getNet]
      break
    }
    set current $item
  }
  if {[string match DLL* [[$current getMaster] getName]]} {
    set head_net [[$current findITerm Q] getNet]
  } elseif {![string match SDF* [[$current getMaster] getName]]} {
    utl::error FLW 945 "scan chain $port reaches [$current getName], which is no scan flop or lockup latch"
  }
  if {![llength $members]} {
    utl::error FLW 943 "scan chain $port holds no flop"
  }

  # behind the lockup latch of chain 0, its pclk flops stay as they are
  set tree_flops $members

  # Each next flop is the cheapest of the next 64 in the placement order, by distance plus 15 um for a
  # change of leaf net. A flop passed over for 128 picks is taken next, so no link runs far back.
  set where [dict create]
  foreach flop $tree_flops {
    dict set where $flop [list {*}[$flop getLocation] [[[$flop findITerm CLK] getNet] getName]]
  }
  set remaining $tree_flops
  set order {}
  lassign [dict get $where [lindex $tree_flops 0]] here_x here_y here_leaf
  set waited 0
  while {[llength $remaining]} {
    set best 0
    if {$waited < 2 * $window} {
      set best_cost inf
      set limit [expr {min($window, [llength $remaining])}]
      for {set index 0} {$index < $limit} {incr index} {
        lassign [dict get $where [lindex $remaining $index]] x y leaf
        set cost [expr {abs($x - $here_x) + abs($y - $here_y) + ($leaf eq $here_leaf ? 0 : $leaf_penalty)}]
        if {$cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
    }
    set waited [expr {$best == 0 ? 0 : $waited + 1}]
    set flop [lindex $remaining $best]
    lappend order $flop
    set remaining [lreplace $remaining $best $best]
    lassign [dict get $where $flop] here_x here_y here_leaf
  }

  # links that cross from one leaf net to another, and the links' length, before and after
  foreach {list counter length} [list $tree_flops crossings_before length_before $order crossings_after length_after] {
    set last ""
    foreach flop $list {
      lassign [dict get $where $flop] x y leaf
      if {$last ne ""} {
        if {$leaf ne $last} {
          incr $counter
        }
        set $length [expr {[set $length] + abs($x - $last_x) + abs($y - $last_y)}]
      }
      lassign [list $leaf $x $y] last last_x last_y
    }
  }

  # stitch: each flop's scan input to the output of the one before, the end to the scan output
  set net $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  lassign $tail_pin kind pin
  $pin disconnect
  $pin connect $net
  lappend lengths [llength $members]
}

# repeaters of the old links left with no load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $link_repeaters] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
utl::info FLW 944 [format "scan chains ordered by leaf net: lengths %s, links across leaf nets %d before and %d after, %.0f um of links before and %.0f um after, %d repeaters removed" \
  $lengths $crossings_before $crossings_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}] $removed]
