# ============================================================================
# views.tcl : abstract and timing view of the routed partition
# ============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)

# The constraints' driving cells are dropped, because the model would count
# the clock port's driver into every arc. The clocks are propagated through
# the built trees, so that the model carries their insertion.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
# The constraints hold scan_en low, which holds every scan output at its
# segment's end gate. The view is written with scan_en free, so that it keeps
# the arcs to and from the scan ports that the top times in both modes.
unset_case_analysis [get_ports scan_en]
# The asynchronous inputs keep their hold checks in the view. The top's
# functional constraints drop them again with its own crossing exceptions,
# and in shift mode they are paths on the test clock that the top repairs.
if {$::env(VIEW_HOLD_INPUTS) ne ""} {
  unset_path_exceptions -hold -from [get_ports $::env(VIEW_HOLD_INPUTS)]
}

set name $::env(LAYOUT_LEVEL)
set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
