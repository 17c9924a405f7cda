# the platform's wire values, with clock wires priced as routed on M5
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
