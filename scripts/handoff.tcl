# hand-off views of one routed level at one corner: parasitics and the Liberty model, or the constraints
# of one mode as timed with those parasitics
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
set design [[ord::get_db_block] getName]
set out $::env(OUT)
# not named corner, which the top's constraints set for their own use
set view_corner $::env(CORNER_NAME)
set spef $out/${design}_$view_corner.spef

# constraints of one mode, resolved at this corner: clock latencies and port budgets as numbers
if {[info exists ::env(MODE)]} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $out/${design}.$::env(MODE).$view_corner.sdc
  exit
}

# one corner a session, so that the model carries this corner's delays alone
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# The model is written from the functional constraints with set_driving_cell taken out, since the
# driver's delay would otherwise enter every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$view_corner $out/${design}_$view_corner.lib
