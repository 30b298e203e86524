# ============================================================================
# views.tcl : abstract and timing view of a placed partition
# ============================================================================

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output.
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The constraints' driving cells are dropped, because the model would count
# the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set name $::env(LAYOUT_LEVEL)
set corner $::env(VIEW_CORNER)
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
