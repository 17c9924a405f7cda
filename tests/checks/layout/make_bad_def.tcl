# Writes a bad copy of a partition DEF for the layout check: three cells in five moved to SLVT, and a
# buffer named as hold repair names its cells in front of every scan flop's D pin.
# Usage: make check-layout-bad (DEF and OUT in the environment).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(DEF)
set db [ord::get_db]
set block [ord::get_db_block]

# threshold swap
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    continue
  }
  if {[incr count] % 5 < 3} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
  }
}

# hold buffers
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm D]
  set net [$pin getNet]
  set hold [odb::dbInst_create $block $buffer hold_bad_$count]
  set held [odb::dbNet_create $block hold_bad_net_$count]
  $pin disconnect
  $pin connect $held
  [$hold findITerm A] connect $net
  [$hold findITerm Y] connect $held
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
  incr count
}
puts "bad def: $count hold buffers added"
write_def $::env(OUT)
