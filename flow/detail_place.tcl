# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
}

# ---------------------------------------------------------------- legalize
detailed_placement
improve_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are on no net"
}

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/reports.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(LAYOUT_DIR)/reports/congestion.rpt

write_stage
