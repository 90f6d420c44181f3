# Generic gate netlist of one partition, for the respin's cone comparison

yosys -import

# Cell views for the kit's clock gate and the SRAM, read as black boxes.
foreach liberty $::env(RSV_ECO_BLACKBOX_LIBS) {
  read_liberty -lib -overwrite $liberty
}

# Same front end and register naming as the flow's synthesis, so that
# register names here match the instance names in the routed database.
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $::env(RSV_ECO_TOP) {*}$::env(RSV_ECO_FILES)
setattr -unset init
hierarchy -check -top $::env(RSV_ECO_TOP)
synth -flatten -top $::env(RSV_ECO_TOP) -run :fine
synth -top $::env(RSV_ECO_TOP) -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Enables and synchronous resets go into the D logic, as in the routed
# database where every flop is a plain scan flop.
dffunmap
opt_clean -purge
write_json $::env(RSV_ECO_JSON)
