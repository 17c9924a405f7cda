# Scan chains ordered again after the tree, each chain keeping its flops, ports and lockup latch. The
# stitch after global placement follows location alone, so consecutive flops often hang on different
# gated branches, and in run 18 the hold repair after the tree ran out of buffers on some 5,000 such links.
# Here the flops of each leaf net of the tree follow one another, and the leaf groups follow the chain's
# loop, so that only the step from one group to the next crosses the tree.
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

set lengths {}
set crossings_before 0
set crossings_after 0
for {set port 32} {$port < 40} {incr port} {
  set out [$block findBTerm "scan_out\[$port\]"]

  # the pin that takes the chain's end: the port, or the input of the repeaters in front of it
  set tail_net [$out getNet]
  set tail_pin [list bterm $out]
  while {1} {
    set driver [$tail_net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set tail_pin [list iterm [[$driver getInst] findITerm A]]
    set tail_net [[$driver getInst] findITerm A]
    set tail_net [$tail_net getNet]
  }
  if {$driver eq "NULL"} {
    utl::error FLW 942 "scan_out\[$port\] has no driver"
  }

  # the chain from its end back to a port or a latch
  set members {}
  set current [$driver getInst]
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

  # leaf groups, each at the middle of its flops
  set groups [dict create]
  foreach flop $tree_flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend keyed [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $group]
  }

  # east through the upper half of the chain's band, west through the lower half
  set by_y [lsort -integer -index 1 $keyed]
  set half [expr {[llength $by_y] / 2}]
  set west [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 0 [lrange $by_y $half end]]
  set order {}
  foreach item $east {
    set placed [lmap flop [lindex $item 2] { list [lindex [$flop getLocation] 0] $flop }]
    lappend order {*}[lmap pair [lsort -integer -index 0 $placed] { lindex $pair 1 }]
  }
  foreach item $west {
    set placed [lmap flop [lindex $item 2] { list [lindex [$flop getLocation] 0] $flop }]
    lappend order {*}[lmap pair [lsort -integer -decreasing -index 0 $placed] { lindex $pair 1 }]
  }

  # links that cross from one leaf net to another, before and after
  foreach {list counter} [list $tree_flops crossings_before $order crossings_after] {
    set last ""
    foreach flop $list {
      set leaf [[[$flop findITerm CLK] getNet] getName]
      if {$last ne "" && $leaf ne $last} {
        incr $counter
      }
      set last $leaf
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
utl::info FLW 944 "scan chains ordered by leaf net: lengths $lengths, links across leaf nets $crossings_before before and $crossings_after after, $removed repeaters removed"
