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

# The partitions' shift-clock gates leave the root net too: each is joined after the tree to the net that
# drives its partition's clk_fab pin, so that the partition's two clock pins arrive together in shift mode.
set ::shift_clock_gates {}
for {set k 0} {$k < 8} {incr k} {
  set pin [[[ord::get_db_block] findInst u_port$k] findITerm scan_clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 937 "u_port$k/scan_clk is not driven by its shift-clock gate"
  }
  set gate [$driver getInst]
  [$gate findITerm CLK] disconnect
  lappend ::shift_clock_gates [list $k [$gate getName]]
}
utl::info FLW 938 "[llength $::shift_clock_gates] shift-clock gates taken off the clock net before the tree"

# the root multiplexer of clk_fab at the centre of its loads, and clock gates whose registers lie far apart
# with a copy beside each group of them
source $::env(HOOKS)/clock_root.tcl
source $::env(HOOKS)/gate_split.tcl
