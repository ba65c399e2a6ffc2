# Compares each register's clock branch in two databases of one build, the flow's own check of
# the tree stage run on stored databases: openroad -exit scripts/clock_branches.tcl with BEFORE and
# AFTER naming the databases (for example build/rse/place.odb and build/rse/cts.odb).
source flow/common.tcl
proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set list [file join [file dirname $::env(AFTER)] register_branches.check.txt]
write_register_branches [load_block $::env(BEFORE)] $list
check_register_branches [load_block $::env(AFTER)] $list
file delete $list
