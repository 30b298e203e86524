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
# The pins that a hold cell serves are the register, macro and port pins
# reached through the logic behind it, up to a few cells deep. A cell that
# reaches a deskew macro counts there; one that reaches only scan inputs and
# scan ports counts as chain repair; the rest serve data pins.
proc served {inst} {
  set pins {}
  set seen [dict create]
  set frontier [list $inst]
  for {set depth 0} {$depth < $::env(ACCOUNT_DEPTH) && [llength $frontier] > 0} {incr depth} {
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
          set master [$load getMaster]
          if {[$master isBlock] || [$master isSequential]} {
            lappend pins [$master getName]/[[$sink getMTerm] getName]
          } elseif {![dict exists $seen [$load getName]]} {
            dict set seen [$load getName] 1
            lappend next $load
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
