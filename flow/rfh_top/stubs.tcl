# The registers of the port stub on one partition pin: the register that drives a hub_ input, or those that
# capture a hub_ output, through buffers and inverters and at most gates other gates.
proc stub_registers_of {iterm {gates_allowed 1}} {
  set found {}
  if {[$iterm getNet] eq "NULL"} {
    return {}
  }
  set capture [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
  set queue [list [list [$iterm getNet] 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gates steps
    if {[dict exists $seen [$net getId]] || $steps > 8} continue
    dict set seen [$net getId] 1
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set inst [$other getInst]
      set master [$inst getMaster]
      set direction [[$other getMTerm] getIoType]
      if {[$master isBlock] || $direction eq ($capture ? "OUTPUT" : "INPUT")} continue
      if {[$master isSequential]} {
        if {![regexp {^(CLK|SE|SI|RESET|SET)} [[$other getMTerm] getName]]} {
          lappend found $inst
        }
        continue
      }
      set repeater [regexp {^(BUF|INV|HB)} [$master getName]]
      if {!$repeater && ($gates >= $gates_allowed || !$capture)} continue
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} continue
        if {[[$pin getMTerm] getIoType] eq ($capture ? "OUTPUT" : "INPUT")} {
          lappend queue [list [$pin getNet] [expr {$gates + !$repeater}] [expr {$steps + 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
