# Revision B database of the top
#
# Revision B changes only the partitions, by metal-only respins, so the top's
# own cells, connections and wiring are revision A's. Its database is read
# from revision A's routed DEF onto the abstracts of the respun partitions
# (ADDITIONAL_LEFS, from the revision B views), and written as a database of
# its own, which sign-off's frozen check then compares with revision A's.

foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RSV_TOP_BASE_DEF)
set block [ord::get_db_block]
foreach name {rsv_slc rsv_sch} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1010 "top revision B: no abstract of $name"
  }
}
utl::info FLW 1011 "top revision B: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from [file tail $::env(RSV_TOP_BASE_DEF)]"
write_db $::env(RSV_TOP_REVB_ODB)
