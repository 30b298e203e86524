# ============================================================================
# detail_place.tcl : repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------- port buffers
# Each switching port gets a buffer of its own beside its pin. The port net
# is kept out of later repair, which would otherwise hang hold cells on it
# beside the buffer. Hold repair may still turn the buffer into a delay cell,
# which stays a buffer, because a buffer held as it is left shift-mode hold
# misses of up to 12.3 ps at the synchronizers behind clr_toggle.
if {$::env(PLACE_PORT_BUFFER) ne ""} {
  set port_buffers 0
  foreach bterm [unbuffered_ports] {
    set net [$bterm getNet]
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 1])}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(PLACE_PORT_BUFFER) \
      -net [sta::db_net_to_sta $net] -location [list [microns $x] [microns $y]] \
      -buffer_name port_$name -net_name port_$name]]

    # An output whose driver also feeds logic inside keeps that logic on the
    # driver's side, so the port is left with its buffer alone.
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inside [[$buffer findITerm A] getNet]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $inside
        }
      }
    }
    incr port_buffers
  }
  puts "port buffers: $port_buffers inserted"
  set unbuffered [unbuffered_ports]
  if {[llength $unbuffered] > 0} {
    error "[llength $unbuffered] ports still have no buffer: [lmap bterm [lrange $unbuffered 0 9] {$bterm getName}]"
  }
  foreach bterm [$block getBTerms] {
    set skip [expr {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL"}]
    foreach pattern $::env(PLACE_PORTS_UNBUFFERED) {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      [$bterm getNet] setDoNotTouch 1
    }
  }
}

# ---------------------------------------------------------------- repair
# The functional mode holds scan_en and test_mode by case analysis, and
# repair leaves the nets of such ports with all their loads, which broke the
# slew limit at the scan enables. The case is lifted for this repair on the
# ports that PLACE_CASE_LIFTED names, so that each gets a buffer tree.
estimate_parasitics -placement
foreach port $::env(PLACE_CASE_LIFTED) {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $::env(PLACE_CASE_LIFTED) {
  set_case_analysis 0 [get_ports $port]
}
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
