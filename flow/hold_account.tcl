# ============================================================================
# hold_account.tcl : hold cells of a routed level by the pins they serve
# ============================================================================

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

proc area {inst} {
  set master [$inst getMaster]
  set dbu [$::block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_hold_cell {inst} {
  foreach pattern $::env(ACCOUNT_CELLS) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ---------------------------------------------------------------- endpoints
# The pins that a hold cell serves are found through the hold cells behind
# it. A cell that reaches a deskew macro counts there; one that reaches only
# scan inputs and scan ports counts as chain repair; the rest serve data pins.
proc served {inst} {
  set pins {}
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
          lappend pins port/[$bterm getName]
        }
        foreach sink [$net getITerms] {
          if {$sink eq $iterm} {
            continue
          }
          set load [$sink getInst]
          if {[is_hold_cell $load]} {
            lappend next $load
          } else {
            lappend pins [[$load getMaster] getName]/[[$sink getMTerm] getName]
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

set total 0.0
set account [dict create macro_pin {0 0.0} scan_chain {0 0.0} data_pin {0 0.0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    continue
  }
  set total [expr {$total + [area $inst]}]
  if {![is_hold_cell $inst]} {
    continue
  }
  set pins [served $inst]
  if {[lsearch -glob $pins "$::env(CTS_MACRO_CELL)/*"] >= 0} {
    set kind macro_pin
  } elseif {[llength $pins] > 0 && [llength [lsearch -all -inline -not -regexp $pins {/SI$|^port/scan_}]] == 0} {
    set kind scan_chain
  } else {
    set kind data_pin
  }
  lassign [dict get $account $kind] count sum
  dict set account $kind [list [incr count] [expr {$sum + [area $inst]}]]
}

set report [open $::env(HOLD_ACCOUNT_REPORT) w]
puts $report [format "%-12s %8s %10s %8s" pins cells area_um2 share]
set cells 0
set sum 0.0
dict for {kind entry} $account {
  lassign $entry count kind_area
  puts $report [format "%-12s %8d %10.2f %7.2f%%" $kind $count $kind_area [expr {100.0 * $kind_area / $total}]]
  incr cells $count
  set sum [expr {$sum + $kind_area}]
}
puts $report [format "%-12s %8d %10.2f %7.2f%%" total $cells $sum [expr {100.0 * $sum / $total}]]
puts $report [format "%-12s %8s %10.2f" cell_area "" $total]
close $report
