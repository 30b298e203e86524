# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set figure "flat.$mode.$corner"
set report [open $::env(FLAT_REPORT) w]

# ---------------------------------------------------------------- design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design -hier $::env(FLAT_TOP)

# Linking uniquifies the copies' modules (pcs_lane, pcs_lane_u_lane1 and so on).
set copies {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[string match "$::env(FLAT_PARTITION)*" [get_property $cell ref_name]]} {
    lappend copies $cell
  }
}
if {[llength $copies] == 0} {
  error "no copy of $::env(FLAT_PARTITION) in $::env(FLAT_TOP)"
}
puts $report "FIGURE $figure.partition_copies [llength $copies]"

# ---------------------------------------------------------------- parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
  read_spef -path [get_full_name $copy] $::env(FLAT_PARTITION_SPEF)
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# The top's SDC times each partition through its timing view, so it does not
# repeat the crossings inside the partition. The partition's own
# clock-to-clock bounds are applied again here, each with the top clocks
# that reach the copy's clock pins.
set partition_sdc [read [set channel [open $::env(FLAT_PARTITION_SDC)]]]
close $channel
set partition_clocks [dict create]
foreach {- name port} [regexp -all -inline {create_clock\s+-name\s+(\S+)[^\n]*\[get_ports\s+(\w+)\]} $partition_sdc] {
  dict set partition_clocks $name $port
}

proc top_clocks {copy clock} {
  set port [dict get $::partition_clocks $clock]
  set names {}
  foreach item [get_property [get_pins [get_full_name $copy]/$port] clocks] {
    lappend names [get_name $item]
  }
  if {[llength $names] == 0} {
    error "no clock reaches [get_full_name $copy]/$port"
  }
  return $names
}

set bounds 0
foreach copy $copies {
  foreach {- from to bound} [regexp -all -inline \
      {set_max_delay\s+-ignore_clock_latency\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s+([\d.]+)} \
      $partition_sdc] {
    foreach launch [top_clocks $copy $from] {
      foreach capture [top_clocks $copy $to] {
        if {$launch eq $capture} {
          continue
        }
        set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
        incr bounds
      }
    }
  }
  foreach {- from to} [regexp -all -inline \
      {set_false_path\s+-hold\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]} $partition_sdc] {
    foreach launch [top_clocks $copy $from] {
      foreach capture [top_clocks $copy $to] {
        if {$launch ne $capture} {
          set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
        }
      }
    }
  }
}
puts $report "FIGURE $figure.partition_bounds $bounds"

# ---------------------------------------------------------------- annotation
source [file join [file dirname [info script]] annotation.tcl]
lassign [missing_parasitics] unannotated partial
puts $report "FIGURE $figure.unannotated_drivers $unannotated"
puts $report "FIGURE $figure.partially_annotated_drivers $partial"

# ---------------------------------------------------------------- slack by clock
# Worst slack of the paths that each clock captures. A clock that captures
# nothing is reported as such and fails.
foreach check $::env(FLAT_CHECKS) {
  set delay [dict get {setup max hold min} $check]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report "FIGURE $figure.$check.$name none"
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "FIGURE %s.%s.%s %.1f ps %s" $figure $check $name \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
    -fields {capacitance slew} -digits 1 > $::env(FLAT_REPORT).$check
}

# ---------------------------------------------------------------- scan paths
# In the shift mode the chains' own hops are given apart: the worst hold of
# the paths that end on a scan input or a scan output port. The figure above
# covers every end, the functional inputs of the scan flops too.
if {[info exists ::env(FLAT_SCAN_ENDS)] && $::env(FLAT_SCAN_ENDS) ne "" && "hold" in $::env(FLAT_CHECKS)} {
  set ends [get_pins -hierarchical $::env(FLAT_SCAN_ENDS)]
  set ports [get_ports -quiet $::env(FLAT_SCAN_PORTS)]
  if {[llength $ends] == 0} {
    error "no scan input matches $::env(FLAT_SCAN_ENDS)"
  }
  set paths [find_timing_paths -to [concat $ends $ports] -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report "FIGURE $figure.hold.scan_paths none"
  } else {
    set path [lindex $paths 0]
    puts $report [format "FIGURE %s.hold.scan_paths %.1f ps %s" $figure [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $report "FIGURE $figure.scan_ends [llength $ends]"
}

# ---------------------------------------------------------------- clocks through the hierarchy
# A register's arrival is taken midway between early and late, as the port
# budgets take it, and insertion is the latest arrival. Macros and clock
# gates are no tree sinks.
foreach name $::env(FLAT_TREE_CLOCKS) {
  set arrivals {}
  set insertion 0.0
  set per_copy [dict create]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match $::env(FLAT_CLOCK_GATES) [$master getName]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
    set insertion [expr {max($insertion, $late)}]
    dict incr per_copy [lindex [split [get_full_name $pin] /] 0]
  }
  foreach copy $copies {
    if {![dict exists $per_copy [get_full_name $copy]]} {
      error "$name reaches no register of [get_full_name $copy]"
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $report "FIGURE $figure.$name.sinks [llength $arrivals]"
  puts $report [format "FIGURE %s.%s.skew %.1f ps" $figure $name $skew]
  puts $report [format "FIGURE %s.%s.insertion %.1f ps" $figure $name $insertion]
}

# ---------------------------------------------------------------- lane port clocks
# The lane port budgets count from the mean clock arrival at the partition's
# registers behind its lane pins, which the top's own view can't show. Each
# lane port is followed through the partition pin that it faces, across
# buffers and delay cells, to the registers that it feeds or that drive it.
# A register's arrival is taken midway between early and late, less the
# arrival at the clock's block pin.
proc source_arrival {clock side} {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "[get_name $clock] has [llength $sources] source pins"
  }
  set arrival [get_property [lindex $sources 0] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival of [get_name $clock] at [get_full_name [lindex $sources 0]]: $arrival"
  }
  return $arrival
}

# Registers reached from a pin, forward over its net's loads or back to its
# driver, through cells of one input and one output alone.
proc lane_registers {pin forward depth} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_hierarchical] || [$other is_top_level_port]} {
      continue
    }
    if {($forward && ![$other is_load]) || (!$forward && ![$other is_driver])} {
      continue
    }
    set cell [$other instance]
    set name [get_full_name $cell]
    if {[dict exists $::register_clocks $name]} {
      lappend found $name
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$depth == 0 || [llength $inputs] != 1 || [llength $outputs] != 1} {
      continue
    }
    set next [expr {$forward ? [lindex $outputs 0] : [lindex $inputs 0]}]
    lappend found {*}[lane_registers $next $forward [expr {$depth - 1}]]
  }
  $pins finish
  return [lsort -unique $found]
}

if {[info exists ::env(FLAT_LANE_PORTS)] && $::env(FLAT_LANE_PORTS) ne ""} {
  set register_clocks [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      dict set register_clocks [get_full_name [$pin instance]] [list [get_name $clock] $pin]
    }
  }

  set buses [dict create]
  foreach port [get_ports $::env(FLAT_LANE_PORTS)] {
    dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] ""] $port
  }
  if {[dict size $buses] == 0} {
    error "no lane port matches $::env(FLAT_LANE_PORTS)"
  }

  foreach bus [lsort -dictionary [dict keys $buses]] {
    set groups [dict create]
    set unreached 0
    foreach port [dict get $buses $bus] {
      set forward [expr {[get_property $port direction] eq "input"}]
      set registers [lane_registers [sta::get_port_pin $port] $forward 8]
      if {[llength $registers] == 0} {
        incr unreached
      }
      foreach name $registers {
        lassign [dict get $register_clocks $name] clock pin
        dict lappend groups [list $clock [lindex [split $name /] 0]] $pin
      }
    }
    puts $report "FIGURE $figure.$bus.ports_without_register $unreached"

    dict for {group pins} $groups {
      lassign $group clock owner
      set source_early [source_arrival [get_clocks $clock] min]
      set source_late  [source_arrival [get_clocks $clock] max]
      set arrivals {}
      foreach pin [lsort -unique $pins] {
        set early [expr {[get_property $pin arrival_min_rise] - $source_early}]
        set late  [expr {[get_property $pin arrival_max_rise] - $source_late}]
        lappend arrivals [expr {($early + $late) / 2.0}]
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set name "$figure.$bus.$owner"
      puts $report "FIGURE $name.registers [llength $arrivals] cells $clock"
      puts $report [format "FIGURE %s.arrival %.1f ps %s" $name $mean $clock]
      puts $report [format "FIGURE %s.arrival_least %.1f ps %s" $name [tcl::mathfunc::min {*}$arrivals] $clock]
      puts $report [format "FIGURE %s.arrival_greatest %.1f ps %s" $name [tcl::mathfunc::max {*}$arrivals] $clock]
      puts $report [format "FIGURE %s.block_pin %.1f ps %s" $name [expr {($source_early + $source_late) / 2.0}] $clock]
    }
  }
}

close $report
