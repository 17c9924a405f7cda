# The legalizer keeps every cell outside a group out of all regions, whatever the region's type, and so
# packed the edge logic into the gaps between partitions while the stub strips stood two thirds empty.
# Global placement has put each stub register inside its box, so the regions are deleted here and the
# strips' free rows are open to the rest of the logic. Legalizing can then push a register a little out of
# its box, so the placed check's distances are the ones to read.
set block [ord::get_db_block]
set held 0
foreach group [$block getGroups] {
  if {![string match stub_* [$group getName]]} continue
  incr held [llength [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
set regions 0
foreach region [$block getRegions] {
  if {![string match stub_* [$region getName]]} continue
  odb::dbRegion_destroy $region
  incr regions
}
puts "open stubs: $regions stub regions taken off, $held registers placed inside them"
