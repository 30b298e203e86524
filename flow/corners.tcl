# ============================================================================
# corners.tcl : corners and both modes for the stages after the tree
# ============================================================================

# ---------------------------------------------------------------- libraries
define_corners {*}$::env(LAYOUT_CORNERS)
foreach corner $::env(LAYOUT_CORNERS) {
  foreach lib $::env(LAYOUT_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# ---------------------------------------------------------------- design
# The loader reads no library of its own here. Every stage that reads this
# file comes after the tree, so the clocks are propagated from the start.
set ::env(LAYOUT_LIBS) {}
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ---------------------------------------------------------------- modes
# The loader's constraints went into the session's default mode, which the
# first named mode replaces. The shift mode gets scenes of its own at every
# corner. Each mode's constraints are read again once its scenes exist and
# the wires are estimated, because the port budgets follow the mean clock
# arrival.
proc read_modes {} {
  read_sdc -mode func $::env(LAYOUT_SDC)
  if {![info exists ::shift_scenes]} {
    read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
    foreach corner $::env(LAYOUT_CORNERS) {
      define_scene shift_$corner -mode shift -liberty $::env(LAYOUT_LIBS_$corner)
    }
    set ::shift_scenes 1
  }
  read_sdc -mode shift $::env(LAYOUT_SHIFT_SDC)
  set_mode shift
  skip_hold_ends shift
  set_mode func
  skip_hold_ends func
}

# Hold ends that no delay cell can meet in the rows that the floorplan
# leaves them are kept out of repair, so that no buffers go to a partial
# fix: inputs in the functional mode, outputs in both. Sign-off still times
# them.
proc skip_hold_ends {mode} {
  if {$mode eq "func"} {
    foreach pattern $::env(HOLD_SKIP_FROM) {
      set_false_path -hold -from [get_ports $pattern]
    }
  }
  foreach pattern $::env(HOLD_SKIP_TO) {
    set_false_path -hold -to [get_ports $pattern]
  }
}
