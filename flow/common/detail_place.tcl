# After detailed placement: every cell on its rails

foreach net {VDD VSS} {
  check_power_grid -net $net
}
