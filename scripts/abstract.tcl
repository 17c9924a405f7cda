# abstract of a routed partition: LEF, or the Liberty timing model of one corner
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

# a placed partition has no wires to extract, so its view for early checks times ideal clocks and no wire load
if {![info exists ::env(PLACED)]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(OUT)].spef
  write_spef $spef
  set_propagated_clock [all_clocks]
  read_spef $spef
}
write_timing_model -library_name ${design}_$::env(CORNER_NAME) $::env(OUT)
