# chains first, so that the setup repair that follows already sees the scan links
source $::env(HOOKS)/scan_stitch.tcl
source $::env(HOOKS)/repair.tcl
