# the router's own settings, which the database keeps for every later stage
if {[info exists ::env(ROUTER_SETUP)]} {
  source $::env(ROUTER_SETUP)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_urx [expr {[$die xMax] / double($dbu)}]
set die_ury [expr {[$die yMax] / double($dbu)}]

proc instances_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# partitions: u_port0..3 north in R0, u_port4..7 south mirrored, so that every hub_ edge faces the spine
set ports [instances_of rfh_port]
if {[llength $ports] != 8} {
  error "floorplan: expected 8 rfh_port instances, found [llength $ports]"
}
set port_master [[lindex $ports 0] getMaster]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set channel $::env(FLOOR_CHANNEL)

foreach inst $ports {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$core_llx + $column * ($port_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_ury - $port_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# spine between the two rows
set spine_lly [expr {$core_lly + $port_height}]
set spine_ury [expr {$core_ury - $port_height}]
# Stacked SRAMs keep a gap: abutted, the upper bank's lowest M4 pin stood too near the lower bank's
# obstruction, and run 6 ended detailed routing with 11 such spacing faults at the seams. The gaps keep
# every bank on the 2.16 um grid.
set data_gap 1.2
# Tag banks draw 4 mW each at sign-off. Packed at 6.48 um, the middle ones lay about 20 um from the nearest
# VSS bumps, and the column dropped 6.37% of the supply on VSS in run 14. At 10.8 um the stack spans the band
# and crosses both VSS bump rows beside it.
set tag_pitch 10.8
set data_height [microns [[[lindex [instances_of fakeram_256x64] 0] getMaster] getHeight]]
set band_height [expr {2 * $data_height + $data_gap}]
set band_lly [expr {$spine_lly + ($spine_ury - $spine_lly - $band_height) / 2}]
# SRAMs stand on a 2.16 um grid, where rows (0.27) and M4 tracks (0.048) meet, so that their pins lie on tracks
set band_lly [expr {round($band_lly / 2.16) * 2.16}]

# Every SRAM keeps R0 with its pins on the left edge, so each of the nine columns has a logic channel to
# its west. From the east: the AXI manager's zone, the payload buffer, then the header cache with the tag
# column between the second and third data columns. The APB bridge, the frame table and the watermarks
# keep 80 um in the west; the rest of the width is shared by the channels, which carry the SRAM pins and
# the 256-bit payload buses.
set axi_zone 20.0
set west_zone 80.0

set payload [instances_of fakeram_256x128]
set data [instances_of fakeram_256x64]
set tags [instances_of fakeram7_64x28]
if {[llength $payload] != 4 || [llength $data] != 8 || [llength $tags] != 8} {
  error "floorplan: expected 4, 8 and 8 SRAMs, found [llength $payload], [llength $data] and [llength $tags]"
}
set sram_width 0.0
foreach inst [concat [lrange $payload 0 3] [lrange $data 0 3] [lindex $tags 0]] {
  set sram_width [expr {$sram_width + [microns [[$inst getMaster] getWidth]]}]
}
set logic_channel [expr {floor(($core_urx - $core_llx - $axi_zone - $west_zone - $sram_width) / 9 / 0.054) * 0.054}]

set x [expr {$core_urx - $axi_zone}]
foreach inst [lreverse $payload] {
  set x [expr {$x - [microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location [list $x $band_lly] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x - $logic_channel}]
}

proc place_data_column {pair x band_lly gap} {
  # the lower-numbered bank on top
  set height [microns [[[lindex $pair 0] getMaster] getHeight]]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x [expr {$band_lly + $height + $gap}]] -orientation R0
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $x $band_lly] -orientation R0
  foreach inst $pair { $inst setPlacementStatus FIRM }
}

set data_width [microns [[[lindex $data 0] getMaster] getWidth]]
foreach column {3 2} {
  set x [expr {$x - $data_width}]
  place_data_column [lrange $data [expr {2 * $column}] [expr {2 * $column + 1}]] $x $band_lly $data_gap
  set x [expr {$x - $logic_channel}]
}

# tag banks in one stack, centred on the band, bank 0 on top
set tag_width [microns [[[lindex $tags 0] getMaster] getWidth]]
set tag_height [microns [[[lindex $tags 0] getMaster] getHeight]]
set x [expr {$x - $tag_width}]
set stack [expr {([llength $tags] - 1) * $tag_pitch + $tag_height}]
set y [expr {$band_lly + ($band_height + $stack) / 2 - $tag_height}]
set y [expr {round($y / 2.16) * 2.16}]
foreach inst $tags {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - $tag_pitch}]
}
set x [expr {$x - $logic_channel}]

foreach column {1 0} {
  set x [expr {$x - $data_width}]
  place_data_column [lrange $data [expr {2 * $column}] [expr {2 * $column + 1}]] $x $band_lly $data_gap
  set x [expr {$x - $logic_channel}]
}
puts "floorplan: logic channels [format %.2f $logic_channel] um, west zone [format %.1f [expr {$x + $logic_channel - $core_llx}]] um with the first channel, band at y [format %.2f $band_lly]"

# pins

proc partition_pin_of {bterm} {
  # the partition pin that a port reaches, through port buffers if any
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "rfh_port"} {
        return $iterm
      }
      if {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && ![[$other getNet] getSigType] in {POWER GROUND}} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return "NULL"
}

proc spread_pins {names edge from to layer} {
  # evenly over [from, to] along a west or east edge
  global die_urx
  set count [llength $names]
  set step [expr {($to - $from) / max(1, $count)}]
  set x [expr {$edge eq "west" ? 0.0 : $die_urx}]
  set index 0
  foreach name $names {
    set y [expr {$from + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set core_names {}
set west_names {}
set east_names {}
set fabric_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(core\d|clk_dec\d|rst_dec\d)} $name]} {
    lappend core_names $name
  } elseif {[regexp {^(axi_|cmp_)} $name]} {
    lappend east_names $name
  } elseif {[regexp {^(apb_|pclk$|presetn$|scan_)} $name]} {
    lappend west_names $name
  } elseif {$name in {clk_fab rst_fab_n}} {
    lappend fabric_names $name
  } else {
    error "floorplan: no edge for port $name"
  }
}

# core ports straight over the partition pin that they reach
foreach name $core_names {
  set bterm [$block findBTerm $name]
  set iterm [partition_pin_of $bterm]
  if {$iterm eq "NULL"} {
    error "floorplan: $name reaches no partition pin"
  }
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[microns [$box yMin]] > $spine_ury ? $die_ury : 0.0}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
}

# apb, pclk, presetn and scan on the west edge, axi and completions on the east edge, over the spine
spread_pins [lsort -dictionary $west_names] west [expr {$spine_lly + 2}] [expr {$spine_ury - 2}] M4
spread_pins [lsort -dictionary $east_names] east [expr {$spine_lly + 2}] [expr {$spine_ury - 2}] M4

# clk_fab and rst_fab_n come down the middle channel, at the centre of the tree that feeds the top and all partitions
set middle [expr {$core_llx + 2 * $port_width + 1.5 * $channel}]
place_pin -pin_name clk_fab -layer M5 -location [list [expr {$middle - 0.48}] $die_ury] -force_to_die_boundary
place_pin -pin_name rst_fab_n -layer M5 -location [list [expr {$middle + 0.48}] $die_ury] -force_to_die_boundary

# port stubs

# Every register on a hub_ pin is held in a region box of 8 um along the partition edge and 10 um into the
# spine through global placement, so that it lies within 20 um of its pin, whatever pulls it along the spine.
set bin_width 8.0
set strip_depth 10.0

source $::env(HOOKS)/stubs.tcl

set stub_count 0
set bin_groups [dict create]
foreach inst $ports {
  regexp {(\d+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set llx [microns [$box xMin]]
  set urx [microns [$box xMax]]
  if {$index < 4} {
    set y1 [microns [$box yMin]]
    set y0 [expr {$y1 - $strip_depth}]
  } else {
    set y0 [microns [$box yMax]]
    set y1 [expr {$y0 + $strip_depth}]
  }
  # the last bin takes the rest of the edge, since a sliver of it would hold no flop
  set bins [expr {max(1, int(floor(($urx - $llx) / $bin_width)))}]
  set groups {}
  for {set bin 0} {$bin < $bins} {incr bin} {
    set name "stub_port${index}_$bin"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    set x0 [expr {$llx + $bin * $bin_width}]
    set x1 [expr {$bin == $bins - 1 ? $urx : $x0 + $bin_width}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend groups [odb::dbGroup_create $region $name]
  }
  dict set bin_groups $index $groups
}

# Registers joined to a pin by wire alone come first, so that one reached through a gate of another
# port's logic stays with its own port.
foreach gates_allowed {0 1} {
  foreach inst $ports {
    regexp {(\d+)$} [$inst getName] -> index
    set groups [dict get $bin_groups $index]
    set llx [microns [[$inst getBBox] xMin]]
    foreach iterm [$inst getITerms] {
      if {![string match hub_* [[$iterm getMTerm] getName]]} continue
      set pin_box [$iterm getBBox]
      set bin [expr {min([llength $groups] - 1, int(([microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] - $llx) / $bin_width))}]
      foreach register [stub_registers_of $iterm $gates_allowed] {
        if {[$register getGroup] ne "NULL"} continue
        [lindex $groups $bin] addInst $register
        incr stub_count
      }
    }
  }
}
puts "floorplan: $stub_count stub registers held near their partition pins"
