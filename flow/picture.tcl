# ============================================================================
# picture.tcl : layout picture of a placed or routed stage
# ============================================================================

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)

# The picture leaves out the grid below its top layer, which would hide the
# cells; the display controls need the graphical mode, so the wires are
# taken out of this session's copy instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne $::env(PICTURE_GRID_LAYER)} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
