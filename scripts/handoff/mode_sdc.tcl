# One mode's constraints as the timer holds them on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
foreach name $::env(HANDOFF_MODE_VARS) {
  set ::$name $::env($name)
}
foreach sdc $::env(HANDOFF_SDC_FILES) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
