# ============================================================================
# layout_figures.tcl : clock trees, Vt mix and hold account of a level
# ============================================================================

set level  $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set report [open $::env(FIGURES_REPORT) w]

foreach lib $::env(FIGURES_LIBS) {
  read_liberty $lib
}
read_db $::env(FIGURES_DB)
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)

source [file join [file dirname [info script]] annotation.tcl]
lassign [missing_parasitics] unannotated partial
puts $report "FIGURE layout.$level.$corner.unannotated_drivers $unannotated"
puts $report "FIGURE layout.$level.$corner.partially_annotated_drivers $partial"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# A register's arrival is taken midway between early and late, as the port
# budgets take it.
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# ---------------------------------------------------------------- clock trees
# Skew is the spread of the registers' arrivals and insertion the latest
# arrival, from the clock pin of the level. Macros, partitions and clock
# gates are no tree sinks. A clock has no built tree, which fails, where its
# registers all see the same arrival, or where over a quarter of them hang
# on the clock pin's own net, which wire delay alone can spread.
foreach name $::env(FIGURES_TREE_CLOCKS) {
  set arrivals {}
  set insertion 0.0
  set root_nets {}
  foreach source [get_property [get_clocks $name] sources] {
    foreach net [get_nets -quiet -of_objects $source] {
      lappend root_nets [get_full_name $net]
    }
  }
  set on_root 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match $::env(FIGURES_CLOCK_GATES) [$master getName]]} {
      continue
    }
    lappend arrivals [arrival $pin]
    set insertion [expr {max($insertion, [get_property $pin arrival_max_rise])}]
    if {[get_full_name [get_nets -of_objects $pin]] in $root_nets} {
      incr on_root
    }
  }
  if {[llength $arrivals] == 0} {
    error "$name clocks no register"
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$insertion <= 0.0 || $skew <= 0.0 || 4 * $on_root > [llength $arrivals]} {
    error "$name has no built tree: insertion $insertion ps, skew $skew ps, $on_root of [llength $arrivals] registers on the clock pin's net"
  }
  puts $report "FIGURE layout.$level.$corner.$name.sinks [llength $arrivals]"
  puts $report [format "FIGURE layout.%s.%s.%s.skew %.1f ps" $level $corner $name $skew]
  puts $report [format "FIGURE layout.%s.%s.%s.insertion %.1f ps" $level $corner $name $insertion]
}

# ---------------------------------------------------------------- balance at partition pins
# The spread of one clock's arrival at the clock pins of every partition.
foreach name $::env(FIGURES_BALANCE_CLOCKS) {
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FIGURES_PARTITION)} {
      continue
    }
    lappend arrivals [arrival [get_pins [$inst getName]/$name]]
  }
  if {[llength $arrivals] == 0} {
    error "no $::env(FIGURES_PARTITION) pin $name"
  }
  puts $report "FIGURE layout.$level.$corner.$name.partition_pins [llength $arrivals]"
  puts $report [format "FIGURE layout.%s.%s.%s.balance %.1f ps" $level $corner $name \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

# The Vt mix and the hold account do not change with the corner, so only
# one session of a level reports them.
if {!$::env(FIGURES_ACCOUNT)} {
  close $report
  exit
}

# ---------------------------------------------------------------- threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {![is_cell $inst]} {
    continue
  }
  incr cells
  if {[string match $::env(FIGURES_SLVT_CELLS) [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts $report "FIGURE layout.$level.cells $cells"
puts $report "FIGURE layout.$level.slvt_cells $slvt"
puts $report [format "FIGURE layout.%s.slvt_share %.2f %%" $level [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------- hold account
source [file join [file dirname [info script]] hold_account.tcl]

close $report
