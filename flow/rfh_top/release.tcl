# Buffers that repair puts on a stub register's net join the register's region, and legalizing would then
# pull them up to 400 um back into it: only the registers stay held there.
set released 0
foreach group [[ord::get_db_block] getGroups] {
  if {![string match stub_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    if {![[$inst getMaster] isSequential]} {
      $group removeInst $inst
      incr released
    }
  }
}
puts "release: $released buffers released from the stub regions"
