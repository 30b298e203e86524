# ============================================================================
# pdn.tcl : supply nets, power grid and block connections
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core -voltage_domains Core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $::env(PDN_STRAPS) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_core_ring
}

# Via arrays between the upper straps get an explicit cut pitch, because
# the default arrays break the via spacing rules above M6.
foreach connect $::env(PDN_CONNECTS) {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# ---------------------------------------------------------------- block grids
# The top's straps pass over both kinds of block. The partition joins them
# from its own top straps, the deskew macros from their rails on M4.
set stack_cell $::env(FLOORPLAN_STACK_CELL)
if {$stack_cell ne ""} {
  define_pdn_grid -name partition -macro -cells $stack_cell -voltage_domains Core
  add_pdn_connect -grid partition -layers $::env(PDN_PARTITION_LAYERS) \
    -cut_pitch $::env(PDN_PARTITION_CUT_PITCH)

  define_pdn_grid -name deskew -macro -cells $::env(FLOORPLAN_MACRO_CELL) -voltage_domains Core \
    -halo $::env(FLOORPLAN_HALO)
  add_pdn_connect -grid deskew -layers {M4 M5}
}

pdngen

write_stage
