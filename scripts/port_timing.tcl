# ============================================================================
# port_timing.tcl : worst slack by clock and port group
# ============================================================================

# ---------------------------------------------------------------- design
foreach lib $::env(PORT_TIMING_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(PORT_TIMING_DB)] && $::env(PORT_TIMING_DB) ne ""} {
  read_db $::env(PORT_TIMING_DB)
} else {
  # OpenROAD links a netlist only over a technology, which OpenSTA has no use for.
  if {[info exists ::env(PORT_TIMING_LEFS)]} {
    foreach lef $::env(PORT_TIMING_LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::env(PORT_TIMING_NETLIST)
  link_design $::env(PORT_TIMING_TOP)
}
read_spef $::env(PORT_TIMING_SPEF)

# ---------------------------------------------------------------- constraints
# The SDC's loads come after the parasitics, so these are read again to
# time the output ports with their loads.
set ::clock_tree_built 1
read_sdc $::env(PORT_TIMING_SDC)
read_spef $::env(PORT_TIMING_SPEF)

source [file join [file dirname [info script]] annotation.tcl]
lassign [missing_parasitics] unannotated partial
set report [open $::env(PORT_TIMING_REPORT) w]
puts $report "annotation unannotated_drivers $unannotated"
puts $report "annotation partially_annotated_drivers $partial"

# ---------------------------------------------------------------- worst slack
# One line a group and check, with the worst slack in ps and its endpoint,
# or none where no constrained path is found.
proc worst {group check paths} {
  set slack ""
  set endpoint "-"
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    puts $::report [format "slack %-28s %-5s none -" $group $check]
  } else {
    puts $::report [format "slack %-28s %-5s %.3f %s" $group $check $slack $endpoint]
  }
}

set checks {setup max hold min}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {check delay} $checks {
    worst clock.$name $check [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
  }
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
dict for {check delay} $checks {
  worst inputs $check [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1]
  worst outputs $check [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1]
}

# ---------------------------------------------------------------- port groups
# A group is a bus, or a port that is not part of one.
set groups [dict create]
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  regsub {\[\d+\]$} $name {} bus
  set direction [expr {$port in $inputs ? "in" : "out"}]
  dict lappend groups "$direction.$bus" $port
}
dict for {group ports} $groups {
  set side [expr {[string match in.* $group] ? "-from" : "-to"}]
  dict for {check delay} $checks {
    worst $group $check [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
  }
}
close $report
