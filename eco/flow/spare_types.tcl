# Spare masters of a routed database, with their count in one group

read_db $::env(RSV_ECO_BASE_ODB)
set per_group [dict create]
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    lappend groups $group
    if {$group == 0} {
      dict incr per_group [[$inst getMaster] getName]
    }
  }
}
if {[dict size $per_group] == 0} {
  utl::error FLW 981 "no spare_0_* instances in $::env(RSV_ECO_BASE_ODB)"
}
set out [open $::env(RSV_ECO_SPARE_TYPES) w]
dict for {master count} $per_group {
  puts $out "$master $count"
}
close $out
utl::info FLW 980 "[llength [lsort -unique $groups]] spare groups, each with $per_group"
