# shift constraints for the repairs after the tree
source $::env(FLOW_ROOT)/constraints/rfh_top.shift.sdc
