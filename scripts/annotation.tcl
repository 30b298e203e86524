# ============================================================================
# annotation.tcl : drivers that the parasitics leave out
# ============================================================================

# Returns the drivers without parasitics whose net has a load, and the
# partially annotated drivers. Unloaded drivers are left out, because the
# unused outputs of adders carry no wire.
proc missing_parasitics {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    error "unread parasitic annotation report"
  }
  set unannotated 0
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (.*) drivers} $line - section]} {
      continue
    }
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line - name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver $name is not in the design"
    }
    set pins [$pin connected_pin_iterator]
    set loaded 0
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        set loaded 1
      }
    }
    $pins finish
    incr unannotated $loaded
  }
  return [list $unannotated $partial]
}
