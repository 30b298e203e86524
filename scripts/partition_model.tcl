# ============================================================================
# partition_model.tcl : timing model of the synthesized partition
# ============================================================================

# Stands in for the placed partition's views, so that the top's constraints
# can be checked against real pins and arcs before the partition is laid out.
set libraries [split [string trim [read [open $::env(LIBRARIES)]]] \n]
foreach library $libraries {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# The model would count the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(SDC)

write_timing_model -library_name $::env(TOP)_synth -cell_name $::env(TOP) $::env(MODEL)
