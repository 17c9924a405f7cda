# abstract of a placed partition: LEF, or the Liberty timing model of one corner
if {[info exists ::env(LIBS)]} {
  foreach library $::env(LIBS) {
    read_liberty $library
  }
}
read_db $::env(ODB)
set design [[ord::get_db_block] getName]

if {![info exists ::env(CORNER_NAME)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  exit
}

# one corner a session, so that the model carries that corner's clock-to-output alone
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$::env(CORNER_NAME) $::env(OUT)
