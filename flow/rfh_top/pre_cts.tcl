# The tree builder would put the SRAMs on the partitions' macro tree, far from the registers that drive
# them. Their clock pins leave the net here and are hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 931 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 932 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net before the tree"
