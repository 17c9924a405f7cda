# scan swap: every functional flop becomes its scan twin (DFFHQNxN to SDFHxN, same threshold)
# scan_replace crashes on this kit, so the swap is done on the database. Synchronizer flops have an
# asynchronous reset, which no scan flop has, so they stay and are left out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $name -> edge size flavor]} {
    if {[string match DFFASR* $name]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no scan twin for $name"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "scan swap: $swapped flops to scan flops, $kept synchronizer flops kept"
