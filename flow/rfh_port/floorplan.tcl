# outline of the partition: a 2:1 core at the target utilization
set block [ord::get_db_block]
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The outline follows the placed cell area (scan flops, taps and repair buffers included), not the
# synthesized one, so that the placed design sits at the target utilization. It is estimated from the
# synthesized area by the ratio that placement showed, so that the outline follows changes of the RTL.
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set basis [expr {$synth_area * $::env(PLACED_AREA_FACTOR)}]
set basis_name "estimated placed cell area ($::env(PLACED_AREA_FACTOR) x synthesized)"
set core_area [expr {$basis / $utilization}]
set rows [expr {int(ceil(sqrt($core_area / 2.0) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil(2.0 * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

# the margin keeps pins and the top's channel clear of the rows; twice as wide in x keeps the die 2:1
set margin_y [expr {$::env(CORE_MARGIN_ROWS) * $row_height}]
set margin_x [expr {2.0 * $margin_y}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

puts "outline: synthesized cell area [format %.1f $synth_area] um2"
puts "outline: $basis_name [format %.1f $basis] um2 / $utilization = [format %.1f $core_area] um2"
puts "outline: core height sqrt([format %.1f $core_area] / 2) rounded up to $rows rows of $row_height um = [format %.3f $core_height] um"
puts "outline: core width 2 x height rounded up to $sites sites of $site_width um = [format %.3f $core_width] um"
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, margin [format %.3f $margin_x] um in x and [format %.3f $margin_y] um in y"
puts "outline: [format %.1f [expr {100.0 * $basis / ($core_width * $core_height)}]]% utilization of the core by the $basis_name"

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
