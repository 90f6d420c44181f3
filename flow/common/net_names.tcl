# Net names that equal an instance name

# The scan-enable tree names each buffer and its output net alike, which a
# Verilog netlist cannot hold, so before the final database and netlist are
# written those nets get a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
    incr renamed
  }
}
utl::info FLW 970 "$renamed nets renamed apart from their drivers"
